=====================================
 Nisswa-GPC cluster: interface
=====================================

1 Overview
==========

The cluster ``gpc_cluster`` is seen from outside through four port groups:
the token ring to the abutting clusters, the 64-bit link to the chip's
network, the register port, and the scan and clock pins. This document gives
every transfer at these ports and every register in the map, with the outcome
wherever two requests can meet on one address or resource. All times are in
cycles of the clock named; "cycle n" means the cycle that ends with rising
edge n of that clock.

2 Ports
=======

2.1 Cluster ports
-----------------

The cluster's ports are listed below by edge. Directions are seen from the
cluster.

============================ ====== ===== =========== ==========================================
Port                         Dir    Width Clock       Function
============================ ====== ===== =========== ==========================================
``ring_in_valid``            in     1     ``clk``     West: a flit arrives from the upstream cluster
``ring_in_flit``             in     72    ``clk``     West: the arriving flit
``ring_in_credit``           out    1     ``clk``     West: one pulse per freed input-buffer place
``ring_out_valid``           out    1     ``clk``     East: a flit leaves for the downstream cluster
``ring_out_flit``            out    72    ``clk``     East: the leaving flit
``ring_out_credit``          in     1     ``clk``     East: one pulse per place freed downstream
``clk``                      in     1     --          North, centre: core clock
``rst_n``                    in     1     async       North: core reset, active low
``fabric_rst_n``             in     1     async       North: ring and link-framing reset, active low
``cluster_id``               in     5     static      North: this cluster's number, tied by the chip
``net_in_valid``             in     1     ``clk``     North: link word offered to the cluster
``net_in_data``              in     64    ``clk``     North: link word
``net_in_ready``             out    1     ``clk``     North: the cluster takes the word
``net_out_valid``            out    1     ``clk``     North: read data offered to the network
``net_out_data``             out    64    ``clk``     North: read data
``net_out_ready``            in     1     ``clk``     North: the network takes the word
``reg_clk``                  in     1     --          South: register clock
``reg_rst_n``                in     1     async       South: register-port reset, active low
``reg_req``                  in     1     ``reg_clk`` South: access request (four-phase)
``reg_write``                in     1     ``reg_clk`` South: 1 for a write, 0 for a read
``reg_addr``                 in     16    ``reg_clk`` South: register word address
``reg_wdata``                in     32    ``reg_clk`` South: write data
``reg_ack``                  out    1     ``reg_clk`` South: access complete (four-phase)
``reg_rdata``                out    32    ``reg_clk`` South: read data, valid while ``reg_ack`` is high
``scan_en``                  in     1     --          South: scan shift enable
``scan_in``                  in     35    --          South: scan chain inputs
``scan_out``                 out    35    --          South: scan chain outputs
============================ ====== ===== =========== ==========================================

``cluster_id`` must be held constant while ``rst_n`` or ``fabric_rst_n`` is
released and during operation. It is a port, not a register, so neither reset
changes it.

2.2 Scan chains
---------------

The cluster has 35 scan chains. Chains 0 to 31 are the tiles' chains, four per
tile: chain 4t+k is chain k of tile t. Chains 32 and 33 hold the top's
``clk`` flops and chain 34 its ``reg_clk`` flops. In functional mode
``scan_en`` is 0. In shift mode ``scan_en`` is 1 and both clocks run at
100 MHz. Clock gates pass the clock while ``scan_en`` is 1. ``SDFH`` scan
flops have only an inverting output, so a chain may invert the shifted data.
The chain order and length are given by the layout's scan report.

2.3 Tile ports
--------------

The tile ``gpc_tile`` is a hardened block placed eight times. Its ports are
internal to the cluster and are listed in the specification, section on the
tile boundary. Every tile input and output is registered inside the tile.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous to each other. In functional mode ``clk``
must run at least twice as fast as ``reg_clk``, so that a ``reg_rst_n`` of
minimum length (section 3.2) outlasts a completion still crossing from the
core side. With a slower ``clk`` the first access after such a reset can be
acknowledged with the result of the access that the reset cut. The table
below gives the frequencies in each mode.

=========== ============ ============ ==========================================
Clock       Functional   Shift        Drives
=========== ============ ============ ==========================================
``clk``     1.1 GHz      100 MHz      tiles, ring stops, link, core side of the register block, SRAMs
``reg_clk`` 100 MHz      100 MHz      register-port side of the register block
=========== ============ ============ ==========================================

