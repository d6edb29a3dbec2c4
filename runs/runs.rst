==============================
 Nisswa-GPC cluster: run table
==============================

Each row is one run of the flow that decided something. Slack is in ps at
SS (setup) and FF (hold) unless marked; area is standard-cell area in um2.
The commit is the one whose sources the run read; "work tree" marks a run on
sources that were committed later in the stated commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
     - Record
   * - T1
     - e3c71dd (work tree)
     - tile, 8 contexts
     - synthesis
     - +5.5 (estimate)
     - 0
     - --
     - --
     - --
     - 23,615
     - 4,533
     - :doc:`sizing`
   * - T2
     - e3c71dd (work tree)
     - tile, 10 contexts
     - synthesis
     - +2 (estimate)
     - 0
     - --
     - --
     - --
     - 25,475
     - 4,947
     - :doc:`sizing`
   * - T3
     - e3c71dd (work tree)
     - tile, 8 contexts
     - placement
     - +62.8
     - 0
     - not timed
     - --
     - --
     - 25,941
     - 5,492
     - :doc:`tile_first_layout`
   * - C1
     - 85f5c85 (work tree)
     - cluster, interim tile views
     - placement
     - +65.7
     - 0
     - -14.4 (ideal clocks)
     - 8,091 (trial global route)
     - --
     - 29,416
     - 4,731
     - :doc:`cluster_first_placement`
   * - T4
     - c661b6b (work tree)
     - tile, 8 contexts
     - routed, filled, GDS
     - +7.8
     - 0
     - +4.7
     - 0
     - 0
     - 31,891
     - 6,159
     - :doc:`tile_first_layout`
   * - T5
     - 1e87537 (clean checkout)
     - tile, 10 contexts
     - routed, filled, GDS
     - +3.8
     - 0
     - +4.5
     - 0
     - 0
     - 35,001
     - 6,762
     - :doc:`tile_first_layout`
   * - C2
     - 2bcc88f
     - cluster, top scan
     - placement
     - -9.7
     - -36.2
     - -1.5 (ideal clocks)
     - --
     - --
     - 35,006
     - 5,861
     - :doc:`cluster_first_route`
   * - C3
     - eb56e63
     - cluster, regions kept
     - clock tree, global route
     - -11.0
     - --
     - +6.0
     - 17,778
     - --
     - --
     - --
     - :doc:`cluster_first_route`
   * - C4
     - 9d1e1ce
     - cluster, centre moved
     - clock tree, global route
     - +15.2
     - 0
     - +6.0
     - 32
     - --
     - 31,961
     - 5,804
     - :doc:`cluster_first_route`
   * - C5
     - b0c149a
     - cluster, new tile views
     - clock tree, detailed route stopped
     - -154.3
     - -3,435
     - +7.0
     - 32
     - 27,925 (iteration 12)
     - 35,596
     - 6,305
     - :doc:`cluster_first_route`
   * - C6
     - 2367c4b
     - cluster, nets split by column
     - clock tree
     - +30.1
     - 0
     - +7.2
     - 32
     - --
     - 33,370
     - 5,865
     - :doc:`cluster_first_route`
   * - C7
     - 41017c7 (flow of 052fe0d and later)
     - cluster, register-port fix, one tie per SRAM
     - detailed route (does not close)
     - +28.2 (after tree)
     - 0
     - +7.6 (after tree)
     - 32
     - 3,444
     - 33,755
     - 5,898
     - :doc:`cluster_first_route`
   * - C8
     - 1a6fcf1 (work tree)
     - cluster, SRAM rows at one offset in every column
     - detailed route (does not close)
     - --
     - --
     - --
     - 37
     - 835
     - --
     - --
     - :doc:`cluster_first_route`
   * - C9
     - 1a6fcf1 (work tree)
     - cluster, SRAM rows 1.08 um from the tiles
     - routed, extracted
     - +39.8
     - 0
     - -1.2
     - 54
     - 30
     - 35,144
     - 6,016
     - :doc:`cluster_first_route`
   * - C10
     - 6a13a95
     - cluster, nested vias removed, pins clear of wide straps, ECO
     - ECO on the routed layout
     - +1.3
     - 0
     - +0.5
     - 35
     - 0
     - 34,633
     - 5,957
     - :doc:`cluster_first_route`
   * - C11
     - 2ae801b
     - cluster, full sign-off
     - SIGNOFF FAIL (crossings, port buffers, drop)
     - +51.5 (sign-off)
     - 0
     - +1.4 (sign-off)
     - 35
     - 0 (deck)
     - 34,633
     - 5,958
     - :doc:`cluster_signoff`
   * - C12
     - 2ae801b (work tree)
     - cluster, late clock leaves moved up the tree
     - clock tree (not kept)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`cluster_signoff`
   * - C13
     - 97de02a
     - cluster, ICGx4 gates, SRAM clock drivers spread
     - ECO on the routed layout
     - +15.4
     - 0
     - +2.3
     - 11
     - 0
     - 31,299
     - 5,739
     - :doc:`cluster_signoff`
   * - S2
     - 97de02a
     - cluster C13, full sign-off
     - stopped after slack failed (hold in shift at FF)
     - --
     - --
     - -2.9 (shift, FF, sign-off)
     - --
     - --
     - --
     - --
     - :doc:`cluster_signoff`
   * - C14
     - 8504142
     - cluster, ECO in both modes with a 5 ps hold margin
     - ECO on the routed layout
     - +15.4
     - 0
     - +5.1
     - 11
     - 0
     - 31,408
     - 5,749
     - :doc:`cluster_signoff`
   * - S3
     - 8504142
     - cluster C14, full sign-off
     - SIGNOFF PASS
     - +22.8
     - 0
     - +3.4
     - 11
     - 0 (deck)
     - --
     - 5,751
     - runs/signoff/cluster_S3.txt
   * - S1
     - 19904b3
     - tile, full sign-off
     - SIGNOFF PASS
     - +9.2
     - 0
     - +3.5
     - --
     - 0 (deck)
     - --
     - 6,762
     - runs/signoff/tile_S1.txt
   * - T6
     - 30d8596
     - tile, root clock gate
     - routed, ECO, GDS, views
     - +6.2
     - 0
     - +3.2
     - 0
     - 0
     - 35,713
     - 6,841
     - :doc:`tile_clock_gate`
   * - C15
     - 30d8596
     - cluster on T6
     - ECO on the routed layout
     - +17.1
     - 0
     - +5.1
     - --
     - 0
     - 31,673
     - 5,847
     - :doc:`tile_clock_gate`
   * - T7
     - 30d8596 (work tree)
     - tile, one double row taller
     - routed, ECO, GDS, views
     - +12.5
     - 0
     - +4.8
     - 0
     - 0
     - 35,405
     - 6,804
     - :doc:`tile_clock_gate`
   * - C16
     - 30d8596 (work tree)
     - cluster on T7, register files on their M5 phase
     - ECO on the routed layout (not kept)
     - +2.1
     - 0
     - +5.2 (flat -8.0)
     - --
     - 0
     - 36,252
     - 6,089
     - :doc:`tile_clock_gate`
   * - S4
     - 317cefc
     - tile T6, full sign-off
     - SIGNOFF PASS
     - +4.5
     - 0
     - +2.6
     - --
     - 0 (deck)
     - --
     - 6,841
     - :doc:`tile_clock_gate`
   * - S5
     - 6dd9ca0
     - cluster C15, full sign-off
     - SIGNOFF FAIL on levels alone: the tile's GDS was streamed again after S4
     - +28.5
     - 0
     - +4.4
     - --
     - 0 (deck)
     - --
     - 5,849
     - :doc:`tile_clock_gate`
   * - S6
     - 6dd9ca0
     - tile T6, full sign-off
     - SIGNOFF PASS
     - +4.5
     - 0
     - +2.6
     - --
     - 0 (deck)
     - --
     - 6,841
     - runs/signoff/tile_S6.txt
   * - S7
     - 6dd9ca0
     - cluster C15, full sign-off
     - SIGNOFF PASS
     - +28.5
     - 0
     - +4.4
     - --
     - 0 (deck)
     - --
     - 5,849
     - runs/signoff/cluster_S7.txt
   * - F1
     - 15e9849
     - tile RTL, 10 contexts
     - formal proof of the clock requests, PASS
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`clock_request_proof`
   * - T8
     - a1bccc1
     - tile, restitched chains, T6 outline
     - GDS
     - +9.9
     - 0
     - +4.5
     - --
     - 0
     - 31,165
     - 6,512
     - :doc:`tile_outline`
   * - T9
     - c63234c
     - tile, outline from growth 1.133
     - GDS
     - +13.8
     - 0
     - +6.6
     - --
     - 0
     - 31,348
     - 6,514
     - :doc:`tile_outline`
   * - C17
     - work tree before 5f09587
     - cluster on T9, M5 track through SRAM pins
     - detailed route, stopped
     - --
     - --
     - --
     - --
     - 2,995
     - --
     - --
     - :doc:`tile_outline`
   * - C18
     - work tree before 5f09587
     - cluster, SRAM pins 6 nm west of a track
     - GDS
     - +47.2
     - 0
     - +5.0
     - --
     - 41
     - 35,140
     - 6,076
     - :doc:`tile_outline`
   * - C19
     - work tree before 5f09587
     - cluster, tiles at another M6 phase, reset region
     - ECO, stopped
     - +11.8 (route)
     - 0
     - -38.6 (route)
     - --
     - 47
     - 32,102
     - 5,763
     - :doc:`tile_outline`
   * - C20
     - 5f09587
     - cluster, M6 pairs clear of the tile edges
     - GDS
     - +29.2
     - 0
     - +5.2
     - --
     - 0
     - 30,900
     - 5,674
     - :doc:`tile_outline`
   * - C21
     - 492689f
     - cluster C20, outputs held to the flat reference
     - GDS
     - +29.2
     - 0
     - +5.2 (flat +5.25)
     - --
     - 0
     - 30,908
     - 5,674
     - :doc:`tile_outline`
   * - CI1
     - this change, before its fixes
     - both, ``make ci`` from a clean clone
     - FAIL, synthesis did not start
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`ci_time`
   * - CI2
     - with the ``FLOW_HOME`` fix
     - both, ``make ci`` from a clean clone
     - FAIL, cluster sign-off found no SRAM Liberty copy
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`ci_time`
   * - CI3
     - 053ce24
     - both, ``make ci`` from a clean clone
     - PASS, every CI part, 45.3 min
     - +11.9 tile, +36.5 cluster
     - --
     - +6.0 tile, +4.8 cluster
     - --
     - --
     - --
     - --
     - :doc:`ci_time`
   * - CI4
     - 4cf2746
     - both, the CI service's run once landed
     - PASS, 27.7 min
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`ci_time`
   * - T10
     - 452fbd0
     - tile, scan_out buffered after the restitch
     - GDS
     - +4.5
     - 0
     - +6.6
     - --
     - 0
     - 31,286
     - 6,502
     - :doc:`tile_outline`
   * - C22
     - 492689f (on T10)
     - cluster on T10, outputs held to the flat reference
     - GDS
     - +23.8 (flat +3.1)
     - 0
     - +6.6 (flat +4.5)
     - --
     - 0
     - 30,909
     - 5,737
     - :doc:`tile_outline`
   * - C23
     - d97a6cf
     - cluster, inputs held to the flat reference too
     - GDS
     - +23.8 (flat +13.8)
     - 0
     - +6.7 (flat +4.5)
     - --
     - 0
     - 30,908
     - 5,737
     - :doc:`tile_outline`
   * - S8
     - 7cad647
     - tile T10, full sign-off
     - SIGNOFF PASS
     - +3.3
     - 0
     - +5.0
     - --
     - 0 (deck)
     - --
     - 6,502
     - runs/signoff/tile_S8.txt
   * - S9
     - cb9e322
     - cluster C23, full sign-off
     - SIGNOFF FAIL (drc: M6.W.5, 12 markers)
     - +29.7
     - 0
     - +6.0
     - --
     - 12
     - --
     - 5,739
     - runs/signoff/cluster_S9.txt
   * - C24
     - 08988b5
     - cluster C23 with supply slivers removed in the final stage
     - GDS
     - +23.8
     - 0
     - +6.7
     - --
     - 0
     - 30,908
     - 5,737
     - :doc:`peak_signoff`
   * - S10
     - 08988b5
     - cluster C24, full sign-off
     - SIGNOFF PASS
     - +29.7
     - 0
     - +6.0
     - --
     - 0 (deck)
     - --
     - 5,739
     - runs/signoff/cluster_S10.txt
   * - D1
     - 71d4bc1
     - tile T10 and cluster C24, DRC draws with seeds
     - PASS on every draw
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - :doc:`drc_coverage`
   * - S11
     - 71d4bc1
     - cluster C24, sign-off with the release bars
     - SIGNOFF PASS
     - +29.7
     - 0
     - +6.0
     - --
     - 0 (deck)
     - --
     - 5,739
     - runs/signoff/cluster_S11_release.txt
   * - S12
     - 8af02c4
     - tile T10, sign-off with the release bars
     - SIGNOFF PASS
     - +3.3
     - 0
     - +5.0
     - --
     - 0 (deck)
     - --
     - 6,502
     - runs/signoff/tile_S12_release.txt
   * - T11
     - 4cf2746, clean checkout
     - tile, rebuilt by ``make signoff``
     - GDS, equal to T10
     - +4.5
     - 0
     - +6.6
     - --
     - 0
     - 31,286
     - 6,502
     - :doc:`release_1.0`
   * - C25
     - 4cf2746, clean checkout
     - cluster on T11, rebuilt by ``make signoff``
     - GDS, equal to C24
     - +23.8
     - 0
     - +6.7
     - --
     - 0
     - 30,908
     - 5,737
     - :doc:`release_1.0`
   * - S13
     - 4cf2746, clean checkout
     - tile T11, full sign-off in ``make signoff``
     - SIGNOFF PASS
     - +3.3
     - 0
     - +5.0
     - --
     - 0 (deck)
     - --
     - 6,502
     - runs/signoff/tile_S13.txt
   * - S14
     - 4cf2746, clean checkout
     - cluster C25, full sign-off and project checks in ``make signoff``
     - SIGNOFF PASS, every check passed
     - +29.7
     - 0
     - +6.0
     - --
     - 0 (deck)
     - --
     - 5,739
     - runs/signoff/cluster_S14.txt
   * - S15
     - 4cf2746, clean checkout
     - tile T11, sign-off with the release bars
     - SIGNOFF PASS
     - +3.3
     - 0
     - +5.0
     - --
     - 0 (deck)
     - --
     - 6,502
     - runs/signoff/tile_S15_release.txt
   * - S16
     - 4cf2746, clean checkout
     - cluster C25, sign-off with the release bars
     - SIGNOFF PASS
     - +29.7
     - 0
     - +6.0
     - --
     - 0 (deck)
     - --
     - 5,739
     - runs/signoff/cluster_S16_release.txt
   * - D2
     - 4cf2746
     - cluster C24, DRC draws with seeds 1 to 4
     - PASS on every draw, 665 of 1,431 windows with S10's
     - --
     - --
     - --
     - --
     - 0
     - --
     - --
     - :doc:`drc_coverage`
   * - M1
     - 80d0bc7
     - tile, bench and mutants with the clock-gate bench
     - SIGNOFF PARTIAL, bench and mutants pass, 29 of 30 and 20 of 20 caught
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`mutant_tests`
   * - M2
     - 80d0bc7
     - cluster, bench and mutants with the clock-gate bench
     - SIGNOFF PARTIAL, bench and mutants pass, 30 of 30 and 20 of 20 caught
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`mutant_tests`
   * - M3
     - 80d0bc7
     - tile, gate-level bench and coverage
     - SIGNOFF PARTIAL, gatesim and coverage pass
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`mutant_tests`
   * - M4
     - 80d0bc7
     - cluster, gate-level bench and coverage
     - SIGNOFF PARTIAL, gatesim and coverage pass
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`mutant_tests`
   * - S17
     - 2a2ec8d
     - tile T10, full sign-off with the clock-gate bench
     - SIGNOFF PASS, mutants 29 of 30 and 20 of 20
     - +3.3
     - 0
     - +5.0
     - --
     - 0 (deck)
     - --
     - 6,502
     - runs/signoff/tile_S17.txt
   * - S18
     - 2a2ec8d
     - cluster C24, full sign-off with the clock-gate bench
     - SIGNOFF PASS, mutants 30 of 30 and 20 of 20
     - +29.7
     - 0
     - +6.0
     - --
     - 0 (deck)
     - --
     - 5,739
     - runs/signoff/cluster_S18.txt
   * - P1
     - 8b8964c
     - tile RTL, proof that the ready queue never fills
     - PASS, k-induction at depth 2 (17 s); self-test traces in both tasks
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`mutant_tests`
   * - K1
     - dadd694
     - T10 and C24, clock-tree slew figures (12 checks)
     - figures only: tile 45.6 ps, cluster 81.3 ps at SS
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`clock_slew`
   * - E1
     - 32195c9 (work tree)
     - tile ECO on T10, nets shared by name
     - routed, 0 DRC; not equivalent to the patched RTL (``cfg_rdata``,
       ``held_peak_live``)
     - +5.8 (flow)
     - 0
     - +8.2 (flow)
     - --
     - 0
     - 31,398
     - 6,518
     - :doc:`eco_held_peak`
   * - E2
     - e1db8ee (work tree)
     - tile ECO on T10, nets shared by proved function
     - routed, 0 DRC, equivalent; clock-pin slew 65.4 ps at TT (limit 60)
     - +6.1 (flow)
     - 0
     - +8.2 (flow)
     - --
     - 0
     - 31,413
     - 6,519
     - :doc:`eco_held_peak`
   * - E3
     - 1661bbd
     - tile ECO on T10, new gates ICGx4DC
     - routed, 0 DRC, equivalent; clock-pin slew 26.1 ps at TT
     - +5.6
     - 0
     - +8.0
     - --
     - 0
     - 31,386
     - 6,517
     - :doc:`eco_held_peak`
   * - S19
     - 1661bbd
     - tile ECO E3, full sign-off of gpc_tile_held_peak with --record
     - SIGNOFF PASS; frozen placement and abstract kept; 227 added, 127
       removed, 0 moved; 662 nets rerouted
     - +5.6
     - 0
     - +8.0
     - --
     - 0 (deck)
     - --
     - 6,518
     - runs/signoff/tile_S19_eco.txt
   * - K2
     - 1661bbd
     - ECO tile E3 in the release's cluster, project checks (``make eco-checks``)
     - 48 checks pass, 12 clock-slew figures; flat setup +6.9 at SS, flat
       hold +4.5 at FF
     - +6.9 (flat)
     - 0
     - +4.5 (flat)
     - --
     - --
     - --
     - --
     - runs/signoff/checks_K2_eco.txt
   * - S20
     - 4cee783
     - cluster C24 with ECO tiles E3, full sign-off of gpc_cluster_held_peak
     - SIGNOFF FAIL: frozen refused a start equal to the final DEF, goals
       without frozen figures; every other check passed
     - +29.7
     - 0
     - +6.0
     - --
     - 0 (deck)
     - --
     - 5,739
     - runs/signoff/cluster_S20_eco.txt
   * - M7
     - 4cee783
     - ECO tile, sign-off mutants with a second draw (--seed 2)
     - PASS, 7 survivors in the release's logic, none in the new logic
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - runs/signoff/tile_M7_mutants_seed2.txt
   * - S21
     - 8af2248
     - cluster C24 written again over the ECO tile's abstract, ECO tiles E3,
       full sign-off of gpc_cluster_held_peak with --record
     - SIGNOFF PASS; frozen: 0 cells added, moved or removed, 0 nets
       rerouted; mutants 29 of 30 and 19 of 20 by the design's bench
     - +29.7
     - 0
     - +6.0
     - --
     - 0 (deck)
     - --
     - 5,739
     - runs/signoff/cluster_S21_eco.txt
   * - D3
     - 8af2248
     - ECO tile E3, DRC draws with seeds 1 to 9 beside S19's
     - all clean; 108 of 117 windows, 16 of the 18 with new cells
     - --
     - --
     - --
     - --
     - 0 (deck)
     - --
     - --
     - :doc:`drc_coverage`
   * - P2
     - 1a47242
     - patched tile registers (release 1.1), proof of the held-peak rule
     - PASS, k-induction at depth 3 (2-4 s); self-test traces on both wrong
       versions, five cases reached
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`eco_held_peak`
   * - F2
     - cc9913b (work tree)
     - combining buffer RTL beside a copy with
       ``match_combinable`` held at 1 in ``update_hit``
     - formal proof, PASS at depth 1 in 247 s; self-test trace at step 2
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`mutant_tests`
   * - F3
     - cc9913b (work tree)
     - ECO tile RTL, ``~rx_ready`` held at 0 in the
       receive port's clock request
     - clock request proof, PASS in 48 s; without the change, PASS in 46 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`mutant_tests`
   * - F4
     - cc9913b (work tree)
     - ECO tile RTL, 10 contexts
     - ready queue proof run by hand, PASS in 11 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`mutant_tests`
   * - M8
     - cc9913b (work tree)
     - ECO tile, sign-off mutants with the second
       draw (--seed 2) on the new bench
     - PASS, 27 of 30 and 18 of 20 caught; 5 survivors, 4 of them answered
       by proofs F2 to F4
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - runs/signoff/tile_M8_mutants_seed2.txt
   * - E4
     - 8407ec8
     - tile ECO on T10 as E3, the ECO's own cells sized until every path
       through them has 20 ps
     - routed, 0 DRC; four cells sized; ``cfg_rdata[0]`` +6.9 to +27.8
     - +6.4
     - 0
     - +8.0
     - --
     - 0
     - 31,386
     - 6,518
     - :doc:`eco_held_peak`
   * - S22
     - f593be3
     - tile ECO E4, full sign-off of gpc_tile_held_peak with the ten planted
       faults
     - SIGNOFF PASS; 227 added, 127 removed, 0 moved, 662 nets rerouted;
       faults 10 of 10 caught; mutants 90% and 95% by the design's bench
     - +6.4
     - 0
     - +8.0
     - --
     - 0 (deck)
     - --
     - 6,518
     - runs/signoff/tile_S22_eco.txt
   * - K3
     - f593be3
     - ECO tile E4 in the release's cluster, project checks (``make eco-checks``)
     - 48 checks pass, 12 clock-slew figures; flat setup +13.9 at SS, flat
       hold +4.5 at FF
     - +13.9 (flat)
     - 0
     - +4.5 (flat)
     - --
     - --
     - --
     - --
     - runs/signoff/checks_K3_eco.txt
   * - D4
     - f593be3
     - ECO tile E4, DRC draws with seeds 7, 8 and 10 to 14 beside S22's
     - all clean; 102 windows on E4, 110 of 117 with D3's unchanged
       windows; every window that the ECO changed
     - --
     - --
     - --
     - --
     - 0 (deck)
     - --
     - --
     - :doc:`drc_coverage`
   * - T12
     - d511a1a, clean checkout
     - tile, rebuilt by ``make signoff``
     - GDS, equal to T10
     - +4.5
     - 0
     - +6.6
     - --
     - 0
     - 31,286
     - 6,502
     - :doc:`release_1.1`
   * - C26
     - d511a1a, clean checkout
     - cluster on T12, rebuilt by ``make signoff``
     - GDS, equal to C24
     - +23.8
     - 0
     - +6.7
     - --
     - 0
     - 30,908
     - 5,737
     - :doc:`release_1.1`
   * - E5
     - d511a1a, clean checkout
     - tile ECO on T12, rebuilt by ``make signoff``
     - GDS, equal to E4; ECO cluster equal to the work build's
     - +6.4
     - 0
     - +8.0
     - --
     - 0
     - 31,386
     - 6,518
     - :doc:`release_1.1`
   * - S23
     - d511a1a, clean checkout
     - tile T12, full sign-off in ``make signoff``
     - SIGNOFF PASS
     - +3.3
     - 0
     - +5.0
     - --
     - 0 (deck)
     - --
     - 6,502
     - runs/signoff/tile_S23_release_1.1.txt
   * - S24
     - d511a1a, clean checkout
     - cluster C26, full sign-off in ``make signoff``
     - SIGNOFF PASS
     - +29.7
     - 0
     - +6.0
     - --
     - 0 (deck)
     - --
     - 5,739
     - runs/signoff/cluster_S24_release_1.1.txt
   * - S25
     - d511a1a, clean checkout
     - tile ECO E5, full sign-off of gpc_tile_held_peak in ``make signoff``
     - SIGNOFF PASS; faults 10 of 10 caught; mutants 27 of 30 and 19 of 20
       by the design's bench, 29 and 20 with the clock-gate bench
     - +6.4
     - 0
     - +8.0
     - --
     - 0 (deck)
     - --
     - 6,518
     - runs/signoff/tile_S25_eco_release_1.1.txt
   * - S26
     - d511a1a, clean checkout
     - cluster C26 with ECO tiles E5, full sign-off of gpc_cluster_held_peak
       in ``make signoff``
     - SIGNOFF PASS; frozen: 0 cells added, moved or removed, 0 nets
       rerouted; mutants 29 of 30 and 19 of 20 by the design's bench
     - +29.7
     - 0
     - +6.0
     - --
     - 0 (deck)
     - --
     - 5,739
     - runs/signoff/cluster_S26_eco_release_1.1.txt
   * - K4
     - d511a1a, clean checkout
     - project checks on T12 and C26 in ``make signoff``
     - 48 checks pass with release 1.0's figures, 12 clock-slew figures
     - +13.8 (flat)
     - 0
     - +4.5 (flat)
     - --
     - --
     - --
     - --
     - runs/signoff/checks_K4_release_1.1.txt
   * - S27
     - d511a1a, clean checkout
     - cluster C26 with ECO tiles E5, ``signoff run --release`` of
       gpc_cluster_held_peak
     - SIGNOFF PASS with the release bars; record 25 of 25
     - +29.7
     - 0
     - +6.0
     - --
     - 0 (deck)
     - --
     - 5,739
     - runs/signoff/cluster_S27_eco_release.txt
   * - K5
     - d511a1a, clean checkout
     - project checks on the ECO tile E5 in C26, in ``make signoff``
     - 48 checks pass with K3's figures, 12 clock-slew figures
     - +13.9 (flat)
     - 0
     - +4.5 (flat)
     - --
     - --
     - --
     - --
     - runs/signoff/checks_K5_eco_release_1.1.txt
   * - S28
     - d511a1a, clean checkout
     - tile ECO E5, ``signoff run --release`` of gpc_tile_held_peak
     - SIGNOFF PASS with the release bars; faults 10 of 10; record 24 of 24
     - +6.4
     - 0
     - +8.0
     - --
     - 0 (deck)
     - --
     - 6,518
     - runs/signoff/tile_S28_eco_release.txt
   * - GP1
     - a2d7f40 (work tree)
     - grade tile, trial at 0.833 ns, 606 ps on every port
     - placement
     - +48.2 (ideal clocks)
     - 0
     - --
     - --
     - --
     - 28,345
     - 6,037
     - :doc:`grade_1200`
   * - GT1
     - 22b5820
     - grade tile, inputs 250 ps and outputs 227 ps in the tile
     - GDS
     - +13.3 (+64.5 placed)
     - 0
     - +7.1
     - 0
     - 0
     - 31,190
     - 6,524
     - :doc:`grade_1200`
   * - GT2
     - 22b5820 (work tree)
     - grade tile, growth factor 1.129
     - GDS, equal to GT1 (same outline)
     - +13.3
     - 0
     - +7.1
     - 0
     - 0
     - 31,190
     - 6,524
     - :doc:`grade_1200`
   * - GT3
     - 526353a (work tree)
     - grade tile, core height to the nearest row pair (release 1.0's core)
     - GDS; utilization 68.54%, over the band
     - +12.3 (+52.3 placed)
     - 0
     - +7.2
     - 0
     - 0
     - 31,374
     - 6,570
     - :doc:`grade_1200`
   * - GT4
     - 886cddd
     - grade tile, width makes up the row pairs, factor 1.134
     - GDS, views; utilization 68.03%
     - +10.4 (+45.0 placed)
     - 0
     - +7.3
     - 0
     - 0
     - 31,632
     - 6,556
     - :doc:`grade_1200`
   * - GC1
     - 886cddd (work tree)
     - grade cluster over GT4's views
     - GDS
     - +14.0
     - 0
     - +6.5
     - 0
     - 0
     - 30,840
     - 5,675
     - :doc:`grade_1200`
   * - GS1
     - 886cddd (work tree)
     - grade tile GT4, full sign-off of gpc_tile_1200 before the grade's
       bench patch
     - stopped after slack; power and drop named a run that the bench
       does not have (fixed in the configurations)
     - +17.4
     - 0
     - +6.7
     - --
     - --
     - --
     - 6,556
     - :doc:`grade_1200`
   * - GC2
     - 3dd9c7d (work tree)
     - grade cluster again, after its bump table's name became a setting
     - GDS, views; same figures as GC1
     - +14.0
     - 0
     - +6.5
     - 0
     - 0
     - 30,840
     - 5,675
     - :doc:`grade_1200`
   * - GS2
     - 784c1e8 (work tree)
     - grade tile GT4, full sign-off of gpc_tile_1200
     - SIGNOFF FAIL: faults 5 of 10 (four runs stopped on a full disk, and
       the live peak kept in reset passed the bench); record (no row yet)
     - +17.4
     - 0
     - +6.7
     - --
     - 0 (deck)
     - --
     - 6,556
     - runs/signoff/tile_GS2_grade.txt
   * - GS3
     - 3dd9c7d
     - grade cluster GC2, full sign-off of gpc_cluster_1200
     - SIGNOFF FAIL: levels (GS2's tile report), record (no row yet); every
       other check passes, 193.62 mW
     - +22.2
     - 0
     - +6.1
     - --
     - 0 (deck)
     - --
     - 5,676
     - runs/signoff/cluster_GS3_grade.txt
   * - GS4
     - b9cf8af
     - grade tile GT4, ``signoff run --record`` of gpc_tile_1200
     - SIGNOFF PASS; faults 10 of 10; record written
     - +17.4
     - 0
     - +6.7
     - --
     - 0 (deck)
     - --
     - 6,556
     - runs/signoff/tile_GS4_grade.txt
   * - GS5
     - b3a3134 (work tree)
     - grade cluster GC2 with the tile of GS4, ``signoff run --record`` of
       gpc_cluster_1200
     - SIGNOFF PASS; levels pass; record written; 193.62 mW
     - +22.2
     - 0
     - +6.1
     - --
     - 0 (deck)
     - --
     - 5,676
     - runs/signoff/cluster_GS5_grade.txt
   * - K6
     - b3a3134
     - project checks on GT4 and GC2, ``make g1200-checks``
     - 49 checks pass, 12 clock-slew figures
     - +14.0 (flat)
     - 0
     - +6.5 (flat)
     - --
     - --
     - --
     - --
     - runs/signoff/checks_K6_grade.txt
   * - CI7
     - 843743e, clean clone
     - CI with the grade's parts, ``.ci/run`` with an empty build folder
     - PASS, 48 parts, 2,212 s; released layouts equal
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`ci_time`
   * - GP2
     - 6f101a3 (placement script with a 60 ps setup margin, not committed)
     - grade tile, placement trial on GT4's scan netlist and outline
     - placement
     - +75.1 (ideal clocks)
     - 0
     - --
     - --
     - --
     - 28,487
     - 6,041
     - :doc:`grade_1200`
   * - GS6
     - 6f101a3
     - grade tile GT4 in the work build, ``signoff run --release`` of
       gpc_tile_1200 (a trial, not release 1.2's clean build)
     - SIGNOFF PASS with the release bars; faults 10 of 10; record 24 of 24
     - +17.4
     - 0
     - +6.7
     - --
     - 0 (deck)
     - --
     - 6,556
     - runs/signoff/tile_GS6_grade_release_trial.txt
   * - C27
     - 3dc7dca
     - cluster top with ordered link replays over release 1.1's ECO tile (E4), ECO tile views at every stage
     - final; project checks fail on skew (169 / 156 / 148 ps), sign-off slack on port hold (-4.6 ps at FF)
     - +30.0
     - 0
     - +5.3
     - not read
     - 0
     - 31,112
     - 5,725
     - runs/link_replay.rst
   * - C28
     - 8c0bde9
     - C27's sources, layout stages reading release 1.0's tile views
     - final
     - +37.4
     - 0
     - +6.3
     - 36 tracks
     - 0
     - 31,819
     - 5,794
     - runs/link_replay.rst
   * - S29
     - 8c0bde9
     - C28, ``signoff run`` of gpc_cluster_link_replay
     - SIGNOFF FAIL on levels (no run of the ECO tile in the build) and record (no row yet); 29 checks pass
     - +42.0
     - 0
     - +3.8
     - --
     - 0 (deck)
     - --
     - 5,796
     - runs/signoff/cluster_S29_link_replay.txt
   * - S30
     - 8c0bde9
     - T10, gpc_tile and the other configurations, started by a dry run of ``make signoff`` beside S29 by mistake
     - gpc_tile SIGNOFF PASS; the others stopped or failed on files not built
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`link_replay`
   * - K7
     - 8c0bde9
     - project checks on C28 with E4, ``make replay-checks``
     - every check passes, 12 clock-slew figures
     - +13.9 (flat)
     - 0
     - +7.3 (flat)
     - --
     - --
     - --
     - --
     - runs/signoff/checks_K7_link_replay.txt
   * - S31
     - a7990ab
     - release 1.1's ECO tile E4 rebuilt in the work build, ``signoff run`` of gpc_tile_held_peak
     - SIGNOFF PASS, faults 10 of 10, record 24 of 24, 8.02 mW
     - +6.4
     - 0
     - +8.0
     - --
     - 0 (deck)
     - --
     - 6,518
     - runs/signoff/tile_S31_held_peak.txt
   * - S32
     - 877494c (bench patch of 2b85c66)
     - C28 with E4 after S31, ``signoff run --record`` of gpc_cluster_link_replay
     - SIGNOFF PASS, 31 checks, faults 3 of 3, record written; 171.54 mW
     - +42.0
     - 0
     - +3.8
     - --
     - 0 (deck)
     - --
     - 5,796
     - runs/signoff/cluster_S32_link_replay.txt
   * - CI9
     - 136a9a6, clean clone
     - CI with the replay top's parts, ``.ci/run`` with an empty build folder
     - PASS, 55 parts, 1,885 s
     - --
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`ci_time`
