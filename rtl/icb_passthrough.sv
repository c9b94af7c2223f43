// The neighbour's 288-bit bus, two pipeline stages with no reset or enable
module icb_passthrough (
  input  logic         clk,
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  // West stage sits at the west pins and east stage at the east pins, so the
  // crossing between them gets a whole cycle.
  logic [287:0] west_stage;
  logic [287:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= pt_in;
    east_stage <= west_stage;
  end

  assign pt_out = east_stage;

endmodule
