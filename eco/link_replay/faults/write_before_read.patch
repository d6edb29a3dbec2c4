deliberate test bug: a write is issued while an earlier read of its vertex is
unanswered, so a read cut by rst_n can return the written state.

--- a/build/eco/link_replay/src/rtl/gpc_link.sv
+++ b/build/eco/link_replay/src/rtl/gpc_link.sv
@@ -352,7 +352,7 @@
   end
 
   assign issue = core_ok & tiles_ready & rst_n & (replay_unissued != '0) &
-                 ready_q[replay_tile] & ~(replay_write[replay_issue] & (|read_ahead));
+                 ready_q[replay_tile];
 
   always_ff @(posedge clk) begin
     lk_valid_q <= {8{issue}} & (8'(1) << replay_tile);
