diff -ruN a/tb/gpc_cluster_tb.sv b/tb/gpc_cluster_tb.sv
--- a/tb/gpc_cluster_tb.sv
+++ b/tb/gpc_cluster_tb.sv
@@ -38,6 +38,11 @@
   localparam int H_FILL  = 1;
   localparam int H_ROUTE = 2;
 
+  // The reset_link run loads a handler of its own into the slot of sender.
+  // Trace sends the vertex value that it read to another cluster, with its
+  // message value as the flit's vertex, and then adds the message value.
+  localparam int H_TRACE = 6;
+
   // Peak routes: 104 lanes of 12 states, one state a tile and hop, on
   // vertices that no other part of the workload run uses
   localparam int ROUTE_LENGTH  = 12;
@@ -2792,7 +2797,197 @@
     endtask
 
     // =========================================================================
-    // Run reset_link: rst_n at each word of each link packet (L4)
+    // Link write burst cut by rst_n, with a CONTROL write up across the reset
+    // and messages for the written vertex from the first ejecting cycle
+    // =========================================================================
+
+    // One case: the burst's last word is taken gap cycles before rst_n, the
+    // register request rises two cycles before it, and 24 messages for the
+    // burst's last vertex are sent from eight cycles into the reset. The
+    // handlers' reads and the final state must fit one place of the write
+    // among the handlers.
+    task replay_case(int tile, int first, int gap, logic [31:0] old_value, logic [31:0] new_value,
+                     ref longint dropped_before, output int issued, output int handled, output int old_reads,
+                     output bit enabled, output bit fits);
+      logic [31:0] pointer;
+      logic [31:0] expected;
+      logic [63:0] states [$];
+      gpc_flit_t   exits [$];
+      gpc_flit_t   reads [$];
+      int          vertex;
+      int          distance;
+      int          held;
+      longint      start, taken, dropped_after, dropped, accesses;
+      real         request_at;
+      string       when, seen;
+
+      vertex  = (first + 3) % 512;
+      pointer = destination(cluster_id ^ 5'h11, tile, H_ADD, OP_PLAIN, 0);
+      u_ring.exits.delete();
+
+      // old state, answered long before the burst
+      u_link.push(link_header(LINK_WRITE, tile, first, 4));
+      for (int i = 0; i < 4; i++) u_link.push({pointer, old_value + 32'(i) - 3});
+
+      // pin edges
+      @(negedge reg_clk);
+      request_at = $realtime + 2 * reg_period_ns;
+      fork
+        begin
+          // the agent raises the request at the next falling edge
+          #(reg_period_ns + 0.1);
+          write_reg(tile_address(tile, TILE_CONTROL), 1, 3000);
+        end
+        begin
+          #(request_at - (gap + 3) * period_ns - $realtime);
+          @(negedge clk);
+          start = cycle;
+          taken = u_link.words_in;
+          u_link.push(link_header(LINK_WRITE, tile, first, 4));
+          for (int i = 0; i < 4; i++) u_link.push({pointer, new_value + 32'(i) - 3});
+          while (u_link.words_in < taken + 5 + (gap < 0 ? gap : 0) && cycle - start < 100) cycles(1);
+          if (gap > 0) cycles(gap);
+          #(period_ns * 0.2);
+          held = int'(taken + 5 - u_link.words_in);
+          if (held == 0) distance = int'(u_link.cycle - u_link.last_in_cycle);
+          else distance = -held;
+          if (reg_req !== 1'b1) fail($sformatf("replay tile %0d: bench fault, no register request at rst_n", tile));
+          assert_core();
+          #(8 * period_ns);
+          for (int m = 1; m <= 24; m++) u_ring.send(message(tile, H_TRACE, OP_PLAIN, vertex, 32'(m), bench_arg(m)));
+          #(8 * period_ns);
+          release_core();
+        end
+      join
+      if (distance >= 0)
+        when = $sformatf("replay tile %0d vertex %0d, burst %0d cycles ahead of rst_n", tile, vertex, distance);
+      else
+        when = $sformatf("replay tile %0d vertex %0d, rst_n at word %0d of the burst", tile, vertex, 5 + distance);
+
+      // drops end with the stop's window, before the write is answered
+      read_cluster(stop_address(tile, REG_STOP_DROPPED), dropped_after);
+      dropped        = dropped_after - dropped_before;
+      dropped_before = dropped_after;
+
+      // handlers, from the write performed again or else from a new one
+      while (!u_ring.idle(64)) cycles(1);
+      enabled = u_ring.exits.size() > 0;
+      if (!enabled) begin
+        set_dispatch(tile, 1);
+        while (!u_ring.idle(64)) cycles(1);
+      end
+      capture_vertices(tile, first, 4, states);
+      snapshot(tile);
+      read_tile(tile, vertex % 2 ? TILE_VS1_ACCESSES : TILE_VS0_ACCESSES, accesses);
+
+      // handler reads in dispatch order
+      exits = u_ring.exits;
+      u_ring.exits.delete();
+      foreach (exits[i]) if (exits[i].arg == global_vertex(cluster_id, tile, vertex)) reads.push_back(exits[i]);
+      handled = reads.size();
+      model.stop_injected[tile] += handled;
+
+      // every message that the stop did not drop is handled, in arrival order
+      if (dropped == 0 || dropped == 24)
+        fail($sformatf("%s: %0d of 24 messages dropped, so the first ejecting cycle was missed", when, dropped));
+      if (handled != 24 - dropped)
+        fail($sformatf("%s: %0d handlers sent, for 24 messages of which %0d were dropped", when, handled, dropped));
+      foreach (reads[i])
+        if (reads[i].vertex != 9'(dropped + 1 + i))
+          fail($sformatf("%s: handler %0d ran for message %0d, expected %0d", when, i + 1, reads[i].vertex,
+                         dropped + 1 + i));
+
+      // The vertex's bank has served two accesses per handler, two of the
+      // reads, and the burst's writes to the bank issued after the reset.
+      issued = int'(accesses) - 2 * handled - 2;
+      if (issued < 0 || issued > 2)
+        fail($sformatf("%s: %0d accesses to the vertex's bank for %0d handlers and 2 reads", when, accesses,
+                       handled));
+
+      // handlers on the old state, then the write, then the rest on it
+      expected  = old_value;
+      old_reads = 0;
+      while (old_reads < handled && reads[old_reads].value == expected) begin
+        expected += 32'(reads[old_reads].vertex);
+        old_reads++;
+      end
+      expected = new_value;
+      fits     = 1;
+      for (int i = old_reads; i < handled; i++) begin
+        if (reads[i].value != expected) fits = 0;
+        expected += 32'(reads[i].vertex);
+      end
+      if (states.size() != 4) begin
+        fits = 0;
+        fail($sformatf("%s: %0d of 4 states read back", when, states.size()));
+      end else begin
+        if (states[3] !== {pointer, expected}) fits = 0;
+        if (!fits) begin
+          seen = "";
+          foreach (reads[i]) seen = {seen, $sformatf(" %08h", reads[i].value)};
+          fail({$sformatf("%s: handlers read%s and the vertex ends %016h, ", when, seen, states[3]),
+                $sformatf("which fits no order of the write of %08h over %08h and the %0d handlers", new_value,
+                          old_value, handled)});
+        end
+        for (int i = 0; i < 3; i++)
+          if (states[i] !== {pointer, new_value + 32'(i) - 3})
+            fail($sformatf("%s: vertex %0d ends %016h, written %016h", when, (first + i) % 512, states[i],
+                           {pointer, new_value + 32'(i) - 3}));
+        for (int i = 0; i < 4; i++) model.tiles[tile].state[(first + i) % 512] = states[i];
+      end
+      note($sformatf("%s: %0d dropped, %0d handled, %0d writes to the bank issued after the reset, %s, dispatch %s",
+                     when, dropped, handled, issued,
+                     fits ? $sformatf("%0d handlers before the write", old_reads) : "no order",
+                     enabled ? "enabled by the write performed again" : "enabled after it"));
+    endtask
+
+    // the defect case on tile 6 over six distances, and two more tiles over three
+    task replay_checks();
+      logic [31:0] words [$];
+      longint      dropped_before;
+      int          issued, handled, old_reads;
+      bit          enabled, fits;
+      int          cases, reissued, split, again, broken;
+      int          tiles [3];
+      int          firsts [3];
+      int          gaps [$];
+
+      words = '{ADD(T0, A3, A0), SEND(T0, A2), ADD(A2, A2, A0), VST(A2, A3), DONE()};
+      load_program(words, 44, H_TRACE);
+      u_ring.record_exits = 1;
+      tiles    = '{6, 2, 5};
+      firsts   = '{314, 200, 401};
+      cases    = 0;
+      reissued = 0;
+      split    = 0;
+      again    = 0;
+      broken   = 0;
+      foreach (tiles[c]) begin
+        read_cluster(stop_address(tiles[c], REG_STOP_DROPPED), dropped_before);
+        if (c == 0) gaps = '{-2, -1, 0, 1, 3, 5};
+        else gaps = '{-1, 1, 5};
+        foreach (gaps[g]) begin
+          replay_case(tiles[c], firsts[c], gaps[g], 32'h0000_2b48, 32'h1aac_ffb1, dropped_before, issued, handled,
+                      old_reads, enabled, fits);
+          cases++;
+          if (issued > 0) reissued++;
+          if (old_reads > 0 && old_reads < handled) split++;
+          if (enabled) again++;
+          if (!fits) broken++;
+        end
+      end
+      u_ring.record_exits = 0;
+      $display({$sformatf("REPLAY %0d cases: %0d with writes issued after the reset, ", cases, reissued),
+                $sformatf("%0d with handlers on both sides of the write, ", split),
+                $sformatf("%0d enabled by the write performed again, %0d fitting no order", again, broken)});
+      if (reissued == 0) fail("replay: no case had a write issued after the core reset");
+      if (reissued == cases)
+        fail("replay: every case had a write issued after the core reset, so no burst was answered before it");
+    endtask
+
+    // =========================================================================
+    // Run reset_link: rst_n at each word of each link packet (L4), and write
+    // bursts cut against messages for their vertex
     // =========================================================================
 
     task test_reset_link();
@@ -2846,6 +3041,8 @@
         end
       end
 
+      replay_checks();
+
       // a read burst cut while its data leaves
       for (int k = 0; k < 4; k++) begin
         longint out_before;
