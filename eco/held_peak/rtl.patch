diff -ru a/rtl/gpc_msgpath.sv b/rtl/gpc_msgpath.sv
--- a/rtl/gpc_msgpath.sv
+++ b/rtl/gpc_msgpath.sv
@@ -46,6 +46,7 @@
   output logic [1:0]        ev_mq0,
   output logic [1:0]        ev_mq1,
   output logic [8:0]        queue_level,
+  output logic [8:0]        held_count,
 
   // ring stop receive
   input  logic              rx_valid,
@@ -120,6 +121,7 @@
     .merged        (merged),
     .dispatched    (dispatch),
     .ev_accept     (ev_accept),
+    .held_count    (held_count),
     .clock_request (unit_request[0])
   );
 
diff -ru a/rtl/gpc_rx_port.sv b/rtl/gpc_rx_port.sv
--- a/rtl/gpc_rx_port.sv
+++ b/rtl/gpc_rx_port.sv
@@ -23,6 +23,7 @@
   input  logic        dispatched,
 
   output logic        ev_accept,
+  output logic [8:0]  held_count,
 
   output logic        clock_request
 );
@@ -69,6 +70,8 @@
     else held <= held_next;
   end
 
+  assign held_count = held;
+
   // The receive register is left out of the count, so rx_ready in a cycle
   // follows exactly the messages held in that cycle. The stop registers
   // rx_ready, so two more messages reach the pins after the count reaches 248
diff -ru a/rtl/gpc_tile.sv b/rtl/gpc_tile.sv
--- a/rtl/gpc_tile.sv
+++ b/rtl/gpc_tile.sv
@@ -146,6 +146,7 @@
   logic [1:0]        ev_mq0;
   logic [1:0]        ev_mq1;
   logic [8:0]        queue_level;
+  logic [8:0]        held_count;
 
   gpc_msgpath #(
     .NUM_CONTEXTS (NUM_CONTEXTS)
@@ -181,6 +182,7 @@
     .ev_mq0          (ev_mq0),
     .ev_mq1          (ev_mq1),
     .queue_level     (queue_level),
+    .held_count      (held_count),
     .rx_valid        (rx_valid),
     .rx_flit         (rx_flit),
     .rx_ready        (rx_ready),
@@ -375,6 +377,7 @@
     .error_ctx       (error_ctx),
     .error_pc        (error_pc),
     .queue_level     (queue_level),
+    .held_count      (held_count),
     .ev_retire       (retire),
     .ev_accept       (ev_accept),
     .ev_combine      (ev_combine),
diff -ru a/rtl/gpc_tile_regs.sv b/rtl/gpc_tile_regs.sv
--- a/rtl/gpc_tile_regs.sv
+++ b/rtl/gpc_tile_regs.sv
@@ -31,6 +31,7 @@
   input  logic [CTX_W-1:0]  error_ctx,
   input  logic [5:0]        error_pc,
   input  logic [8:0]        queue_level,
+  input  logic [8:0]        held_count,
 
   // counted events
   input  logic              ev_retire,
@@ -318,6 +319,49 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Held-message peak
+  // ---------------------------------------------------------------------------
+  // The live peak loads only when the held count rises above it, at a
+  // snapshot or in reset, so its next value is always the held count.
+  logic       peak_rises;
+  logic       peak_clk;
+  logic       peak_snapshot_clk;
+  logic [8:0] held_peak_live;
+  logic [8:0] held_peak;
+
+  assign peak_rises = (held_count > held_peak_live);
+
+  gpc_clock_gate u_peak_gate (
+    .clk         (clk),
+    .enable      (take_snapshot || peak_rises || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (peak_clk)
+  );
+
+  always_ff @(posedge peak_clk) begin
+    if (!rst_n) begin
+      held_peak_live <= '0;
+    end else begin
+      held_peak_live <= held_count;
+    end
+  end
+
+  gpc_clock_gate u_peak_snapshot_gate (
+    .clk         (clk),
+    .enable      (take_snapshot || !rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (peak_snapshot_clk)
+  );
+
+  always_ff @(posedge peak_snapshot_clk) begin
+    if (!rst_n) begin
+      held_peak <= '0;
+    end else begin
+      held_peak <= held_peak_live;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Clock request
   // ---------------------------------------------------------------------------
   logic events;
@@ -361,6 +405,9 @@
         read_value = snapshot[i];
       end
     end
+    if (region_counter && (access_addr[5:0] == 6'(COUNTERS))) begin
+      read_value = {23'b0, held_peak};
+    end
   end
 
   logic rdata_clk;
