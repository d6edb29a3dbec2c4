==============================================
 Grade bench: register clock phases of sweeps
==============================================

The testbench runs the core clock at ``+period_ns`` and ``reg_clk`` at
10 ns, with a random phase between them. Some of its runs place an event a
count of core cycles after a register clock event and step that count from
one round to the next, so that the event walks across the register cycle.
Such a walk depends on the core period. At 0.909 ns a step of 12 cycles
lasts 10.91 ns and moves the event by 0.91 ns a round. At 0.833 ns the same
step lasts 9.996 ns, so every round lands at nearly one phase and the run
passes without reaching the others. In the simulator the half period rounds
to 417 ps, the clock runs at 0.834 ns, and 12 cycles last 10.008 ns, which
aliases in the same way.

The grade's bench patch (``grade/g1200/tb.patch``, commit 5a3cd76, applied
after release 1.1's bench patch) derives these counts from ``period_ns`` and
``reg_period_ns`` at run time, keeps every count of 0.909 ns, and reports
the phases that each sweep reached.

1 Sweeps and aims
=================

Every loop of release 1.1's bench (``tb/gpc_cluster_tb.sv`` after
``eco/held_peak/tb.patch``) that waits a count of core cycles from a
register clock event, or the reverse, is listed below. Line numbers are
those of that file.

================ ========== =========== =================================== ======= ========
Name             Run        Lines       Count of core cycles from           Step    Points
================ ========== =========== =================================== ======= ========
transfer_write   reset_reg  2749--2767  ``reg_req`` of an IMEM write to     12      11
                                        ``rst_n`` (plus 0.3 cycle)
transfer_control reset_reg  2768--2790  ``reg_req`` of a CONTROL write to   12      11
                                        ``rst_n`` (plus 0.3 cycle)
drain_victim     combine    1751--1771  a falling ``reg_clk`` edge to a     1       10
                                        burst of misses (offsets 30 to 39)
E4 aim           regs       3083--3099  ``reg_req`` of a broadcast          none    4 tiles
                                        ``SNAPSHOT`` to the adds of tiles
                                        3 to 0, one cycle apart
================ ========== =========== =================================== ======= ========

The E4 aim is not stepped. Both rounds aim at the same cycle, and the run
itself checks that the adds fall on both sides of the write. It is listed
because its count is fixed in core cycles while the write takes a fixed
time, so it misses at 0.833 ns. The drain-victim sweep steps one cycle and
does not alias, but its window is fixed in core cycles in the same way.

The other loops were read and left out. The ``reg_rst_n`` sweep (lines
2724--2744) counts register cycles from a register edge, on one clock. The
core reset during a register write in reset_core (line 2480) is one event at
a random point. The link resets (lines 2810--2846) count core cycles from
link words, and reset_random draws its points. The remaining loops poll a
register or a queue until a condition holds.

2 Step, window and aim at each period
=====================================

A sweep's phase is the time from its register clock event to its own event,
modulo the register period, and the period is divided into ten bands. The
transfer step is the fewest core cycles that last at least one register
period and whose ideal walk over the sweep's points reaches the bar below.
The drain-victim window starts three register periods after its edge, less
three cycles, and the E4 wait is four register periods less nine cycles,
both counted in core cycles. The table below gives the resulting counts.

======================= ================== ==================
Count                   0.909 ns           0.833 ns
======================= ================== ==================
Transfer step           12                 13
Drain-victim offsets    30 to 39           33 to 42
E4 wait before the adds 35 (tile 0 at 39)  39 (tile 0 at 43)
======================= ================== ==================

A stepped sweep fails (the bench's own ``fail``, so the run ends in ``BENCH
FAIL``) when it reaches fewer than five of the ten bands. Its points fall on
core clock edges, whose phase against ``reg_clk`` differs from one transfer
to the next, and the first point (offset 0) lies only 0.4 to 0.5 ns from
the second. A sound walk of eleven points therefore reaches seven to nine
bands rather than ten, and an aliased one reaches two. Each sweep prints one
line, for example:

.. code-block:: text

   PHASES transfer_write reached 7 of 10 tenths of the register period, 11 points, 13-cycle step

``+transfer_step=N`` forces the transfer step. Only the self-test uses it.

3 Phases reached
================

The bands reached by each sweep in the reset_reg and combine runs of the
design's bench (seed 1) are given below, for release 1.1's counts and for
the grade's. Release 1.1's counts at 0.909 ns are the grade's.

================ ================ ===================== ==================
Sweep            0.909 ns         0.833 ns, release 1.1  0.833 ns, grade
================ ================ ===================== ==================
transfer_write   8 of 10          2 of 10                7 of 10
transfer_control 9 of 10          2 of 10                8 of 10
drain_victim     8 of 10          7 of 10                7 of 10
================ ================ ===================== ==================

Over seeds 1 to 16 of the reset_reg run, the two transfer sweeps reached 7
to 9 bands at 0.909 ns, 2 bands with 12 cycles at 0.833 ns on every seed,
and 7 to 9 bands with 13 cycles. The ideal walks of the step rule reach 10,
2 and 9 bands.

The drain-victim and E4 cases were located with a monitor of tile 0's
combining buffer and register block, in a scratch copy of the bench. The
table below gives where the victim is taken and where the E4 adds fell.

========================== ================= ===================== ==================
Case                       0.909 ns          0.833 ns, release 1.1  0.833 ns, grade
========================== ================= ===================== ==================
Victim taken at offset     34, 35            37, 38 (window ends    37 (window 33
                                             at 39)                 to 42)
E4 adds, tiles 0 to 3      before, before,   all four before,       before, before,
                           after, after      run fails              after, after
Broadcast write taken      40.5 to 40.9 ns   40.3 to 40.7 ns        unchanged
after the request
========================== ================= ===================== ==================

With release 1.1's bench the regs run fails at 0.833 ns on the E4 check:

.. code-block:: text

   [18971.566 ns] E4 round 0: the adds to tiles 0 to 3 fell before before before before the write
   [18971.566 ns] ERROR E4 round 0: no add fell on each side of the write, so its cycle was not reached

4 Runs and times
================

The make targets are in ``tests/bench/bench_grade.mk`` (commit f42cf4d).
``make g1200-bench`` runs the twelve runs of the design's bench on
``build/g1200/src`` one after the other, at ``GRADE_BENCH_PERIOD`` (0.833 ns
unless set), and fails when a run fails or the total passes the design's
bench time of 40 s. ``make g1200-bench-phases-selftest`` runs reset_reg at
0.833 ns with the step forced to 12 and with the grade's own step. It passes
only when the first fails on the phase bar and on nothing else, and the
second passes. The runs below were made at nice 5 with four simulation
threads, before the compile was also held to four threads.

============================================================ ==================================== ==========
Command                                                      Result                               Time
============================================================ ==================================== ==========
``make g1200-bench``                                         12 of 12 pass                        22.1 s
``make g1200-bench GRADE_BENCH_PERIOD=0.909``                12 of 12 pass, steps 12              20.8 s
``make g1200-bench-phases-selftest``                         pass (2 and 2 bands, then 7 and 8)   7.1 s
``make g1200-bench`` on release 1.1's bench                  regs fails (E4), 11 pass             22.9 s
``make g1200-bench GRADE_BENCH_PLUSARGS=+transfer_step=12``  reset_reg fails on the phase bar     24.4 s
``make g1200-bench GRADE_BENCH_SECONDS=5``                   fails, over the time limit           not kept
============================================================ ==================================== ==========

