====================================
 1200 MHz grade: layout and closure
====================================

The 1200 MHz grade implements release 1.1's function again from synthesis at
a core-clock period of 0.833 ns (specification, section 14). This record
covers its synthesis, the runs of the tile and the cluster that decided
something, and their sign-off. Runs are named GT (tile), GC (cluster) and GS
(sign-off), and their rows stand in the run table.

1 Flow variant
==============

The grade is the base flow run by a make of its own for each level, whose
command line gives the grade's build folder (``build/g1200``), sources
(release 1.1's patched copy, then ``grade/g1200``), constraints
(``constraints/gpc_tile_1200.sdc`` and ``constraints/gpc_cluster_1200.sdc``),
the tile's growth factor and the name of the cluster's committed bump table
(``flow/grade.mk``). No stage script of the base flow has a grade branch. The
base scripts changed in three places, each with the base result unchanged:

- The tile's outline takes its growth factor from a setting, rounds the core
  height to the nearest pair of rows instead of up, and lets the width make up
  what the row pairs leave. Release 1.0's figures give the same 147 row pairs
  and the same width as before.
- The cluster's bump table names its committed copy by a setting.
- The design description of a patched copy can carry a period for every bench
  run and the flow's constraints.

After these changes the base tile, the base cluster and the ECO tile were
rebuilt in the work tree, and their DEF, netlist and parasitics equal the
released ones byte for byte (``make released-layouts``, whose sums were
written from the clean build of release 1.1). CI rebuilds them from a clean
clone and compares them again.

2 Synthesis
===========

Release 1.1's RTL synthesized at 0.833 ns with the release's script gives the
cells below. Synthesis estimated the clock met with 1.5 ps to spare. Its
worst unbuffered paths are high-fanout nets (the register file's write data,
100 loads), whose buffers are left to layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Cells
     - Area (um2)
     - SLVT cells
   * - Release 1.1 tile (0.909 ns)
     - 25,521
     - 4,965.7
     - 588 (2.3%)
   * - Grade tile (0.833 ns)
     - 25,783
     - 4,979.7
     - 828 (3.2%)

The grade's netlist is 1.0% larger in cells and 0.3% in area. Flops, scan
and clock gating are unchanged (11,425 flops, 98.3% behind gates).

3 Tile
======

3.1 Runs
--------

The table gives each stage's figures at SS (setup) and FF (hold) as the flow
reports them, with ideal clocks at placement.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 12 12 12 14

   * - Run
     - Change
     - Placed
     - Tree
     - Routed, hold
     - SLVT
     - Utilization
   * - GP1
     - Trial placement, 606 ps budgets on every port
     - +48.2
     - --
     - --
     - 4.9% placed
     - --
   * - GT1
     - Inputs 250 ps, outputs 227 ps in the tile (section 14.2)
     - +64.5
     - +21.2
     - +13.3, +7.1
     - 1.7%
     - 67.3%
   * - GT2
     - Growth factor 1.129
     - same
     - same
     - same
     - same
     - same
   * - GT3
     - Core height to the nearest row pair
     - +52.3
     - +22.2
     - +12.3, +7.2
     - 1.5%
     - 68.5%
   * - GT4
     - Width makes up the row pairs, factor 1.134
     - +45.0
     - +18.0
     - +10.4, +7.3
     - 2.3%
     - 68.0%

GT1 timed well but stood at 67.3% of its core, below the specification's
band of 67.5 to 68.5%. Its growth factor, 1.129, left the outline as it was
(GT2, the same layout), because the core height moved in pairs of rows
(0.54 um, about 1.1 points of utilization) and was rounded up. Rounded to the
nearest pair (GT3), the grade took release 1.0's core of 9,636.1 um2, and the
denser placement needed more repair, 6,604.9 um2 of cells and taps, or
68.54% (the utilization check failed by 0.04 points). The core height cannot
step between the two, since the tile's width less its height is the tallest
SRAM, which the spine needs. GT4 keeps 147 row pairs and widens the core by
0.648 um, site by site, to the area that the growth factor gives. The factor
of 1.134 is the largest that keeps 147 pairs. GT4 stands at 68.03%
(6,590.2 um2 of 9,687.5 um2), with an outline of 124.200 x 81.540 um
(10,127 um2, under the ceiling of 10,650 um2).

3.2 Placed timing
-----------------

The placed target is about +60 ps with ideal clocks, scan flops, gates, OCV
and uncertainty in (specification, section 14.5). The worst placed paths of
GT4 by class are below.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Class
     - Worst path
     - Slack
   * - Tile outputs
     - ``u_tile_regs.cfg_rdata[21]`` to ``cfg_rdata[21]``
     - +45.0 ps
   * - Scan outputs in ``func``
     - ``u_rx_port.msg[30]`` to ``scan_out[2]``
     - +49.8 ps
   * - Pipeline
     - ``ex_operand_a[0]`` to ``ma_redirect``
     - +55.5 ps
   * - Pipeline operands
     - ``id_ctx[3]`` to ``ex_operand_a[16]``
     - +55.7 ps
   * - Vertex-state port
     - ``link_read[1]`` to ``lk_ready``
     - +59.1 ps
   * - Counters
     - ``increment[8][0]`` to ``gen_counter[8].count[30]``
     - +65.6 ps

Every class but the counters stands under the target, and the worst, the
output ports, by 15 ps. The routed tile nonetheless met setup with 10.4 ps at
the flow and 17.4 ps at sign-off (section 5), with its worst paths on the
hold-padded inputs, which placement does not see, since hold buffers come
with the clock tree. The loss from placement to sign-off was 28 ps on the
worst path, against 57 ps in release 1.0, where the gates' enables and the
input ports set the worst paths after the tree. No path needed an RTL change,
and none was made. The combining update stage (``update_slot`` to the
entries' ``msg_q``) was the worst path after the tree in GT1 (+21.2 ps) and
is not among the worst five at sign-off.

Trial GP2 then placed GT4's scan netlist with the placement's setup repair
aiming at 60 ps (``repair_timing -setup -setup_margin 60``, in a copy of the
placement script that is not committed). It reached +75.1 ps with ideal
clocks, with 6.8% SLVT cells (1,946) and 6,041.3 um2 of cells against
GT4's 6,050.3 um2, so sizing and thresholds reach the placed target without
an RTL change. GP2 was not carried through the tree and routing, and the
layouts that are signed off are GT4's. A setting for that margin, and a
layout carried from it to sign-off, are the next run to judge.

3.3 Threshold mix
-----------------

Cells and leakage at TT by threshold (``make threshold-mix``, kit TT
Liberty, each cell's leakage averaged over its states as the library gives
it). Release 1.1's tile is the ECO tile of run E4.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Netlist
     - RVT cells
     - LVT cells
     - SLVT cells
     - RVT uW
     - LVT uW
     - SLVT uW
   * - Release 1.1 tile (E4)
     - 16,911
     - 13,959
     - 522 (1.7%)
     - 2.42
     - 37.84
     - 20.60
   * - Grade synthesis
     - 10,748
     - 14,201
     - 781 (3.0%)
     - 1.53
     - 28.54
     - 9.18
   * - GT1
     - 16,333
     - 14,334
     - 529 (1.7%)
     - 2.36
     - 38.76
     - 21.99
   * - GT4
     - 16,225
     - 14,694
     - 719 (2.3%)
     - 2.33
     - 39.65
     - 20.22

The grade's tile leaks 62.2 uW at TT against 60.9 uW for release 1.1's,
2.2% more. The 719 SLVT cells of GT4 (2.3% of cells) give a third of its
leakage. Layout repair took SLVT from 4.6% at placement to 2.3%, as setup
margin came back after the tree. SLVT stays far under the ceiling of 28%.

4 Cluster
=========

The cluster was laid out over GT4's views with the release's scripts and the
grade's constraints (ring 334 ps, network link 417 ps, register port 5 ns on
``reg_clk``). Its outline follows the tile: 525.960 x 262.980 um
(138,317 um2, under the goal of 143,100 um2) with channels of 9.72 um, the
release's arrangement, pin order and edges. Run GC1 reached GDS with setup
+14.0 ps and hold +6.5 ps at the flow, 30,840 cells of its own and 11.5%
SLVT among them. The cluster's bump table then took its committed copy's
name from a setting, which made the next make redo the cluster from its
floorplan (GC2). GC2 gave the same cells, area and slack as GC1, and is the
layout that is signed off.

The cluster's sign-off (GS3) met setup by 22.2 ps on the register block's
stop counters (``u_reg.g_stop_count[25].count``) and hold at FF by 6.1 ps in
the ring stops' buffers. Flat timing across the hierarchy (run K6) gives
+14.0 ps at SS on the tile's own paths and +6.5 ps of hold at FF.

5 Sign-off
==========

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Run
     - Configuration
     - Result
   * - GS1
     - gpc_tile_1200
     - Stopped after its timing checks (+17.4 / +6.7 ps). Power and drop had
       named a workload that the bench does not have (``test=workload``,
       where every run carries ``+period_ns=0.833``); both configurations
       now name ``test=workload,period_ns=0.833``.
   * - GS2
     - gpc_tile_1200
     - FAIL on faults and record. Four fault runs stopped on a full disk
       (old build folders of earlier releases were removed), and the fault
       that keeps the live peak in reset passed every bench run. The
       testbench reached the reset check at a clock phase where the last
       count rise opened the live peak's gate in the first reset cycle
       (runs/bench_phases.rst, section 5), so the grade's bench patch now
       counts tile 7's messages before the reset and fails when it cannot.
   * - GS3
     - gpc_cluster_1200
     - FAIL on levels (it reads GS2's tile report) and record; every other
       check passed, 193.62 mW, mutants 30 of 30 and 20 of 20.
   * - GS4
     - gpc_tile_1200, ``--record``
     - SIGNOFF PASS, faults 10 of 10, 22 figures written to
       runs/signoff.csv. Setup +17.4 ps, hold +6.7 ps, 9.458 mW, drop 0.21%
       and 0.23%, mutants 29 of 30 and 20 of 20 (27 and 19 by the design's
       bench alone), coverage 100% of lines and branches.
   * - GS5
     - gpc_cluster_1200, ``--record``
     - SIGNOFF PASS, with ``levels`` reading GS4's tile report, 23 figures
       written to runs/signoff.csv. Setup +22.2 ps, hold +6.1 ps, 193.62 mW
       with the SRAMs at 3.3 mW, drop 0.87% and 1.20%, mutants 30 of 30 and
       20 of 20, coverage 99.8% of lines and 99.4% of branches.
   * - GS6
     - gpc_tile_1200, ``--release``
     - SIGNOFF PASS with the release bars on the work build (a trial; the
       release's own runs come after a clean build), faults 10 of 10,
       record 24 of 24. The survivors of the design's bench alone are the
       release's known ones (tile 11, 12, 13 and 101).

6 Project checks
================

Run K6 is ``make g1200-checks`` on GT4 and GC2: every project check with the
grade's constraints, scan reports and sources, the workload, power and SRAM
runs at 0.833 ns, and a last check that each of those runs applied
0.833 ns. Its CHECK lines are in runs/signoff/checks_K6_grade.txt. Every
line with a limit passes. The main figures against release 1.1's (K5) are
in the README's table. Standard-cell power was 10.37, 19.51 and 92.86 mW in
the idle, one-tile and peak windows, 11.17% and 21.01% of peak, against
11.50% and 21.28% at 1.1 GHz: leakage grew by 2.2% in the tile and dynamic
power by about the ratio of the clocks.

The same checks on release 1.0's layouts give the same 60 CHECK lines as
before the checks took the grade's settings (their period, plusargs and
model paths default to the release's).

7 Testbench at 0.833 ns
=======================

The bench's sweeps across the register clock, the grade's bench patch and
its phase self-test are recorded in runs/bench_phases.rst. The twelve runs
took 22.1 s and, after the live-peak precondition was added, 25.4 s at
0.833 ns (``make g1200-bench``).

8 CI
====

CI6, the service's run of release 1.1's last commit before the grade, took
1,751 s (runs/ci_time.rst). CI now also builds the grade's two levels to
views, runs their layout, early and bench sign-off groups, the equivalence
of their netlists and the two self-tests of the grade's bench and checks,
and compares the released layouts with their sums. The parts that this adds
were run one by one in the work tree first: the early groups took 174 s
(tile) and 182 s (cluster), the equivalence checks 26 s and 35 s, the
tile's flow to GDS about 2.5 minutes and the cluster's about 12 minutes, at
four threads. A clean clone of 843743e then passed all 48 parts of CI in
2,212 s (run CI7), 7.4 minutes over the aim of 30, and its comparison of
the released layouts passed there too, so a clean build gives release 1.0's
and release 1.1's layouts byte for byte with the grade's changes in.

9 Not checked
=============

- The threshold mix of GT3 was not taken, since its netlist was not kept.
- No clean checkout of the grade's commit has run ``make signoff`` or
  ``signoff run --release``, so release 1.2 is not declared.
- CI with the grade's parts was timed on this machine only (CI7), not on
  the CI service.
- Sign-off's DRC ran on its default draw of windows: 36 of the tile's 117
  and 287 of the cluster's 1,431, all clean.
