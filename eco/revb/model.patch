Revision B's reference model: coalescing of inbound events as *Interface of
icb*, "Revision B: interrupt coalescing", specifies it. Made with diff -u from
the edited model, and applied to a copy of the repository with patch -p1.

--- a/model/icb_ref_model.sv
+++ b/model/icb_ref_model.sv
@@ -161,8 +161,26 @@
     bit bad_remote [bit [LINE_ADDR_W-1:0]];
     bit bad_written;
 
-    // Inbound events: pending vectors and their levels
+    // Inbound events: pending vectors and their levels. A pending vector is
+    // raised (seen on evt_irq and evt_rx) or held by coalescing.
     bit [LEVEL_W-1:0] pending_level [VECTORS];
+    bit held [VECTORS];
+    bit [3:0] event_count [VECTORS];
+
+    // Coalescing registers, timers and tick prescaler
+    bit [3:0] threshold [VECTORS];
+    bit [7:0] holdoff [8];
+    bit [7:0] timer [8];
+    bit [7:0] prescaler;
+
+    // Timers at the start of the current cycle
+    bit held_at_start [8];
+    bit expiring [8];
+
+    // A ring write performed in the current cycle, applied at its end
+    bit write_queued;
+    bit [15:0] write_address;
+    bit [31:0] write_data;
 
     // Expected counters
     int event_drops;
@@ -175,9 +193,7 @@
       foreach (inbound[w]) begin
         inbound[w] = '{default: 0};
       end
-      foreach (pending_level[v]) begin
-        pending_level[v] = 0;
-      end
+      core_reset_events();
     endfunction
 
     // Window translation
@@ -432,30 +448,158 @@
       return 1;
     endfunction
 
-    // Inbound events: one pending bit per vector, at the higher level
+    // Inbound events with revision B's coalescing. The bench calls clock()
+    // at the end of every core_clk cycle once the core domain has left reset,
+    // and calls take() before inbound_event() when both fall in one cycle.
+    // Without clock() and with the reset values this is revision A's model.
+
+    function void core_reset_events();
+      foreach (pending_level[v]) begin
+        pending_level[v] = 0;
+        held[v] = 0;
+        event_count[v] = 0;
+        threshold[v] = 0;
+      end
+      for (int level = 0; level < 8; level++) begin
+        holdoff[level] = 0;
+        timer[level] = 0;
+        held_at_start[level] = 0;
+        expiring[level] = 0;
+      end
+      prescaler = 0;
+      write_queued = 0;
+    endfunction
+
+    function bit raise_due(input int vector);
+      bit [LEVEL_W-1:0] level;
+      level = pending_level[vector];
+      return (threshold[vector] != 0 && event_count[vector] >= threshold[vector]) || holdoff[level] == 0
+             || expiring[level];
+    endfunction
+
+    // An event reaching the pending table in the current cycle
     function void inbound_event(input bit [VECTOR_W-1:0] vector, input bit [LEVEL_W-1:0] level);
-      if (level > pending_level[vector]) begin
+      if (level == 0) begin
+        return;
+      end
+      if (pending_level[vector] == 0) begin
         pending_level[vector] = level;
