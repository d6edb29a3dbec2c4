=====================================
 Nisswa-GPC cluster: specification
=====================================

1 Design
========

The cluster ``gpc_cluster`` is a graph-processing cluster of eight
message-driven tiles, built for a graph analytics and sparse inference
accelerator that carries 32 such clusters on one token ring. A message that
reaches a tile is merged with earlier updates to the same vertex where
possible, queued, and dispatched to a free thread context together with the
state of its vertex. The context runs a short handler on an RV32E barrel
pipeline, which updates the vertex and sends new messages into the ring.

The tile ``gpc_tile`` is hardened once and placed eight times. The top holds
the ring stops, a 64-bit link to the chip's network for loading vertex state
and draining results, a register port on its own clock, and 32 SRAMs, four
beside each tile. The kit is ASAP7 and the core clock runs at 1.1 GHz at SS
(0.63 V, 100 C). The plan expected about 316,000 cells as placed (eight
tiles of about 36,000 and 28,000 of the top's own) plus the SRAMs, an
estimate. Synthesis gives 25,351 cells a tile at ten contexts and 19,323 of
the top's own. The routed layouts hold 31,348 cells a tile (run T9) and
30,908 in the top (run C21), taps and the tree included, 281,692 in all, 11%
under the estimate (section 11). The placed count exceeds the synthesized one
by scan, taps, the clock tree, repair and hold buffers.

Ports, resets, the ring and link protocols, the register map, the instruction
set and the outcomes of requests that meet are specified in *Nisswa-GPC
cluster: interface*, cited below as the interface. This document gives the
design behind them and its physical plan.

1.1 Cluster units
-----------------

The cluster is built from the units below. Tile t, its stop and its four
SRAMs take ring position t. SRAMs, clock gates (``gpc_clock_gate``) and
synchronizers (``gpc_sync``) are instantiated only through wrappers.

============================ =================== ==================================
Unit                         Module              Instances
============================ =================== ==================================
Tile                         ``gpc_tile``        ``u_tile0`` to ``u_tile7``
Ring stop                    ``gpc_ring_stop``   ``u_stop0`` to ``u_stop7``
Network-link controller      ``gpc_link``        ``u_link``
Register block               ``gpc_reg_block``   ``u_reg``
Reset controller             ``gpc_reset_ctrl``  ``u_reset``
Vertex-state SRAM wrapper    ``gpc_vs_ram``      ``u_vs0_t<t>``, ``u_vs1_t<t>``
Message-queue SRAM wrapper   ``gpc_mq_ram``      ``u_mq0_t<t>``, ``u_mq1_t<t>``
============================ =================== ==================================

1.2 RTL freeze
--------------

The RTL is frozen as of commit 19904b3, the sources that both levels were
laid out and signed off from. A later RTL change needs a reason from a
sign-off or check report, a review finding or a failing test, and is
recorded in the run records with the report that asked for it.

One such change has been made. The power check on the frozen design read
40.1% of peak in the idle window and 46.9% with one tile busy, so each tile
gained a gate at its clock root (commit 30d8596, section 7.1). The run record
"Tile: root clock gate" gives the report and the figures before and after.

2 Tile
======

2.1 Units
---------

The tile contains the units below, listed in the order in which a message
passes them. The first five form the message path ``gpc_msgpath``. The others
form the core, which ``gpc_tile`` builds around the message path.

==================== ===================== ===============================================
Unit                 Module                Function
==================== ===================== ===============================================
Receive port         ``gpc_rx_port``       Receive register, count of held messages,
                                           ``rx_ready``
Combining buffer     ``gpc_combine``       16 entries with a match and an update stage
Queue control        ``gpc_mq_ctrl``       256-entry FIFO over ``mq0`` and ``mq1``, with a
                                           three-entry head buffer
Dispatch             ``gpc_dispatch``      Free contexts, vertex ownership, context load
Vertex-state port    ``gpc_vs_port``       Bank arbiter, ``vs`` SRAM ports, link accesses
Context registers    ``gpc_ctx_regfile``   ``NUM_CONTEXTS`` x 15 x 32 flops (x0 reads
                                           zero), two read ports, one write port, and a
                                           second write port for a0 to a4
Scheduler            ``gpc_scheduler``     FIFO of ready contexts in the order in which
                                           they became ready
Pipeline             ``gpc_pipeline``      RV32E barrel pipeline with ``send``, ``vst``
                                           and ``done``
Inject queue         ``gpc_inject_queue``  Four flits written by ``send``, ``tx`` ports
Tile registers       ``gpc_tile_regs``     Instruction store, handler table, control,
                                           status and counters, ``cfg`` ports
==================== ===================== ===============================================

2.2 Pipeline
------------

In each cycle with a ready context, the pipeline issues one instruction from
the context at the head of the scheduler's FIFO. The exception is the cycle
in which a register read of ``IMEM`` holds thread select, so that the read
can use the fetch port in the next cycle (interface, section 7.4). A context
that issues re-enters the FIFO four cycles later, so it can issue again five
cycles after its last issue. The timeline of one instruction is given below in cycles
after thread select.

===== ===== ========================================================
Cycle Stage Work
===== ===== ========================================================
0     TS    Pop the oldest ready context and read its PC
1     IF    Read the instruction store
2     ID    Decode and read two registers
3     EX    ALU, branch, next PC, vertex-state request, ``send``
4     MA    The request flop drives the SRAM at the top
5     MD    SRAM data returns to the tile's input flop
6     WB    Write the register file
===== ===== ========================================================

The next instruction of the same context reads its registers in cycle 7,
after the write, so the pipeline needs no forwarding or interlock. A tile
therefore issues one instruction per cycle with five or more ready contexts,
and k/5 per cycle with k ready. A ``send`` that finds the inject queue full
does not advance its PC and is issued again on the context's next turn.

2.3 Messages
------------

A message is the lower 64 bits of a ring flit (interface, section 4.1). The
stop compares the destination cluster and tile with ``cluster_id`` and
``tile_id`` and passes only bits 63:0 to the tile. A link message packet
carries the same 64 bits (interface, section 5.2). At dispatch the message and
its vertex state fill a0 to a4 as the interface gives in section 7.1. A
global vertex number is formed from ``cluster_id``, ``tile_id`` and the 9-bit
vertex, so no reset can change it.

2.4 Combining buffer
--------------------

The buffer has 16 entries, each holding one message and keyed by destination
vertex, combine operation and handler. A message passes a match stage (the
receive register) and an update stage. The match stage compares it with every
entry and with the message in the update stage. The update stage takes
exactly one cycle. On a hit it writes the merged value and argument back into
the hit entry, so back-to-back updates to one vertex merge without a stall. A
miss takes the lowest free entry. When no entry is free, the oldest entry is
evicted to the message queue and its slot takes the new message. A merge keeps
the value and argument given below.

========= ======================= ==============================================
Operation Value kept              Argument kept
========= ======================= ==============================================
Plain     Never merged
Add       Sum, modulo 2^32        The first message's
Min       The smaller, signed     The winner's, the earlier message's on a tie
Max       The larger, signed      The winner's, the earlier message's on a tie
========= ======================= ==============================================

The following rules keep a merge from landing in a slot that is leaving the
buffer, and keep the queue's one write port free for every accepted message:

- The slot being evicted is a miss for the match stage.
- No slot that the match or the update stage has hit is drained or evicted in
  that cycle.
- Plain messages pass both stages unchanged.
- Every queue write leaves from the update stage, at most one per cycle. It
  is the plain message in that stage, or the entry that its miss evicts, or
  else a drained entry.
- The drain candidate of the next rule drains in a cycle with a free queue
  write, while the queue holds fewer than four messages.
- The eviction victim is the oldest entry that the update stage does not
  hold, and the drain candidate is that same entry. It does not drain in a
  cycle in which the match stage hits it or takes it as a victim, and no
  younger entry drains in its place. Otherwise the next update would evict an
  empty slot, and a message would be queued twice or lost.
- A message with the same key as the message in the update stage hits the
  slot into which that message is being allocated or evicted.

An accepted message therefore causes at most one queue write, in its own
update cycle, and the tile accepts one message per cycle.

2.5 Message queue and head buffer
---------------------------------

The queue is a 256-entry FIFO held in the two message-queue SRAMs. Entry i is
stored in ``mq0`` for even i and in ``mq1`` for odd i, at address i/2 rounded
down. The queue takes one write and one read per cycle. A read takes two
cycles (request flop, SRAM, input flop), so a three-entry head buffer in the
tile holds the messages next in line. A read is issued only when a head place
is free for it, counting the reads in flight, and the head buffer refills at
one message per cycle. The queue has no bypass, so a message written in a
cycle is not read in that cycle.

The queue level (``QUEUE_LEVEL`` and the drain rule above) counts the messages
written and not yet dispatched, the head buffer included. A message counts
from the cycle after the update stage writes it to the cycle in which it is
dispatched, both included.

The queue and the combining entries hold 272 messages. The tile counts the
messages behind its receive register (update stage, combining entries and
queue) and keeps ``rx_ready`` at 1 while it holds fewer than 248. That leaves
24 places for the messages that can still arrive after ``rx_ready`` falls.

2.6 Dispatch and ownership
--------------------------

Dispatch takes the head message in cycle d when all of the following hold:

- dispatch is enabled (``CONTROL`` bit 0),
- a context is free, that is neither loading nor running,
- no loading or running context owns the message's vertex,
- the instruction in EX is not a load or ``vst``.

It takes the lowest-numbered free context. The owner of the vertex is
recorded at the decision, so the decision in cycle d+1 already sees it.
Messages are dispatched in queue order. A head message whose vertex is owned
waits, and the messages behind it wait too. The load follows the timeline
below and takes three of the five cycles that the requirements allow from
dispatch to the context registers.

===== ===================================================================
Cycle Dispatch of one message
===== ===================================================================
d     Decision, owner recorded, SRAM request flop loaded at the end
d+1   The SRAM reads the vertex state
d+2   The tile's input flop captures it at the end of the cycle
d+3   The second write port writes a0 to a4, the PC is set from the
      handler table, and the context joins the scheduler
===== ===================================================================

``done`` or an error releases the context and its vertex, and both are free
from the next cycle. The second write port and the pipeline's write port
never address one context in one cycle, because a context being loaded is not
running.

2.7 Vertex-state access
-----------------------

Vertex v is held in bank ``vs0`` or ``vs1`` by bit 0 of v, at SRAM address
v[8:1]. Each single-port bank is granted in the order pipeline, dispatch,
link:

- The pipeline always wins its bank. A load or ``vst`` in EX loads the bank's
  request flop at the end of EX, and a load's data is in the tile's input flop
  during WB, where the pipeline picks the bank by vertex bit 0 and the word by
  address bit 2.
- Dispatch decides nothing in a cycle whose EX stage holds a load or ``vst``,
  whichever bank it uses.
- A link access takes its bank in a cycle in which neither the pipeline nor a
  dispatch uses that bank, and only while no context owns its vertex. It also
  waits in a cycle in which dispatch decides for its vertex, since the owner
  is recorded only at the end of that cycle.

Link accesses are served in arrival order, and the link has no guaranteed
share of a busy bank. A handler's ``vst`` reaches the SRAM before the handler
can release its vertex, so a link read that waited for the owner sees it.

2.8 Tile registers
------------------

The tile's registers are those of the interface, section 6.2, reached over
the ``cfg`` port. The tile answers every access within 8 cycles. The counters
count the events of the message path and the pipeline, and a write to
``SNAPSHOT`` copies all of them in one cycle.

Release 1.1 adds ``HELD_PEAK`` (interface, section 6.3). The receive port
passes its held count to the register block, where a live peak loads the
count whenever the count rises above it, and a snapshot register takes the
live peak at each ``SNAPSHOT`` write while the live peak restarts from the
count. Both are nine bits, each behind a clock gate of its own, and the read
multiplexer of ``cfg_rdata`` gains the snapshot at 0x0C9.

3 Cluster top
=============

3.1 Ring stops
--------------

Each stop has a four-flit input buffer, a four-flit inject buffer for its
tile, a credit counter for the next stop and the counters of the interface,
section 6.2. The stops are chained west to east in the order of the tiles
(N0, S0, N1, S1, N2, S2, N3, S3), so the ring crosses the cluster once. In
each cycle a stop ejects, forwards or injects in the order of precedence of
the interface, section 4.3. The rules and their reasons are given below.

.. list-table::
   :header-rows: 1
   :widths: 4 52 44

   * - No.
     - Rule
     - Reason
   * - 1
     - A flit whose destination is this cluster and tile is ejected while
       ``rx_ready`` is 1. The cluster number is the static input
       ``cluster_id``.
     - ``cluster_id`` is a port, not a register, so a core reset never loses
       it.
   * - 2
     - A flit for the tile that cannot be ejected is forwarded, circulates
       the whole ring, is counted in ``STOP_REFUSED`` and sets the stop's
       congestion bit.
     - The ring keeps moving while a tile refuses.
   * - 3
     - The tile's flit is injected only when the next stop has at least two
       credits and nothing is forwarded in that cycle.
     - One free place always remains, so the ring's buffers cannot deadlock.
   * - 4
     - After the tile's flit has waited eight cycles, the stop injects in the
       next cycle with two credits and forwards nothing in it. With one
       credit it holds the through flit for one cycle to let a second credit
       arrive, and forwards it if none came.
     - Every stop injects under a saturated ring, and no stop holds the ring
       for two cycles running.
   * - 5
     - ``tx_ready`` is 1 only while the inject buffer has three free places,
       counted from a register.
     - The two flits already on their way and one more decided on the same
       value all fit.
   * - 6
     - A link message for the tile enters its receive path in a cycle with
       no ejection, while ``rx_ready`` is 1.
     - The receive path takes one message per cycle.
   * - 7
     - Credit counters are 0 after ``fabric_rst_n``. Each stop returns its
       four credits in the 24th to 27th cycles after its own reset ends. A
       flit that arrives before then came without a credit and is lost.
     - No flit is sent to a stop in reset. Neighbouring clusters leave reset
       at most 9 cycles apart, 8 at the pins (interface, section 3.2) and
       one of sampling, which is 15 cycles less than the wait.
   * - 8
     - From the cycle in which its tile enters core reset until the tile can
       accept again, the stop drops and counts (``STOP_DROPPED``) the flits
       for the tile, empties its inject buffer and injects nothing.
     - A cluster held in ``rst_n`` cannot fill the chip's ring, and no
       ejection is refused because of a reset.

3.2 Messages in flight and congestion
-------------------------------------

Software keeps the bound of the interface, section 4.4. For each tile, the
messages addressed to it and not yet dispatched never exceed 240. The count
covers messages on the ring, in the stops and in the link, and the messages
already accepted into the tile's combining buffer and queue. The bound is 8
below the accept limit of 248, so a tile under the bound never lowers
``rx_ready``. Every flit for it is then ejected at its first pass, no flit
circulates, and every stop drains. A handler that waits to send then injects
under rule 4 of section 3.1.

Accepted messages must be counted. A bound on unaccepted messages alone
allows a tile full of plain messages whose handlers all send. The handlers
then wait on their inject queue, dispatch stops, the tile refuses, and the
ring fills with circulating flits while far fewer messages than the bound are
unaccepted.

No hardware removes the need for the bound, because the cluster has no spill
path. The congestion status shows where it was broken. A stop that refuses an
ejection counts it in ``STOP_REFUSED`` and sets its congestion bit in the
cluster's ``STATUS``, and ``STOP_STARVED`` counts the cycles in which its
tile's flit waited. Congestion bit s is set only when tile s held 248
messages. The bit is set when a refused flit is forwarded, not while rule 4
holds a through flit.

A credit pulse can be used in the cycle in which it arrives. Flits from one
stop to another keep their send order while the bound holds. Without the
bound a refused flit circulates and can be overtaken by a later one.

3.3 Network-link controller
---------------------------

The controller takes packets from ``net_in`` (interface, section 5.2). Each
vertex word becomes one access on the addressed tile's ``lk`` port. At most
four accesses are outstanding per tile, each returns one reply in order, and
read results leave ``net_out`` in request order across packets. A message
packet is handed to the addressed tile's stop (rule 6 of section 3.1). A
reserved header is dropped and counted in ``LINK_ERRORS``.

The packet framing is reset only by ``fabric_rst_n``, so a core reset never
puts it out of step with the chip's network. The resets act as follows:

- While ``rst_n`` is asserted, ``net_in_ready`` is low and the framing and the
  packet in progress are held. The accesses in the replay buffer, which
  holds each access until its reply, are issued again after the reset, in
  their order, and the packet then completes as if it had not been cut. A
  write may reach the SRAM twice with the same data. The replay count,
  loaded with the buffer's accesses during the reset, counts their replies
  down, and the register block starts no access while it is not zero
  (section 5.3).
- A write is not issued while an earlier read of its vertex is unanswered.
  Otherwise a read cut by ``rst_n`` after a later write had landed would be
  issued again and return the written state.
- ``fabric_rst_n`` resets the framing and empties the replay buffer, so no
  abandoned access is issued again. The outstanding tile accesses are
  counted by a counter that only ``rst_n`` resets. Their replies are discarded
  as they arrive, and ``net_in_ready`` stays low until the count is zero, so
  a reply to a read from before the reset never answers a new read.

The handshake with each tile's ``lk`` port is given in section 4.2. A tile
answers an access with ``lk_rvalid`` four cycles after its grant, and the
link counts the reply in the next cycle.

3.4 Register block
------------------

The register block is a four-phase slave on ``reg_clk`` (interface, section
6.1). A request crosses into ``clk`` through a three-flop synchronizer. The
core side then takes ``reg_write``, ``reg_addr`` and ``reg_wdata``, which the
handshake holds stable, performs the access on a cluster register or as a
``cfg`` access to a tile, and keeps the result in a register. Its completion
crosses back through three flops and raises ``reg_ack``, with ``reg_rdata``
taken from that register. A broadcast write goes to all eight tiles and
completes when all of them have answered. The core side starts no access
while the link's replay count is not zero (sections 3.3 and 5.3).

The data of the crossing is stable for at least two periods of the receiving
clock before the synchronized request or completion is seen. These paths are
therefore bounded to one core-clock period instead of being timed, and their
hold is not checked.

3.5 Memories
------------

The memories are listed below. Every enable (``ce``, ``wen``, ``ren``) is
asserted only in a cycle with an access, which the access counters of the
interface, section 6.2, show in simulation.

============== ======================== ============ ======== ===============================
Use            Macro                    Size (um)    Per tile Ports
============== ======================== ============ ======== ===============================
Vertex state   ``fakeram_256x64``       16.72 x 42.0 2        Single port, 64-bit writes only
Message queue  ``fakeregfile_128x64``   8.36 x 33.6  2        One write and one read per cycle,
                                                              write mask tied to all ones,
                                                              both clocks on ``clk``
============== ======================== ============ ======== ===============================

The project writes its own simulation models of both macros from the kit's
LEF and Liberty, because the kit's regfile model has the wrong ports and its
RAM model ORs writes into the stored word.

3.6 Memory access rates
-----------------------

The ports of a tile's memories can be used at the rates below, given in
accesses per core-clock cycle over a long run. The first rate is the highest
that one port can reach with the rest of the cluster idle, and the second is
the rate of the peak workload, at which all tiles run together.

.. list-table::
   :header-rows: 1
   :widths: 14 14 9 13 50

   * - Memory
     - Port
     - Alone
     - At peak
     - Bound
   * - ``mq0``, ``mq1``
     - Write (``wen``)
     - 1/2
     - 1/6
     - The update stage writes the queue at most once per cycle, once for an
       accepted message and not at all for a merge, and successive entries
       alternate between the two memories. The tile accepts at most one
       message per cycle.
   * - ``mq0``, ``mq1``
     - Read (``ren``)
     - 1/2
     - 1/6
     - The queue issues at most one read per cycle, alternating, and over a
       long run reads as many messages as dispatch takes.
   * - ``vs0``, ``vs1``
     - Single port (``ce``)
     - 1
     - 1/3 and the link's share
     - The pipeline's loads and ``vst`` and the dispatch reads together make
       at most one access per cycle to the two banks, because dispatch
       decides nothing while EX holds a load or ``vst``. A link access takes
       a bank only in a cycle that neither of them uses.

The rates alone are not reached together. Every message that a tile
dispatches was written to its queue and is read from it once, and its vertex
state is read once at dispatch. A handler takes at least one issue slot for
``done``, and the tile issues one instruction per cycle, so dispatches,
sends, loads and ``vst`` share that cycle. Messages from outside the cluster
are few. The west edge brings at most one flit per cycle for all eight tiles,
and each flit that it brings for tile t passes the stops before t, where it
takes the place of an injection. The link brings at most one message per two
words. The tiles' own handlers must therefore send most of the messages that
eight busy tiles dispatch.

The peak workload uses a handler that sends one message to the next tile,
writes its own vertex and ends. It takes three instructions, so each tile
dispatches one message in three cycles, and every memory of the tile is
accessed in one cycle out of three, counting the two ports of a
message-queue memory together. A handler of ``send`` and ``done`` alone
raises each queue port to 1/4 and lowers each vertex-state bank to 1/4, and
a handler with more loads does the reverse. The requirements' peak of an
access to every memory in every cycle is therefore out of reach.

The link controller issues at most one tile access per cycle for the whole
cluster, serves one tile at a time and holds at most four accesses, each for
about ten cycles. It adds at most 0.4 accesses per cycle to the 16
vertex-state banks of the cluster.

The ring limits the through traffic at the peak. A stop injects only in a
cycle in which it forwards nothing (rule 3 of section 3.1), so on a ring that
carries a flit in every place a tile can send only in the cycles in which its
stop ejects. These match its sends only on average, so the sends wait and
the handlers stall. The peak workload therefore fills with through traffic
only part of the places that the tiles' messages leave free, up to the load
at which every tile still issues one instruction per cycle.

4 Tile boundary
===============

4.1 Ports
---------

The tile ``gpc_tile #(NUM_CONTEXTS = 10)`` has the ports below, 943 pins in
all. Directions are seen from the tile and every port is on ``clk``. Every
input and output is registered inside the tile, with nothing but buffers
between the flop and the pin. The tile is instantiated without parameter
overrides. N is 0 or 1.

================= ==== ===== ===================================================
Port              Dir  Width Function
================= ==== ===== ===================================================
``clk``           in   1     Core clock, one pin at the centre of the spine edge
``rst_n``         in   1     Core reset, synchronous, synchronized and
                             distributed by the cluster
``cluster_id``    in   5     Cluster number, static
``tile_id``       in   3     Tile number, static, tied at the cluster
``rx_valid``      in   1     A message from the stop
``rx_flit``       in   64    The message, flit bits 63:0
``rx_ready``      out  1     The tile takes a message
``tx_valid``      out  1     A flit for the stop's inject buffer
``tx_flit``       out  72    The flit
``tx_ready``      in   1     The inject buffer has three free places
``vsN_ce``        out  1     Vertex-state SRAM enable
``vsN_we``        out  1     Write
``vsN_addr``      out  8     Vertex bits 8:1
``vsN_wdata``     out  64    Vertex state to write
``vsN_rdata``     in   64    Vertex state read
``mqN_wen``       out  1     Message-queue write enable
``mqN_waddr``     out  7     Write address
``mqN_wdata``     out  64    Message to write
``mqN_ren``       out  1     Read enable
``mqN_raddr``     out  7     Read address
``mqN_rdata``     in   64    Message read
``lk_valid``      in   1     A link access
``lk_write``      in   1     1 for a write
``lk_vertex``     in   9     Vertex in the tile
``lk_wdata``      in   64    Vertex state to write
``lk_ready``      out  1     The tile takes an access
``lk_rvalid``     out  1     One reply per access
``lk_rdata``      out  64    Vertex state for a read, 0 for a write
``cfg_req``       in   1     Register access, one-cycle pulse
``cfg_write``     in   1     1 for a write
``cfg_addr``      in   12    Tile offset of the register map
``cfg_wdata``     in   32    Write data
``cfg_ack``       out  1     Answer, one-cycle pulse
``cfg_rdata``     out  32    Read data with the answer, 0 for a write
``scan_en``       in   1     Test enable of every clock gate
``scan_in``       in   4     Chain inputs
``scan_out``      out  4     Chain outputs
================= ==== ===== ===================================================

4.2 Handshakes
--------------

The handshakes at the tile boundary are given below. Cycle n is the cycle in
which a signal has the value.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Ports
     - Rule
   * - ``rx``
     - The stop drives ``rx_valid`` = 1 in cycle n only if ``rx_ready`` was 1
       in cycle n-1, because the stop registers it. ``rx_ready`` comes from a
       tile flop. The tile takes every such
       message, and it has room for every message that can still arrive after
       it lowers ``rx_ready`` (section 2.5).
   * - ``tx``
     - The tile drives ``tx_valid`` = 1 in cycle n only if ``tx_ready`` was 1
       in cycle n-2. ``tx_ready`` passes the tile's input flop, the tile
       decides, and ``tx_valid`` leaves its output flop.
   * - ``lk``
     - The controller drives ``lk_valid`` = 1 in cycle n only if ``lk_ready``
       was 1 in cycle n-2: the controller registers ``lk_ready``, decides, and
       drives ``lk_valid`` from a flop, because the tile can be 250 um away.
       The tile raises ``lk_ready`` only while it has room for every access
       still in flight. Every access returns exactly one ``lk_rvalid`` pulse,
       in access order. The controller keeps at most four accesses
       outstanding and takes every reply. An access to an owned vertex waits
       in the tile until the owner is released.
   * - ``cfg``
     - ``cfg_req`` is a one-cycle pulse with ``cfg_write``, ``cfg_addr`` and
       ``cfg_wdata`` valid in that cycle. The tile answers with a one-cycle
       ``cfg_ack`` pulse within 8 cycles, with ``cfg_rdata`` valid in it. No
       new request is made before the answer.
   * - ``vs``, ``mq``
     - The tile's output flops drive the SRAM pins for one cycle per access,
       and the SRAM samples them at the next edge. Read data is valid during
       the following cycle and is captured at its end by a tile input flop.
       Every enable is 0 in cycles without an access.

5 Resets
========

5.1 Scope
---------

All resets are synchronous inside the design. Each reset pin passes a
three-flop synchronizer in its own clock domain and is then distributed
through registers. The table below gives what each reset clears and what it
keeps. What the ports show is given in the interface, section 3.2.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - Tile control state (receive register, combining entries, queue,
       contexts, ownership, inject queue, ``CONTROL``, ``STATUS``, counters),
       the core side of the register block, the cluster registers other than
       the counters, the link's count of outstanding accesses, and the stops'
       inject buffers. It loads the link's replay count from the replay
       buffer.
     - Instruction store, handler table, context registers, SRAM contents,
       the rest of the ring stops, link framing, the link's replay buffer
   * - ``fabric_rst_n``
     - Ring stops (buffers, credits, fairness and counters), link framing,
       the link's replay buffer and output words, cluster counters. It cuts
       the replay count to the replies still in flight.
     - Tiles, the link's count of outstanding accesses
   * - ``reg_rst_n``
     - Register side of the register block
     - Everything on ``clk``

``cluster_id`` and ``tile_id`` are ports and no reset changes them. Note that
``CONTROL`` is 0 after ``rst_n``, so software must enable dispatch again.

5.2 Minimum length
------------------

Each minimum is counted at the pin. It covers the synchronizer and the
distribution registers as well as the clearing, so every flop behind the
reset has been held for the clearing time before the pin is released. This
also holds from a random start state, in which the synchronizer and
distribution flops (which have no reset) hold arbitrary values until the
asserted pin has filled them. The parts are given below in cycles of the
reset's own clock.

========================================== ======= ================ =============
Part                                       rst_n   fabric_rst_n     reg_rst_n
========================================== ======= ================ =============
Pin edge sampled one cycle late            1       1                1
Synchronizer                               3       3                3
Distribution registers, deepest endpoint   3       3                1
Clearing                                   9       9                3
Minimum                                    16      16               8
========================================== ======= ================ =============

The clearing times have these reasons:

- ``rst_n`` clears 9 cycles. A ``cfg`` access is answered within 8 cycles and
  its answer passes one register at the top, so no answer to an access begun
  before the reset arrives after it. The pipeline (7 stages), the dispatch
  load (3 cycles) and the SRAM reads (2 cycles) are shorter.
- ``fabric_rst_n`` clears 9 cycles. Neighbouring clusters enter reset within
  8 cycles of each other and a flit or credit crosses one boundary register,
  so whatever a neighbour sent before its own reset arrives while this stop is
  still in reset and is discarded.
- ``reg_rst_n`` clears 3 cycles, the depth of the synchronizer that brings
  the completion back from ``clk``, so a completion that was crossing has
  arrived before the register side leaves reset. This holds while ``clk``
  runs at least twice as fast as ``reg_clk`` (interface, section 3.1).

The testbench applies each reset at exactly these lengths, alone and
together, from a random start state.

5.3 Release
-----------

After release, the logic behind a pin leaves reset within 10 cycles of its
clock (interface, section 3.2). The top's units leave core reset one register
after the synchronizer and the tiles two registers later. The top starts a
transfer to a tile only once it has registered the tile's ready flops, so the
stops' drop window closes about 8 cycles after the pin is released.
Until then no port accepts a transfer:

- ``net_in_ready`` is low, and the link issues no tile access,
- the register block issues no ``cfg`` access and ``reg_ack`` stays low,
- the stops keep their drop window open (rule 8 of section 3.1) and keep
  ``tx_ready`` low,
- after ``fabric_rst_n`` the stops return no credit until their wait ends
  (rule 7 of section 3.1).

An access offered in the first cycle after a release waits and completes
normally. A register access cut by ``rst_n`` is performed again after it,
because the core side finds the synchronized request still high. After
``reg_rst_n`` alone, the register side starts no access until the
synchronized completion is low.

After ``rst_n`` the register block also waits until the link's accesses that
the reset cut have been answered again. Dispatch stays off until a
``CONTROL`` write, so no handler reads a vertex before its repeated write
lands, and the packet completes as if it had not been cut. A write is issued
again only if the link enters reset by the fourth cycle after the write's
grant, before its reply is counted, and the tile enters reset two cycles
after the link. A handler dispatched after the grant reaches EX with a
``vst`` no earlier than seven cycles after its dispatch (sections 2.2 and
2.6), so none can write over the first copy before the reset stops it. The
replay count reaches zero 13 to 23 cycles after the top leaves reset in the
testbench's ``reset_link`` run, the longest where a repeated read holds a
write back, so the first register access after the reset starts up to about
20 cycles later than it would without held accesses.

6 Errors
========

The error cases and the design's response are listed below. Only a handler
that never ends and a broken bound on messages in flight stop work, and only
a reset clears them.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - Case
     - Response
     - Seen in
   * - Unsupported instruction, register above 15 in a field that the
       instruction uses, load address with bits 1:0 not zero, any store
     - The error bit is set, the context and word address of the first
       error are recorded, and the handler ends as ``done`` does, freeing its
       context and vertex.
     - Tile ``STATUS``
   * - ``send`` with a full inject queue
     - Not an error. The instruction is issued again on the context's next
       turn.
     - None
   * - Add that overflows 32 bits
     - Not an error. The sum wraps modulo 2^32.
     - None
   * - A handler that never ends
     - It keeps its context and vertex. Link accesses to the vertex wait, and
       a message for the vertex stops dispatch at the queue head. Only
       ``rst_n`` recovers.
     - ``QUEUE_LEVEL``, link replies stop
   * - Reserved link header
     - The header is dropped and counted.
     - ``LINK_ERRORS``, cluster ``STATUS`` bit 8
   * - Flit arriving without a credit
     - Lost as a protocol error of the upstream cluster, and not counted.
     - None
   * - Flit for a tile in core reset
     - Dropped and counted.
     - ``STOP_DROPPED``
   * - More messages in flight than the bound
     - Ejections are refused and flits circulate, which can deadlock the
       ring's messages.
     - ``STOP_REFUSED``, cluster ``STATUS`` bits 7:0
   * - Unmapped register address
     - Acknowledged, a read returns 0 and a write is ignored.
     - None

7 Clocks and timing
===================

7.1 Clock plan
--------------

``clk`` enters at the centre of the north edge, runs down the middle channel
to the centre of the spine, and is distributed along the spine to the eight
tile clock pins, the 32 SRAMs and the top's flops. Each tile builds its own
tree from its one clock pin at the centre of its spine edge. The budgets below
are set under the requirements' caps to keep margin.

====================================== ============ ===============================
Figure                                 Cap          Planned
====================================== ============ ===============================
Insertion inside the tile              380 ps       300 ps
Cluster pin to tile clock pin          270 ps       230 ps
Cluster pin to any flop                650 ps       550 ps
Skew over all flops of the cluster     120 ps       80 ps
SRAM clock pins before mean tile flop  none         120 ps (about 410 ps at SS)
====================================== ============ ===============================

The cap from the cluster pin to a tile clock pin is 650 ps less the 380 ps
allowed inside the tile. Clock gates sit near the root of each unit's tree
(pipeline, one per context register, instruction-store words, combining
entries, queue control, stop buffers and link), with their test enable on
``scan_en``. At least 95% of the flops are behind a gate. These gates add
levels that the insertion cap only just allows, which is one reason for the
margin in the planned figures.

Each tile also has one gate at its clock root, which feeds the tile's core
clock. It passes an edge whenever the tile is in reset or any unit requests
the clock, and each unit requests it in every cycle in which one of its own
gates is enabled or one of its free registers can change. The request is
formed from registers and unit gate enables only, never from a tile input
pin. The following registers stay on the free-running clock, because they
load tile pins or keep counting while the core clock is stopped:

========================================= =====================================
Registers on the free-running clock       Reason
========================================= =====================================
Registered reset                          Opens the core clock in reset
Receive, link and register input flops    Tile pins may feed only a flop
``tx_ready`` input flop                   Tile pins may feed only a flop
Load-slot phase of the dispatch           Keeps its count while stopped
Low nibble of CYCLES and its gate         CYCLES counts every clock cycle
========================================= =====================================

A message, a link access or a register request is taken into its input flop
on the free-running clock. That flop requests the core clock for the next
edge, which is the edge that already used it before the root gate was added,
so every port of the tile behaves exactly as without the gate. A formal proof
holds the tile to this: after any reset, every register and output equals
that of a copy whose root gate passes every edge (run record "Tile: clock
request proof").

7.2 SRAM clock
--------------

The SRAM clock pins are placed 120 ps before the mean tile flop. They are
left off the tree while it is built and are then hung on a delayed tap. The
two obvious choices both break the hold-buffer limit of 7% of cell area:

- Clocked with the tile clock pins, about 300 ps ahead of the tile's flops,
  the SRAM outputs miss hold at the tile by about 60 ps on 2,048 bits
  (256 read-data bits per tile).
- Clocked with the tile's flops, the SRAMs' 50 ps input hold fails at FF on
  2,464 pins (308 inputs per tile).

Either padding would cost 9 to 13% of the top's cell area. At 120 ps early
both checks pass with few buffers, and the padding that remains goes inside
the tile through the minimum output delay of its ``vs`` and ``mq`` ports.

Each tile's four SRAMs share one tap: a chain of buffers beside them that ends
in one driver beside each SRAM's clock pin. The aim is the tile pin's arrival
plus the tile's mean insertion, which its slow timing view records (191.7 ps
in the current tile), less 120 ps. The chain starts on the tile pin's net and
moves one level up the tree while the SRAMs would be later than the aim, then
gains delay stages while they are earlier, and the last stage's threshold
trims the step. In the first routed cluster the eight taps came within 11 ps
of their aims.

7.3 Tile port budgets
---------------------

Each tile port has a flop behind it, so the tile needs only its
clock-to-output or its input buffer and setup. The top has the rest of the
period less its wire. Budgets count from the mean clock arrival at the tile's
registers and are given at SS as shares of the 909 ps period. The tile's share
includes the 27 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 22 14 44

   * - Tile ports
     - Outside the tile, max and min
     - Tile's share
     - Basis
   * - Outputs other than ``vs``, ``mq``
     - 682 ps (75%), 0
     - 227 ps (25%)
     - Port flop clock-to-output about 90 ps, pin buffer about 80 ps,
       uncertainty 27 ps, and 30 ps for the port flop's offset from the mean
   * - Inputs other than the SRAM data
     - 682 ps (75%), 0
     - 227 ps (25%)
     - Input buffer about 50 ps, setup about 40 ps, uncertainty 27 ps
   * - ``vs``, ``mq`` outputs
     - 265 ps (29%), -15 ps
     - 644 ps (71%)
     - Latest: SRAM clock advance 120 ps, OCV 47 ps on 940 ps of tree, SRAM
       setup 55 ps (50 ps and 10% for a typical-only view), wire 40 ps.
       Earliest: the advance shrinks to 68 ps at FF and OCV takes 27 ps of it,
       so the tile holds its data 55 - 41 = 14 ps past its edge
   * - ``vsN_rdata``, ``mqN_rdata``
     - 230 ps (25%), 30 ps
     - 679 ps (75%)
     - Latest: advance of 41 ps at FF after OCV, clock-to-output 240 ps
       (218 ps and 10%), wire 30 ps. Earliest: advance of 167 ps at SS with
       OCV, clock-to-output 196 ps, wire 5 ps

The top's paths then have the shares below. The stops and the link register
``rx_ready`` and ``lk_ready`` before use (section 4.2), so no path runs from a
tile output to a tile input in one cycle. A buffered route at SS costs
about 90 ps per 100 um (M5 at 19 ohm/um and 0.17 fF/um, a BUFx4 every 100 um).
A tile reaches its stop and SRAMs within about 100 um, and the link and
register block at the spine centre within about 250 um.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Path
     - Top's share
     - Wire
   * - Tile output to a top flop
     - 682 ps (75%)
     - Up to 250 um
   * - Top flop to a tile input
     - 682 ps (75%)
     - Up to 250 um
   * - Tile output to its SRAM
     - 40 ps of wire
     - Under 50 um

The SRAM figures rest on the memories' typical-only timing and are estimates,
as is every figure of this section. All of them are derived again from the
first placed tile.

7.4 Cluster ports and crossings
-------------------------------

The cluster's port budgets count from the mean clock arrival at its own
registers. Across the hierarchy those include the tiles' flops, whose mean
lies 26 to 34 ps after the top's own, so the flow holds each port on
``clk`` to both means: outputs for hold at FF and inputs for setup at SS.
The ring ports on the west and east edges have 364 ps, the
network link on the north edge 455 ps, and the register port on the south
edge 5 ns of ``reg_clk``. Neighbouring clusters balance their clock insertion
to the figures of section 7.1, so the ring budget holds on both sides of the
boundary. The reset pins and ``cluster_id`` are bounded to one core-clock
period and their hold is not checked, because they are asynchronous or
static. Scan ports are timed only in shift mode. Timing is met in both modes
at SS and FF with 5% OCV, and the memories' typical-only views are derated by
10% each way.

8 Floorplan
===========

The outline is 2:1 with the tiles flush with the die edges. Tiles sit in two
rows of four on either side of a horizontal spine that carries the ring stops
and the SRAMs. The objects and their places are listed below. Figures marked
"first cut" follow from the estimated cell count and are derived again from
the first placed tile.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Object
     - Place
     - Basis
   * - Die
     - 498.5 x 249.3 um
     - First cut
   * - North tiles N0 to N3 (``u_tile0``, 2, 4, 6)
     - North row, orientation R0, pin edge facing south
     - Fixed
   * - South tiles S0 to S3 (``u_tile1``, 3, 5, 7)
     - South row, orientation MX, so the same pin edge faces north
     - Fixed
   * - Tile
     - 117.1 x 75.1 um, 68% utilization at the end of the flow
     - First cut
   * - Channels between tiles
     - 10 um
     - Fixed (at most 10 um)
   * - Spine
     - 99 um high, y from 75.1 to 174.1 um
     - First cut
   * - SRAMs
     - Each tile's four SRAMs in one row at the tile's east end, four
       placement rows (1.08 um) from the tile's pin edge in its half of the
       spine, from west to east ``vs0``, ``vs1``, ``mq0``, ``mq1``, each with
       a 6 um access channel on its west side, where its pins are. The gap
       lets the tile pins over an SRAM step aside on M6 past the SRAM's M5
       supply straps
     - Fixed
   * - Ring stops
     - A 15 um band along the middle of the spine, each stop under or over its
       tile's column, stops 0 to 7 from west to east
     - First cut (band)
   * - Link, register block, reset controller
     - Spine centre, beside the clock trunk
     - Fixed
   * - Clock pin
     - Centre of the north edge, trunk down the middle channel
     - Fixed

The main sizes are derived as follows:

1. Tile area. 36,000 cells at a mean cell area of 0.166 um2 fill 5,980 um2,
   which at 68% utilization needs 8,800 um2 (first cut). The flow derives the
   outline from the synthesized scan netlist's area times 1.133, the growth
   of cells and taps measured from the scan netlist to the routed tile with
   its chains stitched by clock leaf (run T8), over 0.68.
2. Spine height. With tile width W, height H and channels c, the die is
   4W + 3c wide and 2H + S high. A 2:1 outline gives S = 2 x (W - H) + 1.5c,
   which is 2 x (W - H) + 15 um for c = 10 um.
3. Tile shape. The spine holds one row of SRAMs per tile row and the 15 um
   band of stops, so S = 2 x 42.0 + 15 = 99 um and W - H = 42.0 um, the
   height of the taller SRAM.
4. Tile and die. H x (H + 42.0) = 8,800 um2 gives H = 75.1 um and
   W = 117.1 um, so the die is 4W + 30 = 498.5 um by 2H + 99 = 249.3 um.
5. SRAM row. 2 x (16.72 + 6) + 2 x (8.36 + 6) = 74.2 um of the tile's
   117.1 um, which leaves 42.9 um to the west for the tile's other pins above
   its stop.
6. Access channel. 6 um holds 166 vertical M3 tracks and 125 vertical M5
   tracks, about twice the 138 (``vs``) or 144 (``mq``) signals of one
   macro.
7. Tile pins. The 943 pins stand on the spine edge, 276 of them in the
   ``vs`` slots, 288 in the ``mq`` slots and 379 in the west 42.9 um, about 9
   per um against 28 M3 and 21 M5 tracks per um.
8. Top area. The top's 28,000 cells fill about 4,650 um2 of the 26,400 um2
   of spine outside the macros and access channels, about 18%.

Tiles route on M1 to M6. Top-level signals reach the north and south edges on
M7 over the tiles, and M8 and M9 carry power only. The outline is rounded to
the placement grid (0.054 by 0.270 um) in the flow.

The cluster's floorplan takes every size and phase from the tile's and the
SRAMs' views, so that a new tile outline needs no edit. The tile pitch is a
multiple of the site and M5 pitches. Each SRAM's west pin column stands 6 nm
west of an M5 track, because a track through the register files' pins puts
the V4 landings against their M4 supply pins. The spine's M6 strap pairs keep
the same clearance from both tile rows' pin edges (3.2 um with the 81.54 um
tile), which leaves the M6 tracks beside the stops' pins free. Bump rows and
columns are counted over the core. A tile that leaves no room for these
stops the floorplan with a message.

