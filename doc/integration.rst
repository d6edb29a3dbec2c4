=========================================
 Nisswa-GPC cluster: integration notes
=========================================

1 Design
========

The cluster ``gpc_cluster`` is a hard block for a chip that carries 32 of them
on one token ring. It holds eight placed copies of the hardened tile
``gpc_tile``, eight ring stops, a 64-bit link to the chip's network, a register
port on its own clock, and 32 SRAMs. It abuts its ring neighbours on the west
and east edges, takes its clock and the link on the north edge and the
register port and scan on the south edge, and is supplied through bumps on
M9. Ports, resets and protocols are specified in *Nisswa-GPC cluster:
interface*, cited below as the interface, and the design behind them in
*Nisswa-GPC cluster: specification*, cited as the specification.

The views handed off for each level are listed below with the cluster's file
names. The tile's are named alike after ``gpc_tile``. ``make views`` writes
them to ``build/tile/views`` and ``build/cluster/views``. They are build
results and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - View
     - Cluster files
     - Content
   * - Layout
     - ``gpc_cluster.gds``
     - The final layout with the standard cells' and the tiles' layouts
       merged. The kit's ``fakeram_256x64`` and ``fakeregfile_128x64`` have no
       drawn layout, so the SRAMs are empty cells of those names.
   * - Abstract
     - ``gpc_cluster.lef``
     - Outline, pins and obstructions (section 2). The tile's abstract
       obstructs M1 to M6, the layers that the tile routes on.
   * - Netlist
     - ``gpc_cluster.v``
     - Final netlist without fill and tap cells. The cluster's netlist
       instantiates ``gpc_tile``, whose netlist is the tile's view.
   * - Timing
     - ``gpc_cluster_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models with the built clock tree, each written in a session
       with only its own corner loaded, from the functional constraints
   * - Parasitics
     - ``gpc_cluster_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - The final layout's extraction. The kit has one set of extraction
       rules, so the three files hold the same extraction and differ only in
       their first comment line.
   * - Constraints
     - ``gpc_cluster_func.sdc``, ``gpc_cluster_shift.sdc``
     - The constraints of each mode (section 4), written on the final layout
   * - Manifest
     - ``gpc_cluster.manifest``
     - The run, the commit of the checkout, the checksum of the layout
       database, and a checksum of every view

The tile's views also hold ``gpc_tile_clock.txt``, the mean clock arrival at
the tile's flops at each corner, from which the cluster's flow places its
SRAM taps and holds its ports to the mean over every flop.

The corners are the kit's, as follows.

====== ======= =========== =====================================================
Corner Supply  Temperature Use
====== ======= =========== =====================================================
SS     0.63 V  100 C       Setup, clock targets (1.1 GHz)
TT     0.70 V  25 C        Power, figures for reference
FF     0.77 V  0 C         Hold
====== ======= =========== =====================================================

The SRAMs have a typical view only, which serves every corner with its
delays derated by 10% each way. Figures in this document name the run that
made them, and the generated tables name the run and commit of the views that
they were read from (runs T10 for the tile and C24 for the cluster).

2 Abstract
==========

2.1 Outline and layers
----------------------

.. include:: integration_tables.txt
   :start-after: .. begin outline
   :end-before: .. end outline

The tiles route on M1 to M6 and the top's signals on M2 to M7. M8 and M9 carry
only the power mesh, and the supply pins are the M9 straps. The abstract
obstructs every layer over the whole outline, so the chip routes no signal
over the cluster and reaches it only at its pins and bumps.

2.2 Pins
--------

.. include:: integration_tables.txt
   :start-after: .. begin pins
   :end-before: .. end pins

The ring pins stand at the same heights on the west and east edges,
``ring_out_*`` of one cluster facing ``ring_in_*`` of the next, so abutted
neighbours connect in straight lines on M6. ``clk`` stands at the centre of
the north edge, where the top's tree starts.

2.3 Bump sites
--------------

.. include:: integration_tables.txt
   :start-after: .. begin bumps
   :end-before: .. end bumps

Sign-off feeds each rail at its own sites, each as a pad-sized area on the M9
straps. The site centres are written by the cluster's power grid stage to
``build/cluster/bumps.csv``, and the feed points to
``signoff/gpc_cluster.bumps.toml``.

3 Clocks
========

3.1 Core clock
--------------

