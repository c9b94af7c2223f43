Revision B's bench: the cases of interrupt coalescing as *Interface of icb*,
"Revision B: interrupt coalescing", specifies it, in the events, core_reset
and ring runs, with the reference model clocked with the core domain. Made
with diff -u between revision A's tb/ and the edited copy, and applied to a
copy of the repository with patch -p1 after the model and RTL patches.

--- a/tb/icb_tb.sv
+++ b/tb/icb_tb.sv
@@ -565,6 +565,82 @@
     return 0;
   endfunction
 
+  // Coalescing: the model runs with the core domain
+
+  // Events sent by peer_event_timed reach the model in the cycle in which they
+  // reach the pending table, which is a fixed number of cycles after their
+  // last lane word. calibrate_event_path measures that number.
+  typedef struct {
+    bit [VECTOR_W-1:0] vector;
+    bit [LEVEL_W-1:0] level;
+    int sequence_number;
+    longint last_word;
+    longint arrival;
+  } timed_event_t;
+
+  timed_event_t timed_events [$];
+  int table_offset = -1;
+  int send_delay = 0;
+  int domain_edges;
+  bit lockstep;
+  bit lockstep_paused;
+  int lockstep_errors;
+  bit [7:1] lines_after [2];
+  bit [7:1] irq_seen;
+  longint irq_rise_cycle [8];
+  int irq_rises [8];
+  longint prescaler_cycle;
+  bit [7:0] prescaler_seen;
+
+  always @(negedge core_rst_n) begin
+    domain_edges = 0;
+    model.core_reset_events();
+    timed_events.delete();
+  end
+
+  // The core domain leaves reset on the fourth edge after the pin rises, and
+  // that edge ends its first cycle
+  function automatic void clock_model();
+    bit running;
+    if (core_rst_n) begin
+      domain_edges++;
+    end
+    running = core_rst_n && domain_edges >= 4;
+    if (running) begin
+      while (timed_events.size() > 0 && timed_events[0].arrival <= peer.cycle) begin
+        timed_event_t record;
+        record = timed_events.pop_front();
+        if (record.arrival < peer.cycle) begin
+          error($sformatf("timed event for vector %0d applied %0d cycles late", record.vector, peer.cycle - record.arrival));
+        end
+        if (peer.last_word_at_dut_cycle[record.sequence_number] != record.last_word) begin
+          error($sformatf("event for vector %0d was sent again, so its arrival is unknown", record.vector));
+        end
+        model.inbound_event(record.vector, record.level);
+      end
+      model.clock();
+      prescaler_seen = model.prescaler;
+      prescaler_cycle = peer.cycle;
+    end
+
+    // evt_irq seen at this edge was registered on the last one from the
+    // raises of the edge before
+    if (lockstep && !lockstep_paused && running && domain_edges >= 6 && evt_irq != lines_after[1]) begin
+      lockstep_errors++;
+      error($sformatf("evt_irq %b, the model raised %b two edges before", evt_irq, lines_after[1]));
+    end
+    lines_after[1] = lines_after[0];
+    lines_after[0] = running ? model.irq_lines() : '0;
+
+    for (int level = 1; level < 8; level++) begin
+      if (evt_irq[level] && !irq_seen[level]) begin
+        irq_rise_cycle[level] = peer.cycle;
+        irq_rises[level]++;
+      end
+    end
+    irq_seen = evt_irq;
+  endfunction
+
   always @(posedge core_clk) begin
     if (core_rst_n && reset_high_cycles > 3) begin
       // Each rising level must belong to an event whose earlier writes have their B
@@ -603,8 +679,8 @@
       if (evt_rx_valid && evt_rx_ready) begin
         bit [VECTOR_W-1:0] vector;
         vector = evt_rx_vector;
-        if (model.pending_level[vector] == 0) begin
-          error($sformatf("evt_rx delivered vector %0d level %0d, which is not pending", vector, evt_rx_level));
+        if (!model.raised(vector)) begin
+          error($sformatf("evt_rx delivered vector %0d level %0d, which is not raised", vector, evt_rx_level));
         end else if (evt_check_level && model.pending_level[vector] != evt_rx_level) begin
           error($sformatf("evt_rx delivered vector %0d at level %0d, expected level %0d", vector, evt_rx_level,
                           model.pending_level[vector]));
@@ -613,6 +689,7 @@
         evt_taken++;
       end
     end
+    clock_model();
     irq_before = evt_irq;
     irq_held = evt_irq;
     evt_valid_held = evt_rx_valid;
@@ -649,7 +726,7 @@
   localparam bit [15:0] REG_INBOUND_MISSES = 16'h034;
   localparam bit [15:0] REG_EVENT_DROPS = 16'h038;
   localparam bit [15:0] REG_PEER_RESETS = 16'h03C;
-  localparam bit [31:0] ID_VALUE = 32'h1CB0_000A;
+  localparam bit [31:0] ID_VALUE = 32'h1CB0_000B;
 
   // Address map of the bench: local pages of outbound windows, the peer's
   // pages behind them, and the inbound windows' two sides
@@ -1128,7 +1205,7 @@
     int guard;
     guard = 0;
     repeat (settle) @(posedge core_clk);
-    while (model.pending_count() > 0 && guard < VECTORS + 4) begin
+    while (model.pending_count() > model.held_count() && guard < VECTORS + 4) begin
       check_events_settled(what);
       #0.1;
       evt_manual_ready = evt_rx_valid;
@@ -1169,9 +1246,8 @@
       events_expected[i].optional = 1;
     end
     event_queue.delete();
-    foreach (model.pending_level[v]) begin
-      model.pending_level[v] = 0;
-    end
+    model.core_reset_events();
+    timed_events.delete();
     inbound_events.delete();
     lines_since_event.delete();
     model.bad_written = 0;
@@ -2463,6 +2539,7 @@
     wait_writes(2000, "writes after a core reset in test mode");
     wait_inbound(2000, "inbound writes after a core reset in test mode");
     test_mode = 0;
