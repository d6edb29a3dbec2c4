deliberate test bug: a SNAPSHOT write restarts the live peak from 0 instead
of the held count of the write's cycle.

diff -ruN a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
--- a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
+++ b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
@@ -341,6 +341,8 @@
   always_ff @(posedge peak_clk) begin
     if (!rst_n) begin
       held_peak_live <= '0;
+    end else if (take_snapshot) begin
+      held_peak_live <= '0;
     end else begin
       held_peak_live <= held_count;
     end
