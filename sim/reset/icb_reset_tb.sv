`timescale 1ns/1ps
// Four-state reset check: no output of icb is unknown once its domain is out of reset
module icb_reset_tb;

  // Clocks

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // Ring edges fall 3.37 ns past a multiple of 5 ns, never on a core edge,
  // so a sample taken at the core clock's falling edge never races a ring
  // register
  initial begin
    #3.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Inputs at idle. The ready inputs sit at one level for the whole run
  // (+ready=0 or +ready=1), and the script runs both, since a low ready
  // holds registers that a high one would reload.

  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic idle_ready = 1'b0;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic [7:0]   s_axi_awid = '0;
  logic [47:0]  s_axi_awaddr = '0;
  logic [7:0]   s_axi_awlen = '0;
  logic [2:0]   s_axi_awsize = '0;
  logic [1:0]   s_axi_awburst = '0;
  logic [3:0]   s_axi_awcache = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata = '0;
  logic [15:0]  s_axi_wstrb = '0;
  logic         s_axi_wlast = 1'b0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [7:0]   s_axi_arid = '0;
  logic [47:0]  s_axi_araddr = '0;
  logic [7:0]   s_axi_arlen = '0;
  logic [2:0]   s_axi_arsize = '0;
  logic [1:0]   s_axi_arburst = '0;
  logic [3:0]   s_axi_arcache = '0;
  logic         s_axi_arvalid = 1'b0;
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
  logic [7:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [7:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  logic         evt_tx_valid = 1'b0;
  logic         evt_tx_ready;
  logic [5:0]   evt_tx_vector = '0;
  logic [2:0]   evt_tx_level = '0;
  logic [7:1]   evt_irq;
  logic         evt_rx_valid;
  logic         evt_rx_ready;
  logic [5:0]   evt_rx_vector;
  logic [2:0]   evt_rx_level;

  logic [127:0] lnk_tx_data;
  logic [3:0]   lnk_tx_valid;
  logic [127:0] lnk_rx_data = '0;
  logic [3:0]   lnk_rx_valid = '0;

  logic [287:0] pt_in = '0;
  logic [287:0] pt_out;

  logic [31:0]  ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;

  assign s_axi_bready = idle_ready;
  assign s_axi_rready = idle_ready;
  assign m_axi_awready = idle_ready;
  assign m_axi_wready = idle_ready;
  assign m_axi_arready = idle_ready;
  assign evt_rx_ready = idle_ready;

  icb dut (.*);

  // Domain state. A domain counts as up from the edge on which it leaves
  // reset: the fourth core_clk edge after core_rst_n rises, and the third
  // ring_clk edge after ring_rst_n rises.

  localparam int CORE = 0;
  localparam int RING = 1;
  localparam int OUTPUTS = 42;

  string       phase = "power-up";
  bit    [1:0] checked = '0;
  bit    [1:0] in_reset = '1;
  int unsigned up_cycle [2];
  int unsigned core_cycle = 0;
  int unsigned checked_cycles [2] = '{0, 0};

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge core_rst_n) begin
    in_reset[CORE] = 1'b1;
  end

  always @(negedge ring_rst_n) begin
    in_reset[RING] = 1'b1;
  end

  task automatic leave_core_reset();
    repeat (4) @(posedge core_clk);
    in_reset[CORE] = 1'b0;
    checked[CORE] = 1'b1;
    up_cycle[CORE] = core_cycle;
    $display("core domain up at %0.3f ns (%s)", $realtime, phase);
  endtask

  task automatic leave_ring_reset();
    repeat (3) @(posedge ring_clk);
    in_reset[RING] = 1'b0;
    checked[RING] = 1'b1;
    up_cycle[RING] = core_cycle;
    $display("ring domain up at %0.3f ns (%s)", $realtime, phase);
  endtask

  // First unknown of each output, kept for the report. A payload output is
  // listed with the valid that qualifies it, so the report can tell whether
  // it was unknown while that valid was high or unknown.

  string       name [OUTPUTS];
  string       qualifier_name [OUTPUTS];
  int unsigned domain_of [OUTPUTS];
  int unsigned unknown_cycles [OUTPUTS];
  int unsigned unknown_qualified [OUTPUTS];
  string       first_value [OUTPUTS];
  string       first_phase [OUTPUTS];
  realtime     first_time [OUTPUTS];
  string       first_when [OUTPUTS];
  int          listed = 0;

  task automatic note(input int index, input string signal, input int domain, input string qualifier,
                      input bit possibly_valid);
    name[index] = signal;
    qualifier_name[index] = qualifier;
    domain_of[index] = domain;
    if (unknown_cycles[index] == 0) begin
      first_phase[index] = phase;
      first_time[index] = $realtime;
      if (in_reset[domain]) begin
        first_when[index] = "while its domain was in reset";
      end else begin
        first_when[index] = $sformatf("core cycle %0d after its domain left reset", core_cycle - up_cycle[domain]);
      end
    end
    unknown_cycles[index]++;
    if (possibly_valid) begin
      unknown_qualified[index]++;
    end
  endtask

  `define CHECK(signal, domain, qualifier) \
    if (checked[domain] && $isunknown(signal)) begin \
      if (unknown_cycles[index] == 0) begin \
        first_value[index] = $sformatf("%h", signal); \
      end \
      note(index, `"signal`", domain, `"qualifier`", (qualifier) !== 1'b0); \
    end \
    index++;

  // Every output is sampled in the middle of every core cycle. A payload
  // bus fails only when it is unknown while its valid is not low, since the
  // interface leaves it undefined while the valid is low. Note that an if or case on an
  // unknown condition takes its else branch in RTL simulation, so an unreset
  // register that reaches an output only through such a condition is not
  // seen here.
  always @(negedge core_clk) begin
    int index;
    index = 0;
    for (int domain = CORE; domain <= RING; domain++) begin
      if (checked[domain]) begin
        checked_cycles[domain]++;
      end
    end

    // pt_out and scan_out have no valid, so they count as control outputs
    `CHECK(scan_out, CORE, 1'b1)

    `CHECK(s_axi_awready, CORE, 1'b1)
    `CHECK(s_axi_wready, CORE, 1'b1)
    `CHECK(s_axi_bvalid, CORE, 1'b1)
    `CHECK(s_axi_bid, CORE, s_axi_bvalid)
    `CHECK(s_axi_bresp, CORE, s_axi_bvalid)
    `CHECK(s_axi_arready, CORE, 1'b1)
    `CHECK(s_axi_rvalid, CORE, 1'b1)
    `CHECK(s_axi_rid, CORE, s_axi_rvalid)
    `CHECK(s_axi_rdata, CORE, s_axi_rvalid)
    `CHECK(s_axi_rresp, CORE, s_axi_rvalid)
    `CHECK(s_axi_rlast, CORE, s_axi_rvalid)

    `CHECK(m_axi_awvalid, CORE, 1'b1)
    `CHECK(m_axi_awid, CORE, m_axi_awvalid)
    `CHECK(m_axi_awaddr, CORE, m_axi_awvalid)
    `CHECK(m_axi_awlen, CORE, m_axi_awvalid)
    `CHECK(m_axi_awsize, CORE, m_axi_awvalid)
    `CHECK(m_axi_awburst, CORE, m_axi_awvalid)
    `CHECK(m_axi_awcache, CORE, m_axi_awvalid)
    `CHECK(m_axi_wvalid, CORE, 1'b1)
    `CHECK(m_axi_wdata, CORE, m_axi_wvalid)
    `CHECK(m_axi_wstrb, CORE, m_axi_wvalid)
    `CHECK(m_axi_wlast, CORE, m_axi_wvalid)
    `CHECK(m_axi_bready, CORE, 1'b1)
    `CHECK(m_axi_arvalid, CORE, 1'b1)
    `CHECK(m_axi_arid, CORE, m_axi_arvalid)
    `CHECK(m_axi_araddr, CORE, m_axi_arvalid)
    `CHECK(m_axi_arlen, CORE, m_axi_arvalid)
    `CHECK(m_axi_arsize, CORE, m_axi_arvalid)
    `CHECK(m_axi_arburst, CORE, m_axi_arvalid)
    `CHECK(m_axi_arcache, CORE, m_axi_arvalid)
    `CHECK(m_axi_rready, CORE, 1'b1)

    `CHECK(evt_tx_ready, CORE, 1'b1)
    `CHECK(evt_irq, CORE, 1'b1)
    `CHECK(evt_rx_valid, CORE, 1'b1)
    `CHECK(evt_rx_vector, CORE, evt_rx_valid)
    `CHECK(evt_rx_level, CORE, evt_rx_valid)

    `CHECK(lnk_tx_valid, CORE, 1'b1)
    `CHECK(lnk_tx_data, CORE, |lnk_tx_valid)

    `CHECK(pt_out, CORE, 1'b1)

    `CHECK(ring_out_valid, RING, 1'b1)
    `CHECK(ring_out_data, RING, ring_out_valid)

    listed = index;
  end

  // Resets. Both are asserted from time 0 and released between clock edges,
  // then each is pulsed alone while the other domain keeps running.

  localparam int SETTLE_CYCLES = 400;

  initial begin
    int    control_failed;
    int    payload_failed;
    int    payload_low_only;
    string qualified_text;
    void'($value$plusargs("ready=%b", idle_ready));

    #20.3;
    core_rst_n = 1'b1;
    leave_core_reset();
    #14.9;
    ring_rst_n = 1'b1;
    leave_ring_reset();
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    phase = "ring reset alone";
    #0.2;
    ring_rst_n = 1'b0;
    #27.0;
    ring_rst_n = 1'b1;
    leave_ring_reset();
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // Shorter than one ring_clk period and between its edges
    phase = "short ring reset alone";
    @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b0;
    #2.4;
    ring_rst_n = 1'b1;
    leave_ring_reset();
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // Shorter than one ring_clk period
    phase = "short core reset alone";
    #0.3;
    core_rst_n = 1'b0;
    #3.6;
    core_rst_n = 1'b1;
    leave_core_reset();
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    phase = "long core reset alone";
    #0.3;
    core_rst_n = 1'b0;
    #61.6;
    core_rst_n = 1'b1;
    leave_core_reset();
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    // Report
    @(negedge core_clk);
    #0.1;
    control_failed = 0;
    payload_failed = 0;
    payload_low_only = 0;
    for (int index = 0; index < listed; index++) begin
      if (unknown_cycles[index] != 0) begin
        if (qualifier_name[index] == "1'b1") begin
          control_failed++;
          qualified_text = "";
        end else begin
          if (unknown_qualified[index] == 0) begin
            payload_low_only++;
          end else begin
            payload_failed++;
          end
          qualified_text = $sformatf(" (%0d with %s not low)", unknown_qualified[index], qualifier_name[index]);
        end
        $display("%s %s in %0d of %0d cycles%s, first at %0.3f ns in %s, %s: %s",
                 (qualifier_name[index] != "1'b1" && unknown_qualified[index] == 0) ? "UNDEFINED" : "UNKNOWN",
                 name[index], unknown_cycles[index], checked_cycles[domain_of[index]], qualified_text,
                 first_time[index], first_phase[index], first_when[index], first_value[index]);
      end
    end
    if (listed != OUTPUTS) begin
      $fatal(1, "RESET SIM ERROR: %0d outputs listed, %0d expected", listed, OUTPUTS);
    end
    $display("RESET SIM summary: %0d outputs over %0d core cycles with ready inputs at %0d; unknown: %0d control, %0d payload while its valid was not low, %0d payload only while its valid was low (allowed)",
             listed, checked_cycles[CORE], idle_ready, control_failed, payload_failed, payload_low_only);
    if (control_failed + payload_failed != 0) begin
      $fatal(1, "RESET SIM FAIL");
    end
    $display("RESET SIM PASS");
    $finish(0);
  end

  initial begin
    #10_000;
    $fatal(1, "RESET SIM ERROR: time limit reached before the last phase ended");
  end

endmodule
