===================================
 Tests for the surviving mutants
===================================

The mutant check of both levels (default draw) left six survivors after the
root clock gate was added. Five of them change only when a clock gate passes
an edge, which the specification defines: the root gate of a tile passes an
edge while the tile is in reset or a unit requests the clock (section 7.1),
the idle workload is held to 15% of peak power (section 9.1), and every
register behind a reset is held for the clearing time before the pin is
released (section 5.2). The sixth writes a free scheduler slot, which no
input sequence turns into a wrong context. Runs M1 to M6 judge the tests
below.

1 Survivors
===========

The survivors of runs S8 and S10 are listed below with the behaviour that
each changes.

=========== ================================================ ============================================
Mutant      Change                                           Effect
=========== ================================================ ============================================
Tile 11     ``push_first`` stuck at 1 in the slot-2 write    Slot 2 is written whenever the tail
            enable of the scheduler                          points at it
Tile 12     ``u_core_gate`` enable stuck at 1                The tile's root gate never stops
Tile 13     ``u_msgpath.clock_request`` stuck at 1           The root gate never stops
Tile 101    ``~rst_n`` inverted in the enable of             The read-address gate of ``mq0`` is
            ``u_mq_ctrl.u_read0_gate``                       closed in reset and open otherwise
Cluster 20  ``u_tile4`` combining buffer's clock request     Tile 4's root gate never stops
            stuck at 1
Cluster 108 ``~rst_n`` inverted in the enable of             Stop 5's inject control is not clocked
            ``u_stop5.u_inject_control_gate``                in a fabric reset while its buffer is
                                                             empty
=========== ================================================ ============================================

The clock request proof (run F1) shows that the root gate held open changes
no register and no output, so tile 12, tile 13 and cluster 20 cannot be seen
at a port. Tile 101 and cluster 108 leave registers uncleared in reset, which
shows at a port only in cycles without an access or from a state that no run
reaches.

2 Clock-gate bench
==================

Ports alone cannot observe these five, so the testbench gained a monitor of
the clock gates (``tb/gpc_gate_monitor.sv``). It is bound to the kit's gate
cell, which stands under the same instance names in the RTL and in the
mutated design, and finds each gate by its instance path. The monitor holds
two rules:

- A gate over registers that a reset clears passes every clock edge from
  the eighth edge after the reset pin is asserted until the pin is released.
  Seven edges bring the reset to the deepest register (pin sampled one cycle
  late, three synchronizer flops, three distribution registers, section 5.2),
  so a pin held for its minimum of 16 cycles leaves the nine clearing edges.
  The 22 entries of its list cover 32 gates of each tile, two of the
  register block and one of each stop on ``rst_n``, and 50 gates on
  ``fabric_rst_n``.
- A tile that holds no message, runs no handler and has answered its last
  access passes no edge on its root gate after 9 cycles. A register access is
  answered within 8 cycles (section 2.8), and the answer's one-cycle pulse
  needs one more edge to fall. The rule is checked in the workload run's
  idle window of 1,200 cycles, which the bench marks and which opens after
  the last access has been answered.

The bind reaches inside the design, which the sign-off bench rules forbid.
Put in the bench's own file list, it failed the design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 29 s
           fail bench/inside: 2 places where the bench reaches inside the design:
           tb/gpc_gate_monitor.sv:202 bind ICGx1_ASAP7_75t_R, tb/gpc_gate_monitor.sv:204 bind gpc_cluster_tb

The gate-level runs of the sign-off command also flatten the kit cells into
the netlist, where no gate cell is left to bind to. The monitor therefore
runs in an extra bench of both levels (the same testbench with the monitor,
five runs: workload, both core and fabric resets, and the two runs from a
random start). An extra bench counts for coverage and mutants, but not at a
release, and the sign-off command does not simulate it on the netlists. The
bench's own file list is unchanged, and its testbench gained only the flag
that marks the idle window.

3 Scheduler slot 2
==================

