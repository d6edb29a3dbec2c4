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