9 Power
=======

9.1 Workloads and limits
------------------------

Power is analysed for the three workloads below, with the activity of the
testbench's workload run on the final netlist. The limits apply to
standard-cell power as a share of its peak.

========= ================================================================ ======
Workload  Activity                                                         Limit
========= ================================================================ ======
Idle      Clocks running at 1.1 GHz, dispatch enabled, no messages, no      15%
          link or register traffic
Partial   One tile in eight busy with every context ready, the others idle 30%
Peak      Every context ready in all eight tiles, the ring saturated and    100%
          every SRAM accessed in each cycle
========= ================================================================ ======

No workload accesses every SRAM in each cycle. The peak accesses every memory
of every tile in one cycle out of three, the highest rate that all four
memories of a tile reach together, as section 3.6 derives.

With an idle share i and a busy tile adding an eighth of the rest, the
partial load is i + (1 - i)/8. It stays under 30% for any i up to 20%, so the
idle limit is the harder one. At the idle limit of 15% the partial load is
25.6%.

Each SRAM macro counts 3 mW, 96 mW for the 32. The build derives a copy of
each memory's Liberty without its own power, so the kit's figures (about
6 mW for the regfile, which has two clock pins) are not counted as well.
Power totals that include the SRAMs and the drop map rest on this figure and
are estimates.

