First placement on the L
========================

The first full placement ran the floorplan hooks on the two-lane netlist: the L outline sized from 50% of its own area, the SRAM columns, the notch blockage, the grid, the pins, the scan flop swap, global placement with the east arm screened to 40%, and the chain stitching by location.
It stopped after global placement on three unconstrained endpoints, the first flops of the reset synchronizers, because the functional constraints gave ``rst_n`` and ``presetn`` a maximum delay but no input delay, and the placer's timer then times nothing from them.
The constraints now give both ports an input delay of 0 on their own clock beside the 889 ps bound, and the flow's endpoint check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement, slow corner
   * - Worst setup slack
     - −26.5 ps, in the cluster cull's sum register
   * - Total negative setup slack
     - −247.2 ps
   * - Worst slack into an SRAM input
     - +557.2 ps, before the early SRAM clock takes about 110 ps
   * - Utilization of the L
     - 53.4%
   * - SLVT cells
     - 3.9%

The worst slack lies within 5% of the period (−45 ps), so no RTL path was changed after this run.
The SRAM inputs have ample slack against their 590 ps budget, which covers the early SRAM clock of the design review's item DR-9.
