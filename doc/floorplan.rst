Floorplan, power grid and scan
==============================

The block is an L, 1.4 H wide and H tall, with its north-east quarter notched out for the tessellator's buffers.
The eight SRAMs stand against its edges, the lane copies in two columns from the top edge down, and the logic fills the strip below them and the east arm.
The outline, the SRAM and pin placement, the power grid and the scan chains are built by the flow's own hooks in ``flow/``, which find every object by query, so that they follow the netlist when the RTL changes.
The specification's Floorplan section gives the plan that this page implements.

Outline
-------

The L's area is 1.4 H² less the notch's 0.35 H², which is 1.05 H².
The flow sizes H so that the synthesized netlist's standard cells and SRAMs fill 50% of that area:

.. math::

   H = \sqrt{\frac{A_\mathrm{cells} + A_\mathrm{SRAMs}}{0.5 \times 1.05}}

H is then rounded up to a multiple of 2.7 um, which is ten rows of 0.27 um and fifty sites of 0.054 um.
The notch's corner at 0.7 H and 0.5 H and the width of 1.4 H then fall on the row and site grid without further rounding.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells in the synthesized netlist
     - 10,145 um²
   * - SRAMs, eight fakeram7_64x256 of 33.25 x 46.8 um
     - 12,449 um²
   * - H from 50% utilization, then rounded up
     - 207.4 um, then 207.90 um
   * - Bounding box
     - 291.06 x 207.90 um
   * - Notch
     - x above 145.53 um and y above 103.95 um
   * - Area of the L
     - 45,384 um²
   * - Utilization of the L at synthesis, cells and SRAMs
     - 49.8%
   * - Utilization of the L when placed, with scan flops, taps and buffers, in the placement run
     - 53.4%

The figures above are those of the first synthesis, at which the outline was frozen, and ``OUTLINE_HEIGHT = 207.9`` in the flow settings keeps H there.
The mended RTL of release 1.5 has 10,289 um² of cells, which alone would round H up to 210.60 um, and fills 50.1% of the L at synthesis.
``make check-floorplan`` fails its item ``outline_height`` on any other bounding box.

The die is a polygon of six corners in the DEF, not the bounding rectangle.
The floorplan step then makes rows only inside the L, and every later step and the DEF carry the true outline.
Some steps still work in the bounding box, the grid generator and the router's tracks among them, so the notch is also a hard placement blockage and a routing obstruction on every metal layer from M1 to the pad layer.
A LEF macro has a rectangular size, so the hand-off abstract is the bounding box with these obstructions filling the notch.

The row just under the notch ends at the notch's west edge.
Its upper rail would otherwise run along the notch edge between IX and VO, where the obstructions leave no room for vias up to the M5 straps, and the taps in that row would lose their VSS.

SRAM placement
--------------

.. list-table::
   :header-rows: 1

   * - Copy
     - Instance
     - Lower left corner
     - Orientation
     - Pins face
   * - V0, V1, V2
     - ``u_vertex_copy_0`` to ``_2``
     - (0, 161.088), (0, 113.328), (0, 65.568)
     - MY (FN)
     - east
   * - V3, V4, V5
     - ``u_vertex_copy_3`` to ``_5``
     - (72.765, 161.088), (72.765, 113.328), (72.765, 65.568)
     - MY (FN)
     - east
   * - IX
     - ``u_index_copy``
     - (145.530, 57.120)
     - R0
     - west
   * - VO
     - ``u_vertex_out_copy``
     - (257.810, 57.120)
     - R0
     - west

The lane copies hang from the top edge in two columns of three, with 0.96 um (twenty M4 pitches) between copies.
A column is then 142.3 um tall and ends at y = H − 142.3 um, here 65.6 um.
The gaps let the router reach each copy's lowest pin from below, which it could not do between abutted copies, and they hold no rows, so they count as closed channels.
The second column stands at 0.35 H.
Each lane then gets a channel of 0.35 H − 33.25 um, here 39.5 um, between the pins of its own copies and the back of the next column or the notch's west edge.
IX hangs from the notch's lower edge with its west side on the notch's west edge, so its pins face the inner corner, where compaction and the fetch sit.
VO hangs from the same edge flush with the east edge, pins facing the vertex output logic to its west.
The flow rounds each SRAM down onto the 0.048 um M4 pitch, which puts its pins on M4 tracks, so the top edges stand up to 48 nm below their edge.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
   * - Lane 0, between V0 to V2 and V3 to V5
     - 39.5 um
   * - Lane 1, between V3 to V5 and the notch
     - 39.5 um
   * - Between IX and VO
     - 79.0 um
   * - Below the columns
     - 65.6 um
   * - Below IX and VO
     - 57.1 um

