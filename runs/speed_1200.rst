1.2 GHz grade: closing the block at 833 ps
==========================================

The grade ``mcp_1200`` is the block of release 1.0, with the same RTL, outline and pins, closed at 833 ps at SS instead of 889 ps.
Its period stands in ``constraints/mcp_1200_period.sdc``, which both modes read ahead of the shared constraints, so the crossings' bound moved with the clock.
Its synthesis, flow variant (``flow/variant_1200.mk``), build folders (``build/mcp_1200``, ``build/flow_1200``), views and sign-off level are its own, and ``make TARGET-1200`` builds each of them.

Release 1.0 at 833 ps
---------------------

``make path-classes PATH_CLASS_SDC=build/mcp_1200/constraints/mcp_func.sdc`` timed release 1.0's routed layout against the grade's constraints, at SS in functional mode with the flow's extraction.
36 of 32,075 endpoints failed, worst -22.45 ps, in three classes: the lanes' edge products, the cluster cull's multiplier and 560-bit sum, and one lane compare.
Every other class kept 6 ps or more, and hold at FF does not depend on the period (+7.98 ps worst).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Failing
     - Worst setup slack
     - Cells on the worst path, LVT / SLVT
   * - Lane edge products
     - 560
     - 22
     - -22.45 ps
     - 19, 16 / 3
   * - Lane compare and later stages
     - 1,058
     - 1
     - -10.52 ps
     - 24, 17 / 7
   * - Cluster cull multiplier and sum
     - 5,174
     - 13
     - -21.57 ps
     - 19, 8 / 11
   * - Other cluster cull
     - 2,622
     - 0
     - +6.39 ps
     - 21, 20 / 1
   * - To SRAM inputs
     - 2,112
     - 0
     - +412.44 ps
     - 2, 2 / 0
   * - From SRAM outputs
     - 1,472
     - 0
     - +571.27 ps
     - the SRAM alone
   * - From input ports
     - 1,568
     - 0
     - +15.79 ps
     - 6, 0 / 6
   * - To output ports
     - 208
     - 0
     - +79.92 ps
     - 6, 3 / 3
   * - Clock-gate enables
     - 31
     - 0
     - +61.19 ps
     - 11, 11 / 0
   * - Everything else, the shift steps among them
     - 17,270
     - 0
     - +8.76 ps
     - 20, 17 / 3

The failing paths are register to register inside one stage, with an SLVT share of 4.3% in the whole block against the limit of 28%, so Vt and sizing were enough and the RTL stays as it is.
Placement of a lane's stages and the clock tree's skew at the multiplier stages were left as they are, since synthesis and repair at 833 ps closed the classes without them.

Runs
----

Each run rebuilt the grade from synthesis with ``make final-1200``, in about 4 minutes on 8 threads, and was judged by the sign-off's timing (``--only timing``) before the next.
Setup is at SS and hold at FF, both modes, from the sign-off's extraction; overflow counts the tracks over the router's adjusted capacity after the repair at global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - Hold
     - Overflow
     - SLVT
     - Hold buffers
     - Found
   * - 1
     - Synthesis and repair at 833 ps, release 1.0's flow
     - +33.2 ps
     - +9.7 ps
     - 5
     - 7.7%
     - 3,310
     - Eight tracks over at the first global route, four of them in the east arm's inner corner
   * - 2
     - East arm at 35% density in global placement, not 40%
     - not timed
     - not timed
     - 5
     - 8.2%
     - 3,335
     - Two tracks over at the first global route, five after repair. The footprint check failed: 556 of 567 pins had moved, since the pin placer follows the netlist.
   * - 3
     - Signal pins placed as ``views/mcp.lef`` has them
     - +25.5 ps
     - +6.1 ps
     - 1
     - 10.9%
     - 2,734
     - ``clk`` still 0.19 um from release 1.0's place, moved to its flops' centroid after global placement
   * - 4, trial
     - Steps between clock leaves repaired to 22 ps after the tree
     - +22.6 ps
     - +5.6 ps
     - 1
     - 10.5%
     - 3,570
     - The worst step was not repaired, since the estimate after the tree gave it over 22 ps. Dropped.
   * - 5
     - ``clk`` kept where release 1.0 has it
     - +25.6 ps
     - +3.7 ps
     - 2
     - 10.0%
     - 2,770
     - Every pin as release 1.0, hold below the 6 ps aim on the step from the vertex output skid to VO's write register
   * - 6
     - Steps between clock leaves repaired again after global routing
     - +18.3 ps
     - +11.4 ps
     - 4
     - 9.6%
     - 2,888
     - Hold above the 6 ps aim, now on a step within one clock leaf. ``make scan-enable`` failed: the ``scan_en`` tree was mostly placement's repair.
   * - 7, final
     - ``scan_en`` tree built through the buffers and inverter pairs that placement's repair leaves on the net
     - +29.9 ps
     - +11.1 ps
     - 4
     - 8.3%
     - 2,594
     - Every enable pin under the designed tree of 496 buffers in 4 levels; setup above run 1's