3.2 Resets
----------

Each reset input is asynchronous at the pin, passes through a three-flop
synchronizer in its own clock domain and is then distributed through
registers. Inside the design every reset is synchronous. The table below gives
each reset's minimum assertion length at the pin and what its assertion alone
does.

================= ============= =================================================================
Reset             Minimum       Assertion alone
================= ============= =================================================================
``rst_n``         16 ``clk``    Tiles, cluster registers and the core side of the register
                                block are reset. Queued messages, combining entries, running
                                handlers and counters are lost. The instruction store, the
                                handler table, the context registers and the SRAM contents are
                                kept. The ring stops keep forwarding, drop and count flits for
                                their tiles, and inject nothing. ``net_in_ready`` is low and the
                                link packet in progress is held, to resume after the reset.
                                A register access is not acknowledged until the core is out of
                                reset and the link accesses that the reset cut have been
                                answered again (section 5.3).
``fabric_rst_n``  16 ``clk``    Ring stops (buffers, credits, counters) and the link framing are
                                reset. A link packet in progress is abandoned. Replies to tile
                                accesses still outstanding are discarded, and ``net_in_ready``
                                stays low until none is outstanding. Read words not yet taken
                                on ``net_out`` when the reset reaches the link are discarded,
                                and ``net_out_valid`` then falls without a transfer. Tiles keep
                                running; flits that they send wait in their inject queues.
``reg_rst_n``     8 ``reg_clk`` The register side of the register block is reset. An access in
                                progress is abandoned; a write that had reached the core may
                                still take effect. ``reg_ack`` is low.
================= ============= =================================================================

After a reset pin is released, the logic behind it leaves reset within 10
cycles of its clock. Until then its ports accept nothing: ``net_in_ready`` is
low, no ring credit is returned, and ``reg_ack`` stays low. An access offered
in the first cycle after the release waits and completes normally.

``fabric_rst_n`` is asserted on every cluster of the ring together. The pins
of two neighbouring clusters must be asserted, and released, within 8 ``clk``
cycles of each other. Each stop returns its four input credits 24 cycles after its own
reset ends, so a credit is never sent to a stop that is still in reset.

4 Token ring
============

4.1 Flit format
---------------

A flit is 72 bits. Its upper 8 bits route it and its lower 64 bits are the
message that the addressed tile stores.

======= ======================================================================
Bits    Field
======= ======================================================================
71:67   Destination cluster (0 to 31)
66:64   Destination tile (0 to 7)
63:60   Handler number, an index into the tile's handler table
59:58   Combine operation: 0 plain, 1 add, 2 min, 3 max
57:49   Destination vertex (0 to 511 in the tile)
48:32   Argument, normally the sender's global vertex number
31:0    Value, a signed 32-bit integer
======= ======================================================================

A global vertex number is 17 bits: cluster (bits 16:12), tile (bits 11:9) and
vertex (bits 8:0).

4.2 Flow control
----------------

A flit is transferred in each cycle in which ``ring_out_valid`` is 1. The
sender keeps a credit counter for the four-flit input buffer of the receiving
stop. The counter is 0 after ``fabric_rst_n``; the receiver returns one pulse
on its credit output for each place, four after its reset as section 3.2
gives, and one each time a flit leaves its buffer. A flit is sent only with a
credit. A flit that arrives without a credit is a protocol error of the
upstream cluster and is lost.

4.3 Stops
---------

The eight stops are chained west to east in the order of the tiles 0 to 7,
so the ring crosses the cluster once. In each cycle a stop does the
following, in this order of precedence:

1. It ejects the head flit of its input buffer to its tile if the flit names
   this cluster and this tile and the tile is ready. While ``rst_n`` is
   asserted it drops such a flit instead and counts it.
2. Otherwise it forwards the head flit when the next stop has a credit. A flit
   for its tile that cannot be ejected is forwarded and circulates the whole
   ring; the stop counts a refused ejection.
3. It injects the tile's flit when the next stop has at least two credits and
   no flit is forwarded in that cycle.

After the tile's flit has waited eight cycles, the stop holds the arriving
through flit in its buffer for one cycle and injects. A flit from the link
that is addressed to a tile enters that tile's receive path in a cycle in
which its stop ejects nothing.

