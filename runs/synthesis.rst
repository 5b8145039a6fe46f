First synthesis and the lane count
==================================

The whole RTL was synthesized at SS with LVT cells, flat with each unit kept as a module of its own, once with two lanes and once with one (``make counts``).
Each register keeps its polarity, so most flops come as an inverted-output flop and an inverter, and the counts are about twice what the flops alone would give.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - LANES = 1
     - LANES = 2
   * - Cluster cull
     - 25,000
     - 30,682
     - 31,059
   * - Compaction
     - 9,000
     - 11,620
     - 11,914
   * - View state
     - 5,000
     - 6,471
     - 6,479
   * - Input stage
     -
     - 4,240
     - 5,777
   * - Lane 0, lane 1
     - 5,000 each
     - 4,298
     - 4,222, 4,332
   * - Triangle fetch
     -
     - 2,641
     - 3,457
   * - Vertex output
     -
     - 1,337
     - 1,336
   * - Slot control
     -
     - 428
     - 430
   * - Top
     -
     - 261
     - 291
   * - Total
     - about 60,000 placed
     - 61,978
     - 69,297

Two lanes hold 14,908 registers and 22,284 um² of cells and SRAMs, of which the SRAMs are 12,449 um².
Synthesis reports a worst slack of −173 ps with ideal clocks and wires estimated by fan-out, before any repair, and the first placement brought it to −26.5 ps.
The cluster cull is 24% over its plan.
Its four 24x24 multipliers take about 7,400 cells and the five alignment units another 7,400, so the exact 560-bit sum costs more than the review's estimate, and no function was cut to reach the plan.
The view state is over its plan because its three banks of 960 bits (shadow and two active) alone need 2,880 flops.

One lane saves 7,319 cells but sustained only one meshlet in about 138 cycles in a bring-up simulation of back-to-back workload meshlets with ``LANES`` = 1, against the target of 80, so ``LANES`` stays at 2.
That bring-up simulation is not part of the committed testbench, which runs the default of two lanes.
The specification's planned size is corrected to about 70,000 cells at synthesis and about 85,000 placed with clock, hold and repair buffers.
The outline follows from the two-lane cell area, which gave H = 207.9 um.
