// Byte-lane swap of 16, 32 or 64-bit units across the sixteen lanes of a beat
module icb_swap #(
  parameter int LANE_W = 8
) (
  input  logic [3:0][1:0]         mode,
  input  logic [16*LANE_W-1:0]    lanes_in,
  output logic [16*LANE_W-1:0]    lanes_out
);

  // Each group of four output lanes has its own copy of the mode, so the
  // select fanout stays small on the 128-bit data path.
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    localparam int GROUP = lane / 4;

    assign lanes_out[LANE_W*lane +: LANE_W] = mode[GROUP] == 2'd1 ? lanes_in[LANE_W*(lane ^ 1) +: LANE_W]
                                            : mode[GROUP] == 2'd2 ? lanes_in[LANE_W*(lane ^ 3) +: LANE_W]
                                            : mode[GROUP] == 2'd3 ? lanes_in[LANE_W*(lane ^ 7) +: LANE_W]
                                            : lanes_in[LANE_W*lane +: LANE_W];
  end

endmodule
