Closing run: scan hold buffers, scan enable tree and the route beside IX
========================================================================

The third sign-off had passed on the routed layout of 05068de.
This run takes that layout to hand-off quality: it removes the hold buffers that scan had cost, designs the ``scan_en`` tree, clears the global-route overflow beside IX at its cause, and checks the SRAM clock lead and the worst paths.
The RTL's logic and the outline are unchanged, since only the RTL's assertions gained a flag that arms them, and the synthesized netlist is the same byte for byte.
``make final`` rebuilds the layout from synthesis in under 4 minutes on 8 threads.
``make signoff SIGNOFF_FLAGS=--record`` then built the views and ran the whole sign-off on the layout of commit bc17148, the own checks and the view check, and the sign-off ended::

   PASS  rebuilt      3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcp: 30 passed; not applicable: frozen, antenna, levels, record

``runs/signoff_summary.txt`` keeps every check's line.

Hold buffers on the scan paths
------------------------------

``make hold-buffers`` follows each hold buffer to the pins past the last buffer of its chain and counts it by their kind.
On the layout of 05068de 10,064 of the 12,250 hold buffers delayed only scan inputs, and 748 more a net that feeds both a scan input and logic.

``make scan-hops`` finds, for every scan input, the flop that launches it, and compares the clock nets and arrivals at both ends at FF.
On that layout the steps between flops saw little skew: the capture clock came a median of 0.0 ps after the launch clock, only 441 of 14,873 steps saw it 5 ps or more later, and 68 saw 10 ps or more.
The cause lay in the margin.
With ideal clocks a step keeps 10 to 14 ps of hold slack at FF, the flop's clock-to-QN of about 25 ps less its SI hold time of 3 to 5 ps and the 8 ps of uncertainty, and the functional repair margin of 15 ps asked one buffer or more on nearly every step.
Stitching by place alone added skew at the 52.4% of steps that crossed between clock leaves.

The fix works at both causes.

* ``flow/scan_restitch.tcl`` orders every chain again once the tree stands, leaf by leaf, keeping each chain's flops and ends, so that the chains stay balanced at 1,988 or 1,989 flops.
* The hook after the tree repairs shift paths apart from functional ones, and the repair after global routing leaves them alone.
  A step within one leaf takes a margin of 10 ps, and a step between leaves the functional margin of 15 ps, since it sees the skew of two branches.
  A first trial at 5 ps for every step kept only 2.5 ps on the worst after routing, and a second at 10 ps kept the same 2.5 ps at the sign-off, on a step from a free leaf onto a gated one whose skew had moved by 7 ps from the repair's estimate.
  With 15 ps on the 932 steps between leaves, the repair added 563 buffers there and none within a leaf.

.. list-table::
   :header-rows: 1

   * - Steps between scan flops, FF
     - 05068de
     - Closing run
   * - On one clock leaf
     - 7,074 of 14,873 (47.6%)
     - 14,041 of 14,837 (94.6%)
   * - Capture clock 5 ps or more after launch
     - 441
     - 83
   * - Capture clock 10 ps or more after launch
     - 68
     - 20
   * - Hold slack, worst and median
     - +10.9 ps and +21.2 ps
     - +8.0 ps and +18.4 ps

The worst steps left run between the branches of two clock gates, ``u_compact.renumber.out_skid[58]`` to ``out_beat[69]`` at +8.0 ps and ``u_view_state.bank_side.bank[1].stored[952]`` to ``u_cluster_cull.hold_descriptor[161]`` at +8.5 ps.
A lock-up latch at such steps, or ordering each chain so that it changes gated branch less often, would take the 20 steps with 10 ps or more of skew out of the hold repair.

Scan enable tree
----------------

``make scan-enable`` times ``scan_en`` at SS in shift mode, with its case lifted and a launch from the ``clk`` port.
The tree is built as the floorplan page describes.

