Lane count from the first synthesis
===================================

The first synthesis of the whole design, with 32 lanes, gave 74,469 cells
(19,164 registers) and 35,044 um2 of cell area, macros included (run
``synth-1``, slow corner, LVT). The specification's planned size is about
48,000 cells, so the lane count was weighed against it.

The lane array was then synthesized alone at both sizes, with the same
library and a 909 ps clock (run ``lanes-1``):

.. list-table::
   :header-rows: 1

   * - LANES
     - array cells
     - array registers
     - whole design, estimated
   * - 32
     - 12,025
     - 2,879
     - 74,469 (synthesized)
   * - 16
     - 6,014
     - 1,445
     - about 68,460

Sixteen lanes would come nearer 48,000 cells, but they double every pass and
so the decision intervals, to about 3,630 cycles after a symbol and 1,070 for a
blank frame. The specification's bounds are 1,900 and 560 cycles, so
``LANES`` stays at 32. The rest of the distance to 48,000 cells lies in the
registers that the plan itself asks for (the frame, h, pred, c, the start
state and the logits) and in the inverters that the slow corner's flops need
on their inverted outputs. Only 32 lanes are built and tested; the
sequencer and the requantizer's indexing do not support 16.
