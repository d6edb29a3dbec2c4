==========================================
 Release 1.1: held-peak ECO on release 1.0
==========================================

Release 1.1 adds ``HELD_PEAK`` (interface, section 6.3) as a functional ECO
on the routed tile of release 1.0 (run T10), with the cluster of release 1.0
(run C24) kept as it is (specification, section 13). This record covers the
ECO stages (``make eco``), the runs that shaped them, the figures against
release 1.0 and the proof of the peak rule.

1 Stages
========

The ECO is a chain of make stages under ``build/eco/held_peak``, each redone
when the content of its inputs changes.

================ =============================== ==========================================================
Stage            Script                          Work
================ =============================== ==========================================================
Patched copy     ``flow/eco/eco.mk``             rtl/, tb/ and model/ copied, the patches of
                                                 ``eco/held_peak`` applied
Synthesis        ``tools/synth.tcl``             the patched tile, with the release's script and settings
Cones            ``flow/eco/cones.py``           registers whose next state differs, and the cells of
                                                 their cones that the routed tile lacks
Edit             ``flow/eco/tile_edit.tcl``      cones copied into the release's routed database, dead
                                                 cells removed, new cells placed with the release's cells
                                                 locked, chains, incremental routing, fill
Repair           ``flow/eco/tile_repair.tcl``    setup to a 5 ps margin, the ECO's cells sized to 20 ps,
                                                 and hold, with the release's cells locked and untouchable
Final and views  ``flow/tile/final.tcl``,        netlist, parasitics, GDS, LEF, Liberty and SDC, as for
                 ``flow/tile/views.tcl``         the base tile
Abstract         ``eco-abstract``                the ECO tile's LEF compared byte for byte with release
                                                 1.0's
Cluster          ``flow/eco/eco.mk``             the release's cluster layout, netlist and parasitics,
                                                 with the ECO tile's GDS merged
================ =============================== ==========================================================

2 Changed registers and cones
=============================

Synthesis of the patched RTL gave 25,521 cells against 25,351 for release
1.0. Of the 11,756 registers and clock gates that both netlists have, 4,117
have cones of the same structure, 7,630 differ in structure only and were
proved equal one by one with Z3, and 9 differ in function: ``cfg_rdata`` bits
8:0. With the 20 new registers (``held_peak`` and ``held_peak_live``, nine
flops each, and their two clock gates), these are the registers that the ECO
copies. Their cones were copied down to nets of the routed release netlist
whose structure, or whose function as proved by Z3, is the same, which left
177 logic cells to copy (197 cells with the new registers).

The first ECO shared nets by their name and driver in the release's
synthesized netlist. The ECO netlist then differed from the patched RTL at
``cfg_rdata`` and ``held_peak_live`` (the equivalence check, ``make
eco-tile-equiv``, found ``cfg_rdata[6]`` different; sign-off's ``equiv`` found
18 of 11,425 registers).
Layout repair had rebuilt logic under the synthesized names, so a net of the
same name no longer carried the same function. The cones now compare with
the routed netlist's own functions, and the ECO tile was proved equal to the
patched RTL by the equivalence check in 20 s and by sign-off's ``equiv`` and ``rtl``.

3 Layout
========

The edit stage removed 127 cells of the release's read-data cones that the
copied cones left without a load (listed in ``reports/eco_removed.txt``) and
added the 197 cells. The new cells start at the mean place of the cells that
they connect and take free sites there, near the register block and the
read multiplexer's sources, while every release cell is locked. Each new flop
joins the shortest chain ahead of that chain's nearest flop, never ahead of
the first, so the chain ends stay where they are.

.. image:: ../doc/images/tile_eco_final.png
   :width: 600

*The ECO tile of run E4, drawn by* ``make eco-tile-final``
*(flow/tile/image.tcl) and scaled down. It differs from the release's
tile (doc/images/tile_final.png) only in 227 cells, most of them in the
lower left quarter (x 20 to 40 um, y 0 to 40 um), and the 662 nets routed
again.*

