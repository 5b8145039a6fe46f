One-lane derivative: building mcp_1lane at 889 ps
=================================================

The derivative ``mcp_1lane`` is the frozen RTL with one cull lane, five SRAMs (V0 to V2, VO and IX) and its own, smaller L, closed at 889 ps at SS as a third sign-off level beside ``mcp`` and ``mcp_1200``.
Its design file ``design_1lane.json`` defines ``MCP_LANES`` as 1, which ``LANES`` takes as its default; its flow variant (``flow/variant_1lane.mk``), build folders (``build/mcp_1lane``, ``build/flow_1lane``), views (``views/mcp_1lane``) and sign-off configuration (``signoff/mcp_1lane.toml``) are its own, and ``make TARGET-1lane`` builds each of them.
The specification's section One-lane derivative gives what the lane count changes, and the floorplan page the derivative's floorplan.

The locked bench with one lane
------------------------------

Before any layout, ``signoff run signoff/mcp_1lane.toml --only lock,design,bench`` ran every run of the locked testbench on the one-lane RTL: 16 of 16 items passed, and the workload run's figure line gave ``cycles_per_meshlet`` 138.22, under the derivative's bound of 140.
No RTL change was needed for the rate.
The whole sign-off below ran the bench again with mutants, coverage and the gate-level runs on both netlists.

``make remap-bound-1lane`` first hung in its back-pressure case.
The compaction bench queued 106 meshlets into arrays sized for 96, so the case's last ten meshlets read sizes of zero; with two lanes the fetch stand-in's last issue still matched such a meshlet and the case passed, with one lane it never did.
The arrays now hold 128 meshlets and the stand-in issues ``LANES`` triangles a cycle; the bench then passed with two lanes and with one, worst 5 cycles against the bound of 6.

First synthesis and the outline
-------------------------------

``make synth-1lane counts-1lane`` synthesized the one-lane RTL at SS, as the two-lane block is synthesized:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, one lane
     - Cells, two lanes (``runs/synthesis.rst``)
   * - Cluster cull
     - 30,682
     - 31,059
   * - Compaction
     - 11,620
     - 11,914
   * - View state
     - 6,471
     - 6,479
   * - Lane 0
     - 4,298
     - 4,222 and 4,332 for two lanes
   * - Input stage
     - 4,240
     - 5,777
   * - Triangle fetch
     - 2,641
     - 3,457
   * - Vertex output
     - 1,337
     - 1,336
   * - Slot control
     - 428
     - 430
   * - Top
     - 261
     - 291
   * - Total
     - 61,978
     - 69,297

The netlist holds 13,483 registers and 16,698.9 um² of cells and SRAMs, of which the five SRAMs are 7,780.5 um².
The flow's outline script reads 9,111.8 um² of cells from that netlist, and with the SRAMs and 50% utilization of the L's 1.05 H² it gives H = √(16,892.3 / 0.525) = 179.38 um, rounded up to the 2.7 um grid: H = 180.90 um.
The bounding box is then 253.26 x 180.90 um, 45,814.7 um², inside the outline goal of 44,400 to 47,200 um², and the notch lies above x = 126.63 um and y = 90.45 um, 126.63 x 90.45 um.
From then on ``flow/variant_1lane.mk`` fixes H at 180.90 um, and the floorplan check's item ``outline_height`` fails on any other bounding box; the ``outline_moved`` fault, a placed DEF moved to H = 183.6 um, makes it fail.

Runs
----

