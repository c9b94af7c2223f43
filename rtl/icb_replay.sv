// Replay buffer of the link transmitter
//
// Every new flit is copied into four single-port macros as it goes out, each
// header with its data CRC in place of the final CRC. A table of packet sizes
// by sequence number turns the acknowledged sequence into a buffer address,
// one packet per three cycles. A nack, the replay timer or a plain retraining
// starts a go-back-N
// replay from the oldest unacknowledged packet, read ahead into a four-flit
// FIFO that the transmitter drains.
module icb_replay
  import icb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic rp_wr_valid,
  input  logic [FLIT_W-1:0] rp_wr_flit,
  input  logic rp_wr_header,
  input  logic tx_new_busy,
  input  logic tx_rp_mid,
  input  logic rp_pop,
  output logic rp_room_ok,
  output logic rp_busy,
  output logic rp_valid,
  output logic [FLIT_W-1:0] rp_flit,
  output logic rp_header,
  output logic rp_first,
  output logic rp_ready,

  input  logic rx_peer_valid,
  input  logic rx_peer_nack,
  input  logic [SEQ_W-1:0] rx_peer_ack,

  input  logic link_up,
  input  logic train_start,
  input  logic train_up,
  input  logic train_reset_round,
  input  logic train_peer_reset,

  output logic stat_replays,
  output logic [SEQ_W-1:0] stat_lost_packets
);

  localparam int PTR_W = $clog2(REPLAY_FLITS) + 1;
  localparam int SIZE_ENTRIES = 256;
  localparam int FIFO_DEPTH = 4;

  // Free flits and packets kept in hand, so that the one-cycle-old room
  // check still covers two packets of six flits
  localparam int ROOM_FLITS = REPLAY_FLITS - 12;
  localparam int ROOM_PACKETS = SIZE_ENTRIES - 6;

  function automatic logic [1:0] size_code(input logic [3:0] kind);
    if (kind == PKT_WRITE_PARTIAL) begin
      return 2'd2;
    end
    return has_data(kind) ? 2'd1 : 2'd0;
  endfunction

  function automatic logic [2:0] code_flits(input logic [1:0] code);
    case (code)
      2'd1: return 3'd5;
      2'd2: return 3'd6;
      default: return 3'd1;
    endcase
  endfunction

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  logic restart_round;

  assign restart_round = train_up && train_reset_round;

  // Write side

  logic [PTR_W-1:0] wp;
  logic [SEQ_W-1:0] sent_seq;

  always_ff @(posedge clk) begin
    if (!rst_local_n || restart_round) begin
      wp <= '0;
      sent_seq <= '0;
    end else begin
      if (rp_wr_valid) begin
        wp <= wp + PTR_W'(1);
      end
      if (rp_wr_valid && rp_wr_header) begin
        sent_seq <= rp_wr_flit[H_SEQ_LO +: SEQ_W] + SEQ_W'(1);
      end
    end
  end

  // Packet sizes by sequence number

  logic [SIZE_ENTRIES-1:0][1:0] size_table;

  for (genvar e = 0; e < SIZE_ENTRIES; e++) begin : g_size
    logic [1:0] entry;

    always_ff @(posedge clk) begin
      if (rp_wr_valid && rp_wr_header && rp_wr_flit[H_SEQ_LO +: 8] == 8'(e)) begin
        entry <= size_code(rp_wr_flit[3:0]);
      end
    end

    assign size_table[e] = entry;
  end

  // Acks and nacks

  logic [SEQ_W-1:0] ack_seq;
  logic [SEQ_W-1:0] ack_distance;
  logic [SEQ_W-1:0] sent_distance;
  logic ack_in_window;
  logic ack_advance;
  logic nack_in;

  assign ack_distance = rx_peer_ack - ack_seq;
  assign sent_distance = sent_seq - ack_seq;
  assign ack_in_window = ack_distance <= sent_distance;
  assign ack_advance = rx_peer_valid && ack_in_window && ack_distance != '0;
  assign nack_in = rx_peer_valid && rx_peer_nack && ack_in_window;

  always_ff @(posedge clk) begin
    if (!rst_local_n || restart_round) begin
      ack_seq <= '0;
    end else if (ack_advance) begin
      ack_seq <= rx_peer_ack;
    end
  end

  // Oldest unacknowledged packet: the walker follows the acknowledged
  // sequence through the size table

  logic [SEQ_W-1:0] walk_seq;
  logic [PTR_W-1:0] walk_addr;
  logic [15:0][1:0] walk_column;
  logic [1:0] walk_size;
  logic [1:0] walk_age;
  logic walk_step;
  logic caught_up;

  assign walk_step = walk_age == 2'd2 && walk_seq != ack_seq;
  assign caught_up = walk_seq == ack_seq;

  // The table is read in two registered steps of sixteen entries each, so a
  // step of the walker waits two cycles for the next packet's size.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      walk_column[g] <= size_table[{4'(g), walk_seq[3:0]}];
    end
    walk_size <= walk_column[walk_seq[7:4]];
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || restart_round) begin
      walk_seq <= '0;
      walk_addr <= '0;
      walk_age <= '0;
    end else begin
      if (walk_step) begin
        walk_age <= '0;
      end else if (walk_age != 2'd2) begin
        walk_age <= walk_age + 2'd1;
      end
      if (walk_step) begin
        walk_seq <= walk_seq + SEQ_W'(1);
        walk_addr <= walk_addr + PTR_W'(code_flits(walk_size));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rp_room_ok <= 1'b0;
    end else begin
      rp_room_ok <= (wp - walk_addr) <= PTR_W'(ROOM_FLITS) && (sent_seq - walk_seq) < SEQ_W'(ROOM_PACKETS);
    end
  end

  // Replay requests and timer

  logic unacked;
  logic replay_start;
  logic [$clog2(REPLAY_TIMEOUT)-1:0] timer;
  logic timer_expired;
  logic pending;
  logic pending_counted;
  logic reading;
  logic aborting;
  logic flush;
  logic [2:0] fifo_count;
  logic [1:0] inflight;

  assign unacked = ack_seq != sent_seq;
  assign timer_expired = link_up && unacked && timer == '1;
  assign flush = aborting && !tx_rp_mid;
  assign replay_start = pending && !reading && !aborting && link_up && caught_up && !tx_new_busy
                        && fifo_count == '0 && inflight == '0;

  always_ff @(posedge clk) begin
    if (!rst_local_n || !link_up || !unacked || ack_advance || replay_start) begin
      timer <= '0;
    end else if (timer != '1) begin
      timer <= timer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n || train_start || restart_round) begin
      pending <= 1'b0;
      pending_counted <= 1'b0;
    end else if (train_up) begin
      pending <= unacked;
      pending_counted <= 1'b0;
    end else if (nack_in || (timer_expired && !pending)) begin
      pending <= 1'b1;
      pending_counted <= 1'b1;
    end else if (replay_start) begin
      pending <= 1'b0;
      pending_counted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      stat_replays <= 1'b0;
      stat_lost_packets <= '0;
    end else begin
      stat_replays <= replay_start && pending_counted && walk_addr != wp;
      stat_lost_packets <= (train_up && train_peer_reset) ? sent_seq - ack_seq : '0;
    end
  end

  // Reader

  logic [PTR_W-1:0] rp;
  logic read_issue;
  logic [1:0] read_valid;
  logic [1:0] read_pair;
  logic fifo_push;

  assign read_issue = reading && rp != wp && ({1'b0, fifo_count} + {2'b0, inflight}) < 4'(FIFO_DEPTH);
  assign inflight = 2'(read_valid[0]) + 2'(read_valid[1]);
  assign fifo_push = read_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_local_n || flush) begin
      reading <= 1'b0;
      aborting <= 1'b0;
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], read_issue};
      if (train_start && (reading || fifo_count != '0 || inflight != '0)) begin
        aborting <= 1'b1;
      end
      if (replay_start && walk_addr != wp) begin
        reading <= 1'b1;
      end else if (reading && rp == wp && !aborting) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_start) begin
      rp <= walk_addr;
    end else if (read_issue) begin
      rp <= rp + PTR_W'(1);
    end
    read_pair <= {read_pair[0], rp[PTR_W-2]};
  end

  // Macros: flits 0 to 255 in the first pair, 256 to 511 in the second

  logic [1:0][1:0][63:0] macro_rd;
  logic [7:0] macro_addr;

  assign macro_addr = rp_wr_valid ? wp[7:0] : rp[7:0];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic pair_en;

    assign pair_en = (rp_wr_valid && wp[PTR_W-2] == 1'(p)) || (read_issue && rp[PTR_W-2] == 1'(p));

    for (genvar h = 0; h < 2; h++) begin : g_half
      icb_sram_1p_256x64 u_sram (
        .clk     (clk),
        .en      (pair_en),
        .wr_en   (rp_wr_valid),
        .addr    (macro_addr),
        .wr_data (rp_wr_flit[64*h +: 64]),
        .rd_data (macro_rd[p][h])
      );
    end
  end

  // Read-ahead FIFO, parsed into packets as it fills

  logic [FIFO_DEPTH-1:0][FLIT_W-1:0] fifo_flit;
  logic [FIFO_DEPTH-1:0] fifo_header;
  logic [FIFO_DEPTH-1:0] fifo_first;
  logic [1:0] fifo_wr;
  logic [1:0] fifo_rd;
  logic [2:0] parse_left;
  logic first_due;
  logic [FLIT_W-1:0] read_flit;
  logic push_header;
  logic [2:0] head_flits;

  assign read_flit = read_pair[1] ? {macro_rd[1][1], macro_rd[1][0]} : {macro_rd[0][1], macro_rd[0][0]};
  assign push_header = parse_left == '0;

  always_ff @(posedge clk) begin
    if (!rst_local_n || flush) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
      parse_left <= '0;
      first_due <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_wr <= fifo_wr + 2'd1;
        parse_left <= push_header ? packet_flits(read_flit[3:0]) - 3'd1 : parse_left - 3'd1;
        if (push_header) begin
          first_due <= 1'b0;
        end
      end
      if (rp_pop) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(rp_pop);
      if (replay_start) begin
        first_due <= 1'b1;
      end
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic entry_clk;
    logic [FLIT_W-1:0] flit;
    logic header;
    logic first;

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (fifo_push && fifo_wr == 2'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= read_flit;
      header <= push_header;
      first <= push_header && first_due;
    end

    assign fifo_flit[e] = flit;
    assign fifo_header[e] = header;
    assign fifo_first[e] = first;
  end

  assign rp_valid = fifo_count != '0;
  assign rp_flit = fifo_flit[fifo_rd];
  assign rp_header = fifo_header[fifo_rd];
  assign rp_first = fifo_first[fifo_rd];
  assign head_flits = packet_flits(rp_flit[3:0]);

  // A packet may start once the rest of it reaches the FIFO in time: reads
  // are issued every cycle, so four flits in hand or on the way are enough.
  assign rp_ready = rp_valid && rp_header
                    && (head_flits == 3'd1 || ({1'b0, fifo_count} + {2'b0, inflight}) >= 4'(FIFO_DEPTH));

  assign rp_busy = pending || reading || aborting || fifo_count != '0 || inflight != '0;

endmodule