The first sign-off of the ECO tile failed the clock-pin slew limit, 65.4 ps at
TT against 60 ps, at the nine flops of the new ``u_peak_gate``, which
synthesis had given the smallest gate cell. The new gates now take
``ICGx4DC``, and the limit was met in the next run.

4 Figures
=========

The figures of the ECO layouts are given below against release 1.0. The
ECO column is the sized tile of run E4, rebuilt equal as E5 in the clean
build of release 1.1 (runs/release_1.1.rst). Sign-off figures are from run
S25 (tile) and S26 (cluster) of that build, the rest from the project's
checks on the ECO layouts (run K3, and K5 in the clean build), against
release 1.0's clean builds (runs S13, S14 and S23, S24, and their checks).
E3's figures, before sizing, are given where they differ.

==================================== ================= ==========================
Figure                               Release 1.0       Release 1.1 ECO
==================================== ================= ==========================
Tile cells (fill and taps aside)     31,286            31,386
Cells added / removed / moved        --                227 / 127 / 0 (S25)
Tile nets rerouted                   --                662 (S25)
Chain lengths                        2,851 to 2,852    2,856 to 2,857
Tile utilization                     67.84%            68.00%
Tile hold buffer area                2.16%             2.19%
Tile setup, SS                       +3.3 ps (S13)     +6.4 ps (S25; E3 +5.6)
Tile hold, FF                        +5.0 ps (S13)     +8.0 ps (S25)
Flat setup, SS                       +13.8 ps          +13.9 ps (K3; E3 +6.9)
Flat hold, FF                        +4.5 ps           +4.5 ps
Tile insertion, SS                   252 ps            269 ps
Tile skew, SS                        25 ps             42 ps
Cluster insertion, SS                444 ps            461 ps
Cluster skew, SS / TT / FF           67 / 63 / 61 ps   84 / 76 / 71 ps
Flops behind clock gates             98.30% / 98.17%   98.30% / 98.17%
SLVT share, tile / cluster           1.65% / 2.22%     1.66% / 2.24% (E3 1.65 / 2.23)
==================================== ================= ==========================

Flat setup fell from +13.8 ps in release 1.0 to +6.9 ps in E3. The worst
flat path was the ECO's own read path inside each tile, from
``u_pipeline.if_pc[4]`` through the instruction-store multiplexer to
``cfg_rdata[0]``, and it reads the same at the tile alone, since it starts
and ends inside the tile. Release 1.0 had 53.9 ps on that endpoint. Up to
the multiplexer's output (``_33488_``, 957 ps) the path is release logic and
unchanged. Behind it, release 1.0 had one AO32 gate (63 ps) and the copied
cone has four (NAND2, AND4, OA332 and an inverter, 118 ps), since the new
read term for 0x0C9 joins the cone there. The repair round held the ECO's
paths to its 5 ps setup margin and no more, so the path kept about that.

Run E4 adds a sizing step to the repair round (``flow/eco/tile_repair.tcl``).
Every path through an ECO cell must have 20 ps at the tile alone, release
1.0's flat worst with room for the rerouting. Each round takes the worst such
path and tries every drive strength and threshold of each ECO cell on it,
keeping the smallest cell that reaches the target and never one that lowers
the tile's worst slack. The release's cells stay locked and untouched. Four
cells changed, and the layout moved in 22 of the tile's windows
(``flow/report/layout_changes.py`` on the final DEFs of E3 and E4: 5 cells,
82 nets rerouted again). The path is given below before and after, at SS
with the tile alone.

