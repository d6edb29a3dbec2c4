=======================
 First layouts of the tile
=======================

Run T3 placed the tile at 62.5% utilization with setup met by 62.8 ps at SS
(ideal clocks, scan flops, clock gates, 5% derates and 27 ps uncertainty in).
The ten worst endpoints were the link read-data output flops and the tile
registers' read multiplexer, none in the pipeline or the combining buffer.

Run T4 took the tile through clock tree, routing, fill and GDS. Its first
pass ended at 70.4% utilization, because the tree, repair and hold buffers
grew the cell area by 17% over the scan netlist, against the 12% that the
floorplan had assumed. The floorplan's growth factor was set to the measured
1.17, and the next pass ended at 67.7% (68.0% by the project's check).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS SS
     - WNS FF
     - Hold FF
     - Hold buffers
   * - placement
     - 25,859
     - 60.3%
     - +46.3
     - --
     - --
     - --
   * - clock tree
     - 31,204
     - 67.0%
     - +6.7
     - +99.3
     - +6.0
     - 5.53%
   * - global route
     - 31,891
     - 67.7%
     - +3.1
     - +98.0
     - +6.0
     - 6.37%
   * - routed, extracted
     - 31,891
     - 67.7%
     - +7.8
     - +99.6
     - +4.7
     - 6.37%

Global routing cleared its first 1,114 over-capacity tracks in rerouting and
detailed routing ended with no violation. Insertion was 195 ps at SS with
20 ps of skew. Of the 4,430 hold buffers, 3,981 sit on scan connections
between flops under different clock gates, so the hold-buffer area (6.37%
against 7%) has little margin. Stitching each chain in clock-gate order is the
planned fix. These layouts predate the change to ten contexts.
