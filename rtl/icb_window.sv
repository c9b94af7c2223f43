// Outbound window decode. We register the request address once per group of
// four windows, compare every window against its group's copy in the next
// cycle, and let the lowest-numbered hit pick the remote page and swap mode in
// the third. The pipeline never stalls, so the caller reserves room for a
// result before it issues, and SIDE_W bits of its own state ride along.
module icb_window
  import icb_pkg::*;
#(
  parameter int WINDOWS = 8,
  parameter int SIDE_W = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  window_cfg_t [WINDOWS-1:0] window_cfg,

  input  logic                      in_valid,
  input  logic [ADDR_W-1:0]         in_addr,
  input  logic [SIDE_W-1:0]         in_side,

  output logic                      out_valid,
  output logic                      out_hit,
  output logic [ADDR_W-1:0]         out_addr,
  output logic [3:0][1:0]           out_swap,
  output logic [SIDE_W-1:0]         out_side
);

  localparam int GROUPS = (WINDOWS + 3) / 4;

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Stage 1: one address copy per group of four windows

  logic                               valid_1;
  logic [11:0]                        offset_1;
  logic [SIDE_W-1:0]                  side_1;
  logic                               clk_1;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  // Every copy has a clock gate of its own. Besides placing each copy with
  // its comparators, the separate clocks keep synthesis from merging the
  // copies back into one register.
  for (genvar group = 0; group < GROUPS; group++) begin : g_copy
    logic [PAGE_W-1:0] page;
    logic              copy_clk;

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      page <= in_addr[ADDR_W-1:12];
    end
  end

  icb_clock_gate u_gate_1 (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (clk_1)
  );

  always_ff @(posedge clk_1) begin
    offset_1 <= in_addr[11:0];
    side_1 <= in_side;
  end

  // Stage 2: compare

  logic                    valid_2;
  logic [WINDOWS-1:0]      hit_2;
  logic [WINDOWS-1:0]      hit_next;
  logic [PAGE_W-1:0]       page_2;
  logic [11:0]             offset_2;
  logic [SIDE_W-1:0]       side_2;
  logic                    clk_2;

  for (genvar window = 0; window < WINDOWS; window++) begin : g_compare
    assign hit_next[window] = window_cfg[window].enable
                              && (((g_copy[window / 4].page ^ window_cfg[window].base) & window_cfg[window].mask) == '0);
  end

  icb_clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (valid_1),
    .scan_en (scan_en),
    .gclk    (clk_2)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk_2) begin
    hit_2 <= hit_next;
    page_2 <= g_copy[0].page;
    offset_2 <= offset_1;
    side_2 <= side_1;
  end

  // Stage 3: lowest-numbered hit selects translation and swap

  logic [WINDOWS-1:0]      first_2;
  logic                    lower_hit;
  logic [PAGE_W-1:0]       remote_page;
  logic [1:0]              swap_select;
  logic                    clk_3;

  always_comb begin
    lower_hit = 1'b0;
    for (int window = 0; window < WINDOWS; window++) begin
      first_2[window] = hit_2[window] & ~lower_hit;
      lower_hit = lower_hit | hit_2[window];
    end
  end

  always_comb begin
    remote_page = '0;
    swap_select = SWAP_NONE;
    for (int window = 0; window < WINDOWS; window++) begin
      if (first_2[window]) begin
        remote_page = remote_page
                      | (window_cfg[window].translation & window_cfg[window].mask)
                      | (page_2 & ~window_cfg[window].mask);
        swap_select = swap_select | window_cfg[window].swap;
      end
    end
  end

  icb_clock_gate u_gate_3 (
    .clk     (clk),
    .enable  (valid_2),
    .scan_en (scan_en),
    .gclk    (clk_3)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk_3) begin
    out_hit <= hit_2 != '0;
    out_addr <= {remote_page, offset_2};
    for (int group = 0; group < 4; group++) begin
      out_swap[group] <= swap_select;
    end
    out_side <= side_2;
  end

endmodule
