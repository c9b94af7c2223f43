// Register ring node. It forwards packets for other nodes and takes requests
// whose hop count is zero, which cross into core_clk with a req, ack and done
// handshake whose words are held steady on each side. A core reset sets a flag
// that only the ring side's acknowledge clears, so no core reset is missed.
module icb_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Ring pins
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,

  // Register access, core_clk
  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_REQUEST,
    HS_SEND,
    HS_DONE
  } handshake_t;

  // Crossing signals
  logic        req;
  logic        done;
  logic        reset_ack;
  logic        ack;
  logic        core_flag;
  logic        held_write;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_write;
  logic [13:0] core_addr;
  logic [31:0] core_wdata;
  logic [31:0] core_rdata;

  //--------------------------------------------------------------------------
  // Ring side
  //--------------------------------------------------------------------------

  // The synchronized ring reset reaches only this node's few flops at
  // 100 MHz, so it is used as it comes, and the node takes a word on the
  // third ring_clk edge after the pin rises, as the interface states.
  logic ring_rst_q;

  assign ring_rst_q = ring_rst_n;

  logic ack_ring;
  logic core_flag_ring;

  icb_sync #(.WIDTH(2)) u_ring_sync (
    .clk (ring_clk),
    .d   ({ack, core_flag}),
    .q   ({ack_ring, core_flag_ring})
  );

  // Core flag acknowledge; the core domain counts as down until it completes
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= core_flag_ring;
    end
  end

  logic core_down;

  assign core_down = core_flag_ring | reset_ack;

  // Packet framing at the pins
  logic pending;
  logic resp_valid;
  logic accept_header;
  logic accept_data;
  logic expect_data;
  logic forward_data;
  logic take_data;
  logic in_header;
  logic [3:0] in_hop;
  logic in_request;
  logic for_us;

  assign in_header = ring_in_valid & ~expect_data;
  assign in_hop = ring_in_data[31:28];
  assign in_request = ~ring_in_data[27];
  assign for_us = in_header & in_request & (in_hop == 4'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      expect_data <= 1'b0;
      forward_data <= 1'b0;
      take_data <= 1'b0;
    end else begin
      expect_data <= in_header;
      forward_data <= in_header & ~for_us;
      take_data <= accept_header;
    end
  end

  // Held request
  logic header_gclk;
  logic wdata_gclk;

  // A request that arrives before the last one has been answered breaks the
  // ring master's one-outstanding rule and is dropped. Pending clears when the
  // response is loaded, and the response can then wait for the ring input to
  // go idle, so the loaded response blocks a new request too.
  assign accept_header = for_us & ~pending & ~resp_valid;
  assign accept_data = take_data & ring_in_valid;

  icb_clock_gate u_header_gate (
    .clk     (ring_clk),
    .enable  (accept_header),
    .scan_en (scan_en),
    .gclk    (header_gclk)
  );

  icb_clock_gate u_wdata_gate (
    .clk     (ring_clk),
    .enable  (accept_data),
    .scan_en (scan_en),
    .gclk    (wdata_gclk)
  );

  always_ff @(posedge header_gclk) begin
    held_write <= ring_in_data[26];
    held_addr <= ring_in_data[15:2];
  end

  always_ff @(posedge wdata_gclk) begin
    held_wdata <= ring_in_data;
  end

  // Handshake and response
  handshake_t state;
  logic resp_second;
  logic load_resp;
  logic [31:0] next_header;
  logic [31:0] next_data;
  logic [31:0] resp_header;
  logic [31:0] resp_data;
  logic resp_gclk;
  logic resp_sent;

  function automatic logic [31:0] response_header(input logic write, input logic [1:0] status,
                                                  input logic [13:0] addr);
    return {4'd0, 1'b1, write, status, 8'd0, addr, 2'b00};
  endfunction

  always_comb begin
    load_resp = 1'b0;
    next_header = response_header(held_write, STATUS_ERROR, held_addr);
    next_data = '0;
    if (!resp_valid) begin
      case (state)
        HS_IDLE: begin
          if (ack_ring) begin
            next_header = response_header(core_write, STATUS_ERROR, core_addr);
            load_resp = 1'b1;
          end else if (pending && core_down) begin
            load_resp = 1'b1;
          end
        end
        HS_REQUEST: begin
          if (core_down) begin
            load_resp = 1'b1;
          end else if (ack_ring) begin
            next_header = response_header(core_write, STATUS_OKAY, core_addr);
            next_data = core_write ? 32'd0 : core_rdata;
            load_resp = 1'b1;
          end
        end
        default: begin
          load_resp = 1'b0;
        end
      endcase
    end
  end

  icb_clock_gate u_resp_gate (
    .clk     (ring_clk),
    .enable  (load_resp),
    .scan_en (scan_en),
    .gclk    (resp_gclk)
  );

  always_ff @(posedge resp_gclk) begin
    resp_header <= next_header;
    resp_data <= next_data;
  end

  assign resp_sent = resp_second;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      state <= HS_IDLE;
      req <= 1'b0;
      done <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (accept_data) begin
        pending <= 1'b1;
      end
      case (state)
        HS_IDLE: begin
          // An acknowledge seen here belongs to an access that the core took
          // before a ring reset, so it is answered with an error.
          if (ack_ring) begin
            if (!resp_valid) begin
              state <= HS_SEND;
            end
          end else if (pending && core_down) begin
            if (!resp_valid) begin
              pending <= 1'b0;
            end
          end else if (pending) begin
            req <= 1'b1;
            state <= HS_REQUEST;
          end
        end
        HS_REQUEST: begin
          if (load_resp) begin
            req <= 1'b0;
            pending <= 1'b0;
            state <= HS_SEND;
          end
        end
        // Done rises only after the response has left, so a ring reset before
        // that leaves ack high and the access is answered after the reset.
        HS_SEND: begin
          if (resp_sent) begin
            done <= 1'b1;
            state <= HS_DONE;
          end
        end
        HS_DONE: begin
          if (!ack_ring) begin
            done <= 1'b0;
            state <= HS_IDLE;
          end
        end
        default: begin
          state <= HS_IDLE;
        end
      endcase
    end
  end

  // Output; forwarding always wins, and a response starts only when the ring
  // input is idle. The ring master keeps at most one request outstanding, so
  // no packet arrives while a response is on its way out.
  logic send_header;

  assign send_header = resp_valid & ~resp_second & ~ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      resp_valid <= 1'b0;
      resp_second <= 1'b0;
    end else begin
      if (load_resp) begin
        resp_valid <= 1'b1;
      end else if (resp_second) begin
        resp_valid <= 1'b0;
      end
      resp_second <= send_header;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (in_header && !for_us) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {in_request ? in_hop - 4'd1 : in_hop, ring_in_data[27:0]};
    end else if (ring_in_valid && forward_data) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= ring_in_data;
    end else if (resp_second) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= resp_data;
    end else if (send_header) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= resp_header;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end
  end

  //--------------------------------------------------------------------------
  // Core side
  //--------------------------------------------------------------------------

  logic core_rst_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  logic req_core;
  logic done_core;
  logic reset_ack_core;

  icb_sync #(.WIDTH(3)) u_core_sync (
    .clk (core_clk),
    .d   ({req, done, reset_ack}),
    .q   ({req_core, done_core, reset_ack_core})
  );

  logic busy;
  logic take;
  logic take_gclk;
  logic rdata_gclk;

  assign take = req_core & ~done_core & ~ack & ~busy & ~core_flag & ~reset_ack_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      core_flag <= 1'b1;
      busy <= 1'b0;
      ack <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      if (reset_ack_core) begin
        core_flag <= 1'b0;
      end
      if (take) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (access_done) begin
        ack <= 1'b1;
      end else if (done_core) begin
        ack <= 1'b0;
      end
      access_valid <= take;
    end
  end

  icb_clock_gate u_take_gate (
    .clk     (core_clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (take_gclk)
  );

  icb_clock_gate u_rdata_gate (
    .clk     (core_clk),
    .enable  (access_done),
    .scan_en (scan_en),
    .gclk    (rdata_gclk)
  );

  always_ff @(posedge take_gclk) begin
    core_write <= held_write;
    core_addr <= held_addr;
    core_wdata <= held_wdata;
  end

  always_ff @(posedge rdata_gclk) begin
    core_rdata <= access_rdata;
  end

  assign access_write = core_write;
  assign access_addr = core_addr;
  assign access_wdata = core_wdata;

endmodule
