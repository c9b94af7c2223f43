// Answers waiting for the transmitter, in push order. Read data sit in 32
// slots of four beats, reserved when the inbound unit issues a read and freed
// when the transmitter has copied them or the read ends without data. A peer
// reset drops every answer still queued and frees its slot.
module icb_completion_queue
  import icb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   peer_reset,

  // Slot reservation by the inbound unit
  output logic                   slot_available,
  output logic [CPLQ_SLOT_W-1:0] slot_free,
  input  logic                   slot_take,
  input  logic [CPLQ_SLOT_W-1:0] slot_take_slot,
  input  logic                   slot_return_valid,
  input  logic [CPLQ_SLOT_W-1:0] slot_return,

  // Read data, word slot*4+beat
  input  logic                   data_wr_en,
  input  logic [6:0]             data_wr_addr,
  input  logic [FLIT_W-1:0]      data_wr_data,

  // Answers from the inbound unit
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  completion_t            desc,

  // Transmitter
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output completion_t            cpl,
  input  logic                   cplq_rd_en,
  input  logic [6:0]             cplq_rd_addr,
  output logic [FLIT_W-1:0]      cplq_rd_data,
  input  logic                   cplq_release_valid,
  input  logic [CPLQ_SLOT_W-1:0] cplq_release_slot
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 4;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Data macros, low and high halves of each beat
  icb_sram_2p_128x64 u_data_low (
    .clk     (clk),
    .wr_en   (data_wr_en),
    .wr_addr (data_wr_addr),
    .wr_data (data_wr_data[63:0]),
    .wr_mask ({64{1'b1}}),
    .rd_en   (cplq_rd_en),
    .rd_addr (cplq_rd_addr),
    .rd_data (cplq_rd_data[63:0])
  );

  icb_sram_2p_128x64 u_data_high (
    .clk     (clk),
    .wr_en   (data_wr_en),
    .wr_addr (data_wr_addr),
    .wr_data (data_wr_data[127:64]),
    .wr_mask ({64{1'b1}}),
    .rd_en   (cplq_rd_en),
    .rd_addr (cplq_rd_addr),
    .rd_data (cplq_rd_data[127:64])
  );

  // Answer FIFO with a registered head
  completion_t            entry [DEPTH];
  logic [PTR_W-1:0]       write_ptr;
  logic [PTR_W-1:0]       read_ptr;
  logic [PTR_W:0]         count;
  logic                   push;
  logic                   pop;
  logic                   head_load;
  logic                   bypass;
  logic                   head_gclk;

  assign desc_ready = rst_q & (count != (PTR_W + 1)'(DEPTH));
  assign push = desc_valid & desc_ready;
  assign pop = cpl_valid & cpl_ready;
  assign head_load = (~cpl_valid | pop) & ((count != '0) | push);
  assign bypass = push & (count == '0);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic gclk;
    completion_t stored;

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & ~(bypass & head_load) & (write_ptr == PTR_W'(i))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= desc;
    end

    assign entry[i] = stored;
  end

  icb_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    cpl <= (count == '0) ? desc : entry[read_ptr];
  end

  always_ff @(posedge clk) begin
    if (!rst_q || peer_reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      cpl_valid <= 1'b0;
    end else begin
      if (push && !(bypass && head_load)) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      if (head_load && count != '0) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      count <= count + (PTR_W + 1)'(push && !(bypass && head_load)) - (PTR_W + 1)'(head_load && count != '0);
      if (head_load) begin
        cpl_valid <= 1'b1;
      end else if (pop) begin
        cpl_valid <= 1'b0;
      end
    end
  end

  // Slots. A slot is queued from its push until the transmitter takes the
  // answer, and a peer reset frees exactly the queued ones; a slot that the
  // transmitter has taken comes back through its release.
  logic [CPLQ_SLOTS-1:0] busy;
  logic [CPLQ_SLOTS-1:0] queued;
  logic [CPLQ_SLOTS-1:0] take_bit;
  logic [CPLQ_SLOTS-1:0] push_bit;
  logic [CPLQ_SLOTS-1:0] pop_bit;
  logic [CPLQ_SLOTS-1:0] free_bit;
  logic [CPLQ_SLOTS-1:0] queued_next;
  logic [CPLQ_SLOTS-1:0] busy_next;
  logic [CPLQ_SLOTS-1:0] open;
  logic [CPLQ_SLOT_W-1:0] lowest;

  always_comb begin
    for (int s = 0; s < CPLQ_SLOTS; s++) begin
      take_bit[s] = slot_take & (slot_take_slot == CPLQ_SLOT_W'(s));
      push_bit[s] = push & (desc.kind == PKT_COMPLETION) & (desc.slot == CPLQ_SLOT_W'(s));
      pop_bit[s] = pop & (cpl.kind == PKT_COMPLETION) & (cpl.slot == CPLQ_SLOT_W'(s));
      free_bit[s] = (cplq_release_valid & (cplq_release_slot == CPLQ_SLOT_W'(s)))
                  | (slot_return_valid & (slot_return == CPLQ_SLOT_W'(s)));
    end
    queued_next = (queued | push_bit) & ~pop_bit;
    busy_next = (busy | take_bit) & ~free_bit;
    if (peer_reset) begin
      busy_next = busy_next & ~queued_next;
      queued_next = '0;
    end
    open = ~busy_next;
    lowest = '0;
    for (int s = CPLQ_SLOTS - 1; s >= 0; s--) begin
      if (open[s]) begin
        lowest = CPLQ_SLOT_W'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      busy <= '0;
      queued <= '0;
      slot_available <= 1'b0;
      slot_free <= '0;
    end else begin
      busy <= busy_next;
      queued <= queued_next;
      slot_available <= |open;
      slot_free <= lowest;
    end
  end

endmodule
