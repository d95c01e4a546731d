Release 1.2: every clock gate takes scan_en alone as its test enable.

With scan_en | test_mode, all gates are open in a capture cycle (test_mode high, scan_en low), so scan
tests neither the gate enables nor the gate latches. With scan_en alone, the gates are open in shift and
follow their enables in capture. Functional behaviour, with scan_en and test_mode low, is unchanged.

--- a/rtl/mineola_dec.sv
+++ b/rtl/mineola_dec.sv
@@ -150,7 +150,8 @@
     .rst_n_sync(rst_n)
   );
 
-  assign test_en = scan_en | test_mode;
+  // in capture, with scan_en low, each clock gate follows its own enable
+  assign test_en = scan_en;
 
   // the chains are stitched after the first global placement
   assign scan_out = '0;
