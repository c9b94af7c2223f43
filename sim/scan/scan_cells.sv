// Cells for the scan shift simulation that Liberty cannot give

`timescale 1ns / 1ps

// Flop output delay. The clock tree has no delay in this simulation, so a
// flop behind a deeper branch would otherwise see its neighbour's new QN.
module icb_scan_delay (
  input  A,
  output Y
);

  assign #0.01 Y = A;

endmodule

// ICG: enable latched while CLK is low, as the Liberty statetable gives it
module icb_scan_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  logic enabled;

  always_latch
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
