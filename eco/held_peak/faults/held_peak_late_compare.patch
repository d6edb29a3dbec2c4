deliberate test bug: the live peak compares and loads a registered copy of
the held count, one cycle late, while a SNAPSHOT write restarts it from the
count itself, so a one-cycle peak in the cycle before the write is lost.

diff -ruN a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
--- a/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
+++ b/build/eco/held_peak/src/rtl/gpc_tile_regs.sv
@@ -328,8 +328,13 @@
   logic       peak_snapshot_clk;
   logic [8:0] held_peak_live;
   logic [8:0] held_peak;
+  logic [8:0] held_count_q;
 
-  assign peak_rises = (held_count > held_peak_live);
+  always_ff @(posedge clk) begin
+    held_count_q <= held_count;
+  end
+
+  assign peak_rises = (held_count_q > held_peak_live);
 
   gpc_clock_gate u_peak_gate (
     .clk         (clk),
@@ -341,8 +346,10 @@
   always_ff @(posedge peak_clk) begin
     if (!rst_n) begin
       held_peak_live <= '0;
-    end else begin
+    end else if (take_snapshot) begin
       held_peak_live <= held_count;
+    end else begin
+      held_peak_live <= held_count_q;
     end
   end
 