9.2 Power grid and drop
-----------------------

Each tile has M1 and M2 follow-pin rails and M5 and M6 straps, with its supply
pins on M6. The cluster adds M7 straps over the die, an M8 and M9 mesh, and M5
straps over each SRAM that reach its M4 supply pins. The straps are denser
over the spine. The static drop limit is split between the levels as below,
at the peak workload and as a share of the 0.7 V supply at which power is
analysed.

============ ========= ========== ==============
Level        At peak   mV         At 1.25 x peak
============ ========= ========== ==============
Tile         0.4%      2.8        0.5%
Cluster      2.0%      14.0       2.5%
Sum          2.4%      16.8       3.0%
============ ========= ========== ==============

Drop scales with current, so 2.4% at peak is the required 3% at 1.25 times
peak. The cluster takes the larger share because all current crosses its
mesh and the spine, 40% of the die, carries the 96 mW of the SRAMs.

VDD and VSS bumps alternate on a 50 um pitch over the whole outline, 10 by 5
sites with 25 of each rail. Each bump is fed as a pad-sized area of 25 by
25 um on the M9 straps (first cut), not as one point.

10 Test
=======

The design has full scan. Every flop is a scan flop (``SDFH``), which has no
reset and only an inverting output, so every reset is synchronous and a
chain may invert its data. Each tile has four chains, and the top has two on
``clk`` and one on ``reg_clk`` (interface, section 2.2). No chain mixes
clocks, so no lockup latches are needed. In the ``shift`` mode both clocks
run at 100 MHz with ``scan_en`` high, and every clock gate passes its clock.
``scan_en`` is driven through a buffer tree. A scan shift simulation passes
data through every chain.

