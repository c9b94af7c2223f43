// Scan shift of the icb netlist through all eight chains at once

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 10.0;

  int length [CHAINS];
  logic core_clock = 1'b0;
  wire ring_clock;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) core_clock = ~core_clock;

  // ring_clk runs a quarter period behind core_clk. A chain that passed from
  // a core_clk flop to a ring_clk flop would then lose a cycle and fail.
  assign #(PERIOD / 4) ring_clock = core_clock;

  // Shift mode: both clocks at 100 MHz, resets released, every other input idle
  icb dut (
    .core_clk      (core_clock),
    .core_rst_n    (1'b1),
    .ring_clk      (ring_clock),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axi_awid    ('0),
    .s_axi_awaddr  ('0),
    .s_axi_awlen   ('0),
    .s_axi_awsize  ('0),
    .s_axi_awburst ('0),
    .s_axi_awcache ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wlast   (1'b0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_arid    ('0),
    .s_axi_araddr  ('0),
    .s_axi_arlen   ('0),
    .s_axi_arsize  ('0),
    .s_axi_arburst ('0),
    .s_axi_arcache ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0),
    .m_axi_awready (1'b0),
    .m_axi_wready  (1'b0),
    .m_axi_bid     ('0),
    .m_axi_bresp   ('0),
    .m_axi_bvalid  (1'b0),
    .m_axi_arready (1'b0),
    .m_axi_rid     ('0),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .evt_tx_valid  (1'b0),
    .evt_tx_vector ('0),
    .evt_tx_level  ('0),
    .evt_rx_ready  (1'b0),
    .lnk_rx_data   ('0),
    .lnk_rx_valid  ('0),
    .pt_in         ('0),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0)
  );

  // Pattern generator (xorshift64), one bit a chain each cycle
  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic logic [CHAINS-1:0] next_bits();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[CHAINS-1:0];
  endfunction

  initial begin
    string lengths;
    int fields;
    int longest;
    int pattern_cycles;
    int cycles;
    logic [CHAINS-1:0] sent [];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int unknowns [CHAINS];
    int first_error [CHAINS];
    logic [CHAINS-1:0] inverted;
    logic [CHAINS-1:0] word;
    logic expected;
    int failed;
    string note;

    // Chain lengths from the chain file, checked by the script that runs us
    if (!$value$plusargs("lengths=%s", lengths)) begin
      $display("SCAN FAIL: no +lengths given");
      $finish;
    end
    fields = $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2],
                     length[3], length[4], length[5], length[6], length[7]);
    if (fields != CHAINS) begin
      $display("SCAN FAIL: +lengths=%s holds %0d lengths, not %0d", lengths, fields, CHAINS);
      $finish;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
      inverted[chain] = length[chain] % 2;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
    end

    // The pattern is 100 bits longer than the longest chain, and the shift
    // goes on until all of it has come out of every chain.
    pattern_cycles = longest + 100;
    cycles = pattern_cycles + longest;
    sent = new[cycles];

    // Drive and sample at core_clk's falling edge, 2.5 ns after ring_clk
    // rises. After k rising edges, chain i shows the bit sent k - length[i]
    // cycles earlier.
    for (int k = 0; k < cycles; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (k >= length[chain] && k - length[chain] < pattern_cycles) begin
          compared[chain]++;
          word = sent[k - length[chain]];
          expected = word[chain] ^ inverted[chain];
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = k;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = k;
          end
        end
      end
      sent[k] = next_bits();
      scan_in = sent[k];
      @(negedge core_clock);
    end

    // One line a chain, then the summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] == pattern_cycles) begin
        note = inverted[chain] ? "inverted" : "as sent";
        $display("scan chain %0d PASS: %0d flops, %0d bits back %s", chain, length[chain],
                 compared[chain], note);
      end else begin
        failed++;
        $display("scan chain %0d FAIL: %0d flops, %0d of %0d bits wrong and %0d unknown, first at cycle %0d",
                 chain, length[chain], mismatches[chain], compared[chain], unknowns[chain],
                 first_error[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN PASS: %0d of %0d chains, %0d shift cycles at %0.1f ns", CHAINS, CHAINS, cycles, PERIOD);
    else
      $display("SCAN FAIL: %0d of %0d chains failed, %0d shift cycles at %0.1f ns", failed, CHAINS, cycles,
               PERIOD);
    $finish;
  end

endmodule