Every channel beside an SRAM is either 15 um or wider, or closed, because shorter rows get no tap.
The rows are cut 2 um clear of each SRAM, and any piece of row shorter than 14 um is dropped.
A soft blockage keeps cells 5 um off each SRAM's pin edge during global placement, so that the 523 pin wires on that edge can spread out on M4 and M5 before they meet the cells.
The stock macro placer's halos are off, since they would keep cells 10 um off every side and push the address registers away from their SRAM.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Stretch
     - Layers
   * - West
     - ``ms_*``, 261 ports
     - y from 5 um to 5 um below the columns
     - M4, M6
   * - East
     - ``prim_*``, ``vtx_*``, 201 ports
     - y from 5 um to 5 um below VO
     - M4, M6
   * - South, west part
     - ``apb_*``, ``pclk``, ``presetn``, 83 ports
     - x from 5 um to 0.35 H
     - M5, M7
   * - South, middle
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_*``, 20 ports
     - x from 0.4 H to 1.4 H − 0.4 H
     - M5, M7

The pin placer put each port within its stretch after the power grid was built, so that it keeps clear of the straps, and release 1.0's flow then moved ``clk`` along the south edge to the mean x of the core clock's flops, 110.6 um in the layout below.
From release 1.3 on, every level places each signal pin as its release 1.2 abstract has it, from a copy in ``views/release_1_2/`` that no build writes (``flow/pin_footprint.tcl``), so that the spare flops and any later netlist leave the pins and ``clk`` in place.
Where the flow still computes the centroid of ``clk``'s flops, it leaves the spare flops out.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Offset
     - Role
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rows
     - rails on the cells' supply pins
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - 0.3 um
     - straps across the rows and over the SRAMs' M4 supply stripes
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - 0.513 um
     - straps
   * - M8
     - horizontal
     - 1.6 um
     - 21.6 um
     - 2.749 um
     - main mesh
   * - M9
     - vertical
     - 1.6 um
     - 21.6 um
     - 2.7 um
     - main mesh and the block's supply pins

VDD and VSS straps alternate on each layer, 9.2 um apart on M8 and M9, so a strap of either net stands every 10.8 um.
Vias join M1 to M2, M2 to M5, M5 to M6 and M8 to M9, and stacks through M6 and M7 join M5 to M8, so that M7 stays free for signals.
The M6 pair takes 0.672 um of every 5.4 um period, from 0.513 um to 1.185 um, and each M8 strap sits in the middle of the free band above it, from 2.749 um to 4.349 um.
The stacks from M5 therefore land on M6 clear of the other supply.
The stacks use a cut pitch of 0.078 um and the M8 to M9 vias one of 0.114 um, because the generated arrays are closer than the V6 and V8 spacing rules allow.
Each M5 to M8 stack is capped at six rows of cuts.
Filled to the full 1.6 um of the M8 strap, a stack's M6 pad stood 1.536 um tall on a layer whose shapes may be at most 0.64 um wide, and the DRC deck flagged it, so the cap gives pads of 0.444 um.

The grid generator also makes pins where the M6 and M8 straps meet the die edge.
The flow removes them, so that the M9 straps are the block's only supply pins.
The kit gives M8 and M9 no resistance, so the flow's layer parasitics add 8.4e-3 and 8.9e-3 ohm per um for them, which the drop analysis needs.

A static drop analysis of the placed design, at the slow corner with an activity of 0.1 on every net and the grid fed over its M9 straps, estimated 54.6 mW and a worst drop of 3.05% on VDD and 2.79% on VSS.
The worst drops lie under two clock gates at (64, 63) um, whose gated clock nets have no tree yet, and the worst SRAM, V0, sees 2.0%.
The clock tree spreads the gates' load.
On the routed design with the workload's activity, the sign-off run measured a worst static drop of 1.74% (12.2 mV), within the 3% limit.

