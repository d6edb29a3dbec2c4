deliberate test bug: the snapshot takes a copy of the live peak one cycle
old, so a one-cycle peak in the cycle before a SNAPSHOT write is lost.

diff -ruN a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
--- a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
+++ b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
@@ -328,6 +328,7 @@
   logic       peak_snapshot_clk;
   logic [8:0] held_peak_live;
   logic [8:0] held_peak;
+  logic [8:0] held_peak_copy;
 
   assign peak_rises = (held_count > held_peak_live);
 
@@ -346,6 +347,10 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    held_peak_copy <= held_peak_live;
+  end
+
   gpc_clock_gate u_peak_snapshot_gate (
     .clk         (clk),
     .enable      (take_snapshot || !rst_n),
@@ -357,7 +362,7 @@
     if (!rst_n) begin
       held_peak <= '0;
     end else begin
-      held_peak <= held_peak_live;
+      held_peak <= held_peak_copy;
     end
   end
 