.. list-table::
   :header-rows: 1

   * - ``scan_en``, SS, shift mode
     - 05068de
     - Closing run
   * - Built by
     - Placement repair
     - ``flow/scan_enable.tcl``, from the chain order
   * - Buffers and levels
     - 377 in 15
     - 496 in 4
   * - Most loads on one net
     - 66
     - 32
   * - Insertion delay at the SE pins
     - 15.9 to 1,029.1 ps
     - 246.4 to 451.1 ps
   * - Worst transition
     - 274.6 ps
     - 205.1 ps
   * - Share of the 10 ns shift period
     - 10.3%
     - 4.5%

Global route beside IX
----------------------

The congestion report of the last trial before the fix named 76 nets on the gcell edges over capacity, all horizontal, between x = 144 and 179 um and y = 71 and 103 um, which is over IX and along its pin edge.
Most were the 256 inputs of VO's write register, ``u_input.vertex_copy[6].data``.
The input stage copies each descriptor beat into a write register beside every SRAM copy, and placement had put VO's register beside VO's pins, so each input ran from the input stage west of IX to x = 181 to 242 um.
Over IX only M6 runs east to west, since the SRAM obstructs M1 to M4.
A few nets of the lanes' tags and of the slot control also crossed there.

``flow/east_arm.tcl`` now holds VO's write register, 256 flops and its clock gate, in a region of the south channel below VO, where every layer is free, and its inputs route along that channel.
Global routing then ended with no gcell edge over capacity, after every repair, where the layout of 05068de had left 13 tracks on 12 edges.
The router's tightest area is 103% of what detailed routing can fill, at (161.9, 101.5) um under the notch, and detailed routing ended with no violation.

A first attempt, which freed the reserve of M5 to M7 over every SRAM with a region adjustment, raised the overflow to 614 tracks on 262 edges and was dropped.

SRAM clock lead
---------------

Only V2 reaches the planned lead of 110 ps at SS, and V0, V3 and VO get 55.0 to 61.6 ps.
No path through an SRAM limits a path group: the worst setup path from an SRAM output keeps +444.4 ps at SS, the worst into an SRAM input +468.4 ps, and hold into the SRAM inputs keeps +23.5 ps at FF with no hold buffer.
The floorplan page gives each SRAM's lead and why it is enough, so no SRAM gets a branch of its own.

Before and after
----------------

Figures of the closing run come from its sign-off report, except where a make target is named, and the hold-buffer rows come from ``make hold-buffers`` on the closing layout of commit bc17148, ``build/mcp/final.v``, which the current build reproduces.

.. list-table::
   :header-rows: 1

   * - Figure
     - 05068de
     - Closing run
   * - Hold buffers, all (``make hold-buffers``)
     - 12,250
     - 3,061
   * - On scan inputs only
     - 10,064
     - 559
   * - On nets that feed scan inputs and logic
     - 748
     - 0
   * - On functional inputs
     - 1,432
     - 2,497
   * - On SRAM inputs
     - 6
     - 0
   * - On output ports
     - 0
     - 5
   * - Placed cells
     - 86,072
     - 77,162
   * - Setup slack, functional, SS
     - +42.6 ps
     - +39.3 ps
   * - Setup slack, shift, SS
     - +636.0 ps
     - +603.1 ps
   * - Hold slack, functional, FF
     - +10.0 ps
     - +7.2 ps
   * - Hold slack, shift, FF
     - +10.0 ps
     - +7.2 ps
   * - Hold slack, functional, SS
     - +26.0 ps
     - +21.9 ps
   * - Global-route overflow after repair
     - 13 tracks on 12 edges
     - None
   * - Router violations
     - 0
     - 0
   * - ``scan_en`` tree
     - 377 buffers in 15 levels
     - 496 buffers in 4 levels
   * - Utilization of the L by cells, taps and SRAMs
     - 56.1%
     - 54.4%
   * - Static drop
     - 1.74%
     - 1.78%
   * - Power on the workload, TT (estimate)
     - 77.2 mW
     - 77.0 mW, of which 57.4 mW in the SRAMs
   * - Core clock latency and skew, SS
     - 288 ps and 32.0 ps
     - 291 ps and 45.8 ps

