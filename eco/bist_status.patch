Release 3.3: the register interface takes the BIST's levels as a whole.

bist_fail, bist_done and bist_running change together at the end of a run and at a request, and each bit crosses
to hclk through its own two-flop synchronizer, so one sample can mix old and new bits. BIST_RESULT could then read
bit 8 set with a failure still missing, and STATUS could read BIST_RUNNING and BIST_DONE both low or both high
between runs. The hclk side now takes the nine bits only when two samples in a row agree. The ports and the core
are unchanged.

--- a/rtl/reg_if.sv
+++ b/rtl/reg_if.sv
@@ -30,6 +30,8 @@
 );
 
   logic [10:0] status_sync;
+  logic [8:0]  bist_status_q;
+  logic [8:0]  bist_status_seen;
   logic        core_in_reset;
   logic        irq_level;
   logic        irq_level_sync;
@@ -59,6 +61,21 @@
     .q(status_sync)
   );
 
+  // The BIST's levels (bist_fail, bist_done, bist_running) change together at the end of a run and at a
+  // request, but each bit crosses on its own, so one sample can hold new bits beside old ones. They are taken
+  // as a whole, and only when two samples in a row agree.
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      bist_status_q <= '0;
+      bist_status_seen <= '0;
+    end else begin
+      bist_status_q <= status_sync[10:2];
+      if (status_sync[10:2] == bist_status_q) begin
+        bist_status_seen <= status_sync[10:2];
+      end
+    end
+  end
+
   // The raw core reset crosses inverted, so the synchronizer's reset value reads as a running core
   // and a core access in the first hclk cycle after hresetn rises is taken. A core that is still in
   // reset is seen two cycles later and ends that access with ERROR.
@@ -115,9 +132,9 @@
     .irq(irq),
     .key_valid(status_sync[0]),
     .busy(status_sync[1]),
-    .bist_running(status_sync[2]),
-    .bist_done(status_sync[3]),
-    .bist_fail(status_sync[10:4]),
+    .bist_running(bist_status_seen[0]),
+    .bist_done(bist_status_seen[1]),
+    .bist_fail(bist_status_seen[8:2]),
     .core_in_reset(core_in_reset),
     .irq_level(irq_level_sync),
     .key_load_en(ctrl_key_load_en),