4.4 Bound on messages in flight
-------------------------------

The ring's buffers cannot deadlock, because injection always leaves one free
place. Messages can, when a tile refuses them and its handlers wait to send.
Software must therefore keep this bound: for each tile, the messages addressed
to it and not yet dispatched (on the ring, in stops, in the link, and
accepted but still in the tile's combining buffer and queue) never exceed 240.
A tile refuses messages only when it holds 248 or more, so under the bound
every flit for a tile is ejected at its first pass. Each stop counts refused
ejections and starved injections, and its congestion bit in ``STATUS`` is set
by a refused ejection.

5 Network link
==============

5.1 Handshake
-------------

``net_in`` and ``net_out`` are valid/ready interfaces. A word is transferred in
each cycle in which both valid and ready are 1. The sender holds valid and
data until the transfer, except that ``fabric_rst_n`` discards the read words
not yet taken on ``net_out`` (section 3.2). ``net_in_ready`` and
``net_out_valid`` come from flops.

5.2 Packets
-----------

Each packet on ``net_in`` begins with a header word.

======= ======================================================================
Bits    Header field
======= ======================================================================
63:62   Operation: 0 vertex write burst, 1 vertex read burst, 2 message, 3 reserved
61:59   Tile
58:50   First vertex
49:41   Count less one (1 to 512 vertices)
40:0    Reserved, written as 0
======= ======================================================================

=============== =========================================================================
Operation       Words that follow and outcome
=============== =========================================================================
Write burst     Count words. Word i is written as the 64-bit state of vertex
                (first + i) mod 512 of the tile: bits 31:0 are the value, bits 63:32
                the edge pointer.
Read burst      None. Count words leave on ``net_out``, the state of vertex
                (first + i) mod 512, in order.
Message         One word, the 64-bit message (flit bits 63:0). It is delivered to the
                tile's receive path as if it had arrived by the ring.
Reserved        None. The header is dropped and ``LINK_ERRORS`` counts it.
=============== =========================================================================

Read results leave ``net_out`` in the order of the requests, across packets.
The link accepts the next packet while earlier reads are still returning.

5.3 Resets and packets
----------------------

The framing (which word is a header and how many words follow) is reset only
by ``fabric_rst_n``. While ``rst_n`` is asserted ``net_in_ready`` is low and
the framing is held. Tile accesses that the core reset cut are issued again
after it, so a packet cut by ``rst_n`` completes as if it had not been cut; a
write may then reach the SRAM twice with the same data. No register access is
performed after the reset until those accesses have been answered again.
Dispatch is off after ``rst_n`` until a ``CONTROL`` write, so every handler
after the reset sees the repeated writes. A write is issued again only when
the reset follows its first copy within a few cycles, too soon for a handler
dispatched after that copy to reach its ``vst``. A ``fabric_rst_n`` abandons
the packet in progress; the next word after the reset is a header.

6 Register port
===============

6.1 Handshake
-------------

The register port is a four-phase request/acknowledge slave on ``reg_clk``.
The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable. The cluster performs the access and raises ``reg_ack``;
for a read ``reg_rdata`` is valid while ``reg_ack`` is 1. The master then
lowers ``reg_req``, and the cluster lowers ``reg_ack``. The master holds
``reg_write``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack`` is 1, and
raises the next request only after ``reg_ack`` has fallen. The request is
synchronized into ``clk`` and the acknowledge back into ``reg_clk``, so an
access takes about ten ``reg_clk`` cycles.

Every address is acknowledged. A read of an unmapped address returns 0 and a
write to one is ignored.

6.2 Map
-------

Addresses count 32-bit registers. Bits 15:12 select the region.

============= ===================================================================
reg_addr      Region
============= ===================================================================
0x0000-0x0FFF Cluster registers
0x1000-0x8FFF Tile t at 0x1000 x (t + 1); bits 11:0 address the tile's registers
0xF000-0xFFFF Broadcast: a write goes to the same register of every tile; a read returns 0
============= ===================================================================

The cluster registers are listed below. Counters are 32 bits, wrap, and are
reset by ``fabric_rst_n``. W1C bits are cleared by writing 1.

================ ====== ====================================================================
Address          Access Register
================ ====== ====================================================================
0x0000           RO     ``ID``: bits 4:0 ``cluster_id``, bits 11:8 the number of contexts
0x0001           RW1C   ``STATUS``: bits 7:0 congestion of stops 0 to 7 (sticky), bit 8
                        reserved link header seen (sticky)
0x0002           RO     ``LINK_ERRORS``: reserved headers dropped
0x0010 + 4s      RO     ``STOP_REFUSED``: ejections refused at stop s
0x0011 + 4s      RO     ``STOP_STARVED``: cycles in which stop s's tile flit waited
0x0012 + 4s      RO     ``STOP_DROPPED``: flits for tile s dropped while ``rst_n`` was asserted
0x0013 + 4s      RO     ``STOP_INJECTED``: flits injected by stop s
================ ====== ====================================================================

Each tile has the registers below, at its tile base plus the offset given.
The instruction store, the handler table and the context registers are not
reset; every other register is reset by ``rst_n``.

================ ====== ====================================================================
Offset           Access Register
================ ====== ====================================================================
0x000-0x03F      RW     ``IMEM``: instruction store, 64 words
0x040-0x04F      RW     ``HANDLER``: bits 5:0 the start word of handlers 0 to 15
0x080            RW     ``CONTROL``: bit 0 dispatch enable (0 after reset)
0x081            RW1C   ``STATUS``: bit 0 error (sticky, W1C); bits 11:8 context, bits 21:16
                        word address of the first failing instruction (read only)
0x082            WO     ``SNAPSHOT``: any write copies every counter to its snapshot
                        register, and a read returns 0 and copies nothing
0x083            RO     ``QUEUE_LEVEL``: messages in the message queue
0x0C0            RO     ``CYCLES`` snapshot: ``clk`` cycles from the first cycle out of core
                        reset to the cycle before the ``SNAPSHOT`` write (section 6.3)
0x0C1            RO     ``INSTRUCTIONS`` snapshot: instructions completed (``done`` counts; a
                        replayed ``send`` and an instruction that sets the error bit do not)
0x0C2            RO     ``ACCEPTED`` snapshot: messages accepted from the ring or link
0x0C3            RO     ``COMBINED`` snapshot: messages merged into a combining entry
0x0C4            RO     ``DISPATCHES`` snapshot
0x0C5            RO     ``VS0_ACCESSES`` snapshot: cycles with ``vs0`` enabled
0x0C6            RO     ``VS1_ACCESSES`` snapshot
0x0C7            RO     ``MQ0_ACCESSES`` snapshot: write enables plus read enables of ``mq0``
0x0C8            RO     ``MQ1_ACCESSES`` snapshot
0x0C9            RO     ``HELD_PEAK`` snapshot (new in release 1.1): bits 8:0 the highest
                        held count in the interval that the last ``SNAPSHOT`` write ended,
                        bits 31:9 read 0 (section 6.3)
================ ====== ====================================================================

Bits 11:8 and 21:16 of ``STATUS`` hold the first error since bit 0 was last
cleared, and clearing bit 0 leaves them as they are. An error in the cycle of
the clearing write sets bit 0 again and is recorded.

Writing ``IMEM`` or ``HANDLER`` while dispatch is enabled is allowed; a
handler that runs meanwhile may see either word.

6.3 Held-message peak (new in release 1.1)
------------------------------------------

Software keeps the bound on messages in flight (section 4.4) from the most
messages that each tile holds at its busiest. ``QUEUE_LEVEL`` counts the
queue alone and can only be sampled, so release 1.1 adds ``HELD_PEAK``,
which records the highest held count between two ``SNAPSHOT`` writes. The
register is absent in release 1.0, where a read of 0x0C9 returns 0.

The held count H(n) of a tile in cycle n of ``clk`` is the number of messages
that it holds behind its receive register in that cycle: in the update stage,
the combining entries and the message queue with its head buffer. It is the
count that the accept limit compares, so ``rx_ready`` is 1 in cycle n exactly
when H(n) is below 248. Every tile input is registered, so a message on the
tile's ``rx`` pins in cycle n is in the receive register in cycle n+1 and is
counted from cycle n+2. A dispatched or merged message leaves the count in the
cycle after it is taken.

The tile performs a ``SNAPSHOT`` write in cycle w, the cycle after its
``cfg_req`` pulse. Let s be the cycle of the previous ``SNAPSHOT`` write, or
the first cycle in which the tile is out of core reset if there was none
since. The tile registers its ``rst_n`` input, so that cycle follows the
first cycle in which the input is 1. The write copies every counter, and sets
``HELD_PEAK`` to the largest H(n) over the cycles s to w-1, or to 0 if w
equals s. The next interval starts
at w itself, with H(w), so every cycle between two writes is counted in
exactly one interval. The outcomes where the register meets other events are
listed below.

=============================================== =========================================================
Event                                           Outcome
=============================================== =========================================================
Held count changes in the cycle of a            The count of cycle w (which includes a message that left
``SNAPSHOT`` write w                            the receive register in cycle w-1) belongs to the new
                                                interval. The count of cycle w-1 belongs to the interval
                                                that w ends.
Broadcast ``SNAPSHOT`` (0xF082)                 Every tile performs it in the same cycle, so the eight
                                                intervals start and end together.
``rst_n``                                       The live peak and ``HELD_PEAK`` are 0 from the first
                                                cycle of the tile's core reset. The first interval
                                                starts when the core leaves reset.
``SNAPSHOT`` write and ``rst_n``                The reset wins. A write whose request is still up when
                                                the core leaves reset is performed again after it
                                                (section 8), and then copies the peak of the cycles since
                                                the reset ended.
Read after ``rst_n``                            A read that is offered in the first cycle after the
                                                release waits for the core and returns 0, unless a
                                                ``SNAPSHOT`` write was performed after the reset.
``fabric_rst_n`` or ``reg_rst_n`` alone         The tile is not reset, so the live peak and
                                                ``HELD_PEAK`` keep their values. Under ``reg_rst_n`` a
                                                ``SNAPSHOT`` write in progress may or may not be
                                                performed (section 3.2). Messages dropped by the stops
                                                under ``fabric_rst_n`` never enter the held count.
Read of ``HELD_PEAK`` and ``SNAPSHOT`` write    The ``cfg`` port carries one access at a time, so they
                                                never overlap in a tile. A read returns the copy of the
                                                last ``SNAPSHOT`` write performed before its request.
=============================================== =========================================================

H(n) never exceeds 250, since at most two messages arrive after
``rx_ready`` falls, so the nine bits never wrap.

7 Tile programming model
========================

7.1 Handlers
------------

A tile runs one handler per thread context, up to ``NUM_CONTEXTS`` (10) at once. A handler
starts when the tile dispatches a message to a free context. Its registers
``a0`` to ``a4`` (``x10`` to ``x14``) then hold the following.

========== ================================================================
Register   Content at start
========== ================================================================
``a0``     Message value
``a1``     Message argument, zero-extended
``a2``     Vertex value (bits 31:0 of the vertex state)
``a3``     Edge pointer (bits 63:32 of the vertex state)
``a4``     Global vertex number of the message's vertex, zero-extended
========== ================================================================

The program counter starts at the handler table entry that the message names.
The other registers hold whatever the context's previous handler left. The
handler owns its vertex until it ends: no other message for that vertex is
dispatched, and link accesses to it wait.

7.2 Instructions
----------------

The tile executes RV32E (registers ``x0`` to ``x15``) without the
multiply, atomic and compressed extensions, and three custom instructions.
The program counter addresses the 64-word instruction store; addresses are in
bytes, and bits 7:2 select the word. Jumps, branches and sequential fetch wrap
within the store. Word 0 follows word 63, so JAL or JALR in word 63 writes 0
to its link register. Bits 1:0 of a jump or branch target are ignored, and a
target in which they are not zero is no error.

================ ===========================================================================
Instruction      Function
================ ===========================================================================
LUI, AUIPC       As RV32I. AUIPC adds the byte address of the instruction (0 to 252).
JAL, JALR        As RV32I. The link register receives the byte address of the next instruction.
Branches         BEQ, BNE, BLT, BGE, BLTU, BGEU as RV32I.
OP, OP-IMM       ADD, SUB, SLL, SLT, SLTU, XOR, SRL, SRA, OR, AND and their immediate forms.
LW               Reads the vertex-state space: bits 11:3 of the address select the vertex,
                 bit 2 the word (0 the value, 1 the edge pointer).
FENCE            No operation.
``send``         custom-0 (opcode 0001011), funct3 000: sends a flit (section 7.3).
``vst``          custom-0, funct3 001: writes ``{rs2, rs1}`` as the 64-bit state of the handler's
                 own vertex (``rs1`` the value, ``rs2`` the edge pointer).
``done``         custom-0, funct3 010: ends the handler and frees its context and vertex.
================ ===========================================================================

Any other instruction, a register number above 15, a load address with bits
1:0 not zero, and every store set the tile's error bit, record the context and
word address in ``STATUS`` (first error only), and end the handler as
``done`` does. Loads and ``vst`` are R-type and I-type as written; ``send``,
``vst`` and ``done`` use the R-type format with funct7 0. Register fields that
an instruction does not use are ignored (``rd`` of ``send`` and ``vst``, and
the register fields of ``done`` and FENCE), so a number above 15 there is no
error.

7.3 send
--------

``send rs1, rs2`` builds the flit below and puts it into the tile's
four-entry inject queue. If the queue is full, the instruction is issued
again on the context's next turn.

============== ================================================
Flit bits      Source
============== ================================================
71:67          ``rs1`` bits 16:12 (destination cluster)
66:64          ``rs1`` bits 11:9 (destination tile)
63:60          ``rs1`` bits 20:17 (handler)
59:58          ``rs1`` bits 22:21 (combine operation)
57:49          ``rs1`` bits 8:0 (destination vertex)
48:32          global vertex number of the sending handler's own vertex
31:0           ``rs2``
============== ================================================

A flit whose destination cluster is this cluster still travels the ring from
its stop; it is not short-cut.

7.4 Throughput
--------------

A tile issues one instruction per cycle when five or more contexts are ready
and k/5 per cycle when k are ready (k below 5). A register read of ``IMEM``
takes one issue cycle from its tile, because it borrows the fetch port. Reads
of other registers and writes of ``IMEM`` take none. Each instruction of a
context sees the results of its previous instruction without stalls. A tile
accepts one message per cycle while it holds fewer than 248.

8 Requests that meet
====================

The outcomes where two requests can meet on one address or resource are
listed below.

====================================== ==========================================================
Case                                   Outcome
====================================== ==========================================================
Two messages for one vertex, add, min  Merged into one combining entry if both are in the tile
or max, same handler                   before the first leaves the buffer. Add sums the values and
                                       keeps the first argument; min and max keep the winner's
                                       value and argument (the earlier message wins a tie).
Two messages for one vertex, plain,    Dispatched one at a time; the second starts only after the
or with different handler or operation first handler's ``done``. Plain messages keep their arrival
                                       order. A message held in a combining entry may be overtaken
                                       by a later message for the vertex with another key, so
                                       there the order is free.
Message queue read and write in one    Both take place; the queue is a FIFO, so a message
cycle                                  written in a cycle is not read in the same cycle.
Pipeline load or ``vst`` and dispatch  The pipeline is served first; no dispatch is decided in a
                                       cycle whose instruction in EX is a load or ``vst``.
Link access and pipeline or dispatch   The link is served last.
on one bank
Link access to an owned vertex         Waits until the owning handler ends; a ``vst`` of the
                                       handler is therefore visible to a later link read. It also
                                       waits in a cycle in which dispatch decides for the vertex,
                                       so a stream of messages for the vertex holds it back until
                                       the stream ends.
Link write and a message for the same  The order is free: a handler dispatched before the write
vertex                                 reaches the SRAM reads the old state.
Link read, then a link write to the    The read returns the old state, across ``rst_n`` too.
same vertex
``send`` with a full inject queue      The instruction is issued again on the context's next turn.
Register write to ``IMEM`` and a       Either word may be fetched.
handler fetching it
Register access and ``rst_n``          The access is acknowledged after the core leaves reset and
                                       the link accesses that the reset cut are answered again. A
                                       write whose request is still up when the core leaves reset
                                       is performed again, so it takes effect even if it reached
                                       its register before the reset.
Register access and ``reg_rst_n``      The access is abandoned; a write may or may not have been
                                       performed.
``SNAPSHOT`` write and a change of the  The count of the write's cycle starts the new interval
held count (release 1.1)               of ``HELD_PEAK`` (section 6.3).
Broadcast write                        Performed in every tile; acknowledged when all eight are done.
Ring flit and link message for one     The ring flit goes first; the link message enters in the
tile's receive path in one cycle       next cycle with no ejection.
====================================== ==========================================================
