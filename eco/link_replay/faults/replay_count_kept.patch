deliberate test bug: a fabric reset leaves the replay count as it is, so
after it the register block waits for replies that never come.

--- a/build/eco/link_replay/src/rtl/gpc_link.sv
+++ b/build/eco/link_replay/src/rtl/gpc_link.sv
@@ -437,7 +437,7 @@
     if (!core_ok) begin
       replay_left <= rst_n ? replay_count : '0;
     end else if (!rst_n) begin
-      replay_left <= (replay_left_next < pending_next) ? replay_left_next : pending_next;
+      replay_left <= replay_left_next;
     end else begin
       replay_left <= replay_left_next;
     end
