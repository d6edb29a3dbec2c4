deliberate test bug: a broadcast write is decoded as a write to tile 0
alone (1 for '1), so a broadcast SNAPSHOT reaches one tile only.

diff -ruN a/build/eco/held_peak/src/rtl/gpc_reg_block.sv b/build/eco/held_peak/src/rtl/gpc_reg_block.sv
--- a/build/eco/held_peak/src/rtl/gpc_reg_block.sv
+++ b/build/eco/held_peak/src/rtl/gpc_reg_block.sv
@@ -196,7 +196,7 @@
     if (region >= 4'd1 && region <= 4'd8) begin
       target = 8'(1) << (region - 4'd1);
     end else if (region == 4'hF && write_c) begin
-      target = '1;
+      target = 1;
     end
   end
 