Synthesis at 833 ps gave 68,949 cells, against 69,289 at 889 ps, and repair took the SLVT share from 4.3% to between 7.7% and 10.9% over the runs, 8.3% in the final one, well within 28%.
Run 1 met both setup and hold at once.
The later runs spent setup slack on the footprint: with release 1.0's pins the input ports' paths to the input stage's clock gate limit at the first repair, and setup fell from +33.2 to +25.6 ps.

Run 7 fixed the ``scan_en`` tree.
At 833 ps the timing-driven global placement had repaired ``scan_en`` with 609 buffers and inverters before the tree script ran, and the script followed buffers only, so it collected 135 loads and left 14,824 of the 14,952 enable pins under the repair's cells, 4 to 13 levels deep (insertion 124 to 698 ps at SS).
The script now follows inverters as well, counts them on the way to each load, and stops the run on a load behind an odd number; on the grade every load sits behind an even number.
It takes out all 609 cells and builds its tree over all 14,952 loads: 496 buffers in 4 levels, at most 32 pins a net, 243.3 to 409.1 ps of insertion and at most 215.4 ps of transition at SS, 4.1% of the shift period (``make scan-enable-1200``, PASS).
Release 1.0's net carries buffers only, so its layout stays the same byte for byte.
Setup at SS rose from +18.3 to +29.9 ps, and the port path from ``ms_valid`` to the input stage's clock gate, run 6's worst, now keeps +37.7 ps by the flow's extraction.
With the 609 repair cells gone, global placement, the clock tree and repair start from another netlist, and the gain was not traced to a single cause; the clock tree's mean arrival at SS fell from 290.7 to 279.2 ps on the same run.

Hold at FF
----------

Release 1.0 keeps +7.2 ps of hold at FF, on scan steps between two clock gates' branches.
The parent's flat timing takes 4 to 6 ps of hold inside a block, so the grade aims at +6 ps or more.
In run 5 the worst hold path was such a step, from ``u_vertex_out.out_skid[54]`` to ``u_input.vertex_copy[6].data[182]`` (scan input): its launch branch hangs below VO's skid gate and its capture branch below the write register's gate, and the capture clock arrives 34 ps after the launch clock::

   u_vertex_out.skid_gate.gate/GCLK      0.1198 ^
   u_vertex_out.out_skid[54]/CLK         0.1524 ^
   u_input.vertex_copy[6].gate.gate/GCLK 0.1276 ^
   u_input.vertex_copy[6].data[182]/CLK  0.1868 ^
                                         0.0037   slack (MET)

The flow repairs shift steps once, after the tree, on estimated wires, and the repair after global routing had left them alone.
Run 4 raised the margin of the steps between leaves from 15 to 22 ps, which added 836 buffers and did not reach this step: the estimate after the tree gave it more than 22 ps.
Run 6 repairs the 1,086 steps between leaves again after global routing, with the functional margin of 15 ps, on the global route's parasitics (``ROUTE_LEAF_STEPS`` in the variant).
That added 118 buffers on shift paths and took hold at FF to +11.4 ps, in both modes, on a step within one leaf (``lane[1].u_lane.s1_delta_y2[3]`` to ``[2]``), which the repair after the tree keeps at 10 ps.
Setup at SS fell from +25.6 to +18.3 ps, on the port path from ``ms_valid`` to the input stage's clock gate.
Run 6 was judged on the sign-off's timing in a copy of the tree and then rebuilt in the project, byte for byte the same.
Run 7 keeps hold at FF at +11.1 ps in both modes, on the shift step from ``u_vertex_out.vo_ce`` to ``u_vertex_out.out_skid[60]``.
A lock-up latch at each step between gated branches was not tried, since the scan-shift check and the chain tracer follow flops and buffers only.

Final layout
------------

The grade's whole sign-off with ``--record`` on the layout of commit 1eaec53, run 7, ran every check and ended in SIGNOFF PASS with 30 checks passed, 9 of 9 faults caught and 15 figures written to ``runs/signoff.csv`` (``runs/signoff_1200_summary.txt``)::

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       9 of 9 items passed
   SIGNOFF PASS mcp_1200: 30 passed; not applicable: frozen, antenna, levels, record

