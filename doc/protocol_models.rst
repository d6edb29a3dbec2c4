=======================================
 Nisswa-GPC cluster: protocol models
=======================================

1 Models
========

Two Murphi models check the protocols of the cluster at the smallest sizes at
which requests collide. ``model/murphi/ring.m`` holds the ring's flow control
with handler sends and both resets, and ``model/murphi/tile.m`` the tile's
message path cycle by cycle, from the receive register to the end of a
handler. Each rule of *Nisswa-GPC cluster: specification* that prevents a
known failure can be switched off by a boolean constant in the model, and the
run with it off must stop with that failure. ``make model`` builds every run
into ``build/model/`` with rumur and the C compiler (``-O2 -mcx16``, four
threads, state data unpacked, fields of idle records undefined) and fails on
any other result or on a run that takes more than 300 s. It runs outside CI.

A message that a state does not expect is an assertion in both models. The
ring model checks deadlock with a counter of cycles without progress, because
its clock rule is always enabled. The tile model uses the checker's own test
for a state whose only successors are itself, and a rule that marks the end
of a complete run keeps that end from counting.

2 Ring model
============

2.1 Contents
------------

Three stops form the ring. Each cycle every stop decides on the state at the
start of the cycle in the order of precedence of the interface, section 4.3:
eject to a ready tile, drop a flit for a tile in core reset, forward with a
credit, and inject with two credits when nothing is forwarded. A flit for a
tile that cannot take it is forwarded and circulates. After the starvation
limit a stop injects in the next cycle with two credits, and with one credit
it holds its through flit for one cycle and forwards it if no second credit
came. Credit counters start at 0, a credit pulse counts in the cycle in which
it arrives, and each stop returns its places a fixed wait after its own
fabric reset ends. A stop is released at most the skew limit after either
neighbour.

Each tile holds a queue of accepted messages and runs one handler at a time.
A handler takes a message and decides up to two sends to any tile. A send
waits while the inject queue is full, which stands for the replayed ``send``.
Core reset loses the tile's queue, handler and inject queue, and its stop
drops flits for it until it leaves reset. Under the bound, a handler decides
its sends only if no tile is then sent more undispatched messages than the
bound. The sizes are given below.

============================ =========== ============
Figure                       Design      Model
============================ =========== ============
Stops                        8           3
Input buffer places          4           2
Credit wait after reset      24 cycles   3 cycles
Release skew of neighbours   9 cycles    3 (4 in the skew run)
Starvation limit             8 cycles    2 cycles
Inject queue                 4           1
Tile places (refusal)        248         2
Bound on messages per tile   240         2
Sends per handler            any         2 (1 in ``ring_fabric``)
Core resets                  any         1 (``ring_fabric``)
============================ =========== ============

The model has two passing runs. ``ring_fabric`` starts with every stop in
fabric reset and every tile holding one message, and its handlers send once
and one tile may take a core reset. ``ring_traffic`` starts from a released
ring with full credits and handlers that send twice, without core reset.
Both at once ran past the time limit.

2.2 Checks
----------

The checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Meaning
   * - ``no flit lost or duplicated``
     - Messages for each tile in queues, handlers, inject queues and buffers
       equal the count kept by the model, which only dispatch and the
       specified drops lower
   * - ``no credit lost``
     - Credits upstream, places taken, credits owed and a pulse on its way
       add up to the buffer size
   * - ``credit returned to a stop in reset``
     - No credit pulse reaches a stop in fabric reset
   * - ``flit sent to a stop that has not returned its credits``
     - No flit reaches a stop before its credits opened
   * - ``one free place left on the ring``
     - Fewer flits than places in the ring
   * - ``ejected at the first pass under the bound``
     - No refused ejection while the bound holds
   * - ``flit overtaken on its way to a tile``
     - Flits from stop 0 to stop 2 are ejected in send order while the bound
       holds
   * - ``message deadlock flagged as congestion``
     - A deadlock always has a congestion bit set
   * - ``no message deadlock``
     - Eight cycles without an ejection, drop, injection or enabled handler
       step never occur while messages remain

2.3 Left out
------------

The model leaves out the link's messages into the receive path, the message
contents, the counters other than the congestion bit, and the synchronizers
(the release of a stop is its first cycle out of reset). The order check
follows one pair of stops only, because order over every pair ran past the
time limit. A core reset together with handlers that send twice ran past the
time limit and is not checked. The models do not bound how long a starved
stop waits, which is a liveness property. The search assumes that an enabled
handler step is taken eventually.

