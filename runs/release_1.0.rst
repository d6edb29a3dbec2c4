=============
 Release 1.0
=============

Release 1.0 is commit 4cf2746. Its sources were cloned into an empty folder
with an empty build folder, and ``make signoff`` rebuilt both levels from
them to GDS and views, signed both off and ran every project check. The
command's release bars were then applied to the same build at both levels.

1 Clean build and sign-off
==========================

``make signoff`` ended with exit status 0 after 7,301 s, while a DRC draw of
the cluster (at low priority) and mutant runs of the testbench shared the
machine. The flow and the views of both levels (runs T11 and C25) took 13
minutes, the tile's sign-off 23 minutes, the cluster's 37 minutes and the
project checks 48 minutes. The excerpts are in runs/signoff/tile_S13.txt,
runs/signoff/cluster_S14.txt and runs/signoff/checks_S13_S14.txt.

.. code-block:: text

   SIGNOFF PASS gpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS gpc_cluster: 31 passed; not applicable: frozen, antenna, faults
   worst 10.0 mV, 1.42 % of 0.7 V

Each of the 48 project checks that judges a figure passed. The twelve clock
slew checks report N/A, because the constraints set no slew limit on clock
paths.

The rebuilt layouts are those of runs T10 and C24. The final DEF, netlist
and SPEF of both levels are identical to theirs byte for byte, and the
layout comparison of the two GDS files of each level found no difference.
The GDS files differ only in the dates that they carry. Every sign-off
figure of S13 and S14 equals that of S8 and S10, except the simulator's run
time.

The table below gives the main figures of the clean build.

=============================== ======================= =======================
Figure                          Tile (S13)              Cluster (S14)
=============================== ======================= =======================
Setup, worst over modes         +3.3 ps (SS)            +29.7 ps (SS)
Hold, worst over modes          +5.0 ps (FF)            +6.0 ps (FF)
Flat setup and hold, func       --                      +13.8 ps SS, +4.5 ps FF
Cells as placed                 31,292                  30,948 (top)
Utilization                     67.84%                  --
Power, peak window              7.995 mW                171.16 mW
Drop, worst rail, peak window   0.236%                  1.14%
Drop at 1.25 times peak         --                      1.42% (map, worst cell)
Mutants caught, all and control 27 of 30, 19 of 20      29 of 30, 19 of 20
Line and branch coverage        100%, 100%              99.8%, 99.4%
DRC                             0 (36 of 117 windows)   0 (287 of 1,431 windows)
=============================== ======================= =======================

2 Release bars
==============

``signoff run --release`` ran at both levels on the build of section 1,
from the same clean checkout, each with its own output folder.

The runs in the table below gave ``SIGNOFF PASS`` at both levels with every
release bar, and each compared its figures with the record of runs S8 and
S10. The
excerpts are in runs/signoff/tile_S15_release.txt and
runs/signoff/cluster_S16_release.txt.

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS gpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS gpc_cluster: 31 passed; not applicable: frozen, antenna, faults

===== ======== =================== ============
Run   Level    Result              Wall time
===== ======== =================== ============
S15   tile     SIGNOFF PASS        1,291 s
S16   cluster  SIGNOFF PASS        2,182 s
===== ======== =================== ============

A copy of the locked limits stood beside the clone, so both runs compared
them and passed the lock check. DRC draws of the
cluster and mutant runs of the testbench shared the machine with them.

3 Not covered
=============

- DRC is sampled by the command: the release covers the windows of its
  draws and of the further draws in runs/drc_coverage.rst, not the whole
  die.
- The surviving mutants of S13 and S14 are those of S8 and S10 (tile 11, 12,
  13 and 101, cluster 20 and 108). They are listed in the README.
- The run was made on this machine only. A second machine was not tried.