Placement
---------

Global placement is timing and routability driven, at a target density of 55%.
During global placement a partial blockage holds the east arm to 40%, so that the renumbering network at the inner corner spreads into the arm's free area rather than packing against the notch.
Detailed placement refuses the fixed taps under such a blockage, so the flow lifts it as soon as global placement ends.

Spare cells
-----------

Every level holds spare clusters in its base, so that a later logic fix can be made in the metal and via layers alone.
A grid cluster holds 2 INVx2, 1 BUFx2, 2 NAND2xp5, 2 NOR2xp33, 1 AND2x2, 2 OR2x2, 1 AO22x1, 1 OAI21xp5, 1 XOR2xp5, one ``SDFHx1`` scan flop, and one TIEHIx1 and one TIELOx1, all LVT, 16 cells and about 1.5 um² a cluster.
Three APB clusters on the read path hold 7 OR2x2, 4 AND2x2, 1 NAND2xp5, 1 NOR2xp33, 3 INVx2 and a tie cell of each kind each.

The plan of each level (``flow/spares_mcp.txt``, ``flow/spares_mcp_1200.txt``, ``flow/spares_mcp_1lane.txt``) was written by ``scripts/spare_plan.py`` from the level's release 1.2 placement, which has the same rows and SRAMs, and is an input of placement from then on.
The RTL of release 1.5 moved the logic behind ``apb_prdata``, so ``make spare-plan-kept`` placed each level's APB clusters again on its first placement of that RTL and kept every other cluster where release 1.3 has it.
It lays a 20 um grid at x and y = 10 um + 20 um k over the rows, and keeps every point that lies on a row 3 um or more from the row's end, outside a keep-out of 2 um around each SRAM and 6 um beyond its pin edge.
A point that falls inside a keep-out moves to the nearest edge of it, and is dropped within 10 um of a point already kept.
The generator then adds a cluster wherever a point of the rows still lies more than 22 um (Manhattan) from the nearest cluster, which leaves 3 um of the 25 um bound for legalization and the cells' own size.
The notch, the closed gaps between stacked copies and the SRAM keep-outs have no row, so they get no cluster.
The APB clusters stand on cells of the read path, the drivers of ``apb_prdata`` and ``apb_pslverr`` and the cells one level before them, spread along their x order.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid points on rows
     - Moved to an SRAM edge
     - Added where a point lay more than 22 um away
     - APB clusters
     - Spare cells
   * - ``mcp``, ``mcp_1200``
     - 64
     - 10
     - 25
     - 3
     - 1,638
   * - ``mcp_1lane``
     - 63
     - 0
     - 12
     - 3
     - 1,254

The flow builds the clusters right after the first global placement (``flow/spares.tcl``), three rows high about the plan's point, and joins a cluster that falls inside a placement region to that region's group, since detailed placement keeps other cells out of a region.
Each gate input is tied to its cluster's TIEHI (NOR2 and OR2) or TIELO (the rest), and every gate output is left open.
The spare flop takes D from the TIELO, CK from ``clk`` and SE from ``scan_en``, so the chains and the scan enable tree that follow take it like any other flop, and the clock tree puts it on an ungated leaf.
Gates, tie cells and tie nets are ``dont_touch``, so that no repair sizes, buffers or removes them; the flops are not, since the tree builder must reach them.
Detailed placement legalizes the clusters with the rest, and the hook after it fixes every spare cell, so that they keep their places through the tree and routing.
Every spare instance's name begins with ``spare_`` and the cluster's name (``spare_c012_nand2_1``, ``spare_a0_or2_6``), and the tie nets are ``spare_CLUSTER_hi`` and ``spare_CLUSTER_lo``.

Scan
----

Right after the floorplan every plain flop is swapped for the scan flop of the same edge, drive and threshold voltage (``DFFHQNx1`` for ``SDFHx1``, for example), with SE on ``scan_en``.
The synchronizers stay plain flops and out of the chains.
The flow finds them by the registers of their wrappers: a ``first_stage`` register marks an ``mcp_sync``, and an ``mcp_sync`` named ``sync`` marks the ``mcp_reset_sync`` around it.
The netlist has nine synchronizers with 18 flops, and 14,881 scan flops.

