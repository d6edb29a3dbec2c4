===========================================
 Link accesses repeated after a core reset
===========================================

After ``rst_n`` the link issues again every tile access that had no reply
(specification, section 3.3). In release 1.1 nothing kept a tile from
dispatching a message for a vertex whose repeated write had not yet landed.
A handler could read the write's first copy and have its ``vst`` overwritten
by the second, and with a stream of messages for the vertex the repeated
write waited behind every handler and wiped all of their updates (design
review, C1). A reading of the change found a second case (C2): a read and a
later write of one vertex both outstanding, with the read's reply cut after
the write had landed, so that the repeated read returned the written state.

This record covers the change, its tests, the top's layout runs C27 and C28,
the trials of the clock tree between them, and the sign-off of the result.

1 Change
========

The patch ``eco/link_replay/rtl.patch`` goes on release 1.1's sources and
touches the top alone:

- ``gpc_link`` loads a replay count with the replay buffer's accesses in
  every cycle of the core reset and counts their replies down afterwards. A
  fabric reset cuts it to the replies still in flight. The register block
  starts no access while the count is not zero. Dispatch is off after
  ``rst_n`` until a ``CONTROL`` write, so no handler reads a vertex before
  its repeated write lands.
- The link holds a write while an earlier read of its vertex is unanswered
  (four 9-bit compares in the issue decision).

The tile is unchanged, so the cluster takes release 1.1's ECO tile (run E4)
as it is, and only the top is laid out again, from synthesis, by the base
flow in ``build/eco/link_replay`` (``flow/replay.mk``). Equivalence of the
top's final netlist with the patched RTL: ``make replay-cluster-equiv``,
equal in 14 s on C28.

2 Tests
=======

The bench patch ``eco/link_replay/tb.patch`` adds to the ``reset_link`` run:

- 14 replay cases: a write burst cut by ``rst_n`` at its minimum length, a
  ``CONTROL`` write up across the reset, and 24 messages for a written
  vertex from the upstream cluster, from before the stop ejects. The
  handlers send the state they read and add their values. The check is that
  the reads and the final state fit one order of the write and the
  handlers. Tiles 6, 2 and 5, with the distance between the burst and the
  reset swept; two cases have handlers before the reset as well.
- 44 read-then-write cases on tiles 3 and 4 with ``rst_n`` swept from
  before the read to past the write's replies; the read words must be the
  old state and the final state the written one.

Results of the run on the simulator:

=============================================== ======================== ===========================================
Sources                                         ``reset_link``           Cases
=============================================== ======================== ===========================================
Release 1.1 with the bench patch                BENCH FAIL, 18 errors    7 replay cases fit no order, 10 repeated
                                                                         reads return the written state
Patched sources                                 BENCH PASS               replay 14 (11 with writes issued again),
                                                                         read-then-write 44 (18 with a read's
                                                                         reply cut)
Patched, register block not waiting             BENCH FAIL               7 replay cases fit no order
Patched, write not held behind a read           BENCH FAIL               read-then-write errors
=============================================== ======================== ===========================================

The last two are planted as faults in ``signoff/gpc_cluster_link_replay.toml``
(``eco/link_replay/faults``). Two other wrong versions pass the bench:

- The count falling when a repeated access is issued rather than answered.
  A register write then reaches ``CONTROL`` several cycles after the last
  repeated access leaves the link, and that access lands at most four
  cycles after it does, while a handler needs seven cycles to its ``vst``,
  so no order can differ. It is not planted.
- A fabric reset leaving the count as it is. The register port then waits
  for replies that never come. The twelve runs never assert
  ``fabric_rst_n`` while repeated accesses are outstanding.

The replay count reaches zero 13 to 23 cycles after the top leaves reset in
``reset_link`` (a probe in a copy of the link, not committed).

3 First layout, C27
===================