=============================== ============================== ==============================
Cell on the path                E3                             E4
=============================== ============================== ==============================
``eco_held_peak_cell15``        NAND2x1, LVT, 18.8 ps          NAND2x1, SLVT, 14.4 ps
``eco_held_peak_cell62``        AND4x1, LVT, 24.1 ps           AND4x1, SLVT, 19.5 ps
``eco_held_peak_cell63``        OA332x1, LVT, 58.1 ps          OA332x1, SLVT, 46.8 ps
``eco_held_peak_cell64``        INVx2, LVT, 17.1 ps            unchanged, 16.3 ps
Arrival at ``cfg_rdata[0]``     1,075.5 ps                     1,054.8 ps
Slack at ``cfg_rdata[0]``       +6.9 ps                        +27.8 ps
=============================== ============================== ==============================

The fourth cell sized is ``eco_held_peak_cell16`` (AND3x1, RVT to LVT), on
another read path that the first three changes had made the ECO's worst.
Flat setup at SS is now +13.9 ps, on the release's path from
``u_pipeline.ex_operand_b[0]`` to ``u_pipeline.ma_result[28]`` that set
release 1.0's +13.8 ps, and no ECO path is among the ten worst flat
endpoints. The copied cone of bit 0
is still three gates deeper than the release's, which sizing does not
change; a cone rebuilt with the late input at its last gate was not tried.
5 Sign-off
==========

Run S19 is the whole sign-off of ``signoff/gpc_tile_held_peak.toml`` with
``--record``. It gave ``SIGNOFF PASS gpc_tile_held_peak``: every check passed
or had nothing to judge, ``equiv`` and ``rtl`` against the patched RTL, gate
simulation of the twelve runs on the synthesized and the ECO netlist, frozen
placement (127 listed removals), pins, pin order and outline, and the goals
(227 cells added of at most 340, 127 removed, none moved, 662 nets
rerouted). The excerpt is in runs/signoff/tile_S19_eco.txt.

Run S20, the whole sign-off of ``signoff/gpc_cluster_held_peak.toml``,
passed every check but two. ``frozen`` refused to run, "frozen.start is the
final layout itself", since the ECO cluster's DEF was a byte copy of
release 1.0's, and the goals on the frozen figures then had no figures
(runs/signoff/cluster_S20_eco.txt). The ECO stage now reads the release's
DEF over the ECO tile's abstract and writes the layout again, so the start
and the final layout are two files; the frozen check then passed with 27
items and no cell added, moved or removed and no net rerouted. Run S21
repeated the whole cluster sign-off on that layout and gave ``SIGNOFF PASS
gpc_cluster_held_peak`` with every check that applies: frozen netlist, clock
tree, placement, every layer's wires and vias, pins and outline, no cell
added, moved or removed and no net rerouted, ``levels`` on the ECO tile,
setup +29.7 ps and hold +6.0 ps as in release 1.0, and 171.34 mW
(runs/signoff/cluster_S21_eco.txt).

Sign-off's mutant draw of the ECO tile (S19) and of the ECO cluster (S20)
fell on none of the new peak logic. A second draw of the tile (run M7,
``--seed 2``) passed its bars but also missed the new logic, and it left
seven survivors elsewhere (tile 11 again, a lost reset of one counter
snapshot, two clock-request and gate-enable terms, a combining and a queue
enable, and a high bit of the cycle counter). These survivors lie in the
release's logic, which this draw reached for the first time. Tests for the
surviving mutants, section 7, answers them: a check of the cycle counter in
the ``regs`` run, a rule of the clock-gate monitor, and proofs for four of
them. The lost reset stays a survivor that no reset of the specified length
can show.

Since no mutant draw reaches the peak logic, the tile's configuration plants
ten wrong versions of it as faults (``eco/held_peak/faults``), each a patch on
the patched sources that must fail the bench. The faults run (``--only
faults -j 4``) caught all ten in 884 s, each by the first failure listed
below. The bench was not changed. On the correct patched RTL the twelve runs
passed in 40.7 s together.

The faults and the failures that caught them are listed below.

===================================== ============================================================
Fault                                 First failure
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
broadcast_one_tile                    every run, first in ``workload`` (two ready contexts ran 0
                                      instructions per cycle)
===================================== ============================================================

6 Proof of the peak rule
========================

