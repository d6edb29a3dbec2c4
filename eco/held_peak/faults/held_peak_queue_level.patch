deliberate test bug: the live peak follows QUEUE_LEVEL instead of the held
count, so the update stage and the combining entries are missed.

diff -ruN a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
--- a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
+++ b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
@@ -329,7 +329,7 @@
   logic [8:0] held_peak_live;
   logic [8:0] held_peak;
 
-  assign peak_rises = (held_count > held_peak_live);
+  assign peak_rises = (queue_level > held_peak_live);
 
   gpc_clock_gate u_peak_gate (
     .clk         (clk),
@@ -342,7 +342,7 @@
     if (!rst_n) begin
       held_peak_live <= '0;
     end else begin
-      held_peak_live <= held_count;
+      held_peak_live <= queue_level;
     end
   end
 