Each run goes from the synthesized netlist to GDS in about four minutes on eight threads.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - 1
     - First layout on the designed floorplan, ``mcp``'s settings with the grade's second repair of steps between clock leaves after global routing
     - Setup +32.0 ps at global placement with ideal clocks, +35.7 ps and hold +12.8 ps after the tree (the flow's estimate), 1 track of global-route overflow in one cell of the upper arm, router clean. The routed netlist failed the workload at gate level: the lane culled triangles 0 and 2 of the first meshlet, in ``make gate-workload-1lane`` and in the sign-off's power run alike, while the placed netlist, proved equal to the RTL, passed.
   * - 2
     - Cause found by simulating the netlists of each stage: the placed netlist passed and the one after the tree failed, with every lane register equal but ``out_survive``, whose input cone read a different value on ``lane[0].u_lane._0398_``. Placement's repair had put a buffer between chain 0's last flop and ``scan_out[0]`` whose output also fed an XOR of the lane, and restitching moved that buffer's input to the chain's new last flop. The tail walk now stops at the first net that also feeds logic (commit 474f5cb).
     - Not judged: the tree ran again on the old placement, and restitching read the chain order that its own first run had written over the placement's. Restitching now writes its order to ``scan_chains_cts.txt`` (same commit).
   * - 3
     - Placement, tree and routing again with both fixes (the layout of commit 5b4118b)
     - Setup +28.1 ps and hold +12.8 ps after the tree (the flow's estimate), +34.4 ps in the flow's final report, 1 track of global-route overflow on M6, router clean. Gate-level workload 138.22 cycles a meshlet, BENCH PASS.
   * - Trial
     - Upper arm held to 50% density during global placement
     - Setup −27.9 ps at global placement, 60 ps worse; not taken
   * - Trial
     - Target density 50% in place of 55%
     - Setup +23.6 ps after the tree, 4.5 ps worse, and the one track of overflow moved to the inner corner; not taken

``mcp`` and ``mcp_1200`` have no net on any walk from ``scan_out`` to their chains' last flops that also feeds logic, so the fixed restitching leaves them as they were: both rebuilt to ``final.def`` and ``final.v`` byte for byte as release 1.1 (``mcp`` 287cb88f and 0c3db01f, ``mcp_1200`` d8ccbadf and 677a64ff), as did their synthesized netlists after the define (1478d0ef and adc674ec).

Sign-off of run 3
-----------------

``signoff run signoff/mcp_1lane.toml --record`` on the layout of run 3 (commit 5b4118b, working tree) ended in SIGNOFF PASS, 30 passed, with frozen, antenna, levels and record not applicable, in 32 minutes (``runs/signoff_1lane_summary.txt``).
Every fault of the derivative's configuration was caught, 11 of 11, and all three goals passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target or aim
   * - Setup, both modes, SS with 5% OCV
     - +40.8 ps (functional mode); +701.0 ps in shift
     - ≥ 0
   * - Hold, both modes, FF
     - +11.8 ps in both modes
     - ≥ 0, and +6 ps kept for the parent's flat timing: met
   * - Cycles per 64-vertex, 124-triangle meshlet, RTL
     - 138.22
     - ≤ 140
   * - Cycles per meshlet, routed netlist (``make gate-workload-1lane``)
     - 138.22
     - ≤ 140
   * - Bounding box of the L
     - 45,815 um²
     - 44,400 to 47,200 um²
   * - Cells at synthesis, as the sign-off counts them, and placed with tree and repair buffers
     - 61,973 and 68,326
     - ≤ 90,000
   * - SLVT share of cells (``make slvt-share-1lane``)
     - 2.0%
     - ≤ 28%
   * - Static drop, worst rail, at the workload's activity with 4 mW per SRAM
     - VSS 1.47% (10.3 mV) at VO, VDD 1.32% (9.3 mV) at V0's clock buffer
     - ≤ 3%, and the block's share of 2.0%: met
   * - Power on the workload at TT
     - 50.8 mW
     -
   * - Clock mean arrival at the registers, ``clk``, SS and FF
     - 259.4 ps and 155.0 ps
     -
   * - Clock mean arrival at the registers, ``pclk``, SS and FF
     - 176.7 ps and 101.8 ps
     -
   * - ``clk`` skew over every register, SS
     - 40.1 ps
     -
   * - Largest skew within one port group, SS (``make port-skew-1lane``)
     - 12.1 ps, the ``ms_*`` inputs' registers
     -
   * - Hold buffers (``make hold-buffers-1lane``)
     - 2,241: 1,608 functional, 623 on shift paths, 9 at SRAM inputs, 1 on both
     -
   * - ``scan_en`` tree at SS (``make scan-enable-1lane``)
     - 450 buffers in 4 levels, 220.0 to 351.6 ps of insertion, transition at most 167.1 ps, 3.5% of the shift period
     -
   * - Steps between scan flops on one clock leaf (``make scan-hops-1lane``)
     - 12,642 of 13,433 (94.1%), hold 11.9 to 67.8 ps at FF
     -
   * - Global-route overflow and router violations
     - 1 track on M6, in one cell of the upper arm, and 0
     - none
   * - Mutants, all drawn and control
     - 27 of 30 and 20 of 20
     - 26 of 30 and 14 of 20
   * - Coverage, lines and branches
     - 100% and 100%
     - 90%

The workload power of 50.8 mW has 4.1 mW in the clock network, 7.8 mW in flops, 3.0 mW in logic and 35.9 mW in the SRAMs.
The SRAM share is the SRAM's typical model on the workload, 15.9 mW or 3.2 mW each, and the 4 mW that the power check adds to each of the five SRAMs from the limits' ``macro_mw``, 20 mW; the same 4 mW is each SRAM's load in the drop analysis.
Leakage is 0.75 mW, and the workload run lasted 4,740.6 ns and took 240.9 nJ.

Own checks on the same layout
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make checks-1lane``
     - xstate, slvt-share, port-skew, scan-shift and remap-bound passed
   * - Four-state reset, RTL with one lane and synthesized netlist
     - XSTATE PASS on both
   * - Scan shift through all eight chains of the final netlist
     - SCAN PASS: seven chains of 1,786 or 1,787 flops on ``clk`` and 962 on ``pclk``
   * - Remap bound
     - worst 5 cycles over 79 meshlets, within 6
   * - ``make check-floorplan-1lane``
     - 0 failed, ``outline_height`` and ``sram_names`` (5 SRAMs for 1 lane) among the items; told two lanes, the check fails ``sram_names`` on the same DEF
   * - ``make check-views-1lane``
     - PASS: LEF size, 567 pins, notch and 5 SRAM obstructions; 2,752 arcs a corner within 12 ps, largest difference 3.70 ps at SS and 4.44 ps at FF
   * - ``make footprint-1lane``
     - not made: the derivative's outline and pins are its own
   * - ``make gate-workload-1lane``
     - 138.22 cycles a meshlet, BENCH PASS, against 140
   * - ``make path-classes-1lane``
     - every class met at SS and FF, worst +34.5 ps setup (lane edge products) and +11.9 ps hold (flow extraction)

Worst paths after
-----------------

Setup at SS, functional mode (``make worst-paths-1lane``, flow extraction): the ten worst end in the lane's edge products, from ``s1_delta_x2`` and ``s1_delta_y2`` to ``s2_product_*``, at +34.5 to +41.4 ps, through 19 to 22 cells, 5 to 9 of them full adders.
The same products are among the 1.2 GHz grade's two worst classes at 833 ps, at +25.1 ps (``runs/speed_1200.rst``).
Next come the cluster cull's multiplier and sum at +41.5 ps and the rest of the cluster cull at +46.5 ps.

Hold at FF, functional mode, data inputs: the worst is +14.9 ps, the renumbering's tail-to-head step in compaction, then ``apb_pwdata`` into the shadow bank at +15.2 ps.
The worst hold over every endpoint, +11.9 ps, is a shift step between two cluster cull tag registers, which the repair within one clock leaf holds at its 10 ps margin.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit ce3b427, with an empty build folder and an empty home folder, rebuilt the derivative after ``mcp`` and ``mcp_1200`` and ended in SIGNOFF PASS with 31 checks passed, its record check comparing 17 of 17 figures with run 3's, its goals 3 of 3 and its faults 11 of 11 (``runs/release_1_2.txt``).
The own checks and the view check passed on the rebuilt layout, and its LEF and Liberty models equal ``views/mcp_1lane/`` byte for byte.
``make gate-workload-1lane`` on the rebuilt routed netlist read 138.22 cycles a meshlet against the bound of 140.

CI
--

``.ci/run`` on a clean clone of commit b44aea0 with an empty home folder, while the release run ran beside it: 21 steps passed, 0 failed, in 851 s, the derivative's synthesis, cell counts, placement, equivalence, early sign-off and floorplan check among them.
On a clean clone of commit f89d15d, after the release run and with the anticipation mutant's proof added to ``make equivalent``, 21 steps passed, 0 failed, in 1,228 s.

What failed or was not checked
------------------------------

* The first routed netlist was functionally wrong (run 1), and no check before the gate-level runs saw it: the equivalence check proves only the placed netlist, and on the routed netlist it ended without a proof, also with the clock tree taken out. The gate-level workload run and the sign-off's gate-level runs on the final netlist stand in for it; they passed on run 3.
* Three mutants survive the locked bench with one lane, where the bar is 26 of 30: ``hold_plane_enable`` inverted (proved equal at the cluster cull's ports, as with two lanes), and two that the two-lane draw did not hold, ``u_lza.tree[2].index[279]`` stuck at 0 and ``u_compare.d_square[32]`` stuck at 0. The bench is locked, so no better test was added to it. The cluster cull unit bench catches ``d_square[32]``, and ``make equivalent`` proves ``tree[2].index[279]`` equal at the cluster cull's ports, since it reads a highest mark at field bit 466 or 467 two places low, which only an s pass near 2^168 reaches, and such an s rounds to infinity or zero in either copy and decides nothing; the verification plan gives the proof's steps.
* Global routing ends with 1 track over the router's adjusted capacity on M6, in one cell, with free tracks around it, and detailed routing is clean. Two trials moved it or cost setup, and it was left.
* Within the stretch of the clock and test pins, the pin placer put ``scan_in[7:4]`` beside ``scan_in[3:0]`` and ``rst_n`` before ``scan_en``, where ``mcp`` has ``scan_in[7:4]`` at the stretch's east end; the interface groups keep ``mcp``'s edges and order.
* The SRAM's views are typical and abstract only, so its timing, power and drop are estimates, as for the other levels.
* The sign-off's DRC samples windows of the layout, as its report says.
