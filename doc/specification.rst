Moncalieri-MCP specification
============================

Moncalieri-MCP is the meshlet and primitive cull pipeline of a mesh-shader GPU.
It takes meshlets from the mesh-shader export, rejects whole meshlets by their bounding sphere and normal cone, culls their triangles in two fixed-point lanes, and sends the surviving triangles and the vertices that they use to the primitive setup unit, renumbered and packed.
The GPU carries eight copies, one per shader engine.
The block is one flat hard macro in ASAP7, closed at 889 ps at the SS corner, with eight fakeram7_64x256 SRAMs.

What is seen at the ports and registers is specified in the interface page, which is binding for the RTL, the reference model and the testbench.
This page gives the structure, the clocking, the floorplan and the budgets behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Cycles per 124-triangle meshlet
   * - Input stage
     - ``mcp_input``
     - Skid buffer, beat decode, framing checks, write fan-out to all eight SRAMs
     - 33 beats
   * - Slot control
     - ``mcp_slot_control``
     - Four meshlet slots, SRAM port arbitration, meshlet order, bank tags
     -
   * - Cluster cull
     - ``mcp_cluster_cull``
     - Six plane tests and two cone passes, one a cycle, with an exact compare
     - 8 issue cycles
   * - View state
     - ``mcp_view_state``
     - APB slave, shadow bank, commit handshake, two active banks
     -
   * - Triangle fetch
     - ``mcp_triangle_fetch``
     - Index reads, two triangles a cycle, vertex read addresses
     - 62
   * - Cull lane
     - ``mcp_lane``, one per lane
     - Facing, zero-area, small-primitive and screen-edge tests
     - 62
   * - Compaction
     - ``mcp_compact``
     - Survivor and live-vertex masks, prefix sums, renumbering, packing four triangles a beat
     - up to 31 beats
   * - Vertex output
     - ``mcp_vertex_out``
     - Streams the live vertices in their new order
     - up to 64 beats
   * - Wrappers
     - ``mcp_sram_64x256``, ``mcp_clock_gate``, ``mcp_sync``, ``mcp_reset_sync``
     - SRAM, ICG cell, two-flop synchronizer, reset synchronizer
     -

The number of cull lanes is the parameter ``LANES`` of ``mcp``.
Two lanes sustain one 64-vertex, 124-triangle meshlet in 80 cycles.
One lane needs about 140 cycles for such a meshlet and three fewer vertex copies, so ``LANES`` is 2.

Size
----

The first synthesis gave 69,297 cells with two lanes and 61,978 with one, against a plan of about 50,000.
The cluster cull is about 31,000 cells, the compaction about 12,000 and the view state about 6,500, and each of these is above its planned budget.
The planned size is therefore about 70,000 cells at synthesis and about 85,000 placed with the clock tree, hold buffers and repair, which is within the specification's limit of 100,000.
The run record of the first synthesis gives the counts by unit.

Memories
--------

Each SRAM word address is the meshlet slot (2 bits) and the word within the meshlet (4 bits).
Vertex word w holds vertices 4w to 4w+3, and index word w holds triangles 8w to 8w+7.

.. list-table::
   :header-rows: 1

   * - Copy
     - Instance
     - Feeds
     - Port use per 80-cycle meshlet
   * - V0, V1, V2
     - ``u_vertex_copy_0`` to ``u_vertex_copy_2``
     - Lane 0, one copy for each corner of the triangle
     - 16 writes, 62 reads
   * - V3, V4, V5
     - ``u_vertex_copy_3`` to ``u_vertex_copy_5``
     - Lane 1
     - 16 writes, 62 reads
   * - VO
     - ``u_vertex_out_copy``
     - Vertex output
     - 16 writes, up to 16 reads
   * - IX
     - ``u_index_copy``
     - Triangle fetch and packer
     - 16 writes, 16 fetch reads, up to 16 packer reads

