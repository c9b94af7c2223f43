// Link transmitter
//
// Requests from a short queue and completions are copied into one of two
// staging banks while the other bank is on the lanes, and their data CRC is
// computed as the words arrive. At every packet boundary the scheduler picks a
// training, nack, replayed, completion, request or ack flit, and a request
// leaves only when the peer has a credit for each of its flits. Headers get the
// current ack and freed counts, and the next cycle finishes both CRCs. The
// training state machine also lives here and tells the other link units when a
// round starts and when the link comes up.
module icb_link_tx
  import icb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic req_valid,
  output logic req_ready,
  input  request_t req,
  output logic comb_rd_en,
  output logic [6:0] comb_rd_addr,
  input  logic [FLIT_W-1:0] comb_rd_data,
  output logic comb_mask_rd_en,
  output logic [COMB_LINE_W-1:0] comb_mask_rd_line,
  input  logic [63:0] comb_mask_rd_data,
  output logic comb_release_valid,
  output logic [COMB_LINE_W-1:0] comb_release_line,

  input  logic cpl_valid,
  output logic cpl_ready,
  input  completion_t cpl,
  output logic cplq_rd_en,
  output logic [6:0] cplq_rd_addr,
  input  logic [FLIT_W-1:0] cplq_rd_data,
  output logic cplq_release_valid,
  output logic [CPLQ_SLOT_W-1:0] cplq_release_slot,

  input  link_cfg_t link_cfg,
  output logic link_up,
  output logic link_training,
  output logic stat_trainings,

  output logic [FLIT_W-1:0] lnk_tx_data,
  output logic [LANES-1:0] lnk_tx_valid,

  input  logic [SEQ_W-1:0] rx_ack_seq,
  input  logic rx_ack_changed,
  input  logic rx_ack_send,
  input  logic rx_nack_send,
  input  logic rx_retrain,
  input  logic rx_traffic,
  input  logic rx_train_valid,
  input  logic rx_train_seen,
  input  logic rx_train_reset,
  input  logic [7:0] rx_train_free,
  input  logic rx_credit_valid,
  input  logic [FREED_W-1:0] rx_credit_freed,

  input  logic [FREED_W-1:0] rxb_freed,
  input  logic rxb_freed_changed,
  input  logic [7:0] rxb_snapshot,

  output logic train_start,
  output logic train_snapshot,
  output logic train_up,
  output logic train_reset_round,
  output logic train_peer_reset,
  output logic peer_abort,

  output logic rp_wr_valid,
  output logic [FLIT_W-1:0] rp_wr_flit,
  output logic rp_wr_header,
  output logic tx_new_busy,
  output logic tx_rp_mid,
  output logic rp_pop,
  input  logic rp_room_ok,
  input  logic rp_busy,
  input  logic rp_valid,
  input  logic [FLIT_W-1:0] rp_flit,
  input  logic rp_header,
  input  logic rp_first,
  input  logic rp_ready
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

  // Header bits above the common fields, by packet type

  localparam int PAYLOAD_W = FLIT_W - H_CRC16_LO;

  function automatic logic [PAYLOAD_W-1:0] request_payload(input request_t entry);
    logic [FLIT_W-1:H_CRC16_LO] header;
    header = '0;
    case (entry.kind)
      PKT_WRITE_FULL, PKT_WRITE_PARTIAL: begin
        header[H_WRITE_ADDR_LO +: LINE_ADDR_W] = entry.line_addr;
      end
      PKT_READ: begin
        header[H_READ_ADDR_LO +: LINE_ADDR_W] = entry.line_addr;
        header[H_READ_TAG_LO +: TAG_W] = entry.tag;
        header[H_READ_GEN_LO +: GEN_W] = entry.gen;
      end
      PKT_EVENT: begin
        header[H_EVT_VECTOR_LO +: VECTOR_W] = entry.vector;
        header[H_EVT_LEVEL_LO +: LEVEL_W] = entry.level;
      end
      default: begin
        header[H_SHORT_TAG_LO +: TAG_W] = entry.tag;
        header[H_SHORT_GEN_LO +: GEN_W] = entry.gen;
      end
    endcase
    return header;
  endfunction

  function automatic logic [PAYLOAD_W-1:0] completion_payload(input completion_t entry);
    logic [FLIT_W-1:H_CRC16_LO] header;
    header = '0;
    if (entry.kind == PKT_COMPLETION) begin
      header[H_CPL_TAG_LO +: TAG_W] = entry.tag;
      header[H_CPL_GEN_LO +: GEN_W] = entry.gen;
      header[H_CPL_STATUS_LO +: 2] = entry.status;
    end else begin
      header[H_SHORT_TAG_LO +: TAG_W] = entry.tag;
      header[H_SHORT_GEN_LO +: GEN_W] = entry.gen;
      header[H_SHORT_STATUS_LO +: 2] = entry.status;
    end
    return header;
  endfunction

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Training state

  localparam int TRAIN_HOLDOFF = 1024;
  localparam int TRAIN_WINDOW = 512;

  logic up;
  logic training;
  logic peer_seen;
  logic own_reset;
  logic peer_reset_bit;
  logic confirming;
  logic first_train_due;
  logic holdoff;
  logic heard;
  logic [7:0] peer_free;
  logic round_begin;
  logic round_join;
  logic train_take;
  logic going_up;
  logic train_sent;
  logic round_flit_sent;
  logic [9:0] train_timer;
  logic holdoff_end;
  logic seen_expired;
  logic confirm_expired;
  logic fresh;

  // While we confirm, a flit with the peer-seen bit clear was sent before the
  // peer took our answer, so we do not join on it. A peer that joined our round
  // can clear its bit while we ignore it in the hold-off, and that flit would
  // otherwise start a second round just after we went up.
  assign round_join = up && !confirming && rx_train_valid && !rx_train_seen;
  assign round_begin = up && (rx_retrain || link_cfg.retrain || round_join);

  // A round that we start ourselves ignores every training flit for the
  // hold-off, because flits of the peer's earlier rounds can still be on the
  // lanes. We also go up only after sending a flit of our own round, so that
  // the peer can always learn that this round began.
  assign train_take = training && !train_start && !holdoff && rx_train_valid;
  assign going_up = train_take && round_flit_sent && rx_train_seen;

  assign holdoff_end = holdoff && train_timer == 10'(TRAIN_HOLDOFF - 1);
  assign seen_expired = training && peer_seen && train_timer == 10'(TRAIN_WINDOW - 1);
  assign confirm_expired = confirming && train_timer == 10'(TRAIN_WINDOW - 1);

  // Snapshot and freed count restart when we learn that the peer was reset
  assign train_snapshot = (train_take && rx_train_reset && !own_reset && !peer_reset_bit)
                          || (round_begin && round_join && rx_train_reset);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      up <= 1'b0;
      training <= 1'b1;
      peer_seen <= 1'b0;
      own_reset <= 1'b1;
      peer_reset_bit <= 1'b0;
      confirming <= 1'b0;
      first_train_due <= 1'b0;
      holdoff <= 1'b1;
      heard <= 1'b0;
      fresh <= 1'b1;
      train_start <= 1'b0;
      train_up <= 1'b0;
      train_reset_round <= 1'b0;
      train_peer_reset <= 1'b0;
      peer_abort <= 1'b0;
      stat_trainings <= 1'b0;
    end else begin
      fresh <= 1'b0;
      train_start <= round_begin;
      train_up <= going_up;
      train_peer_reset <= going_up && !own_reset && (peer_reset_bit || rx_train_reset);
      peer_abort <= train_snapshot;
      stat_trainings <= round_begin || fresh;
      if (going_up) begin
        train_reset_round <= own_reset || peer_reset_bit || rx_train_reset;
      end
      if (holdoff_end) begin
        holdoff <= 1'b0;
      end
      if (round_begin) begin
        up <= 1'b0;
        training <= 1'b1;
        peer_seen <= round_join;
        own_reset <= 1'b0;
        peer_reset_bit <= round_join && rx_train_reset;
        confirming <= 1'b0;
        first_train_due <= 1'b0;
        holdoff <= !round_join;
        heard <= 1'b0;
      end else if (going_up) begin
        up <= 1'b1;
        training <= 1'b0;
        peer_seen <= 1'b1;
        confirming <= 1'b1;
        first_train_due <= 1'b1;
        heard <= 1'b0;
      end else if (train_take) begin
        peer_seen <= 1'b1;
        peer_reset_bit <= peer_reset_bit || rx_train_reset;
      end else begin
        // A side that has seen the peer and is still not up clears the bit
        // again, so that a peer which went up on an older flit joins anew
        if (seen_expired) begin
          peer_seen <= 1'b0;
        end
        if (up && rx_traffic) begin
          confirming <= 1'b0;
          first_train_due <= 1'b0;
          heard <= 1'b1;
        end else if (confirm_expired) begin
          confirming <= 1'b0;
          first_train_due <= 1'b0;
        end else if (train_sent) begin
          first_train_due <= 1'b0;
        end
      end
    end
  end

  // One timer serves the hold-off, the peer-seen window and the confirm
  // window, which never overlap
  always_ff @(posedge clk) begin
    if (!rst_local_n || round_begin || going_up || seen_expired || (train_take && !peer_seen)) begin
      train_timer <= '0;
    end else if (train_timer != '1) begin
      train_timer <= train_timer + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || round_begin) begin
      round_flit_sent <= 1'b0;
    end else if (train_sent) begin
      round_flit_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_train_valid) begin
      peer_free <= rx_train_free;
    end
  end

  assign link_up = up;
  assign link_training = training;

  // Request queue

  request_t [1:0] queue;
  logic queue_wr;
  logic queue_rd;
  logic [1:0] queue_count;
  logic queue_push;
  logic queue_pop;
  request_t head;

  logic drop_head;
  logic drop_second;

  // No request is taken while the unit is still in its own reset
  assign req_ready = rst_local_n && queue_count != 2'd2 && !peer_abort;
  assign queue_push = req_valid && req_ready;
  assign head = queue[queue_rd];

  // Reads and flushes failed at a peer reset leave the queue in place. No
  // request is pushed in that cycle, and none is popped, because the link is
  // down or has only just come up.
  assign drop_head = peer_abort && queue_count != 2'd0 && has_tag(head.kind);
  assign drop_second = peer_abort && queue_count == 2'd2 && has_tag(queue[!queue_rd].kind);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      queue_wr <= 1'b0;
      queue_rd <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_push || drop_second) begin
        queue_wr <= !queue_wr;
      end
      if (queue_pop || drop_head) begin
        queue_rd <= !queue_rd;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop) - 2'(drop_head) - 2'(drop_second);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic entry_clk;
    request_t entry;

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (queue_push && queue_wr == 1'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= req;
    end

    assign queue[e] = entry;
  end

  // Staging banks

  localparam logic [2:0] SLOT_MASK = 3'd4;

  logic [1:0] bank_busy;
  logic [1:0] bank_ready;
  logic [1:0] bank_cpl;
  logic [1:0][3:0] bank_kind;
  logic [1:0][PAYLOAD_W-1:0] bank_payload;
  logic [1:0][31:0] bank_crc;
  logic [1:0][63:0] bank_mask;
  logic [1:0][COMB_LINE_W-1:0] bank_line;
  logic [7:0][FLIT_W-1:0] bank_words;
  logic older;

  // Credits for the peer's receive buffer

  logic signed [10:0] credits;
  logic [1:0] credit_ok;
  logic [FREED_W-1:0] peer_freed_seen;
  logic [FREED_W-1:0] freed_delta;
  assign freed_delta = rx_credit_freed - peer_freed_seen;

  // Fill engine: one read a cycle from the combiner or the completion queue

  logic [2:0] fill_left;
  logic fill_bank;
  logic fill_cpl;
  logic [COMB_LINE_W-1:0] fill_line;
  logic [2:0] fill_slot;
  logic fill_idle;
  logic free_bank;
  logic any_free;
  logic take_cpl;
  logic take_req;
  logic take;
  logic take_data;
  logic [3:0] take_kind;
  logic issue;
  logic issue_bank;
  logic issue_cpl;
  logic [COMB_LINE_W-1:0] issue_line;
  logic [2:0] issue_slot;
  logic issue_first;
  logic [2:0] issue_left;

  // Requests are staged whatever their credit, so that staging stays out of
  // the credit loop. Two request banks waiting for credit would hold every
  // answer back, and two bridges under two-way reads could then deadlock, so
  // an answer that finds both banks holding requests while the older one
  // lacks credit takes the younger one's bank. That request is parked with
  // its header and line, and is staged again before the queue moves on.
  logic request_both;
  logic take_back;
  logic parked_valid;
  logic [3:0] parked_kind;
  logic [PAYLOAD_W-1:0] parked_payload;
  logic [COMB_LINE_W-1:0] parked_line;
  logic request_waiting;
  logic request_first;
  logic request_turn;
  logic credit_wait;
  logic [3:0] stage_kind;
  logic [PAYLOAD_W-1:0] stage_payload;
  logic [COMB_LINE_W-1:0] stage_line;

  assign fill_idle = fill_left == 3'd0;
  assign any_free = !(&bank_busy);
  assign request_both = &(bank_busy & ~bank_cpl);
  assign take_back = request_both && bank_ready[!older] && !credit_ok[older];
  assign free_bank = any_free ? bank_busy[0] : !older;

  // After an answer has left, a waiting request goes first, unless the last
  // one lost its bank for want of credit and no credit has come back since
  assign request_waiting = parked_valid || queue_count != 2'd0;
  assign request_first = request_turn && !credit_wait && request_waiting;

  assign cpl_ready = up && !train_up && fill_idle && (any_free ? !request_first : take_back);
  assign take_cpl = cpl_valid && cpl_ready;
  assign take_req = !take_cpl && up && !train_up && fill_idle && any_free && request_waiting;
  assign take = take_cpl || take_req;
  assign queue_pop = take_req && !parked_valid;

  assign stage_kind = parked_valid ? parked_kind : head.kind;
  assign stage_payload = parked_valid ? parked_payload : request_payload(head);
  assign stage_line = parked_valid ? parked_line : head.line;
  assign take_kind = take_cpl ? cpl.kind : stage_kind;
  assign take_data = take && has_data(take_kind);

  always_comb begin
    issue = 1'b0;
    issue_bank = fill_bank;
    issue_cpl = fill_cpl;
    issue_line = fill_line;
    issue_slot = fill_slot;
    issue_first = 1'b0;
    issue_left = fill_left;
    if (take_data) begin
      issue = 1'b1;
      issue_bank = free_bank;
      issue_cpl = take_cpl;
      issue_line = take_cpl ? cpl.slot : stage_line;
      issue_slot = take_kind == PKT_WRITE_PARTIAL ? SLOT_MASK : 3'd0;
      issue_first = 1'b1;
      issue_left = take_kind == PKT_WRITE_PARTIAL ? 3'd5 : 3'd4;
    end else if (!fill_idle) begin
      issue = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      fill_left <= '0;
    end else if (issue) begin
      fill_left <= issue_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fill_bank <= issue_bank;
      fill_cpl <= issue_cpl;
      fill_line <= issue_line;
      fill_slot <= issue_slot == SLOT_MASK ? 3'd0 : issue_slot + 3'd1;
    end
  end

  // Read ports and the read pipeline: rd1 is the cycle of the enable, rd3
  // the cycle of the data, rd4 the CRC step

  logic rd1_valid;
  logic rd2_valid;
  logic rd3_valid;
  logic rd4_valid;
  logic rd1_bank;
  logic rd2_bank;
  logic rd3_bank;
  logic rd4_bank;
  logic rd1_cpl;
  logic rd2_cpl;
  logic rd3_cpl;
  logic [2:0] rd1_slot;
  logic [2:0] rd2_slot;
  logic [2:0] rd3_slot;
  logic rd1_first;
  logic rd2_first;
  logic rd3_first;
  logic rd4_first;
  logic rd1_last;
  logic rd2_last;
  logic rd3_last;
  logic rd4_last;
  logic [COMB_LINE_W-1:0] rd1_line;
  logic [COMB_LINE_W-1:0] rd2_line;
  logic [COMB_LINE_W-1:0] rd3_line;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rd1_valid <= 1'b0;
      rd2_valid <= 1'b0;
      rd3_valid <= 1'b0;
      rd4_valid <= 1'b0;
      comb_rd_en <= 1'b0;
      comb_mask_rd_en <= 1'b0;
      cplq_rd_en <= 1'b0;
    end else begin
      rd1_valid <= issue;
      rd2_valid <= rd1_valid;
      rd3_valid <= rd2_valid;
      rd4_valid <= rd3_valid;
      comb_rd_en <= issue && !issue_cpl && issue_slot != SLOT_MASK;
      comb_mask_rd_en <= issue && issue_slot == SLOT_MASK;
      cplq_rd_en <= issue && issue_cpl;
    end
  end

  always_ff @(posedge clk) begin
    comb_rd_addr <= {issue_line, issue_slot[1:0]};
    comb_mask_rd_line <= issue_line;
    cplq_rd_addr <= {issue_line, issue_slot[1:0]};
    rd1_bank <= issue_bank;
    rd1_cpl <= issue_cpl;
    rd1_slot <= issue_slot;
    rd1_first <= issue_first;
    rd1_last <= issue_left == 3'd1;
    rd1_line <= issue_line;
    rd2_bank <= rd1_bank;
    rd2_cpl <= rd1_cpl;
    rd2_slot <= rd1_slot;
    rd2_first <= rd1_first;
    rd2_last <= rd1_last;
    rd2_line <= rd1_line;
    rd3_bank <= rd2_bank;
    rd3_cpl <= rd2_cpl;
    rd3_slot <= rd2_slot;
    rd3_first <= rd2_first;
    rd3_last <= rd2_last;
    rd3_line <= rd2_line;
    rd4_bank <= rd3_bank;
    rd4_first <= rd3_first;
    rd4_last <= rd3_last;
  end

  // Release the completion slot once its last word is in the bank

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cplq_release_valid <= 1'b0;
    end else begin
      cplq_release_valid <= rd3_valid && rd3_last && rd3_cpl;
    end
  end

  always_ff @(posedge clk) begin
    cplq_release_slot <= rd3_line;
  end

  // Bank words

  logic [FLIT_W-1:0] read_word;

  assign read_word = rd3_cpl ? cplq_rd_data : comb_rd_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 4; s++) begin : g_word
      logic word_clk;

      icb_clock_gate u_gate (
        .clk     (clk),
        .enable  (rd3_valid && rd3_bank == 1'(b) && rd3_slot == 3'(s)),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      logic [FLIT_W-1:0] word;

      always_ff @(posedge word_clk) begin
        word <= read_word;
      end

      assign bank_words[4*b + s] = word;
    end

    logic mask_clk;
    logic header_clk;
    logic [63:0] mask;
    logic [3:0] kind;
    logic [PAYLOAD_W-1:0] payload;
    logic [COMB_LINE_W-1:0] line;

    icb_clock_gate u_mask_gate (
      .clk     (clk),
      .enable  (rd3_valid && rd3_bank == 1'(b) && rd3_slot == SLOT_MASK),
      .scan_en (scan_en),
      .gclk    (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask <= comb_mask_rd_data;
    end

    assign bank_mask[b] = mask;

    icb_clock_gate u_header_gate (
      .clk     (clk),
      .enable  (take && free_bank == 1'(b)),
      .scan_en (scan_en),
      .gclk    (header_clk)
    );

    always_ff @(posedge header_clk) begin
      kind <= take_kind;
      payload <= take_cpl ? completion_payload(cpl) : stage_payload;
      line <= stage_line;
    end

    assign bank_kind[b] = kind;
    assign bank_payload[b] = payload;
    assign bank_line[b] = line;
  end

  // Data CRC of the bank being filled

  // The word arriving for the bank is also kept in a register of its own,
  // so that the CRC update does not go through the bank's word select.
  logic [31:0] fill_crc;
  logic [31:0] fill_crc_next;
  logic [FLIT_W-1:0] crc_word;
  logic crc_word_clk;

  icb_clock_gate u_crc_word_gate (
    .clk     (clk),
    .enable  (rd3_valid),
    .scan_en (scan_en),
    .gclk    (crc_word_clk)
  );

  always_ff @(posedge crc_word_clk) begin
    crc_word <= rd3_slot == SLOT_MASK ? {64'd0, comb_mask_rd_data} : read_word;
  end

  logic [31:0] fill_seed;

  assign fill_seed = rd4_first ? CRC32_INIT : fill_crc;

  for (genvar i = 0; i < 32; i++) begin : g_fill_crc
    assign fill_crc_next[i] = ^({fill_seed, crc_word} & CRC32_MATRIX[i*TAP_W +: TAP_W]);
  end

  always_ff @(posedge clk) begin
    if (rd4_valid) begin
      fill_crc <= fill_crc_next;
    end
  end

  // Scheduler

  localparam logic [1:0] SRC_BANK0 = 2'd0;
  localparam logic [1:0] SRC_BANK1 = 2'd1;
  localparam logic [1:0] SRC_REPLAY = 2'd2;

  logic [2:0] cur_left;
  logic [1:0] cur_src;
  logic [2:0] cur_slot;
  logic [1:0] idle_run;
  logic [4:0] train_gap;
  logic [7:0] since_ack;
  logic ack_dirty;
  logic freed_dirty;
  logic ack_force;
  logic up_ack_due;
  logic nack_pending;
  logic [SEQ_W-1:0] next_seq;

  logic boundary;
  logic train_due;
  logic send_train;
  logic ack_due;
  logic [1:0] cpl_bank_ok;
  logic [1:0] req_bank_ok;
  logic send_bank;
  logic send_bank_index;
  logic send_cpl_bank;
  logic send_replay;
  logic send_ack;
  logic send_nack;
  logic send_data;
  logic replay_wait;
  logic [2:0] send_flits;

  assign boundary = cur_left == 3'd0;
  assign train_due = (training || confirming) && train_gap > 5'(TRAIN_GAP);
  // The snapshot of the new round is in place a cycle after the round starts
  assign send_train = boundary && train_due && idle_run == 2'd2 && !train_start;

  // Freed counts that change every cycle are batched over four cycles, and
  // a changed ack goes out at once
  assign ack_due = ack_dirty || rx_ack_changed || ack_force || rx_ack_send
                   || ((freed_dirty || rxb_freed_changed) && since_ack >= 8'd3)
                   || since_ack == 8'(ACK_IDLE_REPEAT - 1);

  for (genvar b = 0; b < 2; b++) begin : g_ready
    assign cpl_bank_ok[b] = bank_busy[b] && bank_ready[b] && bank_cpl[b];
    assign req_bank_ok[b] = bank_busy[b] && bank_ready[b] && !bank_cpl[b]
                            && (older == 1'(b) || !(bank_busy[1-b] && !bank_cpl[1-b]))
                            && credit_ok[b];
  end

  assign replay_wait = rp_valid && rp_header && rp_first;

  always_comb begin
    send_bank = 1'b0;
    send_bank_index = 1'b0;
    send_cpl_bank = 1'b0;
    send_replay = 1'b0;
    send_ack = 1'b0;
    send_nack = 1'b0;
    send_data = 1'b0;
    train_sent = 1'b0;
    if (!boundary) begin
      send_data = 1'b1;
    end else if (up && up_ack_due) begin
      send_ack = 1'b1;
    end else if (send_train) begin
      train_sent = 1'b1;
    end else if (up && !train_due && !first_train_due) begin
      if (nack_pending || rx_nack_send) begin
        send_nack = 1'b1;
      end else if (rp_busy) begin
        if (rp_valid && rp_header && rp_ready && !(rp_first && idle_run != 2'd2)) begin
          send_replay = 1'b1;
        end else if (ack_due && !replay_wait) begin
          send_ack = 1'b1;
        end
      end else if (|cpl_bank_ok && rp_room_ok && heard && !(request_turn && |req_bank_ok)) begin
        send_bank = 1'b1;
        send_cpl_bank = 1'b1;
        send_bank_index = !cpl_bank_ok[0];
      end else if (|req_bank_ok && rp_room_ok && heard) begin
        send_bank = 1'b1;
        send_bank_index = !req_bank_ok[0];
      end else if (ack_due) begin
        send_ack = 1'b1;
      end
    end
  end

  assign send_flits = packet_flits(bank_kind[send_bank_index]);

  // Flit of this cycle, with ack and freed in place and CRC fields zero

  logic [FLIT_W-1:0] sel_flit;
  logic [31:0] sel_seed;
  logic sel_valid;
  logic sel_crc32;
  logic sel_crc16;
  logic sel_train;
  logic sel_new;
  logic sel_header;
  logic sel_ack;
  logic [FLIT_W-1:0] data_word;
  logic [3:0] replay_kind;

  assign replay_kind = rp_flit[3:0];

  always_comb begin
    if (cur_src == SRC_REPLAY) begin
      data_word = rp_flit;
    end else if (cur_slot == SLOT_MASK) begin
      data_word = {64'd0, bank_mask[cur_src[0]]};
    end else begin
      data_word = bank_words[{cur_src[0], cur_slot[1:0]}];
    end
  end

  always_comb begin
    sel_flit = '0;
    sel_seed = CRC32_INIT;
    sel_valid = 1'b1;
    sel_crc32 = 1'b0;
    sel_crc16 = 1'b0;
    sel_train = 1'b0;
    sel_new = 1'b0;
    sel_header = 1'b0;
    sel_ack = 1'b0;
    if (send_data) begin
      sel_flit = data_word;
      sel_new = cur_src != SRC_REPLAY;
    end else if (train_sent) begin
      sel_flit[3:0] = CTL_TRAIN;
      sel_flit[T_PEER_SEEN] = peer_seen && round_flit_sent;
      sel_flit[T_SENDER_RESET] = own_reset;
      sel_flit[31:16] = ALIGN_WORD;
      sel_flit[T_FREE_LO +: 8] = rxb_snapshot;
      sel_flit[63:48] = ALIGN_WORD;
      sel_flit[95:80] = ALIGN_WORD;
      sel_flit[127:112] = ALIGN_WORD;
      sel_train = 1'b1;
    end else if (send_nack || send_ack) begin
      sel_flit[3:0] = send_nack ? CTL_NACK : CTL_ACK;
      sel_flit[H_SEQ_LO +: SEQ_W] = send_nack ? rx_ack_seq : '0;
      sel_flit[H_ACK_LO +: SEQ_W] = rx_ack_seq;
      sel_flit[H_FREED_LO +: FREED_W] = rxb_freed;
      sel_crc32 = 1'b1;
      sel_ack = 1'b1;
    end else if (send_replay) begin
      sel_flit[FLIT_W-1:H_CRC16_LO] = rp_flit[FLIT_W-1:H_CRC16_LO];
      if (has_data(replay_kind)) begin
        sel_flit[H_CRC16_LO +: 16] = '0;
      end
      sel_flit[H_SEQ_LO-1:0] = replay_kind;
      sel_flit[H_SEQ_LO +: SEQ_W] = rp_flit[H_SEQ_LO +: SEQ_W];
      sel_flit[H_ACK_LO +: SEQ_W] = rx_ack_seq;
      sel_flit[H_FREED_LO +: FREED_W] = rxb_freed;
      sel_seed = rp_flit[H_CRC32_LO +: 32];
      sel_crc32 = 1'b1;
      sel_crc16 = has_data(replay_kind);
      sel_ack = 1'b1;
    end else if (send_bank) begin
      sel_flit[FLIT_W-1:H_CRC16_LO] = bank_payload[send_bank_index];
      sel_flit[3:0] = bank_kind[send_bank_index];
      sel_flit[H_SEQ_LO +: SEQ_W] = next_seq;
      sel_flit[H_ACK_LO +: SEQ_W] = rx_ack_seq;
      sel_flit[H_FREED_LO +: FREED_W] = rxb_freed;
      sel_seed = bank_crc[send_bank_index];
      sel_crc32 = 1'b1;
      sel_crc16 = has_data(bank_kind[send_bank_index]);
      sel_new = 1'b1;
      sel_header = 1'b1;
      sel_ack = 1'b1;
    end else begin
      sel_valid = 1'b0;
    end
  end

  assign rp_pop = send_replay || (send_data && cur_src == SRC_REPLAY);

  // Packet in progress

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      cur_left <= '0;
      cur_src <= SRC_BANK0;
      cur_slot <= '0;
    end else if (send_data) begin
      cur_left <= cur_left - 3'd1;
      cur_slot <= cur_slot == SLOT_MASK ? 3'd0 : cur_slot + 3'd1;
    end else if (send_replay) begin
      cur_left <= packet_flits(replay_kind) - 3'd1;
      cur_src <= SRC_REPLAY;
    end else if (send_bank) begin
      cur_left <= send_flits - 3'd1;
      cur_src <= send_bank_index ? SRC_BANK1 : SRC_BANK0;
      cur_slot <= bank_kind[send_bank_index] == PKT_WRITE_PARTIAL ? SLOT_MASK : 3'd0;
    end
  end

  // Bank state. A peer reset drops the staged answers when the link comes
  // up, and the staged reads and flushes when it is learned.

  logic peer_reset_drop;
  logic [1:0] bank_drop;

  assign peer_reset_drop = train_up && train_peer_reset;

  for (genvar b = 0; b < 2; b++) begin : g_drop
    assign bank_drop[b] = bank_cpl[b] ? peer_reset_drop : peer_abort && has_tag(bank_kind[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      bank_busy <= '0;
      bank_ready <= '0;
      bank_cpl <= '0;
      older <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (take && free_bank == 1'(b)) begin
          bank_busy[b] <= 1'b1;
          bank_ready[b] <= !has_data(take_kind);
          bank_cpl[b] <= take_cpl;
        end else if (send_bank && send_bank_index == 1'(b)) begin
          bank_busy[b] <= 1'b0;
          bank_ready[b] <= 1'b0;
        end else if (bank_drop[b]) begin
          bank_busy[b] <= 1'b0;
          bank_ready[b] <= 1'b0;
        end else if (rd4_valid && rd4_last && rd4_bank == 1'(b) && bank_busy[b]) begin
          bank_ready[b] <= 1'b1;
        end
      end
      if (take_req) begin
        older <= (bank_busy[!free_bank] && !bank_cpl[!free_bank]) ? !free_bank : free_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (take && free_bank == 1'(b)) begin
        bank_crc[b] <= CRC32_INIT;
      end else if (rd4_valid && rd4_last && rd4_bank == 1'(b)) begin
        bank_crc[b] <= fill_crc_next;
      end
    end
  end

  // Credits are taken when a request's header is sent, never at staging, so
  // that the staging time stays out of the credit loop. A reset round starts
  // from the peer's snapshot, and a plain round leaves the credits alone.

  logic credit_step;
  logic signed [10:0] credit_gain;
  logic [1:0][10:0] credit_base;
  logic [1:0][2:0][10:0] credit_after;
  logic [1:0][2:0][1:0] credit_fits;
  logic [1:0][2:0] flits_next;
  logic [2:0][1:0] credit_pick;
  logic [2:0][10:0] credit_next;
  logic [1:0] send_request;

  // A freed count from the receiver's check stage reaches the credits in the
  // same cycle. The check's outcome arrives late, so the credits after this
  // cycle are computed both with and without the step, and for no request
  // sent and for either bank's request. The scheduler's choice and the check
  // only pick among them at the end.
  assign credit_step = rx_credit_valid && up;
  assign credit_gain = 11'(freed_delta[7:0]);
  assign credit_base[0] = credits;
  assign credit_base[1] = credits + credit_gain;
  assign send_request[0] = send_bank && !send_cpl_bank && !send_bank_index;
  assign send_request[1] = send_bank && !send_cpl_bank && send_bank_index;

  for (genvar g = 0; g < 2; g++) begin : g_step
    assign credit_after[g][0] = credit_base[g];
    assign credit_after[g][1] = credit_base[g] - 11'(packet_flits(bank_kind[0]));
    assign credit_after[g][2] = credit_base[g] - 11'(packet_flits(bank_kind[1]));

    for (genvar b = 0; b < 2; b++) begin : g_bank
      for (genvar c = 0; c < 3; c++) begin : g_after
        assign credit_fits[g][c][b] = $signed(credit_after[g][c]) >= $signed(11'(flits_next[b]));
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_credit
    assign flits_next[b] = (take && free_bank == 1'(b)) ? packet_flits(take_kind) : packet_flits(bank_kind[b]);
  end

  for (genvar c = 0; c < 3; c++) begin : g_pick
    assign credit_pick[c] = credit_step ? credit_fits[1][c] : credit_fits[0][c];
    assign credit_next[c] = credit_step ? credit_after[1][c] : credit_after[0][c];
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credits <= '0;
      credit_ok <= '0;
    end else if (train_up && train_reset_round) begin
      credits <= 11'(peer_free);
      credit_ok <= '0;
    end else if (send_request[0]) begin
      credits <= credit_next[1];
      credit_ok <= credit_pick[1];
    end else if (send_request[1]) begin
      credits <= credit_next[2];
      credit_ok <= credit_pick[2];
    end else begin
      credits <= credit_next[0];
      credit_ok <= credit_pick[0];
    end
  end

  // Parked request, turns, and the combiner line, which is kept until the
  // write has left because its bank may still be taken back

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      parked_valid <= 1'b0;
      request_turn <= 1'b0;
      credit_wait <= 1'b0;
      comb_release_valid <= 1'b0;
    end else begin
      if (take_cpl && !any_free) begin
        parked_valid <= 1'b1;
      end else if (take_req || (peer_abort && has_tag(parked_kind))) begin
        parked_valid <= 1'b0;
      end
      if (send_bank) begin
        request_turn <= send_cpl_bank;
      end
      if ((credit_step && credit_gain != '0) || !up) begin
        credit_wait <= 1'b0;
      end else if (take_cpl && !any_free) begin
        credit_wait <= 1'b1;
      end
      comb_release_valid <= |send_request && has_data(bank_kind[send_bank_index]);
    end
  end

  logic parked_clk;

  icb_clock_gate u_parked_gate (
    .clk     (clk),
    .enable  (take_cpl && !any_free),
    .scan_en (scan_en),
    .gclk    (parked_clk)
  );

  always_ff @(posedge parked_clk) begin
    parked_kind <= bank_kind[!older];
    parked_payload <= bank_payload[!older];
    parked_line <= bank_line[!older];
  end

  always_ff @(posedge clk) begin
    comb_release_line <= bank_line[send_bank_index];
  end

  // Our record of the peer's freed count restarts when we learn of its reset,
  // since the peer restarted its count then and sends no header until up
  always_ff @(posedge clk) begin
    if (!rst_local_n || train_snapshot) begin
      peer_freed_seen <= '0;
    end else if (credit_step) begin
      peer_freed_seen <= rx_credit_freed;
    end
  end

  // Sequence numbers

  always_ff @(posedge clk) begin
    if (!rst_local_n || (train_up && train_reset_round)) begin
      next_seq <= '0;
    end else if (send_bank) begin
      next_seq <= next_seq + SEQ_W'(1);
    end
  end

  // Ack, nack and gap bookkeeping. The gap since the last training flit
  // starts from zero at a reset, since a flit may have left just before it.

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      idle_run <= '0;
      train_gap <= '0;
      since_ack <= '0;
      ack_dirty <= 1'b0;
      freed_dirty <= 1'b0;
      ack_force <= 1'b0;
      up_ack_due <= 1'b0;
      nack_pending <= 1'b0;
    end else begin
      if (sel_valid) begin
        idle_run <= '0;
      end else if (idle_run != 2'd2) begin
        idle_run <= idle_run + 2'd1;
      end
      if (train_sent) begin
        train_gap <= '0;
      end else if (train_gap != '1) begin
        train_gap <= train_gap + 5'd1;
      end
      if (sel_ack || !up) begin
        since_ack <= '0;
        ack_dirty <= 1'b0;
        freed_dirty <= 1'b0;
        ack_force <= 1'b0;
      end else begin
        if (since_ack != 8'(ACK_IDLE_REPEAT - 1)) begin
          since_ack <= since_ack + 8'd1;
        end
        ack_dirty <= ack_dirty || rx_ack_changed;
        freed_dirty <= freed_dirty || rxb_freed_changed;
        ack_force <= ack_force || rx_ack_send;
      end
      if (!up || send_ack) begin
        up_ack_due <= 1'b0;
      end
      if (train_up) begin
        up_ack_due <= 1'b1;
      end
      if (!up || send_nack) begin
        nack_pending <= 1'b0;
      end else if (rx_nack_send) begin
        nack_pending <= 1'b1;
      end
    end
  end

  // Replay copy of new flits

  logic a_valid;
  logic a_new;
  logic a_header;
  logic a_crc32;
  logic a_crc16;
  logic a_train;
  logic [31:0] a_seed;
  logic [FLIT_W-1:0] a_flit;
  logic a_clk;

  icb_clock_gate u_a_gate (
    .clk     (clk),
    .enable  (sel_valid),
    .scan_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_flit <= sel_flit;
    a_seed <= sel_seed;
    a_header <= sel_header;
    a_crc32 <= sel_crc32;
    a_crc16 <= sel_crc16;
    a_train <= sel_train;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      a_valid <= 1'b0;
      a_new <= 1'b0;
    end else begin
      a_valid <= sel_valid;
      a_new <= sel_valid && sel_new;
    end
  end

  assign rp_wr_valid = a_new;
  assign rp_wr_header = a_header;
  assign rp_wr_flit = {a_flit[FLIT_W-1:H_CRC32_LO+32], a_header ? a_seed : a_flit[H_CRC32_LO +: 32],
                       a_flit[H_CRC32_LO-1:0]};
  assign tx_new_busy = a_new || (!boundary && cur_src != SRC_REPLAY);
  assign tx_rp_mid = !boundary && cur_src == SRC_REPLAY;

  // CRCs

  logic [31:0] a_crc32_next;
  logic [15:0] a_crc16_next;

  for (genvar i = 0; i < 32; i++) begin : g_crc32
    assign a_crc32_next[i] = ^({a_seed, a_flit} & CRC32_MATRIX[i*TAP_W +: TAP_W]);
  end

  for (genvar i = 0; i < 16; i++) begin : g_crc16
    assign a_crc16_next[i] = CRC16_START[i] ^ (^(a_flit & CRC16_MATRIX[i*FLIT_W +: FLIT_W]));
  end

  logic b_valid;
  logic b_crc32_on;
  logic b_crc16_on;
  logic b_train;
  logic [31:0] b_crc32;
  logic [15:0] b_crc16;
  logic [FLIT_W-1:0] b_flit;
  logic b_clk;

  icb_clock_gate u_b_gate (
    .clk     (clk),
    .enable  (a_valid),
    .scan_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_flit <= a_flit;
    b_crc32 <= a_crc32_next;
    b_crc16 <= a_crc16_next;
    b_crc32_on <= a_crc32;
    b_crc16_on <= a_crc16;
    b_train <= a_train;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  // Lane registers at the pins

  logic [FLIT_W-1:0] out_flit;
  logic out_clk;

  always_comb begin
    out_flit = b_flit;
    if (b_crc32_on) begin
      out_flit[H_CRC32_LO +: 32] = b_crc32;
    end
    if (b_crc16_on) begin
      out_flit[H_CRC16_LO +: 16] = b_crc16;
    end
    if (b_train) begin
      out_flit[T_CRC16_LO +: 16] = b_crc16;
    end
  end

  icb_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (b_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    lnk_tx_data <= out_flit;
  end

  // The lane valids also clear on the synchronized reset itself, a cycle
  // before the local copy, so that nothing is driven during a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_local_n) begin
      lnk_tx_valid <= '0;
    end else begin
      lnk_tx_valid <= {LANES{b_valid}};
    end
  end

endmodule