``clk`` runs from its pin down the middle channel to the centre of the spine
and along the spine to the eight tile clock pins, the SRAM taps and the top's
flops. Each tile builds its own tree from its one clock pin. The table gives
the insertion delay at each corner, the least and the greatest over each group
of registers. The figures are read flat, each tile with its own netlist and
parasitics, with the functional constraints and without the OCV derates, which
only the slack checks charge. A port register captures an interface's input
or launches its output with only buffers between it and the pin.

.. include:: integration_tables.txt
   :start-after: .. begin clock
   :end-before: .. end clock

.. include:: integration_tables.txt
   :start-after: .. begin clock_limits
   :end-before: .. end clock_limits

Both sides of a ring boundary count their 364 ps from their own mean clock
arrival (section 4). Every cluster is the same block with these insertions,
so the ring budget holds across the boundary when the chip's tree brings
``clk`` to the pins of neighbouring clusters at the same time. The SRAM clock
pins are on taps that are early by plan (specification, section 7.2), and are
neither flops nor counted in the skew.

3.2 Register clock
------------------

``reg_clk`` is asynchronous to ``clk`` and clocks only the register side of
the register block, at the spine centre.

.. include:: integration_tables.txt
   :start-after: .. begin register_clock
   :end-before: .. end register_clock

4 Port budgets
==============

Every port budget counts from the mean clock arrival at the cluster's own
registers. The written constraints express it as a reference register whose
arrival lies nearest that mean at all three corners, so a chip's timing run
reads the constraints as they are. Budgets are the time that the outside of
the cluster may take, the latest (max) for setup and the earliest (min) for
hold, in both modes (specification, section 7.4). A chip that times the
cluster flat, tiles included, finds the mean of every flop 28.6 ps later at
FF and 33.8 ps later at SS (run C24). The layout meets the budgets against
both references, so either reading holds.

.. include:: integration_tables.txt
   :start-after: .. begin budgets
   :end-before: .. end budgets

The scan ports have their budget in ``shift`` only. In ``func`` they are
false paths, because scan data means nothing while ``scan_en`` is low. The
other settings of the constraints are listed below.

====================================== ============================================
Setting                                Value
====================================== ============================================
Core clock period                      909 ps in ``func``, 10 ns in ``shift``
Register clock period                  10 ns in both modes
Clock uncertainty                      27 ps setup, 8 ps hold, both clocks
On-chip variation                      5% early and late on cells and nets
SRAM views (typical only)              10% early and late on the memory cells
Driving cells                          ``BUFx8_ASAP7_75t_L`` on ``clk`` and ``reg_clk``,
                                       ``BUFx4_ASAP7_75t_L`` on every other input
Output load                            5 fF
Resets and ``cluster_id``              at most 909 ps from the pin, no hold check
Crossings between ``clk`` and          at most 909 ps without clock latency, no
``reg_clk``                            hold check
``scan_en``                            held at 0 in ``func`` and 1 in ``shift``
====================================== ============================================

The driving cells name no library, so they bind to the library of whichever
corner is loaded.

5 Resets
========

5.1 Lengths and effects
-----------------------

The three resets are asynchronous at the pins and active low. Each passes a
three-flop synchronizer in its own clock domain, and the logic behind it is
reset synchronously, so its clock must run while it is asserted. The minimum
lengths below are counted at the pin in cycles of that clock and cover the
synchronizer, the distribution registers and the clearing (specification,
section 5.2).

=================== ================= ==========================================================
Reset               Minimum           Assertion alone
=================== ================= ==========================================================
``rst_n``           16 ``clk``        Resets the tiles, the cluster registers and the core side
                                      of the register block. Programs, handler tables, context
                                      registers and SRAM contents are kept. The stops keep
                                      forwarding and drop flits for their tiles, and the link
                                      holds its packet to resume it after the reset. Register
                                      accesses wait until the link accesses that the reset cut
                                      have been answered again.
``fabric_rst_n``    16 ``clk``        Resets the ring stops and the link's framing. A link packet
                                      in progress is abandoned. The tiles keep running.
``reg_rst_n``       8 ``reg_clk``     Resets the register side of the register block. An access
                                      in progress is abandoned.
=================== ================= ==========================================================

After a pin is released, the logic behind it leaves reset within 10 cycles of
its clock. Until then no port accepts a transfer: ``net_in_ready`` is low, no
ring credit is returned and ``reg_ack`` stays low. An access offered in the
first cycle after the release waits and completes normally.

5.2 Neighbouring clusters
-------------------------

