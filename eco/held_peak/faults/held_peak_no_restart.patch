deliberate test bug: a SNAPSHOT write copies the live peak but does not
restart it, because the live peak's clock gate leaves out take_snapshot.

diff -ruN a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
--- a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
+++ b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
@@ -333,7 +333,7 @@
 
   gpc_clock_gate u_peak_gate (
     .clk         (clk),
-    .enable      (take_snapshot || peak_rises || !rst_n),
+    .enable      (peak_rises || !rst_n),
     .test_enable (scan_en),
     .gated_clk   (peak_clk)
   );
