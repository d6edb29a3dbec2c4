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