+    coalesce_core_reset();
     finish_checks("core reset");
   endtask
 
@@ -3000,6 +3077,8 @@
     reg_write(REG_INBOUND_MISSES, 0);
     counter_expect(REG_INBOUND_MISSES, 0, "INBOUND_MISSES after a write");
 
+    coalesce_ring_reset();
+
     // Retrain without reset through LINK_CONTROL
     note("ring: retrain through LINK_CONTROL");
     reg_read(REG_LINK_STATUS, link_before);
@@ -4174,9 +4253,900 @@
     end
     repeat (400) @(posedge core_clk);
     take_events_in_order("higher event on a pending vector");
+    coalesce_events();
     finish_checks("events");
   endtask
 
+  // Coalescing registers and helpers
+
+  localparam bit [15:0] REG_HOLDOFF = 16'h800;
+  localparam bit [15:0] REG_THRESHOLD = 16'h840;
+  localparam bit [15:0] REG_EVENT_COUNT = 16'h880;
+
+  int taken_log [$];
+  longint taken_cycle;
+  realtime ring_edge_time;
+
+  always @(posedge ring_clk) begin
+    ring_edge_time = $realtime;
+  end
+
+  always @(posedge core_clk) begin
+    if (evt_rx_valid && evt_rx_ready) begin
+      taken_log.push_back(int'(evt_rx_vector));
+      taken_cycle = peer.cycle;
+    end
+  end
+
+  // The register is written in the DUT somewhere between the request and the
+  // response, and the model takes it at the response, so the lockstep check
+  // rests until the model has caught up
+  task automatic moderation_write(input bit [15:0] address, input bit [31:0] data);
+    lockstep_paused = 1;
+    reg_write(address, data);
+    model.register_write(address, data);
+    repeat (4) @(posedge core_clk);
+    lockstep_paused = 0;
+  endtask
+
+  task automatic set_holdoff(input int level, input int ticks);
+    moderation_write(REG_HOLDOFF + 16'(4 * level), 32'(ticks));
+  endtask
+
+  task automatic set_threshold(input int vector, input int threshold);
+    bit [15:0] address;
+    bit [31:0] word;
+    address = REG_THRESHOLD + 16'(4 * (vector / 8));
+    void'(model.register_read(address, word));
+    word[4 * (vector % 8) +: 4] = 4'(threshold);
+    moderation_write(address, word);
+  endtask
+
+  task automatic expect_moderation(input bit [15:0] address, input string what);
+    bit [31:0] data;
+    bit [31:0] expected;
+    reg_read(address, data);
+    void'(model.register_read(address, expected));
+    if (data != expected) begin
+      error($sformatf("%s: register %h reads %h, the model has %h", what, address, data, expected));
+    end
+  endtask
+
+  task automatic expect_count(input int vector, input int count, input string what);
+    bit [31:0] data;
+    bit [31:0] expected;
+    bit [15:0] address;
+    address = REG_EVENT_COUNT + 16'(4 * (vector / 8));
+    reg_read(address, data);
+    void'(model.register_read(address, expected));
+    if (data != expected || data[4 * (vector % 8) +: 4] != 4'(count)) begin
+      error($sformatf("%s: EVENT_COUNT %h reads %h, expected count %0d for vector %0d and %h from the model", what,
+                      address, data, count, vector, expected));
+    end
+  endtask
+
+  // An inbound event that reaches the model in the cycle in which it reaches
+  // the pending table. Returns that cycle. An inbound write ahead of it would
+  // delay it by its B, so none may be outstanding.
+  task automatic peer_event_timed(input bit [VECTOR_W-1:0] vector, input bit [LEVEL_W-1:0] level, output longint arrival);
+    bit [9:0] first_sequence;
+    first_sequence = peer.tx_seq;
+    peer.send_event(vector, level);
+    time_sent_event(vector, level, first_sequence, arrival);
+  endtask
+
+  // Two events sent together, which the peer puts on the link back to back
+  // when nothing else waits
+  task automatic peer_event_pair_timed(input bit [VECTOR_W-1:0] first_vector, input bit [VECTOR_W-1:0] second_vector,
+                                       input bit [LEVEL_W-1:0] level, output longint first_arrival,
+                                       output longint second_arrival);
+    bit [9:0] first_sequence;
+    first_sequence = peer.tx_seq;
+    peer.send_event(first_vector, level);
+    peer.send_event(second_vector, level);
+    time_sent_event(first_vector, level, first_sequence, first_arrival);
+    time_sent_event(second_vector, level, first_sequence, second_arrival);
+  endtask
+
+  task automatic time_sent_event(input bit [VECTOR_W-1:0] vector, input bit [LEVEL_W-1:0] level,
+                                 input bit [9:0] first_sequence, output longint arrival);
+    timed_event_t record;
+    int found;
+    int waited;
+    found = -1;
+    waited = 0;
+    while (found < 0 && waited < 5000) begin
+      @(posedge core_clk);
+      waited++;
+      foreach (peer.replay_buffer[i]) begin
+        if (peer.replay_buffer[i].kind == PKT_EVENT && peer.replay_buffer[i].header[H_EVT_VECTOR_LO +: VECTOR_W] == vector
+            && 10'(peer.replay_buffer[i].seq - first_sequence) < 10'd512) begin
+          found = i;
+        end
+      end
+    end
+    arrival = -1;
+    if (found < 0) begin
+      error($sformatf("event for vector %0d not sent by the peer within 5000 cycles", vector));
+      return;
+    end
+    record.vector = vector;
+    record.level = level;
+    record.sequence_number = int'(peer.replay_buffer[found].seq);
+    record.last_word = peer.last_word_at_dut_cycle[record.sequence_number];
+    record.arrival = record.last_word + table_offset;
+    if (record.arrival <= peer.cycle) begin
+      error($sformatf("event for vector %0d is due at cycle %0d, already past", vector, record.arrival));
+    end
+    if (timed_events.size() > 0 && timed_events[$].arrival >= record.arrival) begin
+      error("two timed events due in one cycle");
+    end
+    timed_events.push_back(record);
+    arrival = record.arrival;
+  endtask
+
+  // Returns the edge on which a vector of the level was raised, two edges
+  // before evt_irq is seen high
+  task automatic wait_raise(input int level, input int rises_before, input int limit, input string what,
+                            output longint raise_edge);
+    int waited;
+    waited = 0;
+    while (irq_rises[level] == rises_before && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    @(posedge core_clk);
+    raise_edge = -1;
+    if (irq_rises[level] == rises_before) begin
+      error($sformatf("%s: evt_irq[%0d] did not rise within %0d cycles", what, level, limit));
+    end else begin
+      raise_edge = irq_rise_cycle[level] - 2;
+    end
+  endtask
+
+  // Takes every raised vector and checks the order against a list
+  task automatic take_expecting(input int order [$], input string what);
+    int first;
+    first = taken_log.size();
+    take_events_in_order(what);
+    if (taken_log.size() - first != order.size()) begin
+      error($sformatf("%s: %0d vectors taken, expected %0d", what, taken_log.size() - first, order.size()));
+    end else begin
+      foreach (order[i]) begin
+        if (taken_log[first + i] != order[i]) begin
+          error($sformatf("%s: take %0d was vector %0d, expected vector %0d", what, i, taken_log[first + i], order[i]));
+        end
+      end
+    end
+  endtask
+
+  // The delay from an event's last lane word to the pending table, from
+  // events raised at once with the holdoffs at 0
+  task automatic calibrate_event_path();
+    int offsets [$];
+    int delays [$];
+    lockstep = 0;
+    table_offset = 0;
+    for (int i = 0; i < 3; i++) begin
+      longint call_cycle;
+      longint arrival;
+      longint raise_edge;
+      int rises;
+      repeat (7 * i + 3) @(posedge core_clk);
+      rises = irq_rises[1];
+      call_cycle = peer.cycle;
+      peer_event_timed(6'd62, 3'd1, arrival);
+      wait_raise(1, rises, 600, "event path", raise_edge);
+      offsets.push_back(int'(raise_edge - arrival));
+      delays.push_back(int'(raise_edge - call_cycle));
+      take_events_in_order("event path");
+    end
+    foreach (offsets[i]) begin
+      if (offsets[i] != offsets[0] || delays[i] != delays[0]) begin
+        error($sformatf("event path: %0d and %0d cycles, then %0d and %0d", offsets[0], delays[0], offsets[i], delays[i]));
+      end
+    end
+    table_offset = offsets[0];
+    send_delay = delays[0];
+    note($sformatf("coalescing: events reach the pending table %0d cycles after their last lane word, %0d after the bench sends them",
+                   table_offset, send_delay));
+    lockstep = 1;
+  endtask
+
+  // Waits until an event sent now would reach the pending table on an edge
+  // after which the prescaler holds the given value
+  task automatic wait_for_phase(input int phase);
+    while (8'(prescaler_seen + 8'(peer.cycle + send_delay - prescaler_cycle)) != 8'(phase)) begin
+      @(posedge core_clk);
+    end
+  endtask
+
+  task automatic check_hold(input longint arrival, input longint raise_edge, input int holdoff, input string what,
+                            ref int shortest, ref int longest);
+    int held;
+    held = int'(raise_edge - arrival);
+    if (raise_edge < 0) begin
+      return;
+    end
+    if (held < 256 * (holdoff - 1) + 2 || held > 256 * holdoff + 1) begin
+      error($sformatf("%s: held for %0d cycles with a holdoff of %0d ticks, outside %0d to %0d", what, held, holdoff,
+                      256 * (holdoff - 1) + 2, 256 * holdoff + 1));
+    end
+    if (held < shortest) begin
+      shortest = held;
+    end
+    if (held > longest) begin
+      longest = held;
+    end
+  endtask
+
+  // Coalescing in the events run
+
+  task automatic coalesce_events();
+    longint arrival;
+    longint raise_edge;
+    int rises;
+    int shortest;
+    int longest;
+    int order [$];
+
+    // Reset values, the map and unused bits
+    note("events: coalescing registers");
+    for (int level = 1; level < 8; level++) begin
+      expect_moderation(REG_HOLDOFF + 16'(4 * level), "HOLDOFF reset value");
+    end
+    for (int k = 0; k < 8; k++) begin
+      expect_moderation(REG_THRESHOLD + 16'(4 * k), "THRESHOLD reset value");
+      expect_moderation(REG_EVENT_COUNT + 16'(4 * k), "EVENT_COUNT reset value");
+    end
+    for (int level = 1; level < 8; level++) begin
+      moderation_write(REG_HOLDOFF + 16'(4 * level), 32'hFFFF_FF00 | 32'(17 * level));
+      expect_moderation(REG_HOLDOFF + 16'(4 * level), "HOLDOFF");
+    end
+    for (int k = 0; k < 8; k++) begin
+      moderation_write(REG_THRESHOLD + 16'(4 * k), 32'h9E37_79B9 ^ (32'h1111_1111 * 32'(k)));
+      moderation_write(REG_EVENT_COUNT + 16'(4 * k), 32'hFFFF_FFFF);
+    end
+    for (int k = 0; k < 8; k++) begin
+      expect_moderation(REG_THRESHOLD + 16'(4 * k), "THRESHOLD");
+      expect_moderation(REG_EVENT_COUNT + 16'(4 * k), "EVENT_COUNT after a write");
+    end
+    begin
+      bit [15:0] unused [8] = '{16'h800, 16'h820, 16'h83C, 16'h860, 16'h87C, 16'h8A0, 16'h900, 16'hFFC};
+      foreach (unused[i]) begin
+        moderation_write(unused[i], 32'hFFFF_FFFF);
+        reg_expect(unused[i], 0, "unused moderation address");
+      end
+    end
+    expect_moderation(REG_HOLDOFF + 16'h4, "HOLDOFF (1) after writes to unused addresses");
+    expect_moderation(REG_THRESHOLD, "THRESHOLD (0) after writes to unused addresses");
+    for (int level = 1; level < 8; level++) begin
+      set_holdoff(level, 0);
+    end
+    for (int k = 0; k < 8; k++) begin
+      moderation_write(REG_THRESHOLD + 16'(4 * k), 0);
+    end
+
+    calibrate_event_path();
+    shortest = 1 << 30;
+    longest = 0;
+
+    // A count reaching each threshold from 1 to 15 raises its vector on the
+    // event that reaches it
+    note("events: thresholds");
+    set_holdoff(2, 255);
+    moderation_write(REG_THRESHOLD, 32'h7654_3210);
+    moderation_write(REG_THRESHOLD + 16'h4, 32'hFEDC_BA98);
+    expect_moderation(REG_THRESHOLD + 16'h4, "THRESHOLD (1)");
+    for (int threshold = 1; threshold < 16; threshold++) begin
+      rises = irq_rises[2];
+      for (int k = 0; k < threshold; k++) begin
+        peer_event_timed(6'(threshold), 3'd2, arrival);
+      end
+      wait_raise(2, rises, 400, $sformatf("threshold %0d", threshold), raise_edge);
+      if (raise_edge >= 0 && raise_edge != arrival) begin
+        error($sformatf("threshold %0d: raised on edge %0d, the event that reached it arrived on %0d", threshold,
+                        raise_edge, arrival));
+      end
+      expect_count(threshold, threshold, $sformatf("threshold %0d", threshold));
+      order = '{threshold};
+      take_expecting(order, "threshold reached");
+      expect_count(threshold, 0, "after the take");
+    end
+
+    // Threshold 0 leaves raising to the timer, and the count stops at 15
+    note("events: threshold 0 and a stopped count");
+    for (int k = 0; k < 17; k++) begin
+      peer_event_timed(6'd0, 3'd2, arrival);
+    end
+    repeat (60) @(posedge core_clk);
+    if (evt_irq[2] || !model.held[0]) begin
+      error($sformatf("threshold 0: evt_irq %b after 17 events with a holdoff of 255", evt_irq));
+    end
+    expect_count(0, 15, "17 events held");
+
+    // Events while raised keep counting up to 15
+    rises = irq_rises[3];
+    moderation_write(REG_THRESHOLD + 16'h4, 32'hFEDC_BA38);
+    set_holdoff(3, 255);
+    for (int k = 0; k < 3; k++) begin
+      peer_event_timed(6'd9, 3'd3, arrival);
+    end
+    wait_raise(3, rises, 400, "threshold 3 on level 3", raise_edge);
+    for (int k = 0; k < 14; k++) begin
+      peer_event_timed(6'd9, 3'd3, arrival);
+    end
+    repeat (40) @(posedge core_clk);
+    expect_count(9, 15, "17 events, raised at the third");
+    order = '{9};
+    take_expecting(order, "raised vector with a stopped count");
+    expect_count(9, 0, "after the take");
+
+    // A holdoff written at or below the running timer raises the level
+    note("events: holdoff written during a wait");
+    while (model.timer[2] < 2) begin
+      @(posedge core_clk);
+    end
+    if (evt_irq[2]) begin
+      error("threshold 0: level 2 raised before its holdoff was lowered");
+    end
+    set_holdoff(2, 1);
+    if (!evt_irq[2]) begin
+      error("HOLDOFF (2) written below the timer: evt_irq[2] still low when the write was answered");
+    end
+    order = '{0};
+    take_expecting(order, "holdoff lowered below the timer");
+    expect_count(0, 0, "after the take");
+
+    // Holdoff 0 raises at once whatever the threshold
+    set_holdoff(2, 0);
+    rises = irq_rises[2];
+    peer_event_timed(6'd15, 3'd2, arrival);
+    wait_raise(2, rises, 400, "holdoff 0 with threshold 15", raise_edge);
+    if (raise_edge >= 0 && raise_edge != arrival) begin
+      error($sformatf("holdoff 0: raised %0d cycles after the event", raise_edge - arrival));
+    end
+    order = '{15};
+    take_expecting(order, "holdoff 0");
+
+    // A longer holdoff extends a running wait, and the ticks counted stay
+    set_holdoff(6, 3);
+    wait_for_phase(0);
+    rises = irq_rises[6];
+    peer_event_timed(6'd48, 3'd6, arrival);
+    while (model.timer[6] < 1) begin
+      @(posedge core_clk);
+    end
+    set_holdoff(6, 5);
+    wait_raise(6, rises, 2000, "holdoff raised from 3 to 5 during the wait", raise_edge);
+    check_hold(arrival, raise_edge, 5, "holdoff raised from 3 to 5 during the wait", shortest, longest);
+    order = '{48};
+    take_expecting(order, "extended wait");
+
+    // Holdoff 0 written during a wait
+    set_holdoff(7, 200);
+    peer_event_timed(6'd56, 3'd7, arrival);
+    repeat (300) @(posedge core_clk);
+    if (evt_irq[7]) begin
+      error("holdoff 200: level 7 raised early");
+    end
+    set_holdoff(7, 0);
+    if (!evt_irq[7]) begin
+      error("HOLDOFF (7) written to 0: evt_irq[7] still low when the write was answered");
+    end
+    order = '{56};
+    take_expecting(order, "holdoff written to 0");
+
+    // A threshold written during a count
+    note("events: threshold written during a count");
+    set_holdoff(4, 255);
+    for (int k = 0; k < 5; k++) begin
+      peer_event_timed(6'd32, 3'd4, arrival);
+      peer_event_timed(6'd33, 3'd4, arrival);
+    end
+    for (int k = 0; k < 4; k++) begin
+      peer_event_timed(6'd34, 3'd4, arrival);
+    end
+    repeat (40) @(posedge core_clk);
+    expect_count(32, 5, "5 events held");
+    set_threshold(32, 8);
+    repeat (40) @(posedge core_clk);
+    if (evt_irq[4]) begin
+      error("threshold 8 written above a count of 5 raised the vector");
+    end
+    set_threshold(32, 5);
+    if (!evt_irq[4]) begin
+      error("threshold 5 written at a count of 5: evt_irq[4] still low when the write was answered");
+    end
+    order = '{32};
+    take_expecting(order, "threshold written at the count");
+    set_threshold(33, 3);
+    if (!evt_irq[4]) begin
+      error("threshold 3 written below a count of 5: evt_irq[4] still low when the write was answered");
+    end
+    order = '{33};
+    take_expecting(order, "threshold written below the count");
+    set_threshold(34, 0);
+    set_threshold(34, 6);
+    repeat (40) @(posedge core_clk);
+    if (evt_irq[4]) begin
+      error("threshold 6 written above a count of 4 raised the vector");
+    end
+    rises = irq_rises[4];
+    peer_event_timed(6'd34, 3'd4, arrival);
+    peer_event_timed(6'd34, 3'd4, arrival);
+    wait_raise(4, rises, 400, "count reaching a threshold written during the count", raise_edge);
+    if (raise_edge >= 0 && raise_edge != arrival) begin
+      error($sformatf("threshold 6 written during the count: raised on edge %0d, the sixth event arrived on %0d",
+                      raise_edge, arrival));
+    end
+    order = '{34};
+    take_expecting(order, "count reaching a written threshold");
+
+    // An event of level 0 is not counted
+    peer_event_timed(6'd34, 3'd4, arrival);
+    peer_event_timed(6'd34, 3'd0, arrival);
+    repeat (40) @(posedge core_clk);
+    expect_count(34, 1, "an event of level 0 on a held vector");
+    peer_event_timed(6'd36, 3'd0, arrival);
+    repeat (40) @(posedge core_clk);
+    expect_count(36, 0, "an event of level 0 alone");
+
+    // An event in the cycle of the take starts a new count of 1 at its own level
+    note("events: an event in the cycle its raised vector is taken");
+    set_holdoff(6, 255);
+    set_threshold(35, 2);
+    peer_event_timed(6'd35, 3'd4, arrival);
+    peer_event_timed(6'd35, 3'd4, arrival);
+    repeat (20) @(posedge core_clk);
+    peer_event_timed(6'd35, 3'd6, arrival);
+    while (peer.cycle < arrival - 1) begin
+      @(posedge core_clk);
+    end
+    #0.1;
+    evt_manual_ready = 1;
+    @(posedge core_clk);
+    #0.1;
+    evt_manual_ready = 0;
+    if (taken_log.size() == 0 || taken_log[$] != 35 || taken_cycle != arrival) begin
+      error($sformatf("the take meant for the cycle of the event's arrival on edge %0d took vector %0d on edge %0d", arrival,
+                      taken_log.size() > 0 ? taken_log[$] : -1, taken_cycle));
+    end
+    repeat (40) @(posedge core_clk);
+    if (evt_irq[6] || !model.held[35]) begin
+      error($sformatf("an event in the cycle of its vector's take: evt_irq %b, expected the vector held at level 6", evt_irq));
+    end
+    expect_count(35, 1, "an event in the cycle of its vector's take");
+    set_holdoff(6, 0);
+    set_holdoff(4, 0);
+    order = '{35, 34};
+    take_expecting(order, "vectors left held");
+
+    // Holdoff of each level, started just before a tick and just after one
+    note("events: holdoff timers at each level");
+    for (int level = 1; level < 8; level++) begin
+      set_holdoff(level, level);
+    end
+    for (int level = 1; level < 8; level++) begin
+      int held [2];
+      for (int late = 0; late < 2; late++) begin
+        bit [VECTOR_W-1:0] vector;
+        vector = 6'(8 * (level - 1) + 3 + late);
+        wait_for_phase(late ? 0 : 255);
+        rises = irq_rises[level];
+        peer_event_timed(vector, 3'(level), arrival);
+        wait_raise(level, rises, 256 * level + 400, $sformatf("holdoff %0d at level %0d", level, level), raise_edge);
+        check_hold(arrival, raise_edge, level, $sformatf("level %0d", level), shortest, longest);
+        held[late] = int'(raise_edge - arrival);
+        order = '{vector};
+        take_expecting(order, "held vector");
+      end
+      note($sformatf("events: level %0d with a holdoff of %0d held its vectors for %0d and %0d cycles", level, level,
+                     held[0], held[1]));
+    end
+
+    // A holdoff of 40 ticks carries the timer past bit 5, and 255 would not
+    // fit in the run's watchdog
+    set_holdoff(5, 40);
+    rises = irq_rises[5];
+    peer_event_timed(6'd52, 3'd5, arrival);
+    wait_raise(5, rises, 256 * 40 + 400, "holdoff 40 at level 5", raise_edge);
+    check_hold(arrival, raise_edge, 40, "holdoff 40 at level 5", shortest, longest);
+    order = '{52};
+    take_expecting(order, "held for 40 ticks");
+    note($sformatf("events: held vectors were raised after %0d to %0d cycles", shortest, longest));
+
+    // Two vectors of one level raised by one expiry: lowest vector first
+    note("events: vectors raised together");
+    wait_for_phase(20);
+    peer_event_timed(6'd30, 3'd3, arrival);
+    peer_event_timed(6'd25, 3'd3, arrival);
+    rises = irq_rises[3];
+    wait_raise(3, rises, 2000, "two vectors at level 3", raise_edge);
+    repeat (4) @(posedge core_clk);
+    order = '{25, 30};
+    take_expecting(order, "two vectors raised by one expiry");
+
+    // Every level expiring on one edge: highest level first, lines together
+    for (int level = 1; level < 8; level++) begin
+      set_holdoff(level, 2);
+    end
+    wait_for_phase(40);
+    for (int level = 1; level < 8; level++) begin
+      peer_event_timed(6'(40 + level), 3'(level), arrival);
+    end
+    rises = irq_rises[1];
+    wait_raise(1, rises, 1000, "seven levels together", raise_edge);
+    repeat (4) @(posedge core_clk);
+    for (int level = 2; level < 8; level++) begin
+      if (irq_rise_cycle[level] != irq_rise_cycle[1]) begin
+        error($sformatf("seven levels expiring together: evt_irq[%0d] rose at %0d, evt_irq[1] at %0d", level,
+                        irq_rise_cycle[level], irq_rise_cycle[1]));
+      end
+    end
+    order = '{47, 46, 45, 44, 43, 42, 41};
+    take_expecting(order, "seven levels raised together");
+
+    // An event reaching its threshold on the edge on which another level expires
+    set_holdoff(1, 1);
+    set_holdoff(5, 255);
+    set_threshold(44, 2);
+    peer_event_timed(6'd44, 3'd5, arrival);
+    wait_for_phase(100);
+    peer_event_timed(6'd17, 3'd1, arrival);
+    begin
+      longint expiry;
+      int phase;
+      phase = int'(8'(prescaler_seen + 8'(arrival - prescaler_cycle)));
+      expiry = arrival + 256 - phase + 1;
+      while (peer.cycle + send_delay < expiry) begin
+        @(posedge core_clk);
+      end
+      peer_event_timed(6'd44, 3'd5, arrival);
+      rises = irq_rises[5];
+      wait_raise(5, rises, 600, "threshold reached on an expiry", raise_edge);
+      repeat (4) @(posedge core_clk);
+      if (arrival != expiry) begin
+        note($sformatf("events: the threshold event arrived on edge %0d, the expiry was due on %0d", arrival, expiry));
+      end else if (irq_rise_cycle[1] != irq_rise_cycle[5]) begin
+        error($sformatf("threshold and expiry on one edge: evt_irq[5] rose at %0d, evt_irq[1] at %0d",
+                        irq_rise_cycle[5], irq_rise_cycle[1]));
+      end
+    end
+    order = '{44, 17};
+    take_expecting(order, "threshold and expiry together");
+
+    // An event in the cycle after the last held vector of its level left, on
+    // the edge on which the timer became due, is raised by that timer at once
+    note("events: an event after the last held vector of its level left");
+    set_holdoff(3, 1);
+    set_threshold(20, 2);
+    begin
+      longint first_arrival;
+      longint second_arrival;
+      bit met;
+      met = 0;
+      for (int attempt = 0; attempt < 3 && !met; attempt++) begin
+        wait_for_phase(128);
+        peer_event_timed(6'd20, 3'd3, arrival);
+        wait_for_phase(0);
+        peer_event_pair_timed(6'd20, 6'd21, 3'd3, first_arrival, second_arrival);
+        met = second_arrival == first_arrival + 1 && 8'(prescaler_seen + 8'(first_arrival - prescaler_cycle)) == 8'd0;
+        while (peer.cycle < second_arrival + 4) begin
+          @(posedge core_clk);
+        end
+        order = '{20, 21};
+        take_expecting(order, "events after the last held vector left");
+        if (!met) begin
+          note($sformatf("events: the pair arrived on edges %0d and %0d, not back to back on a tick edge", first_arrival,
+                         second_arrival));
+        end else if (taken_cycle > second_arrival + 100) begin
+          error($sformatf("an event after the last held vector left: taken on edge %0d, %0d cycles after it arrived",
+                          taken_cycle, taken_cycle - second_arrival));
+        end
+      end
+      if (!met) begin
+        error("an event after the last held vector left: the pair never arrived back to back on a tick edge");
+      end
+    end
+
+    // Every vector held alone at its level, for every level, seven vectors
+    // at a time, so that each vector's own term of each level's timer is used
+    note("events: every vector held at every level");
+    for (int k = 0; k < 8; k++) begin
+      moderation_write(REG_THRESHOLD + 16'(4 * k), 0);
+    end
+    for (int level = 1; level < 8; level++) begin
+      set_holdoff(level, 1);
+    end
+    for (int round = 0; round < VECTORS; round++) begin
+      int waited;
+      order.delete();
+      for (int level = 7; level >= 1; level--) begin
+        order.push_back((round + 9 * level) % VECTORS);
+        peer_event_timed(6'(order[$]), 3'(level), arrival);
+      end
+      waited = 0;
+      while ((model.held_count() > 0 || timed_events.size() > 0) && waited < 600) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      take_expecting(order, $sformatf("round %0d of vectors held at every level", round));
+    end
+
+    // Every count stops at 15
+    note("events: every count stopping at 15");
+    set_holdoff(2, 255);
+    for (int v = 0; v < VECTORS; v++) begin
+      for (int k = 0; k < 17; k++) begin
+        peer_event_timed(6'(v), 3'd2, arrival);
+      end
+    end
+    repeat (40) @(posedge core_clk);
+    for (int k = 0; k < 8; k++) begin
+      expect_count(8 * k, 15, "17 events on every vector");
+    end
+    set_holdoff(2, 0);
+    order.delete();
+    for (int v = 0; v < VECTORS; v++) begin
+      order.push_back(v);
+    end
+    take_expecting(order, "every vector after 17 events");
+
+    for (int level = 1; level < 8; level++) begin
+      set_holdoff(level, 0);
+    end
+    for (int k = 0; k < 8; k++) begin
+      moderation_write(REG_THRESHOLD + 16'(4 * k), 0);
+    end
+    lockstep = 0;
+    note($sformatf("events: coalescing checked against the model in every cycle, %0d mismatches", lockstep_errors));
+  endtask
+
+  // Coalescing across a core reset in mid-traffic, and the first accesses after it
+  task automatic coalesce_core_reset();
+    bit [1:0] statuses [$];
+    longint arrivals [$];
+    longint arrival;
+    longint raise_edge;
+    int rises;
+    int order [$];
+
+    note("core reset: coalescing state");
+    evt_auto_take = 0;
+    core_reset(20.0);
+    repeat (4) @(posedge core_clk);
+    wait_link_up(4000, "retrain before the coalescing case");
+    resync_inbound_counts();
+    set_default_windows();
+    calibrate_event_path();
+    set_holdoff(3, 40);
+    set_holdoff(5, 255);
+    set_threshold(12, 4);
+    set_threshold(21, 2);
+    for (int k = 0; k < 3; k++) begin
+      peer_event_timed(6'd12, 3'd3, arrival);
+    end
+    for (int k = 0; k < 6; k++) begin
+      peer_event_timed(6'd20, 3'd5, arrival);
+    end
+    peer_event_timed(6'd21, 3'd5, arrival);
+    peer_event_timed(6'd21, 3'd5, arrival);
+    repeat (300) @(posedge core_clk);
+    expect_count(12, 3, "held before the core reset");
+    expect_count(20, 6, "held before the core reset");
+    if (!evt_irq[5] || evt_irq[3]) begin
+      error($sformatf("evt_irq %b before the core reset, expected level 5 raised and level 3 held", evt_irq));
+    end
+
+    // Traffic both ways and a HOLDOFF write in the crossing when the reset comes
+    preload_remote_lines(OUT_LOCAL + 48'h4_0000, 8);
+    for (int i = 0; i < 8; i++) begin
+      void'(write_burst(OUT_LOCAL + 48'h1_0000 + 48'(256 * i), 16));
+      void'(read_burst(OUT_LOCAL + 48'h4_0000 + 48'(256 * i), 4));
+      peer_write(IN_REMOTE + 48'h2_0000 + 48'(64 * i), random_line());
+    end
+    repeat (40) @(posedge core_clk);
+    // The reset comes 2 ns after the node took the write's data word, while
+    // the write crosses into the core domain
+    lockstep_paused = 1;
+    ring.send(ring.make_header(0, 1, 0, REG_HOLDOFF + 16'd24), 32'h77);
+    #2.0;
+    core_rst_n = 0;
+    dut_core_reset_effects();
+    collect_responses(REG_HOLDOFF + 16'd24, 30, statuses, arrivals);
+    if (statuses.size() != 1 || statuses[0] != 2) begin
+      error($sformatf("HOLDOFF write in the crossing at a core reset got %0d responses, the first with status %0d",
+                      statuses.size(), statuses.size() > 0 ? statuses[0] : 0));
+    end
+    repeat (10) @(posedge core_clk);
+
+    // A ring access and an inbound event in the first cycle after the reset ends
+    #0.4;
+    core_rst_n = 1;
+    lockstep_paused = 0;
+    while (domain_edges < 4) begin
+      @(posedge core_clk);
+    end
+    fork
+      begin
+        bit [31:0] data;
+        bit [1:0] status;
+        bit answered;
+        realtime sent_time;
+        sent_time = $realtime;
+        ring.access(0, REG_HOLDOFF + 16'd12, 0, status, data, answered);
+        while (answered && status == 2 && $realtime - sent_time < CORE_DOWN_GRACE_NS) begin
+          note("core reset: HOLDOFF (3) read in the first cycle after the reset answered with an error, repeated");
+          ring.access(0, REG_HOLDOFF + 16'd12, 0, status, data, answered);
+        end
+        if (!answered || status != 0 || data != 0) begin
+          error($sformatf("HOLDOFF (3) read in the first cycle after a core reset: answered %0b status %0d data %h",
+                          answered, status, data));
+        end
+      end
+      begin
+        rises = irq_rises[3];
+        peer.send_event(6'd12, 3'd3);
+      end
+    join
+
+    // The peer still takes the link for up and sends the event at once. Our
+    // side is training, so the event is lost and the peer drops it in the
+    // reset round.
+    wait_link_up(4000, "retrain after the core reset in the coalescing case");
+    resync_inbound_counts();
+    repeat (100) @(posedge core_clk);
+    if (irq_rises[3] != rises) begin
+      error("an event sent while our side was training after a core reset was raised");
+    end
+    expect_count(12, 0, "event sent while our side was training");
+    reg_write(REG_THRESHOLD + 16'h4, 32'h0003_0000);
+    model.register_write(REG_THRESHOLD + 16'h4, 32'h0003_0000);
+    expect_moderation(REG_THRESHOLD + 16'h4, "THRESHOLD (1) written after a core reset");
+    expect_moderation(REG_HOLDOFF + 16'd20, "HOLDOFF (5) after a core reset");
+    expect_moderation(REG_HOLDOFF + 16'd24, "HOLDOFF (6) written in the crossing at a core reset");
+    expect_moderation(REG_THRESHOLD + 16'h8, "THRESHOLD (2) after a core reset");
+    wait_inbound(2000, "inbound writes after the core reset");
+    peer_event_timed(6'd12, 3'd3, arrival);
+    wait_raise(3, rises, 600, "event after the core reset", raise_edge);
+    if (raise_edge >= 0 && raise_edge != arrival) begin
+      error($sformatf("event after the core reset, with the holdoffs back at 0: raised %0d cycles after it arrived",
+                      raise_edge - arrival));
+    end
+    expect_count(12, 1, "first event after the core reset");
+    expect_count(20, 0, "vector held at the core reset");
+    expect_count(21, 0, "vector raised at the core reset");
+    order = '{12};
+    take_expecting(order, "first event after the core reset");
+
+    // The prescaler restarted with the domain, so the lockstep check holds
+    // a timer's expiry to the cycle
+    begin
+      int shortest;
+      int longest;
+      shortest = 1 << 30;
+      longest = 0;
+      set_holdoff(3, 2);
+      rises = irq_rises[3];
+      peer_event_timed(6'd13, 3'd3, arrival);
+      wait_raise(3, rises, 1000, "holdoff after the core reset", raise_edge);
+      check_hold(arrival, raise_edge, 2, "holdoff after the core reset", shortest, longest);
+      order = '{13};
+      take_expecting(order, "held after the core reset");
+      set_holdoff(3, 0);
+    end
+    lockstep = 0;
+    note($sformatf("core reset: coalescing checked against the model in every cycle, %0d mismatches", lockstep_errors));
+  endtask
+
+  // Coalescing runs on through a ring reset in mid-traffic
+  task automatic coalesce_ring_reset();
+    longint arrival;
+    longint raise_edge;
+    int rises;
+    int order [$];
+    realtime release_time;
+
+    note("ring: coalescing across a ring reset");
+    calibrate_event_path();
+    set_holdoff(3, 40);
+    set_holdoff(5, 1);
+    set_holdoff(6, 1);
+    set_threshold(9, 6);
+    set_threshold(12, 2);
+    for (int k = 0; k < 2; k++) begin
+      peer_event_timed(6'd9, 3'd3, arrival);
+    end
+    peer_event_timed(6'd12, 3'd5, arrival);
+    repeat (40) @(posedge core_clk);
+
+    // The level 5 and 6 timers expire while the ring is in reset
+    for (int i = 0; i < 8; i++) begin
+      void'(write_burst(OUT_LOCAL + 48'h2_0000 + 48'(256 * i), 16));
+      peer_write(IN_REMOTE + 48'h2_0000 + 48'(64 * i), random_line());
+    end
+    rises = irq_rises[6];
+    release_time = $realtime + 400.77;
+    fork
+      ring_reset(400.0);
+      begin
+        wait_inbound(300, "inbound writes before events in a ring reset");
+        peer_event_timed(6'd10, 3'd6, arrival);
+        peer_event_timed(6'd9, 3'd3, arrival);
+        peer_event_timed(6'd9, 3'd3, arrival);
+        wait_raise(6, rises, 300, "level 6 during a ring reset", raise_edge);
+        if (ring_rst_n) begin
+          error("level 6 was raised after the ring reset, too late for this case");
+        end
+      end
+    join
+    first_cycle_after_ring_reset();
+    expect_count(9, 4, "held across a ring reset");
+    order = '{10, 12};
+    take_expecting(order, "raised during a ring reset");
+
+    // A ring access and an inbound event in the first cycle after the next ring reset
+    set_holdoff(5, 40);
+    peer_event_timed(6'd12, 3'd5, arrival);
+    repeat (20) @(posedge core_clk);
+    rises = irq_rises[5];
+    release_time = $realtime + 60.77;
+    fork
+      begin
+        bit [31:0] data;
+        bit [1:0] status;
+        bit answered;
+        ring_reset(60.0);
+        first_cycle_after_ring_reset();
+        ring.access(1, REG_THRESHOLD + 16'h4, 32'h0002_0040, status, data, answered);
+        if (!answered || status != 0) begin
+          error($sformatf("THRESHOLD (1) write in the first cycle after a ring reset: answered %0b status %0d",
+                          answered, status));
+        end
+        model.register_write(REG_THRESHOLD + 16'h4, 32'h0002_0040);
+      end
+      begin
+        realtime first_edge;
+        realtime arrival_time;
+        lockstep_paused = 1;
+        first_edge = ring_edge_time + 10.0 * $ceil((release_time - ring_edge_time) / 10.0);
+        while ($realtime < first_edge + 15.0 - send_delay) begin
+          @(posedge core_clk);
+        end
+        peer_event_timed(6'd12, 3'd5, arrival);
+        arrival_time = $realtime + real'(arrival - peer.cycle);
+        if (arrival_time <= first_edge + 10.0 || arrival_time > first_edge + 20.0) begin
+          error($sformatf("the event meant for the first ring cycle after a ring reset reaches the pending table %0.1f ns after the first ring edge",
+                          arrival_time - first_edge));
+        end
+      end
+    join
+    wait_raise(5, rises, 300, "threshold reached in the first cycle after a ring reset", raise_edge);
+    if (raise_edge >= 0 && raise_edge != arrival) begin
+      error($sformatf("second event for vector 12 arrived on edge %0d, raised on %0d", arrival, raise_edge));
+    end
+    if (!evt_irq[3]) begin
+      error("threshold 4 written at a count of 4 in the first cycle after a ring reset did not raise vector 9");
+    end
+    repeat (4) @(posedge core_clk);
+    lockstep_paused = 0;
+    expect_moderation(REG_HOLDOFF + 16'd12, "HOLDOFF (3) after ring resets");
+    expect_moderation(REG_HOLDOFF + 16'd24, "HOLDOFF (6) after ring resets");
+    expect_moderation(REG_THRESHOLD + 16'h4, "THRESHOLD (1) after ring resets");
+    expect_count(12, 2, "vector 12 after ring resets");
+    order = '{12, 9};
+    take_expecting(order, "raised after a ring reset");
+    for (int level = 1; level < 8; level++) begin
+      set_holdoff(level, 0);
+    end
+    moderation_write(REG_THRESHOLD + 16'h4, 0);
+    wait_writes(2000, "writes across the ring resets");
+    wait_inbound(2000, "inbound writes across the ring resets");
+    lockstep = 0;
+    note($sformatf("ring: coalescing checked against the model in every cycle, %0d mismatches", lockstep_errors));
+  endtask
+
   // Lane skew from 0 to 8 cycles with a core reset at each, and bring-up at several round trips
   task automatic test_skew();
     int skews [6][4] = '{'{0, 0, 0, 0}, '{8, 0, 0, 0}, '{0, 8, 3, 5}, '{1, 2, 3, 4}, '{8, 8, 8, 8}, '{5, 0, 8, 1}};
@@ -4313,13 +5283,13 @@
       "workload": watchdog_cycles = 40000;
       "ack_latency": watchdog_cycles = 20000;
       "link_errors": watchdog_cycles = 80000;
-      "core_reset": watchdog_cycles = 40000;
+      "core_reset": watchdog_cycles = 60000;
       "peer_reset": watchdog_cycles = 30000;
       "ring": watchdog_cycles = 120000;
       "windows": watchdog_cycles = 40000;
       "combiner": watchdog_cycles = 40000;
       "reads": watchdog_cycles = 40000;
-      "events": watchdog_cycles = 40000;
+      "events": watchdog_cycles = 120000;
       "skew": watchdog_cycles = 60000;
       "credits": watchdog_cycles = 10000;
       default: begin
