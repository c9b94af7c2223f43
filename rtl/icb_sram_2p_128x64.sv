// Two-port 128x64 SRAM with masked write and registered read data
module icb_sram_2p_128x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [63:0] macro_data;
  logic        read_done;
  logic [63:0] data_q;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask)
  );

  // Output register, loaded only after a read so that the word holds. It uses
  // a load enable, not a clock gate, because the wrapper has no scan_en pin.
  always_ff @(posedge clk) begin
    read_done <= rd_en;
    if (read_done) begin
      data_q <= macro_data;
    end
  end

  assign rd_data = data_q;

endmodule
