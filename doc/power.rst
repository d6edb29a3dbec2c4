=====================================
 Nisswa-GPC cluster: power and drop
=====================================

1 Power analysis
================

Power is given for the idle, partial and peak workloads of the
specification, section 9.1, each a window of the testbench's workload run.
Standard-cell power is computed at TT (0.7 V, 25 C) on the final netlists of
both levels with their extracted parasitics. Each tile instance is read as
the tile's own netlist with the tile's parasitics, so tiles and top are
analysed flat, and each window's activity comes from the workload run on
those netlists. Activity is taken without cell delays, so glitch power is
not counted.

Each SRAM counts 3 mW, the figure that the specification sets for the drop
analysis. Figures that include it are estimates and are marked (E). The
SRAMs' Liberty views are typical-only. The standard-cell figures use them
only for the load of the SRAM pins, and their own power is left out.

The figures below are from the layouts of runs T6 (tile) and C15 (cluster)
and from sign-off runs S6 (tile) and S7 (cluster). They are a draft. The
peak workload is being made heavier and the sign-off's power is being
limited to the peak window, so every figure will be computed again with
``make power-report`` (section 6).

2 Power by workload
===================

The power of each part in each window is given below in mW. The clock
network is every cell whose outputs all carry a clock (clock buffers and
clock gates), which is how the power report forms its Clock group.

.. include:: power/power_table.rst

Idle power is 13.3% of peak and partial power 23.5%, against limits of 15%
and 30%. In the idle window the clock network takes 4.56 of the 9.93 mW.
The top's own clock network takes 2.38 mW of it, nearly as much as at peak
(3.28 mW).

The power of each tile is given below in mW. Tile 0 is the busy tile of the
partial window.

.. include:: power/tile_power_table.rst

3 Reconciliation with the sign-off figure
=========================================

Sign-off run S7 gives 265.82 mW for the cluster, against 74.88 mW of standard
cells and 96 mW of SRAMs (170.88 mW) at peak in section 2. Both are at TT
with the same standard-cell libraries. They differ in what is counted and
over which time, as the table below shows in mW.

.. include:: power/reconcile_table.rst

The differences are the following:

1. Window. The sign-off configuration gave no window, so S7 averages the
   activity over the whole workload run (27.7 us). The idle, partial and
   peak windows take 1.1, 2.0 and 1.9 us of it, and the rest is more
   lightly loaded than the peak window, so S7's standard-cell power
   (23.75 mW) lies far below that of the peak window (74.88 mW).
2. Tiles. At the top, the tile is a macro whose Liberty view carries no
   power, so the sign-off gives each copy the power of the tile's own
   sign-off run (S6): 2.522 mW, the whole-run activity of ``u_tile0`` on the
   tile's netlist. The eight copies are counted at tile 0's figure, and
   tile 0 is the busy tile of the partial window, so the others are counted
   at a busier tile's activity.
3. SRAMs. S7 counts each SRAM twice. It reads the kit's Liberty, which
   charges internal power at every clock edge whether the SRAM is accessed
   or not (146.07 mW: about 6.04 mW for each regfile, which has two clock
   pins, and 3.09 mW for each 256x64 SRAM), and then adds the configured
   3 mW of each SRAM (96 mW). The specification, section 9.1, counts the
   3 mW alone and states that the kit's figures are not counted as well.
   The sign-off configuration names no Liberty of its own for the SRAMs, so
   that statement is not yet met by S7.
4. Parasitics. The sign-off extracts its own parasitics, and the project
   uses those of the flow. This difference was not measured.

The sign-off's parts add to its figure exactly (3.58 + 20.17 + 146.07 + 96.00
= 265.82 mW). Of the 94.94 mW by which it exceeds the project's peak
figure, the SRAMs' Liberty power explains 146.07 mW, and a standard-cell
sum 51.13 mW lower than at peak (23.75 against 74.88 mW) takes off the rest.
The standard-cell difference is explained by the window but not
reconciled, because the project's dumps hold only the three windows and no
whole-run figure was computed. The flat analysis of the SRAMs gives 146.17
to 146.56 mW of Liberty power in the three windows, close to S7's 146.07 mW,
which confirms that this part hardly depends on the accesses.

