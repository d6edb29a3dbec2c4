deliberate test bug: rst_n clears the live peak but not HELD_PEAK, because
the snapshot's clock gate does not open in reset.

diff -ruN a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
--- a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
+++ b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
@@ -348,7 +348,7 @@
 
   gpc_clock_gate u_peak_snapshot_gate (
     .clk         (clk),
-    .enable      (take_snapshot || !rst_n),
+    .enable      (take_snapshot),
     .test_enable (scan_en),
     .gated_clk   (peak_snapshot_clk)
   );