``fabric_rst_n`` is asserted on every cluster of a ring together. The pins of
two neighbouring clusters must be asserted, and released, within 8 ``clk``
cycles of each other. Each stop returns its four input credits 24 cycles after
its own reset ends, so no credit reaches a stop still in reset. ``rst_n`` and
``reg_rst_n`` act on one cluster alone and need no alignment with the
neighbours, because the stops of a cluster in core reset keep forwarding.

5.3 Order at start-up
---------------------

Each reset may be asserted alone during operation (interface, section 3.2),
so the order of the pins is not critical. At start-up the chip should follow
this one:

1. Start both clocks and tie ``cluster_id`` to the cluster's number on the
   ring (0 to 31).
2. Assert all three resets for at least 16 ``clk`` cycles and 8 ``reg_clk``
   cycles.
3. Release ``fabric_rst_n`` on every cluster of the ring within 8 ``clk``
   cycles of each neighbour.
4. Release ``rst_n`` and ``reg_rst_n``.
5. Load each tile's instruction store and handler table over the register
   port (the broadcast window writes all eight tiles at once) and set bit 0
   of each tile's ``CONTROL`` to enable dispatch, since ``rst_n`` clears it.

5.4 Cluster number
------------------

``cluster_id[4:0]`` is strapped by the chip and must stay constant from
before ``rst_n`` or ``fabric_rst_n`` is released and during operation. A stop
compares it with bits 71:67 of each flit, a handler's own global vertex
number carries it, and the ``ID`` register returns it in bits 4:0. No reset
changes it. Its paths are bounded to 909 ps from the pin and have no hold
check.

6 Scan
======

Every flop is a scan flop. In mode ``shift`` both clocks run at 100 MHz with
``scan_en`` at 1, and every clock gate passes its clock. No chain mixes
clocks, so the chains have no lockup latches. The scan flops have only an
inverting output, so a chain may invert the data that it shifts. ``scan_en``
is held constant in each mode and no path from its pin is timed, so the chip
should change it only while the clocks are stopped.

.. include:: integration_tables.txt
   :start-after: .. begin scan
   :end-before: .. end scan