The top was first laid out over the ECO tile's views (commit 3dc7dca; a run
on the first patch alone, 27895de, was replaced before any check). It routed with no violation after the timing ECO and met setup
(+30.0 ps at SS) and hold (+5.3 ps at FF) in the flow's own reports, but the
project checks failed on skew, and sign-off's slack on port hold:

.. code-block:: text

   CHECK cluster_skew_ss_ps 169.02 <=120 FAIL
   CHECK cluster_skew_tt_ps 156.49 <=120 FAIL
   CHECK cluster_skew_ff_ps 148.28 <=120 FAIL
   fail hold/func/FF: -0.004608 ns (at least 0), net_in_data[39] to u_link.g_in[0].entry_word[39]$_DFF_P_/D
   fail hold/shift/FF: -0.009095 ns (at least 0), scan_in[33] to u_stop5.buffer_head[2]$_SDFFE_PP0P_/SI

The tree put its root buffer at x = 46 um, 215 um west of the clock pin, so
the port's wire alone took 195 ps. Tile pins arrived from 337 to 473 ps and
the top's flops from 548 to 675 ps at SS after the tree, against 202 to
229 ps and 406 to 464 ps in C24. The tree builder warned of two clock nets
with slews of 277 and 269 ps.

4 Trials at the tree
====================

Each trial ran the flow to the tree, or the tree alone on a copy of a placed
database; figures are the tree stage's at SS.

