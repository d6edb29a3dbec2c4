deliberate test bug: the held count is built from the message queue and the
update stage and leaves out the messages in the combining entries.

diff -ruN a/build/eco/held_peak/src/rtl/gpc_combine.sv b/build/eco/held_peak/src/rtl/gpc_combine.sv
--- a/build/eco/held_peak/src/rtl/gpc_combine.sv
+++ b/build/eco/held_peak/src/rtl/gpc_combine.sv
@@ -18,6 +18,7 @@
   output logic        queue_write_possible,
   output logic        clock_request,
   output logic [63:0] queue_wdata,
+  output logic        update_held,
 
   // a message was merged into an entry
   output logic        merged
@@ -236,6 +237,7 @@
 
   assign entry_wdata = {update_msg[63:KEY_LO], write_arg, write_value};
   assign merged      = update_valid & update_merge;
+  assign update_held = update_valid;
 
   // ===========================================================================
   // Entries
diff -ruN a/build/eco/held_peak/src/rtl/gpc_msgpath.sv b/build/eco/held_peak/src/rtl/gpc_msgpath.sv
--- a/build/eco/held_peak/src/rtl/gpc_msgpath.sv
+++ b/build/eco/held_peak/src/rtl/gpc_msgpath.sv
@@ -94,6 +94,7 @@
   logic        match_valid;
   logic [63:0] match_msg;
   logic        merged;
+  logic        update_held;
   logic        queue_write;
   logic        queue_write_possible;
   logic [63:0] queue_wdata;
@@ -121,7 +122,7 @@
     .merged        (merged),
     .dispatched    (dispatch),
     .ev_accept     (ev_accept),
-    .held_count    (held_count),
+    .held_count    (),
     .clock_request (unit_request[0])
   );
 
@@ -140,10 +141,12 @@
     .queue_write_possible (queue_write_possible),
     .clock_request        (unit_request[1]),
     .queue_wdata          (queue_wdata),
+    .update_held          (update_held),
     .merged               (merged)
   );
 
   assign ev_combine = merged;
+  assign held_count = queue_level + 9'(update_held);
 
   // ===========================================================================
   // Message queue
