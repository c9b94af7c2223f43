// Behavioural model of the fakeram7_64x28 single-port SRAM
module fakeram7_64x28 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [27:0]  wd_in,
  output reg [27:0]  rd_out
);

  reg [27:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