The SRAMs are single-ported, so the port budget sets the throughput.
A lane copy is busy for 78 of the 80 cycles, which is why the lanes stall for each vertex write and the fetch must cross a meshlet boundary without a bubble.
The index memory serves the packer first, then the fetch, then the writes, and a waiting triangle write holds ``ms_ready`` low.

Cluster-cull arithmetic
-----------------------

The cluster cull has three 24x24 significand multipliers, an FP32 subtract stage for the cone's vector, and an exact fixed-point sum of three products and two addends.
A product of two normal FP32 values has its least significant bit no lower than 2^-298 and its top no higher than 2^255, so a field of 560 bits with carry bits holds the exact sum of three products and two FP32 addends.
The plane test reads only the sign of that sum.
The cone passes normalize the sum by leading-zero anticipation and round once to FP32.
A compare stage with a multiplier of its own decides d ≥ k·√s from the signs of d and k and the exact products d·d and k²·s, over the cycles of the next meshlet's tests.
The implementation is described in the cluster-cull page.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 889 ps (1.125 GHz) at SS, 0.63 V, 100 C
     - Everything but the APB slave and the shadow bank
   * - ``pclk``
     - 5 ns
     - APB slave and shadow bank
   * - both, scan shift
     - 10 ns
     - ``scan_en`` and ``test_mode`` at 1

The two clocks are asynchronous.
Two crossings join them.
The commit request and its acknowledge cross as a four-phase handshake through two-flop synchronizers.
The shadow bank crosses as qualified data, since it is stable while a commit is pending and is sampled only after the synchronized request.
Both crossings are bounded by a maximum delay of one ``clk`` period in the constraints.

Each reset passes a two-flop synchronizer and two more flops on its own clock, so every internal reset asserts and releases on a clock edge.
The logic uses synchronous resets, because the kit's scan flops have no asynchronous reset.
The synchronized reset of a bank forces its clock gate open while it is applied.
A third synchronizer carries ``rst_n`` into ``pclk`` for the rule that clears the shadow bank when both resets are asserted.
The synchronizer flops stay out of the scan chains, and ``test_mode`` holds the internal resets inactive.

Timing budget
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Setup at SS
   * - Clock period
     - 889 ps
   * - Uncertainty
     - 27 ps
   * - OCV, 5% of the launch and capture paths
     - about 45 ps
   * - Clock-to-output and setup of an LVT flop
     - about 80 ps
   * - Skew
     - about 30 ps
   * - Logic between flops
     - about 700 ps
   * - Logic from a flop to an SRAM input, whose clock arrives about 110 ps early at SS
     - about 590 ps

Port budgets count from the mean clock arrival at the registers.
An export input arrives 445 ps after the clock, which leaves about 330 ps for the input stage's first logic.
An output must leave 355 ps before the next edge, so every output is driven from a flop near the east edge.
APB ports have 2 ns on a 5 ns clock.

The SRAM clock pins are taken off the macro tree and driven from the register tree about 60 ps early at FF (about 110 ps at SS), so that their 50 ps input hold needs no delay chain on each of their 264 inputs.
Every SRAM input is registered in a flop beside its column for that reason.

Floorplan
---------

The outline is an L, a rectangle of width 1.4 H and height H with its north-east quarter (x above 0.7 H, y above 0.5 H) notched out for the neighbouring tessellator's buffers.
The L's own area is 1.4 H² − 0.35 H² = 1.05 H².
At 50% starting utilization of that area by standard cells and SRAMs, H² = (cell area + 12,450 um²) / 0.525.
With about 9,000 um² of cells, H is about 200 um.
The floorplan page gives the placed figures and the scripts that build the outline.

The lane copies stand in two columns of three, pins facing east, V0 to V2 against the west edge and V3 to V5 about 75 um further east, so that each lane lies between its own copies and the next column.
The input stage, cluster cull, view state and fetch sit in the strip below the columns.
IX sits near the inner corner of the L, where the packer and the fetch both reach it, and VO near the east edge beside the vertex output.
Compaction sits at the inner corner, where the block narrows to half its height, and the east arm's density is screened to spread the renumbering network.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - West, below the SRAM columns
     - ``ms_*``
     - M4, M6
   * - East
     - ``prim_*``, ``vtx_*``
     - M4, M6
   * - South, west part
     - ``apb_*``, ``pclk``, ``presetn``
     - M5, M7
   * - South, middle
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_*``
     - M5, M7