Release 1.1's bench ran through the same target with ``GRADE_ROOT`` set to a
folder of its own and ``GRADE_PATCHES`` set to the three patches of
``eco/held_peak``. At 0.909 ns each of the twelve logs of the grade's bench
equals release 1.1's line for line once the ``PHASES`` lines are taken out.
The self-test was also seen to fail on a bench whose step is 12 at every
period, and on a bench that does not compile.

The total time depends on other work on the machine. The times in the table
were taken at a one-minute load of about 4 to 5 on 15 cores, these runs
included. At a load of 6 to 7, with the compile held to four threads
(commit b367972), the runs at 0.833 ns took 24.0, 25.6, 25.1 and 32.2 s and
those at 0.909 ns 24.9 and 24.7 s. One run at 0.833 ns, before the compile
was held to four threads and while the load rose from 0.8 to 5.6, took
44.8 s and failed on the limit. The run at 0.909 ns that followed it also
failed, and its log was written over before its cause was read. The next
run at 0.909 ns passed in 34.3 s.

5 Escape of the live peak fault
===============================

The grade's configuration plants release 1.1's ten held-peak faults. In
its first faults run, ``held_peak_live_kept_in_reset`` (the live peak's
clock gate does not open in reset) passed all twelve runs at 0.833 ns,
where release 1.1's run S22 had caught it at 0.909 ns in the regs run:

.. code-block:: text

   [21566.759 ns] ERROR live peak after rst_n: tile 7 HELD_PEAK (80c9) reads 00000073, expected 00000000

Near the end of the held-peak checks, ten messages are sent to tile 7 and
forty to tile 3 under a saturated ring, and ``rst_n`` is asserted 20 cycles
later. The last of tile 7's messages is counted about 17 cycles after it
enters on the west edge, and the tile's core reset begins six cycles after
the pin. The last rise of tile 7's held count and the first cycle of its
reset therefore fall within one cycle of each other. Where the count rises
in that first cycle, the gate opens on the compare term and the live peak
takes its reset value, so the fault clears the peak exactly as the design
does. Which cycle the rise falls in is set by the phase of the preceding
register access against the core clock, so the period changes only the odds.
A monitor of tile 7's register block, bound into a scratch copy of the bench
and built as sign-off builds it, shows both cases with the fault (seed 1):

.. code-block:: text

   0.833 ns   20778.693 ns  tile rst_n 1  held_count 114  live 113
              20779.527 ns  tile rst_n 0  held_count 115  live 114
              20780.361 ns  tile rst_n 0  held_count   0  live   0
   0.909 ns   21061.495 ns  tile rst_n 1  held_count 115  live 114
              21062.405 ns  tile rst_n 0  held_count 115  live 115
              21063.315 ns  tile rst_n 0  held_count   0  live 115

A count derived from the periods would not help, because the race is one
core cycle wide at both. The grade's bench patch (commit 55bbb5f) now sends
tile 7's burst alone and reads tile 7's ``QUEUE_LEVEL`` until its ten
messages are all counted, at most four times. Only then are tile 3's flits
sent and ``rst_n`` asserted 20 cycles later, so the ring is still busy
across the reset while tile 7's count stands still. The bench also checks
tile 7's ``HELD_PEAK`` against the model before the reset. It fails when the
level is not reached, since the count may then rise in the reset, and when
that ``HELD_PEAK`` is 0, since the first read after the reset could then not
tell a cleared snapshot from a kept one. In two scratch copies of the bench
these checks were seen to fail, once with the ring agent paused during the
reads and once with tile 7 drained and written twice before them:

.. code-block:: text

   ERROR before rst_n: tile 7 QUEUE_LEVEL reads 104, expected 114, so its count may still rise in the reset
   ERROR before rst_n: tile 7 HELD_PEAK is 0, so the reset has no snapshot to clear

The regs run with the fault was repeated over seeds 1 to 16 (``+seed``,
which sets the register clock phase and the cluster number) before and
after the change. The table below gives the seeds on which the fault was
caught and the cycles from the last rise of tile 7's held count to the
first cycle of its reset. The Verilator runs are built as sign-off builds
the bench, the others use the project's simulator.

