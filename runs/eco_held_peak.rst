==========================================
 Release 1.1: held-peak ECO on release 1.0
==========================================

Release 1.1 adds ``HELD_PEAK`` (interface, section 6.3) as a functional ECO
on the routed tile of release 1.0 (run T10), with the cluster of release 1.0
(run C24) kept as it is (specification, section 13). This record covers the
ECO stages (``make eco``), the runs that shaped them and the figures against
release 1.0.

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
Repair           ``flow/eco/tile_repair.tcl``    setup to a 5 ps margin and hold, on the ECO's own cells
                                                 and nets, with the release's cells locked and untouchable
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

*The ECO tile of run E3, drawn by* ``make eco-tile-final``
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

The figures of the ECO layouts are given below against release 1.0. Sign-off
figures are from runs S19 (tile) and S20 (cluster), the rest from the
project's checks on the ECO layouts (run K2) and on release 1.0 (runs S13
and S14, checks of the clean build).

==================================== ================= =================
Figure                               Release 1.0       Release 1.1 ECO
==================================== ================= =================
Tile cells (fill and taps aside)     31,286            31,386
Cells added / removed / moved        --                227 / 127 / 0 (S19)
Tile nets rerouted                   --                662 (S19)
Chain lengths                        2,851 to 2,852    2,856 to 2,857
Tile utilization                     67.84%            68.00%
Tile hold buffer area                2.16%             2.19%
Tile setup, SS                       +3.3 ps (S8)      +5.6 ps (S19)
Tile hold, FF                        +5.0 ps (S8)      +8.0 ps (S19)
Flat setup, SS                       +13.8 ps          +6.9 ps
Flat hold, FF                        +4.5 ps           +4.5 ps
Tile insertion, SS                   252 ps            269 ps
Tile skew, SS                        25 ps             42 ps
Cluster insertion, SS                444 ps            461 ps
Cluster skew, SS / TT / FF           67 / 63 / 61 ps   84 / 76 / 71 ps
Flops behind clock gates             98.30% / 98.17%   98.30% / 98.17%
SLVT share, tile / cluster           1.65% / 2.22%     1.65% / 2.23%
==================================== ================= =================

Flat setup fell from +13.8 ps to +6.9 ps. The worst flat path is now the
ECO's read path inside each tile, from ``u_pipeline.if_pc`` through the
instruction-store multiplexer and the copied cone to ``cfg_rdata[0]``. The
repair round holds the ECO's own paths to 5 ps at the tile alone, and the
release's cells on that path may not change, so the path keeps that margin
and no more. The tile's worst setup (+5.6 ps on ``cfg_wdata[12]``) and every
hold figure stay at or above release 1.0's. The new gates sit one gate below
a leaf of the tile's tree, so the new flops are clocked later than the
rest: insertion and skew grew at both levels, within their limits.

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
release's logic, which this draw reached for the first time, and have not
been answered with tests.

6 Not checked
=============

- No sign-off mutant judged the new peak logic. The held-peak part of the
  ``regs`` run was seen to fail on release 1.0 and on six wrong versions of
  that logic made by hand, outside sign-off.
- The ECO's stages were not timed from a clean clone, and CI with its new
  parts has not run yet.
- Release 1.1 was not built from a clean checkout, so ``make signoff`` and
  ``signoff run --release`` on the ECO configurations have not run.
- The cone search proves each register that it leaves out, but its nets
  shared by simulated value are proved only pairwise; the whole ECO netlist is
  held to the patched RTL by the equivalence check and by sign-off's ``equiv`` and
  ``rtl``.
- Sign-off's DRC draws windows. Ten draws of the ECO tile (run D3,
  runs/drc_coverage.rst) covered 108 of its 117 windows and 16 of the 18
  that hold new cells, all clean; the other two hold four new cells and were
  not checked.
