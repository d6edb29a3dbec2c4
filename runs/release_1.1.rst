=============
 Release 1.1
=============

Release 1.1 is release 1.0 with the held-peak ECO (runs/eco_held_peak.rst),
at commit d511a1a. Its sources were cloned into an empty folder with an
empty build folder, beside a copy of the locked limits, and ``make signoff``
rebuilt release 1.0 and the ECO from them to GDS and views, signed off all
four configurations and ran the project checks on both sets of layouts.
``signoff run --release`` then ran on the ECO configurations, on the same
build and each with its own output folder.

1 Clean build and sign-off
==========================

``make signoff`` ended with exit status 0 after 13,915 s. The flow and the
views of both releases took 23 minutes, and the four sign-off runs took 26,
40, 34 and 38 minutes, one after the other, in the order below. The project
checks of both releases ran beside them at a lower priority, as ``make
signoff`` now runs them, and took 114 and 95 minutes. Those of release 1.1
ended last, 70 minutes after the last sign-off run, so they were raised to
normal priority for their last 12 minutes. Until 07:32 DRC draws of the ECO
tile (run D4) shared the machine.

.. code-block:: text

   SIGNOFF PASS gpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpc_cluster: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS gpc_tile_held_peak: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS gpc_cluster_held_peak: 32 passed; not applicable: antenna, faults

Every sign-off run compared the locked limits beside the clone and passed
its lock check, and each passed its record check against runs/signoff.csv.
The excerpts are in runs/signoff/tile_S23_release_1.1.txt,
runs/signoff/cluster_S24_release_1.1.txt,
runs/signoff/tile_S25_eco_release_1.1.txt and
runs/signoff/cluster_S26_eco_release_1.1.txt.

The project checks ran beside the sign-off runs at a lower priority, as
``make signoff`` now runs them. On release 1.0's layouts (run K4) each of
the 48 checks that judges a figure passed with the figures of release 1.0's
record (runs/signoff/checks_S13_S14.txt), and the twelve clock slew checks
printed the figures of run K1 with no limit. On the ECO layouts (run K5) each of the 48 checks passed with the figures of
run K3 (runs/signoff/checks_K5_eco_release_1.1.txt), flat setup +13.9 ps at
SS and flat hold +4.5 ps at FF among them.

The layouts are those of the work build. The base layouts rebuilt here (runs
T12 and C26) have the final DEF, netlist and SPEF of runs T10 and C24 byte
for byte, at both levels, and a layout comparison of their GDS files with
T10's and C24's found no difference. The ECO layouts (run E5 and its
cluster) equal the work build's ECO tile of run E4 and its cluster in the
same four files, and every LEF, Liberty and netlist view of both releases
is byte-equal to the work build's. The GDS files differ only in the dates
that they carry.

The table below gives the main figures of the clean build of release 1.1
against those of release 1.0.

=============================== ======================= =======================
Figure                          Release 1.0             Release 1.1 ECO
=============================== ======================= =======================
Tile setup, worst over modes    +3.3 ps (S23)           +6.4 ps (S25)
Tile hold, worst over modes     +5.0 ps (S23)           +8.0 ps (S25)
Cluster setup / hold            +29.7 / +6.0 ps (S24)   +29.7 / +6.0 ps (S26)
Flat setup SS, hold FF          +13.8 / +4.5 ps (K4)    +13.9 / +4.5 ps (K5)
Tile cell area                  6,502.3 um2             6,517.7 um2
Tile power, peak window         7.995 mW                8.018 mW
Cluster power, peak window      171.16 mW               171.34 mW (S26)
Planted faults caught           --                      10 of 10 (S25)
Tile mutants, design's bench    27 of 30, 19 of 20      27 of 30, 19 of 20
Tile mutants, clock-gate bench  29 of 30, 20 of 20      29 of 30, 20 of 20
Twelve bench runs (tile)        39.5 s (S23)            38.6 s (S25)
=============================== ======================= =======================

The bench times are sign-off's own, taken while the other parts of
``make signoff`` ran beside them at a load of about 15 to 24 on 15 cores.
Once the release runs had ended, ``signoff run
signoff/gpc_tile_held_peak.toml --only bench`` ran with no other run on the
machine, from a one-minute load of 0.3, and the twelve runs of the release
1.1 bench took 33.8 s.

2 Release bars
==============

``signoff run --release`` ran on both ECO configurations on the build of
section 1, from the same clean checkout, one after the other, each with its
own output folder. They started once the four sign-off runs of ``make
signoff`` had ended and ran while its project checks were still running, on
layouts and views that were then complete. Each compared its figures with runs/signoff.csv.

.. code-block:: text

   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gpc_cluster_held_peak: 32 passed; not applicable: antenna, faults
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS gpc_tile_held_peak: 30 passed; not applicable: macros, antenna, rebuilt, levels

===== ======================= ======================== ============
Run   Configuration           Result                   Wall time
===== ======================= ======================== ============
S27   gpc_cluster_held_peak   SIGNOFF PASS             2,267 s
S28   gpc_tile_held_peak      SIGNOFF PASS             1,600 s
===== ======================= ======================== ============

The excerpts are in runs/signoff/cluster_S27_eco_release.txt and
runs/signoff/tile_S28_eco_release.txt.

3 Not covered
=============

- DRC is sampled by the command. The release covers the windows of its
  draws and of the further draws of runs/drc_coverage.rst (runs D3 and D4
  for the ECO tile), not the whole die.
- The surviving mutants are those listed in runs/mutant_tests.rst: tile 11
  in the default draw of the ECO tile, and mutant 0 of the second draw
  (run M8), which no reset of the specified length shows.
- The run was made on this machine only. A second machine was not tried.
