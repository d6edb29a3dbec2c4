=================================
 Sizing parameter at first synthesis
=================================

The tile was synthesized at 909 ps at SS with three thresholds (runs T1 and
T2 of the run table) to set ``NUM_CONTEXTS``, which the specification allows
from 2 to 10 and which the plan expected to give a tile of about 36,000 cells.

.. list-table::
   :header-rows: 1

   * - Contexts
     - Cells
     - Registers
     - Area (um2)
     - Gated flops
   * - 8
     - 23,615
     - 10,354
     - 4,533
     - 97.8%
   * - 10
     - 25,475
     - 11,392
     - 4,947
     - 98.0%

Each context adds about 930 cells (15 x 32 register flops, their gates and
the read multiplexer inputs). No value in the allowed range reaches 36,000,
so ``NUM_CONTEXTS`` is set to 10, the value nearest the plan, and the
specification's planned tile size is corrected to about 25,500 cells. The
cluster top's own logic synthesized to 19,861 cells against the plan's
28,000, and that estimate is corrected too. No logic was added or removed
for size. Ten contexts also keep the pipeline's issue rate: with fewer than
five contexts a tile could not issue one instruction per cycle.

The synthesis tool warned that reads indexed by a context number could pass
the end of a 10-entry array (SV-276). The arrays were made safe for a count
that is not a power of two.
