// Single-port 64x28 SRAM with registered read data
module icb_sram_1p_64x28 (
  input  logic        clk,
  input  logic        en,
  input  logic        wr_en,
  input  logic [5:0]  addr,
  input  logic [27:0] wr_data,
  output logic [27:0] rd_data
);

  logic [27:0] macro_data;
  logic        read_done;
  logic [27:0] data_q;

  fakeram7_64x28 u_macro (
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