The longest chain, 4,152 flops, sets the shift length, 41.5 us at 100 MHz.
The chain order is in each level's scan report
(``build/*/reports/scan_chains.txt``).

7 Power and drop
================

Power and drop are analysed with the activity of the testbench's workload run
on the final netlists and are reported in :doc:`power`. The summary below
gives the standard-cell power of the three workloads at TT from the project's
check on run C24.

============================ ========= ============= ========= ================
Figure                       Idle      One tile busy Peak      Limit
============================ ========= ============= ========= ================
Standard-cell power          9.1 mW    16.8 mW       79.0 mW   --
Share of peak                11.5%     21.3%         100%      15% and 30%
============================ ========= ============= ========= ================

In the peak window every memory of every tile is accessed in one cycle out of
three, the highest rate that the architecture allows (specification, section
3.6). The 32 SRAMs are counted at 3 mW each, 96 mW in all, so every figure
that includes them is an estimate, as is the static drop. At sign-off over
the peak window, the tile's worst drop was 0.21% on VDD and 0.24% on VSS
(run S8) and the cluster's 0.93% on VDD and 1.14% on VSS (run S10), within the shares of 0.4%
and 2.0% at peak. Their sum at 1.25 times peak is 1.72% on the worse rail,
against the limit of 3% (specification, section 9.2).

8 Sign-off
==========

Run S8 signed off the tile of run T10 (commit 7cad647) and run S10 the
cluster of run C24 (commit 08988b5), each with ``SIGNOFF PASS`` on every
check that applies. Release 1.0 is commit 4cf2746: a clean checkout of it
rebuilt the same layouts with ``make signoff`` and passed at both levels
(runs S13 and S14), then with the release bars (runs S15 and S16). The
checks covered the testbench on the RTL and the netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
both modes at SS and FF with extracted parasitics and 5% OCV, port budgets
and skew at the port registers, slew, capacitance and fanout, placement,
routing, the power grid, static drop, DRC and LVS. The project's own checks
cover flat timing across the hierarchy, clock insertion and skew, clock
gating, SLVT share, hold-buffer area, the power ratios, SRAM enables at the
macros' pins and a shift through every chain.

The sign-off did not cover the following, and the chip's own checks should:

- DRC ran on sampled windows, all clean: 106 of the tile's 117 windows over
  eight draws (S8 and seeds 1 to 7), and 665 of the cluster's 1,431 over
  five draws (S10 and seeds 1 to 4). The other windows were not checked.
- ASAP7 has no LVS deck. LVS traced the metal to the cells' pins, and took
  the tiles and the SRAMs as boxes at the top.
- The SRAMs have a typical-only timing view, used at SS and FF with 10% of
  derate each way, so every path to or from an SRAM is timed on an estimate.
  They also have no drawn layout in the GDS.
- Power and drop count each SRAM at 3 mW, on a copy of its Liberty without
  the kit's power, not from a model of its own.
- The sign-off timed the tiles by their timing views. Flat timing across the
  hierarchy is the project's own check (run C24: setup +13.8 ps at SS, hold
  +4.5 ps at FF). The cluster's ECO holds its ports to the mean clock
  arrival over every flop, tiles included, as flat timing does.
- The kit has no antenna rules, so antennas were not checked.
- One extraction serves all three corners, since the kit has one set of
  rules.

9 Rebuilding
============

Every level and view is rebuilt from the repository with the targets below.
Each stage is redone only when the content of its inputs changes.

=============================================== ================================================
Command                                         Result
=============================================== ================================================
``make tile-final``                             The tile from synthesis to its final layout and GDS
``make tile-views TILE_RUN=T10``                The tile's views, the run named in the manifest
``make cluster-final``                          The cluster to its final layout and GDS, on the
                                                tile's views
``make cluster-views CLUSTER_RUN=C24``          The cluster's views, the run named in the manifest
``make views``                                  The views of both levels
``make integration-tables``                     The generated tables of this document, from the
                                                views (``doc/integration_tables.txt``)
``make signoff``                                Both levels from a clean checkout, the sign-off
                                                command and the project's checks
=============================================== ================================================

The run's name is given once and stays with the views of that layout until
they are written from another.

10 Release 1.1
==============

Release 1.1 adds the tile register ``HELD_PEAK`` at offset 0x0C9 (interface,
section 6.3) as an ECO on the routed tile of release 1.0 (specification,
section 13). The cluster's layout, netlist, parasitics, clock tree and
wiring are those of release 1.0, and only the tile inside it changed. What
it means for integration is listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Change from release 1.0
   * - Abstract (LEF)
     - None. The ECO tile's LEF equals release 1.0's byte for byte
       (``make eco-abstract``), and so does the cluster's.
   * - Registers
     - ``HELD_PEAK`` at 0x0C9 in every tile. A read of 0x0C9 returned 0 in
       release 1.0.
   * - Liberty
     - Rewritten from the ECO tile and the cluster that holds it. The
       boundary paths are the release's, so the figures move by the
       extraction and repair of the changed nets alone.
   * - Netlist and SPEF
     - The tile's netlist and parasitics are new. The cluster's own netlist
       and SPEF are release 1.0's.
   * - GDS
     - The tile's layout is new, and the cluster's GDS merges it.
   * - Scan
     - The tile's four chains hold 2,857, 2,856, 2,856 and 2,856 flops (2,851
       to 2,852 before), with the same scan pins and chain ends. The longest
       cluster chain is unchanged.

``make eco-views`` writes the release 1.1 views to
``build/eco/held_peak/tile/views`` and ``build/eco/held_peak/cluster/views``,
and ``make eco-integration-tables`` writes the tables of these notes for them
to ``doc/integration_tables_1.1.txt``.

11 Ordered link replays
=======================

The current cluster keeps release 1.1's tile and lays out its top again, so
that the link accesses that ``rst_n`` cut land before any handler after the
reset (specification, section 5.3; interface, section 5.3). What it means
for integration is listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Change from release 1.1
   * - Abstract (LEF)
     - None. The cluster's LEF equals release 1.1's byte for byte.
   * - Register port
     - After ``rst_n`` the first access waits until the link's repeated
       accesses are answered, up to about 20 ``clk`` cycles more.
   * - Liberty, netlist, SPEF and GDS of the cluster
     - New: the top is a new layout (run C28) over release 1.1's tile.
   * - Tile views
     - None. The tile is release 1.1's (run E4).
   * - Scan
     - The top's two core-clock chains hold 4,153 flops each (4,151 and
       4,152 before); the register-clock chain keeps 91.

``make replay`` writes the cluster's views to
``build/eco/link_replay/cluster/views``.
