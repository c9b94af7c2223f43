// Two-entry register slice for a valid/ready stream, registered both ways
module icb_register_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready;
  logic             in_fire;
  logic             main_load;
  logic             skid_load;
  logic             skid_next;
  logic             main_gclk;
  logic             skid_gclk;

  assign in_fire = in_valid & ready;
  assign main_load = ~main_valid | out_ready;
  assign skid_load = in_fire & ~main_load;
  assign skid_next = skid_load | (skid_valid & ~main_load);

  icb_clock_gate u_main_gate (
    .clk     (clk),
    .enable  (main_load & (skid_valid | in_fire)),
    .scan_en (scan_en),
    .gclk    (main_gclk)
  );

  icb_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge main_gclk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_gclk) begin
    skid_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_next;
      ready <= ~skid_next;
    end
  end

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