The testbench sees the tiles only at the cluster's ports, so it bounds the
cycle of a ``SNAPSHOT`` write but cannot observe it. Run P2 proves the rule
of the interface, section 6.3, cycle by cycle on the register block of the
patched copy (``gpc_tile_regs`` in ``build/eco/held_peak/src``, built by
``make eco-src``). ``make formal-held-peak`` elaborates the block under a
small top that holds a reference of the rule and the partner of the ``cfg``
port (``tests/formal/held_peak_env.sv``). The clock gates are taken as flop
enables, as in the clock request proof (Tile: clock request proof,
section 1).

Both clock pins of the block get the root clock. This rests on the clock
request proof, which shows that the tile's root gate changes no flop and no
output. CI runs that proof on the release 1.0 RTL, so it was also run by hand
on the patched copy (``make formal-clock-request`` with ``FORMAL_RTL`` set to
the patched files). It passed by k-induction at depth 2 in 36 s, over 583
flop cells of 11,451 bits, 2 cells and 18 bits more than release 1.0.

6.1 Rule
--------

The reference is written from the interface alone. Cycle n is a cycle of
``clk``, H(n) is the block's ``held_count`` input in cycle n, and the core
reset is the block's ``rst_n`` input low. The reference keeps the highest
count of the open interval over its cycles before the current one, with a
flag for an interval that has no cycle yet. Its parts are listed below.

=============================================== ==================================================
Event                                           Reference
=============================================== ==================================================
Cycle n of an interval, no write                The interval's highest count takes H(n) into
                                                account at the end of the cycle
``SNAPSHOT`` write in cycle w (``cfg_req`` at   The copy becomes the highest H over cycles s to
0x082 in cycle w-1, core out of reset in w)     w-1, or 0 when w equals s, where s is the cycle of
                                                the previous write or the first cycle out of
                                                reset. The next interval starts with H(w)
Core reset in cycle n                           Copy and interval cleared at the end of n. A read
                                                asked in reset finds 0
Read of 0x0C9                                   Bits 8:0 return the copy as it stood in the cycle
                                                of the request, bits 31:9 return 0
=============================================== ==================================================

The checks below hold in every cycle after the first. The first three are
the claim. ``answer_in_time`` also makes sure that the read check is not
met vacuously by a read that is never answered, and ``access_stage`` is an
invariant that the induction needs.

==================== =====================================================================
Check                Condition
==================== =====================================================================
``read_value``       The answer to a read of ``HELD_PEAK`` is the reference's copy as of
                     its request
``copy_as_rule``     ``held_peak`` equals the reference's copy
``live_as_rule``     ``held_peak_live`` equals the open interval's highest count, or 0
                     while the interval has no cycle
``answer_in_time``   Every access is answered within 8 cycles (specification, section 2.8)
``access_stage``     The access in flight is in the input flop, ``respond`` or ``cfg_ack``
                     as its age gives, and no other access is in the block
==================== =====================================================================

6.2 Inputs and assumptions
--------------------------

The inputs of the block are treated as given below.

============================================ ===============================================
Input                                        Treatment
============================================ ===============================================
``held_count``                               Free in every cycle, 0 to 511
``rst_n``                                    Low in the first cycle, then free, so resets of
                                             any length from one cycle on
``cfg_req``, ``cfg_write``, ``cfg_addr``,    Free, under the handshake below. Requests in
``cfg_wdata``                                reset are allowed
``fetch_pc``, ``handler_index``,             Free in every cycle
``error_*``, ``queue_level``, ``ev_*``
``clk``, ``free_clk``                        Both the root clock
``scan_en``                                  0 (functional mode)
============================================ ===============================================

The only assumptions are the first reset and the handshake of the
specification, section 4.2: no ``cfg_req`` while an access is outstanding,
except in the cycle of its ``cfg_ack``. A cycle of reset ends the access in
flight, since the block drops it. The interface bounds H(n) at 250, but the
proof does not need the bound, since the peak logic only compares and copies
nine bits, so every 9-bit count is covered.

