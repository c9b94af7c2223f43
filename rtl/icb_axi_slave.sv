// AXI4 slave of the outbound path. Every channel passes a skid buffer at the
// pins. AW and AR share the window decode, then writes are cut into beats for
// the combiner and reads into 64-byte lines, each of which takes a read tag.
// B responses leave in the order the bursts were accepted, and a
// non-bufferable write waits for the peer's answer to its flush.
module icb_axi_slave
  import icb_pkg::*;
#(
  parameter int WINDOWS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  window_cfg_t [WINDOWS-1:0]   window_cfg,

  // AXI4 slave pins
  input  logic [ID_W-1:0]             s_axi_awid,
  input  logic [ADDR_W-1:0]           s_axi_awaddr,
  input  logic [7:0]                  s_axi_awlen,
  input  logic [2:0]                  s_axi_awsize,
  input  logic [1:0]                  s_axi_awburst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                  s_axi_awcache,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [DATA_W-1:0]           s_axi_wdata,
  input  logic [STRB_W-1:0]           s_axi_wstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        s_axi_wlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  output logic [ID_W-1:0]             s_axi_bid,
  output logic [1:0]                  s_axi_bresp,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  input  logic [ID_W-1:0]             s_axi_arid,
  input  logic [ADDR_W-1:0]           s_axi_araddr,
  input  logic [7:0]                  s_axi_arlen,
  input  logic [2:0]                  s_axi_arsize,
  input  logic [1:0]                  s_axi_arburst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                  s_axi_arcache,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  output logic [ID_W-1:0]             s_axi_rid,
  output logic [DATA_W-1:0]           s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,
  output logic                        s_axi_rlast,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,

  // Read tags
  input  logic                        grant_valid,
  input  logic [TAG_W-1:0]            grant_tag,
  input  logic [GEN_W-1:0]            grant_gen,
  output logic                        take,
  output logic                        take_flush,
  output logic [1:0]                  take_status,
  output logic [ID_W-1:0]             take_id,
  output logic [5:0]                  take_offset,
  output logic [2:0]                  take_size,
  output logic [5:0]                  take_beats,
  output logic                        take_last,
  output logic [1:0]                  take_swap,
  input  logic                        flush_done_valid,
  input  logic [TAG_W-1:0]            flush_done_tag,
  input  logic [1:0]                  flush_done_status,
  input  logic                        flush_abort,
  input  logic                        peer_abort,

  // Write beats to the combiner
  output logic                        wr_valid,
  input  logic                        wr_ready,
  output logic [LINE_ADDR_W-1:0]      wr_line_addr,
  output logic [1:0]                  wr_word,
  output logic [DATA_W-1:0]           wr_data,
  output logic [STRB_W-1:0]           wr_strb,
  output logic                        wr_line_first,
  output logic                        wr_line_last,
  output logic                        wr_burst_last,
  output logic                        wr_modifiable,
  output logic                        wr_bufferable,
  output logic [TAG_W-1:0]            wr_flush_tag,
  output logic [GEN_W-1:0]            wr_flush_gen,
  output logic                        wr_flush_stale,

  // Read lines to the combiner
  output logic                        rd_valid,
  input  logic                        rd_ready,
  output logic [LINE_ADDR_W-1:0]      rd_line_addr,
  output logic [TAG_W-1:0]            rd_tag,
  output logic [GEN_W-1:0]            rd_gen,

  // R beats from the reorder buffer
  input  logic                        r_valid,
  output logic                        r_ready,
  input  logic [ID_W-1:0]             r_id,
  input  logic [DATA_W-1:0]           r_data,
  input  logic [1:0]                  r_resp,
  input  logic                        r_last
);

  localparam int QUEUE_DEPTH = 2;
  localparam int B_DEPTH = 8;
  localparam logic [1:0] BURST_INCR = 2'b01;

  typedef struct packed {
    logic [ID_W-1:0]    id;
    logic [ADDR_W-1:0]  addr;
    logic [7:0]         len;
    logic [2:0]         size;
    logic [1:0]         burst;
    logic [1:0]         cache;
  } address_t;

  typedef struct packed {
    logic [DATA_W-1:0]  data;
    logic [STRB_W-1:0]  strb;
  } write_t;

  typedef struct packed {
    logic [ID_W-1:0]    id;
    logic [1:0]         resp;
  } response_t;

  typedef struct packed {
    logic [ID_W-1:0]    id;
    logic [DATA_W-1:0]  data;
    logic [1:0]         resp;
    logic               last;
  } read_t;

  // A burst after the window decode
  typedef struct packed {
    logic [ID_W-1:0]    id;
    logic [ADDR_W-1:0]  addr;
    logic [7:0]         len;
    logic [2:0]         size;
    logic [1:0]         status;
    logic [1:0]         cache;
    logic [3:0][1:0]    swap;
  } burst_t;

  typedef struct packed {
    logic               is_write;
    logic [ID_W-1:0]    id;
    logic [7:0]         len;
    logic [2:0]         size;
    logic [1:0]         burst;
    logic [1:0]         cache;
  } side_t;

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // AW skid buffer

  address_t  aw_pin;
  address_t  aw_main;
  address_t  aw_spare;
  logic      aw_main_valid;
  logic      aw_spare_valid;
  logic      aw_ready_q;
  logic      aw_accept;
  logic      aw_pop;
  logic      aw_main_load;
  logic      aw_spare_load;
  logic      aw_main_clk;
  logic      aw_spare_clk;

  assign aw_pin.id = s_axi_awid;
  assign aw_pin.addr = s_axi_awaddr;
  assign aw_pin.len = s_axi_awlen;
  assign aw_pin.size = s_axi_awsize;
  assign aw_pin.burst = s_axi_awburst;
  assign aw_pin.cache = s_axi_awcache[1:0];
  assign s_axi_awready = aw_ready_q;
  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign aw_main_load = !aw_main_valid || aw_pop;
  assign aw_spare_load = aw_accept && !aw_main_load;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      aw_main_valid <= 1'b0;
      aw_spare_valid <= 1'b0;
      aw_ready_q <= 1'b0;
    end else begin
      if (aw_main_load) begin
        aw_main_valid <= aw_spare_valid || aw_accept;
      end
      if (aw_spare_valid) begin
        aw_spare_valid <= !aw_main_load;
        aw_ready_q <= aw_main_load;
      end else begin
        aw_spare_valid <= aw_spare_load;
        aw_ready_q <= !aw_spare_load;
      end
    end
  end

  icb_clock_gate u_aw_main_gate (
    .clk     (clk),
    .enable  (aw_main_load && (aw_spare_valid || aw_accept)),
    .scan_en (scan_en),
    .gclk    (aw_main_clk)
  );

  always_ff @(posedge aw_main_clk) begin
    aw_main <= aw_spare_valid ? aw_spare : aw_pin;
  end

  icb_clock_gate u_aw_spare_gate (
    .clk     (clk),
    .enable  (aw_spare_load),
    .scan_en (scan_en),
    .gclk    (aw_spare_clk)
  );

  always_ff @(posedge aw_spare_clk) begin
    aw_spare <= aw_pin;
  end

  // AR skid buffer

  address_t  ar_pin;
  address_t  ar_main;
  address_t  ar_spare;
  logic      ar_main_valid;
  logic      ar_spare_valid;
  logic      ar_ready_q;
  logic      ar_accept;
  logic      ar_pop;
  logic      ar_main_load;
  logic      ar_spare_load;
  logic      ar_main_clk;
  logic      ar_spare_clk;

  assign ar_pin.id = s_axi_arid;
  assign ar_pin.addr = s_axi_araddr;
  assign ar_pin.len = s_axi_arlen;
  assign ar_pin.size = s_axi_arsize;
  assign ar_pin.burst = s_axi_arburst;
  assign ar_pin.cache = 2'b00;
  assign s_axi_arready = ar_ready_q;
  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign ar_main_load = !ar_main_valid || ar_pop;
  assign ar_spare_load = ar_accept && !ar_main_load;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ar_main_valid <= 1'b0;
      ar_spare_valid <= 1'b0;
      ar_ready_q <= 1'b0;
    end else begin
      if (ar_main_load) begin
        ar_main_valid <= ar_spare_valid || ar_accept;
      end
      if (ar_spare_valid) begin
        ar_spare_valid <= !ar_main_load;
        ar_ready_q <= ar_main_load;
      end else begin
        ar_spare_valid <= ar_spare_load;
        ar_ready_q <= !ar_spare_load;
      end
    end
  end

  icb_clock_gate u_ar_main_gate (
    .clk     (clk),
    .enable  (ar_main_load && (ar_spare_valid || ar_accept)),
    .scan_en (scan_en),
    .gclk    (ar_main_clk)
  );

  always_ff @(posedge ar_main_clk) begin
    ar_main <= ar_spare_valid ? ar_spare : ar_pin;
  end

  icb_clock_gate u_ar_spare_gate (
    .clk     (clk),
    .enable  (ar_spare_load),
    .scan_en (scan_en),
    .gclk    (ar_spare_clk)
  );

  always_ff @(posedge ar_spare_clk) begin
    ar_spare <= ar_pin;
  end

  // W skid buffer

  write_t  w_pin;
  write_t  w_main;
  write_t  w_spare;
  logic    w_main_valid;
  logic    w_spare_valid;
  logic    w_ready_q;
  logic    w_accept;
  logic    w_pop;
  logic    w_main_load;
  logic    w_spare_load;
  logic    w_main_clk;
  logic    w_spare_clk;

  assign w_pin.data = s_axi_wdata;
  assign w_pin.strb = s_axi_wstrb;
  assign s_axi_wready = w_ready_q;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign w_main_load = !w_main_valid || w_pop;
  assign w_spare_load = w_accept && !w_main_load;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      w_main_valid <= 1'b0;
      w_spare_valid <= 1'b0;
      w_ready_q <= 1'b0;
    end else begin
      if (w_main_load) begin
        w_main_valid <= w_spare_valid || w_accept;
      end
      if (w_spare_valid) begin
        w_spare_valid <= !w_main_load;
        w_ready_q <= w_main_load;
      end else begin
        w_spare_valid <= w_spare_load;
        w_ready_q <= !w_spare_load;
      end
    end
  end

  icb_clock_gate u_w_main_gate (
    .clk     (clk),
    .enable  (w_main_load && (w_spare_valid || w_accept)),
    .scan_en (scan_en),
    .gclk    (w_main_clk)
  );

  always_ff @(posedge w_main_clk) begin
    w_main <= w_spare_valid ? w_spare : w_pin;
  end

  icb_clock_gate u_w_spare_gate (
    .clk     (clk),
    .enable  (w_spare_load),
    .scan_en (scan_en),
    .gclk    (w_spare_clk)
  );

  always_ff @(posedge w_spare_clk) begin
    w_spare <= w_pin;
  end

  // B skid buffer

  response_t  b_in;
  response_t  b_main;
  response_t  b_spare;
  logic       b_main_valid;
  logic       b_spare_valid;
  logic       b_ready_q;
  logic       b_push;
  logic       b_pop;
  logic       b_main_load;
  logic       b_spare_load;
  logic       b_main_clk;
  logic       b_spare_clk;

  assign b_pop = b_main_valid && s_axi_bready;
  assign b_main_load = !b_main_valid || b_pop;
  assign b_spare_load = b_push && !b_main_load;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      b_main_valid <= 1'b0;
      b_spare_valid <= 1'b0;
      b_ready_q <= 1'b0;
    end else begin
      if (b_main_load) begin
        b_main_valid <= b_spare_valid || b_push;
      end
      if (b_spare_valid) begin
        b_spare_valid <= !b_main_load;
        b_ready_q <= b_main_load;
      end else begin
        b_spare_valid <= b_spare_load;
        b_ready_q <= !b_spare_load;
      end
    end
  end

  icb_clock_gate u_b_main_gate (
    .clk     (clk),
    .enable  (b_main_load && (b_spare_valid || b_push)),
    .scan_en (scan_en),
    .gclk    (b_main_clk)
  );

  always_ff @(posedge b_main_clk) begin
    b_main <= b_spare_valid ? b_spare : b_in;
  end

  icb_clock_gate u_b_spare_gate (
    .clk     (clk),
    .enable  (b_spare_load),
    .scan_en (scan_en),
    .gclk    (b_spare_clk)
  );

  always_ff @(posedge b_spare_clk) begin
    b_spare <= b_in;
  end

  assign s_axi_bvalid = b_main_valid;
  assign s_axi_bid = b_main.id;
  assign s_axi_bresp = b_main.resp;

  // R skid buffer

  read_t  r_in;
  read_t  r_main;
  read_t  r_spare;
  logic   r_main_valid;
  logic   r_spare_valid;
  logic   r_ready_q;
  logic   r_push;
  logic   r_pop;
  logic   r_main_load;
  logic   r_spare_load;
  logic   r_main_clk;
  logic   r_spare_clk;

  assign r_in.id = r_id;
  assign r_in.data = r_data;
  assign r_in.resp = r_resp;
  assign r_in.last = r_last;
  assign r_ready = r_ready_q;
  assign r_push = r_valid && r_ready_q;
  assign r_pop = r_main_valid && s_axi_rready;
  assign r_main_load = !r_main_valid || r_pop;
  assign r_spare_load = r_push && !r_main_load;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      r_main_valid <= 1'b0;
      r_spare_valid <= 1'b0;
      r_ready_q <= 1'b0;
    end else begin
      if (r_main_load) begin
        r_main_valid <= r_spare_valid || r_push;
      end
      if (r_spare_valid) begin
        r_spare_valid <= !r_main_load;
        r_ready_q <= r_main_load;
      end else begin
        r_spare_valid <= r_spare_load;
        r_ready_q <= !r_spare_load;
      end
    end
  end

  icb_clock_gate u_r_main_gate (
    .clk     (clk),
    .enable  (r_main_load && (r_spare_valid || r_push)),
    .scan_en (scan_en),
    .gclk    (r_main_clk)
  );

  always_ff @(posedge r_main_clk) begin
    r_main <= r_spare_valid ? r_spare : r_in;
  end

  icb_clock_gate u_r_spare_gate (
    .clk     (clk),
    .enable  (r_spare_load),
    .scan_en (scan_en),
    .gclk    (r_spare_clk)
  );

  always_ff @(posedge r_spare_clk) begin
    r_spare <= r_in;
  end

  assign s_axi_rvalid = r_main_valid;
  assign s_axi_rid = r_main.id;
  assign s_axi_rdata = r_main.data;
  assign s_axi_rresp = r_main.resp;
  assign s_axi_rlast = r_main.last;

  // Window decode, shared by AW and AR. A request is issued only when its
  // queue has a slot for the result.

  logic [$clog2(QUEUE_DEPTH):0]  aw_slots;
  logic [$clog2(QUEUE_DEPTH):0]  ar_slots;
  logic                          prefer_ar;
  logic                          aw_wants;
  logic                          ar_wants;
  side_t                         window_side_in;
  logic                          window_valid;
  logic                          window_hit;
  logic [ADDR_W-1:0]             window_addr;
  logic [3:0][1:0]               window_swap;
  side_t                         window_side;
  logic                          awq_pop;
  logic                          arq_pop;

  assign aw_wants = aw_main_valid && aw_slots != '0;
  assign ar_wants = ar_main_valid && ar_slots != '0;
  assign aw_pop = aw_wants && !(ar_wants && prefer_ar);
  assign ar_pop = ar_wants && !aw_pop;

  always_comb begin
    window_side_in.is_write = aw_pop;
    window_side_in.id = aw_pop ? aw_main.id : ar_main.id;
    window_side_in.len = aw_pop ? aw_main.len : ar_main.len;
    window_side_in.size = aw_pop ? aw_main.size : ar_main.size;
    window_side_in.burst = aw_pop ? aw_main.burst : ar_main.burst;
    window_side_in.cache = aw_pop ? aw_main.cache : ar_main.cache;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      aw_slots <= ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH);
      ar_slots <= ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH);
      prefer_ar <= 1'b0;
    end else begin
      aw_slots <= aw_slots - ($clog2(QUEUE_DEPTH)+1)'(aw_pop) + ($clog2(QUEUE_DEPTH)+1)'(awq_pop);
      ar_slots <= ar_slots - ($clog2(QUEUE_DEPTH)+1)'(ar_pop) + ($clog2(QUEUE_DEPTH)+1)'(arq_pop);
      if (aw_pop) begin
        prefer_ar <= 1'b1;
      end else if (ar_pop) begin
        prefer_ar <= 1'b0;
      end
    end
  end

  icb_window #(
    .WINDOWS (WINDOWS),
    .SIDE_W  ($bits(side_t))
  ) u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .window_cfg (window_cfg),
    .in_valid   (aw_pop || ar_pop),
    .in_addr    (aw_pop ? aw_main.addr : ar_main.addr),
    .in_side    (window_side_in),
    .out_valid  (window_valid),
    .out_hit    (window_hit),
    .out_addr   (window_addr),
    .out_swap   (window_swap),
    .out_side   (window_side)
  );

  // Decoded bursts. A miss gives DECERR; FIXED, WRAP and sizes beyond the
  // bus width give SLVERR.

  burst_t  window_burst;

  always_comb begin
    window_burst.id = window_side.id;
    window_burst.addr = window_addr;
    window_burst.len = window_side.len;
    window_burst.size = window_side.size;
    window_burst.status = RESP_OKAY;
    window_burst.cache = window_side.cache;
    window_burst.swap = window_swap;
    if (!window_hit) begin
      window_burst.status = RESP_DECERR;
    end else if (window_side.burst != BURST_INCR || window_side.size > 3'd4) begin
      window_burst.status = RESP_SLVERR;
    end
    if (window_side.size > 3'd4) begin
      window_burst.size = 3'd4;
    end
  end

  burst_t [QUEUE_DEPTH-1:0]        aw_queue;
  burst_t [QUEUE_DEPTH-1:0]        ar_queue;
  logic [$clog2(QUEUE_DEPTH)-1:0]  awq_head;
  logic [$clog2(QUEUE_DEPTH)-1:0]  awq_tail;
  logic [$clog2(QUEUE_DEPTH)-1:0]  arq_head;
  logic [$clog2(QUEUE_DEPTH)-1:0]  arq_tail;
  logic [$clog2(QUEUE_DEPTH):0]    awq_count;
  logic [$clog2(QUEUE_DEPTH):0]    arq_count;
  logic                            awq_push;
  logic                            arq_push;
  burst_t                          aw_burst;
  /* verilator lint_off UNUSEDSIGNAL */
  burst_t                          ar_burst;
  /* verilator lint_on UNUSEDSIGNAL */

  assign awq_push = window_valid && window_side.is_write;
  assign arq_push = window_valid && !window_side.is_write;
  assign aw_burst = aw_queue[awq_head];
  assign ar_burst = ar_queue[arq_head];

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    burst_t  aw_stored;
    burst_t  ar_stored;
    logic    aw_clk;
    logic    ar_clk;

    icb_clock_gate u_aw_gate (
      .clk     (clk),
      .enable  (awq_push && awq_tail == ($clog2(QUEUE_DEPTH))'(entry)),
      .scan_en (scan_en),
      .gclk    (aw_clk)
    );

    always_ff @(posedge aw_clk) begin
      aw_stored <= window_burst;
    end

    icb_clock_gate u_ar_gate (
      .clk     (clk),
      .enable  (arq_push && arq_tail == ($clog2(QUEUE_DEPTH))'(entry)),
      .scan_en (scan_en),
      .gclk    (ar_clk)
    );

    always_ff @(posedge ar_clk) begin
      ar_stored <= window_burst;
    end

    assign aw_queue[entry] = aw_stored;
    assign ar_queue[entry] = ar_stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      awq_head <= '0;
      awq_tail <= '0;
      awq_count <= '0;
      arq_head <= '0;
      arq_tail <= '0;
      arq_count <= '0;
    end else begin
      if (awq_push) begin
        awq_tail <= awq_tail + 1'b1;
      end
      if (awq_pop) begin
        awq_head <= awq_head + 1'b1;
      end
      awq_count <= awq_count + ($clog2(QUEUE_DEPTH)+1)'(awq_push) - ($clog2(QUEUE_DEPTH)+1)'(awq_pop);
      if (arq_push) begin
        arq_tail <= arq_tail + 1'b1;
      end
      if (arq_pop) begin
        arq_head <= arq_head + 1'b1;
      end
      arq_count <= arq_count + ($clog2(QUEUE_DEPTH)+1)'(arq_push) - ($clog2(QUEUE_DEPTH)+1)'(arq_pop);
    end
  end

  // B order queue: one entry per write burst, in acceptance order

  logic [B_DEPTH-1:0][ID_W-1:0]   b_id;
  logic [B_DEPTH-1:0][1:0]        b_status;
  logic [B_DEPTH-1:0]             b_wait;
  logic [B_DEPTH-1:0]             b_tagged;
  logic [B_DEPTH-1:0][TAG_W-1:0]  b_tag;
  logic [B_DEPTH-1:0]             b_data_in;
  logic [B_DEPTH-1:0]             b_answered;
  logic [B_DEPTH-1:0][1:0]        b_answer;
  logic [B_DEPTH-1:0]             b_used;
  logic [$clog2(B_DEPTH)-1:0]     b_head;
  logic [$clog2(B_DEPTH)-1:0]     b_tail;
  logic                           b_room;
  logic                           b_head_done;
  logic                           b_alloc;
  logic                           b_data_done;
  logic [$clog2(B_DEPTH)-1:0]     w_entry;
  logic [B_DEPTH-1:0]             b_flush_answer;

  assign b_room = !b_used[b_tail];

  // The peer's answer to a flush, or a peer reset
  always_comb begin
    for (int entry = 0; entry < B_DEPTH; entry++) begin
      b_flush_answer[entry] = b_used[entry] && b_wait[entry] && b_tagged[entry] && !b_answered[entry]
                              && ((flush_done_valid && flush_done_tag == b_tag[entry]) || flush_abort);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < B_DEPTH; entry++) begin
      if (b_flush_answer[entry]) begin
        b_answer[entry] <= (flush_done_valid && flush_done_tag == b_tag[entry]) ? flush_done_status : RESP_SLVERR;
      end
    end
    if (take_flush) begin
      b_tag[w_entry] <= grant_tag;
    end
  end

  assign b_head_done = b_used[b_head] && b_data_in[b_head] && (!b_wait[b_head] || b_answered[b_head]);
  assign b_push = b_head_done && b_ready_q;
  assign b_in.id = b_id[b_head];
  assign b_in.resp = b_wait[b_head] ? b_answer[b_head] : b_status[b_head];

  for (genvar entry = 0; entry < B_DEPTH; entry++) begin : g_b
    logic [ID_W-1:0]  id;
    logic [1:0]       status;
    logic             entry_clk;

    icb_clock_gate u_gate (
      .clk     (clk),
      .enable  (b_alloc && b_tail == ($clog2(B_DEPTH))'(entry)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id <= aw_burst.id;
      status <= aw_burst.status;
    end

    assign b_id[entry] = id;
    assign b_status[entry] = status;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      b_used <= '0;
      b_wait <= '0;
      b_tagged <= '0;
      b_data_in <= '0;
      b_answered <= '0;
      b_head <= '0;
      b_tail <= '0;
    end else begin
      for (int entry = 0; entry < B_DEPTH; entry++) begin
        if (b_flush_answer[entry]) begin
          b_answered[entry] <= 1'b1;
        end
      end
      if (b_alloc) begin
        b_used[b_tail] <= 1'b1;
        b_wait[b_tail] <= aw_burst.status == RESP_OKAY && !aw_burst.cache[0];
        b_tagged[b_tail] <= 1'b0;
        b_data_in[b_tail] <= 1'b0;
        b_answered[b_tail] <= 1'b0;
        b_tail <= b_tail + 1'b1;
      end
      if (take_flush) begin
        b_tagged[w_entry] <= 1'b1;
      end
      if (b_data_done) begin
        b_data_in[w_entry] <= 1'b1;
      end
      if (b_push) begin
        b_used[b_head] <= 1'b0;
        b_head <= b_head + 1'b1;
      end
    end
  end

  // Write beats. Strobes are limited to the lanes of the beat's address and
  // size, then data and strobes are swapped for the window.

  logic                    w_active;
  logic                    w_tag_wait;
  logic [PAGE_W-1:0]       w_page;
  logic [5:0]              w_line;
  logic [5:0]              w_offset;
  logic [2:0]              w_size;
  logic [7:0]              w_left;
  logic [1:0]              w_status;
  logic [1:0]              w_cache;
  logic [3:0][1:0]         w_swap;
  logic                    w_first;
  logic [TAG_W-1:0]        w_flush_tag;
  logic [GEN_W-1:0]        w_flush_gen;
  logic [5:0]              w_size_mask;
  logic [6:0]              w_next_offset;
  logic [STRB_W-1:0]       w_lanes;
  logic [3:0]              w_lane_high;
  logic                    w_beat;
  logic                    w_finish;
  logic                    w_load;
  logic                    w_burst_clk;
  logic                    w_step_clk;
  logic                    w_flush_clk;

  assign w_beat = w_active && !w_tag_wait && w_main_valid;
  assign wr_valid = w_beat && w_status == RESP_OKAY;
  assign w_pop = w_beat && (w_status != RESP_OKAY || wr_ready);
  assign w_finish = w_pop && w_left == '0;
  assign w_load = (!w_active || w_finish) && awq_count != '0 && b_room;
  assign awq_pop = w_load;
  assign b_alloc = w_load;
  assign b_data_done = w_finish;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      w_size_mask[bit_index] = 3'(bit_index) < w_size;
    end
    w_next_offset = {1'b0, w_offset & ~w_size_mask} + (7'd1 << w_size);
    w_lane_high = w_offset[3:0] | w_size_mask[3:0];
    for (int lane = 0; lane < STRB_W; lane++) begin
      w_lanes[lane] = 4'(lane) >= w_offset[3:0] && 4'(lane) <= w_lane_high;
    end
  end

  icb_swap #(
    .LANE_W (8)
  ) u_data_swap (
    .mode      (w_swap),
    .lanes_in  (w_main.data),
    .lanes_out (wr_data)
  );

  icb_swap #(
    .LANE_W (1)
  ) u_strobe_swap (
    .mode      (w_swap),
    .lanes_in  (w_main.strb & w_lanes),
    .lanes_out (wr_strb)
  );

  assign wr_line_addr = {w_page, w_line};
  assign wr_word = w_offset[5:4];
  assign wr_line_first = w_first;
  assign wr_line_last = w_next_offset[6] || w_left == '0;
  assign wr_burst_last = w_left == '0;
  assign wr_modifiable = w_cache[1];
  assign wr_bufferable = w_cache[0];
  assign wr_flush_tag = w_flush_tag;
  assign wr_flush_gen = w_flush_gen;

  icb_clock_gate u_w_burst_gate (
    .clk     (clk),
    .enable  (w_load),
    .scan_en (scan_en),
    .gclk    (w_burst_clk)
  );

  always_ff @(posedge w_burst_clk) begin
    w_page <= aw_burst.addr[ADDR_W-1:12];
    w_size <= aw_burst.size;
    w_status <= aw_burst.status;
    w_cache <= aw_burst.cache;
    w_swap <= aw_burst.swap;
    w_entry <= b_tail;
  end

  icb_clock_gate u_w_step_gate (
    .clk     (clk),
    .enable  (w_load || w_pop),
    .scan_en (scan_en),
    .gclk    (w_step_clk)
  );

  always_ff @(posedge w_step_clk) begin
    if (w_load) begin
      w_line <= aw_burst.addr[11:6];
      w_offset <= aw_burst.addr[5:0];
      w_left <= aw_burst.len;
      w_first <= 1'b1;
    end else begin
      w_offset <= w_next_offset[5:0];
      w_left <= w_left - 1'b1;
      w_first <= w_next_offset[6];
      if (w_next_offset[6]) begin
        w_line <= w_line + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      w_active <= 1'b0;
      w_tag_wait <= 1'b0;
    end else begin
      if (w_load) begin
        w_active <= 1'b1;
        w_tag_wait <= aw_burst.status == RESP_OKAY && !aw_burst.cache[0];
      end else begin
        if (w_finish) begin
          w_active <= 1'b0;
        end
        if (take_flush) begin
          w_tag_wait <= 1'b0;
        end
      end
    end
  end

  icb_clock_gate u_w_flush_gate (
    .clk     (clk),
    .enable  (take_flush),
    .scan_en (scan_en),
    .gclk    (w_flush_clk)
  );

  always_ff @(posedge w_flush_clk) begin
    w_flush_tag <= grant_tag;
    w_flush_gen <= grant_gen;
  end

  // A flush tag taken before a peer reset is failed with it, so the flush
  // behind the burst's data must not be sent
  always_ff @(posedge clk) begin
    if (!rst_n_q || w_load) begin
      wr_flush_stale <= 1'b0;
    end else if (peer_abort && (!w_tag_wait || take_flush)) begin
      wr_flush_stale <= 1'b1;
    end
  end

  // Read lines. Every line of a burst takes a tag, also the lines of a
  // burst that fails locally, so that its R beats keep their place.

  logic                    s_active;
  logic [ID_W-1:0]         s_id;
  logic [PAGE_W-1:0]       s_page;
  logic [5:0]              s_line;
  logic [5:0]              s_offset;
  logic [2:0]              s_size;
  logic [7:0]              s_left;
  logic [5:0]              s_line_beats;
  logic [5:0]              s_full_beats;
  logic [1:0]              s_status;
  logic [1:0]              s_swap;
  logic                    s_last;
  logic                    s_take;
  logic                    s_finish;
  logic                    s_load;
  logic [5:0]              ar_full_beats;
  logic [5:0]              ar_first_beats;
  logic [5:0]              ar_size_mask;
  logic                    s_burst_clk;
  logic                    s_step_clk;

  // Beats per line, less one: a whole line holds 64 >> size beats, and the
  // first line only those from the start address on.
  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      ar_size_mask[bit_index] = 3'(bit_index) < ar_burst.size;
    end
    ar_full_beats = 6'(7'd64 >> ar_burst.size) - 6'd1;
    ar_first_beats = ar_full_beats - ((ar_burst.addr[5:0] & ~ar_size_mask) >> ar_burst.size);
  end

  assign s_last = s_left <= 8'(s_line_beats);
  assign rd_valid = s_active && s_status == RESP_OKAY && grant_valid && !take_flush;
  assign s_take = s_active && grant_valid && !take_flush && (s_status != RESP_OKAY || rd_ready);
  assign s_finish = s_take && s_last;
  assign s_load = (!s_active || s_finish) && arq_count != '0;
  assign arq_pop = s_load;

  assign rd_line_addr = {s_page, s_line};
  assign rd_tag = grant_tag;
  assign rd_gen = grant_gen;

  icb_clock_gate u_s_burst_gate (
    .clk     (clk),
    .enable  (s_load),
    .scan_en (scan_en),
    .gclk    (s_burst_clk)
  );

  always_ff @(posedge s_burst_clk) begin
    s_id <= ar_burst.id;
    s_page <= ar_burst.addr[ADDR_W-1:12];
    s_size <= ar_burst.size;
    s_full_beats <= ar_full_beats;
    s_swap <= ar_burst.swap[0];
  end

  // A peer reset fails every read burst accepted before it: the rest of the
  // burst in progress, and then each burst that was still on its way here.
  logic [2:0]  ar_waiting;
  logic [2:0]  fail_left;
  logic [1:0]  load_status;

  assign ar_waiting = 3'(ar_main_valid) + 3'(ar_spare_valid) + 3'(QUEUE_DEPTH) - 3'(ar_slots);
  assign load_status = ((peer_abort || fail_left != '0) && ar_burst.status == RESP_OKAY) ? RESP_SLVERR
                                                                                          : ar_burst.status;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fail_left <= '0;
    end else if (peer_abort) begin
      fail_left <= ar_waiting - 3'(s_load);
    end else if (s_load && fail_left != '0) begin
      fail_left <= fail_left - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (s_load) begin
      s_status <= load_status;
    end else if (peer_abort && s_status == RESP_OKAY) begin
      s_status <= RESP_SLVERR;
    end
  end

  icb_clock_gate u_s_step_gate (
    .clk     (clk),
    .enable  (s_load || s_take),
    .scan_en (scan_en),
    .gclk    (s_step_clk)
  );

  always_ff @(posedge s_step_clk) begin
    if (s_load) begin
      s_line <= ar_burst.addr[11:6];
      s_offset <= ar_burst.addr[5:0];
      s_left <= ar_burst.len;
      s_line_beats <= ar_first_beats;
    end else begin
      s_line <= s_line + 1'b1;
      s_offset <= '0;
      s_left <= s_left - 8'(s_line_beats) - 8'd1;
      s_line_beats <= s_full_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      s_active <= 1'b0;
    end else if (s_load) begin
      s_active <= 1'b1;
    end else if (s_finish) begin
      s_active <= 1'b0;
    end
  end

  // Tag take: a flush tag for a waiting write goes before read lines

  assign take_flush = w_active && w_tag_wait && grant_valid;
  assign take = take_flush || s_take;
  assign take_status = take_flush ? RESP_OKAY : s_status;
  assign take_id = s_id;
  assign take_offset = s_offset;
  assign take_size = s_size;
  assign take_beats = s_last ? s_left[5:0] : s_line_beats;
  assign take_last = s_last;
  assign take_swap = s_swap;

endmodule