The own checks, ``make check-views-1200``, ``make footprint-1200``, ``make scan-enable-1200`` and ``make gate-workload-1200`` passed on the same layout.
Release 1.1's release run, from a clean clone of commit 0fd884b, rebuilt this layout and passed both grades' sign-offs with the release bars, as the release notes say (``runs/release_1100.txt``).
Clock arrival and skew are the sign-off's clock arrivals at the registers, and the skew at the port registers is the largest spread within one port group from ``make port-skew``, release 1.0's on the layout that release 1.1's release run rebuilt byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, 889 ps
     - Grade, 833 ps
   * - Setup at SS, worst path
     - +39.3 ps
     - +29.9 ps, ``u_cluster_cull.tag[8][14]`` to the multiplier's ``sum_q[16]``
   * - Hold at FF, both modes
     - +7.2 ps
     - +11.1 ps, ``u_vertex_out.vo_ce`` to ``u_vertex_out.out_skid[60]``
   * - SLVT share
     - 4.3%
     - 8.3%
   * - Cells at synthesis and placed
     - 69,289 and 77,162
     - 68,949 and 77,160
   * - Hold buffers, of which on shift paths
     - 3,061, of which 559
     - 2,594, of which 752, and 4 on paths of both modes
   * - Clock latency at SS and FF, mean at the registers
     - 291 ps and 174 ps
     - 279 ps and 169 ps
   * - Clock skew over every register, SS
     - 45.8 ps
     - 30.8 ps
   * - Skew within one port group, SS, largest
     - 23.1 ps, the ``ms_*`` inputs' registers
     - 14.0 ps, the ``ms_*`` inputs' registers
   * - ``scan_en`` tree at SS
     - 496 buffers in 4 levels, 246 to 451 ps
     - 496 buffers in 4 levels, 243 to 409 ps
   * - Power on the workload at TT, SRAMs included
     - 77.0 mW
     - 82.1 mW, 61.4 mW of it in the SRAMs: 27.0 mW from the SRAM's typical model on the workload and 4.3 mW each (34.4 mW) that the power check adds from the limits' ``macro_mw``, which the drop analysis also draws
   * - Static drop, worst rail
     - 1.78%
     - 1.88% (13.1 mV), within the 2% that the integration notes give the block
   * - Cycles per meshlet, RTL and routed netlist
     - 76.81 and 76.81
     - 76.81 and 76.81, the netlist run at 833 ps
   * - Router violations, global-route overflow
     - 0, none
     - 0, 4 tracks

The classes at 833 ps on the grade's final layout, from ``make path-classes-1200`` with the flow's extraction, all pass:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst setup slack
     - Cells, LVT / SLVT
     - Worst hold slack at FF
   * - Lane edge products
     - 560
     - +25.08 ps
     - 16, 12 / 4
     - +13.57 ps
   * - Lane compare and later stages
     - 1,058
     - +35.68 ps
     - 19, 15 / 4
     - +12.05 ps
   * - Cluster cull multiplier and sum
     - 5,174
     - +24.50 ps
     - 16, 7 / 9
     - +12.16 ps
   * - Other cluster cull
     - 2,622
     - +42.38 ps
     - 18, 12 / 6
     - +12.96 ps
   * - To SRAM inputs
     - 2,112
     - +424.82 ps
     - 2, 2 / 0
     - +17.04 ps
   * - From SRAM outputs
     - 1,472
     - +602.37 ps
     - the SRAM alone
     - +117.38 ps
   * - From input ports
     - 1,565
     - +37.71 ps
     - 3, 0 / 3
     - +16.88 ps
   * - To output ports
     - 208
     - +121.25 ps
     - 5, 1 / 4
     - +52.80 ps
   * - Clock-gate enables
     - 31
     - +113.03 ps
     - 9, 7 / 2
     - +106.18 ps
   * - Everything else, the shift steps among them
     - 17,273
     - +69.88 ps
     - 17, 14 / 3
     - +11.22 ps

The worst setup paths after closure, by the sign-off at SS::

   +29.9  u_cluster_cull.tag[8][14] -> u_cluster_cull.u_compare.u_multiplier.sum_q[16]
   +32.9  lane[0].u_lane.s1_delta_y2[15] -> lane[0].u_lane.s2_product_x1_y2_high[25]
   +33.0  lane[1].u_lane.s1_delta_y2[14] -> lane[1].u_lane.s2_product_x1_y2_high[22]

What failed or was not checked
------------------------------

* Global routing of the final layout ends with 4 tracks over the adjusted capacity, 5 at the first global route and 4 after repair, all with free tracks, the tightest area at (55.9, 98.0) um; detailed routing leaves no violation. Release 1.0 ends with none.
* Run 2's lower east-arm density cut the first global route's overflow from 8 to 2 tracks, but the repair's reroute brought it back to 5, so it did not help as much as its comment first claimed.
* The class tables use the flow's extraction, not the sign-off's, so their slacks differ from the sign-off's by a few ps.
* Lane placement and useful skew at the multiplier stages were not tried, since Vt and sizing closed the grade.
* Runs 1 to 6 kept placement's repair tree on ``scan_en``, and ``make scan-enable`` failed on run 6; shift worked in the scan-shift check and the sign-off passed, but the tree was not the designed one. Run 7 fixed it.
* Setup rose by 11.6 ps in run 7 without a traced cause, as the section Runs says.