Signals route on M1 to M7, and M8 and M9 carry power.
The power grid has follow-pins on M1 and M2, M5 straps across the rows and over the SRAMs, M6 straps, and the main mesh on M8 and M9.
The block's supply pins are its M9 straps.
The static drop limit is 3% per rail, with 4 mW per SRAM.

Scan and clock gating
---------------------

Clock gates are the kit's ICG cell behind ``mcp_clock_gate``, one per unit and per register bank with an enable, with the test enable on ``scan_en``.
After the floorplan every plain flop is swapped for a scan flop, and after the first global placement eight chains are stitched by location, seven on ``clk`` and one on ``pclk``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Setup and hold, both modes, SS with 5% OCV and FF
     - met
   * - SLVT cells
     - at most 28%
   * - Static IR drop per rail
     - at most 3%
   * - Last survivor bit to first primitive beat
     - at most 6 cycles
   * - Sustained rate, 64 vertices and 124 triangles a meshlet
     - at most 80 cycles a meshlet

RTL freeze
----------

The RTL is frozen as of this revision of the specification.
The bench reaches the sign-off's coverage bars on lines and branches, and every mutant drawn but one is caught.
A later change to the RTL needs a reason from a report, a review finding or a failing test, and coverage runs in CI from here on.

.. list-table::
   :header-rows: 1

   * - Frozen outline
     - Value
   * - H
     - 207.90 um
   * - Die and core, bounding box
     - 291.06 um wide, 207.90 um high, 60,511 um²
   * - Notch
     - x above 145.53 um and y above 103.95 um
   * - Area of the L
     - 45,384 um²

One-lane derivative
-------------------

The size parameter of the specification is the number of cull lanes.
Besides the two-lane block, which release 1.0 (``mcp``, 889 ps) and the 1.2 GHz grade (``mcp_1200``, 833 ps) build, the same frozen RTL is built with one lane as a hard block of its own, the sign-off level ``mcp_1lane``.
Everything above stands for it, except what the lane count changes:

.. list-table::
   :header-rows: 1

   * - Item
     - ``mcp``
     - ``mcp_1lane``
   * - Cull lanes and SRAMs
     - 2 lanes; six lane copies V0 to V5, VO and IX: eight SRAMs
     - 1 lane; three lane copies V0 to V2, VO and IX: five SRAMs, under the instance names that ``mcp`` gives them
   * - Sustained rate, 64 vertices and 124 triangles a meshlet
     - at most 80 cycles a meshlet
     - at most 140 cycles a meshlet, on the RTL and on the routed netlist
   * - Outline
     - L with H = 207.90 um
     - the same L shape, with H from 50% utilization of the L by the derivative's first synthesis, rounded up to 2.7 um and then fixed: H = 180.90 um, bounding box 253.26 x 180.90 um, notch above x = 126.63 um and y = 90.45 um
   * - Size
     - about 70,000 cells at synthesis
     - about 62,000 cells at synthesis (61,978 at the first), within the derivative's limit of 90,000

Clocks, on-chip variation, uncertainty, modes, ports, edges, budgets, the remap bound, the SLVT share, the drop limit, the layers and the hold reserve are those of ``mcp``.
The top module stays ``mcp``: the derivative's design file defines ``MCP_LANES`` as 1, and ``LANES`` takes its default from that define, 2 without it.
With one lane each lane copy takes 16 vertex writes and 124 triangle issues for a 64-vertex, 124-triangle meshlet, 140 cycles, so the fetch must issue in every cycle without a vertex write; the workload run of the testbench with one lane measures 138.22 cycles a meshlet (``runs/one_lane.rst``).