11 Sizing parameter
===================

``NUM_CONTEXTS`` sets the thread contexts of each tile. Its values are given
below.

============ ======= ======== =============================
Parameter    Planned Allowed  Chosen
============ ======= ======== =============================
NUM_CONTEXTS 8       2 to 10  10
============ ======= ======== =============================

First synthesis gave 23,615 cells at 8 contexts and 25,475 at 10. The
planned 36,000 is a count as placed, which at 10 contexts the routed tile
reaches as 31,348 (run T9), so no allowed value reaches it and the value
nearest it, 10, is chosen. Each context adds 480 flops to the context registers (4,800 at 10). The
cluster reports the value in bits 11:8 of its ``ID`` register. A tile issues
at most ``NUM_CONTEXTS``/5 instructions per cycle below five contexts, so the
``ipc_busy`` figure of section 12 needs at least five.

12 Targets
==========

The targets of the requirements are listed below with the check that
measures each. Throughput figures are printed by the testbench's workload
run.

.. list-table::
   :header-rows: 1
   :widths: 44 26 30

   * - Target
     - Limit
     - Measured by
   * - Core clock at SS (0.63 V, 100 C)
     - 1.1 GHz (909 ps), setup uncertainty 27 ps, hold 8 ps
     - Sign-off timing
   * - Setup and hold in every mode at SS and FF, with 5% OCV
     - Met
     - Sign-off timing, flat timing across the hierarchy
   * - SLVT cells
     - At most 28% of cells
     - Project script
   * - Clock insertion inside the tile
     - At most 380 ps
     - Project script
   * - Clock insertion from the cluster pin to any flop
     - At most 650 ps
     - Project script
   * - Clock skew
     - At most 120 ps
     - Project script
   * - Standard-cell power, idle
     - At most 15% of peak
     - Project script on the sign-off power report
   * - Standard-cell power, one tile in eight busy
     - At most 30% of peak
     - Project script on the sign-off power report
   * - Flops behind clock gates
     - At least 95%
     - Project script
   * - SRAM enables only in cycles with an access
     - Met
     - Counts at the macros' pins (netlist run) and the tiles' access counters, against the model
   * - Static drop per rail at 1.25 x peak
     - At most 3% (tile 0.4% and cluster 2.0% at peak)
     - Sign-off drop check at both levels
   * - Hold buffers
     - Under 7% of cell area
     - Project script
   * - ``ipc_busy``, five or more ready contexts in every tile
     - At least 0.98
     - Testbench
   * - ``ipc_two_ready``, exactly two ready contexts in a tile
     - At least 0.39
     - Testbench
   * - ``accept_rate``, one message per cycle offered to one tile
     - At least 0.98
     - Testbench
   * - Combining update
     - One cycle, back-to-back merges without a stall
     - Testbench
   * - Vertex-state read from dispatch to the context registers
     - At most 5 cycles (3 planned)
     - Testbench
   * - Tile utilization, channels, outline
     - 68%, at most 10 um, 2:1
     - Floorplan check in CI
   * - Routing layers
     - Tile M1 to M6, top to M7, M8 and M9 power only
     - Sign-off routing
   * - Size
     - About 260,000 synthesized cells and 32 SRAMs (corrected at first
       synthesis)
     - Cell counts in the run records