Worst paths
-----------

``make worst-paths`` reports the worst endpoint of each path group at each mode and corner on the routed layout, with the flow's extracted parasitics, and folds the cells between the registers by kind.
Its slacks lie within a picosecond of the sign-off's.

Setup, functional mode, SS:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Logic between
   * - +33.6 ps
     - ``lane[0].s1_delta_x2[2]``
     - ``lane[0].s2_product_y1_x2_low[27]``
     - 21 cells, 8 full adders
   * - +34.4 ps
     - ``u_cluster_cull.tag[8][16]``
     - ``u_cluster_cull.u_compare.u_multiplier.sum_q[26]``
     - 22 cells, 11 full adders
   * - +35.5 ps
     - ``lane[0].s1_delta_x2[2]``
     - ``lane[0].s2_product_y1_x2_low[31]``
     - 19 cells, 7 full adders
   * - +38.6 ps
     - ``lane[1].s1_delta_x2[3]``
     - ``lane[1].s2_product_y1_x2_low[23]``
     - 21 cells, 7 full adders
   * - +39.5 ps
     - ``u_cluster_cull.active_pass[2]``
     - ``u_cluster_cull.product_shift_q[26]``
     - 19 cells, 6 full adders
   * - +41.8 ps
     - ``lane[0].s1_delta_y1[7]``
     - ``lane[0].s2_product_y1_x2_low[23]``
     - 15 cells, 6 full adders
   * - +43.0 ps
     - ``u_cluster_cull.active_pass[1]``
     - ``u_cluster_cull.product_shift_q[8]``
     - 19 cells, 6 full adders
   * - +43.9 ps
     - ``u_cluster_cull.u_compress.sum_row[5]``
     - ``u_cluster_cull.total_q[229]``
     - 24 cells, 2 full adders
   * - +45.5 ps
     - ``lane[0].s2_product_y1_x2_high[1]``
     - ``lane[0].out_survive``
     - 24 cells, 5 full adders
   * - +45.5 ps
     - ``lane[1].s1_delta_x2[3]``
     - ``lane[1].s2_product_y1_x2_low[25]``
     - 18 cells, 5 full adders

Nine of the ten are multiplier stages, limited by the carry chains of their adder trees: the lanes' edge-function products, the cluster cull's products with their pass select and the compare stage's multiplier, and one is the cluster cull's 560-bit sum.
The worst, in lane 0, runs from the first stage's difference ``s1_delta_x2`` through 8 full adders and their final adder into the low half of the product.
On it the next step would be to move the product's final carry-propagate adder into the next stage, which changes the lane's fixed latency of three cycles and so the RTL, or, with the RTL frozen, to place the lane's first two stages closer, and to judge either at placement.

Hold, functional mode, FF.
The scan inputs are still timed in functional mode, and every one of the ten worst paths is a step between scan flops with no cell between:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
   * - +8.0 ps
     - ``u_compact.renumber.out_skid[58]``
     - ``u_compact.renumber.out_beat[69]``
   * - +8.5 ps
     - ``u_view_state.bank_side.bank[1].stored[952]``
     - ``u_cluster_cull.hold_descriptor[161]``
   * - +10.7 ps
     - ``u_cluster_cull.tag[8][15]``
     - ``u_cluster_cull.tag[8][17]``
   * - +11.1 ps
     - ``u_cluster_cull.u_compress.carry_row[309]``
     - ``u_compact.packer.half_triangles[97]``
   * - +11.1 ps
     - ``u_triangle_fetch.lane_vertex[270]``
     - ``u_cluster_cull.multiply[0].u_multiplier.carry_q[15]``
   * - +11.4 ps
     - ``u_cluster_cull.tag[8][16]``
     - ``u_cluster_cull.tag[8][14]``
   * - +11.4 ps
     - ``u_cluster_cull.u_subtract.align_small[4]``
     - ``u_input.vertex_copy[1].data[16]``
   * - +11.9 ps
     - ``u_input.vertex_copy[3].data[203]``
     - ``u_cluster_cull.hold_descriptor[254]``
   * - +11.9 ps
     - ``u_triangle_fetch.lane_vertex[149]``
     - ``u_input.vertex_copy[1].data[4]``
   * - +12.1 ps
     - ``u_compact.slot[3].live_q[33]``
     - ``u_compact.slot[1].live_q[17]``