After the first global placement the flow stitches eight chains by location.
It sorts the core clock's 13,919 scan flops from west to east and cuts them into seven stripes of equal count, chains 0 to 6, and the 962 flops of ``pclk`` form chain 7.
Each chain runs up and down an even number of strips about 5 um wide, so that it starts and ends at the south edge on the side nearer the scan pins.
``scan_in[i]`` drives the first SI, each QN drives the next SI, and the last QN drives ``scan_out[i]`` in place of the tie cell that held it low.
The scan flop has only an inverted output, so the data inverts at every flop.
The chains hold 1,988 or 1,989 flops on ``clk`` and 962 on ``pclk``, with 2.1 to 5.5 mm of wire each from flop to flop.
The order of every chain is written to ``scan_chains.txt`` in the flow's reports.

Once the clock tree stands, ``flow/scan_restitch.tcl`` orders each chain again, keeping its flops and its ends.
It groups the chain's flops by the clock net at their clock pins, takes the groups in strips of about 40 um, up one and down the next, by their mean place, and follows one group's flops before the next group's.
Consecutive flops then share a clock leaf, so that a shift path sees no skew and keeps the flop's own hold margin of about 12 ps at FF, and only a step between leaves may need a delay cell.
Shift paths are repaired apart from the functional ones, at a hold margin of 10 ps within one leaf and of 15 ps, the functional margin, for a step between leaves, and the repair after global routing takes the steps between leaves again on the routed clock wires, at the functional margin, in every level from release 1.3 on.
It writes the new order to ``scan_chains_cts.txt``, so that a clock tree run again on an unchanged placement still reads the chains that the placed database holds.
A chain's end moves to the new last flop at the first net on the way to ``scan_out`` that also feeds logic, so that no logic on that net changes its driver; the flow then gives ``scan_out`` a buffer of its own.

Scan enable
~~~~~~~~~~~

``flow/scan_enable.tcl`` builds the ``scan_en`` tree after the first global placement, from the chain order, in place of the buffers that placement would add.

.. list-table::
   :header-rows: 1

   * - Level
     - Buffer
     - Drives
     - Placed at
   * - Root
     - BUFx16f
     - The eight chain buffers
     - Beside the ``scan_en`` pin
   * - Chain
     - BUFx12f
     - Up to 32 middle buffers of one chain
     - Mean place of its middle buffers
   * - Middle
     - BUFx8
     - Up to 32 leaf buffers
     - Mean place of its leaf buffers
   * - Leaf
     - BUFx4f
     - Up to 32 SE pins of consecutive flops of one chain, and the clock gates nearest them
     - Mean place of its loads

Each clock gate's test enable joins the chain of its nearest scan flop.
Timing repair sees ``scan_en`` as a constant in both modes and would take the buffers out, so the tree's cells and nets are kept from it.
``make scan-enable`` times the tree on the routed layout at SS, with ``scan_en`` freed from its case and launched from the ``clk`` port, and reports its insertion delay and transition against the 10 ns shift period.

Checks
------

The flow stops with an error when one of its own checks fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Step
   * - Every object that the functional and shift constraints name is in the netlist
     - before the floorplan
   * - Every SRAM is a known copy, fixed, inside the L and clear of the others
     - macro placement
   * - Every supply pin is on its net, and VDD and VSS each form one connected grid
     - before global placement
   * - Every timing endpoint is constrained
     - after global placement

``scripts/check_floorplan.tcl`` holds the placed DEF and ``flow/config.mk``, with the level's variant on top, to the targets on this page.
It checks the settings (50% utilization, signals on M2 to M7, both corners), the outline, a fixed H where the level sets one, a placed utilization of at most 60%, three SRAMs a lane and IX and VO, the empty notch, the row pieces, each SRAM's place and orientation, the channels, the pins' edges, stretches and layers, the M9 supply pins, the scan flops, the clock pin against its flops' centroid, the scan enables, and each chain from ``scan_in`` to ``scan_out`` with its clock and length.
It prints a PASS or FAIL line for each and exits with 1 if any failed.
On a copy of the placed DEF with V3 moved to x = 45 um in R0, it failed ``sram_V3`` and ``channels``, with 11.75 um between V0 and V3.

