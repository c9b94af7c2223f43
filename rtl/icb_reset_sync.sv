// Reset synchronizer: asynchronous assert, two-flop synchronous release
module icb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;

  // The only asynchronous clear in the design; both flops stay off the scan chains
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // Scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stable;

endmodule