+        held[vector] = 1;
+        event_count[vector] = 1;
+      end else begin
+        if (level > pending_level[vector]) begin
+          pending_level[vector] = level;
+        end
+        if (event_count[vector] != 4'd15) begin
+          event_count[vector]++;
+        end
+      end
+      if (held[vector] && raise_due(vector)) begin
+        held[vector] = 0;
+      end
+    endfunction
+
+    // The end of a core_clk cycle: raises, timers, the tick and a register write
+    function void clock();
+      bit tick;
+      tick = prescaler == 8'd255;
+      foreach (pending_level[v]) begin
+        if (pending_level[v] != 0 && held[v] && raise_due(v)) begin
+          held[v] = 0;
+        end
+      end
+      for (int level = 1; level < 8; level++) begin
+        if (!held_at_start[level] || expiring[level]) begin
+          timer[level] = 0;
+        end else if (tick) begin
+          timer[level]++;
+        end
+      end
+      prescaler++;
+      if (write_queued) begin
+        apply_write(write_address, write_data);
+        write_queued = 0;
+      end
+      for (int level = 0; level < 8; level++) begin
+        held_at_start[level] = 0;
+      end
+      foreach (pending_level[v]) begin
+        if (pending_level[v] != 0 && held[v]) begin
+          held_at_start[pending_level[v]] = 1;
+        end
+      end
+      for (int level = 1; level < 8; level++) begin
+        expiring[level] = timer[level] >= holdoff[level];
       end
     endfunction
 
+    // Ring registers of revision B, by byte address
+
+    function void register_write(input bit [15:0] address, input bit [31:0] data);
+      write_queued = 1;
+      write_address = address;
+      write_data = data;
+    endfunction
+
+    function void apply_write(input bit [15:0] address, input bit [31:0] data);
+      int index;
+      index = int'(address[5:2]);
+      if (address >= 16'h804 && address <= 16'h81C) begin
+        holdoff[index] = data[7:0];
+      end else if (address >= 16'h840 && address <= 16'h85C) begin
+        for (int i = 0; i < 8; i++) begin
+          threshold[8 * index + i] = data[4*i +: 4];
+        end
+      end
+    endfunction
+
+    // Returns 0 for an address that this model does not know
+    function bit register_read(input bit [15:0] address, output bit [31:0] data);
+      int index;
+      index = int'(address[5:2]);
+      data = '0;
+      if (address == 16'h000) begin
+        data = 32'h1CB0_000B;
+        return 1;
+      end
+      if (address < 16'h800 || address > 16'hFFC) begin
+        return 0;
+      end
+      if (address >= 16'h804 && address <= 16'h81C) begin
+        data[7:0] = holdoff[index];
+      end else if (address >= 16'h840 && address <= 16'h85C) begin
+        for (int i = 0; i < 8; i++) begin
+          data[4*i +: 4] = threshold[8 * index + i];
+        end
+      end else if (address >= 16'h880 && address <= 16'h89C) begin
+        for (int i = 0; i < 8; i++) begin
+          data[4*i +: 4] = pending_level[8 * index + i] != 0 ? event_count[8 * index + i] : 4'd0;
+        end
+      end
+      return 1;
+    endfunction
+
+    function bit raised(input int vector);
+      return pending_level[vector] != 0 && !held[vector];
+    endfunction
+
     function bit [7:1] irq_lines();
       bit [7:1] lines;
       lines = '0;
       foreach (pending_level[v]) begin
-        if (pending_level[v] != 0) begin
+        if (raised(v)) begin
           lines[pending_level[v]] = 1;
         end
       end
       return lines;
     endfunction
 
-    // The offered vector: highest level, then lowest number
+    // The offered vector: highest level, then lowest number, among the raised
     function bit offered(output bit [VECTOR_W-1:0] vector, output bit [LEVEL_W-1:0] level);
       level = 0;
       vector = 0;
       for (int v = 0; v < VECTORS; v++) begin
-        if (pending_level[v] > level) begin
+        if (raised(v) && pending_level[v] > level) begin
           level = pending_level[v];
           vector = VECTOR_W'(v);
         end
@@ -465,8 +609,11 @@
 
     function void take(input bit [VECTOR_W-1:0] vector);
       pending_level[vector] = 0;
+      held[vector] = 0;
+      event_count[vector] = 0;
     endfunction
 
+    // Pending vectors, raised and held
     function int pending_count();
       int count;
       count = 0;
@@ -475,6 +622,17 @@
           count++;
         end
       end
+      return count;
+    endfunction
+
+    function int held_count();
+      int count;
+      count = 0;
+      foreach (pending_level[v]) begin
+        if (pending_level[v] != 0 && held[v]) begin
+          count++;
+        end
+      end
       return count;
     endfunction
 