One-lane derivative
-------------------

The derivative ``mcp_1lane`` builds the same RTL with one cull lane and five SRAMs, through the same hooks, with ``flow/variant_1lane.mk`` on top of ``flow/config.mk``.
The hooks find the SRAMs, pins, registers and chains by query, so five SRAMs need no script of their own: the macro placement leaves out the second column when V3 to V5 are absent, and the east arm's region finds VO's write register by the flops that drive VO's pins, copy 3 of the input stage with one lane and copy 6 with two.
The figures below come from the derivative's first synthesis and from its placement run on commit 5b4118b, whose layout the whole sign-off recorded (``runs/one_lane.rst``).

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells in the synthesized netlist, as the flow reads it
     - 9,111.8 um² (synthesis itself reports 8,918.4 um²)
   * - SRAMs, five fakeram7_64x256
     - 7,780.5 um²
   * - H from 50% utilization, then rounded up to 2.7 um
     - 179.38 um, then 180.90 um
   * - Bounding box
     - 253.26 x 180.90 um, 45,814 um²
   * - Notch
     - x above 126.63 um and y above 90.45 um, 126.63 x 90.45 um
   * - Area of the L
     - 34,361 um²
   * - Utilization of the L at synthesis
     - 49.2%
   * - Utilization of the L when placed, with scan flops, taps and buffers
     - 53.3%

H is then fixed: ``OUTLINE_HEIGHT = 180.9`` in the variant makes the outline script keep it whatever a later netlist gives, and ``make check-floorplan-1lane`` fails its item ``outline_height`` on any other bounding box.
A standard-cell area from 8,390 to 9,917 um² gives one of the three values of H that the outline goal admits; the first synthesis lies inside that span.

SRAM places
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Copy
     - Lower left corner
     - Orientation
     - Pins face
   * - V0, V1, V2
     - (0, 134.064), (0, 86.304), (0, 38.544)
     - MY (FN)
     - east
   * - IX
     - (126.630, 43.632)
     - R0
     - west
   * - VO
     - (220.010, 43.632)
     - R0
     - west

The three lane copies hang from the top edge in one column against the west edge, 0.96 um apart, so the column ends at y = 38.54 um.
IX hangs from the notch's lower edge at its west side, at the inner corner, and VO from the same edge flush with the east edge, as in ``mcp``.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
   * - Beside the column, to the notch's west edge (the upper arm)
     - 93.4 um
   * - Below the column
     - 38.5 um
   * - Between IX and VO
     - 60.1 um
   * - Below IX and VO
     - 43.6 um

Pins
~~~~

The pins keep ``mcp``'s edges, layers and stretches by the same rules, which follow the shorter edges: ``ms_*`` on the west edge from 5 um to 5 um below the column, ``prim_*`` and ``vtx_*`` on the east edge from 5 um to 5 um below VO, the APB from 5 um to 0.35 H, and the clock and test pins from 0.4 H to 1.4 H − 0.4 H on the south edge.
The groups stand in ``mcp``'s order along each edge.
Within the stretch of the clock and test pins the pin placer orders the pins by what they reach: ``scan_in[7:4]`` sit beside ``scan_in[3:0]`` at the stretch's west end, where ``mcp`` has them at its east end, and ``rst_n`` comes before ``scan_en``.
The integration notes give every pin's span.

Placement
~~~~~~~~~

