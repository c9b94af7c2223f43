// Receive buffer for request packets
//
// The receiver writes a packet's flits as they arrive and moves the commit
// pointer when its CRC-32 passes, or winds the write pointer back when it
// fails. Committed flits are read out in link order through a four-flit FIFO,
// and every flit read out of the macros counts in the freed count that goes
// back to the peer. Packets committed before a peer reset leave marked stale.
module icb_rx_buffer
  import icb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic rbw_valid,
  input  logic [FLIT_W-1:0] rbw_flit,
  input  logic rbw_commit,
  input  logic rbw_drop,
  output logic [7:0] rbw_space,

  input  logic train_start,
  input  logic train_snapshot,
  input  logic train_up,
  input  logic train_reset_round,
  input  logic train_peer_reset,
  output logic [FREED_W-1:0] rxb_freed,
  output logic rxb_freed_changed,
  output logic [7:0] rxb_snapshot,

  output logic rxb_valid,
  input  logic rxb_ready,
  output logic [FLIT_W-1:0] rxb_flit,
  output logic rxb_first,
  output logic rxb_last,
  output logic rxb_stale
);

  localparam int PTR_W = $clog2(RXBUF_FLITS) + 1;
  localparam int FIFO_DEPTH = 4;

  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Pointers: write, commit and read, with a wrap bit each

  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] commit_ptr;
  logic [PTR_W-1:0] rd_ptr;
  logic [PTR_W-1:0] wr_next;
  logic [PTR_W-1:0] commit_next;
  logic [PTR_W-1:0] rd_next;
  logic read_issue;

  always_comb begin
    wr_next = wr_ptr + PTR_W'(rbw_valid);
    commit_next = rbw_commit ? wr_next : commit_ptr;
    if (rbw_drop || train_start) begin
      wr_next = commit_next;
    end
    rd_next = rd_ptr + PTR_W'(read_issue);
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      wr_ptr <= '0;
      commit_ptr <= '0;
      rd_ptr <= '0;
      rbw_space <= 8'(RXBUF_FLITS);
    end else begin
      wr_ptr <= wr_next;
      commit_ptr <= commit_next;
      rd_ptr <= rd_next;
      rbw_space <= 8'(RXBUF_FLITS) - 8'(wr_next - rd_next);
    end
  end

  // Freed count and the snapshot of free flits, both restarted at our reset
  // and when the link learns that the peer was reset

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rxb_freed <= '0;
      rxb_freed_changed <= 1'b0;
      rxb_snapshot <= 8'(RXBUF_FLITS);
    end else if (train_snapshot) begin
      rxb_freed <= '0;
      rxb_freed_changed <= 1'b1;
      rxb_snapshot <= 8'(RXBUF_FLITS) - 8'(commit_next - rd_next);
    end else begin
      rxb_freed <= rxb_freed + FREED_W'(read_issue);
      rxb_freed_changed <= read_issue;
    end
  end

  // Stale region: everything committed before the last peer reset

  logic stale_active;
  logic [PTR_W-1:0] stale_end;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      stale_active <= 1'b0;
      stale_end <= '0;
    end else if (train_peer_reset && train_up) begin
      stale_active <= commit_next != rd_next;
      stale_end <= commit_next;
    end else if (stale_active && rd_next == stale_end) begin
      stale_active <= 1'b0;
    end
  end

  // Macros

  logic [FIFO_DEPTH-1:0] fifo_stale;
  logic [2:0] fifo_count;
  logic [1:0] read_valid;
  logic [1:0] read_stale;
  logic [FLIT_W-1:0] read_flit;
  logic [1:0] inflight;

  assign inflight = 2'(read_valid[0]) + 2'(read_valid[1]);
  assign read_issue = commit_ptr != rd_ptr && ({1'b0, fifo_count} + {2'b0, inflight}) < 4'(FIFO_DEPTH);

  for (genvar h = 0; h < 2; h++) begin : g_half
    icb_sram_2p_128x64 u_sram (
      .clk     (clk),
      .wr_en   (rbw_valid),
      .wr_addr (wr_ptr[PTR_W-2:0]),
      .wr_data (rbw_flit[64*h +: 64]),
      .wr_mask ('1),
      .rd_en   (read_issue),
      .rd_addr (rd_ptr[PTR_W-2:0]),
      .rd_data (read_flit[64*h +: 64])
    );
  end

  logic peer_reset_now;

  assign peer_reset_now = train_peer_reset && train_up;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], read_issue};
    end
    read_stale[0] <= (read_issue && stale_active && rd_ptr != stale_end) || peer_reset_now;
    read_stale[1] <= read_stale[0] || peer_reset_now;
  end

  // Output FIFO, parsed into packets as it fills

  logic [FIFO_DEPTH-1:0][FLIT_W-1:0] fifo_flit;
  logic [FIFO_DEPTH-1:0] fifo_first;
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [1:0] fifo_wr;
  logic [1:0] fifo_rd;
  logic [2:0] parse_left;
  logic push;
  logic pop;
  logic push_first;
  logic push_last;
  logic [2:0] push_left;
  logic packet_stale;

  assign push = read_valid[1];
  assign pop = rxb_valid && rxb_ready;
  assign push_first = parse_left == '0;
  assign push_left = push_first ? packet_flits(read_flit[3:0]) - 3'd1 : parse_left - 3'd1;
  assign push_last = push_left == '0;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      fifo_wr <= '0;
      fifo_rd <= '0;
      fifo_count <= '0;
      parse_left <= '0;
    end else begin
      if (push) begin
        fifo_wr <= fifo_wr + 2'd1;
        parse_left <= push_left;
      end
      if (pop) begin
        fifo_rd <= fifo_rd + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic entry_clk;
    logic [FLIT_W-1:0] flit;
    logic first;
    logic last;

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (push && fifo_wr == 2'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flit <= read_flit;
      first <= push_first;
      last <= push_last;
    end

    assign fifo_flit[e] = flit;
    assign fifo_first[e] = first;
    assign fifo_last[e] = last;
  end

  // Stale marks may also be set on flits already in the FIFO
  always_ff @(posedge clk) begin
    for (int e = 0; e < FIFO_DEPTH; e++) begin
      if (push && fifo_wr == 2'(e)) begin
        fifo_stale[e] <= read_stale[1] || peer_reset_now;
      end else if (peer_reset_now) begin
        fifo_stale[e] <= 1'b1;
      end
    end
  end

  // A packet keeps the mark that its header left with
  always_ff @(posedge clk) begin
    if (pop && rxb_first) begin
      packet_stale <= fifo_stale[fifo_rd];
    end
  end

  assign rxb_valid = fifo_count != '0;
  assign rxb_flit = fifo_flit[fifo_rd];
  assign rxb_first = fifo_first[fifo_rd];
  assign rxb_last = fifo_last[fifo_rd];
  assign rxb_stale = rxb_first ? fifo_stale[fifo_rd] : packet_stale;

endmodule
