`timescale 1ns/1ps
// Top-level bench of the bridge: the DUT between the fabric models and the peer chip
module icb_tb;

  import icb_pkg::*;
  import icb_ref_model::*;
  import icb_tb_pkg::*;

  // Clocks and resets

  real core_period = 1.0;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off phase, as it is asynchronous to the core clock
  initial begin
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DUT ports

  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  logic [7:0]   s_axi_awid;
  logic [47:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic [3:0]   s_axi_awcache;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_arid;
  logic [47:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic [3:0]   s_axi_arcache;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  logic [7:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [7:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         evt_tx_valid = 0;
  logic         evt_tx_ready;
  logic [5:0]   evt_tx_vector = 0;
  logic [2:0]   evt_tx_level = 0;
  logic [7:1]   evt_irq;
  logic         evt_rx_valid;
  logic         evt_rx_ready = 0;
  logic [5:0]   evt_rx_vector;
  logic [2:0]   evt_rx_level;

  logic [127:0] lnk_tx_data;
  logic [3:0]   lnk_tx_valid;
  logic [127:0] lnk_rx_data;
  logic [3:0]   lnk_rx_valid;

  logic [287:0] pt_in = 0;
  logic [287:0] pt_out;

  logic [31:0]  ring_in_data;
  logic         ring_in_valid;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;

  icb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awcache  (s_axi_awcache),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arcache  (s_axi_arcache),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .evt_tx_valid   (evt_tx_valid),
    .evt_tx_ready   (evt_tx_ready),
    .evt_tx_vector  (evt_tx_vector),
    .evt_tx_level   (evt_tx_level),
    .evt_irq        (evt_irq),
    .evt_rx_valid   (evt_rx_valid),
    .evt_rx_ready   (evt_rx_ready),
    .evt_rx_vector  (evt_rx_vector),
    .evt_rx_level   (evt_rx_level),
    .lnk_tx_data    (lnk_tx_data),
    .lnk_tx_valid   (lnk_tx_valid),
    .lnk_rx_data    (lnk_rx_data),
    .lnk_rx_valid   (lnk_rx_valid),
    .pt_in          (pt_in),
    .pt_out         (pt_out),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  // Lanes

  logic [127:0] peer_tx_data;
  logic [3:0]   peer_tx_valid;

  assign lnk_rx_data = peer_tx_data;
  assign lnk_rx_valid = peer_tx_valid;

  icb_peer peer (
    .clk            (core_clk),
    .to_dut_data    (peer_tx_data),
    .to_dut_valid   (peer_tx_valid),
    .from_dut_data  (lnk_tx_data),
    .from_dut_valid (lnk_tx_valid)
  );

  icb_axi_master axi (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awid    (s_axi_awid),
    .awaddr  (s_axi_awaddr),
    .awlen   (s_axi_awlen),
    .awsize  (s_axi_awsize),
    .awburst (s_axi_awburst),
    .awcache (s_axi_awcache),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .wlast   (s_axi_wlast),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .bid     (s_axi_bid),
    .bresp   (s_axi_bresp),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .arid    (s_axi_arid),
    .araddr  (s_axi_araddr),
    .arlen   (s_axi_arlen),
    .arsize  (s_axi_arsize),
    .arburst (s_axi_arburst),
    .arcache (s_axi_arcache),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .rid     (s_axi_rid),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp),
    .rlast   (s_axi_rlast),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready)
  );

  icb_axi_memory memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awcache (m_axi_awcache),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  icb_ring_master ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_data    (ring_in_data),
    .ring_valid   (ring_in_valid),
    .return_data  (ring_out_data),
    .return_valid (ring_out_valid)
  );

  icb_model model;

  // Cycle count and pass-through stimulus

  logic [287:0] pt_history [2];
  int pt_checked;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Every pt_out bit must equal pt_in two cycles earlier, in reset or not
  always @(posedge core_clk) begin
    if (pt_checked >= 2 && pt_out !== pt_history[1]) begin
      error($sformatf("pt_out differs from pt_in two cycles earlier in bits %h", pt_out ^ pt_history[1]));
    end
    if (pt_checked < 2) begin
      pt_checked++;
    end
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
  end

  always @(negedge core_clk) begin
    for (int k = 0; k < 9; k++) begin
      pt_in[32*k +: 32] <= $urandom;
    end
  end

  // Quiet ports during a core reset

  // Outputs are judged only once a core reset has acted: before it, the
  // DUT's registers hold whatever they powered up with
  int reset_low_cycles = 0;
  int reset_high_cycles = 0;
  bit reset_acted = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_low_cycles++;
      reset_high_cycles = 0;
    end else begin
      reset_high_cycles++;
      if (reset_high_cycles > 2) begin
        reset_low_cycles = 0;
      end
    end
    if (reset_low_cycles > 3) begin
      reset_acted = 1;
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        error("s_axi ready high during core reset");
      end
      if (s_axi_bvalid || s_axi_rvalid) begin
        error("s_axi response valid during core reset");
      end
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) begin
        error("m_axi request valid during core reset");
      end
      if (lnk_tx_valid != 0) begin
        error("lnk_tx_valid during core reset");
      end
      if (evt_irq != 0 || evt_rx_valid || evt_tx_ready) begin
        error("event outputs active during core reset");
      end
    end
    if (reset_acted && lnk_tx_valid != 0 && lnk_tx_valid != 4'hF) begin
      error($sformatf("lnk_tx_valid %b: the four lanes must rise together", lnk_tx_valid));
    end
  end

  // Training flits leaving the DUT, seen by their alignment words

  int dut_training_flits;

  always @(posedge core_clk) begin
    if (lnk_tx_valid == 4'hF && lnk_tx_data[3:0] == 4'hB && lnk_tx_data[31:16] == ALIGN_WORD
        && lnk_tx_data[63:48] == ALIGN_WORD && lnk_tx_data[95:80] == ALIGN_WORD && lnk_tx_data[127:112] == ALIGN_WORD) begin
      dut_training_flits++;
    end
  end

  // Inbound writes on the master port, in link order

  inbound_write_expect expected_inbound [$];
  longint inbound_writes_checked;
  bit inbound_flush_error;

  function automatic void check_inbound_write(input line_write_t seen);
    while (expected_inbound.size() > 0) begin
      inbound_write_expect head;
      bit same;
      head = expected_inbound[0];
      same = head.write.line == seen.line && head.write.mask == seen.mask;
      for (int b = 0; b < 64; b++) begin
        if (seen.mask[b] && seen.data[8*b +: 8] != head.write.data[8*b +: 8]) begin
          same = 0;
        end
      end
      if (same) begin
        void'(expected_inbound.pop_front());
        inbound_writes_checked++;
        return;
      end
      if (!head.optional) begin
        error($sformatf("m_axi write to line %h mask %h, expected line %h mask %h%s", seen.line, seen.mask,
                        head.write.line, head.write.mask,
                        head.write.line == seen.line && head.write.mask == seen.mask ? " (data differs)" : ""));
        void'(expected_inbound.pop_front());
        return;
      end
      void'(expected_inbound.pop_front());
    end
    error($sformatf("m_axi write to line %h mask %h that the peer never sent", seen.line, seen.mask));
  endfunction

  always @(posedge core_clk) begin
    while (memory.write_log.size() > 0) begin
      line_write_t seen;
      seen = memory.write_log.pop_front();
      void'(memory.write_log_cycle.pop_front());
      check_inbound_write(seen);
    end
  end

  // A core reset loses the inbound writes that the bridge held; a peer
  // reset may still let them through, so both make their bytes unknown
  function automatic void inbound_writes_uncertain(input bit lost);
    foreach (expected_inbound[i]) begin
      line_write_t write;
      write = expected_inbound[i].write;
      model.local_unknown[write.line] = model.local_unknown_bytes(write.line) | write.mask;
      expected_inbound[i].optional = 1;
    end
    if (lost) begin
      expected_inbound.delete();
    end
  endfunction

  // Outbound events, checked in the peer's log with the data written before them

  typedef struct {
    bit [VECTOR_W-1:0] vector;
    bit [LEVEL_W-1:0] level;
    bit [LINE_ADDR_W-1:0] lines [$];
    bit [511:0] data [$];
    bit [63:0] known [$];
    bit optional;
  } outbound_event_t;

  outbound_event_t event_queue [$];
  outbound_event_t events_expected [$];
  bit [LINE_ADDR_W-1:0] lines_since_event [$];
  int peer_events_checked;
  int events_accepted;

  // Event inputs are decided at the rising edge and driven at the falling edge
  logic evt_tx_valid_q;
  logic [5:0] evt_tx_vector_q;
  logic [2:0] evt_tx_level_q;

  always @(negedge core_clk) begin
    evt_tx_valid <= evt_tx_valid_q;
    evt_tx_vector <= evt_tx_vector_q;
    evt_tx_level <= evt_tx_level_q;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_tx_valid_q <= 0;
    end else begin
      if (evt_tx_valid_q && evt_tx_ready) begin
        events_accepted++;
        if (model.outbound_event(evt_tx_level_q)) begin
          events_expected.push_back(event_queue[0]);
        end
        void'(event_queue.pop_front());
      end
      if (event_queue.size() > 0) begin
        evt_tx_valid_q <= 1;
        evt_tx_vector_q <= event_queue[0].vector;
        evt_tx_level_q <= event_queue[0].level;
      end else begin
        evt_tx_valid_q <= 0;
        evt_tx_vector_q <= 6'($urandom);
        evt_tx_level_q <= 3'($urandom);
      end
    end
  end

  always @(posedge core_clk) begin
    while (peer_events_checked < peer.event_count) begin
      int index;
      index = peer_events_checked;
      if (events_expected.size() == 0) begin
        error($sformatf("peer raised event %0d (vector %0d level %0d) that was never sent", index,
                        peer.event_vector[index], peer.event_level[index]));
      end else begin
        outbound_event_t expected;
        expected = events_expected.pop_front();
        // Events that a reset may have lost are skipped over
        while (expected.optional && events_expected.size() > 0
               && (peer.event_vector[index] != expected.vector || peer.event_level[index] != expected.level)) begin
          expected = events_expected.pop_front();
        end
        if (peer.event_vector[index] != expected.vector || peer.event_level[index] != expected.level) begin
          error($sformatf("peer event %0d is vector %0d level %0d, expected vector %0d level %0d", index,
                          peer.event_vector[index], peer.event_level[index], expected.vector, expected.level));
        end
        foreach (expected.lines[i]) begin
          bit [511:0] seen;
          seen = peer.mem_read(expected.lines[i]);
          for (int b = 0; b < 64; b++) begin
            if (expected.known[i][b] && seen[8*b +: 8] != expected.data[i][8*b +: 8]) begin
              error($sformatf("peer raised event %0d before line %h written ahead of it arrived (byte %0d is %h, expected %h)",
                              index, expected.lines[i], b, seen[8*b +: 8], expected.data[i][8*b +: 8]));
              break;
            end
          end
        end
      end
      peer_events_checked++;
    end
  end

  // Inbound events: offered vectors against the model

  typedef struct {
    bit [VECTOR_W-1:0] vector;
    bit [LEVEL_W-1:0] level;
    longint writes_before;
    bit raised;
  } inbound_event_t;

  inbound_event_t inbound_events [$];
  bit evt_auto_take;
  bit evt_auto_ready;
  bit evt_manual_ready;
  bit evt_check_level = 1;
  int evt_taken;
  longint inbound_hits_sent;
  longint inbound_hits_lost;
  bit [7:1] irq_before;
  int evt_quiet_cycles;
  bit [7:1] irq_held;
  bit evt_valid_held;
  bit [VECTOR_W-1:0] evt_vector_held;
  bit [LEVEL_W-1:0] evt_level_held;

  function automatic int highest_level(input bit [7:1] lines);
    for (int level = 7; level >= 1; level--) begin
      if (lines[level]) begin
        return level;
      end
    end
    return 0;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && reset_high_cycles > 3) begin
      // Each rising level must belong to an event whose earlier writes have their B
      for (int level = 1; level <= 7; level++) begin
        if (evt_irq[level] && !irq_before[level]) begin
          bit found;
          found = 0;
          foreach (inbound_events[i]) begin
            if (!found && !inbound_events[i].raised && inbound_events[i].level == level) begin
              found = 1;
              inbound_events[i].raised = 1;
              if (memory.writes_responded + inbound_hits_lost < inbound_events[i].writes_before) begin
                error($sformatf("evt_irq[%0d] rose with %0d of the %0d earlier inbound writes answered on m_axi",
                                level, memory.writes_responded + inbound_hits_lost, inbound_events[i].writes_before));
              end
            end
          end
        end
      end

      // Offer and levels agree once nothing has changed for a while
      if (evt_irq == irq_held && evt_rx_valid == evt_valid_held && evt_rx_vector == evt_vector_held
          && evt_rx_level == evt_level_held && !(evt_rx_valid && evt_rx_ready)) begin
        evt_quiet_cycles++;
      end else begin
        evt_quiet_cycles = 0;
      end
      if (evt_quiet_cycles == 8) begin
        if (evt_rx_valid != (evt_irq != 0)) begin
          error($sformatf("evt_rx_valid %0b with evt_irq %b", evt_rx_valid, evt_irq));
        end else if (evt_rx_valid && evt_rx_level != highest_level(evt_irq)) begin
          error($sformatf("evt_rx offers level %0d with evt_irq %b", evt_rx_level, evt_irq));
        end
      end

      if (evt_rx_valid && evt_rx_ready) begin
        bit [VECTOR_W-1:0] vector;
        vector = evt_rx_vector;
        if (model.pending_level[vector] == 0) begin
          error($sformatf("evt_rx delivered vector %0d level %0d, which is not pending", vector, evt_rx_level));
        end else if (evt_check_level && model.pending_level[vector] != evt_rx_level) begin
          error($sformatf("evt_rx delivered vector %0d at level %0d, expected level %0d", vector, evt_rx_level,
                          model.pending_level[vector]));
        end
        model.take(vector);
        evt_taken++;
      end
    end
    irq_before = evt_irq;
    irq_held = evt_irq;
    evt_valid_held = evt_rx_valid;
    evt_vector_held = evt_rx_vector;
    evt_level_held = evt_rx_level;
    evt_auto_ready <= evt_auto_take && ($urandom_range(3) != 0);
  end

  always @(negedge core_clk) begin
    evt_rx_ready <= evt_auto_take ? evt_auto_ready : evt_manual_ready;
  end

  function automatic void resync_inbound_counts();
    foreach (expected_inbound[i]) begin
      if (expected_inbound[i].optional) begin
        error("resync with an inbound write still uncertain");
      end
    end
    inbound_hits_lost = inbound_hits_sent - memory.writes_responded - expected_inbound.size();
  endfunction

  // Register addresses

  localparam bit [15:0] REG_ID = 16'h000;
  localparam bit [15:0] REG_LINK_CONTROL = 16'h004;
  localparam bit [15:0] REG_LINK_STATUS = 16'h008;
  localparam bit [15:0] REG_COMBINE_AGE = 16'h00C;
  localparam bit [15:0] REG_READ_TIMEOUT = 16'h010;
  localparam bit [15:0] REG_CRC_ERRORS = 16'h020;
  localparam bit [15:0] REG_LOST_PACKETS = 16'h024;
  localparam bit [15:0] REG_DROPPED_COMPLETIONS = 16'h028;
  localparam bit [15:0] REG_READ_TIMEOUTS = 16'h02C;
  localparam bit [15:0] REG_REPLAYS = 16'h030;
  localparam bit [15:0] REG_INBOUND_MISSES = 16'h034;
  localparam bit [15:0] REG_EVENT_DROPS = 16'h038;
  localparam bit [15:0] REG_PEER_RESETS = 16'h03C;
  localparam bit [31:0] ID_VALUE = 32'h1CB0_000A;

  // Address map of the bench: local pages of outbound windows, the peer's
  // pages behind them, and the inbound windows' two sides
  localparam bit [47:0] OUT_LOCAL = 48'h0000_1000_0000;
  localparam bit [47:0] OUT_REMOTE = 48'h0000_8000_0000;
  localparam bit [47:0] IN_REMOTE = 48'h0000_4000_0000;
  localparam bit [47:0] IN_LOCAL = 48'h0000_2000_0000;
  localparam bit [35:0] MASK_16M = 36'hF_FFFF_F000;
  localparam bit [35:0] MASK_4K = 36'hF_FFFF_FFFF;

  // Register ring

  // The ring node learns through a synchronizer handshake that the core has
  // left reset, so it may still answer with an error for a few ring cycles
  // after the pin rises. Such an access is repeated; later errors fail.
  localparam real CORE_DOWN_GRACE_NS = 120.0;
  realtime core_release_time = -1.0e9;

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
  end

  task automatic do_reg_access(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, input bit expect_okay = 1);
    bit [1:0] status;
    bit answered;
    realtime sent_time;
    sent_time = $realtime;
    ring.access(write, address, write_data, status, read_data, answered);
    while (answered && status == 2 && expect_okay && core_rst_n && sent_time - core_release_time < CORE_DOWN_GRACE_NS) begin
      note($sformatf("ring access %0.0f ns after a core reset answered with an error, repeated", sent_time - core_release_time));
      sent_time = $realtime;
      ring.access(write, address, write_data, status, read_data, answered);
    end
    if (!answered) begin
      error($sformatf("no ring response to the %s of register %h", write ? "write" : "read", address));
    end else if (expect_okay && status != 0) begin
      error($sformatf("ring %s of register %h answered with status %0d", write ? "write" : "read", address, status));
    end
  endtask

  task automatic do_reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    do_reg_access(1, address, data, unused);
  endtask

  task automatic do_reg_read(input bit [15:0] address, output bit [31:0] data);
    do_reg_access(0, address, 0, data);
  endtask

  task automatic do_reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    do_reg_read(address, data);
    if (data != expected) begin
      error($sformatf("register %h (%s) reads %h, expected %h", address, what, data, expected));
    end
  endtask

  task automatic set_outbound(input int w, input bit [47:0] local_base, input bit [35:0] mask,
                              input bit [47:0] remote_base, input bit [1:0] swap, input bit enable = 1);
    bit [15:0] base_register;
    bit [35:0] base;
    bit [35:0] translation;
    base = local_base[47:12];
    translation = remote_base[47:12];
    base_register = 16'h100 + 16'(32 * w);
    reg_write(base_register, base[31:0]);
    reg_write(base_register + 4, {28'h0, base[35:32]});
    reg_write(base_register + 8, mask[31:0]);
    reg_write(base_register + 12, {28'h0, mask[35:32]});
    reg_write(base_register + 16, translation[31:0]);
    reg_write(base_register + 20, {28'h0, translation[35:32]});
    reg_write(base_register + 24, {29'h0, swap, enable});
    model.outbound[w].base = base;
    model.outbound[w].mask = mask;
    model.outbound[w].translation = translation;
    model.outbound[w].swap = swap;
    model.outbound[w].enable = enable;
  endtask

  task automatic set_inbound(input int w, input bit [47:0] remote_base, input bit [35:0] mask,
                             input bit [47:0] local_base, input bit enable = 1);
    bit [15:0] base_register;
    bit [35:0] base;
    bit [35:0] translation;
    base = remote_base[47:12];
    translation = local_base[47:12];
    base_register = 16'h300 + 16'(32 * w);
    reg_write(base_register, base[31:0]);
    reg_write(base_register + 4, {28'h0, base[35:32]});
    reg_write(base_register + 8, mask[31:0]);
    reg_write(base_register + 12, {28'h0, mask[35:32]});
    reg_write(base_register + 16, translation[31:0]);
    reg_write(base_register + 20, {28'h0, translation[35:32]});
    reg_write(base_register + 24, {31'h0, enable});
    model.inbound[w].base = base;
    model.inbound[w].mask = mask;
    model.inbound[w].translation = translation;
    model.inbound[w].enable = enable;
  endtask

  // The usual set-up: one outbound and one inbound window of 16 MiB
  task automatic set_default_windows();
    set_outbound(0, OUT_LOCAL, MASK_16M, OUT_REMOTE, SWAP_NONE);
    set_inbound(0, IN_REMOTE, MASK_16M, IN_LOCAL);
  endtask

  // A core reset clears every window
  function automatic void model_core_reset();
    foreach (model.outbound[w]) begin
      model.outbound[w] = '{default: 0};
    end
    foreach (model.inbound[w]) begin
      model.inbound[w] = '{default: 0};
    end
  endfunction

  // Data

  function automatic bit [511:0] random_line();
    bit [511:0] data;
    for (int k = 0; k < 16; k++) begin
      data[32*k +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic bit [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Outbound transfers on the slave port

  bit [7:0] next_id;

  function automatic axi_write make_write(input bit [47:0] address, input int beats, input bit [2:0] size = 3'd4,
                                          input bit [3:0] cache = 4'b0011, input bit [1:0] burst = 2'b01,
                                          input bit partial = 0);
    axi_write tr;
    tr = new();
    tr.id = next_id;
    next_id = next_id + 8'd37;
    tr.address = address;
    tr.length = 8'(beats - 1);
    tr.size = size;
    tr.burst = burst;
    tr.cache = cache;
    for (int beat = 0; beat < beats; beat++) begin
      bit [15:0] lanes;
      bit [15:0] strobes;
      lanes = beat_lanes(beat_address(address, size, beat), size);
      strobes = partial ? (lanes & 16'($urandom) & 16'($urandom)) : lanes;
      tr.data.push_back(random_beat());
      tr.strobes.push_back(strobes);
    end
    return tr;
  endfunction

  function automatic void issue_write(input axi_write tr);
    tr.expected_resp = model.write_burst(tr.address, tr.length, tr.size, tr.burst, tr.cache, tr.data, tr.strobes, tr.lines);
    foreach (tr.lines[i]) begin
      lines_since_event.push_back(tr.lines[i]);
    end
    tr.ready_cycle = cycle;
    axi.push_write(tr);
  endfunction

  function automatic axi_write write_burst(input bit [47:0] address, input int beats, input bit [2:0] size = 3'd4,
                                           input bit [3:0] cache = 4'b0011, input bit [1:0] burst = 2'b01,
                                           input bit partial = 0);
    axi_write tr;
    tr = make_write(address, beats, size, cache, burst, partial);
    issue_write(tr);
    return tr;
  endfunction

  function automatic axi_read read_burst(input bit [47:0] address, input int beats, input bit [2:0] size = 3'd4,
                                         input bit [1:0] burst = 2'b01);
    axi_read tr;
    tr = new();
    tr.id = next_id;
    next_id = next_id + 8'd53;
    tr.address = address;
    tr.length = 8'(beats - 1);
    tr.size = size;
    tr.burst = burst;
    model.read_burst(address, tr.length, size, burst, tr.beats);
    tr.ready_cycle = cycle;
    axi.push_read(tr);
    return tr;
  endfunction

  task automatic do_wait_writes(input int limit, input string what);
    int waited;
    waited = 0;
    while (axi.writes_pending() > 0 || axi.w_queue.size() > 0) begin
      if (waited >= limit) begin
        error($sformatf("%s: %0d write bursts still without B after %0d cycles", what, axi.writes_pending(), limit));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic do_wait_reads(input int limit, input string what);
    int waited;
    waited = 0;
    while (axi.reads_pending() > 0) begin
      if (waited >= limit) begin
        error($sformatf("%s: %0d read bursts unfinished after %0d cycles", what, axi.reads_pending(), limit));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_write_done(input axi_write tr, input int limit, input string what);
    int waited;
    waited = 0;
    while (!tr.done) begin
      if (waited >= limit) begin
        error($sformatf("%s: no B for the write burst at %h after %0d cycles", what, tr.address, limit));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  task automatic wait_read_done(input axi_read tr, input int limit, input string what);
    int waited;
    waited = 0;
    while (!tr.done) begin
      if (waited >= limit) begin
        error($sformatf("%s: read burst at %h unfinished after %0d cycles", what, tr.address, limit));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Peer memory against the model, on every byte the model knows

  function automatic int remote_mismatches(input bit report);
    int count;
    count = 0;
    foreach (model.remote[line]) begin
      bit [511:0] seen;
      bit [511:0] expected;
      bit [63:0] unknown;
      seen = peer.mem_read(line);
      expected = model.remote[line];
      unknown = model.remote_unknown_bytes(line);
      for (int b = 0; b < 64; b++) begin
        if (!unknown[b] && seen[8*b +: 8] != expected[8*b +: 8]) begin
          count++;
          if (report) begin
            error($sformatf("peer line %h byte %0d is %h, expected %h", line, b, seen[8*b +: 8], expected[8*b +: 8]));
          end
          break;
        end
      end
    end
    return count;
  endfunction

  task automatic do_wait_remote(input int limit, input string what);
    int waited;
    waited = 0;
    while (remote_mismatches(0) > 0) begin
      if (waited >= limit) begin
        note($sformatf("%s: peer memory still differs after %0d cycles", what, limit));
        void'(remote_mismatches(1));
        return;
      end
      repeat (16) @(posedge core_clk);
      waited += 16;
    end
  endtask

  function automatic int local_mismatches(input bit report);
    int count;
    count = 0;
    foreach (model.local_mem[line]) begin
      bit [511:0] seen;
      bit [511:0] expected;
      bit [63:0] unknown;
      seen = memory.line_data(line);
      expected = model.local_mem[line];
      unknown = model.local_unknown_bytes(line);
      for (int b = 0; b < 64; b++) begin
        if (!unknown[b] && seen[8*b +: 8] != expected[8*b +: 8]) begin
          count++;
          if (report) begin
            error($sformatf("local line %h byte %0d is %h, expected %h", line, b, seen[8*b +: 8], expected[8*b +: 8]));
          end
          break;
        end
      end
    end
    return count;
  endfunction

  task automatic do_wait_inbound(input int limit, input string what);
    int waited;
    waited = 0;
    while (expected_inbound.size() > 0) begin
      if (waited >= limit) begin
        error($sformatf("%s: %0d inbound writes never reached m_axi (next line %h)", what, expected_inbound.size(),
                        expected_inbound[0].write.line));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Requests from the peer

  typedef struct {
    bit [1:0] status;
    bit [LINE_ADDR_W-1:0] line;
    bit [511:0] data;
    bit [63:0] known;
    bit allow_error;
    bit require_error;
    bit [47:0] address;
  } inbound_read_t;

  inbound_read_t inbound_reads [int];

  task automatic peer_write(input bit [47:0] address, input bit [511:0] data, input bit [63:0] mask = '1);
    line_write_t issued;
    if (model.inbound_write(address[47:6], data, mask, issued)) begin
      inbound_write_expect expected;
      expected = new();
      expected.write = issued;
      expected_inbound.push_back(expected);
      inbound_hits_sent++;
      if (memory.bad_line.exists(issued.line)) begin
        inbound_flush_error = 1;
      end
    end else begin
      inbound_flush_error = 1;
    end
    peer.send_write(address, data, mask);
  endtask

  task automatic peer_read_start(input bit [47:0] address, output int handle, input bit allow_error = 0);
    inbound_read_t expected;
    expected.status = model.inbound_read(address[47:6], expected.line, expected.data, expected.known);
    if (expected.status == RESP_OKAY && memory.bad_line.exists(expected.line)) begin
      expected.status = RESP_SLVERR;
    end
    if (expected.status == RESP_OKAY && memory.beat_resp.exists(expected.line)) begin
      for (int beat = 3; beat >= 0; beat--) begin
        if (memory.beat_resp[expected.line][2*beat +: 2] != RESP_OKAY) begin
          expected.status = memory.beat_resp[expected.line][2*beat +: 2];
        end
      end
    end
    expected.allow_error = allow_error;
    expected.address = address;
    peer.send_read_nb(address, handle);
    inbound_reads[handle] = expected;
  endtask

  task automatic peer_read_finish(input int handle, input string what);
    logic [511:0] data;
    logic [1:0] status;
    inbound_read_t expected;
    peer.wait_read(handle, data, status);
    expected = inbound_reads[handle];
    inbound_reads.delete(handle);
    if (expected.require_error && status != RESP_SLVERR) begin
      error($sformatf("%s: peer read of %h got status %0d, expected SLVERR", what, expected.address, status));
      return;
    end
    if (expected.allow_error && status == RESP_SLVERR) begin
      return;
    end
    if (status != expected.status) begin
      error($sformatf("%s: peer read of %h got status %0d, expected %0d", what, expected.address, status, expected.status));
    end else if (status == RESP_OKAY) begin
      for (int b = 0; b < 64; b++) begin
        if (expected.known[b] && data[8*b +: 8] !== expected.data[8*b +: 8]) begin
          error($sformatf("%s: peer read of %h byte %0d is %h, expected %h", what, expected.address, b,
                          data[8*b +: 8], expected.data[8*b +: 8]));
          break;
        end
      end
    end
  endtask

  task automatic peer_event(input bit [VECTOR_W-1:0] vector, input bit [LEVEL_W-1:0] level);
    inbound_event_t record;
    record.vector = vector;
    record.level = level;
    record.writes_before = inbound_hits_sent - inbound_hits_lost;
    record.raised = 0;
    inbound_events.push_back(record);
    model.inbound_event(vector, level);
    peer.send_event(vector, level);
  endtask

  task automatic peer_flush(input string what);
    logic [1:0] status;
    bit [1:0] expected;
    longint writes_before;
    expected = inbound_flush_error ? RESP_SLVERR : RESP_OKAY;
    inbound_flush_error = 0;
    writes_before = inbound_hits_sent - inbound_hits_lost;
    peer.send_flush(status);
    if (status != expected) begin
      error($sformatf("%s: flush answered with status %0d, expected %0d", what, status, expected));
    end
    if (memory.writes_responded < writes_before) begin
      error($sformatf("%s: flush answered with %0d of %0d earlier writes answered on m_axi", what,
                      memory.writes_responded, writes_before));
    end
  endtask

  // Outbound events

  // The event is offered once every write before it has its B, so that each
  // line in the record must have reached the peer when the peer raises it
  task automatic raise_event(input bit [VECTOR_W-1:0] vector, input bit [LEVEL_W-1:0] level);
    outbound_event_t record;
    wait_writes(5000, "writes before an event");
    record.vector = vector;
    record.level = level;
    foreach (lines_since_event[i]) begin
      record.lines.push_back(lines_since_event[i]);
      record.data.push_back(model.remote_line(lines_since_event[i]));
      record.known.push_back(~model.remote_unknown_bytes(lines_since_event[i]));
    end
    lines_since_event.delete();
    event_queue.push_back(record);
  endtask

  task automatic do_wait_events_out(input int limit, input string what);
    int waited;
    waited = 0;
    while (event_queue.size() > 0 || events_expected.size() > 0) begin
      if (waited >= limit) begin
        error($sformatf("%s: %0d outbound events not raised in the peer after %0d cycles", what,
                        event_queue.size() + events_expected.size(), limit));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Settled inbound events: levels and offer equal the model, then each take in priority order
  task automatic check_events_settled(input string what);
    bit [VECTOR_W-1:0] vector;
    bit [LEVEL_W-1:0] level;
    bit expect_valid;
    expect_valid = model.offered(vector, level);
    if (evt_irq != model.irq_lines()) begin
      error($sformatf("%s: evt_irq %b, expected %b", what, evt_irq, model.irq_lines()));
    end
    if (evt_rx_valid != expect_valid) begin
      error($sformatf("%s: evt_rx_valid %0b, expected %0b", what, evt_rx_valid, expect_valid));
    end else if (expect_valid && (evt_rx_vector != vector || evt_rx_level != level)) begin
      error($sformatf("%s: evt_rx offers vector %0d level %0d, expected vector %0d level %0d", what,
                      evt_rx_vector, evt_rx_level, vector, level));
    end
  endtask

  task automatic take_events_in_order(input string what, input int settle = 12);
    int guard;
    guard = 0;
    repeat (settle) @(posedge core_clk);
    while (model.pending_count() > 0 && guard < VECTORS + 4) begin
      check_events_settled(what);
      #0.1;
      evt_manual_ready = evt_rx_valid;
      @(posedge core_clk);
      #0.1;
      evt_manual_ready = 0;
      repeat (settle) @(posedge core_clk);
      guard++;
    end
    check_events_settled(what);
  endtask

  // Resets


  // What a core reset of the DUT does to the expected state
  function automatic void dut_core_reset_effects();
    model_core_reset();
    foreach (model.remote[line]) begin
      bit [511:0] seen;
      bit [511:0] expected;
      bit [63:0] differs;
      seen = peer.mem_read(line);
      expected = model.remote[line];
      differs = '0;
      for (int b = 0; b < 64; b++) begin
        differs[b] = seen[8*b +: 8] != expected[8*b +: 8];
      end
      if (differs != 0) begin
        model.forget_remote(line, differs);
      end
    end
    inbound_writes_uncertain(1);
    foreach (inbound_reads[handle]) begin
      inbound_reads[handle].allow_error = 1;
    end
    foreach (events_expected[i]) begin
      events_expected[i].optional = 1;
    end
    event_queue.delete();
    foreach (model.pending_level[v]) begin
      model.pending_level[v] = 0;
    end
    inbound_events.delete();
    lines_since_event.delete();
    model.bad_written = 0;
    inbound_flush_error = 0;
  endfunction

  // The core reset pin is asserted between clock edges, as it is asynchronous
  task automatic core_reset(input real length_ns);
    #0.31;
    core_rst_n = 0;
    dut_core_reset_effects();
    #(length_ns);
    core_rst_n = 1;
  endtask

  task automatic ring_reset(input real length_ns);
    #0.77;
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
  endtask

  // What a reset of the peer does to the expected state: the bridge fails
  // its outstanding reads and drops its unacknowledged packets
  function automatic void peer_reset_effects();
    foreach (axi.r_queue[i]) begin
      axi.r_queue[i].allow_error = 1;
    end
    foreach (axi.ar_queue[i]) begin
      axi.ar_queue[i].allow_error = 1;
    end
    if (axi.ar_busy) begin
      axi.ar_current.allow_error = 1;
    end
    foreach (axi.b_queue[i]) begin
      axi.b_queue[i].allow_error = 1;
    end
    foreach (axi.aw_queue[i]) begin
      axi.aw_queue[i].allow_error = 1;
    end
    if (axi.aw_busy) begin
      axi.aw_current.allow_error = 1;
    end
    foreach (model.remote[line]) begin
      bit [511:0] seen;
      bit [511:0] expected;
      bit [63:0] differs;
      seen = peer.mem_read(line);
      expected = model.remote[line];
      differs = '0;
      for (int b = 0; b < 64; b++) begin
        differs[b] = seen[8*b +: 8] != expected[8*b +: 8];
      end
      if (differs != 0) begin
        model.forget_remote(line, differs);
      end
    end
    foreach (events_expected[i]) begin
      events_expected[i].optional = 1;
    end
    inbound_writes_uncertain(0);
    inbound_reads.delete();
    model.bad_written = 0;
    inbound_flush_error = 0;
  endfunction

  task automatic reset_peer();
    peer_reset_effects();
    peer.reset_peer();
  endtask

  task automatic do_wait_link_up(input int limit, input string what);
    int waited;
    bit [31:0] status;
    waited = 0;
    while (!peer.is_up()) begin
      if (waited >= limit) begin
        error($sformatf("%s: the link did not come up within %0d cycles", what, limit));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
    // The DUT's side is up too, once the ring can see it
    waited = 0;
    do_reg_read(REG_LINK_STATUS, status);
    while (!status[0]) begin
      if (waited >= 20) begin
        error($sformatf("%s: LINK_STATUS %h, the DUT's side is not up", what, status));
        return;
      end
      do_reg_read(REG_LINK_STATUS, status);
      waited++;
    end
  endtask

  // Every run starts with both resets applied and the link trained
  task automatic start_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge ring_clk);
    ring_reset(0.0);
    repeat (24) @(posedge core_clk);
    #0.31;
    core_rst_n = 1;
    wait_link_up(4000, "bring-up");
    reg_expect(REG_ID, ID_VALUE, "ID");
  endtask

  // Counters read through the ring

  task automatic do_counter_expect(input bit [15:0] address, input int expected, input string what);
    bit [31:0] data;
    do_reg_read(address, data);
    if (data != expected) begin
      error($sformatf("%s counter reads %0d, expected %0d", what, data, expected));
    end
  endtask

  task automatic do_counter_at_least(input bit [15:0] address, input int minimum, input string what);
    bit [31:0] data;
    do_reg_read(address, data);
    if (data < minimum) begin
      error($sformatf("%s counter reads %0d, expected at least %0d", what, data, minimum));
    end
  endtask

  task automatic do_counters_clean(input string what);
    do_counter_expect(REG_CRC_ERRORS, 0, {what, ": CRC_ERRORS"});
    do_counter_expect(REG_LOST_PACKETS, 0, {what, ": LOST_PACKETS"});
    do_counter_expect(REG_DROPPED_COMPLETIONS, 0, {what, ": DROPPED_COMPLETIONS"});
    do_counter_expect(REG_READ_TIMEOUTS, 0, {what, ": READ_TIMEOUTS"});
    do_counter_expect(REG_REPLAYS, 0, {what, ": REPLAYS"});
    do_counter_expect(REG_PEER_RESETS, 0, {what, ": PEER_RESETS"});
  endtask

  // Final checks of every run
  task automatic do_finish_checks(input string what);
    do_wait_writes(3000, what);
    do_wait_reads(3000, what);
    do_wait_inbound(3000, what);
    do_wait_events_out(3000, what);
    do_wait_remote(3000, what);
    void'(local_mismatches(1));
    foreach (events_expected[i]) begin
      if (!events_expected[i].optional) begin
        error($sformatf("%s: outbound event vector %0d never raised in the peer", what, events_expected[i].vector));
      end
    end
  endtask

  // Service process. The longer helpers run here, each written once, and a run
  // calls them through short wrappers: Verilator inlines a task into every
  // caller, and inlined bodies made the bench slow to compile.

  typedef enum int {
    SERVICE_REG_ACCESS,
    SERVICE_REG_EXPECT,
    SERVICE_WAIT_WRITES,
    SERVICE_WAIT_READS,
    SERVICE_WAIT_REMOTE,
    SERVICE_WAIT_INBOUND,
    SERVICE_WAIT_EVENTS,
    SERVICE_LINK_UP,
    SERVICE_COUNTER_EXPECT,
    SERVICE_COUNTER_AT_LEAST,
    SERVICE_COUNTERS_CLEAN,
    SERVICE_FINISH
  } service_t;

  typedef struct {
    service_t kind;
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    int number;
    bit expect_okay;
    string what;
  } service_request_t;

  service_request_t service_requests [$];
  int services_issued;
  int services_started;
  int services_done;
  bit [31:0] service_result;
  event service_called;
  event service_returned;

  initial begin
    forever begin
      service_request_t request;
      bit [31:0] result;
      while (services_issued == services_started) begin
        @(service_called);
      end
      services_started++;
      request = service_requests.pop_front();
      result = 0;
      case (request.kind)
        SERVICE_REG_ACCESS: do_reg_access(request.write, request.address, request.data, result, request.expect_okay);
        SERVICE_REG_EXPECT: do_reg_expect(request.address, request.data, request.what);
        SERVICE_WAIT_WRITES: do_wait_writes(request.number, request.what);
        SERVICE_WAIT_READS: do_wait_reads(request.number, request.what);
        SERVICE_WAIT_REMOTE: do_wait_remote(request.number, request.what);
        SERVICE_WAIT_INBOUND: do_wait_inbound(request.number, request.what);
        SERVICE_WAIT_EVENTS: do_wait_events_out(request.number, request.what);
        SERVICE_LINK_UP: do_wait_link_up(request.number, request.what);
        SERVICE_COUNTER_EXPECT: do_counter_expect(request.address, request.number, request.what);
        SERVICE_COUNTER_AT_LEAST: do_counter_at_least(request.address, request.number, request.what);
        SERVICE_COUNTERS_CLEAN: do_counters_clean(request.what);
        default: do_finish_checks(request.what);
      endcase
      service_result = result;
      services_done++;
      -> service_returned;
    end
  end

  task automatic call_service(input service_t kind, input bit write, input bit [15:0] address, input bit [31:0] data,
                              input int number, input string what, output bit [31:0] result, input bit expect_okay = 1);
    service_request_t request;
    int ticket;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.data = data;
    request.number = number;
    request.expect_okay = expect_okay;
    request.what = what;
    ticket = services_issued;
    service_requests.push_back(request);
    services_issued++;
    -> service_called;
    while (services_done <= ticket) begin
      @(service_returned);
    end
    result = service_result;
  endtask

  task automatic reg_access(input bit write, input bit [15:0] address, input bit [31:0] write_data,
                            output bit [31:0] read_data, input bit expect_okay = 1);
    call_service(SERVICE_REG_ACCESS, write, address, write_data, 0, "", read_data, expect_okay);
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    call_service(SERVICE_REG_ACCESS, 1, address, data, 0, "", unused);
  endtask

  task automatic reg_read(input bit [15:0] address, output bit [31:0] data);
    call_service(SERVICE_REG_ACCESS, 0, address, 0, 0, "", data);
  endtask

  task automatic reg_expect(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] unused;
    call_service(SERVICE_REG_EXPECT, 0, address, expected, 0, what, unused);
  endtask

  task automatic wait_writes(input int limit, input string what);
    bit [31:0] unused;
    call_service(SERVICE_WAIT_WRITES, 0, 0, 0, limit, what, unused);
  endtask

  task automatic wait_reads(input int limit, input string what);
    bit [31:0] unused;
    call_service(SERVICE_WAIT_READS, 0, 0, 0, limit, what, unused);
  endtask

  task automatic wait_remote(input int limit, input string what);
    bit [31:0] unused;
    call_service(SERVICE_WAIT_REMOTE, 0, 0, 0, limit, what, unused);
  endtask

  task automatic wait_inbound(input int limit, input string what);
    bit [31:0] unused;
    call_service(SERVICE_WAIT_INBOUND, 0, 0, 0, limit, what, unused);
  endtask

  task automatic wait_events_out(input int limit, input string what);
    bit [31:0] unused;
    call_service(SERVICE_WAIT_EVENTS, 0, 0, 0, limit, what, unused);
  endtask

  task automatic wait_link_up(input int limit, input string what);
    bit [31:0] unused;
    call_service(SERVICE_LINK_UP, 0, 0, 0, limit, what, unused);
  endtask

  task automatic counter_expect(input bit [15:0] address, input int expected, input string what);
    bit [31:0] unused;
    call_service(SERVICE_COUNTER_EXPECT, 0, address, 0, expected, what, unused);
  endtask

  task automatic counter_at_least(input bit [15:0] address, input int minimum, input string what);
    bit [31:0] unused;
    call_service(SERVICE_COUNTER_AT_LEAST, 0, address, 0, minimum, what, unused);
  endtask

  task automatic counters_clean(input string what);
    bit [31:0] unused;
    call_service(SERVICE_COUNTERS_CLEAN, 0, 0, 0, 0, what, unused);
  endtask

  task automatic finish_checks(input string what);
    bit [31:0] unused;
    call_service(SERVICE_FINISH, 0, 0, 0, 0, what, unused);
  endtask

  // Steady-state rate: cycles per line between the quarter and nine tenths of a stream
  function automatic real steady_rate(input longint stamps [$]);
    int first;
    int last;
    if (stamps.size() < 8) begin
      return 1.0e9;
    end
    first = stamps.size() / 4;
    last = (stamps.size() * 9) / 10;
    return real'(stamps[last] - stamps[first]) / real'(last - first);
  endfunction

  longint inbound_write_cycles [$];

  always @(posedge core_clk) begin
    if (memory.b_busy && m_axi_bready) begin
      inbound_write_cycles.push_back(cycle);
    end
  end

  // Lines whose last W beat m_axi has taken
  longint inbound_lines_written;

  always @(posedge core_clk) begin
    if (m_axi_wvalid && m_axi_wready && m_axi_wlast) begin
      inbound_lines_written++;
    end
  end

  // Runs
  //
  // Every run checks, in every cycle: pt_out against pt_in, quiet ports in a
  // core reset, the AXI handshakes and responses of both ports, inbound writes
  // in link order, the peer's event log against the data written before each
  // event, and the inbound event offer.

  localparam int STREAM_LINES = 320;
  localparam int ALONE_LINES = 1500;
  localparam int READ_LINES = 256;
  localparam int PARTIAL_STREAM_LINES = 256;

  task automatic test_workload();
    longint out_start;
    longint in_start;
    longint stamps [$];
    real alone_rate;
    real both_rate;
    real write_out;
    real write_in;
    real read_rate;
    real partial_rate;
    real long_write_rate;
    axi_read reads [$];
    axi_read probe;
    int handles [$];
    int read_round_trip;

    // The peer takes the whole 24 cycles that the credit loop gives it: the
    // ack that frees a request's flits stands in its output register 23
    // cycles after the request's last flit stood in its input register. The
    // lanes take 44 cycles each way, the 88-cycle round trip of full write rate.
    peer.one_way_delay = 44;
    peer.free_delay = 23;
    start_up();
    set_default_windows();
    reg_write(REG_COMBINE_AGE, 64);
    memory.write_latency = 6;
    memory.read_latency = 12;

    // Full-line writes out to an idle link, one burst a line, at the 88-cycle
    // lane round trip. Each cycle by which the credit loop runs over holds
    // every 25th packet a cycle, about 5.04 cycles a line.
    note($sformatf("workload: %0d full-line writes out alone, lane round trip 88 cycles", ALONE_LINES));
    axi.b_ready_percent = 100;
    out_start = peer.write_cycle.size();
    for (int i = 0; i < ALONE_LINES; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h40_0000 + 48'(64 * i), 4));
    end
    wait_writes(5 * ALONE_LINES + 4000, "outbound full lines alone");
    wait_remote(2000, "outbound full lines alone");
    stamps.delete();
    for (int i = out_start; i < peer.write_cycle.size(); i++) begin
      stamps.push_back(peer.write_cycle[i]);
    end
    if (stamps.size() != ALONE_LINES) begin
      error($sformatf("the peer committed %0d write packets for %0d full lines", stamps.size(), ALONE_LINES));
    end
    alone_rate = steady_rate(stamps);

    // Full-line writes in both directions at once, at the 88-cycle lane round trip
    note("workload: full-line writes both ways, lane round trip 88 cycles");
    out_start = peer.write_cycle.size();
    in_start = inbound_write_cycles.size();
    for (int i = 0; i < STREAM_LINES / 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16));
    end
    for (int i = 0; i < STREAM_LINES; i++) begin
      peer_write(IN_REMOTE + 48'h1_0000 + 48'(64 * i), random_line());
    end
    wait_writes(4000, "outbound write stream");
    wait_inbound(4000, "inbound write stream");
    wait_remote(2000, "outbound write stream");
    stamps.delete();
    for (int i = out_start; i < peer.write_cycle.size(); i++) begin
      stamps.push_back(peer.write_cycle[i]);
    end
    if (stamps.size() != STREAM_LINES) begin
      error($sformatf("the peer committed %0d write packets for %0d full lines", stamps.size(), STREAM_LINES));
    end
    both_rate = steady_rate(stamps);
    write_out = alone_rate > both_rate ? alone_rate : both_rate;
    stamps.delete();
    for (int i = in_start; i < inbound_write_cycles.size(); i++) begin
      stamps.push_back(inbound_write_cycles[i]);
    end
    write_in = steady_rate(stamps);

    // Partial lines in both directions, drained by the age timer. The stream
    // is long enough to hold several turns of the 32-line combiner.
    note($sformatf("workload: %0d partial-line writes both ways", PARTIAL_STREAM_LINES));
    out_start = peer.write_cycle.size();
    for (int i = 0; i < PARTIAL_STREAM_LINES / 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h2_0000 + 48'(256 * i), 16, 3'd4, 4'b0011, 2'b01, 1));
    end
    for (int i = 0; i < PARTIAL_STREAM_LINES; i++) begin
      bit [63:0] mask;
      mask = {$urandom, $urandom};
      peer_write(IN_REMOTE + 48'h2_0000 + 48'(64 * i), random_line(), mask);
    end
    wait_writes(4000, "partial write stream");
    wait_inbound(4000, "inbound partial write stream");
    wait_remote(2000, "partial write stream");
    stamps.delete();
    for (int i = out_start; i < peer.write_cycle.size(); i++) begin
      stamps.push_back(peer.write_cycle[i]);
    end
    partial_rate = steady_rate(stamps);

    // Reads at a tag life just under 320 cycles. A longer lane delay is safe
    // to set while flits are in flight, as each keeps its arrival cycle.
    peer.one_way_delay = READ_ONE_WAY;
    peer.read_latency = READ_PEER_LATENCY;
    repeat (400) @(posedge core_clk);
    note($sformatf("workload: reads, lane round trip %0d cycles", 2 * READ_ONE_WAY));
    for (int i = 0; i < READ_LINES + 4; i++) begin
      bit [LINE_ADDR_W-1:0] line;
      bit [511:0] data;
      line = LINE_ADDR_W'((OUT_REMOTE + 48'h10_0000 + 48'(64 * i)) >> 6);
      data = random_line();
      peer.mem_write(line, data);
      model.preload_remote(line, data);
    end
    probe = read_burst(OUT_LOCAL + 48'h10_0000 + 48'(64 * READ_LINES), 4);
    wait_read_done(probe, 2000, "idle read");
    read_round_trip = int'(probe.done_cycle - probe.accepted_cycle);
    note($sformatf("workload: one line read from AR to last R beat takes %0d cycles", read_round_trip));
    for (int i = 0; i < READ_LINES / 4; i++) begin
      reads.push_back(read_burst(OUT_LOCAL + 48'h10_0000 + 48'(256 * i), 16));
    end
    wait_reads(8000, "read stream");
    stamps.delete();
    foreach (reads[i]) begin
      for (int k = 0; k < 4; k++) begin
        stamps.push_back(reads[i].done_cycle);
      end
    end
    read_rate = steady_rate(stamps);

    // Full-line writes to an idle peer at this longer round trip: credits come
    // back in ack flits alone, and the rate falls as the credit loop grows
    out_start = peer.write_cycle.size();
    for (int i = 0; i < 16; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * i), 16));
    end
    wait_writes(4000, "outbound writes at the longer round trip");
    wait_remote(2000, "outbound writes at the longer round trip");
    stamps.delete();
    for (int i = out_start; i < peer.write_cycle.size(); i++) begin
      stamps.push_back(peer.write_cycle[i]);
    end
    long_write_rate = steady_rate(stamps);

    // Mixed traffic for the rest of the design: narrow writes, reads of
    // written lines, events both ways, inbound reads and a flush. The lanes
    // keep their longer delay, since shortening it could overlay flits in flight.
    peer.read_latency = 4;
    note("workload: mixed traffic");
    evt_auto_take = 1;
    set_outbound(1, OUT_LOCAL + 48'h100_0000, MASK_16M, OUT_REMOTE + 48'h100_0000, SWAP_64);
    for (int i = 0; i < 24; i++) begin
      bit [47:0] address;
      address = OUT_LOCAL + 48'(i % 2) * 48'h100_0000 + 48'h3_0000 + 48'(64 * (i % 8)) + 48'(8 * ($urandom % 8));
      void'(write_burst(address, 1 + $urandom % 2, 3'($urandom % 4), 4'b0011));
    end
    wait_writes(3000, "narrow writes");
    for (int i = 0; i < 8; i++) begin
      void'(read_burst(OUT_LOCAL + 48'(i % 2) * 48'h100_0000 + 48'h3_0000 + 48'(64 * i), 4));
    end
    raise_event(6'd5, 3'd3);
    raise_event(6'd40, 3'd7);
    for (int i = 0; i < 16; i++) begin
      int handle;
      peer_write(IN_REMOTE + 48'h3_0000 + 48'(64 * i), random_line(), {$urandom, $urandom});
      peer_read_start(IN_REMOTE + 48'h2_0000 + 48'(64 * i), handle);
      handles.push_back(handle);
      if (i % 4 == 3) begin
        peer_event(6'(i), 3'(1 + i % 7));
      end
    end
    peer_flush("workload flush");
    foreach (handles[i]) begin
      peer_read_finish(handles[i], "workload inbound read");
    end
    raise_event(6'd63, 3'd1);
    finish_checks("workload");
    repeat (100) @(posedge core_clk);
    if (model.pending_count() != 0) begin
      error($sformatf("workload: %0d inbound events never offered on evt_rx", model.pending_count()));
    end
    counters_clean("workload");

    $display("FIGURE write_out_cycles %0.3f", write_out);
    $display("FIGURE write_in_cycles %0.2f", write_in);
    $display("FIGURE read_cycles %0.2f", read_rate);
    note($sformatf("full-line writes out leave every %0.3f cycles alone and every %0.3f beside writes in",
                   alone_rate, both_rate));
    note($sformatf("partial-line writes leave every %0.2f cycles; reads ran at a lane round trip of %0d cycles",
                   partial_rate, 2 * READ_ONE_WAY));
    note($sformatf("full-line writes to an idle peer at that round trip leave every %0.2f cycles", long_write_rate));
    note($sformatf("one line read from AR to last R beat, idle: %0d cycles", read_round_trip));
    if (write_out > 5.0 || write_in > 5.0 || read_rate > 5.0) begin
      error($sformatf("throughput: write out %0.3f alone and %0.3f beside writes in, write in %0.2f (lane round trip 88, peer freeing after 23), read %0.2f (round trip %0d) cycles per line; the limit is 5.0",
                      alone_rate, both_rate, write_in, read_rate, 2 * READ_ONE_WAY));
    end
    if (partial_rate > 6.0) begin
      error($sformatf("throughput: partial-line writes out %0.2f cycles per line beside partial writes in (COMBINE_AGE 64, lane round trip 88); the limit is 6.0",
                      partial_rate));
    end
  endtask

  // Ack latency at the pins, from the peer's records, with an idle transmitter
  task automatic test_ack_latency();
    int worst;
    int measured;
    start_up();
    set_default_windows();
    evt_auto_take = 1;
    repeat (300) @(posedge core_clk);
    worst = -1;
    measured = 0;
    for (int i = 0; i < 8; i++) begin
      case (i % 4)
        0: peer_event(6'(i), 3'd2);
        1: peer_write(IN_REMOTE + 48'(64 * i), random_line());
        2: peer_write(IN_REMOTE + 48'(64 * i), random_line(), {$urandom, $urandom});
        default: peer_event(6'(i + 10), 3'd6);
      endcase
      repeat (150 + 37 * i) @(posedge core_clk);
    end
    foreach (peer.last_word_at_dut_cycle[sequence_number]) begin
      if (!peer.ack_at_dut_cycle.exists(sequence_number)) begin
        error($sformatf("packet %0d sent to the DUT was never acknowledged", sequence_number));
      end else begin
        int latency;
        latency = int'(peer.ack_at_dut_cycle[sequence_number] - peer.last_word_at_dut_cycle[sequence_number]);
        note($sformatf("packet %0d: ack %0d cycles after its last lane word", sequence_number, latency));
        measured++;
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    if (measured < 8) begin
      error($sformatf("only %0d of 8 packets have an ack latency", measured));
    end
    duplicates_behind_writes();
    finish_checks("ack latency");
    counters_clean("ack latency");
    $display("FIGURE ack_latency_cycles %0d", worst);
    if (worst > 12) begin
      error($sformatf("ack latency %0d cycles; the limit is 12", worst));
    end
  endtask

  // The peer sends its last acknowledged packet again while the DUT sends a
  // one-line write, at a different offset each time, so that the duplicate
  // is seen in every cycle of the write's data flits. Every duplicate must be
  // answered by an ack or a header within 64 cycles.
  task automatic duplicates_behind_writes();
    int shortest;
    int longest;
    shortest = 1000;
    longest = 0;
    note("ack latency: duplicates while the DUT sends a write");
    for (int offset = 0; offset < 32; offset++) begin
      longint answer;
      void'(write_burst(OUT_LOCAL + 48'h2_0000 + 48'(64 * offset), 4));
      repeat (offset) @(posedge core_clk);
      peer.send_duplicate();
      while (cycle <= peer.duplicate_arrival + 64 + peer.one_way_delay) begin
        @(posedge core_clk);
      end
      answer = peer.duplicate_answer_pin - peer.duplicate_arrival;
      if (answer > 64) begin
        error($sformatf("a duplicate reached the DUT at cycle %0d and was not acknowledged within 64 cycles",
                        peer.duplicate_arrival));
      end else begin
        if (answer < shortest) shortest = int'(answer);
        if (answer > longest) longest = int'(answer);
      end
      repeat (100) @(posedge core_clk);
    end
    note($sformatf("ack latency: duplicates answered after %0d to %0d cycles", shortest, longest));
    wait_writes(1000, "writes with duplicates behind them");
  endtask

  // Answers while the peer holds its credits: outbound writes use up the
  // credits, and reads and flushes from the peer must still be answered,
  // since completions and write responses take no credit
  task automatic test_credits();
    int handles [$];
    int flush_handle;
    longint reads_before;
    logic [511:0] flush_data;
    logic [1:0] flush_status;
    bit answered;

    start_up();
    set_default_windows();
    peer.credit_hold = 1;
    for (int i = 0; i < 10; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16));
    end
    repeat (300) @(posedge core_clk);
    note($sformatf("credits: the peer committed %0d write packets before its credits ran out", peer.write_line.size()));
    reads_before = memory.reads_accepted;
    for (int i = 0; i < 4; i++) begin
      int handle;
      peer_read_start(IN_REMOTE + 48'h1_0000 + 48'(64 * i), handle);
      handles.push_back(handle);
    end
    peer.send_flush_nb(flush_handle);
    foreach (handles[i]) begin
      wait_peer_answer(handles[i], 500, "inbound read while the peer holds its credits", answered);
    end
    wait_peer_answer(flush_handle, 500, "inbound flush while the peer holds its credits", answered);
    note($sformatf("credits: m_axi took %0d of the 4 reads while the peer held its credits",
                   memory.reads_accepted - reads_before));
    if (peer.write_line.size() >= 40) begin
      error("the outbound writes never ran out of credits");
    end
    peer.credit_hold = 0;
    foreach (handles[i]) begin
      peer_read_finish(handles[i], "inbound read after the credits came back");
    end
    peer.wait_read(flush_handle, flush_data, flush_status);
    if (flush_status != RESP_OKAY) begin
      error($sformatf("inbound flush answered with status %0d", flush_status));
    end
    plain_round_first_ack_lost();
    credit_loop_rates();
    requests_beside_completions();
    credit_loop_alone(0);
    credit_loop_alone(10);
    finish_checks("credits");
  endtask

  // The credit loop alone: the peer's buffer holds one write, so each write
  // waits for the ack that frees the one before. With lanes of n cycles each
  // way and an ack that stands in the peer's output register d cycles after
  // the last flit stood in its input register, a write header must leave
  // every 14 + 2n + d cycles, the loop as it closes at our pins.
  localparam int LOOP_LINES = 24;
  localparam int LOOP_OWN_CYCLES = 14;

  task automatic credit_loop_alone(input int delay);
    int log_start;
    longint stamps [$];
    real period;
    int bound;

    note($sformatf("credits: the loop alone, peer buffer of 5 flits, lanes of %0d cycles, peer freeing after %0d",
                   delay, delay));
    wait_writes(3000, "writes before the loop alone");
    peer.buffer_flits = 5;
    peer.free_delay = delay;
    peer.read_latency = 4;
    peer.write_latency = 0;
    set_lane_delays(delay, -1);
    reset_peer();
    wait_link_up(4000, "retrain with a peer buffer of 5 flits");
    repeat (300) @(posedge core_clk);
    resync_inbound_counts();

    log_start = peer.write_cycle.size();
    for (int i = 0; i < LOOP_LINES; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h30_0000 + 48'(64 * i), 4));
    end
    wait_writes(LOOP_LINES * 80 + 2000, "writes through the loop alone");
    wait_remote(2000, "writes through the loop alone");
    for (int i = log_start; i < peer.write_cycle.size(); i++) begin
      stamps.push_back(peer.write_cycle[i]);
    end
    if (stamps.size() != LOOP_LINES) begin
      error($sformatf("the peer committed %0d write packets for %0d full lines", stamps.size(), LOOP_LINES));
    end
    period = steady_rate(stamps);
    bound = LOOP_OWN_CYCLES + 2 * delay + delay;
    note($sformatf("credits: with lanes of %0d cycles and the peer freeing after %0d, a write leaves every %0.2f cycles, the bound is %0d",
                   delay, delay, period, bound));
    if (period > real'(bound)) begin
      error($sformatf("the credit loop alone closes in %0.2f cycles with lanes of %0d cycles and the peer freeing after %0d, expected at most %0d",
                      period, delay, delay, bound));
    end

    peer.buffer_flits = RXBUF_FLITS;
    peer.free_delay = -1;
    reset_peer();
    wait_link_up(4000, "retrain with the whole peer buffer");
    repeat (300) @(posedge core_clk);
    resync_inbound_counts();
  endtask

  // Cycles per line between two lines of a stream, each taken at the peer's
  // last commit to it
  function automatic real line_rate(input int log_start, input bit [LINE_ADDR_W-1:0] lines [$], input int first,
                                    input int last);
    longint done [bit [LINE_ADDR_W-1:0]];
    for (int i = log_start; i < peer.write_line.size(); i++) begin
      done[peer.write_line[i]] = peer.write_cycle[i];
    end
    if (!done.exists(lines[first]) || !done.exists(lines[last])) begin
      return 1.0e9;
    end
    return real'(done[lines[last]] - done[lines[first]]) / real'(last - first);
  endfunction

  // The lanes of the peer change delay only between two of its idle cycles,
  // so that no flit in flight is overlaid. A lane that gets shorter also
  // waits until no word is in flight on it, since a later word could
  // otherwise land in the same cycle as an earlier one.
  task automatic set_lane_delays(input int to_dut, input int from_dut);
    int from_now;
    int from_next;
    int waited;
    from_now = peer.from_dut_delay >= 0 ? peer.from_dut_delay : peer.one_way_delay;
    from_next = from_dut >= 0 ? from_dut : to_dut;
    waited = 0;
    while (peer.tx_idle_run < 2
           || (to_dut < peer.one_way_delay && peer.tx_idle_run <= peer.one_way_delay + peer.max_skew())
           || (from_next < from_now && peer.words_in_flight != 0)) begin
      if (waited >= 4000) begin
        error($sformatf("the lanes carried words for 4000 cycles, so their delays could not change to %0d and %0d",
                        to_dut, from_next));
        break;
      end
      @(posedge core_clk);
      waited++;
    end
    peer.one_way_delay = to_dut;
    peer.from_dut_delay = from_dut;
  endtask

  // Write streams at a lane round trip of 89 cycles, 45 out and 44 back, to a
  // peer whose ack that frees a request's flits stands in its output register
  // 20 cycles after the last flit stood in its input register. That is 3
  // cycles inside the peer's part of the credit loop, so full lines must leave
  // every 5 cycles, alone and beside full lines coming in, and partial lines
  // that drain at their last beat every 6 cycles.
  localparam int RATE_LINES = 416;

  task automatic credit_loop_rates();
    bit [LINE_ADDR_W-1:0] lines [$];
    longint stamps [$];
    int log_start;
    int in_start;
    real full_rate;
    real both_rate;
    real in_rate;
    real partial_rate;

    note("credits: write streams at a lane round trip of 89 cycles, peer freeing after 20");
    wait_writes(3000, "writes before the rate streams");
    set_lane_delays(44, 45);
    peer.free_delay = 20;
    repeat (300) @(posedge core_clk);

    // Full lines out
    log_start = peer.write_line.size();
    lines.delete();
    full_lines(OUT_LOCAL + 48'h10_0000, RATE_LINES, lines);
    for (int i = 0; i < RATE_LINES; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h10_0000 + 48'(64 * i), 4));
    end
    wait_writes(4000, "full-line stream at a round trip of 89");
    wait_remote(2000, "full-line stream at a round trip of 89");
    full_rate = line_rate(log_start, lines, RATE_LINES / 4, RATE_LINES * 9 / 10);

    // Full lines out and in together
    log_start = peer.write_line.size();
    in_start = inbound_write_cycles.size();
    lines.delete();
    full_lines(OUT_LOCAL + 48'h18_0000, RATE_LINES, lines);
    for (int i = 0; i < RATE_LINES; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h18_0000 + 48'(64 * i), 4));
    end
    for (int i = 0; i < RATE_LINES; i++) begin
      peer_write(IN_REMOTE + 48'h10_0000 + 48'(64 * i), random_line());
    end
    wait_writes(4000, "full-line stream out beside one in");
    wait_inbound(4000, "full-line stream in beside one out");
    wait_remote(2000, "full-line stream out beside one in");
    both_rate = line_rate(log_start, lines, RATE_LINES / 4, RATE_LINES * 9 / 10);
    for (int i = in_start; i < inbound_write_cycles.size(); i++) begin
      stamps.push_back(inbound_write_cycles[i]);
    end
    in_rate = steady_rate(stamps);

    // Partial lines, not modifiable, so that each drains at its last beat
    log_start = peer.write_line.size();
    lines.delete();
    full_lines(OUT_LOCAL + 48'h20_0000, RATE_LINES, lines);
    for (int i = 0; i < RATE_LINES; i++) begin
      axi_write tr;
      tr = make_write(OUT_LOCAL + 48'h20_0000 + 48'(64 * i), 4, 3'd4, 4'b0001);
      tr.strobes[i % 4][(5 * i) % 16] = 1'b0;
      issue_write(tr);
    end
    wait_writes(4000, "partial-line stream at a round trip of 89");
    wait_remote(2000, "partial-line stream at a round trip of 89");
    partial_rate = line_rate(log_start, lines, RATE_LINES / 4, RATE_LINES * 9 / 10);

    note($sformatf("credits: at a round trip of 89, full lines leave every %0.3f cycles, %0.3f beside writes in (in %0.3f), partial lines every %0.3f",
                   full_rate, both_rate, in_rate, partial_rate));
    if (full_rate > 5.0) begin
      error($sformatf("full-line writes leave every %0.3f cycles at a lane round trip of 89 with the peer freeing after 20, expected 5.00",
                      full_rate));
    end
    if (both_rate > 5.0 || in_rate > 5.0) begin
      error($sformatf("full-line writes beside writes in leave every %0.3f cycles and arrive every %0.3f at a lane round trip of 89, expected 5.00",
                      both_rate, in_rate));
    end
    if (partial_rate > 6.0) begin
      error($sformatf("partial lines that drain at their last beat leave every %0.3f cycles at a lane round trip of 89, expected 6.00",
                      partial_rate));
    end
    peer.free_delay = -1;
  endtask

  // The peer keeps its 64 tags busy with one-line reads that m_axi answers at
  // once, so a completion is always ready. Our writes and an event must still
  // reach the peer within a bound, and completions must keep flowing.
  localparam int SHARE_WRITES = 100;
  localparam int SHARE_LIMIT = 3000;
  localparam int COMPLETION_GAP_LIMIT = 250;

  bit peer_reads_running;
  bit peer_reads_stopped;
  int peer_read_handles [$];

  task automatic requests_beside_completions();
    longint start;
    longint finish;
    longint previous;
    longint longest_gap;
    int log_start;
    int events_before;
    int completions_start;
    int completions;
    int lines_done;
    int reads_issued;

    note("credits: our requests while the peer reads at its full tag rate");
    wait_writes(3000, "writes before the peer's read stream");
    memory.read_latency = 1;
    peer.free_delay = 20;
    peer_reads_running = 1;
    peer_reads_stopped = 0;
    peer_read_handles.delete();
    fork
      begin
        int index;
        index = 0;
        while (peer_reads_running) begin
          int handle;
          peer_read_start(IN_REMOTE + 48'h3_0000 + 48'(64 * (index % 256)), handle);
          peer_read_handles.push_back(handle);
          index++;
        end
        peer_reads_stopped = 1;
      end
    join_none
    repeat (1000) @(posedge core_clk);

    start = cycle;
    log_start = peer.write_line.size();
    events_before = peer.event_count;
    completions_start = peer.completion_cycle.size();
    for (int i = 0; i < SHARE_WRITES / 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h28_0000 + 48'(256 * i), 16));
    end
    fork
      raise_event(6'd5, 3'd5);
    join_none

    lines_done = 0;
    while (cycle - start < SHARE_LIMIT && (lines_done < SHARE_WRITES || peer.event_count == events_before)) begin
      @(posedge core_clk);
      lines_done = peer.write_line.size() - log_start;
    end
    finish = cycle;
    completions = peer.completion_cycle.size() - completions_start;
    longest_gap = 0;
    previous = start;
    for (int i = completions_start; i < peer.completion_cycle.size(); i++) begin
      if (peer.completion_cycle[i] > finish) begin
        break;
      end
      if (peer.completion_cycle[i] - previous > longest_gap) begin
        longest_gap = peer.completion_cycle[i] - previous;
      end
      previous = peer.completion_cycle[i];
    end
    if (finish - previous > longest_gap) begin
      longest_gap = finish - previous;
    end
    peer_reads_running = 0;

    note($sformatf("credits: %0d of %0d lines and %0d of 1 event reached the peer in %0d cycles beside %0d completions, longest gap between completions %0d cycles",
                   lines_done, SHARE_WRITES, peer.event_count - events_before, finish - start, completions, longest_gap));
    if (lines_done < SHARE_WRITES || peer.event_count == events_before) begin
      error($sformatf("while the peer reads at its full tag rate, %0d of %0d writes and %0d of 1 event reached it within %0d cycles (%0d completions sent meanwhile)",
                      lines_done, SHARE_WRITES, peer.event_count - events_before, SHARE_LIMIT, completions));
    end
    if (longest_gap > COMPLETION_GAP_LIMIT) begin
      error($sformatf("completions stopped for %0d cycles while our writes went out, the bound is %0d",
                      longest_gap, COMPLETION_GAP_LIMIT));
    end

    // Every read of the peer is answered with its data
    while (!peer_reads_stopped) begin
      @(posedge core_clk);
    end
    reads_issued = peer_read_handles.size();
    foreach (peer_read_handles[i]) begin
      peer_read_finish(peer_read_handles[i], "peer read beside our requests");
    end
    note($sformatf("credits: the peer read %0d lines", reads_issued));
    wait_writes(4000, "writes beside the peer's reads");
    wait_events_out(4000, "event beside the peer's reads");
    wait_remote(3000, "writes beside the peer's reads");
    memory.read_latency = 8;
    peer.free_delay = -1;
  endtask

  // A plain round in mid-stream, and the peer's first ack after it corrupted
  // on the lanes. The DUT rebuilds its credit from the peer's snapshot and
  // that ack, so a write it replays after going up must not be counted
  // twice when a later ack stands in for the lost one. The peer then holds
  // its buffer until the DUT has used every credit, and fails a request for
  // which its buffer has no room. Writes then stream at the 90-cycle lane
  // round trip.
  task automatic plain_round_first_ack_lost();
    longint stamps [$];
    bit [LINE_ADDR_W-1:0] lines [$];
    int log_start;
    int hold_start;
    int stream_start;
    int nacks_before;
    int waited;
    real rate;

    note("credits: plain round with the first ack lost");
    peer.one_way_delay = 45;
    repeat (300) @(posedge core_clk);
    log_start = peer.write_line.size();
    for (int i = 0; i < 8; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h2_0000 + 48'(256 * i), 16));
    end
    full_lines(OUT_LOCAL + 48'h2_0000, 32, lines);
    waited = 0;
    while (peer.write_line.size() < log_start + 6 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    peer.retrain_peer();
    peer.corrupt_next_to_dut(CTL_ACK, 20);
    wait_link_up(4000, "plain round with the first ack lost");
    wait_writes(3000, "writes across the plain round");
    repeat (200) @(posedge core_clk);

    hold_start = peer.write_line.size();
    peer.credit_hold = 1;
    for (int i = 0; i < 10; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h3_0000 + 48'(256 * i), 16));
    end
    full_lines(OUT_LOCAL + 48'h3_0000, 40, lines);
    repeat (600) @(posedge core_clk);
    note($sformatf("credits: %0d write packets committed while the peer held its buffer after the round",
                   peer.write_line.size() - hold_start));
    peer.credit_hold = 0;
    wait_writes(3000, "writes held after the plain round");

    nacks_before = peer.nacks_sent;
    stream_start = peer.write_cycle.size();
    for (int i = 0; i < STREAM_LINES / 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h8_0000 + 48'(256 * i), 16));
    end
    full_lines(OUT_LOCAL + 48'h8_0000, STREAM_LINES, lines);
    wait_writes(4000, "write stream after the plain round");
    wait_remote(2000, "write stream after the plain round");
    for (int i = stream_start; i < peer.write_cycle.size(); i++) begin
      stamps.push_back(peer.write_cycle[i]);
    end
    rate = steady_rate(stamps);
    note($sformatf("credits: writes after the plain round leave every %0.2f cycles", rate));
    if (rate > 5.0) begin
      error($sformatf("after a plain round with its first ack lost, writes leave every %0.2f cycles", rate));
    end
    if (peer.nacks_sent != nacks_before) begin
      error($sformatf("the peer sent %0d nacks during the write stream", peer.nacks_sent - nacks_before));
    end
    check_written_once(log_start, lines, "plain round with the first ack lost");
  endtask

  // Read requests leaving the DUT, counted while no write data goes out
  bit count_read_requests;
  longint read_request_cycles [$];

  always @(posedge core_clk) begin
    if (count_read_requests && lnk_tx_valid == 4'hF && lnk_tx_data[3:0] == PKT_READ) begin
      read_request_cycles.push_back(cycle);
    end
  end

  // Helpers for the error and reset runs

  bit expect_no_events;

  always @(posedge core_clk) begin
    if (expect_no_events && core_rst_n && evt_irq != 0) begin
      error($sformatf("evt_irq %b raised with no inbound event sent", evt_irq));
    end
  end

  // Lines of full-line writes: every byte of each must be committed by the
  // peer exactly once. A line whose age timer runs out leaves as partial
  // writes with disjoint masks, which the interface allows, but a replayed
  // packet committed twice writes its bytes again.
  function automatic void check_written_once(input int log_start, input bit [LINE_ADDR_W-1:0] lines [$], input string what);
    int count [bit [LINE_ADDR_W-1:0]][64];
    foreach (lines[i]) begin
      count[lines[i]] = '{default: 0};
    end
    for (int i = log_start; i < peer.write_line.size(); i++) begin
      if (count.exists(peer.write_line[i])) begin
        for (int byte_index = 0; byte_index < 64; byte_index++) begin
          if (peer.write_mask[i][byte_index]) begin
            count[peer.write_line[i]][byte_index]++;
          end
        end
      end
    end
    foreach (count[line]) begin
      for (int byte_index = 0; byte_index < 64; byte_index++) begin
        if (count[line][byte_index] != 1) begin
          error($sformatf("%s: the peer committed byte %0d of line %h %0d times", what, byte_index, line,
                          count[line][byte_index]));
          break;
        end
      end
    end
  endfunction

  function automatic void full_lines(input bit [47:0] address, input int count, ref bit [LINE_ADDR_W-1:0] lines [$]);
    translation_t target;
    for (int i = 0; i < count; i++) begin
      target = model.translate_out(address + 48'(64 * i));
      lines.push_back(target.address[47:6]);
    end
  endfunction

  task automatic preload_remote_lines(input bit [47:0] local_address, input int count);
    for (int i = 0; i < count; i++) begin
      translation_t target;
      bit [511:0] data;
      target = model.translate_out(local_address + 48'(64 * i));
      data = random_line();
      peer.mem_write(target.address[47:6], data);
      model.preload_remote(target.address[47:6], data);
    end
  endtask

  task automatic wait_until_counter(ref int counter, input int target, input int limit, input string what);
    int waited;
    waited = 0;
    while (counter < target) begin
      if (waited >= limit) begin
        error($sformatf("%s: not seen within %0d cycles", what, limit));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  // A training flit and an event header, as payload
  function automatic bit [127:0] training_copy(input bit peer_seen, input bit sender_reset);
    bit [127:0] flit;
    flit = '0;
    flit[3:0] = CTL_TRAIN;
    flit[T_PEER_SEEN] = peer_seen;
    flit[T_SENDER_RESET] = sender_reset;
    flit[31:16] = ALIGN_WORD;
    flit[39:32] = 8'd128;
    flit[63:48] = ALIGN_WORD;
    flit[95:80] = ALIGN_WORD;
    flit[127:112] = ALIGN_WORD;
    flit[T_CRC16_LO +: 16] = crc16_flit(CRC16_INIT, flit);
    return flit;
  endfunction

  function automatic bit [127:0] event_copy(input bit [9:0] sequence_number, input bit [5:0] vector);
    bit [127:0] flit;
    flit = '0;
    flit[3:0] = PKT_EVENT;
    flit[H_SEQ_LO +: 10] = sequence_number;
    flit[H_EVT_VECTOR_LO +: 6] = vector;
    flit[H_EVT_LEVEL_LO +: 3] = 3'd5;
    flit[H_CRC32_LO +: 32] = crc32_flit(CRC32_INIT, flit);
    return flit;
  endfunction

  // Header and data errors in both directions, lost acks and nacks,
  // error storms that force a retrain, and payload that looks like control
  task automatic test_link_errors();
    int duplicates;
    bit [LINE_ADDR_W-1:0] lines [$];
    int log_start;
    int count_before;
    int handles [$];
    axi_read reads [$];
    bit [31:0] status_before;
    bit [31:0] status_after;
    int to_dut_kinds [6] = '{PKT_WRITE_FULL, PKT_WRITE_FULL, PKT_WRITE_PARTIAL, PKT_COMPLETION, PKT_EVENT, 0};
    int to_dut_bits [6] = '{1, 90, 70, 84, 67, 77};
    int from_dut_kinds [6] = '{PKT_WRITE_FULL, PKT_WRITE_FULL, PKT_READ, PKT_COMPLETION, PKT_COMPLETION, 0};
    int from_dut_bits [6] = '{0, 100, 110, 83, 2, 5};
    longint armed_cycle;

    start_up();
    set_default_windows();
    evt_auto_take = 1;
    preload_remote_lines(OUT_LOCAL + 48'h4_0000, 256);

    // Single header and data flit errors toward the DUT, while the DUT
    // sends writes, so that its nack may have to wait for a packet boundary
    for (int i = 0; i < 6; i++) begin
      count_before = peer.nacks_received;
      void'(write_burst(OUT_LOCAL + 48'hA_0000 + 48'(1024 * i), 32));
      peer.corrupt_next_to_dut(to_dut_kinds[i], to_dut_bits[i]);
      case (to_dut_kinds[i])
        PKT_COMPLETION: begin
          reads.push_back(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(1024 * i), 16));
          reads.push_back(read_burst(OUT_LOCAL + 48'h4_0100 + 48'(1024 * i), 16));
        end
        PKT_EVENT: begin
          peer_event(6'(i), 3'd4);
        end
        default: begin
          for (int k = 0; k < 4; k++) begin
            peer_write(IN_REMOTE + 48'h4_0000 + 48'(1024 * i + 64 * k), random_line(),
                       to_dut_kinds[i] == PKT_WRITE_PARTIAL ? 64'hFFFF_0000_FFF0_0FFF : '1);
          end
        end
      endcase
      wait_until_counter(peer.nacks_received, count_before + 1, 2000, $sformatf("nack for a flipped bit %0d of a type %0d flit", to_dut_bits[i], to_dut_kinds[i]));
      wait_reads(3000, "reads after a flipped completion");
      wait_inbound(3000, "inbound writes after a flipped flit");
      wait_writes(3000, "outbound writes beside a flipped flit");
    end
    repeat (200) @(posedge core_clk);
    if (model.pending_count() != 0) begin
      error("an inbound event sent behind a flipped header was never offered");
    end

    // Single header and data flit errors from the DUT
    for (int i = 0; i < 6; i++) begin
      count_before = peer.crc_errors_seen;
      peer.corrupt_next_from_dut(from_dut_kinds[i], from_dut_bits[i]);
      log_start = peer.write_line.size();
      lines.delete();
      case (from_dut_kinds[i])
        PKT_READ: begin
          reads.push_back(read_burst(OUT_LOCAL + 48'h4_8000 + 48'(256 * i), 8));
        end
        PKT_COMPLETION: begin
          int handle;
          peer_read_start(IN_REMOTE + 48'h4_0000 + 48'(64 * i), handle);
          peer_read_finish(handle, "peer read behind a flipped completion");
        end
        default: begin
          full_lines(OUT_LOCAL + 48'h5_0000 + 48'(1024 * i), 8, lines);
          void'(write_burst(OUT_LOCAL + 48'h5_0000 + 48'(1024 * i), 32));
        end
      endcase
      wait_until_counter(peer.crc_errors_seen, count_before + 1, 2000, $sformatf("flipped bit %0d of a type %0d flit from the DUT", from_dut_bits[i], from_dut_kinds[i]));
      wait_writes(3000, "writes after a flipped flit");
      wait_reads(3000, "reads after a flipped flit");
      wait_remote(2000, "writes after a flipped flit");
      check_written_once(log_start, lines, "flipped flit from the DUT");
    end
    counter_at_least(REG_REPLAYS, 6, "REPLAYS after flipped flits from the DUT");
    counter_at_least(REG_CRC_ERRORS, 6, "CRC_ERRORS after flipped flits toward the DUT");
    reg_write(REG_CRC_ERRORS, 0);
    reg_write(REG_REPLAYS, 0);

    // Lost acks: the DUT's acks, then the peer's, for longer than a replay time-out
    note("link errors: lost acks");
    count_before = peer.replays_done;
    for (int k = 0; k < 4; k++) begin
      peer_write(IN_REMOTE + 48'h6_0000 + 48'(64 * k), random_line());
    end
    for (int t = 0; t < 1400; t++) begin
      peer.drop_next_from_dut(CTL_ACK);
      @(posedge core_clk);
    end
    wait_inbound(2000, "inbound writes with lost acks");
    wait_until_counter(peer.replays_done, count_before + 1, 1000, "peer replay after its acks were lost");
    log_start = peer.write_line.size();
    lines.delete();
    full_lines(OUT_LOCAL + 48'h6_0000, 4, lines);
    void'(write_burst(OUT_LOCAL + 48'h6_0000, 16));
    count_before = peer.duplicates_dropped;
    for (int t = 0; t < 1400; t++) begin
      peer.drop_next_to_dut(CTL_ACK);
      @(posedge core_clk);
    end
    wait_remote(2000, "outbound writes with lost acks");
    wait_until_counter(peer.duplicates_dropped, count_before + 1, 1000, "duplicates at the peer after the DUT's replay time-out");
    check_written_once(log_start, lines, "lost acks");
    counter_at_least(REG_REPLAYS, 1, "REPLAYS after lost acks");

    // A corrupted packet whose nack is lost too, with nothing else to send:
    // the replay timer must recover it within about 1,024 cycles. The DUT's
    // replay buffer is empty first, so that its timer starts with this packet.
    note("link errors: corrupted packet and lost nack, from the DUT");
    repeat (800) @(posedge core_clk);
    log_start = peer.write_line.size();
    lines.delete();
    full_lines(OUT_LOCAL + 48'h7_0000, 1, lines);
    peer.corrupt_next_from_dut(PKT_WRITE_FULL, 95);
    peer.drop_next_to_dut(CTL_NACK);
    armed_cycle = cycle;
    void'(write_burst(OUT_LOCAL + 48'h7_0000, 4));
    wait_remote(1024 + 400, "write with a lost nack");
    if (cycle - armed_cycle > 1024 + 300) begin
      error($sformatf("a lost nack took %0d cycles to recover", cycle - armed_cycle));
    end
    note($sformatf("lost nack from the peer recovered after %0d cycles", cycle - armed_cycle));
    check_written_once(log_start, lines, "lost nack");

    note("link errors: corrupted packet and lost nack, toward the DUT");
    repeat (300) @(posedge core_clk);
    peer.corrupt_next_to_dut(PKT_WRITE_FULL, 95);
    peer.drop_next_from_dut(CTL_NACK);
    armed_cycle = cycle;
    peer_write(IN_REMOTE + 48'h7_0000, random_line());
    wait_inbound(1024 + 400, "inbound write with a lost nack");
    note($sformatf("lost nack from the DUT recovered after %0d cycles", cycle - armed_cycle));

    // Payload that copies a training flit and an event header, behind a
    // corrupted header: no retrain, no event, data intact
    note("link errors: control flits inside write payload");
    repeat (300) @(posedge core_clk);
    expect_no_events = 1;
    reg_read(REG_LINK_STATUS, status_before);
    count_before = peer.training_rounds;
    for (int k = 0; k < 2; k++) begin
      bit [511:0] data;
      bit [9:0] sequence_number;
      sequence_number = 10'(peer.packets_to_dut);
      data = {event_copy(sequence_number + 1, 6'd9), training_copy(1, 0), event_copy(sequence_number, 6'd8), training_copy(0, k[0])};
      if (k == 0) begin
        peer.corrupt_next_to_dut(PKT_WRITE_FULL, 100);
      end
      peer_write(IN_REMOTE + 48'h8_0000 + 48'(64 * k), data);
      wait_inbound(2000, "write carrying control flit copies");
    end
    log_start = peer.write_line.size();
    lines.delete();
    full_lines(OUT_LOCAL + 48'h8_0000, 4, lines);
    begin
      axi_write tr;
      tr = make_write(OUT_LOCAL + 48'h8_0000, 16);
      tr.data[0] = training_copy(0, 1);
      tr.data[1] = event_copy(10'(peer.packets_from_dut), 6'd3);
      peer.corrupt_next_from_dut(PKT_WRITE_FULL, 101);
      issue_write(tr);
    end
    wait_writes(2000, "outbound write carrying control flit copies");
    wait_remote(2000, "outbound write carrying control flit copies");
    check_written_once(log_start, lines, "control flit copies");
    repeat (300) @(posedge core_clk);
    reg_read(REG_LINK_STATUS, status_after);
    if (status_after[15:8] != status_before[15:8] || peer.training_rounds != count_before) begin
      error($sformatf("payload copies of control flits started a retrain (training count %0d to %0d, peer rounds %0d to %0d)",
                      status_before[15:8], status_after[15:8], count_before, peer.training_rounds));
    end
    if (peer.event_count != peer_events_checked || events_expected.size() != 0) begin
      error("payload copies of an event header raised an event in the peer");
    end
    expect_no_events = 0;
    counter_expect(REG_PEER_RESETS, 0, "PEER_RESETS after control flit copies");

    // Sixteen CRC errors in a row toward the DUT, with all 64 tags out and
    // inbound writes queued: retrain without reset, nothing lost or leaked
    note("link errors: error storm toward the DUT");
    repeat (300) @(posedge core_clk);
    // After a bad header the receiver skips to the next idle gap, so back-to-back
    // packets count as one error and sixteen can take a few thousand cycles
    reg_write(REG_READ_TIMEOUT, 60000);
    reg_read(REG_LINK_STATUS, status_before);
    peer.read_latency = 60;
    reads.delete();
    for (int i = 0; i < 16; i++) begin
      reads.push_back(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * i), 16));
    end
    for (int k = 0; k < 8; k++) begin
      peer_write(IN_REMOTE + 48'h9_0000 + 48'(64 * k), random_line());
    end
    repeat (40) @(posedge core_clk);
    count_before = dut_training_flits;
    peer.to_dut_storm = 1;
    wait_until_counter(dut_training_flits, count_before + 1, 8000, "retrain of the DUT after 16 CRC errors in a row");
    // The storm goes on while the DUT trains, so that it also drops bad
    // training flits, more than sixteen in a row
    repeat (600) @(posedge core_clk);
    peer.to_dut_storm = 0;
    wait_reads(6000, "64 reads across a retrain");
    wait_inbound(4000, "inbound writes across a retrain");
    reg_read(REG_LINK_STATUS, status_after);
    if (status_after[15:8] == status_before[15:8]) begin
      error("LINK_STATUS training count did not move in the storm toward the DUT");
    end
    counter_expect(REG_PEER_RESETS, 0, "PEER_RESETS after a retrain without reset");
    counter_expect(REG_LOST_PACKETS, 0, "LOST_PACKETS after a retrain without reset");
    // Every tag must be free again
    reads.delete();
    for (int i = 0; i < 16; i++) begin
      reads.push_back(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * i), 16));
    end
    wait_reads(4000, "64 reads after the retrain");

    note("link errors: error storm from the DUT");
    repeat (300) @(posedge core_clk);
    count_before = peer.training_rounds;
    log_start = peer.write_line.size();
    lines.delete();
    full_lines(OUT_LOCAL + 48'h9_0000, 32, lines);
    for (int i = 0; i < 8; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h9_0000 + 48'(256 * i), 16));
    end
    for (int i = 0; i < 8; i++) begin
      int handle;
      peer_read_start(IN_REMOTE + 48'h9_0000 + 48'(64 * i), handle);
      handles.push_back(handle);
    end
    repeat (30) @(posedge core_clk);
    peer.from_dut_storm = 1;
    wait_until_counter(peer.training_rounds, count_before + 1, 8000, "retrain of the peer after 16 CRC errors in a row");
    peer.from_dut_storm = 0;
    foreach (handles[i]) begin
      peer_read_finish(handles[i], "peer read across a retrain");
    end
    wait_writes(4000, "writes across a retrain");
    wait_remote(3000, "writes across a retrain");
    check_written_once(log_start, lines, "storm from the DUT");
    counter_expect(REG_PEER_RESETS, 0, "PEER_RESETS after the peer's retrain");

    // One lane falls 14 cycles behind in mid-packet, beyond the 8 that the
    // deskew holds: the DUT retrains without a reset once the lane is back
    // within 8 cycles, and nothing is lost or written twice
    note("link errors: lane skew beyond the deskew depth");
    repeat (300) @(posedge core_clk);
    reg_read(REG_LINK_STATUS, status_before);
    count_before = dut_training_flits;
    log_start = peer.write_line.size();
    lines.delete();
    full_lines(OUT_LOCAL + 48'hB_0000, 16, lines);
    for (int i = 0; i < 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'hB_0000 + 48'(256 * i), 16));
    end
    for (int k = 0; k < 8; k++) begin
      peer_write(IN_REMOTE + 48'hB_0000 + 48'(64 * k), random_line());
    end
    repeat (20) @(posedge core_clk);
    peer.excuse();
    peer.lane_skew[2] = 14;
    wait_until_counter(dut_training_flits, count_before + 1, 2000, "retrain of the DUT after a deskew overflow");
    peer.lane_skew[2] = 5;
    wait_writes(4000, "writes across a deskew overflow");
    wait_inbound(4000, "inbound writes across a deskew overflow");
    wait_remote(3000, "writes across a deskew overflow");
    check_written_once(log_start, lines, "deskew overflow");
    reg_read(REG_LINK_STATUS, status_after);
    if (status_after[15:8] == status_before[15:8]) begin
      error("LINK_STATUS training count did not move after a deskew overflow");
    end
    counter_expect(REG_PEER_RESETS, 0, "PEER_RESETS after a deskew overflow");
    counter_expect(REG_LOST_PACKETS, 0, "LOST_PACKETS after a deskew overflow");

    // A replay after 256 full-line writes in a row, so that every entry of
    // the replay copy's table of packet sizes has held a five-flit packet
    // that the replay reader has stepped over
    note("link errors: a replay after 256 full-line writes");
    for (int i = 0; i < 64; i++) begin
      void'(write_burst(OUT_LOCAL + 48'hC_0000 + 48'(256 * i), 16));
    end
    wait_writes(4000, "256 full-line writes");
    duplicates = peer.duplicates_dropped;
    count_before = peer.crc_errors_seen;
    log_start = peer.write_line.size();
    lines.delete();
    full_lines(OUT_LOCAL + 48'hD_0000, 8, lines);
    peer.corrupt_next_from_dut(PKT_WRITE_FULL, 100);
    void'(write_burst(OUT_LOCAL + 48'hD_0000, 32));
    wait_until_counter(peer.crc_errors_seen, count_before + 1, 2000, "flipped header after 256 full-line writes");
    wait_writes(3000, "writes replayed after 256 full-line writes");
    wait_remote(2000, "writes replayed after 256 full-line writes");
    check_written_once(log_start, lines, "replay after 256 full-line writes");

    // The nack acknowledges every packet before it, so the replay starts at
    // the nacked packet and brings the peer nothing it has already taken
    if (peer.duplicates_dropped != duplicates) begin
      error($sformatf("the replay after 256 full-line writes brought the peer %0d packets it already had",
                      peer.duplicates_dropped - duplicates));
    end
    nacks_without_replay();
    finish_checks("link errors");
  endtask

  // Nacks that name our next sequence with nothing unacknowledged start no
  // replay, so REPLAYS stays at zero. The peer answers a corrupted ack flit of
  // ours with such a nack too. A nack after a corrupted packet still counts.
  task automatic nacks_without_replay();
    bit [LINE_ADDR_W-1:0] lines [$];
    int packets_before;
    int duplicates_before;
    int count_before;
    int log_start;

    note("link errors: nacks naming the next sequence");
    repeat (400) @(posedge core_clk);
    reg_write(REG_REPLAYS, 0);
    packets_before = peer.packets_from_dut;
    duplicates_before = peer.duplicates_dropped;
    for (int i = 0; i < 6; i++) begin
      peer.send_plain_nack();
      repeat (100) @(posedge core_clk);
    end
    if (peer.packets_from_dut != packets_before || peer.duplicates_dropped != duplicates_before) begin
      error($sformatf("nacks naming the next sequence drew %0d packets and %0d duplicates from the DUT",
                      peer.packets_from_dut - packets_before, peer.duplicates_dropped - duplicates_before));
    end
    counter_expect(REG_REPLAYS, 0, "REPLAYS after six nacks naming the next sequence");

    count_before = peer.crc_errors_seen;
    peer.corrupt_next_from_dut(CTL_ACK, 40);
    peer_write(IN_REMOTE + 48'hC_0000, random_line());
    wait_inbound(1000, "inbound write whose ack is corrupted");
    wait_until_counter(peer.crc_errors_seen, count_before + 1, 2000, "corrupted ack flit from the DUT");
    repeat (300) @(posedge core_clk);
    counter_expect(REG_REPLAYS, 0, "REPLAYS after a corrupted ack flit");
    reg_write(REG_REPLAYS, 0);

    count_before = peer.crc_errors_seen;
    log_start = peer.write_line.size();
    full_lines(OUT_LOCAL + 48'hE_0000, 1, lines);
    peer.corrupt_next_from_dut(PKT_WRITE_FULL, 100);
    void'(write_burst(OUT_LOCAL + 48'hE_0000, 4));
    wait_until_counter(peer.crc_errors_seen, count_before + 1, 2000, "corrupted write header before a counted replay");
    wait_writes(2000, "write replayed after a nack");
    wait_remote(2000, "write replayed after a nack");
    check_written_once(log_start, lines, "write replayed after a nack");
    counter_expect(REG_REPLAYS, 1, "REPLAYS after one replay");
  endtask

  // Core reset alone in mid-traffic, then accesses in the first cycle after it
  task automatic test_core_reset();
    axi_write first_write;
    axi_read first_read;
    axi_read old_read;
    axi_read reads [$];
    int handles [$];
    int rounds;
    bit [1:0] status;
    bit [31:0] data;
    bit answered;
    longint release_cycle;

    start_up();
    set_default_windows();
    evt_auto_take = 1;
    preload_remote_lines(OUT_LOCAL + 48'h4_0000, 64);

    // Traffic in every direction, with bursts in progress when the reset comes
    note("core reset: in mid-traffic");
    memory.read_latency = 200;
    axi.w_gap_percent = 50;
    for (int i = 0; i < 8; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16));
      void'(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * i), 16));
    end
    for (int i = 0; i < 8; i++) begin
      peer_write(IN_REMOTE + 48'h2_0000 + 48'(64 * i), random_line());
    end
    peer_event(6'd12, 3'd3);
    raise_event(6'd7, 3'd2);
    for (int i = 0; i < 8; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h2_0000 + 48'(256 * i), 16));
    end
    for (int i = 0; i < 4; i++) begin
      int handle;
      peer_read_start(IN_REMOTE + 48'h1_0000 + 48'(64 * i), handle);
      handles.push_back(handle);
    end
    repeat (60) @(posedge core_clk);
    rounds = peer.training_rounds;
    foreach (handles[i]) begin
      inbound_reads[handles[i]].require_error = 1;
    end

    #0.31;
    core_rst_n = 0;
    dut_core_reset_effects();
    repeat (30) @(posedge core_clk);

    // Windows are cleared by the reset, so the first accesses get DECERR
    axi.w_gap_percent = 0;
    first_write = write_burst(OUT_LOCAL + 48'h1_0000, 1);
    first_read = read_burst(OUT_LOCAL + 48'h4_0000, 1);
    #0.4;
    core_rst_n = 1;
    release_cycle = cycle;
    repeat (2) @(posedge core_clk);
    #0.1;
    if (!s_axi_awvalid || !s_axi_arvalid) begin
      error("the bench did not present AW and AR in the first cycle after the core reset");
    end
    wait_write_done(first_write, 400, "first write after the core reset");
    wait_read_done(first_read, 400, "first read after the core reset");
    if (first_write.accepted_cycle - release_cycle > 8 || first_read.accepted_cycle - release_cycle > 8) begin
      error($sformatf("first accesses after the core reset were accepted %0d and %0d cycles after it ended",
                      first_write.accepted_cycle - release_cycle, first_read.accepted_cycle - release_cycle));
    end

    // The ring keeps working: an access at once after the reset is answered once
    ring.access(0, REG_ID, 0, status, data, answered);
    if (!answered) begin
      error("ring access right after the core reset was not answered");
    end else if (status == 0 && data != ID_VALUE) begin
      error($sformatf("ID reads %h right after the core reset", data));
    end
    ring.expect_quiet(4, "ring access right after the core reset");

    foreach (handles[i]) begin
      peer_read_finish(handles[i], "peer read outstanding at the DUT's core reset");
    end
    handles.delete();
    wait_link_up(4000, "retrain after the core reset");
    if (peer.training_rounds == rounds) begin
      error("the peer saw no training round after the DUT's core reset");
    end
    wait_events_out(10, "events across the core reset");
    resync_inbound_counts();

    // Normal traffic again
    note("core reset: traffic after the retrain");
    memory.read_latency = 8;
    set_default_windows();
    for (int i = 0; i < 8; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h3_0000 + 48'(256 * i), 16));
      void'(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * i), 16));
    end
    for (int i = 0; i < 8; i++) begin
      int handle;
      peer_write(IN_REMOTE + 48'h3_0000 + 48'(64 * i), random_line());
      peer_read_start(IN_REMOTE + 48'h2_0000 + 48'(64 * i), handle);
      handles.push_back(handle);
    end
    foreach (handles[i]) begin
      peer_read_finish(handles[i], "peer read after the core reset");
    end
    handles.delete();
    finish_checks("after the core reset");

    // A slow read from before the reset must never answer a new read
    note("core reset: stale completion after the retrain");
    peer.read_latency = 500;
    old_read = read_burst(OUT_LOCAL + 48'h4_0000, 4);
    repeat (120) @(posedge core_clk);
    core_reset(20.0);
    repeat (4) @(posedge core_clk);
    wait_link_up(4000, "retrain after the second core reset");
    resync_inbound_counts();
    set_default_windows();
    peer.read_latency = 4;
    for (int i = 0; i < 8; i++) begin
      reads.push_back(read_burst(OUT_LOCAL + 48'h4_0400 + 48'(64 * i), 4));
    end
    repeat (700) @(posedge core_clk);
    for (int i = 0; i < 8; i++) begin
      reads.push_back(read_burst(OUT_LOCAL + 48'h4_0800 + 48'(64 * i), 4));
    end
    wait_reads(2000, "reads after a core reset with a slow read outstanding");
    if (!old_read.abandoned) begin
      error("the read outstanding at the core reset was not abandoned by the bench");
    end

    // A core reset shorter than a ring clock period, and one of a few cycles
    note("core reset: short pulses");
    core_reset(0.4);
    repeat (4) @(posedge core_clk);
    wait_link_up(4000, "retrain after a 0.4 ns core reset");
    resync_inbound_counts();
    core_reset(3.0);
    repeat (4) @(posedge core_clk);
    wait_link_up(4000, "retrain after a 3 ns core reset");
    resync_inbound_counts();
    set_default_windows();
    for (int i = 0; i < 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h5_0000 + 48'(256 * i), 16));
      peer_write(IN_REMOTE + 48'h5_0000 + 48'(64 * i), random_line());
    end
    wait_writes(2000, "writes after short core resets");
    wait_inbound(2000, "inbound writes after short core resets");

    // In test mode the reset pins bypass the synchronizers: the bridge runs
    // while the pins are high, and a core reset still resets the core domain
    note("core reset: test mode");
    test_mode = 1;
    repeat (4) @(posedge core_clk);
    reg_expect(REG_ID, ID_VALUE, "ID in test mode");
    for (int i = 0; i < 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h6_0000 + 48'(256 * i), 16));
      void'(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * i), 16));
      peer_write(IN_REMOTE + 48'h6_0000 + 48'(64 * i), random_line());
    end
    wait_writes(2000, "writes in test mode");
    wait_reads(2000, "reads in test mode");
    wait_inbound(2000, "inbound writes in test mode");
    rounds = peer.training_rounds;
    core_reset(5.0);
    repeat (4) @(posedge core_clk);
    wait_link_up(4000, "retrain after a core reset in test mode");
    if (peer.training_rounds == rounds) begin
      error("the peer saw no training round after a core reset in test mode");
    end
    resync_inbound_counts();
    set_default_windows();
    for (int i = 0; i < 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h7_0000 + 48'(256 * i), 16));
      peer_write(IN_REMOTE + 48'h7_0000 + 48'(64 * i), random_line());
    end
    wait_writes(2000, "writes after a core reset in test mode");
    wait_inbound(2000, "inbound writes after a core reset in test mode");
    test_mode = 0;
    finish_checks("core reset");
  endtask

  // Peer resets: reads on both sides, a full receive buffer, then full rate
  task automatic test_peer_reset();
    axi_read late;
    axi_write flushed;
    bit [511:0] stale_data [$];
    bit [LINE_ADDR_W-1:0] stale_lines [$];
    axi_read reads [$];
    int handle;
    int handles [$];
    int packets_before;
    longint reads_before;
    longint stamps [$];
    int in_start;
    int stalled;
    int last_count;
    real rate;

    start_up();
    set_default_windows();
    preload_remote_lines(OUT_LOCAL + 48'h4_0000, 64);

    // The DUT's reads outstanding at a peer reset fail with SLVERR
    note("peer reset: reads outstanding on both sides");
    peer.read_latency = 400;
    for (int i = 0; i < 4; i++) begin
      reads.push_back(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * i), 16));
    end
    memory.read_latency = 300;
    peer.auto_ack = 0;
    peer_read_start(IN_REMOTE + 48'h1_0000, handle);
    repeat (100) @(posedge core_clk);
    reads_before = memory.reads_responded;
    packets_before = peer.packets_from_dut;
    reset_peer();
    peer.auto_ack = 1;
    wait_link_up(4000, "retrain after the peer reset");
    peer.read_latency = 4;

    // The read requests went unacknowledged, as the peer sent no ack flit, so
    // they count as lost, and the counter clears when written
    counter_at_least(REG_LOST_PACKETS, 1, "LOST_PACKETS after a peer reset with reads unacknowledged");
    reg_write(REG_LOST_PACKETS, 0);
    counter_expect(REG_LOST_PACKETS, 0, "LOST_PACKETS after it was written");
    wait_reads(2000, "reads outstanding at the peer reset");
    foreach (reads[i]) begin
      if (reads[i].error_beats != 16) begin
        error($sformatf("read burst at %h outstanding at the peer reset got %0d SLVERR beats of 16",
                        reads[i].address, reads[i].error_beats));
      end
    end

    // The read the peer sent before its reset gets no completion
    while (memory.reads_responded == reads_before) begin
      @(posedge core_clk);
    end
    memory.read_latency = 8;
    repeat (300) @(posedge core_clk);
    if (peer.packets_from_dut != packets_before) begin
      error($sformatf("the DUT sent %0d packets after the peer reset with nothing asked of it",
                      peer.packets_from_dut - packets_before));
    end
    peer_read_start(IN_REMOTE + 48'h1_0040, handle);
    peer_read_finish(handle, "peer read after its reset");
    counter_expect(REG_PEER_RESETS, 1, "PEER_RESETS");
    reg_write(REG_PEER_RESETS, 0);
    counter_expect(REG_PEER_RESETS, 0, "PEER_RESETS after it was written");
    resync_inbound_counts();

    // A flush and a timed-out read still waiting for the peer at its reset:
    // the write's B is SLVERR, and the read's tag comes back to the free list
    note("peer reset: a flush and a timed-out read waiting for the peer");
    reg_write(REG_READ_TIMEOUT, 200);
    peer.read_latency = 3000;
    peer.write_latency = 800;
    late = read_burst(OUT_LOCAL + 48'h4_0000, 4);
    late.allow_error = 1;
    flushed = write_burst(OUT_LOCAL + 48'h7_0000, 4, 3'd4, 4'b0010);

    // 63 more non-bufferable writes, so that nearly every tag waits for a
    // flush and the peer reset releases them all at once
    for (int i = 1; i < 64; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h7_0000 + 48'(64 * i), 4, 3'd4, 4'b0010));
    end
    wait_read_done(late, 1000, "read that times out before a peer reset");
    if (late.error_beats != 4) begin
      error($sformatf("a read with no answer in READ_TIMEOUT got %0d SLVERR beats of 4", late.error_beats));
    end
    repeat (50) @(posedge core_clk);
    if (flushed.done) begin
      error("a non-bufferable write got its B before the peer answered its flush");
    end
    reset_peer();
    wait_write_done(flushed, 3000, "non-bufferable write across a peer reset");
    if (flushed.resp != RESP_SLVERR) begin
      error($sformatf("a non-bufferable write whose flush was lost at a peer reset got BRESP %0d, expected SLVERR",
                      flushed.resp));
    end
    wait_link_up(4000, "retrain after a peer reset with a flush outstanding");
    peer.write_latency = 0;
    wait_writes(4000, "non-bufferable writes across a peer reset");
    reg_write(REG_READ_TIMEOUT, 4095);
    counter_expect(REG_READ_TIMEOUTS, 1, "READ_TIMEOUTS");
    peer.read_latency = 300;
    count_read_requests = 1;
    read_request_cycles.delete();
    for (int i = 0; i < 16; i++) begin
      void'(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * (i % 4)), 16));
    end
    repeat (150) @(posedge core_clk);
    if (read_request_cycles.size() != 64) begin
      error($sformatf("%0d tags free after a peer reset took back a timed-out tag, expected 64",
                      read_request_cycles.size()));
    end
    count_read_requests = 0;
    wait_reads(3000, "64 reads after the peer reset");
    peer.read_latency = 4;
    resync_inbound_counts();

    // Requests from the peer still in the receive buffer at its reset: the
    // writes and the event are carried out, the reads are still issued on
    // m_axi, and nothing is answered. The requests sent after the reset,
    // right behind them in the buffer, are answered as usual.
    note("peer reset: requests still in the receive buffer");
    memory.stall_writes = 1;
    stale_data.delete();
    stale_lines.delete();
    for (int i = 0; i < 3; i++) begin
      bit [511:0] data;
      translation_t local_target;
      data = random_line();
      local_target = model.translate_in(LINE_ADDR_W'((IN_REMOTE + 48'h5_0000 + 48'(64 * i)) >> 6));
      stale_data.push_back(data);
      stale_lines.push_back(local_target.address[47:6]);
      peer_write(IN_REMOTE + 48'h5_0000 + 48'(64 * i), data);
      if (i == 1) begin
        peer_read_start(IN_REMOTE + 48'h5_0400, handle);
        peer_read_start(IN_REMOTE + 48'h5_0440, handle);
        peer_read_start(48'h0000_7700_0000, handle);
        peer.send_flush_nb(handle);
        peer_event(6'd44, 3'd6);
      end
    end
    peer_read_start(IN_REMOTE + 48'h5_0480, handle);
    wait_peer_idle(1000, "requests committed before the peer reset");
    reads_before = memory.reads_accepted;
    reset_peer();
    wait_link_up(4000, "retrain with requests in the receive buffer");
    packets_before = peer.packets_from_dut;
    memory.stall_writes = 0;
    for (int i = 0; i < 3; i++) begin
      wait_local_line(stale_lines[i], stale_data[i], 1000, "write in the receive buffer at a peer reset");
    end
    repeat (300) @(posedge core_clk);
    if (memory.reads_accepted - reads_before != 3) begin
      error($sformatf("%0d reads issued on m_axi for the 3 reads that hit a window in the receive buffer at a peer reset",
                      memory.reads_accepted - reads_before));
    end
    if (peer.packets_from_dut != packets_before) begin
      error($sformatf("the DUT sent %0d packets for requests taken before the peer reset",
                      peer.packets_from_dut - packets_before));
    end
    take_events_in_order("event in the receive buffer at a peer reset");
    expected_inbound.delete();
    resync_inbound_counts();
    for (int i = 0; i < 4; i++) begin
      peer_read_start(IN_REMOTE + 48'h5_0400 + 48'(64 * i), handle);
      handles.push_back(handle);
    end
    begin
      bit answered;
      bit all_answered;
      all_answered = 1;
      foreach (handles[i]) begin
        wait_peer_answer(handles[i], 1000, "read sent after the peer reset", answered);
        if (answered) begin
          peer_read_finish(handles[i], "read sent after the peer reset");
        end
        all_answered &= answered;
      end
      if (all_answered) begin
        peer_flush("flush sent after the peer reset");
      end
    end
    handles.delete();

    // A peer reset with the DUT's receive buffer full, then full write rate
    note("peer reset: receive buffer full");
    memory.stall_writes = 1;
    for (int i = 0; i < 40; i++) begin
      peer_write(IN_REMOTE + 48'h2_0000 + 48'(64 * i), random_line());
    end
    stalled = 0;
    last_count = 0;
    while (stalled < 100) begin
      @(posedge core_clk);
      if (peer.packets_to_dut == last_count) begin
        stalled++;
      end else begin
        stalled = 0;
        last_count = peer.packets_to_dut;
      end
    end
    reset_peer();
    memory.stall_writes = 0;
    wait_link_up(4000, "retrain with a full receive buffer");
    repeat (600) @(posedge core_clk);
    foreach (expected_inbound[i]) begin
      expected_inbound[i].optional = 0;
    end
    expected_inbound.delete();
    resync_inbound_counts();
    in_start = inbound_write_cycles.size();
    for (int i = 0; i < 96; i++) begin
      peer_write(IN_REMOTE + 48'h3_0000 + 48'(64 * i), random_line());
    end
    wait_inbound(3000, "writes after the peer reset");
    for (int i = in_start; i < inbound_write_cycles.size(); i++) begin
      stamps.push_back(inbound_write_cycles[i]);
    end
    rate = steady_rate(stamps);
    note($sformatf("peer reset: writes after it arrive every %0.2f cycles", rate));
    if (rate > 5.0) begin
      error($sformatf("after a peer reset with a full receive buffer, writes arrive every %0.2f cycles (credits lost)", rate));
    end

    // A peer reset in the middle of a packet leaves an idle cycle inside it:
    // the DUT drops the packet and counts one CRC error
    note("peer reset: in the middle of a packet");
    reg_write(REG_CRC_ERRORS, 0);
    for (int i = 0; i < 12; i++) begin
      peer_write(IN_REMOTE + 48'h8_0000 + 48'(64 * i), random_line());
    end
    stalled = 0;
    while (!peer.mid_packet() && stalled < 2000) begin
      @(posedge core_clk);
      stalled++;
    end
    if (!peer.mid_packet()) begin
      error("the peer never started a write packet");
    end
    reset_peer();
    wait_link_up(4000, "retrain after a peer reset in mid-packet");
    counter_expect(REG_CRC_ERRORS, 1, "CRC_ERRORS after a peer reset in mid-packet");
    repeat (600) @(posedge core_clk);
    expected_inbound.delete();
    resync_inbound_counts();

    two_peer_resets_in_bring_up();

    // Outbound traffic is whole again
    for (int i = 0; i < 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h6_0000 + 48'(256 * i), 16));
      void'(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * i), 16));
    end
    finish_checks("peer reset");

    queued_reads_at_peer_reset();
    stale_tag_after_peer_reset();
    queued_flushes_at_peer_reset();
    parked_read_at_peer_reset();
    reads_while_peer_reset_round();
    finish_checks("peer reset, queued requests");
    inbound_write_errors();
    finish_checks("peer reset, inbound write errors");
  endtask

  // Inbound writes whose B on m_axi is SLVERR. The next flush answers SLVERR
  // and the one after it OKAY. Writes that are on m_axi at a peer reset and
  // get their SLVERR B only after the DUT is up again do not count: the next
  // flush answers OKAY.
  task automatic inbound_write_errors();
    bit [LINE_ADDR_W-1:0] bad [$];
    bit [511:0] kept [$];
    longint responded;
    longint written;
    int latency;
    int waited;

    note("peer reset: inbound writes with m_axi errors");
    for (int i = 0; i < 4; i++) begin
      translation_t local_target;
      bit [47:0] address;
      address = IN_REMOTE + 48'hB_0000 + 48'(64 * i);
      local_target = model.translate_in(address[47:6]);
      bad.push_back(local_target.address[47:6]);
      kept.push_back(memory.line_data(local_target.address[47:6]));
      memory.bad_line[local_target.address[47:6]] = 1;
    end
    peer_write(IN_REMOTE + 48'hB_0100, random_line());
    peer_write(IN_REMOTE + 48'hB_0000, random_line());
    peer_write(IN_REMOTE + 48'hB_0140, random_line());
    if (!inbound_flush_error) begin
      error("the model expects no error from a write to a line that m_axi answers SLVERR");
    end
    peer_flush("flush behind an inbound write whose B is SLVERR");
    peer_write(IN_REMOTE + 48'hB_0180, random_line());
    peer_flush("flush behind writes whose B is OKAY, after a flush answered SLVERR");

    note("peer reset: SLVERR B, after the DUT is up again, of inbound writes taken before the reset");
    latency = memory.write_latency;
    memory.write_latency = 3000;
    responded = memory.writes_responded;
    written = inbound_lines_written;
    for (int i = 1; i < 4; i++) begin
      peer_write(IN_REMOTE + 48'hB_0000 + 48'(64 * i), random_line());
    end
    waited = 0;
    while (inbound_lines_written < written + 3 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (inbound_lines_written < written + 3) begin
      error($sformatf("%0d of 3 inbound writes reached m_axi within 1000 cycles", inbound_lines_written - written));
    end
    reset_peer();
    wait_link_up(4000, "retrain with inbound writes waiting for their B");
    repeat (20) @(posedge core_clk);
    if (memory.writes_responded != responded) begin
      error($sformatf("%0d of the 3 SLVERR B came before the DUT was up again, so the case is not reached",
                      memory.writes_responded - responded));
    end
    waited = 0;
    while (memory.writes_responded < responded + 3 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (memory.writes_responded < responded + 3) begin
      error($sformatf("%0d of 3 inbound writes got their B within 4000 cycles of the retrain",
                      memory.writes_responded - responded));
    end
    memory.write_latency = latency;
    expected_inbound.delete();
    resync_inbound_counts();
    if (inbound_flush_error) begin
      error("the model still expects an error after a peer reset");
    end
    peer_flush("flush after a peer reset, behind the SLVERR B of writes taken before it");
    // The memory takes no data from a write that it answers SLVERR
    foreach (bad[i]) begin
      memory.bad_line.delete(bad[i]);
      model.local_mem[bad[i]] = kept[i];
      model.local_unknown[bad[i]] = '0;
    end
  endtask

  // Peer resets with requests queued for credit. The lanes take 45 cycles out
  // and 44 back. The DUT learns of the reset from the first training flit with
  // the sender-reset bit, fails every outstanding read and flush there, and
  // none of their requests reaches the link afterwards. The peer's buffer
  // size is set first and reaches the DUT in the snapshot of a reset round.
  task automatic peer_reset_with_buffer(input int flits, input int free_delay);
    peer.buffer_flits = flits;
    peer.free_delay = free_delay;
    peer.read_latency = 4;
    peer.write_latency = 0;
    set_lane_delays(44, 45);
    reset_peer();
    wait_link_up(4000, $sformatf("retrain with a peer buffer of %0d flits", flits));
    repeat (300) @(posedge core_clk);
    resync_inbound_counts();
  endtask

  // Resets the peer for 50 cycles and returns once the DUT has sent its
  // first training flit of the round, by which point it has learned of the reset
  task automatic reset_peer_until_learned(output longint learned_cycle);
    int trainings_before;
    int waited;
    trainings_before = dut_training_flits;
    peer.reset_cycles = 50;
    reset_peer();
    peer.reset_cycles = 8;
    waited = 0;
    while (dut_training_flits == trainings_before && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (dut_training_flits == trainings_before) begin
      error("the DUT sent no training flit within 2000 cycles of a peer reset");
    end
    learned_cycle = cycle;
  endtask

  // Waits for the DUT's first ack flit, which it sends as it comes up
  task automatic wait_dut_up(input int acks_before, input string what, output longint up_cycle);
    int waited;
    waited = 0;
    while (dut_ack_flits == acks_before && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (dut_ack_flits == acks_before) begin
      error($sformatf("%s: the DUT did not come up within 4000 cycles", what));
    end
    up_cycle = cycle;
  endtask

  // Case of reads queued: 20 one-line reads to a peer with an 8-flit buffer
  // that frees after 600 cycles and answers after 3,000. 8 read requests leave
  // and 12 wait for credit when the peer is reset 300 cycles later.
  task automatic queued_reads_at_peer_reset();
    axi_read reads [$];
    longint learned_cycle;
    longint up_cycle;
    int acks_before;
    int requests_before;
    int failed;
    int late;
    int first_bad;

    note("peer reset: reads queued for credit");
    peer_reset_with_buffer(8, 600);
    reg_write(REG_DROPPED_COMPLETIONS, 0);
    preload_remote_lines(OUT_LOCAL + 48'h9_0000, 20);
    peer.read_latency = 3000;
    for (int i = 0; i < 20; i++) begin
      reads.push_back(read_burst(OUT_LOCAL + 48'h9_0000 + 48'(64 * i), 4));
    end
    repeat (300) @(posedge core_clk);
    requests_before = peer.read_requests;
    reset_peer_until_learned(learned_cycle);
    peer.read_latency = 4;
    acks_before = dut_ack_flits;
    wait_dut_up(acks_before, "queued reads at a peer reset", up_cycle);
    wait_reads(2000, "reads queued at a peer reset");
    repeat (1000) @(posedge core_clk);

    failed = 0;
    late = 0;
    first_bad = -1;
    foreach (reads[i]) begin
      if (reads[i].error_beats == 4) begin
        failed++;
      end else if (first_bad < 0) begin
        first_bad = i;
      end
      if (reads[i].done && reads[i].done_cycle >= up_cycle) begin
        late++;
      end
    end
    note($sformatf("peer reset: DUT learned of the reset by cycle %0d and came up at %0d; %0d of 20 queued reads got SLVERR, %0d finished after it came up; %0d read requests reached the peer after the reset",
                   learned_cycle, up_cycle, failed, late, peer.read_requests - requests_before));
    if (failed != 20) begin
      error($sformatf("%0d of the 20 reads outstanding at a peer reset got SLVERR on every beat (read %0d at %h got %0d of 4)",
                      failed, first_bad, reads[first_bad].address, reads[first_bad].error_beats));
    end
    if (late != 0) begin
      error($sformatf("%0d reads outstanding at a peer reset finished only after the DUT came up at cycle %0d, not when it learned of the reset by cycle %0d",
                      late, up_cycle, learned_cycle));
    end
    if (peer.read_requests != requests_before) begin
      error($sformatf("%0d read requests reached the peer after its reset for reads that were outstanding at it",
                      peer.read_requests - requests_before));
    end
    counter_expect(REG_DROPPED_COMPLETIONS, 0, "DROPPED_COMPLETIONS after reads queued at a peer reset");
  endtask

  // Case of a stale request: 17 one-line reads to a peer with an 8-flit
  // buffer that frees the requests sent as the DUT comes up only after 6,000
  // cycles, so that the request of the last read, failed at the reset, would
  // wait for credit long after it. 255 reads that miss every window, each
  // waiting for its DECERR, take the tags in turn until the next one granted
  // is that read's tag, released once at the reset and three times since, so
  // that its generation has come round again. Eight one-line reads of other
  // lines must then return their own data.
  task automatic stale_tag_after_peer_reset();
    axi_read reads [$];
    axi_read miss;
    longint learned_cycle;
    longint up_cycle;
    int acks_before;
    int wrong;
    int first_wrong;
    int waited;

    note("peer reset: new reads on the tags of reads failed at the reset");
    peer_reset_with_buffer(8, 6000);
    preload_remote_lines(OUT_LOCAL + 48'hA_0000, 40);
    peer.read_latency = 3000;
    for (int i = 0; i < 17; i++) begin
      void'(read_burst(OUT_LOCAL + 48'hA_0000 + 48'(64 * i), 4));
    end
    repeat (300) @(posedge core_clk);
    reset_peer_until_learned(learned_cycle);
    peer.read_latency = 4;
    acks_before = dut_ack_flits;
    wait_dut_up(acks_before, "new reads on the tags of failed reads", up_cycle);
    wait_reads(2000, "reads outstanding at the peer reset");

    // Requests committed after the round get their credit back soon. Two
    // full-line writes ahead of the new reads keep a stale answer and the
    // new read's own answer well apart on the lanes.
    repeat (300) @(posedge core_clk);
    peer.free_delay = 20;

    for (int i = 0; i < 255; i++) begin
      miss = read_burst(48'h0000_7700_0000 + 48'(16 * i), 1);
      wait_read_done(miss, 200, "read that misses every window");
    end
    void'(write_burst(OUT_LOCAL + 48'hA_1000, 8));
    wait_writes(1000, "writes ahead of the new reads");
    for (int i = 0; i < 8; i++) begin
      axi_read tr;
      tr = read_burst(OUT_LOCAL + 48'hA_0000 + 48'(64 * (32 + i)), 4);
      tr.skip_data = 1;
      tr.allow_error = 1;
      reads.push_back(tr);
    end
    waited = 0;
    while (axi.reads_pending() > 0 && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end

    wrong = 0;
    first_wrong = -1;
    foreach (reads[i]) begin
      bit same;
      same = reads[i].done && reads[i].error_beats == 0;
      for (int beat = 0; same && beat < 4; beat++) begin
        same = reads[i].seen[beat] == reads[i].beats[beat].data;
      end
      if (!same) begin
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = i;
        end
      end
    end
    note($sformatf("peer reset: %0d of 8 reads on the tags of failed reads returned other data or failed", wrong));
    if (wrong != 0) begin
      axi_read failed_read;
      bit stale;
      failed_read = reads[first_wrong];
      stale = failed_read.seen.size() > 0
              && failed_read.seen[0] == model.remote_line(model.translate_out(OUT_LOCAL + 48'hA_0000 + 48'(64 * 16)).address[47:6])[127:0];
      error($sformatf("%0d of 8 reads issued after a peer reset did not return their own line with OKAY (read at %h: done %0b, %0d SLVERR beats, first beat %h, expected %h%s)",
                      wrong, failed_read.address, failed_read.done, failed_read.error_beats,
                      failed_read.seen.size() > 0 ? failed_read.seen[0] : 128'h0, failed_read.beats[0].data,
                      stale ? ", the data of the last read failed at the reset" : ""));
    end
  endtask

  // Case of flushes: eight single-beat non-bufferable writes to a peer with a
  // 12-flit buffer that frees after 600 cycles and answers writes after 3,000.
  // One flush leaves and the rest wait for credit when the peer is reset.
  task automatic queued_flushes_at_peer_reset();
    axi_write writes [$];
    longint learned_cycle;
    longint up_cycle;
    int acks_before;
    int flushes_before;
    int waited;
    int errors_seen;

    note("peer reset: flushes queued for credit");
    peer_reset_with_buffer(12, 600);
    peer.write_latency = 3000;
    flushes_before = peer.flush_requests;
    for (int i = 0; i < 8; i++) begin
      writes.push_back(write_burst(OUT_LOCAL + 48'hB_0000 + 48'(64 * i), 1, 3'd4, 4'b0010));
    end
    waited = 0;
    while (peer.flush_requests == flushes_before && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (50) @(posedge core_clk);
    flushes_before = peer.flush_requests;
    reset_peer_until_learned(learned_cycle);
    peer.write_latency = 0;
    acks_before = dut_ack_flits;
    wait_dut_up(acks_before, "queued flushes at a peer reset", up_cycle);
    wait_writes(2000, "non-bufferable writes at a peer reset");
    repeat (1000) @(posedge core_clk);

    errors_seen = 0;
    foreach (writes[i]) begin
      if (writes[i].done && writes[i].resp == RESP_SLVERR) begin
        errors_seen++;
      end
    end
    note($sformatf("peer reset: %0d of 8 non-bufferable writes got SLVERR, %0d flushes reached the peer after the reset",
                   errors_seen, peer.flush_requests - flushes_before));
    if (errors_seen != 8) begin
      error($sformatf("%0d of 8 non-bufferable writes waiting for their flush at a peer reset got SLVERR", errors_seen));
    end
    if (peer.flush_requests != flushes_before) begin
      error($sformatf("%0d flushes reached the peer after its reset for writes already answered SLVERR",
                      peer.flush_requests - flushes_before));
    end
  endtask

  // Case of a parked read. The peer holds our credits and keeps an answer
  // ready at all times with its own reads, so 8 of our 12 one-line reads
  // leave, the 9th waits in its staging bank for credit, and the 10th, staged
  // behind it, is taken back by the next answer and parked while answers keep
  // coming. The peer is then reset. Every one of the 12 reads must fail with
  // SLVERR, and no read request may reach the peer after its reset.
  task automatic parked_read_at_peer_reset();
    axi_read reads [$];
    longint reset_cycle;
    longint learned_cycle;
    longint up_cycle;
    int acks_before;
    int requests_before;
    int flushes_before;
    int failed;
    int first_bad;

    note("peer reset: a read parked behind answers");
    peer_reset_with_buffer(8, -1);
    reg_write(REG_DROPPED_COMPLETIONS, 0);
    preload_remote_lines(OUT_LOCAL + 48'hD_0000, 12);
    memory.read_latency = 1;
    peer.read_latency = 3000;

    peer_reads_running = 1;
    peer_reads_stopped = 0;
    peer_read_handles.delete();
    fork
      begin
        int index;
        index = 0;
        while (peer_reads_running) begin
          int handle;
          peer_read_start(IN_REMOTE + 48'h3_0000 + 48'(64 * (index % 256)), handle);
          peer_read_handles.push_back(handle);
          index++;
        end
        peer_reads_stopped = 1;
      end
    join_none
    repeat (600) @(posedge core_clk);

    peer.credit_hold = 1;
    requests_before = peer.read_requests;
    for (int i = 0; i < 12; i++) begin
      reads.push_back(read_burst(OUT_LOCAL + 48'hD_0000 + 48'(64 * i), 4));
    end
    repeat (300) @(posedge core_clk);
    if (peer.read_requests - requests_before != 8) begin
      error($sformatf("%0d of 12 read requests reached a peer that holds 8 credits, expected 8",
                      peer.read_requests - requests_before));
    end

    // The peer's reads stop only just before its reset, so that the DUT still
    // has answers queued when the reset reaches it
    peer_reads_running = 0;
    while (!peer_reads_stopped) begin
      @(posedge core_clk);
    end
    // The peer's own reads still open fail at its reset
    foreach (peer_read_handles[i]) begin
      if (peer_result_done(peer_read_handles[i])) begin
        peer_read_finish(peer_read_handles[i], "peer read before its reset");
      end
    end
    requests_before = peer.read_requests;
    flushes_before = peer.flush_requests;
    reset_cycle = cycle;
    reset_peer_until_learned(learned_cycle);
    peer.credit_hold = 0;
    peer.read_latency = 4;
    acks_before = dut_ack_flits;
    wait_dut_up(acks_before, "a read parked at a peer reset", up_cycle);
    wait_reads(2000, "reads outstanding at the peer reset");
    repeat (1000) @(posedge core_clk);

    failed = 0;
    first_bad = -1;
    foreach (reads[i]) begin
      if (reads[i].accepted_cycle >= reset_cycle) begin
        error($sformatf("read %0d of 12 was accepted only at cycle %0d, after the peer reset at %0d",
                        i, reads[i].accepted_cycle, reset_cycle));
      end
      if (reads[i].error_beats == 4) begin
        failed++;
      end else if (first_bad < 0) begin
        first_bad = i;
      end
    end
    note($sformatf("peer reset: %0d of 12 reads got SLVERR; %0d read and %0d flush requests reached the peer after its reset",
                   failed, peer.read_requests - requests_before, peer.flush_requests - flushes_before));
    if (failed != 12) begin
      error($sformatf("%0d of 12 reads outstanding at a peer reset got SLVERR on every beat (read %0d at %h got %0d of 4)",
                      failed, first_bad, reads[first_bad].address, reads[first_bad].error_beats));
    end
    if (peer.read_requests != requests_before || peer.flush_requests != flushes_before) begin
      error($sformatf("%0d read and %0d flush requests reached the peer after its reset for reads answered SLVERR at it",
                      peer.read_requests - requests_before, peer.flush_requests - flushes_before));
    end
    counter_expect(REG_DROPPED_COMPLETIONS, 0, "DROPPED_COMPLETIONS after a read parked at a peer reset");
    memory.read_latency = 8;
  endtask

  // Case of new reads: the DUT has learned of the reset from the peer's
  // round, and one-line reads from 20 cycles after its first training flit,
  // one every 40 cycles until it comes up, wait for the link and return data
  task automatic reads_while_peer_reset_round();
    axi_read reads [$];
    longint learned_cycle;
    longint up_cycle;
    int acks_before;
    int failed;
    int first_failed;
    int waited;

    note("peer reset: reads accepted after the DUT learned of the reset");
    peer_reset_with_buffer(RXBUF_FLITS, -1);
    reg_write(REG_DROPPED_COMPLETIONS, 0);
    preload_remote_lines(OUT_LOCAL + 48'hC_0000, 64);
    reset_peer_until_learned(learned_cycle);
    acks_before = dut_ack_flits;
    repeat (20) @(posedge core_clk);
    while (dut_ack_flits == acks_before && reads.size() < 64) begin
      axi_read tr;
      tr = read_burst(OUT_LOCAL + 48'hC_0000 + 48'(64 * reads.size()), 4);
      tr.allow_error = 1;
      reads.push_back(tr);
      repeat (40) @(posedge core_clk);
    end
    up_cycle = cycle;
    wait_reads(3000, "reads accepted while the peer's round ran");

    failed = 0;
    first_failed = -1;
    foreach (reads[i]) begin
      if (reads[i].error_beats != 0) begin
        failed++;
        if (first_failed < 0) begin
          first_failed = i;
        end
      end
    end
    note($sformatf("peer reset: %0d reads issued between cycle %0d and the DUT coming up at %0d, %0d got SLVERR",
                   reads.size(), learned_cycle, up_cycle, failed));
    if (failed != 0) begin
      error($sformatf("%0d of %0d reads accepted after the DUT learned of a peer reset got SLVERR (read at %h accepted at cycle %0d)",
                      failed, reads.size(), reads[first_failed].address, reads[first_failed].accepted_cycle));
    end
    counter_expect(REG_DROPPED_COMPLETIONS, 0, "DROPPED_COMPLETIONS after reads accepted in the peer's round");
    set_lane_delays(45, -1);
  endtask

  // Ack flits leaving the DUT. The first after a round is the one that goes
  // out as the DUT's side comes up.
  int dut_ack_flits;

  always @(posedge core_clk) begin
    if (lnk_tx_valid == 4'hF && lnk_tx_data[3:0] == CTL_ACK) begin
      dut_ack_flits++;
    end
  end

  // The peer is reset a second time just after its first confirming flit of
  // the round has left, so that flit reaches the DUT from a round that no
  // longer exists. The second reset lasts 60 cycles, which leaves the DUT time
  // to send a packet before the peer's new round reaches it. A read is issued
  // as soon as the DUT's side comes up. It must not go out in the dead round,
  // so LOST_PACKETS stays at zero and the peer drops nothing as a duplicate.
  // The read may get SLVERR, since the DUT learns of the second reset while
  // the read is outstanding, and a read issued once both sides are up must
  // return its data.
  task automatic two_peer_resets_in_bring_up();
    axi_read first_read;
    axi_read second_read;
    axi_write write_after;
    int duplicates_before;
    int acks_before;
    int waited;

    note("peer reset: two peer resets in bring-up");
    peer.one_way_delay = 45;
    repeat (200) @(posedge core_clk);
    reg_write(REG_LOST_PACKETS, 0);
    duplicates_before = peer.duplicates_dropped;

    reset_peer();
    waited = 0;
    while (!peer.in_round && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    while (!peer.bitset_sent && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!peer.bitset_sent) begin
      error("two peer resets in bring-up: the peer sent no confirming flit in its first round");
    end
    peer.reset_cycles = 60;
    acks_before = dut_ack_flits;
    reset_peer();
    peer.reset_cycles = 8;
    waited = 0;
    while (dut_ack_flits == acks_before && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    first_read = read_burst(OUT_LOCAL + 48'h4_0100, 4);
    first_read.allow_error = 1;

    wait_read_done(first_read, 3000, "read after two peer resets in bring-up");
    note($sformatf("peer reset: the read issued as the DUT came up got %0d SLVERR beats of 4",
                   first_read.error_beats));
    wait_link_up(4000, "after two peer resets in bring-up");
    second_read = read_burst(OUT_LOCAL + 48'h4_0140, 4);
    write_after = write_burst(OUT_LOCAL + 48'h6_4000, 4);
    wait_read_done(second_read, 2000, "second read after two peer resets in bring-up");
    wait_write_done(write_after, 2000, "write after two peer resets in bring-up");
    wait_remote(2000, "write after two peer resets in bring-up");
    counter_expect(REG_LOST_PACKETS, 0, "LOST_PACKETS after two peer resets in bring-up");
    if (peer.duplicates_dropped != duplicates_before) begin
      error($sformatf("after two peer resets in bring-up the peer dropped %0d packets of the DUT as duplicates",
                      peer.duplicates_dropped - duplicates_before));
    end
  endtask

  // The peer has nothing left to send or to have acknowledged
  task automatic wait_peer_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (peer.commands.size() > 0 || peer.host_queue.size() > 0 || peer.replay_buffer.size() > 0) begin
      if (waited >= limit) begin
        error($sformatf("%s: the peer still has requests unacknowledged after %0d cycles", what, limit));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Whether the peer's read or flush has its answer
  function automatic bit peer_result_done(input int handle);
    return peer.result_done.exists(handle) && peer.result_done[handle];
  endfunction

  // Waits for that answer; done is clear after a time-out
  task automatic wait_peer_answer(input int handle, input int limit, input string what, output bit done);
    int waited;
    waited = 0;
    done = 1;
    while (!peer_result_done(handle)) begin
      if (waited >= limit) begin
        error($sformatf("%s: no answer after %0d cycles", what, limit));
        done = 0;
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Waits until a local line holds the data that a peer write put there
  task automatic wait_local_line(input bit [LINE_ADDR_W-1:0] line, input bit [511:0] data, input int limit,
                                 input string what);
    int waited;
    waited = 0;
    while (memory.line_data(line) != data) begin
      if (waited >= limit) begin
        error($sformatf("%s: local line %h never written", what, line));
        return;
      end
      @(posedge core_clk);
      waited++;
    end
  endtask

  // Waits for responses to one address over a while and returns them
  task automatic collect_responses(input bit [15:0] address, input int ring_cycles, ref bit [1:0] statuses [$],
                                   ref longint arrivals [$]);
    repeat (ring_cycles) begin
      int index;
      @(posedge ring_clk);
      index = ring.find_response(address);
      while (index >= 0) begin
        statuses.push_back(ring.received[index].header[25:24]);
        arrivals.push_back(ring.received[index].ring_cycle);
        ring.received.delete(index);
        index = ring.find_response(address);
      end
    end
  endtask

  // A block leaves reset three edges of its clock after its reset pin rises.
  // Returns after the falling edge that follows the first rising edge, so that
  // a ring word queued now is driven on the next falling edge and sampled on
  // the third rising edge.
  task automatic first_cycle_after_ring_reset();
    @(posedge ring_clk);
    @(negedge ring_clk);
    #1.0;
  endtask

  // Register ring: map, counters, forwarding, ring reset in mid-traffic,
  // and core and ring resets of several lengths during ring accesses
  task automatic test_ring();
    bit [31:0] data;
    bit [1:0] status;
    bit answered;
    bit [31:0] link_before;
    int rounds;
    real core_lengths [5] = '{0.4, 3.0, 7.0, 25.0, 150.0};
    real ring_lengths [3] = '{3.0, 15.0, 60.0};
    real offsets [4] = '{0.0, 8.0, 15.0, 30.0};
    int value;

    start_up();

    // Reset values and the map
    note("ring: register map");
    reg_expect(REG_COMBINE_AGE, 256, "COMBINE_AGE reset value");
    reg_expect(REG_READ_TIMEOUT, 4095, "READ_TIMEOUT reset value");
    reg_read(REG_LINK_STATUS, data);
    if (!data[0] || data[1]) begin
      error($sformatf("LINK_STATUS %h with the link up", data));
    end
    if (data[15:8] != 8'd1) begin
      error($sformatf("LINK_STATUS counts %0d training rounds after the core reset and one bring-up", data[15:8]));
    end
    reg_write(REG_COMBINE_AGE, 32'h1234);
    reg_write(REG_READ_TIMEOUT, 32'h0ABC);
    reg_expect(REG_COMBINE_AGE, 32'h1234, "COMBINE_AGE");
    reg_expect(REG_READ_TIMEOUT, 32'h0ABC, "READ_TIMEOUT");
    probe_windows();
    for (int w = 0; w < model.windows; w++) begin
      bit [15:0] base_register;
      base_register = 16'h100 + 16'(32 * w);
      reg_write(base_register, 32'hA500_0000 | 32'(w * 4099));
      reg_write(base_register + 4, 32'(w % 16));
      reg_write(base_register + 8, 32'h5A00_0000 | 32'(w * 7));
      reg_write(base_register + 12, 32'((w + 3) % 16));
      reg_write(base_register + 16, 32'hC300_0000 | 32'(w * 13));
      reg_write(base_register + 20, 32'((w + 9) % 16));
      reg_write(base_register + 24, 32'(w % 8) & 32'h6);
    end
    for (int w = 0; w < model.windows; w++) begin
      bit [15:0] base_register;
      base_register = 16'h100 + 16'(32 * w);
      reg_expect(base_register, 32'hA500_0000 | 32'(w * 4099), "OUT_BASE_LO");
      reg_expect(base_register + 4, 32'(w % 16), "OUT_BASE_HI");
      reg_expect(base_register + 8, 32'h5A00_0000 | 32'(w * 7), "OUT_MASK_LO");
      reg_expect(base_register + 12, 32'((w + 3) % 16), "OUT_MASK_HI");
      reg_expect(base_register + 16, 32'hC300_0000 | 32'(w * 13), "OUT_TRANS_LO");
      reg_expect(base_register + 20, 32'((w + 9) % 16), "OUT_TRANS_HI");
      reg_expect(base_register + 24, 32'(w % 8) & 32'h6, "OUT_CONTROL");
    end
    for (int w = 0; w < 4; w++) begin
      bit [15:0] base_register;
      base_register = 16'h300 + 16'(32 * w);
      reg_write(base_register, 32'h0F0F_0000 | 32'(w));
      reg_write(base_register + 4, 32'((w + 5) % 16));
      reg_write(base_register + 8, 32'h3C00_0000 | 32'(w * 11));
      reg_write(base_register + 12, 32'((w + 7) % 16));
      reg_write(base_register + 16, 32'h00F0_F000 | 32'(w));
      reg_write(base_register + 20, 32'((w + 12) % 16));
      reg_write(base_register + 24, 32'h7);
    end
    for (int w = 0; w < 4; w++) begin
      bit [15:0] base_register;
      base_register = 16'h300 + 16'(32 * w);
      reg_expect(base_register, 32'h0F0F_0000 | 32'(w), "IN_BASE_LO");
      reg_expect(base_register + 4, 32'((w + 5) % 16), "IN_BASE_HI");
      reg_expect(base_register + 8, 32'h3C00_0000 | 32'(w * 11), "IN_MASK_LO");
      reg_expect(base_register + 12, 32'((w + 7) % 16), "IN_MASK_HI");
      reg_expect(base_register + 16, 32'h00F0_F000 | 32'(w), "IN_TRANS_LO");
      reg_expect(base_register + 20, 32'((w + 12) % 16), "IN_TRANS_HI");
      reg_expect(base_register + 24, 32'h1, "IN_CONTROL");
    end
    foreach (model.outbound[w]) begin
      model.outbound[w] = '{default: 0};
    end
    foreach (model.inbound[w]) begin
      model.inbound[w] = '{default: 0};
    end
    for (int w = 0; w < model.windows; w++) begin
      reg_write(16'h118 + 16'(32 * w), 0);
    end
    for (int w = 0; w < 4; w++) begin
      reg_write(16'h318 + 16'(32 * w), 0);
    end
    reg_write(16'h040, 32'hFFFF_FFFF);
    reg_expect(16'h040, 0, "unused address 040");
    reg_write(16'h100 + 16'(32 * model.windows), 32'hFFFF_FFFF);
    reg_expect(16'h100 + 16'(32 * model.windows), 0, "an outbound window past the last");
    reg_write(16'h2FC, 32'hFFFF_FFFF);
    reg_expect(16'h2FC, 0, "unused address 2FC");
    reg_write(16'h11C, 32'hFFFF_FFFF);
    reg_expect(16'h11C, 0, "unused word 11C of outbound window 0");
    reg_expect(16'h118, 0, "OUT_CONTROL of window 0 after a write to 11C");
    reg_write(16'h37C, 32'hFFFF_FFFF);
    reg_expect(16'h37C, 0, "unused word 37C of inbound window 3");
    reg_expect(16'h378, 0, "IN_CONTROL of window 3 after a write to 37C");
    reg_write(16'h7FC, 32'hFFFF_FFFF);
    reg_expect(16'h7FC, 0, "unused address 7FC");
    reg_write(16'h800, 32'hFFFF_FFFF);
    reg_expect(16'h800, 0, "reserved address 800");
    reg_expect(16'hFFC, 0, "reserved address FFC");
    reg_expect(REG_ID, ID_VALUE, "ID after writes elsewhere");

    // Counters count and clear when written
    set_default_windows();
    raise_event(6'd1, 3'd0);
    raise_event(6'd2, 3'd0);
    raise_event(6'd3, 3'd4);
    wait_events_out(2000, "events with level 0");
    counter_expect(REG_EVENT_DROPS, 2, "EVENT_DROPS");
    reg_write(REG_EVENT_DROPS, 0);
    counter_expect(REG_EVENT_DROPS, 0, "EVENT_DROPS after a write");
    peer_write(48'h0000_7700_0000, random_line());
    peer_write(48'h0000_7700_0040, random_line(), 64'hFF);
    begin
      int handle;
      peer_read_start(48'h0000_7700_0080, handle);
      peer_read_finish(handle, "inbound read that misses");
    end
    peer_flush("flush after inbound misses");
    counter_expect(REG_INBOUND_MISSES, 3, "INBOUND_MISSES");
    reg_write(REG_INBOUND_MISSES, 0);
    counter_expect(REG_INBOUND_MISSES, 0, "INBOUND_MISSES after a write");

    // Retrain without reset through LINK_CONTROL
    note("ring: retrain through LINK_CONTROL");
    reg_read(REG_LINK_STATUS, link_before);
    rounds = peer.training_rounds;
    reg_write(REG_LINK_CONTROL, 1);
    wait_until_counter(peer.training_rounds, rounds + 1, 2000, "training round after LINK_CONTROL");
    wait_link_up(3000, "retrain through LINK_CONTROL");
    reg_read(REG_LINK_STATUS, data);
    if (data[15:8] != link_before[15:8] + 8'd1) begin
      error($sformatf("LINK_STATUS training count %0d after one retrain from %0d", data[15:8], link_before[15:8]));
    end
    counter_expect(REG_PEER_RESETS, 0, "PEER_RESETS after a retrain");
    for (int i = 0; i < 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16));
      peer_write(IN_REMOTE + 48'h1_0000 + 48'(64 * i), random_line());
    end
    wait_writes(2000, "writes after a retrain");

    // The same retrain, with the DUT's first two confirming flits lost and a
    // bad ack header from the peer, which is still training, right after the
    // DUT comes up. The DUT must keep confirming, since a header that fails
    // its check is not a packet or an ack, so the peer comes up on its third
    // confirming flit.
    note("ring: retrain with a bad header after coming up");
    reg_read(REG_LINK_STATUS, link_before);
    rounds = peer.training_rounds;
    fork
      reg_write(REG_LINK_CONTROL, 1);
      begin
        int acks_before;
        int waited;
        longint dut_up_cycle;
        waited = 0;
        while (peer.training_rounds == rounds && waited < 3000) begin
          @(posedge core_clk);
          waited++;
        end
        acks_before = dut_ack_flits;
        while (dut_ack_flits == acks_before && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        dut_up_cycle = cycle;
        peer.drop_next_from_dut(CTL_TRAIN);
        peer.send_bad_header();
        while (peer.from_drop_kind >= 0 && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        peer.drop_next_from_dut(CTL_TRAIN);
        while (!peer.is_up() && cycle < dut_up_cycle + 4000) begin
          @(posedge core_clk);
        end
        note($sformatf("ring: the peer came up %0d cycles after the DUT's first ack", cycle - dut_up_cycle));
        if (!peer.is_up() || cycle > dut_up_cycle + 150) begin
          error($sformatf("the peer came up %0d cycles after the DUT, with two confirming flits lost and a bad header",
                          cycle - dut_up_cycle));
        end
      end
    join
    wait_link_up(3000, "retrain with a bad header after coming up");

    // A DUT that took the bad header for the peer's answer stops confirming
    // and then joins the peer's next flit with the bit clear as a new round
    reg_read(REG_LINK_STATUS, data);
    if (data[15:8] != link_before[15:8] + 8'd1) begin
      error($sformatf("LINK_STATUS training count %0d after one retrain with a bad header from %0d", data[15:8],
                      link_before[15:8]));
    end
    for (int i = 0; i < 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16));
    end
    wait_writes(2000, "writes after a retrain with a bad header");

    // Forwarding: requests for later nodes leave one hop lower, responses pass as they are
    note("ring: forwarding");
    for (int hops = 1; hops < 4; hops++) begin
      bit [31:0] header;
      header = ring.make_header(4'(hops), 2'(hops % 2), 2'd0, 16'h00C);
      ring.send(header, 32'hBEEF_0000 | 32'(hops));
      repeat (6) @(posedge ring_clk);
      if (ring.received.size() != 1) begin
        error($sformatf("a request with hop count %0d came back as %0d packets", hops, ring.received.size()));
      end else if (ring.received[0].header != {4'(hops - 1), header[27:0]} || ring.received[0].data != (32'hBEEF_0000 | 32'(hops))) begin
        error($sformatf("a request with hop count %0d came back as %h %h", hops, ring.received[0].header, ring.received[0].data));
      end
      ring.received.delete();
    end
    for (int kind = 2; kind < 4; kind++) begin
      bit [31:0] header;
      header = ring.make_header(4'(kind * 3), 2'(kind), 2'(kind - 2) << 1, 16'h010);
      ring.send(header, 32'h600D_0000 | 32'(kind));
      repeat (6) @(posedge ring_clk);
      if (ring.received.size() != 1 || ring.received[0].header != header || ring.received[0].data != (32'h600D_0000 | 32'(kind))) begin
        error($sformatf("a passing response %h did not come back unchanged", header));
      end
      ring.received.delete();
    end
    reg_expect(REG_COMBINE_AGE, 32'h1234, "COMBINE_AGE after passing packets");

    // Ring reset in mid-traffic: the core is not disturbed
    note("ring: ring reset in mid-traffic");
    preload_remote_lines(OUT_LOCAL + 48'h4_0000, 32);
    for (int i = 0; i < 8; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h2_0000 + 48'(256 * i), 16));
      void'(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * (i % 8)), 16));
    end
    for (int i = 0; i < 16; i++) begin
      peer_write(IN_REMOTE + 48'h2_0000 + 48'(64 * i), random_line());
    end
    repeat (40) @(posedge core_clk);
    ring_reset(35.0);
    first_cycle_after_ring_reset();
    ring.access(0, REG_COMBINE_AGE, 0, status, data, answered);
    if (!answered || status != 0 || data != 32'h1234) begin
      error($sformatf("first ring access after a ring reset: answered %0b status %0d data %h", answered, status, data));
    end
    wait_writes(2000, "writes across a ring reset");
    wait_reads(2000, "reads across a ring reset");
    wait_inbound(2000, "inbound writes across a ring reset");

    // Core resets of several lengths while a ring write is in the crossing
    note("ring: core resets during ring accesses");
    value = 100;
    foreach (core_lengths[l]) begin
      foreach (offsets[o]) begin
        bit [1:0] statuses [$];
        longint arrivals [$];
        value++;
        ring.send(ring.make_header(0, 1, 0, REG_COMBINE_AGE), 32'(value));
        #(offsets[o]);
        core_reset(core_lengths[l]);
        collect_responses(REG_COMBINE_AGE, 60, statuses, arrivals);
        if (statuses.size() != 1) begin
          error($sformatf("ring write with a %0.1f ns core reset %0.1f ns after it got %0d responses",
                          core_lengths[l], offsets[o], statuses.size()));
        end
        ring.expect_quiet(1, "core reset during a ring write");
        reg_read(REG_COMBINE_AGE, data);
        if (data != 256 && data != 32'(value)) begin
          error($sformatf("COMBINE_AGE reads %0d after a write of %0d and a core reset", data, value));
        end
        // No stale request may be repeated by a later short reset
        reg_write(REG_COMBINE_AGE, 32'(value + 1000));
        core_reset(core_lengths[l] < 5.0 ? core_lengths[l] : 0.4);
        repeat (8) @(posedge ring_clk);
        reg_read(REG_COMBINE_AGE, data);
        if (data != 256) begin
          error($sformatf("COMBINE_AGE reads %0d after a core reset of %0.1f ns with no access in flight",
                          data, core_lengths[l] < 5.0 ? core_lengths[l] : 0.4));
        end
      end
    end

    // A read during a held core reset is answered at once with an error
    #0.31;
    core_rst_n = 0;
    dut_core_reset_effects();
    ring.access(0, REG_ID, 0, status, data, answered);
    if (!answered || status != 2) begin
      error($sformatf("ring read during a core reset: answered %0b status %0d", answered, status));
    end

    // The same with packets for later nodes right behind the read: each is
    // forwarded a cycle after it arrives, and the one error response follows them
    ring.expect_quiet(2, "before a read with packets behind it");
    ring.send_queue.push_back(ring.make_header(4'd0, 2'd0, 2'd0, REG_ID));
    ring.send_queue.push_back(32'h0);
    for (int k = 0; k < 3; k++) begin
      ring.send_queue.push_back(ring.make_header(4'd2, 2'd1, 2'd0, 16'h00C));
      ring.send_queue.push_back(32'hF00D_0000 | 32'(k));
    end
    repeat (20) @(posedge ring_clk);
    if (ring.received.size() != 4) begin
      error($sformatf("a read and three packets for later nodes in a core reset came back as %0d packets", ring.received.size()));
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (ring.received[k].header != ring.make_header(4'd1, 2'd1, 2'd0, 16'h00C)
            || ring.received[k].data != (32'hF00D_0000 | 32'(k))) begin
          error($sformatf("packet %0d for a later node came back as %h %h", k, ring.received[k].header, ring.received[k].data));
        end
      end
      if (ring.received[3].header != ring.make_header(4'd0, 2'd2, 2'd2, REG_ID) || ring.received[3].data != 0) begin
        error($sformatf("the read in a core reset was answered with %h %h after the forwarded packets",
                        ring.received[3].header, ring.received[3].data));
      end
    end
    ring.received.delete();

    // A second read behind them, sent before the first is answered, breaks
    // the ring master's rule of one outstanding request and is dropped
    ring.send_queue.push_back(ring.make_header(4'd0, 2'd0, 2'd0, REG_ID));
    ring.send_queue.push_back(32'h0);
    for (int k = 0; k < 3; k++) begin
      ring.send_queue.push_back(ring.make_header(4'd2, 2'd1, 2'd0, 16'h00C));
      ring.send_queue.push_back(32'hF00D_0000 | 32'(k));
    end
    ring.send_queue.push_back(ring.make_header(4'd0, 2'd0, 2'd0, REG_READ_TIMEOUT));
    ring.send_queue.push_back(32'h0);
    repeat (20) @(posedge ring_clk);
    if (ring.find_response(REG_ID) < 0) begin
      error("a read in a core reset with a second read behind it got no response");
    end
    if (ring.find_response(REG_READ_TIMEOUT) >= 0) begin
      error("a second read sent before the first was answered got a response; it must be dropped");
    end
    ring.received.delete();
    #0.4;
    core_rst_n = 1;

    // Ring resets of several lengths while a ring write is in the crossing
    note("ring: ring resets during ring accesses");
    foreach (ring_lengths[l]) begin
      foreach (offsets[o]) begin
        bit [1:0] statuses [$];
        longint arrivals [$];
        bit [1:0] first_statuses [$];
        longint first_arrivals [$];
        longint reset_cycle;
        value++;
        repeat (8) @(posedge ring_clk);
        reg_write(REG_COMBINE_AGE, 32'(value + 5000));
        ring.send(ring.make_header(0, 1, 0, REG_COMBINE_AGE), 32'(value));
        #(offsets[o]);
        reset_cycle = ring.ring_cycle;
        ring_reset(ring_lengths[l]);
        first_cycle_after_ring_reset();
        ring.access(0, REG_ID, 0, status, data, answered);
        if (!answered || status != 0 || data != ID_VALUE) begin
          error($sformatf("ring read in the first cycle after a %0.1f ns ring reset: answered %0b status %0d data %h",
                          ring_lengths[l], answered, status, data));
        end
        collect_responses(REG_COMBINE_AGE, 40, statuses, arrivals);
        ring.expect_quiet(1, "ring reset during a ring write");
        reg_read(REG_COMBINE_AGE, data);
        if (statuses.size() > 1) begin
          error($sformatf("ring write with a %0.1f ns ring reset got %0d responses", ring_lengths[l], statuses.size()));
        end
        if (statuses.size() == 1 && arrivals[0] > reset_cycle && statuses[0] != 2) begin
          error($sformatf("ring write cut by a %0.1f ns ring reset was answered with status %0d after it", ring_lengths[l], statuses[0]));
        end
        if (data == 32'(value) && statuses.size() == 0) begin
          error($sformatf("ring write performed across a %0.1f ns ring reset got no response", ring_lengths[l]));
        end
        if (data != 32'(value) && data != 32'(value + 5000)) begin
          error($sformatf("COMBINE_AGE reads %0d after a write of %0d and a ring reset", data, value));
        end
      end
    end

    // The core still works after all of it
    wait_link_up(4000, "link after the ring resets");
    resync_inbound_counts();
    set_default_windows();
    for (int i = 0; i < 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h3_0000 + 48'(256 * i), 16));
    end
    wait_writes(2000, "writes after the resets");
    for (int i = 0; i < 4; i++) begin
      void'(read_burst(OUT_LOCAL + 48'h3_0000 + 48'(256 * i), 16));
    end
    finish_checks("ring");
  endtask

  // The window count is a parameter of the design; windows past it read as zero
  task automatic probe_windows();
    bit [31:0] data;
    model.windows = 0;
    for (int w = 0; w < MAX_WINDOWS; w++) begin
      reg_write(16'h100 + 16'(32 * w), 32'h0000_F00D);
      reg_read(16'h100 + 16'(32 * w), data);
      reg_write(16'h100 + 16'(32 * w), 0);
      if (data != 32'h0000_F00D) begin
        break;
      end
      model.windows = w + 1;
    end
    note($sformatf("%0d outbound windows answer on the ring", model.windows));
    if (model.windows < 4) begin
      error($sformatf("only %0d outbound windows; the specification accepts 4 to 12", model.windows));
    end
  endtask

  // Bursts with AxSIZE above the 16-byte bus inside a window get SLVERR on
  // their B and on every R beat, and write nothing
  task automatic wide_burst_errors(input bit [47:0] address);
    axi_write tr;
    axi_read rd;
    for (int size = 5; size < 8; size++) begin
      tr = make_write(address + 48'(256 * (size - 5)), 2, 3'(size));
      tr.expected_resp = RESP_SLVERR;
      tr.ready_cycle = cycle;
      axi.push_write(tr);
      rd = new();
      rd.id = next_id;
      next_id = next_id + 8'd53;
      rd.address = address + 48'(256 * (size - 5));
      rd.length = 8'd2;
      rd.size = 3'(size);
      for (int beat = 0; beat < 3; beat++) begin
        read_beat_t expected;
        expected.data = '0;
        expected.lanes = '0;
        expected.resp = RESP_SLVERR;
        expected.last = beat == 2;
        expected.remote_line = '0;
        rd.beats.push_back(expected);
      end
      rd.ready_cycle = cycle;
      axi.push_read(rd);
    end
  endtask

  // Outbound windows: every swap mode, narrow and long bursts, then overlaps,
  // high address bits, a disabled window and misses; inbound windows likewise
  task automatic test_windows();
    int log_start;
    bit [31:0] data;
    bit [47:0] bases [4] = '{48'h0000_1000_0000, 48'h0000_1100_0000, 48'h0000_1200_0000, 48'h0000_1300_0000};
    bit [47:0] decode_probes [4] = '{48'h0000_1000_0100, 48'h0000_1010_0100, 48'hA005_0123_4000, 48'hA7F5_1234_5000};

    start_up();
    probe_windows();
    for (int w = 0; w < 4; w++) begin
      set_outbound(w, bases[w], MASK_16M, 48'h0000_8000_0000 + 48'(w) * 48'h100_0000, 2'(w));
      preload_remote_lines(bases[w], 24);
    end
    set_inbound(0, 48'h0000_4000_0000, MASK_16M, 48'h0000_2000_0000);
    set_inbound(1, 48'h0000_4000_0000, 36'hF_FFFF_FFF0, 48'h0000_2800_0000);
    set_inbound(2, 48'h0000_4100_0000, MASK_4K, 48'h0000_2900_0000);
    set_inbound(3, 48'h0000_4200_0000, MASK_16M, 48'h0000_2A00_0000, 0);

    // Full lines through every swap mode, then read back
    note("windows: full lines in every swap mode");
    for (int w = 0; w < 4; w++) begin
      void'(write_burst(bases[w] + 48'h100, 8));
    end
    wait_writes(2000, "full lines through each window");
    for (int w = 0; w < 4; w++) begin
      void'(read_burst(bases[w] + 48'h100, 8));
      void'(read_burst(bases[w] + 48'h200, 8));
    end
    wait_reads(2000, "reads through each window");

    // Narrow transfers of every size, aligned and not, in every swap mode
    note("windows: narrow transfers");
    for (int w = 0; w < 4; w++) begin
      for (int size = 0; size < 4; size++) begin
        bit [47:0] address;
        address = bases[w] + 48'h400 + 48'(64 * size) + 48'((3 * w + 5 * size) % 16);
        void'(write_burst(address, 1, 3'(size)));
        void'(write_burst(address + 48'h20, 8 >> (size / 2), 3'(size), 4'b0011, 2'b01, 1));
      end
    end
    wait_writes(2000, "narrow writes");
    for (int w = 0; w < 4; w++) begin
      for (int size = 0; size < 4; size++) begin
        bit [47:0] address;
        address = bases[w] + 48'h400 + 48'(64 * size) + 48'((3 * w + 5 * size) % 16);
        void'(read_burst(address, 1, 3'(size)));
        void'(read_burst(address + 48'h20, 8 >> (size / 2), 3'(size)));
      end
      void'(read_burst(bases[w] + 48'h400, 16));
    end
    wait_reads(2000, "narrow reads");

    // Bursts that cross lines, from an unaligned start, and one of 4 KiB.
    // B and R are taken on about a third of the cycles, so that responses
    // wait in the slave's skid buffers and must hold until taken.
    note("windows: bursts across lines, B and R held back");
    axi.b_ready_percent = 30;
    axi.r_ready_percent = 30;
    void'(write_burst(48'h0000_1000_2038, 16));
    void'(write_burst(48'h0000_1100_2008, 9, 3'd4, 4'b0011, 2'b01, 1));
    void'(write_burst(48'h0000_1300_2004, 20, 3'd2));
    void'(write_burst(48'h0000_1200_5000, 256));
    for (int i = 0; i < 8; i++) begin
      void'(write_burst(48'h0000_1000_3000 + 48'(64 * i), 1, 3'd3));
    end
    wait_writes(3000, "bursts across lines");
    void'(read_burst(48'h0000_1000_2030, 16));
    void'(read_burst(48'h0000_1100_2000, 12));
    void'(read_burst(48'h0000_1300_2004, 20, 3'd2));
    void'(read_burst(48'h0000_1200_5000, 256));
    wait_reads(3000, "reads across lines");
    axi.b_ready_percent = 100;
    axi.r_ready_percent = 100;

    // Decode: a small window inside a large one (the lower number wins), a
    // window on the top address bits with a split mask, and a disabled one
    note("windows: overlaps, high addresses, misses");
    set_outbound(0, 48'h0000_1000_0000, 36'hF_FFFF_FF00, 48'h0000_9000_0000, SWAP_64);
    set_outbound(1, 48'h0000_1000_0000, MASK_16M, 48'h0000_8000_0000, SWAP_NONE);
    set_outbound(2, 48'hA005_0000_0000, 36'hF_00F0_0000, 48'h5003_0000_0000, SWAP_16);
    set_outbound(3, 48'h0000_1500_0000, MASK_16M, 48'h0000_9200_0000, SWAP_NONE, 0);
    foreach (decode_probes[i]) begin
      preload_remote_lines(decode_probes[i] + 48'h100, 4);
      void'(write_burst(decode_probes[i], 8, 3'd4, 4'b0011, 2'b01, 1));
    end
    wait_writes(2000, "writes through overlapping windows");
    foreach (decode_probes[i]) begin
      void'(read_burst(decode_probes[i], 16));
    end
    wait_reads(2000, "reads through overlapping windows");
    for (int w = 4; w < model.windows; w++) begin
      bit [47:0] local_base;
      local_base = 48'h0000_2000_0000 + 48'(w) * 48'h100_0000;
      set_outbound(w, local_base, MASK_16M, 48'h0000_A000_0000 + 48'(w) * 48'h100_0000, 2'(w));
      void'(write_burst(local_base + 48'h40, 4));
      wait_writes(1000, "write through a high-numbered window");
      void'(read_burst(local_base + 48'h40, 4));
    end
    wait_reads(1000, "reads through high-numbered windows");

    log_start = peer.write_line.size();
    void'(write_burst(48'h0000_3000_0000, 4));
    void'(write_burst(48'h0000_1500_0040, 4));
    void'(write_burst(48'hB005_0000_0000, 2));
    void'(read_burst(48'h0000_3000_0000, 4));
    void'(read_burst(48'h0000_1500_0000, 8));
    void'(read_burst(48'hA006_0000_0000, 2));
    void'(write_burst(48'h0000_1000_6000, 4, 3'd4, 4'b0011, 2'b00));
    void'(write_burst(48'h0000_1000_6040, 4, 3'd4, 4'b0011, 2'b10));
    void'(read_burst(48'h0000_1000_6000, 4, 3'd4, 2'b00));
    void'(read_burst(48'h0000_1000_6040, 4, 3'd4, 2'b10));
    wide_burst_errors(48'h0000_1000_6080);
    wait_writes(1000, "misses");
    wait_reads(1000, "misses");
    repeat (400) @(posedge core_clk);
    if (peer.write_line.size() != log_start) begin
      error($sformatf("%0d lines reached the peer from writes that got DECERR or SLVERR", peer.write_line.size() - log_start));
    end

    // Inbound windows
    note("windows: inbound");
    for (int i = 0; i < 4; i++) begin
      peer_write(48'h0000_4000_0000 + 48'(64 * i), random_line());
      peer_write(48'h0000_4012_3440 + 48'(64 * i), random_line(), {$urandom, $urandom});
      peer_write(48'h0000_4100_0000 + 48'(64 * i), random_line());
      peer_write(48'h0000_4100_1000 + 48'(64 * i), random_line());
      peer_write(48'h0000_4200_0000 + 48'(64 * i), random_line());
    end
    peer_flush("flush after inbound misses");
    for (int i = 0; i < 4; i++) begin
      int handle;
      peer_read_start(48'h0000_4000_0000 + 48'(64 * i), handle);
      peer_read_finish(handle, "inbound read, window 0");
      peer_read_start(48'h0000_4100_0000 + 48'(64 * i), handle);
      peer_read_finish(handle, "inbound read, window 2");
      peer_read_start(48'h0000_4300_0000 + 48'(64 * i), handle);
      peer_read_finish(handle, "inbound read that misses");
    end
    peer_write(48'h0000_4000_0080, random_line());
    peer_flush("flush after inbound hits");
    counter_expect(REG_INBOUND_MISSES, 12, "INBOUND_MISSES");
    reg_read(16'h300 + 16'(32 * 2) + 16, data);
    if (data != 32'h0002_9000) begin
      error($sformatf("IN_TRANS_LO of window 2 reads %h", data));
    end
    finish_checks("windows");
  endtask

  // Combiner: merging, partial lines, reads and events behind pending data,
  // drain triggers, non-bufferable writes and low credits
  task automatic test_combiner();
    axi_write writes [$];
    axi_write tr;
    axi_write second;
    axi_read rd;
    int log_start;
    int count;
    longint response_cycle;
    longint arrival;
    bit [LINE_ADDR_W-1:0] line;
    translation_t target;

    start_up();
    set_default_windows();
    preload_remote_lines(OUT_LOCAL + 48'h1_0000, 64);
    reg_write(REG_COMBINE_AGE, 20000);

    // Narrow writes to one line merge into one packet; the later data wins
    note("combiner: merging");
    log_start = peer.write_line.size();
    target = model.translate_out(OUT_LOCAL + 48'h1_0000);
    line = target.address[47:6];
    for (int i = 0; i < 6; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h1_0000 + 48'(8 * i), 1, 3'd3));
    end
    void'(write_burst(OUT_LOCAL + 48'h1_0004, 2, 3'd2));
    void'(write_burst(OUT_LOCAL + 48'h1_0010, 1, 3'd4, 4'b0011, 2'b01, 1));
    wait_writes(1000, "merged writes");
    repeat (200) @(posedge core_clk);
    if (peer.write_line.size() != log_start) begin
      error("merged bufferable writes left the combiner before a drain condition");
    end
    rd = read_burst(OUT_LOCAL + 48'h1_0000, 4);
    wait_read_done(rd, 1000, "read of a pending line");
    count = 0;
    for (int i = log_start; i < peer.write_line.size(); i++) begin
      count += peer.write_line[i] == line;
    end
    if (count != 1) begin
      error($sformatf("eight writes to one line reached the peer as %0d packets, expected one merged line", count));
    end

    // Back-to-back narrow writes to one line, then a read
    note("combiner: back-to-back writes to one line");
    for (int i = 0; i < 12; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h1_0040 + 48'(4 * (i % 8)), 1, 3'd2));
    end
    wait_writes(1000, "back-to-back writes");
    void'(read_burst(OUT_LOCAL + 48'h1_0040, 4));
    wait_reads(1000, "read after back-to-back writes");

    // A write to a line while it drains opens a new entry that drains after it
    note("combiner: writes during drain");
    for (int round = 0; round < 4; round++) begin
      bit [47:0] address;
      address = OUT_LOCAL + 48'h1_0080 + 48'(64 * round);
      void'(write_burst(address, 2 + round, 3'd4, 4'b0011, 2'b01, 1));
      wait_writes(1000, "first write to a line");
      second = make_write(address + 48'(16 * (round % 2)), 2, 3'd4, 4'b0011, 2'b01, 1);
      rd = read_burst(address, 4);
      // Bytes that the second write touches may be old or new in this read
      for (int beat = 0; beat < 2; beat++) begin
        rd.beats[beat + round % 2].lanes &= ~second.strobes[beat];
      end
      issue_write(second);
    end
    for (int round = 0; round < 4; round++) begin
      void'(write_burst(OUT_LOCAL + 48'h1_0200 + 48'(64 * round), 4));
      void'(write_burst(OUT_LOCAL + 48'h1_0200 + 48'(64 * round), 1, 3'd4, 4'b0011, 2'b01, 1));
    end
    wait_writes(1000, "writes during drain");
    wait_reads(1000, "reads during drain");
    for (int round = 0; round < 4; round++) begin
      void'(read_burst(OUT_LOCAL + 48'h1_0080 + 48'(64 * round), 4));
      void'(read_burst(OUT_LOCAL + 48'h1_0200 + 48'(64 * round), 4));
    end
    wait_reads(1000, "reads after writes during drain");

    // The age timer drains a partial line
    note("combiner: age timer");
    reg_write(REG_COMBINE_AGE, 300);
    repeat (100) @(posedge core_clk);
    target = model.translate_out(OUT_LOCAL + 48'h1_0400);
    line = target.address[47:6];
    log_start = peer.write_line.size();
    tr = write_burst(OUT_LOCAL + 48'h1_0400, 1, 3'd3);
    wait_write_done(tr, 1000, "write under the age timer");
    response_cycle = cycle;
    arrival = -1;
    while (arrival < 0 && cycle - response_cycle < 1000) begin
      @(posedge core_clk);
      for (int i = log_start; i < peer.write_line.size(); i++) begin
        if (peer.write_line[i] == line) begin
          arrival = cycle;
        end
      end
    end
    if (arrival < 0 || arrival - response_cycle < 250 || arrival - response_cycle > 600) begin
      error($sformatf("a line under a 300-cycle age timer reached the peer %0d cycles after its B", arrival - response_cycle));
    end

    // A line drains for room once 28 newer lines have been opened, so 28 open
    // lines stay and still merge, and each line opened after them drains the
    // oldest one
    note("combiner: oldest lines drain for room");
    reg_write(REG_COMBINE_AGE, 20000);
    repeat (100) @(posedge core_clk);
    log_start = peer.write_line.size();
    for (int i = 0; i < 28; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h2_0000 + 48'(64 * i), 1, 3'd3));
      wait_writes(200, "filling the combiner");
    end
    void'(write_burst(OUT_LOCAL + 48'h2_0008, 1, 3'd3));
    wait_writes(200, "write into the oldest of 28 open lines");
    repeat (200) @(posedge core_clk);
    if (peer.write_line.size() != log_start) begin
      error($sformatf("%0d lines left a combiner with 28 lines open, none of which had 28 newer lines",
                      peer.write_line.size() - log_start));
    end
    for (int i = 28; i < 30; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h2_0000 + 48'(64 * i), 1, 3'd3));
      wait_writes(200, "write that opens a line past 28");
      repeat (200) @(posedge core_clk);
      target = model.translate_out(OUT_LOCAL + 48'h2_0000 + 48'(64 * (i - 28)));
      if (peer.write_line.size() != log_start + i - 27) begin
        error($sformatf("opening line %0d of a combiner drained %0d lines in all, expected %0d", i + 1,
                        peer.write_line.size() - log_start, i - 27));
      end else if (peer.write_line[log_start + i - 28] != target.address[47:6]) begin
        error($sformatf("opening line %0d of a combiner drained line %h, expected the oldest open line %h", i + 1,
                        peer.write_line[log_start + i - 28], target.address[47:6]));
      end
    end
    if (peer.write_line.size() > log_start && peer.write_mask[log_start] != 64'hFFFF) begin
      error($sformatf("the oldest line left with byte mask %h, expected both of its writes merged (0000ffff)",
                      peer.write_mask[log_start]));
    end

    // An event drains every line written before it; the peer sees the data first
    note("combiner: partial write then event");
    raise_event(6'd21, 3'd5);
    wait_events_out(1000, "event behind 28 pending lines");
    tr = write_burst(OUT_LOCAL + 48'h3_0000, 2, 3'd4, 4'b0011, 2'b01, 1);
    wait_write_done(tr, 1000, "partial write before an event");
    raise_event(6'd22, 3'd6);
    wait_events_out(1000, "event behind a partial write");

    // Writes that may not wait: not modifiable, not bufferable
    note("combiner: non-modifiable and non-bufferable writes");
    target = model.translate_out(OUT_LOCAL + 48'h3_0100);
    line = target.address[47:6];
    log_start = peer.write_line.size();
    tr = write_burst(OUT_LOCAL + 48'h3_0100, 1, 3'd3, 4'b0001);
    wait_write_done(tr, 1000, "non-modifiable write");
    repeat (300) @(posedge core_clk);
    if (peer.write_line.size() == log_start) begin
      error("a non-modifiable write waited in the combiner");
    end

    // A non-modifiable write closes the open line of its address before its
    // own data goes in, so the peer gets two packets, old line first
    note("combiner: non-modifiable write to an open line");
    target = model.translate_out(OUT_LOCAL + 48'h3_0400);
    line = target.address[47:6];
    log_start = peer.write_line.size();
    tr = write_burst(OUT_LOCAL + 48'h3_0400, 1, 3'd3);
    wait_write_done(tr, 1000, "write that opens a line");
    repeat (100) @(posedge core_clk);
    if (peer.write_line.size() != log_start) begin
      error("a bufferable partial line left the combiner with no drain condition");
    end
    tr = write_burst(OUT_LOCAL + 48'h3_0404, 1, 3'd2, 4'b0001);
    wait_write_done(tr, 1000, "non-modifiable write to an open line");
    repeat (300) @(posedge core_clk);
    count = 0;
    for (int i = log_start; i < peer.write_line.size(); i++) begin
      count += peer.write_line[i] == line;
    end
    if (count != 2) begin
      error($sformatf("a non-modifiable write into an open line reached the peer as %0d packets for that line, expected 2", count));
    end
    wait_remote(200, "non-modifiable write into an open line");

    for (int k = 0; k < 4; k++) begin
      bit [3:0] cache;
      cache = k[0] ? 4'b0010 : 4'b0000;
      tr = write_burst(OUT_LOCAL + 48'h3_0200 + 48'(128 * k), 4 + 2 * k, 3'd4, cache, 2'b01, k[1]);
      wait_write_done(tr, 2000, "non-bufferable write");
      foreach (tr.lines[i]) begin
        bit [511:0] seen;
        bit [511:0] expected;
        seen = peer.mem_read(tr.lines[i]);
        expected = model.remote_line(tr.lines[i]);
        if (seen != expected) begin
          error($sformatf("B of a non-bufferable write (AWCACHE %b) came before line %h was written in the peer", cache, tr.lines[i]));
        end
      end
    end
    target = model.translate_out(OUT_LOCAL + 48'h3_0800);
    peer.mark_bad_line(target.address[47:6]);
    model.bad_remote[target.address[47:6]] = 1;
    tr = write_burst(OUT_LOCAL + 48'h3_0800, 4, 3'd4, 4'b0010);
    wait_write_done(tr, 2000, "non-bufferable write to a bad line");
    model.forget_remote(target.address[47:6], '1);
    tr = write_burst(OUT_LOCAL + 48'h3_0840, 4, 3'd4, 4'b0000);
    wait_write_done(tr, 2000, "non-bufferable write after a bad one");
    void'(read_burst(OUT_LOCAL + 48'h3_0800, 4));
    wait_reads(1000, "read of a bad line");

    // Non-bufferable writes in a row, so that every B entry carries a remote
    // status, while reads of other lines come back
    for (int i = 0; i < 8; i++) begin
      void'(read_burst(OUT_LOCAL + 48'h1_0800 + 48'(256 * (i % 4)), 16));
    end
    for (int k = 0; k < 20; k++) begin
      if (k % 5 == 3) begin
        tr = write_burst(OUT_LOCAL + 48'h3_0800, 1 + k % 4, 3'd4, 4'b0010);
        wait_write_done(tr, 2000, "non-bufferable write to a bad line in a run");
        model.forget_remote(target.address[47:6], '1);
      end else begin
        tr = write_burst(OUT_LOCAL + 48'h3_1000 + 48'(64 * k), 1 + k % 4, 3'd4, 4'(2 * (k % 2)));
        wait_write_done(tr, 2000, "non-bufferable write in a run");
      end
    end
    for (int k = 0; k < 8; k++) begin
      void'(write_burst(OUT_LOCAL + 48'h3_2000 + 48'(64 * k), 4, 3'd4, 4'b0000));
      void'(read_burst(OUT_LOCAL + 48'h1_0800 + 48'(256 * (k % 4)), 16));
    end
    wait_writes(3000, "eight non-bufferable writes at once");

    // With the peer's credits held low, a read and an event must not pass the write before them
    note("combiner: read and event behind a write with credits held low");
    repeat (700) @(posedge core_clk);
    peer.credit_hold = 1;
    for (int i = 0; i < 6; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * i), 16));
    end
    void'(write_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * 6), 4));
    tr = write_burst(OUT_LOCAL + 48'h1_0C00, 2, 3'd4, 4'b0011, 2'b01, 1);
    wait_write_done(tr, 1000, "write before a read with credits held");
    rd = read_burst(OUT_LOCAL + 48'h1_0C00, 4);
    tr = write_burst(OUT_LOCAL + 48'h1_0D00, 1, 3'd3);
    wait_write_done(tr, 1000, "write before an event with credits held");
    raise_event(6'd30, 3'd2);
    // Non-modifiable writes that must close lines while the request queue is full
    void'(write_burst(OUT_LOCAL + 48'h1_0E00, 1, 3'd3));
    void'(write_burst(OUT_LOCAL + 48'h1_0E08, 1, 3'd3, 4'b0001));
    void'(write_burst(OUT_LOCAL + 48'h1_0E40, 4, 3'd4, 4'b0001));
    repeat (400) @(posedge core_clk);
    if (rd.done) begin
      error("a read passed the write before it while the peer held its credits");
    end
    if (events_expected.size() == 0) begin
      error("an event passed the write before it while the peer held its credits");
    end
    peer.credit_hold = 0;
    wait_read_done(rd, 2000, "read after credits came back");

    // One partial write in each of the 32 lines. The four oldest drain for
    // room as the last four are opened, and the other 28 on the age timer. A
    // line drains on its fourth tick, no earlier than 3/4 of COMBINE_AGE after
    // it was opened, and the peer commits it later still.
    note("combiner: 32 partial lines, 4 drained for room and 28 on the age timer");
    reg_write(REG_COMBINE_AGE, 1000);
    repeat (1500) @(posedge core_clk);
    log_start = peer.write_line.size();
    writes.delete();
    for (int i = 0; i < 32; i++) begin
      writes.push_back(write_burst(OUT_LOCAL + 48'h6_0000 + 48'(64 * i), 1));
    end
    wait_writes(2000, "32 partial lines");
    wait_remote(3000, "32 partial lines on the age timer");
    foreach (writes[i]) begin
      longint committed;
      committed = -1;
      target = model.translate_out(writes[i].address);
      for (int k = log_start; k < peer.write_line.size(); k++) begin
        if (peer.write_line[k] == target.address[47:6]) begin
          committed = peer.write_cycle[k];
          break;
        end
      end
      if (committed < 0) begin
        error($sformatf("partial line %h never reached the peer", target.address[47:6]));
      end else if (i < 4 && (committed < writes[i + 28].accepted_cycle || committed > writes[i + 28].accepted_cycle + 300)) begin
        error($sformatf("partial line %h, one of the four oldest, committed %0d cycles after the write that opened line %0d, expected a drain for room within 300",
                        target.address[47:6], committed - writes[i + 28].accepted_cycle, i + 29));
      end else if (i >= 4 && committed < writes[i].accepted_cycle + 750) begin
        error($sformatf("partial line %h committed %0d cycles after its write, under 3/4 of COMBINE_AGE 1000",
                        target.address[47:6], committed - writes[i].accepted_cycle));
      end
    end
    reg_write(REG_COMBINE_AGE, 20000);
    partial_line_streams();
    finish_checks("combiner");
  endtask

  // Streams of partial lines must run at one line every 6 cycles, whatever
  // drains the lines. In the first every byte of each line is written, by a
  // 4-beat burst with one strobe clear and a single-byte write of that byte,
  // with COMBINE_AGE at its reset value. In the second the bursts come alone
  // and COMBINE_AGE is 60000, so the lines drain only for room.
  localparam int PARTIAL_LINES = 320;

  task automatic partial_line_streams();
    bit [LINE_ADDR_W-1:0] lines [$];
    int log_start;
    real filled_rate;
    real room_rate;
    real age_rate;

    note("combiner: partial lines filled by a single byte, COMBINE_AGE 256");
    reg_write(REG_COMBINE_AGE, 256);
    repeat (300) @(posedge core_clk);
    log_start = peer.write_line.size();
    full_lines(OUT_LOCAL + 48'h10_0000, PARTIAL_LINES, lines);
    for (int i = 0; i < PARTIAL_LINES; i++) begin
      axi_write tr;
      bit [47:0] address;
      int beat;
      int byte_index;
      address = OUT_LOCAL + 48'h10_0000 + 48'(64 * i);
      beat = i % 4;
      byte_index = (7 * i) % 16;
      tr = make_write(address, 4);
      tr.strobes[beat][byte_index] = 1'b0;
      issue_write(tr);
      void'(write_burst(address + 48'(16 * beat + byte_index), 1, 3'd0));
    end
    wait_writes(6000, "partial lines filled by a single byte");
    wait_remote(3000, "partial lines filled by a single byte");
    filled_rate = line_rate(log_start, lines, PARTIAL_LINES / 4, PARTIAL_LINES * 9 / 10);

    note("combiner: partial lines drained for room, COMBINE_AGE 60000");
    reg_write(REG_COMBINE_AGE, 60000);
    repeat (300) @(posedge core_clk);
    log_start = peer.write_line.size();
    lines.delete();
    full_lines(OUT_LOCAL + 48'h18_0000, PARTIAL_LINES, lines);
    for (int i = 0; i < PARTIAL_LINES; i++) begin
      axi_write tr;
      tr = make_write(OUT_LOCAL + 48'h18_0000 + 48'(64 * i), 4);
      tr.strobes[i % 4][(7 * i) % 16] = 1'b0;
      issue_write(tr);
    end
    wait_writes(8000, "partial lines drained for room");
    // The last 32 lines stay until the age timer is shortened
    reg_write(REG_COMBINE_AGE, 256);
    wait_remote(3000, "partial lines drained for room");
    room_rate = line_rate(log_start, lines, 64, PARTIAL_LINES - 48);

    partial_lines_on_age(age_rate);

    note($sformatf("combiner: partial lines filled by a single byte leave every %0.3f cycles, lines drained for room every %0.3f",
                   filled_rate, room_rate));
    if (filled_rate > 6.0) begin
      error($sformatf("partial lines whose bytes are all written leave every %0.3f cycles with COMBINE_AGE 256, expected 6.00",
                      filled_rate));
    end
    if (room_rate > 6.0) begin
      error($sformatf("partial lines drained for room leave every %0.3f cycles, expected 6.00", room_rate));
    end
    reg_write(REG_COMBINE_AGE, 20000);
  endtask

  // Lines written by 4-beat bursts with one strobe clear, back to back, under
  // COMBINE_AGE 64. The age timer expires a line 48 to 64 cycles after it
  // opens, while the 28th newer line opens no earlier than 108 cycles after
  // it (four beats a line), so every line is drained by its age timer before
  // the room rule reaches it. Lines need not leave in address order, and a
  // line that expires between two beats of its burst leaves as two packets,
  // so the rate is taken over the peer's commits.
  localparam int AGE_LINES = 256;

  task automatic partial_lines_on_age(output real rate);
    axi_write bursts [$];
    longint stamps [$];
    longint committed [bit [LINE_ADDR_W-1:0]];
    translation_t target;
    int log_start;
    int early;
    int first_commit;
    int room_gap;
    int gap;

    note("combiner: partial lines drained by the age timer, COMBINE_AGE 64");
    reg_write(REG_COMBINE_AGE, 64);
    repeat (300) @(posedge core_clk);
    log_start = peer.write_line.size();
    for (int i = 0; i < AGE_LINES; i++) begin
      axi_write tr;
      tr = make_write(OUT_LOCAL + 48'h20_0000 + 48'(64 * i), 4);
      tr.strobes[i % 4][(7 * i) % 16] = 1'b0;
      issue_write(tr);
      bursts.push_back(tr);
    end
    wait_writes(8000, "partial lines drained by the age timer");
    wait_remote(3000, "partial lines drained by the age timer");

    for (int i = log_start; i < peer.write_line.size(); i++) begin
      stamps.push_back(peer.write_cycle[i]);
      if (!committed.exists(peer.write_line[i])) begin
        committed[peer.write_line[i]] = peer.write_cycle[i];
      end
    end
    rate = steady_rate(stamps);

    // No line may leave before its age timer can have expired
    early = 0;
    first_commit = 1000000;
    room_gap = 1000000;
    foreach (bursts[i]) begin
      int wait_cycles;
      if (i + 27 < AGE_LINES) begin
        gap = int'(bursts[i + 27].last_beat_cycle - bursts[i].last_beat_cycle);
        room_gap = gap < room_gap ? gap : room_gap;
      end
      target = model.translate_out(bursts[i].address);
      if (!committed.exists(target.address[47:6])) begin
        error($sformatf("partial line %h never reached the peer", target.address[47:6]));
        continue;
      end
      wait_cycles = int'(committed[target.address[47:6]] - bursts[i].accepted_cycle);
      early += wait_cycles < 48;
      first_commit = wait_cycles < first_commit ? wait_cycles : first_commit;
    end
    note($sformatf("combiner: %0d partial lines leave every %0.3f cycles, drained by the age timer and not for room: each reached the peer %0d or more cycles after its AW, and its 28th newer line came %0d or more cycles after it",
                   AGE_LINES, rate, first_commit, room_gap));
    if (early != 0) begin
      error($sformatf("%0d partial lines reached the peer within 48 cycles of their AW, before COMBINE_AGE 64 could expire them",
                      early));
    end
    if (rate > 6.0) begin
      error($sformatf("partial lines drained by the age timer leave every %0.3f cycles with COMBINE_AGE 64, expected 6.00",
                      rate));
    end
    reg_write(REG_COMBINE_AGE, 20000);
  endtask

  // Tags: a 64-line burst, all 64 tags out, time-outs with late completions
  task automatic test_reads();
    axi_read reads [$];
    axi_read late;
    axi_read rd;
    longint span;
    translation_t target;

    start_up();
    set_default_windows();
    preload_remote_lines(OUT_LOCAL + 48'h1_0000, 320);

    // One 4 KiB burst: a tag every cycle while completions come back
    note("reads: 64-line burst");
    count_read_requests = 1;
    read_request_cycles.delete();
    rd = read_burst(OUT_LOCAL + 48'h1_0000, 256);
    wait_read_done(rd, 3000, "64-line read burst");
    if (read_request_cycles.size() != 64) begin
      error($sformatf("a 64-line read burst sent %0d read requests", read_request_cycles.size()));
    end else begin
      span = read_request_cycles[63] - read_request_cycles[0];
      note($sformatf("64 read requests left over %0d cycles", span + 1));
      if (span > 70) begin
        error($sformatf("64 read requests of one burst took %0d cycles to leave; a tag is granted every cycle", span + 1));
      end
    end

    // All 64 tags out at once, more reads waiting behind them
    note("reads: 64 outstanding");
    repeat (200) @(posedge core_clk);
    peer.read_latency = 300;
    read_request_cycles.delete();
    for (int i = 0; i < 17; i++) begin
      reads.push_back(read_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16, 3'd4));
    end
    repeat (150) @(posedge core_clk);
    if (read_request_cycles.size() != 64) begin
      error($sformatf("%0d read requests left with 68 lines asked and a slow peer, expected 64 (one per tag)",
                      read_request_cycles.size()));
    end
    wait_reads(3000, "68 reads with a slow peer");
    peer.read_latency = 4;

    // Flushes take their tags from the same list and give them back another
    // way. After 64 non-bufferable writes every tag has served a flush, and
    // all 64 must still go out at once.
    note("reads: 64 outstanding after every tag has served a flush");
    for (int i = 0; i < 64; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h3_0000 + 48'(64 * i), 4, 3'd4, 4'b0010));
    end
    wait_writes(3000, "64 non-bufferable writes");
    peer.read_latency = 300;
    read_request_cycles.delete();
    for (int i = 0; i < 17; i++) begin
      void'(read_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16, 3'd4));
    end
    repeat (150) @(posedge core_clk);
    if (read_request_cycles.size() != 64) begin
      error($sformatf("%0d read requests left after 64 flushes, with 68 lines asked and a slow peer, expected 64",
                      read_request_cycles.size()));
    end
    wait_reads(3000, "68 reads after 64 flushes");
    peer.read_latency = 4;

    // Narrow reads and reads of mixed lengths, in acceptance order across IDs
    for (int i = 0; i < 16; i++) begin
      void'(read_burst(OUT_LOCAL + 48'h1_4000 + 48'(40 * i), 1 + i % 5, 3'(i % 5)));
    end
    wait_reads(2000, "mixed reads");

    // A time-out, then its late completion must be dropped and the tag reused
    note("reads: time-out with a late completion");
    reg_write(REG_READ_TIMEOUT, 300);
    peer.read_latency = 700;
    late = read_burst(OUT_LOCAL + 48'h1_0000, 4);
    late.allow_error = 1;
    wait_read_done(late, 1500, "read that times out");
    if (late.error_beats != 4) begin
      error($sformatf("a read with no answer in READ_TIMEOUT got %0d SLVERR beats of 4", late.error_beats));
    end
    if (late.done_cycle - late.accepted_cycle < 280) begin
      error($sformatf("a read timed out after %0d cycles with READ_TIMEOUT 300", late.done_cycle - late.accepted_cycle));
    end
    reg_write(REG_READ_TIMEOUT, 4095);
    peer.read_latency = 4;
    reads.delete();
    for (int i = 0; i < 18; i++) begin
      reads.push_back(read_burst(OUT_LOCAL + 48'h2_0000 + 48'(256 * i), 16));
    end
    wait_reads(4000, "reads after a time-out");
    repeat (300) @(posedge core_clk);
    counter_expect(REG_READ_TIMEOUTS, 1, "READ_TIMEOUTS");
    counter_expect(REG_DROPPED_COMPLETIONS, 1, "DROPPED_COMPLETIONS");

    // Every tag is free again
    peer.read_latency = 300;
    read_request_cycles.delete();
    for (int i = 0; i < 16; i++) begin
      void'(read_burst(OUT_LOCAL + 48'h3_0000 + 48'(256 * i), 16));
    end
    repeat (150) @(posedge core_clk);
    if (read_request_cycles.size() != 64) begin
      error($sformatf("only %0d tags were free after a time-out and its late completion", read_request_cycles.size()));
    end
    wait_reads(3000, "64 reads after a time-out");
    peer.read_latency = 4;
    count_read_requests = 0;

    // A line the peer refuses comes back as SLVERR
    target = model.translate_out(OUT_LOCAL + 48'h4_0000);
    peer.mark_bad_line(target.address[47:6]);
    model.bad_remote[target.address[47:6]] = 1;
    void'(read_burst(OUT_LOCAL + 48'h4_0000, 8));
    void'(read_burst(OUT_LOCAL + 48'h4_0000, 2, 3'd3));
    wait_reads(1000, "reads of a bad line");

    // Inbound reads with m_axi errors, enough at once to pass through every read entry
    note("reads: inbound reads with m_axi errors");
    begin
      int handles [$];
      int latency;
      latency = memory.read_latency;
      memory.read_latency = 100;
      for (int i = 0; i < 40; i++) begin
        bit [47:0] address;
        translation_t local_target;
        int handle;
        address = IN_REMOTE + 48'h6_0000 + 48'(64 * i);
        local_target = model.translate_in(address[47:6]);
        // The first error beat sets the status, and the later beats differ from it
        if (i % 8 == 0) begin
          memory.bad_line[local_target.address[47:6]] = 1;
        end else if (i % 4 != 3) begin
          bit [7:0] responses;
          bit [1:0] first;
          int first_beat;
          first = 2'(RESP_SLVERR + i % 2);
          first_beat = (i / 2) % 3;
          responses = '0;
          responses[2*first_beat +: 2] = first;
          for (int beat = first_beat + 1; beat < 3; beat++) begin
            responses[2*beat +: 2] = first ^ 2'b01;
          end
          responses[7:6] = (i % 5 < 2) ? RESP_OKAY : (first ^ 2'b01);
          memory.beat_resp[local_target.address[47:6]] = responses;
        end
        peer_read_start(address, handle);
        handles.push_back(handle);
        if (i % 20 == 19) begin
          foreach (handles[k]) begin
            peer_read_finish(handles[k], "inbound read with an m_axi error");
          end
          handles.delete();
        end
      end
      memory.read_latency = latency;
    end

    // Inbound writes whose B come back out of order, with reads and a flush behind them
    note("reads: inbound writes with B out of order");
    memory.b_out_of_order = 1;
    for (int round = 0; round < 4; round++) begin
      int handles [$];
      memory.write_latency = 30 + 60 * round;
      for (int i = 0; i < 24; i++) begin
        peer_write(IN_REMOTE + 48'h7_0000 + 48'(64 * ((i * 7 + round) % 32)), random_line());
        if (i % 6 == 5) begin
          int handle;
          peer_read_start(IN_REMOTE + 48'h7_0000 + 48'(64 * ((i * 7 + round) % 32)), handle);
          handles.push_back(handle);
        end
      end
      peer_flush("flush behind writes with B out of order");
      foreach (handles[k]) begin
        peer_read_finish(handles[k], "inbound read behind writes with B out of order");
      end
    end
    wait_inbound(3000, "inbound writes with B out of order");
    memory.b_out_of_order = 0;
    memory.write_latency = 2;

    // A completion that the peer sends twice: the copy finds its tag idle,
    // so it is committed, dropped and counted, and no later read sees it
    note("reads: a completion sent twice");
    reg_write(REG_DROPPED_COMPLETIONS, 0);
    peer.completion_copies = 1;
    rd = read_burst(OUT_LOCAL + 48'h1_0000, 4);
    wait_read_done(rd, 1000, "read whose completion is sent twice");
    repeat (300) @(posedge core_clk);
    if (peer.completion_copies != 0) begin
      error("the peer never sent the copy of a completion");
    end
    counter_expect(REG_DROPPED_COMPLETIONS, 1, "DROPPED_COMPLETIONS after a completion sent twice");
    for (int i = 0; i < 8; i++) begin
      void'(read_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16));
    end
    wait_reads(2000, "reads after a completion sent twice");

    // A stale answer ahead of the real one, carrying the generation of its
    // tag two uses before, is dropped and counted. Every tag is used twice
    // here, each after at least two earlier uses.
    note("reads: answers with the generation of two uses before");
    reg_write(REG_DROPPED_COMPLETIONS, 0);
    peer.stale_generation_answers = 128;
    for (int i = 0; i < 32; i++) begin
      void'(read_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * (i % 16)), 16));
    end
    wait_reads(3000, "reads behind stale answers");
    repeat (100) @(posedge core_clk);
    if (peer.stale_generation_sent != 128) begin
      error($sformatf("the peer sent %0d answers with an old generation, expected 128", peer.stale_generation_sent));
    end
    counter_expect(REG_DROPPED_COMPLETIONS, peer.stale_generation_sent, "DROPPED_COMPLETIONS after stale answers");
    peer.stale_generation_answers = 0;

    // Inbound reads come back on m_axi faster than completions leave, so
    // that answers queue up in the completion queue
    note("reads: 48 inbound reads at once");
    begin
      int handles [$];
      for (int i = 0; i < 48; i++) begin
        int handle;
        peer_read_start(IN_REMOTE + 48'h5_0000 + 48'(64 * i), handle);
        handles.push_back(handle);
      end
      foreach (handles[k]) begin
        peer_read_finish(handles[k], "one of 48 inbound reads at once");
      end
    end

    // A memory that raises its ready signals only once it sees valid, as
    // AXI allows
    note("reads: inbound reads and writes to a memory whose ready waits for valid");
    memory.ready_waits_for_valid = 1;
    begin
      int handles [$];
      for (int i = 0; i < 8; i++) begin
        int handle;
        peer_write(IN_REMOTE + 48'h9_0000 + 48'(64 * i), random_line());
        peer_read_start(IN_REMOTE + 48'h9_0400 + 48'(64 * i), handle);
        handles.push_back(handle);
      end
      foreach (handles[k]) begin
        peer_read_finish(handles[k], "inbound read from a memory whose ready waits for valid");
      end
      wait_inbound(2000, "inbound writes to a memory whose ready waits for valid");
    end
    memory.ready_waits_for_valid = 0;

    // Sixteen slow inbound reads hold every read entry, each with two
    // different error responses after an OKAY beat. The first error response
    // is the status, whichever entry the read holds.
    note("reads: 16 inbound reads with errors outstanding at once");
    begin
      int handles [$];
      int latency;
      latency = memory.read_latency;
      memory.read_latency = 200;
      for (int i = 0; i < 16; i++) begin
        bit [47:0] address;
        translation_t local_target;
        int handle;
        address = IN_REMOTE + 48'hA_0000 + 48'(64 * i);
        local_target = model.translate_in(address[47:6]);
        memory.beat_resp[local_target.address[47:6]] = {RESP_OKAY, RESP_SLVERR, RESP_DECERR, RESP_OKAY};
        peer_read_start(address, handle);
        handles.push_back(handle);
      end
      foreach (handles[k]) begin
        peer_read_finish(handles[k], "one of 16 inbound reads with errors outstanding at once");
      end
      memory.read_latency = latency;
    end
    finish_checks("reads");
  endtask

  // Events: every level both ways, order behind writes, priority and merging
  task automatic test_events();
    axi_write tr;
    int latency;
    int latencies [$];
    bit stable;

    start_up();
    set_default_windows();
    preload_remote_lines(OUT_LOCAL + 48'h1_0000, 16);

    // Outbound events at every level, and level 0 dropped
    note("events: outbound");
    for (int level = 0; level < 8; level++) begin
      raise_event(6'(level * 9), 3'(level));
      raise_event(6'(63 - level), 3'(7 - level));
    end
    wait_events_out(2000, "outbound events");
    counter_expect(REG_EVENT_DROPS, 2, "EVENT_DROPS");

    // Outbound events behind full and partial writes
    for (int i = 0; i < 4; i++) begin
      tr = write_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 4 + 4 * (i % 2), 3'd4, 4'b0011, 2'b01, i[0]);
      wait_write_done(tr, 1000, "write before an event");
      raise_event(6'(i), 3'(1 + i));
    end
    wait_events_out(2000, "events behind writes");

    // Inbound events settle into pending vectors and come out by priority
    note("events: inbound priority and merging");
    for (int i = 0; i < 20; i++) begin
      peer_event(6'((i * 23) % 64), 3'(1 + (i * 5) % 7));
    end
    peer_event(6'd23, 3'd1);
    peer_event(6'd46, 3'd7);
    peer_event(6'd0, 3'd7);
    peer_event(6'd63, 3'd7);
    repeat (400) @(posedge core_clk);
    take_events_in_order("inbound events");

    // Inbound events wait for the B of every earlier write, and a read of a
    // line written just before waits for that write's B
    note("events: inbound order behind writes");
    memory.write_latency = 150;
    for (int i = 0; i < 4; i++) begin
      peer_write(IN_REMOTE + 48'h1_0000 + 48'(64 * i), random_line());
    end
    begin
      int handle;
      peer_read_start(IN_REMOTE + 48'h1_0040, handle);
      peer_event(6'd33, 3'd4);
      peer_read_finish(handle, "inbound read behind a slow write to its line");
    end
    repeat (600) @(posedge core_clk);
    take_events_in_order("event behind slow writes");

    // The same for a line whose translated address has bits 21 to 6 all set,
    // so that every bit of the read's compare counts, with the write in each
    // of the 16 write entries in turn behind slow writes to other lines
    for (int entry = 0; entry < 16; entry++) begin
      int handle;
      for (int k = 0; k < entry; k++) begin
        peer_write(IN_REMOTE + 48'h1_2000 + 48'(64 * k), random_line());
      end
      peer_write(IN_REMOTE + 48'h3F_FFC0, random_line());
      peer_read_start(IN_REMOTE + 48'h3F_FFC0, handle);
      peer_read_finish(handle, $sformatf("inbound read behind a slow write in entry %0d to a line with address bits 21 to 6 set",
                                         entry));
    end

    // Twelve slow writes hold write entries 0 to 11 at once on m_axi, and
    // the event behind them still waits for every B. Records of events that
    // merged into a level already pending are never matched by a rising
    // level, so the list is cleared first, with every event taken.
    inbound_events.delete();
    for (int i = 0; i < 12; i++) begin
      peer_write(IN_REMOTE + 48'h1_1000 + 48'(64 * i), random_line());
    end
    peer_event(6'd34, 3'd5);
    repeat (700) @(posedge core_clk);
    take_events_in_order("event behind twelve slow writes");
    memory.write_latency = 2;

    // The delay from an event's last lane word to its pending bit
    note("events: an event in the cycle its vector is taken");
    for (int i = 0; i < 4; i++) begin
      int sequence_number;
      longint rise;
      sequence_number = peer.packets_to_dut;
      peer_event(6'd50, 3'd3);
      rise = -1;
      for (int t = 0; t < 400 && rise < 0; t++) begin
        @(posedge core_clk);
        if (evt_irq[3]) begin
          rise = peer.cycle;
        end
      end
      if (rise >= 0 && peer.last_word_at_dut_cycle.exists(sequence_number)) begin
        latencies.push_back(int'(rise - peer.last_word_at_dut_cycle[sequence_number]));
      end
      take_events_in_order("single event");
    end
    stable = latencies.size() == 4;
    foreach (latencies[i]) begin
      stable = stable && latencies[i] == latencies[0];
    end
    if (!stable) begin
      note("events: event latency not constant, the same-cycle take is checked loosely");
    end
    latency = latencies.size() > 0 ? latencies[0] : 0;

    // Take a pending vector while a second event for it arrives near that cycle
    for (int offset = -6; offset <= 6; offset++) begin
      int sequence_number;
      longint arrival;
      longint take_cycle;
      peer_event(6'd51, 3'd2);
      repeat (300) @(posedge core_clk);
      sequence_number = peer.packets_to_dut;
      peer.send_event(6'd51, 3'd2);
      while (!peer.last_word_at_dut_cycle.exists(sequence_number)) begin
        @(posedge core_clk);
      end
      arrival = peer.last_word_at_dut_cycle[sequence_number] + latency;
      while (peer.cycle < arrival + offset - 1) begin
        @(posedge core_clk);
      end
      #0.1;
      evt_manual_ready = 1;
      @(posedge core_clk);
      take_cycle = peer.cycle;
      #0.1;
      evt_manual_ready = 0;
      model.pending_level[51] = 2;
      repeat (40) @(posedge core_clk);
      // The arrival is estimated from the pins, to within two cycles
      if (stable && arrival >= take_cycle + 3 && !evt_irq[2]) begin
        error($sformatf("an event for vector 51 that arrived %0d cycles after its take was lost", arrival - take_cycle));
      end
      if (take_cycle >= arrival + 3 && evt_irq[2]) begin
        error($sformatf("an event for vector 51 that arrived %0d cycles before its take stayed pending", take_cycle - arrival));
      end
      if (!evt_irq[2]) begin
        model.take(6'd51);
      end
      take_events_in_order("event near its take");
    end

    // A repeated event must keep the higher level, whichever comes first
    note("events: repeated events on every vector");
    for (int v = 0; v < VECTORS; v++) begin
      peer_event(6'(v), 3'(2 + v % 6));
      peer_event(6'(v), 3'(1 + v % 6));
    end
    repeat (400) @(posedge core_clk);
    take_events_in_order("lower event on a pending vector");
    for (int v = 0; v < VECTORS; v++) begin
      peer_event(6'(v), 3'(1 + v % 6));
      peer_event(6'(v), 3'(2 + v % 6));
    end
    repeat (400) @(posedge core_clk);
    take_events_in_order("higher event on a pending vector");
    finish_checks("events");
  endtask

  // Lane skew from 0 to 8 cycles with a core reset at each, and bring-up at several round trips
  task automatic test_skew();
    int skews [6][4] = '{'{0, 0, 0, 0}, '{8, 0, 0, 0}, '{0, 8, 3, 5}, '{1, 2, 3, 4}, '{8, 8, 8, 8}, '{5, 0, 8, 1}};
    int delays [4] = '{2, 30, 75, 150};
    int rounds;
    int bring_up_start;
    bit [31:0] status_before;
    bit [31:0] status_after;

    start_up();
    set_default_windows();
    preload_remote_lines(OUT_LOCAL + 48'h1_0000, 32);

    foreach (skews[c]) begin
      note($sformatf("skew: lanes %0d %0d %0d %0d", skews[c][0], skews[c][1], skews[c][2], skews[c][3]));
      for (int i = 0; i < 4; i++) begin
        void'(write_burst(OUT_LOCAL + 48'h2_0000 + 48'(1024 * c + 256 * i), 16));
        peer_write(IN_REMOTE + 48'h2_0000 + 48'(1024 * c + 64 * i), random_line());
      end
      repeat (30) @(posedge core_clk);
      #0.31;
      core_rst_n = 0;
      dut_core_reset_effects();
      repeat (10) @(posedge core_clk);
      for (int lane = 0; lane < 4; lane++) begin
        peer.lane_skew[lane] = skews[c][lane];
      end
      repeat (20) @(posedge core_clk);
      #0.4;
      core_rst_n = 1;
      wait_link_up(4000, "retrain at a new skew");
      resync_inbound_counts();
      set_default_windows();
      for (int i = 0; i < 4; i++) begin
        void'(write_burst(OUT_LOCAL + 48'h3_0000 + 48'(1024 * c + 256 * i), 16));
        void'(read_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16));
        peer_write(IN_REMOTE + 48'h3_0000 + 48'(1024 * c + 64 * i), random_line());
      end
      wait_writes(2000, "writes at a skew");
      wait_reads(2000, "reads at a skew");
      wait_inbound(2000, "inbound writes at a skew");
      wait_remote(2000, "writes at a skew");
    end

    // Both sides reset at once, at several lane round trips
    for (int lane = 0; lane < 4; lane++) begin
      peer.lane_skew[lane] = 0;
    end
    foreach (delays[d]) begin
      note($sformatf("skew: bring-up at a lane round trip of %0d cycles", 2 * delays[d]));
      #0.31;
      core_rst_n = 0;
      dut_core_reset_effects();
      reset_peer();
      peer.one_way_delay = delays[d];
      repeat (30) @(posedge core_clk);
      #0.4;
      core_rst_n = 1;
      bring_up_start = int'(cycle);
      wait_link_up(3000 + 20 * delays[d], "bring-up");
      note($sformatf("skew: link up %0d cycles after the reset", int'(cycle) - bring_up_start));
      resync_inbound_counts();
      reg_read(REG_LINK_STATUS, status_before);
      rounds = peer.training_rounds;
      set_default_windows();
      for (int i = 0; i < 4; i++) begin
        void'(write_burst(OUT_LOCAL + 48'h5_0000 + 48'(1024 * d + 256 * i), 16));
        void'(read_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16));
        peer_write(IN_REMOTE + 48'h5_0000 + 48'(1024 * d + 64 * i), random_line());
      end
      wait_writes(3000, "writes after bring-up");
      wait_reads(3000, "reads after bring-up");
      wait_inbound(3000, "inbound writes after bring-up");
      wait_remote(2000, "writes after bring-up");
      reg_read(REG_LINK_STATUS, status_after);
      if (status_after[15:8] != status_before[15:8] || peer.training_rounds != rounds || !status_after[0]) begin
        error($sformatf("training went on after bring-up at a round trip of %0d (LINK_STATUS %h then %h)",
                        2 * delays[d], status_before, status_after));
      end
    end
    finish_checks("skew");

    // Bring-up with both sides reset, the shortest round trip and a large skew
    note("skew: bring-up at a lane round trip of 4 cycles with lanes 5 0 8 1");
    #0.31;
    core_rst_n = 0;
    dut_core_reset_effects();
    reset_peer();
    peer.one_way_delay = 2;
    peer.lane_skew = '{5, 0, 8, 1};
    repeat (30) @(posedge core_clk);
    #0.4;
    core_rst_n = 1;
    wait_link_up(3000, "bring-up with skew");
    resync_inbound_counts();
    set_default_windows();
    for (int i = 0; i < 4; i++) begin
      void'(write_burst(OUT_LOCAL + 48'h6_0000 + 48'(256 * i), 16));
      peer_write(IN_REMOTE + 48'h6_0000 + 48'(64 * i), random_line());
    end
    finish_checks("bring-up with skew");
  endtask

  // Run selection

  localparam int READ_ONE_WAY = 142;
  localparam int READ_PEER_LATENCY = 4;

  int watchdog_cycles = 1000;
  string test_name;
  int seed;

  // Watchdog
  initial begin
    @(posedge core_clk);
    while (cycle < watchdog_cycles) begin
      @(posedge core_clk);
    end
    error($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = test_name.len() * 7919 + 17;
    end
    void'($urandom(seed));
    case (test_name)
      "workload": watchdog_cycles = 40000;
      "ack_latency": watchdog_cycles = 20000;
      "link_errors": watchdog_cycles = 80000;
      "core_reset": watchdog_cycles = 40000;
      "peer_reset": watchdog_cycles = 70000;
      "ring": watchdog_cycles = 120000;
      "windows": watchdog_cycles = 40000;
      "combiner": watchdog_cycles = 60000;
      "reads": watchdog_cycles = 40000;
      "events": watchdog_cycles = 40000;
      "skew": watchdog_cycles = 60000;
      "credits": watchdog_cycles = 40000;
      default: begin
        error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  function automatic void finish_run();
    note($sformatf("%s ends after %0d cycles", test_name, cycle));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // One process per run keeps each one's code apart
  initial begin
    #0.1;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "ack_latency") begin
      test_ack_latency();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "link_errors") begin
      test_link_errors();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "peer_reset") begin
      test_peer_reset();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "windows") begin
      test_windows();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "combiner") begin
      test_combiner();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "reads") begin
      test_reads();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "events") begin
      test_events();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "skew") begin
      test_skew();
      finish_run();
    end
  end

  initial begin
    #0.1;
    if (test_name == "credits") begin
      test_credits();
      finish_run();
    end
  end

endmodule