The east arm keeps ``mcp``'s screen of 40% during global placement.
Its compaction and vertex output cells take 1,241 um², 15% of the arm's 8,342 um² beside IX and VO, against 1,701 um² and 14% of 12,016 um² in ``mcp``, so the screen spreads the renumbering network as it does there.
The cluster cull, half of the cells, fills the upper arm beside the column to 51% of its free area; the view state and fetch sit in the strip below, the input stage along the column, and compaction at the inner corner between IX and the column.
The lane settled in the south-west corner below the column rather than in the upper arm that the first plan gave it, since the cluster cull fills that arm; timing and routing were met with it there.
The renumbering network's 1,252 registers (``u_compact.renumber``) land in the east arm under IX, next to the inner corner: mean place (150, 24) um, x from 108 to 183 um and y from 3 to 41 um for the middle 80%, where ``mcp`` has them under IX and VO at (190, 42) um.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Mean position (um)
     - x range (um)
     - y range (um)
   * - Cluster cull
     - 30,560
     - (79, 123)
     - 52 to 109
     - 71 to 170
   * - Compaction
     - 11,698
     - (133, 42)
     - 103 to 176
     - 6 to 109
   * - View state
     - 6,458
     - (69, 29)
     - 50 to 88
     - 5 to 56
   * - Lane
     - 4,251
     - (31, 19)
     - 8 to 44
     - 3 to 38
   * - Input stage
     - 4,176
     - (64, 67)
     - 8 to 197
     - 25 to 133
   * - Triangle fetch
     - 2,620
     - (84, 65)
     - 38 to 112
     - 33 to 92
   * - Vertex output
     - 1,327
     - (196, 67)
     - 185 to 210
     - 47 to 83

``make unit-map-1lane`` gives the table and draws ``runs/units_1lane.png``, each unit in its own colour.
Global placement ended at +32.0 ps of setup slack at SS with ideal clocks.
A trial that held the upper arm to 50% during global placement lost 60 ps there (−27.9 ps), and one at a target density of 50% in place of 55% moved the one track of global-route overflow from the upper arm to the inner corner and lost 4.5 ps after the tree; the derivative keeps ``mcp``'s settings.

Scan
~~~~

The eight chains hold 1,786 or 1,787 flops on ``clk`` and 962 on ``pclk``, and the ``scan_en`` tree has 450 buffers in four levels.
Restitching after the tree leaves 794 steps between clock leaves.

Running the flow
----------------

The flow is OpenROAD-flow-scripts with ``flow/config.mk`` as its design configuration, run by the router that ``tools/`` names.
You run it from the synthesized netlist with ``make place``, which checks the constraints and then runs the flow through detailed placement, as ``flow/flow.mk`` sets out.
``make check-floorplan`` then runs the check above on the placed DEF, and ``make layout-picture`` draws it into ``runs/place.png`` with the grid and wires hidden.

.. list-table::
   :header-rows: 1

   * - Result
     - Path under ``build/flow``
   * - Databases after each step
     - ``results/asap7/mcp/base/2_1_floorplan.odb`` to ``3_5_place_dp.odb``
   * - Placed DEF, for the check and the early sign-off run
     - ``results/asap7/mcp/base/3_place.def``
   * - Setup slack after global placement, slow corner, functional mode
     - ``reports/asap7/mcp/base/3_3_place_gp_timing.rpt``
   * - Endpoints without a constraint, if any
     - ``reports/asap7/mcp/base/3_3_place_gp_unconstrained.rpt``
   * - Scan chain order
     - ``reports/asap7/mcp/base/scan_chains.txt``

Results after global placement
------------------------------

The figures below come from a run on the synthesized netlist, with the SRAMs' typical-only model, so the SRAM figures are estimates.
At the time of that run the functional constraints gave ``rst_n`` and ``presetn`` no input delay, so the first stages of the three reset synchronizers were unconstrained and the flow stopped after global placement.
The timing below was taken with an input delay of 0 on those two ports, which the constraints now have.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup slack, slow corner
     - −26.5 ps, in the cluster cull's sum
   * - Total negative setup slack
     - −247.2 ps
   * - Worst slack into an SRAM input
     - +557.2 ps, ahead of the 110 ps that the early SRAM clock will take
   * - Placed cells, with taps
     - 11,798 um²
   * - SLVT cells
     - 3.9%

Global placement puts the units where the data flow puts them.
The table gives the mean position of each unit's cells and the range that holds the middle 80% of them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Mean position (um)
     - x range (um)
     - y range (um)
   * - Cluster cull
     - 31,008
     - (87, 56)
     - 46 to 131
     - 10 to 135
   * - Compaction
     - 11,992
     - (207, 38)
     - 150 to 254
     - 9 to 76
   * - View state
     - 6,462
     - (36, 58)
     - 12 to 55
     - 12 to 124
   * - Input stage
     - 5,751
     - (79, 107)
     - 9 to 141
     - 52 to 183
   * - Triangle fetch
     - 3,369
     - (106, 114)
     - 43 to 134
     - 71 to 163
   * - Vertex output
     - 1,334
     - (247, 66)
     - 218 to 280
     - 43 to 91