====== ================================================ ========================= ==================
Trial  Inputs                                           Top flops (ps)            Tile pins (ps)
====== ================================================ ========================= ==================
C24    release 1.1's top RTL, release 1.0's tile views  406 to 464                202 to 229
C27    patched RTL, ECO tile views                      548 to 675                337 to 473
A      release 1.1's top RTL, ECO tile views            495 to 656                214 to 250
B      patched RTL, release 1.0's tile views            428 to 469                207 to 241
C      as C27, skew limit 70 ps (the builder's hint)    548 to 675 (same tree)    337 to 473
D      as C27, leaves of 32 sinks and 50 um at most     556 to 701                238 to 285
E      C27's placement, a root buffer placed at the     516 to 570                292 to 361
       clock pin, the tree below it
F      as C27, tiles taken off the tree and tapped,     598 to 846 after repair   (taps)
       leaves evened out with delay stages
====== ================================================ ========================= ==================

The ECO tile's abstract equals release 1.0's, and its flops' mean insertion
lies within 0.2 ps of it (243.3 against 243.1 ps), but its latest flop,
behind the ECO's own clock gate, comes 19 ps later (269.8 against 251.2 ps),
and that is what the tile's timing view gives the tree builder as its
insertion. Every run with that view put the root off the pin or spread the
flops; both runs with release 1.0's view built the tree as C24 has it. Trial
E kept the root at the pin with a tighter top but still late tile pins, and
the same root buffer on C24's own placement spread its flops from 530 to
695 ps, so it was not taken. Trial F's delay stages, placed on their
drivers and then legalized and repaired, made the spread worse. The layout
stages now read release 1.0's tile views (``flow/replay.mk``), and the GDS
merge, the cluster's views, sign-off and the project checks use the ECO
tile's.

5 Layout C28 and sign-off
=========================

C28 (commit 8c0bde9) is trial B through the final stage. The tree matches
C24's: top flops 414 to 456 ps and tile pins 188 to 221 ps at SS in the
final report, clock pin slew 83.7 ps. The route stage left 14 violations on
scan port wires over tiles 3 and 5 at the south edge, which the timing ECO
stage's routing cleared (0 in its report), as in C24's flow.

============================= ================ ================
Figure (flow's final report)  C24              C28
============================= ================ ================
Cells of the top              30,908           31,819
Cell area                     5,736.9 um2      5,794.3 um2
SLVT share of the top         6.9%             8.8%
Hold buffers                  799, 1.13%       603, 0.88%
Setup at SS                   +23.8 ps         +37.4 ps
Hold at FF                    +6.7 ps          +6.3 ps
============================= ================ ================

Sign-off of ``gpc_cluster_link_replay`` on C28, run S29 (commit 8c0bde9):
29 checks passed and the verdict was a failure on two:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail gpc_tile: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for gpc_cluster_link_replay: run once with --record, and commit it
   SIGNOFF FAIL gpc_cluster_link_replay (not signed off): 29 passed; failed: levels, record

The tile's own configuration had not been run in this build, so the levels
check had no run of the ECO tile to read, and the cluster's power (107.4 mW)
counted the tiles at nothing. Slack passed with setup +42.0 ps and hold
+3.8 ps, and mutants with 96.7% and 95.0% by the design's own bench. No
mutant of the draw fell on the new logic.

The ECO tile's own configuration then ran in the same build (run S31,
``SIGNOFF PASS gpc_tile_held_peak``: setup +6.4 ps, hold +8.0 ps, faults 10
of 10, 8.02 mW), and the cluster's configuration ran again with ``--record``
(run S32, below).

6 Project checks
================

``make replay-checks`` on C28 with E4 (run K7, commit 8c0bde9): every check
passes.

========================================= ===================== =====================
Check                                     Release 1.1 (K5)      C28 with E4 (K7)
========================================= ===================== =====================
Flat setup at SS, hold at FF              +13.9, +4.5 ps        +13.9, +7.3 ps
Cluster insertion at SS                   461 ps                477 ps
Skew over all flops, SS / TT / FF         84 / 76 / 71 ps       83 / 73 / 72 ps
SLVT share, cluster                       2.24%                 2.46%
Hold buffers, top                         1.13%                 0.88%
Idle and one-tile power against peak      11.50%, 21.28%        11.59%, 21.35%
SRAM enables against accesses             equal                 equal (81,648)
Four-state run, scan shift                pass                  pass
========================================= ===================== =====================

The same checks on C27 had failed on skew alone (169 / 156 / 148 ps); every
other check of that run passed.

Run S32 (``signoff run --record``, commit 877494c with the final bench
patch) gave ``SIGNOFF PASS gpc_cluster_link_replay`` with 31 checks, the
three planted faults caught, and its figures written to runs/signoff.csv:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 243 s
   PASS  power        4 of 4 items passed, 861 s
           note: each gpc_tile counts with the 8.018 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   PASS  faults       3 of 3 items passed, 205 s
   SIGNOFF PASS gpc_cluster_link_replay: 31 passed; not applicable: frozen, antenna, record

Setup +42.0 ps and hold +3.8 ps (the ring input ``ring_in_flit[58]`` into
stop 0's buffer at FF, against +6.0 ps in release 1.1), 171.54 mW at peak,
and a worst drop of 8.9 mV (1.27%) at 1.25 times peak in its map, against
1.42% in release 1.0's. Mutants: 96.7% and 95.0% by the design's own bench;
lines 99.8% and branches 99.5%.

7 Not run or open
=================

- No clean ``make signoff`` of this change has been run; S31 and S32 ran in
  the work build, whose released layouts were compared byte for byte with
  release 1.1's (``make released-layouts``). The clean clone of CI9 (commit
  136a9a6) rebuilt C28 with its DEF, netlist and parasitics equal byte for
  byte to the work build's; its GDS differs in bytes and was not compared
  by content.
- The tree builder was not made to build a balanced tree from the ECO
  tile's own view; the layout depends on release 1.0's view for it.
- The bench's wrong version with the count falling at issue passes (section
  2), and the sign-off draw put no mutant on the new logic.
- A dry run of ``make signoff`` started by mistake beside S29 executed the
  recipe's sign-off runs (``make -n`` runs lines that call make). Its
  ``gpc_tile`` run passed on T10 (run S30); the others stopped on files that
  this build had not made. It took cores from S29 for about 23 minutes.
