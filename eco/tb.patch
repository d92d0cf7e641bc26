--- a/tb/deseg_tb.sv
+++ b/tb/deseg_tb.sv
@@ -281,6 +281,17 @@
   bit previous_sts_ready = 0;
   logic [31:0] previous_sts_data = '0;
 
+  // fields of an idle read-out or status port
+  longint idle_known_from = -1;
+  longint idle_ro_cycles = 0;
+  longint idle_sts_cycles = 0;
+  int idle_misses = 0;
+  bit idle_reported[string];
+  bit idle_core_low = 0;
+  bit idle_axi_low = 0;
+  int idle_core_ends = 0;
+  int idle_axi_ends = 0;
+
   // axi master and monitor state
   axi_request write_queue[$];
   axi_request read_queue[$];
@@ -332,6 +343,55 @@
       fail($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, expected, expected, got, got));
   endfunction
 
+  // list the first miss of each signal and kind, and count them all
+  function automatic void idle_miss(string signal, string value, bit unknown, string condition);
+    string kind = {signal, unknown ? " unknown" : " known"};
+    idle_misses++;
+    if (!idle_reported.exists(kind)) begin
+      idle_reported[kind] = 1;
+      fail($sformatf("idle field check: cycle %0d: %s %s %s", cycle, signal, value, condition));
+    end
+  endfunction
+
+  // While ro_valid is low, ro_last, ro_tb and ro_bytes are zero, and while
+  // sts_valid is low, sts_data is zero. An unknown bit is a miss. The check
+  // starts at edge 2 of the power-up reset, where both valids have fallen,
+  // because gate-level runs start from random state. No later reset gates it.
+  function automatic void idle_field_checks(bit rst_sampled, bit axi_edge);
+    bit core_end = rst_sampled && idle_core_low;
+    bit axi_end = axi_edge && axi_rst_n && idle_axi_low;
+    if (!rst_sampled && idle_known_from < 0)
+      idle_known_from = cycle + 2;
+    idle_core_low = !rst_sampled;
+    if (axi_edge)
+      idle_axi_low = !axi_rst_n;
+    if (idle_known_from < 0 || cycle < idle_known_from)
+      return;
+
+    if (seen_ro_valid === 1'b0) begin
+      idle_ro_cycles++;
+      if (seen_ro_last !== 1'b0)
+        idle_miss("ro_last", $sformatf("%b", seen_ro_last), $isunknown(seen_ro_last), "while ro_valid is low");
+      if (seen_ro_tb !== '0)
+        idle_miss("ro_tb", $sformatf("%b", seen_ro_tb), $isunknown(seen_ro_tb), "while ro_valid is low");
+      if (seen_ro_bytes !== '0)
+        idle_miss("ro_bytes", $sformatf("%b", seen_ro_bytes), $isunknown(seen_ro_bytes), "while ro_valid is low");
+    end else if (seen_ro_valid !== 1'b1)
+      idle_miss("ro_valid", $sformatf("%b", seen_ro_valid), 1, "after the power-up reset");
+
+    if (seen_sts_valid === 1'b0) begin
+      idle_sts_cycles++;
+      if (seen_sts_data !== '0)
+        idle_miss("sts_data", $sformatf("%h", seen_sts_data), $isunknown(seen_sts_data), "while sts_valid is low");
+    end else if (seen_sts_valid !== 1'b1)
+      idle_miss("sts_valid", $sformatf("%b", seen_sts_valid), 1, "after the power-up reset");
+
+    if (core_end)
+      idle_core_ends++;
+    if (axi_end)
+      idle_axi_ends++;
+  endfunction
+
   // slot state as the bench sees it
   function automatic bit stable_busy(tb_model x);
     if (!x.all_jobs_started())
@@ -1090,6 +1150,8 @@
     end
 
     if (bench_started) begin
+      idle_field_checks(rst_sampled, axi_edge);
+
       // core reset: edge 0 samples rst_n low first, edge m last
       if (!rst_sampled) begin
         if (!core_in_reset) begin
@@ -1793,6 +1855,8 @@
              tbs_checked, status_words, readout_packets, ro_packets_cut, core_resets, axi_resets);
     $display("summary: rate checked on %0d isolated blocks and %0d read-out packets, largest C %0d",
              rate_checked_cbs, rate_checked_packets, largest_c);
+    $display("summary: idle fields checked in %0d read-out and %0d status cycles, first cycle after %0d core and %0d AXI resets, %0d misses",
+             idle_ro_cycles, idle_sts_cycles, idle_core_ends, idle_axi_ends, idle_misses);
     $display("FIGURE cycles %0d", cycle);
     foreach (deferred[n])
       fail(deferred[n]);