The input stage spreads along the SRAM columns, where it writes every copy, and compaction fills the screened east arm between IX and VO.

A trial of the stock flow beyond placement, through the clock tree and detailed routing, routed this floorplan with no router violations and 82 tracks of global-route overflow, most of them on M6.
With abutted lane copies the same trial had left 12 spacing faults and shorts at the copies' lowest pins, which led to the gaps above.

Clock tree and routing
----------------------

The hook before the tree estimates clock wires on M5, takes the eight SRAM clock pins off ``clk``, and builds the core tree from BUFx12f buffers under a BUFx24 root with its skew bounded to 30 ps.
The hook after the tree gives each SRAM a BUFx12f of its own beside its clock pin, fed from the register tree's net whose arrival lies nearest 110 ps before the registers' mean arrival at SS, so that the SRAM inputs meet their hold without delay chains.
The same hook orders the scan chains by clock leaf, buffers every output port whose net also feeds logic, sets ``clock_tree_built``, sources the functional constraints again so that the port budgets count from the registers' mean arrival, and repairs setup and hold at both corners with margins of 10 and 15 ps, shift paths apart, at 10 ps within one clock leaf and 15 ps between leaves.

SRAM clock lead
~~~~~~~~~~~~~~~

Only V2 reaches the planned lead.
The others find no tree net that early within 100 um, and the wire to a farther one costs about 0.5 ps a micron.
The hook's log of the closing run gives:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead at SS
     - Lead at FF
   * - V0
     - 55.6 ps
     - 23.2 ps
   * - V1
     - 97.1 ps
     - 46.2 ps
   * - V2
     - 113.5 ps
     - 54.5 ps
   * - V3
     - 55.0 ps
     - 22.6 ps
   * - V4
     - 96.3 ps
     - 45.4 ps
   * - V5
     - 70.0 ps
     - 34.2 ps
   * - IX
     - 98.8 ps
     - 47.6 ps
   * - VO
     - 61.6 ps
     - 28.4 ps

The lead that they have is enough, because no path through an SRAM limits any path group.
On the routed layout (``make worst-paths``), the worst setup path from an SRAM output keeps +444.4 ps at SS and the worst into an SRAM input +468.4 ps, against +33.6 ps for the block's worst path, in lane 0.
A smaller lead only moves slack from the read paths to the write paths, and both have over 400 ps to give.
Hold into the SRAM inputs keeps +23.5 ps at FF, at VO's address, with no hold buffer on any SRAM input.
A branch of their own would add buffers and skew for no slack that any path group needs.

Clock gates
~~~~~~~~~~~

``make gated-flops`` counts the flops whose clock passes a clock gate, on the final netlist:

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a clock gate
   * - Cluster cull
     - 3,915
     - 13.2%
   * - View state
     - 2,891
     - 99.6%
   * - Compaction
     - 2,688
     - 95.9%
   * - Input stage
     - 2,584
     - 99.4%
   * - Triangle fetch
     - 1,471
     - 94.0%
   * - Vertex output
     - 429
     - 90.0%
   * - Lanes, each
     - 409 and 400
     - 0%
   * - Slot control
     - 100
     - 0%
   * - Reset synchronizers
     - 12
     - 0%
   * - Block
     - 14,899
     - 69.2%

The lanes and slot control advance in every cycle, so they have no enable to gate, and the cluster cull gates only its holding and result registers.

Signals route on M2 to M7 and clocks on M4 to M7.
Global routing keeps the platform's reserve of 0.25 on every layer but M4 and M6, which carry the SRAM pin wires and get 0.15.
The run records give the overflow, the slack at each stage and the sign-off figures.

.. list-table::
   :header-rows: 1

   * - Make target
     - Result
   * - ``make place``
     - Placed design, ``3_place.def``
   * - ``make cts``
     - Clock tree, setup and hold repair, ``4_cts.odb``
   * - ``make route``
     - Global and detailed routing, ``5_route.odb``
   * - ``make final``
     - Final DEF, netlist and merged GDS in ``build/mcp``
   * - ``make views``
     - Hand-off views in ``build/views``