3 Tile model
============

3.1 Contents
------------

One rule is one clock cycle, with an arriving message, a ``vst`` or ``done``
in the pipeline and a link access chosen freely in it. A message passes the
match stage (the receive register) and the update stage of the combining
buffer as the specification, section 2.4, gives: hit, allocation of a free
slot, or eviction of the oldest entry, with the victim as a miss and the
match stage also compared with the update stage. Plain messages pass both
stages. Every queue write leaves from the update stage, and the oldest entry
that the update stage does not hold drains while the queue is below the drain
level. Dispatch takes the queue head into the lowest free context when no
loading or running context owns its vertex and no ``vst`` is in EX, and
records the owner at the decision. The context reads the vertex state in the
next cycle and runs three cycles after the decision. A running handler
applies its message to the state it read, writes it back with ``vst``, and
ends with ``done``, which frees the context and the vertex in the next cycle.
A link read or write of vertex 0 waits while the vertex is owned and while
the pipeline or dispatch uses its bank.

The sizes are given below. Vertex 0 takes add updates modulo 2 and vertex 1
min updates, and a plain message runs the same function in its handler, so
the final value does not depend on the order.

============================ =========== ============
Figure                       Design      Model
============================ =========== ============
Combining entries            16          2
Queue places                 256         4
Drain while queue below      4           2
Held messages (refusal)      248         4
Contexts                     10          2
Vertices (banks)             512 (2)     2 (2)
Handlers per key             16          2
Values                       32 bits     1 bit
Messages per run             any         4
Link accesses per run        any         1
============================ =========== ============

3.2 Checks
----------

Ownership is checked by ``two contexts own one vertex``. Data is checked by
``final vertex value differs from the updates``: once no message, handler or
access for a vertex remains, its state must equal its function applied to
every message sent to it. All messages but one carry the function's identity,
and which one does not is chosen freely, so a lost, misrouted or repeated
update shows in the final value. Atomicity is checked by ``vertex written
between a handler's read and its vst`` and ``link read of a vertex with a
handler write in flight``. Plain messages to one vertex must be dispatched in
arrival order. The assertions ``update hit a slot of another key``,
``allocation over a live entry``, ``eviction of an empty slot``, ``message
queue overflow`` and ``two queue writes in one cycle`` catch a message that
the buffer's state does not expect. Deadlock is the checker's test for a state
without a way out.

3.3 Left out
------------

