deliberate test bug: rst_n does not clear the live peak, because its clock
gate does not open in reset.

diff -ruN a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
--- a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
+++ b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
@@ -333,7 +333,7 @@
 
   gpc_clock_gate u_peak_gate (
     .clk         (clk),
-    .enable      (take_snapshot || peak_rises || !rst_n),
+    .enable      (take_snapshot || peak_rises),
     .test_enable (scan_en),
     .gated_clk   (peak_clk)
   );
