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
@@ -636,6 +641,7 @@
     task capture_vertices(int tile, int first, int count, output logic [63:0] states [$]);
       wait_link_idle();
       u_link.captured.delete();
+      u_link.captured_at.delete();
       u_link.push(link_header(LINK_READ, tile, first, count));
       for (int i = 0; i < count; i++) begin
         u_link.expect_word('x, 1);
@@ -2792,7 +2798,955 @@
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
+    //
+    // With early messages, dispatch is enabled before the burst and messages
+    // 101 on for the vertex are sent ahead of it, either handled before the
+    // burst starts or, with overlap, still queued when its write reaches the
+    // tile. Their handlers must come first and read the old state, and every
+    // handler after the reset must see the write. Queued ones may be lost.
+    task replay_case(int tile, int first, int gap, logic [31:0] old_value, logic [31:0] new_value,
+                     ref longint dropped_before, output int issued, output int handled, output int old_reads,
+                     output bit enabled, output bit fits, input int early = 0, input bit overlap = 0);
+      logic [31:0] pointer;
+      logic [31:0] expected;
+      logic [63:0] states [$];
+      gpc_flit_t   exits [$];
+      gpc_flit_t   reads [$];
+      gpc_flit_t   early_reads [$];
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
+      // handlers before the reset, on the old state
+      if (early > 0) begin
+        capture_vertices(tile, vertex, 1, states);
+        if (states.size() != 1 || states[0] !== {pointer, old_value})
+          fail($sformatf("replay tile %0d vertex %0d: the old state did not land before the early messages", tile,
+                         vertex));
+        set_dispatch(tile, 1);
+        for (int m = 101; m < 101 + early; m++)
+          u_ring.send(message(tile, H_TRACE, OP_PLAIN, vertex, 32'(m), bench_arg(m)));
+        start = cycle;
+        if (!overlap) while (u_ring.exits.size() < early && cycle - start < 1000) cycles(1);
+      end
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
+      enabled = 0;
+      foreach (u_ring.exits[i]) if (u_ring.exits[i].vertex <= 24) enabled = 1;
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
+      foreach (exits[i]) if (exits[i].arg == global_vertex(cluster_id, tile, vertex)) begin
+        if (exits[i].vertex <= 24) reads.push_back(exits[i]);
+        else if (reads.size() == 0) early_reads.push_back(exits[i]);
+        else fail($sformatf("%s: handler for early message %0d ran after the reset", when, exits[i].vertex));
+      end
+      handled = reads.size();
+      model.stop_injected[tile] += handled + early_reads.size();
+
+      // early messages in arrival order, all of them unless they met the burst
+      foreach (early_reads[i])
+        if (early_reads[i].vertex != 9'(101 + i))
+          fail($sformatf("%s: early handler %0d ran for message %0d, expected %0d", when, i + 1,
+                         early_reads[i].vertex, 101 + i));
+      if (early > 0 && (early_reads.size() == 0 || (!overlap && early_reads.size() != early)))
+        fail($sformatf("%s: %0d of %0d early messages handled before the reset", when, early_reads.size(), early));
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
+      expected = old_value;
+      foreach (early_reads[i]) begin
+        if (early_reads[i].value != expected)
+          fail($sformatf("%s: early handler %0d read %08h, expected %08h", when, i + 1, early_reads[i].value,
+                         expected));
+        expected += 32'(early_reads[i].vertex);
+      end
+      old_reads = 0;
+      while (old_reads < handled && reads[old_reads].value == expected) begin
+        expected += 32'(reads[old_reads].vertex);
+        old_reads++;
+      end
+      expected = new_value;
+      fits     = early == 0 || old_reads == 0;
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
+          foreach (early_reads[i]) seen = {seen, $sformatf(" %08h", early_reads[i].value)};
+          foreach (reads[i]) seen = {seen, $sformatf(" %08h", reads[i].value)};
+          fail({$sformatf("%s: handlers read%s and the vertex ends %016h, ", when, seen, states[3]),
+                $sformatf("which fits no order of the write of %08h over %08h and the %0d handlers", new_value,
+                          old_value, handled + early_reads.size())});
+        end
+        for (int i = 0; i < 3; i++)
+          if (states[i] !== {pointer, new_value + 32'(i) - 3})
+            fail($sformatf("%s: vertex %0d ends %016h, written %016h", when, (first + i) % 512, states[i],
+                           {pointer, new_value + 32'(i) - 3}));
+        for (int i = 0; i < 4; i++) model.tiles[tile].state[(first + i) % 512] = states[i];
+      end
+      if (early > 0)
+        when = {when, $sformatf(", %0d of %0d early messages handled before it", early_reads.size(), early)};
+      handled   += early_reads.size();
+      old_reads += early_reads.size();
+      note($sformatf("%s: %0d dropped, %0d handled, %0d writes to the bank issued after the reset, %s, dispatch %s",
+                     when, dropped, handled, issued,
+                     fits ? $sformatf("%0d handlers before the write", old_reads) : "no order",
+                     enabled ? "enabled by the write performed again" : "enabled after it"));
+    endtask
+
+    // the defect case on tile 6 over six distances, two more tiles over three,
+    // and two cases on tile 6 with handlers before the reset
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
+
+      // handlers on both sides of the write: early messages done before the
+      // burst, and early messages still queued when its write arrives
+      read_cluster(stop_address(6, REG_STOP_DROPPED), dropped_before);
+      for (int overlap = 0; overlap < 2; overlap++) begin
+        replay_case(6, 314, 0, 32'h0000_2b48, 32'h1aac_ffb1, dropped_before, issued, handled, old_reads, enabled, fits,
+                    3 + overlap, overlap);
+        cases++;
+        if (issued > 0) reissued++;
+        if (old_reads > 0 && old_reads < handled) split++;
+        if (enabled) again++;
+        if (!fits) broken++;
+      end
+      u_ring.record_exits = 0;
+      $display({$sformatf("REPLAY %0d cases: %0d with writes issued after the reset, ", cases, reissued),
+                $sformatf("%0d with handlers on both sides of the write, ", split),
+                $sformatf("%0d enabled by the write performed again, %0d fitting no order", again, broken)});
+      if (reissued == 0) fail("replay: no case had a write issued after the core reset");
+      if (reissued == cases)
+        fail("replay: every case had a write issued after the core reset, so no burst was answered before it");
+      if (split < 2) fail($sformatf("replay: %0d cases with handlers on both sides of the write, expected 2", split));
+    endtask
+
+    // =========================================================================
+    // Link read burst and a write burst of the same vertices, with rst_n from
+    // before the read reaches the tile to after the write's replies
+    // =========================================================================
+
+    // One case: a read of two vertices and a write of new states to both are
+    // offered back to back, rst_n is asserted lead cycles after the read
+    // header is offered, and a SNAPSHOT write to the tile is requested two
+    // cycles before rst_n. The reads must return the old states and the
+    // vertices must end with the new ones. A quiet case sends no packets.
+    //
+    // The SNAPSHOT write is held after the reset until the link accesses that
+    // the reset cut are answered again, so a CYCLES snapshot above the quiet
+    // case's shows a cut access. Accesses are issued and answered in order,
+    // so if a read was also answered after the reset, its own reply was cut.
+    // A gap of more than the reset between the two read words shows the
+    // second read cut after the link had counted the first.
+    task read_write_case(int tile, int first, int lead, int index, bit quiet, output longint waited,
+                         output int late_reads, output bit split);
+      logic [63:0] old_words [$];
+      logic [63:0] new_words [$];
+      logic [63:0] states [$];
+      longint      start, header_at, asserted_at, released_at, taken;
+      real         request_at;
+      string       when;
+
+      for (int i = 0; i < 2; i++) begin
+        old_words.push_back({32'(index), 32'h0a0a_0000 + 32'(16 * index + i)});
+        new_words.push_back({~32'(index), 32'h5b5b_0000 + 32'(16 * index + i)});
+      end
+      if (!quiet) begin
+        link_write(tile, first, old_words);
+        wait_link_idle();
+      end
+      u_link.captured.delete();
+      u_link.captured_at.delete();
+      taken       = u_link.words_in;
+      header_at   = 0;
+      released_at = 0;
+
+      // packets and pin edges
+      @(negedge reg_clk);
+      request_at = $realtime + 2 * reg_period_ns;
+      fork
+        begin
+          // the agent raises the request at the next falling edge
+          #(reg_period_ns + 0.1);
+          snapshot(tile);
+        end
+        begin
+          #(request_at + (2 - (lead > 0 ? lead : 0)) * period_ns - $realtime);
+          @(negedge clk);
+          #(period_ns * 0.2);
+          start = u_link.cycle;
+          fork
+            if (!quiet) begin
+              if (lead < 0) #(-lead * period_ns);
+              u_link.push(link_header(LINK_READ, tile, first, 2));
+              u_link.push(link_header(LINK_WRITE, tile, first, 2));
+              foreach (new_words[i]) u_link.push(new_words[i]);
+              for (int i = 0; i < 2; i++) u_link.expect_word('x, 1);
+            end
+            begin
+              if (lead > 0) #(lead * period_ns);
+              if (reg_req !== 1'b1) fail("read then write: bench fault, no register request at rst_n");
+              asserted_at = u_link.cycle;
+              assert_core();
+              #(16 * period_ns);
+              release_core();
+              released_at = u_link.cycle;
+            end
+            if (!quiet) begin
+              while (u_link.words_in == taken && u_link.cycle - start < 100) cycles(1);
+              header_at = u_link.last_in_cycle;
+            end
+          join
+        end
+      join
+      while (!u_link.idle() && u_link.cycle - start < 400) cycles(1);
+      read_tile(tile, TILE_CYCLES, waited);
+      late_reads = 0;
+      split      = 0;
+      if (quiet) return;
+      when = $sformatf("read then write, tile %0d vertices %0d and %0d, rst_n %0d cycles after the read header", tile,
+                       first, (first + 1) % 512, asserted_at - header_at);
+
+      // old states out, new states in
+      if (u_link.captured.size() != 2) begin
+        fail($sformatf("%s: %0d of 2 read words left net_out", when, u_link.captured.size()));
+        u_link.abandon();
+        return;
+      end
+      foreach (old_words[i]) begin
+        if (u_link.captured[i] !== old_words[i])
+          fail($sformatf("%s: the read of vertex %0d returned %016h, the old state is %016h", when,
+                         (first + i) % 512, u_link.captured[i], old_words[i]));
+        if (u_link.captured_at[i] > released_at) late_reads++;
+      end
+      split = u_link.captured_at[1] - u_link.captured_at[0] > 16;
+      capture_vertices(tile, first, 2, states);
+      foreach (new_words[i]) begin
+        if (states.size() != 2 || states[i] !== new_words[i])
+          fail($sformatf("%s: vertex %0d ends %016h, written %016h", when, (first + i) % 512,
+                         states.size() == 2 ? states[i] : 64'bx, new_words[i]));
+        model.tiles[tile].link_write((first + i) % 512, new_words[i]);
+      end
+      note($sformatf("%s: %0d reads answered after the reset, SNAPSHOT at %0d cycles", when, late_reads, waited));
+    endtask
+
+    // rst_n from 5 cycles before the read header to 16 after it, on two
+    // tiles with the first vertex even on one and odd on the other
+    task read_write_checks();
+      int     tiles [2];
+      int     firsts [2];
+      int     cases, cut, cut_second, none_issued, all_answered, late_reads;
+      longint quiet_cycles, waited;
+      bit     split;
+
+      tiles        = '{3, 4};
+      firsts       = '{290, 333};
+      cases        = 0;
+      cut          = 0;
+      cut_second   = 0;
+      none_issued  = 0;
+      all_answered = 0;
+      foreach (tiles[c]) begin
+        read_write_case(tiles[c], firsts[c], 0, 0, 1, quiet_cycles, late_reads, split);
+        for (int lead = -3; lead <= 18; lead++) begin
+          read_write_case(tiles[c], firsts[c], lead, cases, 0, waited, late_reads, split);
+          cases++;
+          if ((late_reads > 0 && waited > quiet_cycles) || split) cut++;
+          if (split) cut_second++;
+          if (late_reads == 2 && waited == quiet_cycles) none_issued++;
+          if (late_reads == 0 && waited == quiet_cycles) all_answered++;
+        end
+      end
+      $display({$sformatf("READ_WRITE %0d cases: %0d with a read's reply cut, %0d of them after the first read ", cases,
+                          cut, cut_second),
+                $sformatf("was counted, %0d with rst_n before any access and %0d after every reply", none_issued,
+                          all_answered)});
+      if (cut == 0)
+        fail("read then write: no case showed a read's reply cut by the reset");
+      if (none_issued == 0 || all_answered == 0)
+        fail("read then write: the cases did not reach from before the reads to after the writes");
+    endtask
+
+    // =========================================================================
+    // fabric_rst_n or a second rst_n against the repeated accesses of a link
+    // burst cut by rst_n
+    // =========================================================================
+
+    // Bounds from the last release. A register access waits up to 10 cycles
+    // for the core to leave reset and up to 23 more for the replay count,
+    // about 3 register cycles, and then takes about ten, so 40 register
+    // cycles leave three times that. The link leaves reset within 10 cycles
+    // and then waits for at most four replies in flight.
+    localparam int ACCESS_BOUND = 40;
+    localparam int PACKET_BOUND = 60;
+    localparam int LATE_OFFER   = 3;
+
+    function void replay_words(int index, output logic [63:0] old_words [$], output logic [63:0] new_words [$]);
+      old_words.delete();
+      new_words.delete();
+      for (int i = 0; i < 4; i++) begin
+        old_words.push_back({32'(index), 32'h0c0c_0000 + 32'(16 * index + i)});
+        new_words.push_back({~32'(index), 32'h7d7d_0000 + 32'(16 * index + i)});
+      end
+    endfunction
+
+    // Offer a burst of four vertices and return gap cycles after the given
+    // number of its words have been taken
+    task cut_burst(int tile, int first, bit read, logic [63:0] old_words [$], logic [63:0] new_words [$], int words,
+                   int gap);
+      longint start, taken;
+      taken = u_link.words_in;
+      u_link.push(link_header(read ? LINK_READ : LINK_WRITE, tile, first, 4));
+      if (read) foreach (old_words[i]) u_link.expect_word(old_words[i]);
+      else foreach (new_words[i]) u_link.push(new_words[i]);
+      start = cycle;
+      while (u_link.words_in < taken + words && cycle - start < 100) cycles(1);
+      cycles(gap);
+      #(period_ns * 0.2);
+    endtask
+
+    task timed_access(bit write, logic [15:0] address, logic [31:0] data, int timeout, output logic [31:0] read_data,
+                      output bit ok);
+      claim_port();
+      u_reg.access(write, address, data, read_data, ok, timeout);
+      port_busy = 0;
+      if (ok && write) model.register_write(address, data);
+    endtask
+
+    // -------------------------------------------------------------------------
+    // fabric_rst_n from just before rst_n ends to after the repeated writes
+    // -------------------------------------------------------------------------
+
+    // One case: rst_n cuts a write burst of four vertices, either just after
+    // its last word was taken or while it is offered, and fabric_rst_n is
+    // asserted offset cycles after rst_n is released. A read of ID requested
+    // at rst_n and a CONTROL write after it must be acknowledged in time, and
+    // a read burst of the vertices offered at the last release must be taken
+    // in time. Without fabric_rst_n the burst completes. With it, each vertex
+    // holds the old or the written state, a vertex whose word was abandoned
+    // holds the old one, and at least as many hold the written one as the
+    // bank counters show writes after rst_n.
+    task fabric_replay_case(int tile, int first, bit whole, int offset, bit fabric, int index, output int issued,
+                            output int written, output int abandoned, output real access_wait,
+                            output longint packet_wait, output bit acknowledged);
+      logic [63:0] old_words [$];
+      logic [63:0] new_words [$];
+      logic [63:0] states [$];
+      logic [31:0] id, ignored;
+      longint      header_from, released_at, vs0, vs1;
+      real         core_release_ns, fabric_release_ns;
+      bit          ok;
+      string       when;
+
+      replay_words(index, old_words, new_words);
+      link_write(tile, first, old_words);
+      wait_link_idle();
+      u_link.captured.delete();
+      u_link.captured_at.delete();
+      if (whole) cut_burst(tile, first, 0, old_words, new_words, 5, 0);
+      else off_edge();
+      fabric_release_ns = 0.0;
+      abandoned         = 0;
+      issued            = 0;
+      written           = 0;
+      access_wait       = 0.0;
+      packet_wait       = 0;
+
+      fork
+        timed_access(0, REG_ID, 0, ACCESS_BOUND + 10, id, acknowledged);
+        begin
+          assert_core();
+          if (!whole) begin
+            #(LATE_OFFER * period_ns);
+            u_link.push(link_header(LINK_WRITE, tile, first, 4));
+            foreach (new_words[i]) u_link.push(new_words[i]);
+            #((16 - LATE_OFFER) * period_ns);
+          end else begin
+            #(16 * period_ns);
+          end
+          release_core();
+          core_release_ns = $realtime;
+        end
+        begin
+          if (fabric) begin
+            #((16 + offset) * period_ns);
+            // a word offered with ready high is taken all the same
+            abandoned = u_link.in_queue.size() - (u_link.transferring ? 1 : 0);
+            assert_fabric();
+            u_ring.pause = 1;
+            #(16 * period_ns);
+            fabric_rst_n         = 1;
+            neighbour_rst_n      = 1;
+            fabric_release_ns    = $realtime;
+            measure_credits      = 1;
+            u_link.ready_percent = 100;
+          end else begin
+            #(16 * period_ns);
+          end
+
+          // next packet
+          released_at = u_link.cycle;
+          header_from = u_link.words_in;
+          u_link.push(link_header(LINK_READ, tile, first, 4));
+          for (int i = 0; i < 4; i++) u_link.expect_word('x, 1);
+          cycles(2);
+          link_check = 1;
+        end
+      join
+      when = $sformatf("%s, tile %0d vertices %0d to %0d, burst cut %s", fabric
+                       ? $sformatf("fabric_rst_n %0d cycles after rst_n ends", offset) : "rst_n alone", tile, first,
+                       (first + 3) % 512, whole ? "after its last word" : "while offered");
+
+      // register accesses
+      if (fabric_release_ns > core_release_ns) core_release_ns = fabric_release_ns;
+      if (!acknowledged) begin
+        fail($sformatf("%s: the read of ID was not acknowledged within %0d register cycles", when, ACCESS_BOUND));
+        return;
+      end
+      access_wait = (u_reg.ack_time - core_release_ns) / reg_period_ns;
+      if (access_wait > ACCESS_BOUND)
+        fail($sformatf("%s: the read of ID was acknowledged %0.1f register cycles after the last release, over %0d",
+                       when, access_wait, ACCESS_BOUND));
+      if (id[4:0] !== cluster_id) fail($sformatf("%s: ID reads %08h", when, id));
+      timed_access(1, tile_address(tile, TILE_CONTROL), 1, ACCESS_BOUND, ignored, ok);
+      if (!ok) begin
+        fail($sformatf("%s: the CONTROL write was not acknowledged within %0d register cycles", when, ACCESS_BOUND));
+        acknowledged = 0;
+        return;
+      end
+
+      // next packet
+      while (u_link.words_in == header_from && u_link.cycle - released_at < 1000) cycles(1);
+      packet_wait = u_link.words_in == header_from ? 1000 : u_link.last_in_cycle - released_at;
+      if (packet_wait > PACKET_BOUND)
+        fail($sformatf("%s: the link took the next header %0d cycles after the last release, over %0d", when,
+                       packet_wait, PACKET_BOUND));
+      wait_link_idle(2000);
+      states = u_link.captured;
+
+      // bank accesses after rst_n, four of them the reads
+      snapshot(tile);
+      read_tile(tile, TILE_VS0_ACCESSES, vs0);
+      read_tile(tile, TILE_VS1_ACCESSES, vs1);
+      issued = int'(vs0 + vs1) - 4;
+
+      if (states.size() != 4) begin
+        fail($sformatf("%s: %0d of 4 states read back", when, states.size()));
+        return;
+      end
+      foreach (states[i]) begin
+        if (states[i] === new_words[i] && i >= 4 - abandoned)
+          fail($sformatf("%s: vertex %0d holds the written state %016h, but its word was abandoned", when,
+                         (first + i) % 512, states[i]));
+        else if (states[i] === new_words[i]) written++;
+        else if (!fabric || states[i] !== old_words[i])
+          fail($sformatf("%s: vertex %0d holds %016h, old %016h, written %016h", when, (first + i) % 512, states[i],
+                         old_words[i], new_words[i]));
+        model.tiles[tile].state[(first + i) % 512] = states[i];
+      end
+      if (issued < 0 || issued > 4)
+        fail($sformatf("%s: %0d bank accesses for four reads and four writes at most", when, vs0 + vs1));
+      else if (written < issued)
+        fail($sformatf("%s: %0d writes reached the bank after rst_n, but %0d vertices hold the written state", when,
+                       issued, written));
+      note($sformatf("%s: %0d words abandoned, %0d writes after rst_n, %0d vertices written, %s",
+                     when, abandoned, issued, written,
+                     $sformatf("ID after %0.1f register cycles, header after %0d cycles", access_wait, packet_wait)));
+    endtask
+
+    // a burst taken whole, then one offered during rst_n, each over 24 offsets
+    task fabric_replay_checks();
+      int     issued, written, abandoned, reference, cases, unrepeated, partial, repeated, cut_packets, old_left;
+      real    access_wait, most_access;
+      longint packet_wait, most_packet;
+      bit     acknowledged;
+
+      cases        = 0;
+      unrepeated   = 0;
+      partial      = 0;
+      repeated     = 0;
+      cut_packets  = 0;
+      old_left     = 0;
+      most_access  = 0.0;
+      most_packet  = 0;
+      acknowledged = 1;
+      for (int whole = 1; whole >= 0 && acknowledged; whole--) begin
+        fabric_replay_case(1, 500, whole, 0, 0, 100 + whole, reference, written, abandoned, access_wait, packet_wait,
+                           acknowledged);
+        if (whole && reference != 4)
+          fail($sformatf("fabric_rst_n and replay: rst_n alone repeated %0d of the 4 writes", reference));
+        for (int offset = -3; offset <= 20 && acknowledged; offset++) begin
+          fabric_replay_case(1, 500, whole, offset, 1, cases + 1, issued, written, abandoned, access_wait,
+                             packet_wait, acknowledged);
+          cases++;
+          if (whole) begin
+            if (issued == 0) unrepeated++;
+            else if (issued < reference) partial++;
+            else repeated++;
+          end
+          if (abandoned > 0) cut_packets++;
+          if (written < 4) old_left++;
+          if (access_wait > most_access) most_access = access_wait;
+          if (packet_wait > most_packet) most_packet = packet_wait;
+        end
+      end
+      $display({$sformatf("FABRIC_REPLAY %0d cases: %0d, %0d and %0d with none, part and all of the ", cases,
+                          unrepeated, partial, repeated),
+                $sformatf("repeated writes issued, %0d with the packet abandoned part way, ", cut_packets),
+                $sformatf("%0d with vertices left old; ID within %0.1f register cycles ", old_left, most_access),
+                $sformatf("and the next header within %0d cycles of the last release", most_packet)});
+      if (partial == 0) fail("fabric_rst_n and replay: no case cut the repeated writes part way");
+      if (unrepeated == 0 || repeated == 0)
+        fail("fabric_rst_n and replay: the cases did not reach from before the repeated writes to after them");
+      if (cut_packets == 0 || old_left == 0)
+        fail("fabric_rst_n and replay: no case abandoned a packet part way or left a vertex old");
+    endtask
+
+    // -------------------------------------------------------------------------
+    // fabric_rst_n against the repeated writes, link quiet afterwards
+    // -------------------------------------------------------------------------
+
+    // Bound in register cycles, from the last release for an access held
+    // across the resets and from the request for the others. An access takes
+    // about ten. One held across the resets also waits up to 10 cycles for
+    // the core to leave reset and up to 23 for the replay count, about 3
+    // register cycles more. The count needs no new link reply, because
+    // fabric_rst_n empties the replay buffer and leaves only the replies
+    // already in flight, so 20 register cycles are half as much again as the
+    // longest wait.
+    localparam int QUIET_BOUND = 20;
+
+    // One case: rst_n cuts a write burst of four vertices just after its last
+    // word was taken, and fabric_rst_n is asserted offset cycles after rst_n
+    // is released. Nothing is offered on net_in until a SNAPSHOT write to the
+    // tile requested at rst_n, a read of ID and a CONTROL write have been
+    // acknowledged in time, so no new reply can help the replay count down.
+    // The SNAPSHOT write waits for the repeated writes, so its bank counters
+    // give those that reached the bank and CYCLES gives the wait, and a later
+    // SNAPSHOT write must find no more. The vertices are then read back.
+    task quiet_replay_case(int tile, int first, int offset, bit fabric, int index, output int issued,
+                           output longint waited, output int written, output real held_wait, output real access_wait,
+                           output bit acknowledged);
+      logic [63:0] old_words [$];
+      logic [63:0] new_words [$];
+      logic [63:0] states [$];
+      logic [31:0] id, ignored;
+      longint      taken, vs0, vs1;
+      real         release_ns;
+      bit          ok;
+      string       when;
+
+      replay_words(index, old_words, new_words);
+      link_write(tile, first, old_words);
+      wait_link_idle();
+      cut_burst(tile, first, 0, old_words, new_words, 5, 0);
+      taken       = u_link.words_in;
+      issued      = 0;
+      waited      = 0;
+      written     = 0;
+      held_wait   = 0.0;
+      access_wait = 0.0;
+
+      fork
+        timed_access(1, tile_address(tile, TILE_SNAPSHOT), 1, QUIET_BOUND + 10, ignored, acknowledged);
+        begin
+          assert_core();
+          #(16 * period_ns);
+          release_core();
+          release_ns = $realtime;
+          if (fabric) begin
+            #(offset * period_ns);
+            assert_fabric();
+            u_ring.pause = 1;
+            #(16 * period_ns);
+            fabric_rst_n         = 1;
+            neighbour_rst_n      = 1;
+            release_ns           = $realtime;
+            measure_credits      = 1;
+            u_link.ready_percent = 100;
+          end
+          cycles(2);
+          link_check = 1;
+        end
+      join
+      when = $sformatf("quiet link, %s, tile %0d vertices %0d to %0d", fabric
+                       ? $sformatf("fabric_rst_n %0d cycles after rst_n ends", offset) : "rst_n alone", tile, first,
+                       (first + 3) % 512);
+
+      // register accesses with net_in quiet
+      if (!acknowledged) begin
+        fail($sformatf("%s: the SNAPSHOT write was not acknowledged within %0d register cycles of the last release",
+                       when, QUIET_BOUND));
+        return;
+      end
+      held_wait = (u_reg.ack_time - release_ns) / reg_period_ns;
+      if (held_wait > QUIET_BOUND)
+        fail($sformatf("%s: the SNAPSHOT write was acknowledged %0.1f register cycles after the last release, over %0d",
+                       when, held_wait, QUIET_BOUND));
+
+      timed_access(0, REG_ID, 0, QUIET_BOUND, id, ok);
+      if (!ok) begin
+        fail($sformatf("%s: the read of ID was not acknowledged within %0d register cycles", when, QUIET_BOUND));
+        acknowledged = 0;
+        return;
+      end
+      if (id[4:0] !== cluster_id) fail($sformatf("%s: ID reads %08h", when, id));
+      access_wait = (u_reg.ack_time - u_reg.req_time) / reg_period_ns;
+
+      timed_access(1, tile_address(tile, TILE_CONTROL), 1, QUIET_BOUND, ignored, ok);
+      if (!ok) begin
+        fail($sformatf("%s: the CONTROL write was not acknowledged within %0d register cycles", when, QUIET_BOUND));
+        acknowledged = 0;
+        return;
+      end
+      if ((u_reg.ack_time - u_reg.req_time) / reg_period_ns > access_wait)
+        access_wait = (u_reg.ack_time - u_reg.req_time) / reg_period_ns;
+      if (u_link.words_in != taken || !u_link.idle())
+        fail($sformatf("%s: bench fault, the link was not quiet during the register accesses", when));
+
+      // link traffic again
+      read_tile(tile, TILE_CYCLES, waited);
+      read_tile(tile, TILE_VS0_ACCESSES, vs0);
+      read_tile(tile, TILE_VS1_ACCESSES, vs1);
+      issued = int'(vs0 + vs1);
+      u_link.captured.delete();
+      u_link.captured_at.delete();
+      u_link.push(link_header(LINK_READ, tile, first, 4));
+      for (int i = 0; i < 4; i++) u_link.expect_word('x, 1);
+      wait_link_idle(2000);
+      states = u_link.captured;
+
+      // nothing repeated after the held SNAPSHOT write, four reads since
+      snapshot(tile);
+      read_tile(tile, TILE_VS0_ACCESSES, vs0);
+      read_tile(tile, TILE_VS1_ACCESSES, vs1);
+      if (vs0 + vs1 != issued + 4)
+        fail($sformatf("%s: %0d bank accesses after rst_n, %0d of them after the SNAPSHOT write, for 4 reads", when,
+                       vs0 + vs1, vs0 + vs1 - issued));
+
+      // old or written, and old only after the written ones
+      if (states.size() != 4) begin
+        fail($sformatf("%s: %0d of 4 states read back", when, states.size()));
+        return;
+      end
+      foreach (states[i]) begin
+        if (states[i] === new_words[i]) begin
+          written++;
+          if (written != i + 1)
+            fail($sformatf("%s: vertex %0d holds the written state after an old one", when, (first + i) % 512));
+        end else if (!fabric || states[i] !== old_words[i]) begin
+          fail($sformatf("%s: vertex %0d holds %016h, old %016h, written %016h", when, (first + i) % 512, states[i],
+                         old_words[i], new_words[i]));
+        end
+        model.tiles[tile].state[(first + i) % 512] = states[i];
+      end
+      if (issued > 4) fail($sformatf("%s: %0d bank accesses after rst_n for four writes", when, issued));
+      else if (written < issued)
+        fail($sformatf("%s: %0d writes reached the bank after rst_n, but %0d vertices hold the written state", when,
+                       issued, written));
+      note($sformatf("%s: %0d writes after rst_n, %0d vertices written, SNAPSHOT at %0d cycles after %0.1f %s",
+                     when, issued, written, waited, held_wait,
+                     $sformatf("register cycles, ID and CONTROL within %0.1f", access_wait)));
+    endtask
+
+    // rst_n alone, then fabric_rst_n from just before the first repeated
+    // write reaches the bank to after the last one has
+    task quiet_replay_checks();
+      int     offsets [6];
+      int     issued, written, reference, cases, outstanding, partial, whole;
+      longint waited, quiet_cycles;
+      real    held_wait, access_wait, most_held, most_access;
+      bit     acknowledged;
+
+      quiet_replay_case(0, 488, 0, 0, 130, reference, quiet_cycles, written, held_wait, access_wait, acknowledged);
+      if (acknowledged && reference != 4)
+        fail($sformatf("quiet link: rst_n alone repeated %0d of the 4 writes", reference));
+      offsets     = '{4, 5, 6, 7, 9, 11};
+      cases       = 0;
+      outstanding = 0;
+      partial     = 0;
+      whole       = 0;
+      most_held   = held_wait;
+      most_access = access_wait;
+      foreach (offsets[i]) begin
+        if (!acknowledged) break;
+        quiet_replay_case(0, 488, offsets[i], 1, 131 + i, issued, waited, written, held_wait, access_wait,
+                          acknowledged);
+        if (!acknowledged) break;
+        cases++;
+
+        // The repeated writes were outstanding if fewer reached the bank, or
+        // the SNAPSHOT write was performed sooner, than after rst_n alone.
+        if (issued < reference || waited < quiet_cycles) outstanding++;
+        if (issued > 0 && issued < reference) partial++;
+        if (issued == reference) whole++;
+        if (held_wait > most_held) most_held = held_wait;
+        if (access_wait > most_access) most_access = access_wait;
+      end
+      $display({$sformatf("QUIET_REPLAY %0d cases: %0d with repeated writes outstanding at fabric_rst_n, ", cases,
+                          outstanding),
+                $sformatf("%0d of them cut part way, and %0d with every repeated write issued; ", partial, whole),
+                $sformatf("SNAPSHOT at %0d cycles after rst_n alone and within %0.1f register cycles of the last ",
+                          quiet_cycles, most_held),
+                $sformatf("release, ID and CONTROL within %0.1f of their requests", most_access)});
+      if (!acknowledged) return;
+      if (partial == 0) fail("quiet link: no case cut the repeated writes part way");
+      if (whole == 0) fail("quiet link: no case came after the last repeated write was issued");
+    endtask
+
+    // -------------------------------------------------------------------------
+    // A second rst_n while the repeated accesses are issued
+    // -------------------------------------------------------------------------
+
+    // One case: rst_n cuts a write or read burst of four vertices, and a
+    // second rst_n is asserted offset cycles after the first is released. A
+    // SNAPSHOT write requested at the last rst_n must be acknowledged in
+    // time. It waits for the repeated accesses, so its bank counters give
+    // those issued after the last rst_n, which are the ones still unanswered
+    // when it came, a later SNAPSHOT write must find no more, and CYCLES
+    // gives the wait. Reads must return the old states and the vertices must
+    // end with the written ones.
+    task second_reset_case(int tile, int first, bit read, int offset, bit second, int index, output int issued,
+                           output longint waited, output real access_wait, output bit acknowledged);
+      logic [63:0] old_words [$];
+      logic [63:0] new_words [$];
+      logic [63:0] states [$];
+      logic [31:0] ignored;
+      longint      vs0, vs1;
+      real         release_ns;
+      string       when;
+
+      replay_words(index, old_words, new_words);
+      link_write(tile, first, old_words);
+      wait_link_idle();
+      cut_burst(tile, first, read, old_words, new_words, read ? 1 : 5, read ? 1 : 0);
+      issued      = 0;
+      waited      = 0;
+      access_wait = 0.0;
+      assert_core();
+      #(16 * period_ns);
+      release_core();
+      if (second) #(offset * period_ns);
+      fork
+        timed_access(1, tile_address(tile, TILE_SNAPSHOT), 1, ACCESS_BOUND + 10, ignored, acknowledged);
+        begin
+          if (second) begin
+            assert_core();
+            #(16 * period_ns);
+            release_core();
+          end
+          release_ns = $realtime;
+        end
+      join
+      when = $sformatf("%s, %s of tile %0d vertices %0d to %0d", second
+                       ? $sformatf("second rst_n %0d cycles after the first", offset) : "rst_n alone",
+                       read ? "read" : "write", tile, first, (first + 3) % 512);
+
+      if (!acknowledged) begin
+        fail($sformatf("%s: the SNAPSHOT write was not acknowledged within %0d register cycles", when, ACCESS_BOUND));
+        return;
+      end
+      access_wait = (u_reg.ack_time - release_ns) / reg_period_ns;
+      if (access_wait > ACCESS_BOUND)
+        fail($sformatf("%s: the SNAPSHOT write was acknowledged %0.1f register cycles after the release, over %0d",
+                       when, access_wait, ACCESS_BOUND));
+      read_tile(tile, TILE_CYCLES, waited);
+      read_tile(tile, TILE_VS0_ACCESSES, vs0);
+      read_tile(tile, TILE_VS1_ACCESSES, vs1);
+      issued = int'(vs0 + vs1);
+      if (issued > 4) fail($sformatf("%s: %0d bank accesses after the last rst_n for four accesses", when, issued));
+
+      // nothing repeated after the SNAPSHOT write
+      wait_link_idle(2000);
+      snapshot(tile);
+      read_tile(tile, TILE_VS0_ACCESSES, vs0);
+      read_tile(tile, TILE_VS1_ACCESSES, vs1);
+      if (vs0 + vs1 != issued)
+        fail($sformatf("%s: %0d bank accesses after the last rst_n, %0d of them after the SNAPSHOT write", when,
+                       vs0 + vs1, vs0 + vs1 - issued));
+
+      if (!read) begin
+        capture_vertices(tile, first, 4, states);
+        foreach (new_words[i]) begin
+          if (states.size() != 4 || states[i] !== new_words[i])
+            fail($sformatf("%s: vertex %0d ends %016h, written %016h", when, (first + i) % 512,
+                           states.size() == 4 ? states[i] : 64'bx, new_words[i]));
+          model.tiles[tile].link_write((first + i) % 512, new_words[i]);
+        end
+      end
+      note($sformatf("%s: %0d accesses after the last rst_n, SNAPSHOT at %0d cycles after %0.1f register cycles", when,
+                     issued, waited, access_wait));
+    endtask
+
+    // a write and a read burst, each over 21 offsets
+    task second_reset_checks();
+      int     issued, reference, cases, hit, partial, late;
+      longint waited, fewest, most;
+      real    access_wait, most_access;
+      bit     acknowledged;
+
+      cases        = 0;
+      hit          = 0;
+      partial      = 0;
+      late         = 0;
+      most_access  = 0.0;
+      fewest       = 1000;
+      most         = 0;
+      acknowledged = 1;
+      for (int read = 0; read < 2 && acknowledged; read++) begin
+        second_reset_case(7, 420 + 8 * read, read, 0, 0, 60 + cases, reference, waited, access_wait, acknowledged);
+        if (reference != 4)
+          fail($sformatf("second rst_n: rst_n alone repeated %0d of the 4 %ss", reference, read ? "read" : "write"));
+        for (int offset = 0; offset <= 20 && acknowledged; offset++) begin
+          second_reset_case(7, 420 + 8 * read, read, offset, 1, 61 + cases, issued, waited, access_wait, acknowledged);
+          cases++;
+          if (issued == 0) late++;
+          else begin
+            hit++;
+            if (issued < reference) partial++;
+            if (waited < fewest) fewest = waited;
+            if (waited > most) most = waited;
+          end
+          if (access_wait > most_access) most_access = access_wait;
+        end
+      end
+      $display({$sformatf("SECOND_RESET %0d cases: %0d with accesses unanswered at the second rst_n, ", cases, hit),
+                $sformatf("%0d of them with part answered between the resets, %0d after every reply; ", partial, late),
+                $sformatf("SNAPSHOT at %0d to %0d cycles where unanswered, acknowledged within %0.1f register cycles",
+                          fewest, most, most_access)});
+      if (hit == 0) fail("second rst_n: no case found accesses unanswered at the second reset");
+      if (partial == 0) fail("second rst_n: no case came while the repeated accesses were being answered");
+      if (late == 0) fail("second rst_n: no case came after every repeated access was answered");
+    endtask
+
+    // =========================================================================
+    // Run reset_link: rst_n at each word of each link packet (L4), write
+    // bursts cut against messages for their vertex, and fabric_rst_n or a
+    // second rst_n against the repeated accesses
     // =========================================================================
 
     task test_reset_link();
@@ -2846,6 +3800,9 @@
         end
       end
 
+      replay_checks();
+      read_write_checks();
+
       // a read burst cut while its data leaves
       for (int k = 0; k < 4; k++) begin
         longint out_before;
@@ -2858,6 +3815,10 @@
         release_core();
         wait_link_idle();
       end
+
+      fabric_replay_checks();
+      quiet_replay_checks();
+      second_reset_checks();
       function_check("after core resets within link packets", 0);
     endtask
 
diff -ruN a/tb/gpc_link_agent.sv b/tb/gpc_link_agent.sv
--- a/tb/gpc_link_agent.sv
+++ b/tb/gpc_link_agent.sv
@@ -41,6 +41,7 @@
   longint         last_in_cycle = 0;
   expected_word_t expected [$];
   logic [63:0]    captured [$];
+  longint         captured_at [$];
   longint         words_out     = 0;
   bit             stalled       = 0;
   logic [63:0]    stalled_data  = '0;
@@ -117,8 +118,10 @@
           end else begin
             expected_word_t entry;
             entry = expected.pop_front();
-            if (entry.capture) captured.push_back(net_out_data);
-            else if (net_out_data !== entry.data)
+            if (entry.capture) begin
+              captured.push_back(net_out_data);
+              captured_at.push_back(cycle);
+            end else if (net_out_data !== entry.data)
               fail($sformatf("read data %016h, expected %016h", net_out_data, entry.data));
           end
         end else begin
