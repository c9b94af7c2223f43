// Link receiver
//
// Lane words are registered at the pins, deskewed in one FIFO per lane and
// assembled into flits. Each flit is classified as header or data by the
// packet lengths, its CRCs are computed in the next cycle and checked in the
// one after, where the sequence check also decides whether a packet is taken.
// Taken requests are written to the receive buffer and completions to their
// reorder slots, and acks, nacks, credits and training flits are handed to the
// transmitter side.
module icb_link_rx
  import icb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [FLIT_W-1:0] lnk_rx_data,
  input  logic [LANES-1:0] lnk_rx_valid,

  output logic cpl_wr_en,
  output logic [7:0] cpl_wr_addr,
  output logic [FLIT_W-1:0] cpl_wr_data,
  output logic cpl_done_valid,
  output completion_done_t cpl_done,
  input  logic [TAGS-1:0][GEN_W-1:0] tag_gen,
  input  logic [TAGS-1:0] tag_busy,
  output logic peer_reset,

  output logic rbw_valid,
  output logic [FLIT_W-1:0] rbw_flit,
  output logic rbw_commit,
  output logic rbw_drop,
  input  logic [7:0] rbw_space,

  input  logic link_up,
  input  logic train_start,
  input  logic train_up,
  input  logic train_reset_round,
  input  logic train_peer_reset,

  output logic [SEQ_W-1:0] rx_ack_seq,
  output logic rx_ack_changed,
  output logic rx_ack_send,
  output logic rx_nack_send,
  output logic rx_retrain,
  output logic rx_traffic,
  output logic rx_train_valid,
  output logic rx_train_seen,
  output logic rx_train_reset,
  output logic [7:0] rx_train_free,
  output logic rx_peer_valid,
  output logic rx_peer_nack,
  output logic [SEQ_W-1:0] rx_peer_ack,
  output logic rx_credit_valid,
  output logic [FREED_W-1:0] rx_credit_freed,

  output logic stat_crc_errors,
  output logic stat_dropped_completions
);

  // CRC matrices: row i holds the input bits that feed bit i of the result,
  // the flit in the low bits and the CRC register above it

  localparam int TAP_W = FLIT_W + 32;

  function automatic logic [32*TAP_W-1:0] crc32_matrix();
    logic [32*TAP_W-1:0] taps;
    logic [31:0] column;
    for (int j = 0; j < TAP_W; j++) begin
      if (j < FLIT_W) begin
        column = crc32_flit(32'h0, FLIT_W'(1) << j);
      end else begin
        column = crc32_flit(32'h1 << (j - FLIT_W), '0);
      end
      for (int i = 0; i < 32; i++) begin
        taps[i*TAP_W + j] = column[i];
      end
    end
    return taps;
  endfunction

  function automatic logic [16*FLIT_W-1:0] crc16_matrix();
    logic [16*FLIT_W-1:0] taps;
    logic [15:0] column;
    for (int j = 0; j < FLIT_W; j++) begin
      column = crc16_flit(16'h0, FLIT_W'(1) << j);
      for (int i = 0; i < 16; i++) begin
        taps[i*FLIT_W + j] = column[i];
      end
    end
    return taps;
  endfunction

  localparam logic [32*TAP_W-1:0] CRC32_MATRIX = crc32_matrix();
  localparam logic [16*FLIT_W-1:0] CRC16_MATRIX = crc16_matrix();
  localparam logic [15:0] CRC16_START = crc16_flit(CRC16_INIT, '0);
  localparam logic [31:0] CRC32_START = crc32_flit(CRC32_INIT, '0);

  // Header masks: CRC fields read as zero
  localparam logic [FLIT_W-1:0] MASK_SHORT = ~(FLIT_W'(32'hFFFF_FFFF) << H_CRC32_LO);
  localparam logic [FLIT_W-1:0] MASK_DATA = ~(FLIT_W'(48'hFFFF_FFFF_FFFF) << H_CRC32_LO);
  localparam logic [FLIT_W-1:0] MASK_TRAIN = ~(FLIT_W'(16'hFFFF) << T_CRC16_LO);

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Pin registers

  logic [FLIT_W-1:0] pin_data;
  logic [LANES-1:0] pin_valid;

  always_ff @(posedge clk) begin
    pin_data <= lnk_rx_data;
    if (!rst_local_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= lnk_rx_valid;
    end
  end

  // Deskew FIFOs

  localparam int LANE_DEPTH = DESKEW_DEPTH + 1;

  logic align;
  logic [LANES-1:0][3:0] lane_wr;
  logic [LANES-1:0][3:0] lane_rd;
  logic [LANES-1:0][3:0] lane_count;
  logic [LANES-1:0][LANE_DEPTH-1:0][LANE_W-1:0] lane_mem;
  logic [LANES-1:0][LANE_W-1:0] lane_head;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_marker;
  logic [LANES-1:0] lane_full;
  logic [LANES-1:0] lane_push;
  logic [LANES-1:0] lane_pop;
  logic [LANES-1:0] lane_overflow;
  logic flit_pop;
  logic overflow;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    assign lane_head[k] = lane_mem[k][lane_rd[k]];
    assign lane_ready[k] = lane_count[k] != 4'd0;
    assign lane_full[k] = lane_count[k] == 4'(LANE_DEPTH);
  end

  // The alignment word sits in the upper half of every lane, and the lower
  // halves hold the training flit's fixed zeros, which makes a false match on
  // payload less likely. The match is found as the word enters the FIFO and
  // kept beside it, to keep the compare out of the pop decision.
  logic [LANES-1:0] pin_marker;
  logic [LANES-1:0][LANE_DEPTH-1:0] lane_mark_mem;
  logic [LANES-1:0][3:0] lane_mark_rd;

  assign pin_marker[0] = pin_data[31:16] == ALIGN_WORD && pin_data[3:0] == CTL_TRAIN && pin_data[15:6] == '0;
  assign pin_marker[1] = pin_data[63:48] == ALIGN_WORD && pin_data[47:40] == '0;
  assign pin_marker[2] = pin_data[95:80] == ALIGN_WORD && pin_data[79:64] == '0;
  assign pin_marker[3] = pin_data[127:112] == ALIGN_WORD;

  // A copy of the read pointer drives only the marker select, away from the
  // 32-bit head select and its load
  for (genvar k = 0; k < LANES; k++) begin : g_marker
    assign lane_marker[k] = lane_ready[k] && lane_mark_mem[k][lane_mark_rd[k]];
  end

  assign flit_pop = align ? &lane_marker : &lane_ready;

  // A lane that has found its alignment word waits at most ALIGN_WINDOW
  // cycles for the others and then drops it. Training flits are further apart
  // than twice the largest skew, so lanes are never paired across two flits.
  logic [3:0] align_wait_count;
  logic align_expired;

  assign align_expired = align_wait_count == 4'(ALIGN_WINDOW);

  always_ff @(posedge clk) begin
    if (!rst_local_n || !align || flit_pop || !(|lane_marker) || align_expired) begin
      align_wait_count <= '0;
    end else begin
      align_wait_count <= align_wait_count + 4'd1;
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_overflow[k] = pin_valid[k] && lane_full[k] && !flit_pop;
      lane_push[k] = pin_valid[k] && !(lane_overflow[k] && !align);
      lane_pop[k] = flit_pop || (align && lane_ready[k] && (!lane_marker[k] || lane_overflow[k] || align_expired));
    end
  end

  assign overflow = |lane_overflow && !align;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!rst_local_n) begin
        lane_wr[k] <= '0;
        lane_rd[k] <= '0;
        lane_mark_rd[k] <= '0;
        lane_count[k] <= '0;
      end else begin
        if (lane_push[k]) begin
          lane_wr[k] <= lane_wr[k] == 4'(LANE_DEPTH - 1) ? 4'd0 : lane_wr[k] + 4'd1;
        end
        if (lane_pop[k]) begin
          lane_rd[k] <= lane_rd[k] == 4'(LANE_DEPTH - 1) ? 4'd0 : lane_rd[k] + 4'd1;
          lane_mark_rd[k] <= lane_mark_rd[k] == 4'(LANE_DEPTH - 1) ? 4'd0 : lane_mark_rd[k] + 4'd1;
        end
        if (lane_push[k] && !lane_pop[k]) begin
          lane_count[k] <= lane_count[k] + 4'd1;
        end else if (lane_pop[k] && !lane_push[k]) begin
          lane_count[k] <= lane_count[k] - 4'd1;
        end
      end
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_fifo
    for (genvar e = 0; e < LANE_DEPTH; e++) begin : g_entry
      logic entry_clk;
      logic [LANE_W-1:0] word;
      logic mark;

      icb_clock_gate u_gate (
        .clk     (clk),
        .enable  (lane_push[k] && lane_wr[k] == 4'(e)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= pin_data[LANE_W*k +: LANE_W];
        mark <= pin_marker[k];
      end

      assign lane_mem[k][e] = word;
      assign lane_mark_mem[k][e] = mark;
    end
  end

  // Flit assembly

  logic f3_valid;
  logic f3_aligned;
  logic [FLIT_W-1:0] f3_flit;
  logic f3_clk;

  icb_clock_gate u_f3_gate (
    .clk     (clk),
    .enable  (flit_pop),
    .scan_en (scan_en),
    .gclk    (f3_clk)
  );

  always_ff @(posedge f3_clk) begin
    f3_flit <= lane_head;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      f3_valid <= 1'b0;
      f3_aligned <= 1'b0;
    end else begin
      f3_valid <= flit_pop;
      f3_aligned <= flit_pop && align;
    end
  end

  // Classifier: headers by packet length, and after a bad header only once
  // two idle cycles have passed

  logic [2:0] cls_left;
  logic cls_first;
  logic cls_resync;
  logic [1:0] idle_run;
  logic force_resync;

  logic [3:0] f3_kind;
  logic [2:0] f3_length;
  logic f3_known;
  logic f3_header;
  logic f3_data;
  logic f3_sync;
  logic f3_last;
  logic [TAG_W-1:0] f3_tag;
  logic [GEN_W-1:0] f3_gen;
  logic f3_tag_ok;
  logic [2:0] left_now;
  logic resync_now;

  assign f3_kind = f3_flit[3:0];
  assign f3_known = f3_kind != PKT_NONE && f3_kind <= CTL_TRAIN;
  assign f3_length = f3_known ? packet_flits(f3_kind) : 3'd1;
  assign left_now = force_resync ? 3'd0 : cls_left;
  assign resync_now = cls_resync || force_resync;

  always_comb begin
    f3_header = 1'b0;
    f3_data = 1'b0;
    f3_sync = 1'b0;
    if (f3_valid) begin
      if (f3_aligned) begin
        f3_header = 1'b1;
        f3_sync = 1'b1;
      end else if (resync_now) begin
        f3_header = idle_run == 2'd2;
        f3_sync = idle_run == 2'd2;
      end else if (left_now == 3'd0) begin
        f3_header = 1'b1;
      end else begin
        f3_data = 1'b1;
      end
    end
  end

  assign f3_last = f3_data && left_now == 3'd1;

  // The transmitter never pauses inside a packet, so an idle cycle there
  // means that the sender was reset in mid-packet: the packet is given up
  // and the receiver resynchronizes as after a bad header.
  logic gap_abort;
  logic [1:0] gap_abort_pipe;

  assign gap_abort = !f3_valid && left_now != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      gap_abort_pipe <= '0;
    end else begin
      gap_abort_pipe <= {gap_abort_pipe[0], gap_abort};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || train_start) begin
      cls_left <= '0;
      cls_first <= 1'b0;
      cls_resync <= 1'b0;
    end else if (gap_abort) begin
      cls_left <= '0;
      cls_first <= 1'b0;
      cls_resync <= 1'b1;
    end else if (f3_header) begin
      cls_left <= f3_aligned ? 3'd0 : f3_length - 3'd1;
      cls_first <= !f3_aligned && f3_length != 3'd1;
      cls_resync <= 1'b0;
    end else if (f3_data) begin
      cls_left <= left_now - 3'd1;
      cls_first <= 1'b0;
      cls_resync <= 1'b0;
    end else begin
      cls_left <= left_now;
      cls_resync <= resync_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      idle_run <= '0;
    end else if (f3_valid) begin
      idle_run <= '0;
    end else if (idle_run != 2'd2) begin
      idle_run <= idle_run + 2'd1;
    end
  end

  // Tag lookup for completions
  assign f3_tag = f3_kind == PKT_COMPLETION ? f3_flit[H_CPL_TAG_LO +: TAG_W] : f3_flit[H_SHORT_TAG_LO +: TAG_W];
  assign f3_gen = f3_kind == PKT_COMPLETION ? f3_flit[H_CPL_GEN_LO +: GEN_W] : f3_flit[H_SHORT_GEN_LO +: GEN_W];
  assign f3_tag_ok = tag_busy[f3_tag] && tag_gen[f3_tag] == f3_gen;

  // CRC stage

  logic f4_valid;
  logic f4_header;
  logic f4_data;
  logic f4_first;
  logic f4_last;
  logic f4_sync;
  logic f4_aligned;
  logic f4_train;
  logic f4_ack;
  logic f4_nack;
  logic f4_request;
  logic f4_answer;
  logic f4_has_data;
  logic f4_bad_kind;
  logic f4_tag_ok;
  logic [2:0] f4_length;
  logic [FLIT_W-1:0] f4_flit;
  logic f4_clk;

  icb_clock_gate u_f4_gate (
    .clk     (clk),
    .enable  (f3_header || f3_data),
    .scan_en (scan_en),
    .gclk    (f4_clk)
  );

  always_ff @(posedge f4_clk) begin
    f4_flit <= f3_flit;
    f4_first <= f3_data && cls_first;
    f4_last <= f3_last;
    f4_sync <= f3_sync;
    f4_aligned <= f3_aligned;
    f4_train <= f3_kind == CTL_TRAIN;
    f4_ack <= f3_kind == CTL_ACK;
    f4_nack <= f3_kind == CTL_NACK;
    f4_request <= is_request(f3_kind);
    f4_answer <= is_completion(f3_kind);
    f4_has_data <= has_data(f3_kind);
    f4_bad_kind <= !f3_known;
    f4_tag_ok <= f3_tag_ok;
    f4_length <= f3_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      f4_valid <= 1'b0;
      f4_header <= 1'b0;
      f4_data <= 1'b0;
    end else begin
      f4_valid <= f3_header || f3_data;
      f4_header <= f3_header;
      f4_data <= f3_data;
    end
  end

  logic [FLIT_W-1:0] f4_masked;
  logic [31:0] f4_crc32_seed;
  logic [FLIT_W-1:0] f4_crc32_in;
  logic [31:0] f4_crc32_next;
  logic [15:0] f4_crc16_next;
  logic [31:0] f5_crc32;

  always_comb begin
    if (f4_train) begin
      f4_masked = f4_flit & MASK_TRAIN;
    end else if (f4_has_data) begin
      f4_masked = f4_flit & MASK_DATA;
    end else begin
      f4_masked = f4_flit & MASK_SHORT;
    end
    f4_crc32_in = f4_header ? f4_masked : f4_flit;
    f4_crc32_seed = (f4_header || f4_first) ? CRC32_INIT : f5_crc32;
  end

  for (genvar i = 0; i < 32; i++) begin : g_crc32
    assign f4_crc32_next[i] = ^({f4_crc32_seed, f4_crc32_in} & CRC32_MATRIX[i*TAP_W +: TAP_W]);
  end

  for (genvar i = 0; i < 16; i++) begin : g_crc16
    assign f4_crc16_next[i] = CRC16_START[i] ^ (^(f4_masked & CRC16_MATRIX[i*FLIT_W +: FLIT_W]));
  end

  // Check stage

  logic f5_valid;
  logic f5_header;
  logic f5_data;
  logic f5_last;
  logic f5_sync;
  logic f5_aligned;
  logic f5_train;
  logic f5_ack;
  logic f5_nack;
  logic f5_request;
  logic f5_answer;
  logic f5_has_data;
  logic f5_bad_kind;
  logic f5_tag_ok;
  logic [2:0] f5_length;
  logic [FLIT_W-1:0] f5_flit;
  logic [15:0] f5_crc16;
  logic [SEQ_W-1:0] f5_diff;
  logic [SEQ_W-1:0] f5_diff_next;
  logic f5_clk;

  icb_clock_gate u_f5_gate (
    .clk     (clk),
    .enable  (f4_valid),
    .scan_en (scan_en),
    .gclk    (f5_clk)
  );

  // The sequence difference is taken against the expected number and against
  // the one after it, because a packet committed in the check stage in this
  // cycle moves the expected number under the header behind it.
  always_ff @(posedge f5_clk) begin
    f5_flit <= f4_flit;
    f5_last <= f4_last;
    f5_sync <= f4_sync;
    f5_aligned <= f4_aligned;
    f5_train <= f4_train;
    f5_ack <= f4_ack;
    f5_nack <= f4_nack;
    f5_request <= f4_request;
    f5_answer <= f4_answer;
    f5_has_data <= f4_has_data;
    f5_bad_kind <= f4_bad_kind;
    f5_tag_ok <= f4_tag_ok;
    f5_length <= f4_length;
    f5_crc32 <= f4_crc32_next;
    f5_crc16 <= f4_crc16_next;
    f5_diff <= f4_flit[H_SEQ_LO +: SEQ_W] - rx_ack_seq;
    f5_diff_next <= f4_flit[H_SEQ_LO +: SEQ_W] - rx_ack_seq - SEQ_W'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      f5_valid <= 1'b0;
      f5_header <= 1'b0;
      f5_data <= 1'b0;
    end else begin
      f5_valid <= f4_valid;
      f5_header <= f4_header;
      f5_data <= f4_data;
    end
  end

  // Packet state

  localparam logic [1:0] DEST_NONE = 2'd0;
  localparam logic [1:0] DEST_BUFFER = 2'd1;
  localparam logic [1:0] DEST_REORDER = 2'd2;

  logic discard;
  logic align_wait;
  logic nack_mode;
  logic packet_active;
  logic [1:0] packet_dest;
  logic [1:0] packet_beat;
  logic [31:0] packet_check;
  completion_done_t packet_done;
  logic [4:0] error_run;
  logic advanced;
  logic [1:0] up_history;

  logic accept_en;
  logic live;
  logic header_in;
  logic check_ok;
  logic header_good;
  logic header_bad;
  logic sequenced;
  logic control;
  logic seq_equal;
  logic seq_behind;
  logic space_ok;
  logic take;
  logic take_short;
  logic take_long;
  logic duplicate;
  logic out_of_order;
  logic data_in;
  logic tail_in;
  logic tail_good;
  logic tail_bad;
  logic truncated;
  logic commit;
  logic crc_error;
  logic want_nack;
  logic [SEQ_W-1:0] seq_diff;
  logic [31:0] tail_syndrome;
  completion_done_t header_done;

  // Packets are taken only from the third cycle of the link being up, once
  // the expected number has settled after a reset round.
  assign accept_en = link_up && up_history == 2'b11;

  // After a round starts only a flit aligned in this round may end the
  // discard, not a resync header that was already in the pipeline
  assign live = f5_valid && (!discard || (f5_sync && (f5_aligned || !align_wait))) && !train_start;
  assign header_in = live && f5_header;

  always_comb begin
    if (f5_train) begin
      check_ok = f5_crc16 == f5_flit[T_CRC16_LO +: 16];
    end else if (f5_has_data) begin
      check_ok = f5_crc16 == f5_flit[H_CRC16_LO +: 16];
    end else begin
      check_ok = f5_crc32 == f5_flit[H_CRC32_LO +: 32];
    end
  end

  assign header_good = header_in && check_ok && !f5_bad_kind;
  assign header_bad = header_in && !(check_ok && !f5_bad_kind);
  assign sequenced = f5_request || f5_answer;
  assign control = f5_ack || f5_nack;

  assign seq_diff = advanced ? f5_diff_next : f5_diff;
  assign seq_equal = seq_diff == '0;
  assign seq_behind = seq_diff[SEQ_W-1];
  assign space_ok = !f5_request || {5'd0, f5_length} < rbw_space;

  assign take = header_good && sequenced && accept_en && seq_equal && space_ok;
  assign take_short = take && !f5_has_data;
  assign take_long = take && f5_has_data;
  assign duplicate = header_good && sequenced && accept_en && seq_behind;
  assign out_of_order = header_good && sequenced && accept_en && !seq_behind && !take;

  assign data_in = f5_valid && f5_data && packet_active && !train_start;
  assign tail_in = data_in && f5_last;

  // A long packet's CRC runs over its data and then its header: shift the
  // data CRC over 128 bits and add the header's share saved at the header.
  for (genvar i = 0; i < 32; i++) begin : g_shift
    assign tail_syndrome[i] = (^(f5_crc32 & CRC32_MATRIX[i*TAP_W + FLIT_W +: 32])) ^ packet_check[i];
  end
  assign tail_good = tail_in && tail_syndrome == '0;
  assign tail_bad = tail_in && tail_syndrome != '0;

  assign truncated = gap_abort_pipe[1] && packet_active && !train_start;
  assign commit = take_short || tail_good;
  assign crc_error = header_bad || tail_bad || truncated;
  assign want_nack = accept_en && !nack_mode && (crc_error || out_of_order);

  always_comb begin
    header_done.kind = f5_flit[3:0];
    if (f5_flit[3:0] == PKT_COMPLETION) begin
      header_done.tag = f5_flit[H_CPL_TAG_LO +: TAG_W];
      header_done.gen = f5_flit[H_CPL_GEN_LO +: GEN_W];
      header_done.status = f5_flit[H_CPL_STATUS_LO +: 2];
    end else begin
      header_done.tag = f5_flit[H_SHORT_TAG_LO +: TAG_W];
      header_done.gen = f5_flit[H_SHORT_GEN_LO +: GEN_W];
      header_done.status = f5_flit[H_SHORT_STATUS_LO +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      up_history <= '0;
    end else begin
      up_history <= {up_history[0], link_up};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || train_start) begin
      discard <= 1'b1;
    end else if (header_bad) begin
      discard <= 1'b1;
    end else if (live && f5_sync) begin
      discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || train_start) begin
      align_wait <= 1'b1;
    end else if (live && f5_aligned && check_ok) begin
      align_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      force_resync <= 1'b0;
    end else begin
      force_resync <= header_bad && !f5_aligned;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || train_start || (train_up && train_reset_round)) begin
      nack_mode <= 1'b0;
    end else if (want_nack) begin
      nack_mode <= 1'b1;
    end else if (take) begin
      nack_mode <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || train_start) begin
      packet_active <= 1'b0;
      packet_dest <= DEST_NONE;
      packet_beat <= '0;
    end else if (take_long) begin
      packet_active <= 1'b1;
      packet_beat <= '0;
      if (f5_request) begin
        packet_dest <= DEST_BUFFER;
      end else if (f5_tag_ok) begin
        packet_dest <= DEST_REORDER;
      end else begin
        packet_dest <= DEST_NONE;
      end
    end else if (truncated) begin
      packet_active <= 1'b0;
    end else if (data_in) begin
      packet_active <= !f5_last;
      if (packet_dest == DEST_REORDER) begin
        packet_beat <= packet_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_long) begin
      packet_check <= f5_crc32 ^ CRC32_START ^ f5_flit[H_CRC32_LO +: 32];
      packet_done <= header_done;
    end
  end

  // Expected sequence number

  always_ff @(posedge clk) begin
    if (!rst_local_n || (train_up && train_reset_round)) begin
      rx_ack_seq <= '0;
      advanced <= 1'b0;
      rx_ack_changed <= 1'b0;
    end else begin
      advanced <= commit;
      rx_ack_changed <= commit;
      if (commit) begin
        rx_ack_seq <= rx_ack_seq + SEQ_W'(1);
      end
    end
  end

  // Errors in a row

  always_ff @(posedge clk) begin
    if (!rst_local_n || train_start) begin
      error_run <= '0;
    end else if (crc_error) begin
      error_run <= error_run == 5'(CRC_RUN_LIMIT) ? 5'd1 : error_run + 5'd1;
    end else if (header_good || tail_good) begin
      error_run <= '0;
    end
  end

  // While the link trains, any header that fails its check may come from
  // lanes paired across two flits, so the search for the alignment word
  // starts again.
  always_ff @(posedge clk) begin
    if (!rst_local_n || train_start) begin
      align <= 1'b1;
    end else if (overflow || (header_bad && !link_up)) begin
      align <= 1'b1;
    end else if (flit_pop) begin
      align <= 1'b0;
    end
  end

  // Outputs to the receive buffer and the reorder buffer

  logic steer_clk;
  logic steer;
  logic [FLIT_W-1:0] steer_flit;

  assign steer = (take && f5_request) || (data_in && packet_dest != DEST_NONE);

  icb_clock_gate u_steer_gate (
    .clk     (clk),
    .enable  (steer),
    .scan_en (scan_en),
    .gclk    (steer_clk)
  );

  always_ff @(posedge steer_clk) begin
    steer_flit <= f5_flit;
  end

  assign rbw_flit = steer_flit;
  assign cpl_wr_data = steer_flit;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rbw_valid <= 1'b0;
      rbw_commit <= 1'b0;
      rbw_drop <= 1'b0;
      cpl_wr_en <= 1'b0;
      cpl_done_valid <= 1'b0;
      stat_dropped_completions <= 1'b0;
    end else begin
      rbw_valid <= (take && f5_request) || (data_in && packet_dest == DEST_BUFFER);
      rbw_commit <= (take_short && f5_request) || (tail_good && packet_dest == DEST_BUFFER);
      rbw_drop <= (tail_bad || truncated) && packet_dest == DEST_BUFFER;
      cpl_wr_en <= data_in && packet_dest == DEST_REORDER;
      cpl_done_valid <= (take_short && f5_answer) || (tail_good && packet_dest != DEST_BUFFER);
      stat_dropped_completions <= (take_short && f5_answer && !f5_tag_ok) || (tail_good && packet_dest == DEST_NONE);
    end
  end

  always_ff @(posedge clk) begin
    cpl_wr_addr <= {packet_done.tag, packet_beat};
    cpl_done <= take_short ? header_done : packet_done;
  end

  // The transmitter's pulse is already a register, and the units that drop
  // their answers for the peer must see it in the same cycle as we do
  assign peer_reset = train_peer_reset;

  // Acks, nacks, credits and training to the transmitter

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rx_ack_send <= 1'b0;
      rx_nack_send <= 1'b0;
      rx_retrain <= 1'b0;
      rx_traffic <= 1'b0;
      rx_train_valid <= 1'b0;
      rx_peer_valid <= 1'b0;
      stat_crc_errors <= 1'b0;
    end else begin
      rx_ack_send <= duplicate;
      rx_nack_send <= want_nack;
      rx_retrain <= link_up && (overflow || (crc_error && error_run == 5'(CRC_RUN_LIMIT - 1)));
      rx_traffic <= header_good && accept_en && (sequenced || control);
      rx_train_valid <= header_good && f5_train;
      rx_peer_valid <= header_good && accept_en && (sequenced || control);
      stat_crc_errors <= crc_error;
    end
  end

  always_ff @(posedge clk) begin
    rx_train_seen <= f5_flit[T_PEER_SEEN];
    rx_train_reset <= f5_flit[T_SENDER_RESET];
    rx_train_free <= f5_flit[T_FREE_LO +: 8];
    rx_peer_nack <= f5_nack;
    rx_peer_ack <= f5_nack ? f5_flit[H_SEQ_LO +: SEQ_W] : f5_flit[H_ACK_LO +: SEQ_W];
  end

  // The freed count goes to the credit counter straight from the check stage,
  // without the register above, because every edge here is in the credit loop.
  assign rx_credit_valid = header_good && accept_en && (sequenced || control);
  assign rx_credit_freed = f5_flit[H_FREED_LO +: FREED_W];

endmodule
