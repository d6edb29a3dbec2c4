deliberate test bug: the register block starts an access without waiting for
the link's repeated accesses, so a CONTROL write after rst_n can enable
dispatch before a repeated write lands.

--- a/build/eco/link_replay/src/rtl/gpc_reg_block.sv
+++ b/build/eco/link_replay/src/rtl/gpc_reg_block.sv
@@ -164,7 +164,7 @@
   // data may already be on reg_rdata.
   // After a core reset no access starts until the link's repeated accesses
   // have been answered, which keeps dispatch off until their writes land.
-  assign start = rst_n & tiles_ready & reg_port_ready & ~link_replay_busy & request_seen &
+  assign start = rst_n & tiles_ready & reg_port_ready & request_seen &
                  (~done | redo) & (state == ACCESS_IDLE);
 
   always_ff @(posedge clk) begin