13 Release 1.1
==============

Release 1.0 is commit 4cf2746 with the tile layout of run T10 and the
cluster layout of run C24. Release 1.1 adds ``HELD_PEAK`` as a functional
ECO on those routed layouts. The RTL, the reference model and the
testbench stay as release 1.0 has them, so that make still rebuilds its
layouts, and the change stands as patches in ``eco/held_peak``, which make
applies to a copy in the build folder.

13.1 Tile
---------

The patched RTL is synthesized with the release's script. The registers
whose next state differs from the release 1.0 netlist are the 18 new flops
(``held_peak_live`` and ``held_peak``), their two clock gates and
``cfg_rdata`` bits 8:0, whose read multiplexer gains an input. The fan-in
cone of each is copied into the routed database by register name, down to
the nets that the release's logic already has, and the cells that the old
cones leave without a load are removed and listed. The release's cells are
locked, so new cells take free sites only. The new flops are scan flops,
spread over the four chains so that their lengths stay within one flop of
each other, and the chain ends and scan pins keep their places. The changed
nets are routed again, then fill, GDS and views follow. The abstract (outline,
pins and blockages) stays as it is, so the cluster keeps its netlist,
placement, clock tree and wiring, and only the tile's views and GDS inside it
are new.

Synthesis gives the patched tile 25,521 cells against 25,351 for release
1.0, so the patch's own synthesized cells are 170. The ECO may add at most
340 cells to the tile, buffers and clock cells included.