6.3 Results
-----------

SBY with smtbmc and Z3 proves the checks by k-induction at depth 3. Two steps
are not enough, because a read's answer then reaches back only to the cycle
after its request, where nothing ties the copy being read to the one that
the reference took. With three steps the induction reaches the request's
cycle, where ``copy_as_rule`` holds.

The self-test ``make formal-held-peak-selftest`` runs two bounded searches
from reset (16 cycles) on wrong versions, with only ``read_value`` kept, and
passes only if each ends in a trace with a wrong read at the port. In the
first, the SNAPSHOT write is taken out of the enable of the live peak's
gate, so that a write no longer restarts the live peak. In the second, the
block sees the held count a cycle late. A cover task then has to reach five
cases on the right version: a write in the first cycle out of reset, a write
in a cycle where the count changes with a peak above 248, a read asked in
reset, a read of a peak above 248, and such a read asked in the cycle of the
write's answer. The results are given below.

============================= ================================ ========================================= ======
Target and task               Change                           Result                                    Time
============================= ================================ ========================================= ======
Proof                         None                             PASS, base case and induction             2-4 s
Self-test, restart            SNAPSHOT kept from the live      Read at step 10 returns 256 against 65    13-19 s
                              peak's gate                      (192 against 145 in another run)
Self-test, late               Count a cycle late               Read at step 7 returns 0 against 1        3-4 s
Self-test, reach              None                             All five cases, by step 7                 1 s
============================= ================================ ========================================= ======

The times are the elapsed time of each task over five runs on a loaded
machine, and the proof's base case and induction run side by side. With
elaboration, and from a fresh patched copy, the proof target took 5.6 s to
7.5 s and the self-test 24 s to 31 s. The proof ends with these lines:

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for basecase
   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.

The proof target was also run on three copies of the block outside the
repository, given through ``HELD_PEAK_RTL``. With the SNAPSHOT write out of
the live peak's gate it failed on ``live_as_rule`` (``FAIL, solver status
'UNKNOWN'``, since the base case of three steps is too short for a trace),
and with a copy that also takes the count of cycle w it failed at step 2 on
``copy_as_rule``. With the live peak loading on an equal count as well
(``>=``), which changes no value, it passed.

The proof covers the block's RTL from its ``held_count`` input on. How the
receive port forms the count (a message on the pins in cycle n counted from
n+2), the tile's reset register and the cluster's register block are
outside it and stay checked by the testbench within its bounds. The gate
model takes each enable as settled before the edge, and the netlist is held
to the RTL by the equivalence checks of run S19.

7 Not checked
=============

- No sign-off mutant judged the new peak logic. It is judged by the ten
  planted faults of section 5 and, on the RTL, by the proof of section 6.
- A version whose live peak compares, loads and restarts from a registered
  copy of the held count moves both ends of each interval one cycle late, so
  the count of cycle w-1 falls into the next interval. Built by hand, it
  passed the ``regs`` run, where the E4 adds fell before, after, after and
  after the write instead of before, before, after and after. The bench sees
  only the cluster's ports, and the interface states no counter's cycle
  against a ``SNAPSHOT`` write, so it has no reference for cycle w. This
  version is not planted. The proof's self-test version that sees the held
  count a cycle late is this change, and the proof finds it.
- CI runs the held-peak proof and its self-test, but its time with them
  was not measured: the CI service's run CI5 (27.9 minutes) predates them.
- The cone search proves each register that it leaves out, but its nets
  shared by simulated value are proved only pairwise; the whole ECO netlist is
  held to the patched RTL by the equivalence check and by sign-off's ``equiv`` and
  ``rtl``.
- Sign-off's DRC draws windows. The draws on the ECO's layouts (runs D3 and
  D4, runs/drc_coverage.rst) cover 110 of the tile's 117 windows, all
  clean, and every window in which the ECO changed the tile. Seven edge
  windows without a change were never drawn.