Tile 11 writes slot 2 while the tail points at it and nothing is pushed.
While fewer than ten contexts are queued, the slot at the tail is free and
the next push writes it again, so only a full queue whose head is slot 2
exposes the write, and only in a cycle without an issue. A full queue is not
reachable from the ports:

1. A context that issues in cycle c is pushed back in c+4 and counts as
   queued from c+5. A context that ends in c+4 is free from c+5, and its next
   load pushes it no earlier than c+8. Ten queued contexts in cycle t therefore need no issue in cycles t-4
   to t-1.
2. At most two contexts are pushed per cycle, so the queue holds at least 2
   contexts in t-4 and some in each of those cycles. The scheduler issues in
   every cycle with a queued context unless the fetch is held.
3. The fetch is held only in the request cycle of an instruction-store read
   on ``cfg``. No request comes before the answer to the last one (section
   4.2), and the tile answers three cycles after the request, since it
   registers both, so the hold is never high in two cycles running.

A full queue needs four held cycles in a row, so it never forms, and the
mutant changes nothing that a context can read. No test is added, and the
mutant stays a survivor.

4 Results
=========

Runs M1 and M2 are ``signoff run ... --only bench,mutants`` on commit
80d0bc7, and M3 and M4 the same commit with ``--only gatesim,coverage``, all
with ``-j 3``. Runs M5 and M6 were made by hand: the five runs of the extra
bench on copies of the tile's and the cluster's final netlists as the
gate-level check had flattened them, with each inlined gate put back as a
kit gate cell so that the monitor binds to it. The flattened cluster names
its tiles ``u_u_tile0`` to ``u_u_tile7``, which the copy renamed to their RTL
names. The mutant lines of M1 and M2 read:

.. code-block:: text

   12,all,caught,gpc_cluster_tb.test=workload,rtl/gpc_tile.sv:102: u_core_gate.enable stuck at 1
   13,all,caught,gpc_cluster_tb.test=workload,rtl/gpc_msgpath.sv:260: u_msgpath.clock_request stuck at 1
   101,control,caught,gpc_cluster_tb.test=reset_core,"rtl/gpc_mq_ctrl.sv:158: '~rst_n' inverted ...
   20,all,caught,gpc_cluster_tb.test=workload,"rtl/gpc_msgpath.sv:260: u_tile4.u_msgpath.u_combine ...
   108,control,caught,gpc_cluster_tb.test=reset_fabric,"rtl/gpc_ring_stop.sv:212: '~rst_n' inverted ...

Each failed on the monitor's message, for example:

.. code-block:: text

   [7205000] %Error: gpc_gate_monitor.sv:148: ... gate monitor: gpc_cluster_tb.dut.u_tile4.u_core_gate.u_icg
             passed a clock edge in an idle tile
   [2842000] %Error: gpc_gate_monitor.sv:152: ... gate monitor: gpc_cluster_tb.dut.u_stop5.u_inject_control_gate.u_icg
             held the clock in fabric reset

The figures before and after are given below. Before are runs S8 and S10,
after are M1 to M4.

=============================================== ============== ==============
Figure                                          Before         After
=============================================== ============== ==============
Tile mutants caught, all / control              27/30, 19/20   29/30, 20/20
Cluster mutants caught, all / control           29/30, 19/20   30/30, 20/20
Tile, by the bench's own runs (release)         27/30, 19/20   27/30, 19/20
Cluster, by the bench's own runs (release)      29/30, 19/20   29/30, 19/20
Bench, twelve runs on the RTL, tile / cluster   32.3, 33.9 s   30.4, 27.5 s
Mutant check, tile / cluster                    2,159, 1,808 s 776, 1,050 s
Gate-level bench (24 runs), tile / cluster      pass, pass     pass, pass
Lines and branches, tile                        100%, 100%     100%, 100%
Lines and branches, cluster                     99.8%, 99.4%   99.8%, 99.4%
Monitor on the final netlists, tile / cluster   --             pass, pass
=============================================== ============== ==============

