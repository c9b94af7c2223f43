// Configuration and status registers of the bridge, reached from the ring node.
// An access is decoded in the cycle of access_valid, a write takes effect at
// the end of that cycle and the read word is registered, so access_done
// follows one cycle later. Counters saturate at 16 bits and clear on a write.
module icb_regs
  import icb_pkg::*;
#(
  parameter int WINDOWS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Access port from the ring node
  input  logic                      access_valid,
  input  logic                      access_write,
  input  logic [13:0]               access_addr,
  input  logic [31:0]               access_wdata,
  output logic                      access_done,
  output logic [31:0]               access_rdata,

  // Configuration
  output window_cfg_t [WINDOWS-1:0] window_cfg,
  output window_cfg_t [3:0]         inbound_cfg,
  output link_cfg_t                 link_cfg,

  // Link state
  input  logic                      link_up,
  input  logic                      link_training,
  input  logic                      stat_training,

  // Counter increments
  input  logic                      stat_crc_error,
  input  logic [9:0]                stat_lost_packets,
  input  logic [1:0]                stat_dropped_completions,
  input  logic                      stat_read_timeout,
  input  logic                      stat_replay,
  input  logic                      stat_inbound_miss,
  input  logic                      stat_event_drop,
  input  logic                      stat_peer_reset
);

  localparam logic [31:0] ID_VALUE = 32'h1CB0_000A;
  localparam int COUNTERS = 8;

  // Word addresses
  localparam logic [13:0] A_ID = 14'h000;
  localparam logic [13:0] A_LINK_CONTROL = 14'h001;
  localparam logic [13:0] A_LINK_STATUS = 14'h002;
  localparam logic [13:0] A_COMBINE_AGE = 14'h003;
  localparam logic [13:0] A_READ_TIMEOUT = 14'h004;
  localparam logic [13:0] A_COUNTER_BASE = 14'h008;
  localparam logic [13:0] A_OUT_BASE = 14'h040;
  localparam logic [13:0] A_IN_BASE = 14'h0C0;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Address decode
  logic write_strobe;
  logic [2:0] field;
  logic hit_control;
  logic hit_age;
  logic hit_timeout;
  logic [COUNTERS-1:0] hit_counter;
  logic [WINDOWS-1:0] hit_out;
  logic [3:0] hit_in;

  assign write_strobe = access_valid & access_write;
  assign field = access_addr[2:0];
  assign hit_control = access_addr == A_LINK_CONTROL;
  assign hit_age = access_addr == A_COMBINE_AGE;
  assign hit_timeout = access_addr == A_READ_TIMEOUT;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      hit_counter[i] = access_addr == A_COUNTER_BASE + 14'(i);
    end
    for (int w = 0; w < WINDOWS; w++) begin
      hit_out[w] = access_addr[13:3] == A_OUT_BASE[13:3] + 11'(w);
    end
    for (int w = 0; w < 4; w++) begin
      hit_in[w] = access_addr[13:3] == A_IN_BASE[13:3] + 11'(w);
    end
  end

  // Link configuration
  logic age_gclk;
  logic timeout_gclk;

  icb_clock_gate u_age_gate (
    .clk     (clk),
    .enable  ((write_strobe & hit_age) | !rst_q),
    .scan_en (scan_en),
    .gclk    (age_gclk)
  );

  icb_clock_gate u_timeout_gate (
    .clk     (clk),
    .enable  ((write_strobe & hit_timeout) | !rst_q),
    .scan_en (scan_en),
    .gclk    (timeout_gclk)
  );

  logic [15:0] combine_age;
  logic [15:0] read_timeout;
  logic retrain;

  always_ff @(posedge age_gclk) begin
    if (!rst_q) begin
      combine_age <= 16'd256;
    end else begin
      combine_age <= access_wdata[15:0];
    end
  end

  always_ff @(posedge timeout_gclk) begin
    if (!rst_q) begin
      read_timeout <= 16'd4095;
    end else begin
      read_timeout <= access_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      retrain <= 1'b0;
    end else begin
      retrain <= write_strobe & hit_control & access_wdata[0];
    end
  end

  assign link_cfg.combine_age = combine_age;
  assign link_cfg.read_timeout = read_timeout;
  assign link_cfg.retrain = retrain;

  // Training count, 8 bits, stops at its maximum
  logic [7:0] training_count;
  logic training_gclk;

  icb_clock_gate u_training_gate (
    .clk     (clk),
    .enable  ((stat_training & (training_count != 8'hFF)) | !rst_q),
    .scan_en (scan_en),
    .gclk    (training_gclk)
  );

  always_ff @(posedge training_gclk) begin
    if (!rst_q) begin
      training_count <= '0;
    end else begin
      training_count <= training_count + 8'd1;
    end
  end

  // Status counters
  logic [COUNTERS-1:0][9:0] amount;
  logic [COUNTERS-1:0][15:0] count;

  assign amount[0] = {9'd0, stat_crc_error};
  assign amount[1] = stat_lost_packets;
  assign amount[2] = {8'd0, stat_dropped_completions};
  assign amount[3] = {9'd0, stat_read_timeout};
  assign amount[4] = {9'd0, stat_replay};
  assign amount[5] = {9'd0, stat_inbound_miss};
  assign amount[6] = {9'd0, stat_event_drop};
  assign amount[7] = {9'd0, stat_peer_reset};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;
    logic [16:0] sum;
    logic gclk;
    logic [15:0] value;

    assign clear = write_strobe & hit_counter[i];
    assign sum = {1'b0, count[i]} + {7'd0, amount[i]};

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (clear | (amount[i] != '0) | !rst_q),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // A write clears the counter and wins over an increment in the same cycle
    always_ff @(posedge gclk) begin
      if (!rst_q || clear) begin
        value <= '0;
      end else if (sum[16]) begin
        value <= 16'hFFFF;
      end else begin
        value <= sum[15:0];
      end
    end

    assign count[i] = value;
  end

  // Window registers, outbound first and inbound after them
  localparam int ALL_WINDOWS = WINDOWS + 4;

  logic [ALL_WINDOWS-1:0] hit_window;
  logic [ALL_WINDOWS-1:0][31:0] base_low;
  logic [ALL_WINDOWS-1:0][31:0] mask_low;
  logic [ALL_WINDOWS-1:0][31:0] trans_low;
  logic [ALL_WINDOWS-1:0][3:0] base_high;
  logic [ALL_WINDOWS-1:0][3:0] mask_high;
  logic [ALL_WINDOWS-1:0][3:0] trans_high;
  logic [ALL_WINDOWS-1:0] enable;
  logic [ALL_WINDOWS-1:0][1:0] swap;

  assign hit_window = {hit_in, hit_out};

  for (genvar w = 0; w < ALL_WINDOWS; w++) begin : g_window
    logic [6:0] write_field;
    logic base_gclk;
    logic mask_gclk;
    logic trans_gclk;
    logic [31:0] base_word;
    logic [31:0] mask_word;
    logic [31:0] trans_word;

    always_comb begin
      for (int f = 0; f < 7; f++) begin
        write_field[f] = write_strobe & hit_window[w] & (field == 3'(f));
      end
    end

    icb_clock_gate u_base_gate (
      .clk     (clk),
      .enable  (write_field[0] | !rst_q),
      .scan_en (scan_en),
      .gclk    (base_gclk)
    );

    icb_clock_gate u_mask_gate (
      .clk     (clk),
      .enable  (write_field[2] | !rst_q),
      .scan_en (scan_en),
      .gclk    (mask_gclk)
    );

    icb_clock_gate u_trans_gate (
      .clk     (clk),
      .enable  (write_field[4] | !rst_q),
      .scan_en (scan_en),
      .gclk    (trans_gclk)
    );

    always_ff @(posedge base_gclk) begin
      if (!rst_q) begin
        base_word <= '0;
      end else begin
        base_word <= access_wdata;
      end
    end

    always_ff @(posedge mask_gclk) begin
      if (!rst_q) begin
        mask_word <= '0;
      end else begin
        mask_word <= access_wdata;
      end
    end

    always_ff @(posedge trans_gclk) begin
      if (!rst_q) begin
        trans_word <= '0;
      end else begin
        trans_word <= access_wdata;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        base_high[w] <= '0;
        mask_high[w] <= '0;
        trans_high[w] <= '0;
        enable[w] <= 1'b0;
      end else begin
        if (write_field[1]) begin
          base_high[w] <= access_wdata[3:0];
        end
        if (write_field[3]) begin
          mask_high[w] <= access_wdata[3:0];
        end
        if (write_field[5]) begin
          trans_high[w] <= access_wdata[3:0];
        end
        if (write_field[6]) begin
          enable[w] <= access_wdata[0];
        end
      end
    end

    assign base_low[w] = base_word;
    assign mask_low[w] = mask_word;
    assign trans_low[w] = trans_word;

    // Inbound windows have no swap mode
    if (w < WINDOWS) begin : g_outbound
      logic [1:0] mode;

      always_ff @(posedge clk) begin
        if (!rst_q) begin
          mode <= SWAP_NONE;
        end else if (write_field[6]) begin
          mode <= access_wdata[2:1];
        end
      end

      assign swap[w] = mode;
      assign window_cfg[w] = {enable[w], mode, base_high[w], base_low[w], mask_high[w], mask_low[w],
                              trans_high[w], trans_low[w]};
    end else begin : g_inbound
      assign swap[w] = SWAP_NONE;
      assign inbound_cfg[w - WINDOWS] = {enable[w], SWAP_NONE, base_high[w], base_low[w], mask_high[w],
                                         mask_low[w], trans_high[w], trans_low[w]};
    end
  end

  // Read word, an AND-OR of every readable register
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (access_addr == A_ID) begin
      read_word = ID_VALUE;
    end
    if (access_addr == A_LINK_STATUS) begin
      read_word = read_word | {16'd0, training_count, 6'd0, link_training, link_up};
    end
    if (hit_age) begin
      read_word = read_word | {16'd0, combine_age};
    end
    if (hit_timeout) begin
      read_word = read_word | {16'd0, read_timeout};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (hit_counter[i]) begin
        read_word = read_word | {16'd0, count[i]};
      end
    end
    for (int w = 0; w < ALL_WINDOWS; w++) begin
      if (hit_window[w]) begin
        case (field)
          3'd0: read_word = read_word | base_low[w];
          3'd1: read_word = read_word | {28'd0, base_high[w]};
          3'd2: read_word = read_word | mask_low[w];
          3'd3: read_word = read_word | {28'd0, mask_high[w]};
          3'd4: read_word = read_word | trans_low[w];
          3'd5: read_word = read_word | {28'd0, trans_high[w]};
          3'd6: read_word = read_word | {29'd0, swap[w], enable[w]};
          default: read_word = read_word;
        endcase
      end
    end
  end

  // Read data holds until the next access
  logic read_gclk;

  icb_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (access_valid),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    access_rdata <= read_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

endmodule
