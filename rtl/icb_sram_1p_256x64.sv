// Single-port 256x64 SRAM with registered read data
module icb_sram_1p_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data
);

  logic [63:0] macro_data;
  logic        read_done;
  logic [63:0] data_q;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (macro_data)
  );

  // Output register, loaded only after a read so that the word holds. It uses
  // a load enable, not a clock gate, because the wrapper has no scan_en pin.
  always_ff @(posedge clk) begin
    read_done <= en & ~wr_en;
    if (read_done) begin
      data_q <= macro_data;
    end
  end

  assign rd_data = data_q;

endmodule
