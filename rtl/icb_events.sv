// Event ports. Outbound events go from evt_tx to the combiner, which orders
// them behind earlier writes, and level 0 is dropped and counted. Inbound
// events set a pending bit and level per vector. The offer on evt_rx, highest
// level and then lowest vector, is built in two registered stages.
module icb_events
  import icb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Outbound event pins
  input  logic                evt_tx_valid,
  output logic                evt_tx_ready,
  input  logic [VECTOR_W-1:0] evt_tx_vector,
  input  logic [LEVEL_W-1:0]  evt_tx_level,

  // Outbound events to the combiner
  output logic                evt_out_valid,
  input  logic                evt_out_ready,
  output logic [VECTOR_W-1:0] evt_out_vector,
  output logic [LEVEL_W-1:0]  evt_out_level,
  output logic                stat_event_drop,

  // Inbound events from the peer
  input  logic                rx_event_valid,
  input  logic [VECTOR_W-1:0] rx_event_vector,
  input  logic [LEVEL_W-1:0]  rx_event_level,

  // Inbound event pins
  output logic [7:1]          evt_irq,
  output logic                evt_rx_valid,
  input  logic                evt_rx_ready,
  output logic [VECTOR_W-1:0] evt_rx_vector,
  output logic [LEVEL_W-1:0]  evt_rx_level
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Outbound
  logic                tx_valid;
  logic                tx_ready;
  logic [VECTOR_W-1:0] tx_vector;
  logic [LEVEL_W-1:0]  tx_level;
  logic                tx_drop;

  icb_register_slice #(.WIDTH(VECTOR_W + LEVEL_W)) u_tx_slice (
    .clk       (clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .in_valid  (evt_tx_valid),
    .in_ready  (evt_tx_ready),
    .in_data   ({evt_tx_vector, evt_tx_level}),
    .out_valid (tx_valid),
    .out_ready (tx_ready),
    .out_data  ({tx_vector, tx_level})
  );

  assign tx_drop = tx_level == '0;
  assign tx_ready = tx_drop | evt_out_ready;
  assign evt_out_valid = tx_valid & ~tx_drop;
  assign evt_out_vector = tx_vector;
  assign evt_out_level = tx_level;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      stat_event_drop <= 1'b0;
    end else begin
      stat_event_drop <= tx_valid & tx_drop;
    end
  end

  // Pending table
  logic [VECTORS-1:0]              pending;
  logic [VECTORS-1:0][LEVEL_W-1:0] level;
  logic                            offer_fire;

  for (genvar v = 0; v < VECTORS; v++) begin : g_vector
    logic arrive;
    logic cleared;

    assign arrive = rx_event_valid & (rx_event_vector == VECTOR_W'(v)) & (rx_event_level != '0);
    assign cleared = offer_fire & (evt_rx_vector == VECTOR_W'(v));

    // An event in the cycle of the take stays pending at its own level
    always_ff @(posedge clk) begin
      if (!rst_q) begin
        pending[v] <= 1'b0;
        level[v] <= '0;
      end else if (arrive) begin
        pending[v] <= 1'b1;
        if (!pending[v] || cleared || rx_event_level > level[v]) begin
          level[v] <= rx_event_level;
        end
      end else if (cleared) begin
        pending[v] <= 1'b0;
      end
    end
  end

  // Stage 1: lowest pending vector of each level, and the interrupt lines
  logic [7:1][VECTOR_W-1:0] first_vector;
  logic [7:1][VECTOR_W-1:0] lowest;
  logic [7:1]               any;

  always_comb begin
    for (int l = 1; l < 8; l++) begin
      any[l] = 1'b0;
      lowest[l] = '0;
      for (int v = VECTORS - 1; v >= 0; v--) begin
        if (pending[v] && level[v] == LEVEL_W'(l)) begin
          any[l] = 1'b1;
          lowest[l] = VECTOR_W'(v);
        end
      end
    end
  end

  logic first_gclk;

  icb_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (|any),
    .scan_en (scan_en),
    .gclk    (first_gclk)
  );

  always_ff @(posedge first_gclk) begin
    first_vector <= lowest;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      evt_irq <= '0;
    end else begin
      evt_irq <= any;
    end
  end

  // Stage 2: the highest level wins
  logic [LEVEL_W-1:0]  best_level;
  logic [VECTOR_W-1:0] best_vector;

  always_comb begin
    best_level = '0;
    best_vector = '0;
    for (int l = 1; l < 8; l++) begin
      if (evt_irq[l]) begin
        best_level = LEVEL_W'(l);
        best_vector = first_vector[l];
      end
    end
  end

  // Offer and take. The offer follows the best vector every cycle. A take
  // clears the vector at once but reaches the offer only through stage 1, so
  // the offer stays off for two cycles after a take.
  logic refresh;

  assign offer_fire = evt_rx_valid & evt_rx_ready;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      evt_rx_valid <= 1'b0;
      evt_rx_vector <= '0;
      evt_rx_level <= '0;
      refresh <= 1'b0;
    end else begin
      evt_rx_vector <= best_vector;
      evt_rx_level <= best_level;
      if (offer_fire) begin
        evt_rx_valid <= 1'b0;
        refresh <= 1'b1;
      end else if (refresh) begin
        refresh <= 1'b0;
      end else begin
        evt_rx_valid <= best_level != '0;
      end
    end
  end

endmodule
