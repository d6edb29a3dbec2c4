========================================
 Tile outline and the cluster around it
========================================

Tile utilization was 69.0% against the specification's 68 +- 0.5% on run
T6, and the locked limits now bound the die area of both levels (tile at most
10,650 um2, cluster at most 143,100 um2). Runs T8, T9 and C17 to C21 of the
run table. Figures are the flow's final reports and the project's checks;
slack is in ps, setup at SS and hold at FF.

1 Hold buffers on the scan chains
=================================

The tile's four chains were stitched by place alone after global placement,
so nearly every scan hop crossed between leaves of the clock tree, under
different clock gates. Each hop to a later-clocked flop needed hold buffers
on SI: repair after the tree added 5,339 hold buffers on T6, 6.85% of the
cell area, and their area set the outline.

The top's chains had been regrouped by clock leaf after its tree since run
C12. One script now does this at both levels (``flow/scan_restitch.tcl``).
Each chain keeps its flops and its serpentine, the flops of one leaf follow
each other in the order in which the chain first reached the leaf, and the
leaf that holds the chain's old last flop goes last, so the chain still ends
at the pin edge. The tile's chains keep 2,851 to 2,852 flops and now change
leaf 338 to 515 times. The floorplan check reads the database after the tree
too, and holds the tile's chain ends within 10 um of the scan pins' edge; a
copy of T8 with the last flop of chain 0 moved to the top of the core failed
it (80.2 um).

2 The tile's outline
====================

Run T8 kept T6's outline. Its cells and taps came to 6,547.5 um2 against
5,777.2 um2 of scan netlist, a growth of 1.133 (1.19 on T6), and the flow now
sizes the core from that factor. Run T9 on the new outline routed at 67.95%.

===================================== ========== ========== ==========
Figure                                T6         T8         T9
===================================== ========== ========== ==========
Outline (um)                          125.172 x  125.172 x  123.552 x
                                      83.160     83.160     81.540
Die area (um2)                        10,409     10,409     10,074
Hold buffers inserted after the tree  5,339      1,200      1,320
Hold cells, share of cell area        6.85%      2.05%      2.16%
Cells                                 35,713     31,165     31,348
Cell area (um2)                       6,841      6,512      6,514
Utilization (project check)           69.01%     65.71%     67.95%
Setup at SS (flow)                    +6.2       +9.9       +13.8
Hold at FF (flow)                     +3.2       +4.5       +6.6
===================================== ========== ========== ==========

3 The cluster on a new tile
===========================

The cluster floorplan had floorplanned, placed and routed on one tile size.
On the smaller tile it needed four changes, each found from the run's
reports.

C17 stopped in detailed routing with 2,995 violations after ten passes,
2,845 of them M4 spacing at the west pins of all eight register files
(x = 99.4 and 114.1 um in column 0, and the same offsets in the others). The
SRAMs had been placed with an M5 track through the middle of their pin
column. The router then dropped its V4 on each pin, and the via's M4 landing
reached the register file's M4 supply pins, which start 48 nm into the
macro. On C15 the pin column's east edge had stood 6 nm west of a track and
every pin was reached on M4 from the track west of the macro. The floorplan
now finds that phase from the LEF's pins and the M5 track grid for every
SRAM.

C18 routed to 47 violations and its ECO to 41: M6 shorts and spacing at the
north tiles' pin edge beside the stops' pins (y = 180.44 um), and V6 and M6
at a few scan pins under the south tiles. The spine's M6 supply pairs repeat
every 5.4 um from the core's edge; the top pair ended 0.12 um below the north
tiles' edge, so no M6 track was left there for the wires that step from M7 or
M5 beside each pin. On C15 the gap had been 1.28 um. A try in C19 that moved
the tiles to another phase of the M6 tracks left the same 47. The grid now
sets the M6 pairs from both rows' pin edges, 3.228 um clear of each with this
tile, and a tile that leaves under 1 um stops the grid with a message. C20
routed with no violation.