13.2 Goals
----------

The ECO is signed off in configurations of its own with the limits of the
base levels and the goals below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Goal
     - Limit
   * - Tile cells added
     - At most 340
   * - Tile cells moved
     - None
   * - Tile cells removed
     - Only the listed cells of the replaced cones
   * - Cluster top cells added, moved or removed, nets rerouted
     - None
   * - Setup and hold at each level and flat
     - No worse than release 1.0, or the path and reason recorded
   * - Chain lengths
     - Within one flop of each other


14 1200 MHz grade
=================

Release 1.1 is commit d511a1a. The 1200 MHz grade implements release 1.1's
function again from synthesis at a core-clock period of 0.833 ns, beside the
1.1 GHz design, which stays as released. The RTL, reference model and
testbench are release 1.1's (release 1.0's files with the patches of
``eco/held_peak``), and the grade's own patches, if any, stand in
``grade/g1200`` and apply after them. The tops keep their names, ports,
clocks, modes and port prefixes, and the grade builds in ``build/g1200`` with
the sign-off configurations ``gpc_tile_1200`` and ``gpc_cluster_1200``.

14.1 Clocks and margins
-----------------------

The table below gives the grade's clocks beside release 1.1's. Every other
target of section 12 holds unchanged.

=========================================== ============== ==============
Item                                        Release 1.1    Grade
=========================================== ============== ==============
``clk`` period in ``func``, SS 0.63 V 100 C 909 ps         833 ps
``clk`` period in ``shift``                 10 ns          10 ns
``reg_clk`` period                          10 ns          10 ns
Setup and hold uncertainty                  27 ps, 8 ps    27 ps, 8 ps
OCV on cell and wire delay                  5%             5%
Ring ports, west and east (40%)             364 ps         334 ps
Network link, north (50%)                   455 ps         417 ps
Register port on ``reg_clk``                5 ns           5 ns
=========================================== ============== ==============

