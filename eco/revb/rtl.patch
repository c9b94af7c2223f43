Revision B's RTL: coalescing of inbound events as *Interface of icb*,
"Revision B: interrupt coalescing", specifies it, with the moderation
registers in the event block and ID 0x1CB0_000B. Made with diff -ruN between
revision A's rtl/ and the edited copy, with the file dates left out, and
applied to a copy of the repository with patch -p1.

diff -ruN a/rtl/icb.sv b/rtl/icb.sv
--- a/rtl/icb.sv
+++ b/rtl/icb.sv
@@ -157,6 +157,7 @@
   logic [31:0] access_wdata;
   logic        access_done;
   logic [31:0] access_rdata;
+  logic [31:0] moderation_rdata;
 
   //--------------------------------------------------------------------------
   // Outbound group
@@ -799,26 +800,31 @@
   );
 
   icb_events u_events (
-    .clk             (core_clk),
-    .rst_n           (core_rst_sync),
-    .scan_en         (scan_en),
-    .evt_tx_valid    (evt_tx_valid),
-    .evt_tx_ready    (evt_tx_ready),
-    .evt_tx_vector   (evt_tx_vector),
-    .evt_tx_level    (evt_tx_level),
-    .evt_out_valid   (evt_out_valid),
-    .evt_out_ready   (evt_out_ready),
-    .evt_out_vector  (evt_out_vector),
-    .evt_out_level   (evt_out_level),
-    .stat_event_drop (stat_event_drop),
-    .rx_event_valid  (rx_event_valid),
-    .rx_event_vector (rx_event_vector),
-    .rx_event_level  (rx_event_level),
-    .evt_irq         (evt_irq),
-    .evt_rx_valid    (evt_rx_valid),
-    .evt_rx_ready    (evt_rx_ready),
-    .evt_rx_vector   (evt_rx_vector),
-    .evt_rx_level    (evt_rx_level)
+    .clk              (core_clk),
+    .rst_n            (core_rst_sync),
+    .scan_en          (scan_en),
+    .evt_tx_valid     (evt_tx_valid),
+    .evt_tx_ready     (evt_tx_ready),
+    .evt_tx_vector    (evt_tx_vector),
+    .evt_tx_level     (evt_tx_level),
+    .evt_out_valid    (evt_out_valid),
+    .evt_out_ready    (evt_out_ready),
+    .evt_out_vector   (evt_out_vector),
+    .evt_out_level    (evt_out_level),
+    .stat_event_drop  (stat_event_drop),
+    .rx_event_valid   (rx_event_valid),
+    .rx_event_vector  (rx_event_vector),
+    .rx_event_level   (rx_event_level),
+    .evt_irq          (evt_irq),
+    .evt_rx_valid     (evt_rx_valid),
+    .evt_rx_ready     (evt_rx_ready),
+    .evt_rx_vector    (evt_rx_vector),
+    .evt_rx_level     (evt_rx_level),
+    .access_valid     (access_valid),
+    .access_write     (access_write),
+    .access_addr      (access_addr),
+    .access_wdata     (access_wdata),
+    .moderation_rdata (moderation_rdata)
   );
 
   icb_ring_node u_ring_node (
@@ -851,6 +857,7 @@
     .access_wdata             (access_wdata),
     .access_done              (access_done),
     .access_rdata             (access_rdata),
+    .moderation_rdata         (moderation_rdata),
     .window_cfg               (window_cfg),
     .inbound_cfg              (inbound_cfg),
     .link_cfg                 (link_cfg),
diff -ruN a/rtl/icb_events.sv b/rtl/icb_events.sv
--- a/rtl/icb_events.sv
+++ b/rtl/icb_events.sv
@@ -1,7 +1,9 @@
 // Event ports. Outbound events go from evt_tx to the combiner, which orders
 // them behind earlier writes, and level 0 is dropped and counted. Inbound
-// events set a pending bit and level per vector. The offer on evt_rx, highest
-// level and then lowest vector, is built in two registered stages.
+// events set a pending bit and level per vector, and a pending vector is held
+// until its event count reaches its threshold or its level's holdoff timer
+// expires. Only raised vectors drive evt_irq and the offer on evt_rx, highest
+// level and then lowest vector, which is built in two registered stages.
 module icb_events
   import icb_pkg::*;
 (
@@ -27,6 +29,13 @@
   input  logic [VECTOR_W-1:0] rx_event_vector,
   input  logic [LEVEL_W-1:0]  rx_event_level,
 
+  // Moderation registers on the ring access port
+  input  logic                access_valid,
+  input  logic                access_write,
+  input  logic [13:0]         access_addr,
+  input  logic [31:0]         access_wdata,
+  output logic [31:0]         moderation_rdata,
+
   // Inbound event pins
   output logic [7:1]          evt_irq,
   output logic                evt_rx_valid,
@@ -74,35 +83,303 @@
     end
   end
 
-  // Pending table
+  // Moderation registers: holdoff per level at word 0x200 + L, thresholds
+  // eight vectors a word from 0x210, event counts from 0x220
+  localparam logic [10:0] A_HOLDOFF_PAGE = 11'h040;
+  localparam logic [10:0] A_THRESHOLD_PAGE = 11'h042;
+  localparam logic [10:0] A_COUNT_PAGE = 11'h044;
+
+  logic       write_strobe;
+  logic [2:0] index;
+  logic       hit_holdoff;
+  logic       hit_threshold;
+  logic       hit_count;
+
+  assign write_strobe = access_valid & access_write;
+  assign index = access_addr[2:0];
+  assign hit_holdoff = access_addr[13:3] == A_HOLDOFF_PAGE;
+  assign hit_threshold = access_addr[13:3] == A_THRESHOLD_PAGE;
+  assign hit_count = access_addr[13:3] == A_COUNT_PAGE;
+
+  // Level 0 has no holdoff register and reads as zero. Threshold words hold
+  // eight vectors each, so both views have the same bits.
+  logic [7:0][7:0]         holdoff;
+  logic [7:1][7:0]         holdoff_next;
+  logic [7:0][31:0]        threshold_word;
+  logic [VECTORS-1:0][3:0] threshold;
+
+  assign holdoff[0] = '0;
+
+  for (genvar l = 1; l < 8; l++) begin : g_holdoff
+    logic       gclk;
+    logic       load;
+    logic [7:0] value;
+
+    assign load = (write_strobe & hit_holdoff & (index == 3'(l))) | !rst_q;
+    assign holdoff_next[l] = load ? (rst_q ? access_wdata[7:0] : '0) : value;
+
+    icb_clock_gate u_gate (
+      .clk     (clk),
+      .enable  (load),
+      .scan_en (scan_en),
+      .gclk    (gclk)
+    );
+
+    always_ff @(posedge gclk) begin
+      if (!rst_q) begin
+        value <= '0;
+      end else begin
+        value <= access_wdata[7:0];
+      end
+    end
+
+    assign holdoff[l] = value;
+  end
+
+  for (genvar k = 0; k < 8; k++) begin : g_threshold
+    logic        gclk;
+    logic [31:0] word;
+
+    icb_clock_gate u_gate (
+      .clk     (clk),
+      .enable  ((write_strobe & hit_threshold & (index == 3'(k))) | !rst_q),
+      .scan_en (scan_en),
+      .gclk    (gclk)
+    );
+
+    always_ff @(posedge gclk) begin
+      if (!rst_q) begin
+        word <= '0;
+      end else begin
+        word <= access_wdata;
+      end
+    end
+
+    assign threshold_word[k] = word;
+  end
+
+  assign threshold = threshold_word;
+
+  // Tick prescaler, free running from the end of reset
+  logic [7:0] prescaler;
+  logic       tick;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      prescaler <= '0;
+    end else begin
+      prescaler <= prescaler + 8'd1;
+    end
+  end
+
+  assign tick = prescaler == 8'hFF;
+
+  // Pending table. A pending vector is held or raised. At most one event
+  // arrives in a cycle, so we select the arriving vector's count, level and
+  // threshold once, form its next values once, and load them into that
+  // vector alone.
   logic [VECTORS-1:0]              pending;
+  logic [VECTORS-1:0]              held;
   logic [VECTORS-1:0][LEVEL_W-1:0] level;
+  logic [VECTORS-1:0][3:0]         count;
+  logic [VECTORS-1:0]              raised;
+  logic [VECTORS-1:0]              threshold_raise;
+  logic [7:1]                      held_any;
+  logic [7:0]                      raise_level;
   logic                            offer_fire;
 
+  assign raised = pending & ~held;
+
+  // Arriving vector
+  logic                event_valid;
+  logic                event_pending;
+  logic [LEVEL_W-1:0]  event_old_level;
+  logic [3:0]          event_old_count;
+  logic [3:0]          event_threshold;
+  logic                event_taken;
+  logic                event_fresh;
+  logic                event_level_up;
+  logic [3:0]          event_stepped_count;
+  logic                event_raise_level;
+  logic                raise_fresh;
+  logic                raise_held;
+  logic [LEVEL_W-1:0]  event_level;
+  logic [3:0]          event_count;
+
+  assign event_valid = rx_event_valid & (rx_event_level != '0);
+
+  // The arriving vector's state is an AND-OR on the decoded vector number
+  logic [VECTORS-1:0] event_line;
+
+  for (genvar v = 0; v < VECTORS; v++) begin : g_event_line
+    assign event_line[v] = rx_event_vector == VECTOR_W'(v);
+  end
+
+  always_comb begin
+    event_pending = 1'b0;
+    event_old_level = '0;
+    event_old_count = '0;
+    event_threshold = '0;
+    for (int v = 0; v < VECTORS; v++) begin
+      event_pending = event_pending | (event_line[v] & pending[v]);
+      event_old_level = event_old_level | ({LEVEL_W{event_line[v]}} & level[v]);
+      event_old_count = event_old_count | ({4{event_line[v]}} & count[v]);
+      event_threshold = event_threshold | ({4{event_line[v]}} & threshold[v]);
+    end
+  end
+  assign event_taken = offer_fire & (evt_rx_vector == rx_event_vector);
+  assign event_fresh = !event_pending | event_taken;
+  assign event_level_up = rx_event_level > event_old_level;
+  assign event_stepped_count = (event_old_count != 4'hF) ? event_old_count + 4'd1 : event_old_count;
+  assign event_raise_level = raise_level[rx_event_level];
+
+  // A take comes from evt_rx_ready late in the cycle, so the raise of a
+  // vector that starts again (new, or taken with an event in the same
+  // cycle) is formed apart and selected last
+  assign raise_fresh = (event_threshold == 4'd1) | event_raise_level;
+  assign raise_held = ((event_threshold != '0) & (event_stepped_count >= event_threshold))
+                      | (event_level_up ? event_raise_level : raise_level[event_old_level]);
+  assign event_level = (event_fresh | event_level_up) ? rx_event_level : event_old_level;
+  assign event_count = event_fresh ? 4'd1 : event_stepped_count;
+
+  // A held vector that gets no event can only reach its threshold when the
+  // threshold is written, and threshold_raise covers the cycle after that
   for (genvar v = 0; v < VECTORS; v++) begin : g_vector
     logic arrive;
     logic cleared;
+    logic gclk;
 
-    assign arrive = rx_event_valid & (rx_event_vector == VECTOR_W'(v)) & (rx_event_level != '0);
+    assign arrive = event_valid & event_line[v];
     assign cleared = offer_fire & (evt_rx_vector == VECTOR_W'(v));
 
-    // An event in the cycle of the take stays pending at its own level
     always_ff @(posedge clk) begin
       if (!rst_q) begin
         pending[v] <= 1'b0;
-        level[v] <= '0;
-      end else if (arrive) begin
-        pending[v] <= 1'b1;
-        if (!pending[v] || cleared || rx_event_level > level[v]) begin
-          level[v] <= rx_event_level;
+        held[v] <= 1'b0;
+      end else begin
+        pending[v] <= arrive | (pending[v] & !cleared);
+        if (arrive) begin
+          held[v] <= event_fresh ? !raise_fresh : held[v] & !raise_held;
+        end else begin
+          held[v] <= held[v] & !cleared & !threshold_raise[v] & !raise_level[level[v]];
         end
-      end else if (cleared) begin
-        pending[v] <= 1'b0;
       end
     end
+
+    // Level and count have no reset and a take leaves them, because they are
+    // used only while the vector is pending and its first event sets them
+    icb_clock_gate u_gate (
+      .clk     (clk),
+      .enable  (arrive),
+      .scan_en (scan_en),
+      .gclk    (gclk)
+    );
+
+    always_ff @(posedge gclk) begin
+      level[v] <= event_level;
+      count[v] <= event_count;
+    end
   end
 
-  // Stage 1: lowest pending vector of each level, and the interrupt lines
+  // Holdoff timers. A level's timer counts ticks while the level has a held
+  // vector, and it expires in every cycle that starts with it at or above
+  // the holdoff, so holdoff 0 raises at once. We register the expiry from
+  // the next timer and holdoff values, so that the per-level OR of the held
+  // bits and the compare sit on the way into this flop and only the select
+  // by level is left in front of the held bits. A reset clears the timers
+  // through held_any, since held is reset, and sets expire.
+  logic [7:1][7:0] timer;
+  logic [7:1]      expire;
+
+  assign raise_level = {expire, 1'b0};
+
+  for (genvar l = 1; l < 8; l++) begin : g_timer
+    logic [7:0] next;
+
+    always_comb begin
+      next = timer[l];
+      if (!held_any[l] || expire[l]) begin
+        next = '0;
+      end else if (tick) begin
+        next = timer[l] + 8'd1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      timer[l] <= next;
+      expire[l] <= next >= holdoff_next[l];
+    end
+  end
+
+  // Moderation read word, registered in icb_regs. It is an AND-OR of the
+  // words on decoded selects, and the counts of a word are masked by their
+  // pending bits after the select.
+  logic [7:0]       select_holdoff;
+  logic [7:0]       select_threshold;
+  logic [7:0]       select_count;
+  logic [7:0][31:0] count_word;
+  logic [7:0][7:0]  pending_word;
+  logic [31:0]      count_read;
+  logic [7:0]       pending_read;
+
+  assign count_word = count;
+  assign pending_word = pending;
+
+  for (genvar k = 0; k < 8; k++) begin : g_select
+    assign select_holdoff[k] = hit_holdoff & (index == 3'(k));
+    assign select_threshold[k] = hit_threshold & (index == 3'(k));
+    assign select_count[k] = index == 3'(k);
+  end
+
+  always_comb begin
+    moderation_rdata = '0;
+    count_read = '0;
+    pending_read = '0;
+    for (int k = 0; k < 8; k++) begin
+      moderation_rdata = moderation_rdata | ({32{select_holdoff[k]}} & {24'd0, holdoff[k]});
+      moderation_rdata = moderation_rdata | ({32{select_threshold[k]}} & threshold_word[k]);
+      count_read = count_read | ({32{select_count[k]}} & count_word[k]);
+      pending_read = pending_read | ({8{select_count[k]}} & pending_word[k]);
+    end
+    for (int i = 0; i < 8; i++) begin
+      moderation_rdata[4 * i +: 4] = moderation_rdata[4 * i +: 4] | ({4{hit_count & pending_read[i]}} & count_read[4 * i +: 4]);
+    end
+  end
+
+  // Threshold write. The written thresholds are compared with the word's
+  // counts as they will be at the end of the cycle, and a held vector at or
+  // above its new threshold is raised at the end of the next cycle.
+  logic [7:0] written_raise;
+  logic [2:0] written_word;
+  logic       written_valid;
+
+  for (genvar i = 0; i < 8; i++) begin : g_written
+    logic [3:0] next_count;
+    logic [3:0] written_threshold;
+
+    assign next_count = (event_valid && event_line[8 * index + i]) ? event_count : count_read[4 * i +: 4];
+    assign written_threshold = access_wdata[4 * i +: 4];
+
+    always_ff @(posedge clk) begin
+      written_raise[i] <= (written_threshold != '0) & (next_count >= written_threshold);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      written_valid <= 1'b0;
+    end else begin
+      written_valid <= write_strobe & hit_threshold;
+    end
+    written_word <= index;
+  end
+
+  for (genvar v = 0; v < VECTORS; v++) begin : g_threshold_raise
+    assign threshold_raise[v] = written_valid & (written_word == 3'(v / 8)) & written_raise[v % 8];
+  end
+
+  // Stage 1: lowest raised vector of each level, the interrupt lines, and the
+  // levels that hold a vector
   logic [7:1][VECTOR_W-1:0] first_vector;
   logic [7:1][VECTOR_W-1:0] lowest;
   logic [7:1]               any;
@@ -110,12 +387,16 @@
   always_comb begin
     for (int l = 1; l < 8; l++) begin
       any[l] = 1'b0;
+      held_any[l] = 1'b0;
       lowest[l] = '0;
       for (int v = VECTORS - 1; v >= 0; v--) begin
-        if (pending[v] && level[v] == LEVEL_W'(l)) begin
+        if (raised[v] && level[v] == LEVEL_W'(l)) begin
           any[l] = 1'b1;
           lowest[l] = VECTOR_W'(v);
         end
+        if (held[v] && level[v] == LEVEL_W'(l)) begin
+          held_any[l] = 1'b1;
+        end
       end
     end
   end
diff -ruN a/rtl/icb_regs.sv b/rtl/icb_regs.sv
--- a/rtl/icb_regs.sv
+++ b/rtl/icb_regs.sv
@@ -18,6 +18,7 @@
   input  logic [31:0]               access_wdata,
   output logic                      access_done,
   output logic [31:0]               access_rdata,
+  input  logic [31:0]               moderation_rdata,
 
   // Configuration
   output window_cfg_t [WINDOWS-1:0] window_cfg,
@@ -40,7 +41,7 @@
   input  logic                      stat_peer_reset
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h1CB0_000A;
+  localparam logic [31:0] ID_VALUE = 32'h1CB0_000B;
   localparam int COUNTERS = 8;
 
   // Word addresses
@@ -322,11 +323,11 @@
     end
   end
 
-  // Read word, an AND-OR of every readable register
+  // Read word, an AND-OR of every readable register and the moderation word
   logic [31:0] read_word;
 
   always_comb begin
-    read_word = '0;
+    read_word = moderation_rdata;
     if (access_addr == A_ID) begin
       read_word = ID_VALUE;
     end