The model leaves out the queue's head buffer and two-cycle read (the head is
read directly and a message written in a cycle is read in the next at the
earliest), loads and every pipeline stage but the ``vst`` and ``done``
cycles, sends, errors, core reset, counters, arguments (so the choice of the
winner's argument is not checked), the max operation and ties. A repeated
min update does not change the value, so a duplicated message for vertex 1 is
not seen. The link reaches vertex 0 only, once per run.

4 Runs
======

The table gives the results of the final ``make model`` run. Times are wall
clock on four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 26 32 12 8

   * - Run
     - Constants
     - Result
     - States
     - Time
   * - ``ring_fabric``
     - ``FABRIC_START`` true
     - Pass
     - 912,211
     - 16 s
   * - ``ring_traffic``
     - ``FABRIC_START`` false
     - Pass
     - 3,783,356
     - 66 s
   * - ``ring_no_bound``
     - ``FABRIC_START`` false, ``BOUND_ON`` false
     - ``no message deadlock``, as expected
     - 5,319
     - 0 s
   * - ``ring_hold_every_cycle``
     - ``FABRIC_START`` false, ``HOLD_ONCE`` false
     - ``message deadlock flagged as congestion``, as expected
     - 3,490,136
     - 58 s
   * - ``ring_release_skew``
     - ``FABRIC_START`` true, ``SKEW_OVER`` true
     - ``credit returned to a stop in reset``, as expected
     - 2,044
     - 0 s
   * - ``tile``
     - As written
     - Pass
     - 3,053,414
     - 104 s
   * - ``tile_victim_hit``
     - ``VICTIM_MISS`` false
     - ``update hit a slot of another key``, as expected
     - 18,723
     - 0 s
   * - ``tile_drain_hit``
     - ``SPARE_HITS`` false
     - ``update hit a slot of another key``, as expected
     - 10,825
     - 1 s
   * - ``tile_drain_victim``
     - ``SPARE_VICTIM`` false
     - ``eviction of an empty slot``, as expected
     - 54,300
     - 0 s
   * - ``tile_late_owner``
     - ``OWN_AT_DECISION`` false
     - ``two contexts own one vertex``, as expected
     - 7,414
     - 0 s
   * - ``tile_early_link``
     - ``LINK_WAITS`` false
     - ``link read of a vertex with a handler write in flight``, as expected
     - 1,034,410
     - 21 s

The whole ``make model`` took 5 min 51 s, of which the passing runs took
16 + 66 s for the ring and 104 s for the tile.

5 Findings
==========

With the rules of the specification both models pass. Switched off one at a
time, the rules that the design review introduced fail as it described them:
ownership at the decision (O1), the victim as a miss and no drain of a hit
slot (O2, L2), the link waiting for the owner (L3), the bound on messages in
flight (O3, R1), and the credit wait against the release skew (L5, R3). The
credit wait is safe for a release skew up to the wait itself and fails one
cycle beyond it, so the design's 24 cycles against 9 leave 15 cycles.

Two results are new:

- The rule that no hit slot is drained does not cover the victim. When the
  match stage takes the oldest entry as its victim in the cycle in which that
  entry drains, the update stage evicts an empty or reused slot in the next
  cycle, and a message is queued twice or an entry is lost. The oldest entry
  must not drain in a cycle in which the match stage takes a victim. The RTL
  already does so, and the rule belongs in the specification (design review
  M1).
- A starved stop that held its through flit in every cycle until a second
  credit came would deadlock the ring buffers without setting any congestion
  bit. Holding for one cycle and then forwarding, as rule 4 of the ring stops
  states, passes.

6 Decisions
===========

The specification did not fix the points below, and the models assume the
answers given, which the RTL also follows.

1. The eviction victim is the oldest entry that the update stage does not
   hold.
2. The drain candidate is the same oldest entry. It stays in a cycle in which
   the match stage hits it or takes a victim, and no younger entry drains in
   its place.
3. A message whose key equals that of the message in the update stage hits
   the slot that the update stage allocates or evicts into.
4. A link access also waits in the cycle in which dispatch decides for its
   vertex, in addition to the owners recorded earlier.
5. The congestion bit is set when a refused flit is forwarded, not while it
   is held.
6. A credit pulse can be used in the cycle in which it arrives.
7. Flits from one stop to another are ejected in send order while the bound
   holds. A refused flit circulates and can be overtaken, so without the bound
   there is no order.
8. Deadlock means that no message is ejected, dropped, injected or dispatched
   for eight cycles while messages remain.

7 Test cases
============

Each counterexample is kept as a test case in ``tests/cases/`` and is covered
by a step of a testbench run, listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Case
     - Trace
     - Testbench run and step
   * - ``murphi_ring_no_bound``
     - Handlers answer each message with two for tile 0, which fills,
       refuses, and waits to inject into a ring of circulating flits
     - ``ring``, over the bound (refusals and congestion of one stop)
   * - ``murphi_ring_hold_every_cycle``
     - Three stops wait on each other while one holds its through flit for a
       second credit
     - ``ring``, O3 (every stop injects under a saturated ring)
   * - ``murphi_ring_release_skew``
     - A stop returns its first credit while its upstream neighbour is still
       in reset
     - ``reset_fabric``, L5 (release 8 cycles apart each way, then full rate)
   * - ``murphi_tile_victim_hit``
     - An update hits the slot that the update stage evicts for another
       vertex
     - ``combine``, O2 with a full buffer
   * - ``murphi_tile_drain_hit``
     - A slot drains in the cycle in which the match stage hits it
     - ``combine``, O2 and L2 with the queue nearly empty
   * - ``murphi_tile_drain_victim``
     - The oldest entry drains in the cycle in which the match stage takes it
       as victim
     - ``combine``, ``murphi_tile_drain_victim`` (full buffer and queue at
       four, misses at 10 offsets, counted from a register-clock edge, after dispatch is enabled)
   * - ``murphi_tile_late_owner``
     - A message is dispatched while the owner of its vertex is still loading
     - ``ownership``, O1 from the queue head
   * - ``murphi_tile_early_link``
     - A link read passes a handler whose ``vst`` is still on its way
     - ``ownership``, L3