Jitter does not scale with the period, so the uncertainty is unchanged and
takes 3.2% of the grade's period against 3.0% before.

14.2 Tile port budgets
----------------------

The tile's inputs have no minimum delay outside the tile and are held open
at FF by hold buffers. Their delay is set by hold at FF and does not shrink
with the period, so scaling release 1.1's split with the period, which would
leave the tile 208 ps, breaks them: the release's worst tile path
(``cfg_wdata`` into the write-data register, +3.3 ps with 227 ps) would miss
by about 16 ps. Of release 1.0's 1,697 hold buffers, 390 stand on tile inputs
other than SRAM data and scan (``lk_wdata`` 128, ``rx_flit`` 117,
``cfg_wdata`` 64, ``cfg_addr`` 24, ``lk_vertex`` 18, ``cluster_id`` 15,
``tile_id`` 10, and the rest on single-bit inputs), so every such input keeps
more than its 1.1 GHz window. It gets 250 ps, which leaves the hold-padded
paths about 20 ps more than at 1.1 GHz, and the top keeps 583 ps. The
outputs keep the release's 227 ps, since the port flop's clock-to-output and
the pin buffer take about 200 ps whatever the period.

.. list-table::
   :header-rows: 1
   :widths: 30 26 16 28

   * - Tile ports
     - Outside the tile, max and min
     - Tile's share
     - Basis
   * - Inputs other than the SRAM data
     - 583 ps (70%), 0
     - 250 ps (30%)
     - Input buffer about 45 ps, two or three hold buffers of about 40 ps
       each, setup about 17 ps, uncertainty 27 ps, OCV and skew on the
       capturing flop's clock
   * - Outputs other than ``vs``, ``mq``
     - 606 ps (73%), 0
     - 227 ps (27%)
     - As in section 7.3
   * - ``vs``, ``mq`` outputs
     - 265 ps, -15 ps
     - 568 ps
     - SRAM clock lead, unchanged (section 7.3)
   * - ``vsN_rdata``, ``mqN_rdata``
     - 230 ps, 30 ps
     - 603 ps
     - SRAM clock lead, unchanged (section 7.3)