The mutant times are not comparable, because S8 and S10 ran every check
side by side. The bench time is the sum of the twelve runs' own times as the
bench check reports it (``rtl_simulation_s``), and the bench check took 238 s
and 231 s in all, its build included. The extra bench's five runs took 18.8 s
of simulator time in M1 with no mutant on, and its build 31 s of the
simulator's own time against 14 s for the bench alone. The extra bench adds
no line or branch to the coverage.

In M5 the monitor found all 8 root gates and every entry of its list in the
tile's netlist, and in M6 those of the cluster's, and all ten runs passed.
With the root gate's enable tied high in the tile's copy, the workload run
failed at 7,205 ns on the idle rule, as the RTL mutant did.

5 Unchecked
===========

- The monitor does not bind at a release, where the bench's own runs still
  leave tile 12, 13 and 101 and cluster 20 and 108 as survivors within the
  bars (85% and 70%).
- The sign-off command does not run the monitor on the netlists. M5 and M6
  were made by hand on edited copies of its flattened netlists, from one
  random start each (seed 1, or the run's own seed), and no target repeats
  them. They were a one-off check: the edited netlists were not kept, and
  the gate-level behaviour of the monitor cannot be reproduced from the
  repository.
- Tile 11 rests on the argument of section 3. Section 6 proves it on the
  RTL, and CI runs that proof and its self-test.
- The reset rule holds only for the gates in the monitor's list, which was
  taken from the enables that contain a reset term. A gate whose enable
  should have had one and lacks it is not found this way.

6 Ready queue proof
===================

``make formal-ready-queue`` proves the argument of section 3 on the RTL of
release 1.0 with ten contexts. The whole tile is elaborated under a small
top that plays the register port's partner, and the clock gates are taken
as flop enables, as in the clock request proof (Tile: clock request proof,
section 1). Every other input is free in every cycle, with no handshake
assumed on the ring, the link or the SRAM read data, and ``scan_en`` and the
identity pins free as well. Undefined values of the elaborated netlist become
free inputs.

The proof rests on the two assumptions below. Nothing is assumed about a
register inside the tile.

========================================== ========================= ==================================
Assumption                                 Specification             Note
========================================== ========================= ==================================
``rst_n`` is low in the first cycle        Section 5.2, reset from   Later resets of any length are
                                           a random start            allowed in any cycle
No ``cfg_req`` while an access is          Section 4.2, ``cfg``      A request in the answer's cycle is
outstanding, except in the cycle of its    handshake                 allowed. The partner forgets the
``cfg_ack``                                                          access while ``rst_n`` is low
                                                                     (section 5.3)
========================================== ========================= ==================================

The checks below hold from the third cycle, when the registered reset has
cleared the tile. The first is the claim, the next three show that the slot
at the tail never holds a queued context, and the last three are invariants
that the induction needs. All are proved alike.

========================= ========================================================================
Check                     Condition
========================= ========================================================================
``queue_below_limit``     ``count`` below 10
``head_in_range``,        ``head`` and ``tail`` below 10
``tail_in_range``
``tail_after_queue``      ``tail`` equals ``head`` + ``count`` modulo 10
``contexts_owned``        ``count``, the valid stages IF to MA and the loads in flight together at
                          most the number of busy contexts in dispatch
``one_access``            At most one of ``request``, ``respond`` and ``cfg_ack`` of the register
                          unit
``access_known``          Any of them, out of reset, means that the partner waits for an answer
========================= ========================================================================

SBY with smtbmc and Z3 proves the checks by k-induction at depth 2. One step
is not enough. It starts from states that no run reaches, for example eight
queued contexts, one context in MA, a load due and a fetch hold, with IF, ID
and EX empty, where the push of MA and the load fill the queue. With two
steps the empty stages need a cycle without an issue before the hold, and
thus two held cycles in a row, which the register port checks exclude.

The self-test ``make formal-ready-queue-selftest`` runs two bounded searches
from reset (ABC ``bmc3``, 40 cycles) and passes only if each ends in a trace
that breaks the queue check. The first lets the partner request in every
cycle, and the second keeps the protocol and lowers the limit to eight, to
show that the protocol still lets the queue fill that far. The results are
given below.

============================= ========================= ======================================= ========
Target and task               Change                    Result                                  Time
============================= ========================= ======================================= ========
Proof                         None                      PASS, base case and induction           17 s
Self-test, partner unlimited  Request in any cycle      Ten queued at step 20, holds 15 to 19   42-49 s
Self-test, limit lowered      Limit 8                   Eight queued at step 20                 44-53 s
============================= ========================= ======================================= ========

The times are the elapsed time of each task over three runs, and the proof's
base case and induction run side by side. With elaboration the proof target
took 25 s and the self-test 98 s to 107 s. The proof ends with these lines:

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.

Both targets were seen to fail on copies of the scheduler outside the
repository, given through ``FORMAL_RTL``. With issue stopped at eight queued
contexts the induction fails on the queue check and the proof target reports
``FAIL, solver status 'UNKNOWN'``. With the fetch hold ignored the queue
never fills, the first search ends without a trace, and the self-test fails.

Two runs were made by hand with the limit at nine. A search of 60 cycles
found no trace (57 s), and the proof passed at depth 4 (28 s), so the queue
holds at most eight contexts, two fewer than the slots.

A full queue therefore never forms, and the slot at the tail is never a
queued one. Tile 11 writes that slot only while the tail points at it, and
the next push writes it again before the head reaches it, so the first
difference from the design would need a full queue. The mutant stays a
survivor of the mutant check, since no port can show it.

The proof covers the RTL and not the netlist, only ten contexts, and the gate
model takes each enable as settled before the edge. The assumption lets a
request come in the cycle of the answer, which the cluster's register block
never does, so the proof covers somewhat more than the specification asks.

7 Second draw of the ECO tile
=============================

Run M7 drew a second set of tile mutants (``--seed 2``) on the patched RTL of
release 1.1. It left seven survivors, all in the logic of release 1.0, and
the design's own bench alone caught 24 of 30 and 16 of 20. The survivors are
listed below with what each changes and how it is now answered.

======== ================================================ ============================================ ======================
Mutant   Change                                           Effect                                       Answer
======== ================================================ ============================================ ======================
0        Reset of ``gen_snapshot[6].value`` lost          ``VS1_ACCESSES`` snapshot takes its counter  Survives (7.4)
                                                          at the first edge of a core reset
9        ``~rx_ready`` stuck at 0 in the receive port's   The port stops requesting the core clock     Proof (7.3)
         clock request                                    while ``rx_ready`` is low
23       ``match_combinable`` stuck at 1 in               A stale match stage with the key of the      Proof (7.3)
         ``update_hit``                                   update stage's message steers
                                                          ``update_slot`` while no message is valid
92       ``~write_ptr[0]`` stuck at 1 in the enable of    ``mq0``'s write address and data load on     Gate monitor (7.2)
         ``u_write0_gate``                                every write to ``mq1``, with ``mq0_wen`` low
99       ``cycles_high[18]`` stuck at 1                   ``CYCLES`` reads 2^22 too high               ``regs`` run (7.1)
100      ``update_valid`` stuck at 1 in ``plain_write``   ``plain_write`` follows ``update_plain``     Proof (7.3)
105      ``push_first`` stuck at 1 in the slot-5 write    Slot 5 is written whenever the tail points   Ready queue proof
         enable of the scheduler                          at it                                        (7.3)
======== ================================================ ============================================ ======================

7.1 Tests
---------

The ``regs`` run compared ``CYCLES`` only as the difference of two
snapshots, in which a stuck high bit cancels. It now also holds the first
snapshot after start-up to the time since the core reset pin was released.
``CYCLES`` counts from the tile's own release, at most 10 cycles after the
pin's (interface, section 3.2), to the ``SNAPSHOT`` write, which falls
between the request and the answer. Mutant 99 fails the run:

.. code-block:: text

   [446.759 ns] ERROR CYCLES snapshot 4194574 counts 3812867.8 ns since the core reset, expected 200.4 to 290.4

The ``reset_core`` run gained two checks of the interface that no run held.
A broadcast ``SNAPSHOT`` is now written in the traffic before the
mid-traffic reset, and after the reset all nine snapshot registers of tile 0
must read 0 until the next write. After the reset of case L1, a ring message
is each tile's first transfer, with no link or register access to wake the
tile, and it must be taken at its first pass. Both pass on the correct RTL.
Neither shows mutant 0 or mutant 9, for the reasons of sections 7.3 and
7.4. The snapshot check does fail on a mutant made by hand that drops the
reset term from the enable of the snapshot gates, on which all twelve runs
of the bench before this change pass:

.. code-block:: text

   [4376.759 ns] ERROR snapshot register after the core reset (10c0) reads 00001077, expected 00000000

7.2 Gate monitor
----------------

Mutant 92 changes only ``mq0_waddr`` and ``mq0_wdata`` while ``mq0_wen`` is
low. The memory ignores those pins then, so no port of the cluster shows it.
Successive queue entries alternate between the two memories, and the queue
takes at most one write and one read per cycle (specification, section
3.6), so no cycle prepares a write, or a read, in both memories. The clock
gate monitor therefore gained a third rule: from the eleventh edge after the
core reset pin is released, the write gates of ``mq0`` and ``mq1`` of a tile
never pass the same edge, nor do their read gates. All 16 pairs, two in
each tile, were found in each run, and the five runs of the extra bench pass
on the correct RTL. Mutant 92, made by hand, fails the workload run at its
first write to ``mq1``:

.. code-block:: text

   [1058000] %Error: gpc_gate_monitor.sv:202: ... gate monitor: gpc_cluster_tb.dut.u_tile0.u_msgpath.u_mq_ctrl.u_write0_gate.u_icg
             and the gate of the other memory passed the same clock edge

The monitor is in the extra bench, so mutant 92 is caught for coverage and
mutants but not at a release.

7.3 Proofs
----------

Mutants 23 and 100 change no output of the combining buffer. A valid plain
message never has the key of a message that may combine, because the key
holds the combine operation, so the mutated ``update_hit`` differs only in a
cycle without a valid message in the match stage. It then steers only
``update_slot``, which nothing reads until the next valid message reloads
it. ``plain_write`` differs only if ``update_plain`` can be 1 without
``update_valid``, and it cannot. ``make formal-combine-terms`` proves this on
the buffer (``gpc_combine.sv``, which the ECO leaves as release 1.0 has it)
beside a copy in which ``match_combinable`` is held at 1 in ``update_hit``.
The copy is made by ``tests/formal/rtl_variant.py``. Every input of the
buffer is free in every cycle, ``scan_en`` included, the reset is asserted
in the first cycle, and both copies start alike. The checks are below.

============================== ===========================================================
Check                          Condition
============================== ===========================================================
Five ``same_`` output checks   ``queue_write``, ``queue_write_possible``,
                               ``clock_request``, ``queue_wdata`` and ``merged`` alike
``same_entries``,              Entries, age order and update stage alike, and
``same_stage``, ``same_slot``  ``update_slot`` alike while the update stage is valid
``plain_valid``,               ``update_plain``, ``update_merge`` and ``update_evict``
``merge_valid``,               only with ``update_valid``
``evict_valid``
``combinable_op``              A valid message in the update stage that is not plain
                               carries a combine operation
============================== ===========================================================

SBY with smtbmc and Z3 proves them by k-induction at depth 1 in 247 s. The
output checks are the claim for mutant 23. ``plain_valid`` on the original
copy makes ``plain_write`` equal to ``update_plain`` in every state that a
run reaches, which is the claim for mutant 100. The self-test
``make formal-combine-terms-selftest`` holds ``update_plain`` at 1 in
``plain_write`` instead, and passes only on a trace. It found one at step 2
in 5 s, on ``queue_write``, ``queue_write_possible`` and ``queue_wdata``.
Depth 2 took 307 s, and ABC's PDR engine did not end within 900 s.

Mutant 9 changes only when the root gate passes an edge. After a core reset
the vertex-state port requests the clock until ``lk_ready`` is high, and
``rx_ready`` rises at the same edge. At any other time ``rx_ready`` is low
only while the port holds messages, which requests the clock as well. The
new ``reset_core`` check of section 7.1 passes on the mutant for this
reason. ``make formal-rx-request`` runs the clock request proof (Tile: clock
request proof, section 1) on the ECO's patched tile with ``~rx_ready`` held
at 0 in the receive port's request. The gated copy still equals the copy
whose root gate passes every edge, and with the root gate open the term has
no effect. The proof compared 583 flop cells of 11,451 bits and 27 outputs
and passed in 48 s. The clock request proof without the change, which CI
runs on release 1.0, was also run by hand on the patched tile and passed in
46 s, so the mutant equals the patched tile in every register and output.

Mutant 105 is tile 11 in another slot. The ready queue proof of section 6
names no slot. Its checks hold the count below 10, head and tail below 10,
and the tail at head plus count modulo 10, so in every state that a run
reaches the slot at the tail, whichever of the ten it is, holds no queued
context. The argument of section 3 then applies to slot 5 exactly as to slot
2. The proof covers this claim only, on the RTL with ten contexts. That a
push rewrites the free slot before the head reaches it rests on the argument
of section 3 and is not a check of the proof. CI runs the proof on release
1.0. It was also run by hand on the patched copy of release 1.1
(``make formal-ready-queue FORMAL_RTL=...`` with the files of
``build/eco/held_peak/src``), whose register unit the ECO changes, and
passed in 11 s.

7.4 Still surviving
-------------------

Mutant 0 shows at no port under the specified reset. The snapshot
register's gate passes every edge while the core reset is asserted, and in
reset the register takes its counter, which the same reset cleared at the
edge before. From the second reset edge on, the register is 0 with or
without its own reset term, and the minimum ``rst_n`` of 16 cycles holds the
tile's registers in reset for 9 edges (specification, section 5.2). Only a
reset of one edge, which no port may apply, would show it. The mutant made
by hand passed the ``reset_core`` run with the new snapshot checks. This is
an argument and no proof was written.

Mutants 9, 23, 100 and 105 stay survivors in sign-off's count, since its own
equivalence search leaves them undecided, and the record cites the proofs
above. Mutant 92 is caught by the extra bench only, so it stays a survivor
at a release.

7.5 Results
-----------

Run M8 repeated the check of run M7 on the new bench with
``--only mutants --seed 2 -j 4`` (776 s). Its lines for the survivors read:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 776 s
           note: all: 80.0% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   92,control,caught,gpc_cluster_tb.test=reset_fabric
   99,control,caught,test=regs

The figures before and after are given below. The mutant figures are those
of runs M7 and M8. The bench figures are sign-off's ``rtl_simulation_s`` and
the runs' cycles from ``--only bench -j 4`` on the bench before and after
this change, on the same machine.

=============================================== ============== ==============
Figure                                          Before         After
=============================================== ============== ==============
Tile mutants caught, all / control              27/30, 16/20   27/30, 18/20
Tile, by the bench's own runs (release)         24/30, 16/20   24/30, 17/20
Survivors answered by a proof                   none           9, 23, 100, 105
Bench, twelve runs on the RTL                   30.6 s         28.8 s
Bench cycles, twelve runs                       200,135        201,157
=============================================== ============== ==============

The bench gained 1,022 cycles in ``reset_core``, and the difference in time
is within the spread of runs side by side. The draw of run M8 is not the
one that sign-off uses, and its share for all mutants by the bench's own
runs, 24 of 30, stays below the release bar of 26. Three of the six
mutants that those runs do not catch (12, 15 and 18 of this draw) change
only when a clock gate passes an edge and are caught by the extra bench,
and the other three are mutants 0, 9 and 23 above.

Not run: the mutant check of the cluster, coverage, and the gate-level
bench. The proofs cover the RTL and not the netlist.
