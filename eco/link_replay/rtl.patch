--- a/rtl/gpc_link.sv
+++ b/rtl/gpc_link.sv
@@ -33,7 +33,10 @@
   input  logic [7:0]       msg_busy,
 
   // reserved header seen
-  output logic             ev_reserved
+  output logic             ev_reserved,
+
+  // accesses cut by the last core reset not yet answered again
+  output logic             replay_busy
 );
 
   import gpc_pkg::*;
@@ -88,6 +91,8 @@
   logic [2:0]        replay_reads;
   logic [2:0]        replay_unissued;
   logic [2:0]        replay_tile;
+  logic [2:0]        replay_left;
+  logic [2:0]        replay_left_next;
   logic              ack;
   logic              ack_read;
 
@@ -331,8 +336,23 @@
     ready_q <= lk_ready;
   end
 
+  // A write waits while an earlier read of its vertex is unanswered, so that
+  // a read issued again after a core reset never sees a later write.
+  logic [1:0]              issued_span;
+  logic [REPLAY_DEPTH-1:0] read_ahead;
+
+  assign issued_span = replay_issue - replay_head;
+
+  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_read_ahead
+    logic [1:0] offset;
+
+    assign offset        = 2'(i) - replay_head;
+    assign read_ahead[i] = (offset < issued_span) & ~replay_write[i] &
+                           (replay_vertex[i] == replay_vertex[replay_issue]);
+  end
+
   assign issue = core_ok & tiles_ready & rst_n & (replay_unissued != '0) &
-                 ready_q[replay_tile];
+                 ready_q[replay_tile] & ~(replay_write[replay_issue] & (|read_ahead));
 
   always_ff @(posedge clk) begin
     lk_valid_q <= {8{issue}} & (8'(1) << replay_tile);
@@ -394,6 +414,38 @@
   end
 
   // ===========================================================================
+  // Accesses issued again after a core reset
+  // ===========================================================================
+  // The register block takes no access until every access that the core reset
+  // cut has been answered again. Dispatch needs a CONTROL write after the
+  // reset, so no handler can read a vertex before its repeated write lands.
+  // Replies come in issue order and the repeated accesses are the oldest, so
+  // the first replies after the reset are theirs. A fabric reset abandons the
+  // ones not yet issued, and only the replies still in flight are awaited.
+  assign replay_left_next = replay_left - 3'(resp_valid & (replay_left != '0));
+
+  logic replay_left_clk;
+
+  gpc_clock_gate u_replay_left_gate (
+    .clk         (clk),
+    .enable      (~core_ok | ~rst_n | (replay_left != '0)),
+    .test_enable (scan_en),
+    .gated_clk   (replay_left_clk)
+  );
+
+  always_ff @(posedge replay_left_clk) begin
+    if (!core_ok) begin
+      replay_left <= rst_n ? replay_count : '0;
+    end else if (!rst_n) begin
+      replay_left <= (replay_left_next < pending_next) ? replay_left_next : pending_next;
+    end else begin
+      replay_left <= replay_left_next;
+    end
+  end
+
+  assign replay_busy = replay_left != '0;
+
+  // ===========================================================================
   // Read data output
   // ===========================================================================
   for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_out
--- a/rtl/gpc_reg_block.sv
+++ b/rtl/gpc_reg_block.sv
@@ -11,6 +11,7 @@
   input  logic             reg_rst_n,
   input  logic             tiles_ready,
   input  logic             reg_port_ready,
+  input  logic             link_replay_busy,
   input  logic             scan_en,
   input  logic [4:0]       cluster_id,
 
@@ -161,8 +162,10 @@
   // so a write whose request is still up when the reset ends is performed
   // again, with the acknowledge kept. A read is not repeated, because its
   // data may already be on reg_rdata.
-  assign start = rst_n & tiles_ready & reg_port_ready & request_seen & (~done | redo) &
-                 (state == ACCESS_IDLE);
+  // After a core reset no access starts until the link's repeated accesses
+  // have been answered, which keeps dispatch off until their writes land.
+  assign start = rst_n & tiles_ready & reg_port_ready & ~link_replay_busy & request_seen &
+                 (~done | redo) & (state == ACCESS_IDLE);
 
   always_ff @(posedge clk) begin
     done <= request_seen & (done | finish);
--- a/rtl/gpc_cluster.sv
+++ b/rtl/gpc_cluster.sv
@@ -122,6 +122,7 @@
   logic [7:0]          stop_dropped;
   logic [7:0]          stop_injected;
   logic                link_reserved;
+  logic                link_replay_busy;
 
   // ===========================================================================
   // Ports
@@ -181,7 +182,8 @@
     .msg_valid     (msg_valid),
     .msg_data      (msg_data),
     .msg_busy      (msg_busy),
-    .ev_reserved   (link_reserved)
+    .ev_reserved   (link_reserved),
+    .replay_busy   (link_replay_busy)
   );
 
   // ===========================================================================
@@ -190,32 +192,33 @@
   gpc_reg_block #(
     .NUM_CONTEXTS (NUM_CONTEXTS)
   ) u_reg (
-    .clk            (clk),
-    .reg_clk        (reg_clk),
-    .rst_n          (core_reset_n),
-    .fabric_rst_n   (fabric_reset_n),
-    .reg_rst_n      (reg_reset_n),
-    .tiles_ready    (tiles_ready),
-    .reg_port_ready (reg_port_ready),
-    .scan_en        (scan_en),
-    .cluster_id     (cluster_id),
-    .reg_req        (reg_req),
-    .reg_write      (reg_write),
-    .reg_addr       (reg_addr),
-    .reg_wdata      (reg_wdata),
-    .reg_ack        (reg_ack),
-    .reg_rdata      (reg_rdata),
-    .cfg_req        (cfg_req),
-    .cfg_write      (cfg_write),
-    .cfg_addr       (cfg_addr),
-    .cfg_wdata      (cfg_wdata),
-    .cfg_ack        (cfg_ack),
-    .cfg_rdata      (cfg_rdata),
-    .stop_refused   (stop_refused),
-    .stop_starved   (stop_starved),
-    .stop_dropped   (stop_dropped),
-    .stop_injected  (stop_injected),
-    .link_reserved  (link_reserved)
+    .clk              (clk),
+    .reg_clk          (reg_clk),
+    .rst_n            (core_reset_n),
+    .fabric_rst_n     (fabric_reset_n),
+    .reg_rst_n        (reg_reset_n),
+    .tiles_ready      (tiles_ready),
+    .reg_port_ready   (reg_port_ready),
+    .link_replay_busy (link_replay_busy),
+    .scan_en          (scan_en),
+    .cluster_id       (cluster_id),
+    .reg_req          (reg_req),
+    .reg_write        (reg_write),
+    .reg_addr         (reg_addr),
+    .reg_wdata        (reg_wdata),
+    .reg_ack          (reg_ack),
+    .reg_rdata        (reg_rdata),
+    .cfg_req          (cfg_req),
+    .cfg_write        (cfg_write),
+    .cfg_addr         (cfg_addr),
+    .cfg_wdata        (cfg_wdata),
+    .cfg_ack          (cfg_ack),
+    .cfg_rdata        (cfg_rdata),
+    .stop_refused     (stop_refused),
+    .stop_starved     (stop_starved),
+    .stop_dropped     (stop_dropped),
+    .stop_injected    (stop_injected),
+    .link_reserved    (link_reserved)
   );
 
   // ===========================================================================