The SRAM budgets are absolute, because they follow from the SRAM clock lead
of section 7.2, which does not depend on the period. The top's side of each
tile port then has the shares below. At SS a buffered M5 route costs about
90 ps per 100 um (section 7.3).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - Release 1.1
     - Grade
     - Wire, delay at SS
   * - Tile output to a top flop
     - 682 ps
     - 606 ps
     - Up to 250 um, 225 ps
   * - Top flop to a tile input
     - 682 ps
     - 583 ps
     - Up to 250 um, 225 ps

With a top flop's clock-to-output of about 90 ps and its setup of about
40 ps, the longest wire leaves over 220 ps in hand in both rows. Flat
timing across the hierarchy at SS and FF checks every one of these paths on
the grade's layouts.

14.3 Clock plan
---------------

The caps of section 7.1 hold for the grade (380 ps inside the tile, 650 ps
from the cluster pin to any flop, 120 ps skew), and so does the plan: the
same trees, the same gates at the root of each unit and of each tile, and
the same SRAM taps, 120 ps before the mean tile flop. The lead is set by the
SRAMs' hold and the tile's input hold, not by the period, so it stays. A
shorter period shortens only the SRAM read path inside the tile, from 679 to
603 ps.

The clock tree keeps the flops' threshold. Insertion is planned at 300 ps
inside the tile and 550 ps from the cluster pin, and the tile takes 25 ps of
the cluster's 80 ps of planned skew, as before.

14.4 Threshold plan
-------------------

Release 1.0 uses 1.6% SLVT cells (run T10) against the ceiling of 28%, with
LVT flops alone. SLVT is the grade's main lever on its worst paths. In the
kit's TT Liberty an SLVT cell leaks about ten times its LVT twin and a
hundred times its RVT twin, so every SLVT cell costs idle power, and the
grade reports its cells and leakage by threshold at each run that decides
something.

============================== ================================================
Cells                          Thresholds
============================== ================================================
Flops and scan flops           LVT only
Clock gates                    LVT from synthesis, any threshold in repair
Clock tree buffers             LVT, the flops' threshold
Logic and repair buffers       RVT, LVT or SLVT, SLVT at most 28% of cells at
                               each level and across the cluster
============================== ================================================

The flops stay LVT for three reasons. An SLVT flop's shorter clock-to-output
takes hold slack from every path it starts, and the hold buffers are held
under 7% of cell area. Flops are over 40% of the tile's cells, so they would
carry most of the leakage that the idle limit counts. A single threshold on
every clock pin keeps the tree's delay tracking from SS to FF, as the skew
budget assumes. The logic takes SLVT where it gains most. The combining
update stage and the vertex-state port cannot take a pipeline stage (section
2.4 and section 2.7), so they take the SLVT budget first. The share is
planned under 20% in the tile, which leaves room below the ceiling for the
top.

14.5 Placement targets
----------------------

The tile lost 57 ps from placement (+60 ps, ideal clocks) to sign-off
(+3.3 ps) in release 1.0, and the top lost 36 ps (+65.7 ps placed in run C1,
+29.7 ps at sign-off). The grade's placed tile is therefore held to about
+60 ps with ideal clocks, scan flops, gates, OCV and uncertainty in, before
the clock tree is built, and the top to about +40 ps. An RTL change is made
only for a path that sizing, thresholds and placement cannot bring to that
target. It keeps every port's cycle behaviour and the throughput figures,
passes the locked testbench unchanged, and is proved against release 1.1's
RTL: every output and every ``cfg`` read equal in every cycle after reset,
by k-induction on a miter. A change whose proof does not decide is left out.

14.6 Power and drop
-------------------

Each SRAM counts 3.3 mW for power and drop, 3 mW scaled with the clock, and
105.6 mW for the 32. The drop limits of section 9.2 are unchanged (0.4% in
the tile and 2.0% in the cluster at peak). The idle and partial shares of
section 9.1 are measured again on the grade, since its SLVT cells raise the
leakage that the idle window counts.

14.7 Floorplan
--------------

The tiles, spine, SRAMs and stops keep release 1.0's arrangement, pin order
and edges. The tile's outline is derived again from the grade's routed cells
at 68% utilization (within 0.5 points), and may not exceed the 1.1 GHz
tile's ceiling of 10,650 um2. Release 1.0's core of 9,636 um2 held
6,547 um2 of routed cells and taps, so the grade's routed cells may grow by
about 6% before the ceiling binds. The cluster's outline follows the tiles
at 2:1, with channels of at most 10 um, within 143,100 um2.

14.8 Testbench at the grade's period
------------------------------------

The testbench runs with ``+period_ns=0.833``. Its sweeps that step in core
cycles across a register transfer alias at this period: 12 core cycles are
9.996 ns against the 10 ns register clock, so a sweep in steps of 12 stays
at one register-clock phase. Each such sweep takes a step that follows both
periods (12 at 0.909 ns, 13 at 0.833 ns) in the grade's testbench patch, and
reports the register-clock phases that it reached.