C18 also grew by 3,467 cells over C15 (35,140 against 31,673). At the tree,
repair started at -336 ps on the enable of ``u_reset.u_stop_copy_gate``,
inserted 3,767 buffers and resized 29,582 cells. The gate compares the eight
per-stop copies of the fabric reset with their source, and the placer had
put each copy next to its stop, up to 300 um from the gate; the ready and
tile copies did the same. Run C16 of the earlier attempt grew by 4,800 cells
in placement repair on the same enables. The specification places the reset
controller at the spine's centre with the link and the register block, and
the floorplan now fences it there. C20's placement repair inserted no buffer
and the tree's none.

C20 missed flat hold at FF by 5.06 ps at ``ring_in_credit``, where the flow
had +34.9 ps. Port budgets count from the mean clock arrival at the
cluster's registers. With the tiles as timing views that mean covers the
top's 8,335 flops (239.4 ps at FF); across the hierarchy it covers all 99,591
and lies at 265.3 ps. The C16 attempt missed flat hold at stop 0's ring ports
by 8 ps in the same way. The tile's views now give its mean flop arrival at
each corner, a session with FF alone measures the lead (25.8 ps), and the
cluster's ECO holds every output on ``clk`` to a minimum output delay that much
below the reference as well. C21 is C20 with that ECO.

============================== ========== ========= ========== ========== ==========
Figure                         C15        C18       C19        C20        C21
============================== ========== ========= ========== ========== ==========
Die (um)                       529.5 x    524.0 x   524.0 x    524.0 x    524.0 x
                               264.8      262.0     262.0      262.0      262.0
Die area (um2)                 140,198    137,296   137,296    137,296    137,296
Router violations at the end   0          41        47         0          0
Repair buffers, placement      0          0         0          0          0
Repair buffers, tree           0          3,767     0          0          0
Cells                          31,673     35,140    32,102     30,900     30,908
Cell area (um2)                5,847      6,076     5,763      5,674      5,674
Setup at SS (flow)             +17.1      +47.2     +11.8      +29.2      +29.2
Hold at FF (flow)              +5.1       +5.0      not run    +5.2       +5.2
Flat setup at SS (check)       +4.1       --        --         +20.2      +21.4
Flat hold at FF (check)        +1.5       --        --         -5.06      +5.25
============================== ========== ========= ========== ========== ==========

C19's figures are those after routing (its ECO was stopped), and C17 ran
only to detailed routing. Channels are 9.936 um, under 10 um.

4 Port buffers and the flat reference at SS
===========================================

Sign-off's port check failed ``scan_out[2]`` and ``[3]`` of T8 (a run of the
layout checks alone): the restitch had joined each port straight to the new
last flop's output, which also feeds that flop's logic. Each restitched chain
now ends in a buffer of its own (run T10; 67.84% utilization, hold cells
2.16%, setup +4.5 ps in the flow, on the port path of ``cfg_wdata[9]``
through two hold buffers, where T9 had +13.8 ps).

On T10 the cluster (C22) kept only +3.1 ps of flat setup at SS, at
``ring_in_flit[64]`` into stop 0. At SS the mean over every flop lies 33.8 ps
after the top's own, which delays the inputs' budget as flat timing sees it,
as the FF lead did for the outputs' hold. The ECO now measures the lead at SS
and at FF, each in a session of its own, and adds maximum input delays later
by the SS lead beside the outputs' minimum delays (run C23).

============================== ========== ========== ==========
Figure                         C21        C22        C23
============================== ========== ========== ==========
Tile                           T9         T10        T10
Cells                          30,908     30,909     30,908
Hold cells, share of area      1.54%      1.13%      1.13%
Setup at SS (flow)             +29.2      +23.8      +23.8
Hold at FF (flow)              +5.2       +6.6       +6.7
Flat setup at SS (check)       +21.4      +3.1       +13.8
Flat hold at FF (check)        +5.25      +4.5       +4.5
============================== ========== ========== ==========

5 Unchecked
===========

The M5 phase rule rests on two register-file phases seen clean (C15's 30 and
42 nm) and one seen to fail (C17's 0 nm); other phases were not tried. The
lead of the flat reference is measured at FF only, where output hold binds;
input setup against it is left to the flat timing check, which passes at SS
with +21.4 ps. A tile too tall for the die (a copy of the view at 110.16 um)
stopped the floorplan with "the spine (41.688 um) leaves -44.472 um between
the SRAM rows"; no other misfit was tried.