The first two step between the branches of two clock gates, and the skew between those branches moved by about 7 ps from the repair's estimate to the extracted wires.
The others step within one leaf, or between leaves whose repair kept more, and each keeps about the flop's own margin of 12 ps less the local skew.
The worst paths that end at a flop's data input keep +15.6 ps and more: ``u_vertex_out.out_skid[54]`` to ``out_beat[54]`` through one OAI22, ``u_triangle_fetch.s1_tag`` to ``s2_tag`` through one inverter, and the APB reset synchronizers, all held at the functional margin.

Hold, shift mode, FF.
The list first given here left out all 10,313 flops behind a clock gate and the paths that start at them, 21,152 of the 30,148 endpoints that shift mode times at FF, since the kit's clock gate passes no edge in the open timer while its test enable is held at 1; ``make worst-paths`` now reads the gate without that condition, as the sign-off does, and the list is regenerated on the same layout:

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
   * - +8.0 ps
     - ``u_compact.renumber.out_skid[58]``
     - ``u_compact.renumber.out_beat[69]``
   * - +8.5 ps
     - ``u_view_state.bank_side.bank[1].stored[952]``
     - ``u_cluster_cull.hold_descriptor[161]``
   * - +10.7 ps
     - ``u_cluster_cull.tag[8][15]``
     - ``u_cluster_cull.tag[8][17]``
   * - +11.1 ps
     - ``u_cluster_cull.u_compress.carry_row[309]``
     - ``u_compact.packer.half_triangles[97]``
   * - +11.1 ps
     - ``u_triangle_fetch.lane_vertex[270]``
     - ``u_cluster_cull.multiply[0].u_multiplier.carry_q[15]``
   * - +11.4 ps
     - ``u_cluster_cull.tag[8][16]``
     - ``u_cluster_cull.tag[8][14]``
   * - +11.4 ps
     - ``u_cluster_cull.u_subtract.align_small[4]``
     - ``u_input.vertex_copy[1].data[16]``
   * - +11.9 ps
     - ``u_input.vertex_copy[3].data[203]``
     - ``u_cluster_cull.hold_descriptor[254]``
   * - +11.9 ps
     - ``u_triangle_fetch.lane_vertex[149]``
     - ``u_input.vertex_copy[1].data[4]``
   * - +12.1 ps
     - ``u_compact.slot[3].live_q[33]``
     - ``u_compact.slot[1].live_q[17]``

These are the ten steps of the functional list above, since shift mode times the same steps between scan flops with the same clocks.

What failed or went unchecked
-----------------------------

* The trial with the shift margin at 5 ps left 2.5 ps on the worst step after routing, and the first sign-off at 10 ps kept the same +2.5 ps at FF, which led to the margin of 15 ps for steps between leaves.
* The region adjustment over the SRAMs raised the overflow and was dropped.
* The first sign-off of this layout failed on ``coverage``, since a new bench run, ``commit_window``, failed against the specification's window of three ``pclk`` cycles, which the verification plan's Misses section explains.
* ``make scan-hops`` and ``make worst-paths`` read the flow's extraction, not the sign-off's, and ``make scan-enable`` times ``scan_en`` from the ``clk`` port edge, which is the worst case for a tester that changes it on that clock.
* The SRAMs have only a typical view, so every slack through them is an estimate, as the sign-off notes.