=============================== ============== ============== ==================
Bench and simulator             0.909 ns       0.833 ns       Cycles, rise to
                                                              reset
=============================== ============== ============== ==================
Before, Verilator               11 of 16       5 of 16        0 (escaped) or 1
Before, simulator               9 of 16        9 of 16        not measured
After, Verilator                16 of 16       16 of 16       109 to 121
After, simulator                16 of 16       16 of 16       not measured
=============================== ============== ============== ==================

Without the fault, the regs run passed on all 16 seeds at both periods in
both simulators. The change adds three register reads to the regs run
(25,877 cycles and 21,582 ns at 0.833 ns, from 25,517 and 21,282 ns), and
touches no other run.

The sign-off faults run (``signoff run signoff/gpc_tile_1200.toml --only
lock,design,bench,faults -j 4``, after ``make g1200-designs``) passed the
bench and caught all ten faults in 738 s. In the grade's earlier run, four
of them had ended with a compile error on a full disk, and these now fail on
their own checks. The first failure of each fault is listed below.

===================================== ============================================================
Fault                                 First failure at 0.833 ns
===================================== ============================================================
held_peak_no_restart                  ``regs``, after the drain: tile 0 reads 248, expected 0
held_peak_queue_level                 ``regs``, at the accept limit: tile 0 reads 232, expected 248
held_peak_late_snapshot               ``regs``, E4 round 0: tile 1 reads 5 and 5, expected 6 and 5
held_peak_restart_zero                ``regs``, E4 round 0: tile 2 reads 5 and 5, expected 6 and 5
held_peak_snapshot_kept_in_reset      ``regs``, first read of tile 7 after ``rst_n`` gives 105
held_peak_live_kept_in_reset          ``regs``, live peak after ``rst_n``: tile 7 reads 115, expected 0
held_count_without_entries            ``regs``, at the accept limit: tile 0 reads 232, expected 248
held_count_without_update             ``regs``, E4 round 0: tile 0 reads 5 and 5, expected 6 and 5
held_peak_late_compare                ``regs``, E4 round 0: tile 1 reads 5 and 5, expected 6 and 5
broadcast_one_tile                    every run but ``ownership``, first in ``workload`` (two ready
                                      contexts ran 0 instructions per cycle)
===================================== ============================================================

The bench runs of section 4 were made again with the change. They are given
below, at a one-minute load of 11 to 14 on 15 cores.

============================================================ ==================================== ==========
Command                                                      Result                               Time
============================================================ ==================================== ==========
``make g1200-bench``                                         12 of 12 pass                        25.4 s
``make g1200-bench GRADE_BENCH_PERIOD=0.909``                12 of 12 pass                        26.6 s
``make g1200-bench-phases-selftest``                         pass (2 and 2 bands, then 7 and 8)   4.6 s
============================================================ ==================================== ==========

6 Not covered
=============

- The bench itself does not check that the drain-victim case is reached.
  That was seen with the scratch monitor at both periods, as in section 3.
- The transfer and drain-victim sweeps were also built and run in
  Verilator, outside the project (reset_reg, combine and regs at both
  periods, and reset_reg with the step forced to 12). The results agreed:
  9 and 9 bands at 0.909 ns, 9 and 7 at 0.833 ns, 2 and 2 with the forced
  step, and both E4 rounds split. The grade's sign-off configurations do not
  exist yet, so the sign-off bench check was not run on the grade.
- The 40 s limit of ``make g1200-bench`` is wall time, and can fail on a
  loaded machine, as it did once here.
- The seed sweeps of section 5 and the failing precondition checks were run
  in scratch copies of the bench. The faults were planted and judged at
  0.833 ns only, through sign-off, and at 0.909 ns only the live peak fault
  was run, over the seeds of section 5.