4 Supply drop
=============

The specification, section 9.2, shares the 3% per rail at 1.25 times peak
between the levels as 0.4% for the tile and 2.0% for the cluster at peak.
The drops of the two levels add. The table below gives the sign-off's
static drop of each level and rail, the load that it was analysed at, and
the sum against the limit. The row "Cluster, at tile points" gives the
cluster's drop at the nodes of the tile instances.

.. include:: power/drop_table.rst

The load of S6 and S7 is their whole-run figure, not peak, so the column
"Drop at load" is not the drop at peak. At the cluster, S7's load holds
242.1 mW of SRAMs (Liberty power and 3 mW each) against 96 mW at peak by the
specification's count, 20.2 mW of tiles against 66.9 mW, and 3.6 mW of top
cells against 8.0 mW. The worst node of each rail lies at a regfile
(``u_mq0_t6.u_regfile`` for VDD, ``u_mq0_t5.u_regfile`` for VSS), whose own
load in S7 is 9.04 mW, three times the 3 mW that the specification counts.
Because the parts of the load move in
opposite directions, S7's figure cannot be carried to peak by one factor.
The cluster's drop at peak therefore awaits the sign-off on the peak
window.

The tile's drop scales with the tile's own current. At peak the busiest
tile draws 8.40 mW against the 2.52 mW of S6, which gives about 0.23%
(VDD) and 0.24% (VSS) at peak and 0.29% and 0.30% at 1.25 times peak
(estimate), within the tile's share.

5 Drop map
==========

The picture below shows the cluster's worst drop of each rail in squares of
2 um, at 1.25 times the load of S7 (an estimate). The colour scale ends at
17.5 mV, the cluster's 2.5% of 0.7 V at 1.25 times peak. Grey marks squares
without a top-level cell. Tiles and SRAMs are macros at the top, with one
node each, and are drawn as larger squares.

.. image:: power/cluster_drop_map.png
   :width: 640

The same map in squares of 20 um, in mV, is given below.

.. include:: power/cluster_drop_map.txt
   :literal:

6 Regeneration
==============

``make power-report`` computes the tables and the map again from the final
layouts and the sign-off folders of both levels. It needs the workload dumps
of the power check (``build/checks/power``) and the sign-off runs of both
levels under ``build/signoff``, and takes about 10 minutes. Its outputs are
listed below.

=============================== ===============================================
File                            Content
=============================== ===============================================
``power_breakdown.tsv``         Power of every part and tile in each window,
                                always in ``build/report``
``power_table.rst``             Power by workload (section 2)
``tile_power_table.rst``        Power of each tile (section 2)
``reconcile_table.rst``         Sign-off against project figures (section 3)
``drop_table.rst``              Drop of both levels and their sum (section 4)
``cluster_drop_map.png``        Drop map picture (section 5)
``cluster_drop_map.txt``        Drop map in 20 um squares (section 5)
=============================== ===============================================

The files go to ``build/report``, or with ``REPORT_OUT=doc/power`` to the
copies that this document includes. ``REPORT_RUNS`` names the runs in their
headers. The power breakdown must agree with the power report's own groups
within 0.1%, and the drop table's worst nodes with the sign-off's reported
drop within 1%, or the target fails.

7 Open items
============

- The sign-off has not yet been run with its power limited to the peak
  window, so the drop at peak of the cluster, and the sum of the levels at
  1.25 times peak, are not yet measured.
- S7 counts the SRAMs' Liberty power as well as 3 mW each (section 3).
- The standard-cell power of the whole workload run was not computed by
  the project, so S7's standard-cell figure is explained but not matched.
- Glitch power is counted neither by the project nor by the sign-off.
