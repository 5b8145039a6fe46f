Integration notes
=================

This page is for the shader-engine integrator who places eight copies of the block.
The ports, registers and behaviour are specified in the interface page.

Hand-off views
--------------

``make views`` builds every view from the routed block into ``build/views``, and ``make check-views`` compares the LEF, both timing models and the netlist with that block.
In each model it compares, within 12 ps, every setup, hold and clock-to-output arc of the port groups, the APB's combinational arcs from ``apb_paddr``, ``apb_psel``, ``apb_penable`` and ``apb_pwrite`` to ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``, and the setup arcs of ``rst_n`` and ``presetn``: 2,752 table entries a corner.
The LEF and the Liberty models name their generator in their first line.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
     - Corner
     - Contents
     - SRAM
   * - GDS
     - ``mcp.gds``
     - Any
     - Merged layout of the cells, wires and power grid
     - Its abstract only, since the kit has no layout for fakeram7_64x256
   * - LEF
     - ``mcp.lef``
     - Any
     - Abstract of the bounding box, with every pin as placed and the notch obstructed on every routing layer
     - Obstructed on M1 to M4 over the whole macro, and above it wherever the power grid runs
   * - Liberty
     - ``mcp_SS.lib``, ``mcp_FF.lib``
     - SS and FF, one a file
     - Setup and hold at the inputs, clock-to-output delays at the outputs and the clock's insertion delay, from the routed parasitics with no derate and no driving cell on the ports
     - Timed from its typical-only view at both corners, so paths through it are estimates
   * - Netlist
     - ``mcp_final.v``
     - Any
     - Final netlist with scan chains, the one that the sign-off read
     - Eight instances of fakeram7_64x256
   * - SPEF
     - ``mcp.spef``
     - Any, since ASAP7 gives one set of parasitics for every corner
     - Parasitics extracted from the routed layout
     - The wires to its pins, nothing inside it
   * - SDC
     - ``mcp_func.sdc``, ``mcp_shift.sdc``
     - SS and FF
     - The functional and scan-shift constraints
     - Its own delays derated by 10% either way, since its view is typical-only

Apply your own on-chip variation to the timing models, since they carry none.
Time them with propagated clocks, because with an ideal clock a timer takes the insertion delay out of every clock-to-output delay.
A timer reads a clock-to-output table at your load plus the output pin's capacitance, which is the block's own wire to the pin.

Speed grades
------------

The block comes in two grades with the same RTL, outline, pins and port budgets: ``mcp`` at 889 ps (1.125 GHz) and ``mcp_1200`` at 833 ps (1.2 GHz); the section One-lane derivative below gives the third variant, which has an outline and pins of its own.
Every signal pin of ``mcp_1200`` lies where ``mcp`` has it, on the same layer, so either grade drops into the same place; ``make footprint`` checks this.
The figures on this page are those of ``mcp`` unless a row names the grade.
``make views-1200`` builds the grade's views into ``build/mcp_1200/views``, under the same file names as above, and ``views/mcp_1200`` holds its LEF and Liberty models.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mcp``
     - ``mcp_1200``
   * - ``clk`` period
     - 889 ps
     - 833 ps
   * - Mean ``clk`` arrival at the registers from the pin, SS and FF
     - 330.2 ps and 202.1 ps
     - 299.3 ps and 178.7 ps
   * - Mean ``pclk`` arrival at the registers from the pin, SS and FF
     - 210.1 ps and 126.1 ps
     - 218.0 ps and 129.3 ps
   * - ``clk`` skew over every register, SS
     - 30.5 ps
     - 46.0 ps
   * - Largest skew within one port group's registers, SS (``make port-skew``)
     - 15.5 ps
     - 17.8 ps
   * - Hold at FF inside the block, both modes
     - +10.4 ps
     - +11.0 ps
   * - Power on the workload at TT, SRAMs included as the section Workload power explains
     - 78.4 mW
     - 82.8 mW
   * - Static drop, worst rail
     - 1.80%
     - 1.87%
   * - ``ms_ready`` leaves within, after the edge
     - 444 ps
     - 388 ps
   * - ``prim_*`` and ``vtx_*`` outputs leave within, after the edge
     - 534 ps
     - 478 ps

Your flat timing takes 4 to 6 ps of hold from a block's paths, so keep at least that much: the grade keeps +11.0 ps at FF, and ``mcp`` +10.4 ps.
The grade's static drop of 1.87% stays within the 2.0% that the static drop section below gives the block.
The figures of both grades come from each level's whole sign-off with ``--record`` on its release 1.3 layout (commit 24a5a30 for ``mcp``, 3a3eeb1 for ``mcp_1200``), and the skew within a port group from the own check on the same layouts.

One-lane derivative
-------------------

The derivative ``mcp_1lane`` is the same RTL with one cull lane and five SRAMs, at 889 ps in its own, smaller L, for an engine that accepts one 64-vertex, 124-triangle meshlet every 140 cycles.
``make views-1lane`` builds its views into ``build/mcp_1lane/views`` under the same file names as above, and ``views/mcp_1lane`` holds its LEF and Liberty models.
Its ports, port budgets, clocks, resets, register map and scan ports are those of ``mcp``; its outline, pins, grid extent, timing and power are its own, and the rest of this page gives ``mcp``'s.

The three variants share the macro name ``mcp``.
``mcp`` and ``mcp_1200`` share the footprint and differ in timing; the derivative differs in footprint and timing.
Never put views of two variants into one library: each of your libraries holds one variant's LEF, its Liberty models and its netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mcp_1lane``
   * - Bounding box
     - 253.26 x 180.90 um, 45,815 um²
   * - Corners of the L
     - (0, 0), (0, 180.90), (126.63, 180.90), (126.63, 90.45), (253.26, 90.45), (253.26, 0)
   * - Notch, for the tessellator's buffers
     - x from 126.63 to 253.26 um, y from 90.45 to 180.90 um: 126.63 x 90.45 um, against 145.53 x 103.95 um in ``mcp``
   * - Area of the L
     - 34,361 um²
   * - ``clk`` period
     - 889 ps
   * - Mean ``clk`` arrival at the registers from the pin, SS and FF
     - 270.2 ps and 160.2 ps
   * - Mean ``pclk`` arrival at the registers from the pin, SS and FF
     - 177.9 ps and 102.3 ps
   * - ``clk`` skew over every register, SS
     - 38.6 ps
   * - Largest skew within one port group's registers, SS (``make port-skew-1lane``)
     - 18.6 ps, the ``ms_*`` inputs' registers
   * - Hold at FF inside the block, both modes
     - +11.4 ps
   * - Power on the workload at TT
     - 51.0 mW, of which 35.9 mW in the SRAMs: 15.9 mW from the SRAM's typical model and 4 mW each that the power check adds from the limits
   * - Static drop, worst rail, with 4 mW for each SRAM
     - VSS 1.47% (10.3 mV) at VO, VDD 1.33% (9.3 mV) at the clock buffer of V0
   * - ``ms_ready`` leaves within, after the edge
     - 444 ps
   * - ``prim_*`` and ``vtx_*`` outputs leave within, after the edge
     - 534 ps

Check that the tessellator's buffers fit into the smaller notch before you choose the derivative.
Its drop of 1.47% stays within the block's share of 2.0% that the section Static drop gives, and its hold of +11.4 ps keeps more than the 4 to 6 ps that your flat timing takes.
The figures come from the derivative's whole sign-off with ``--record`` on its release 1.3 layout (commit 9a5dc07), and the skew within a port group from the own check on the same layout.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Span along the edge
     - Layers
   * - ``ms_*``
     - 261
     - West, x = 0
     - y from 18.19 to 33.52 um
     - M4 (160), M6 (101)
   * - ``prim_*``
     - 134
     - East, x = 253.26 um
     - y from 16.72 to 36.97 um
     - M4 (93), M6 (41)
   * - ``vtx_*``
     - 67
     - East, x = 253.26 um
     - y from 34.19 to 38.60 um
     - M4 (40), M6 (27)
   * - ``apb_*``, ``pclk``, ``presetn``
     - 83, ``pclk`` at x = 62.03 um and ``presetn`` at x = 63.18 um
     - South, y = 0
     - x from 44.18 to 63.28 um
     - M5 (49), M7 (34)
   * - ``scan_in[7:0]``
     - 8
     - South
     - x from 72.40 to 72.78 um
     - M5, M7
   * - ``clk``
     - 1
     - South
     - x = 93.08 um
     - M5
   * - ``rst_n``, ``scan_en``
     - 2
     - South
     - x = 101.87 and 106.48 um
     - M5
   * - ``scan_out[7:0]``
     - 8
     - South
     - x from 114.83 to 116.46 um
     - M5, M7
   * - ``test_mode``
     - 1
     - South
     - x = 180.88 um
     - M7

The spans come from the final DEF of the recorded layout.
The derivative's M9 supply straps follow ``mcp``'s pitch and offsets: 12 VSS straps at x = 2.7 + 21.6 k um and 12 VDD straps at x = 13.5 + 21.6 k um, k = 0 to 11, each 1.6 um wide, from y = 0 to 180.90 um west of the notch and to 89.45 um in the east arm.
Its chains hold 1,796 flops on ``clk`` (chain 0, ``scan_out`` as ``scan_in``), 1,797 each (chains 1 to 6, inverted) and 962 on ``pclk`` (chain 7, as ``scan_in``), spare flops included, as ``scripts/scan_chains.py`` traces them in the final netlist of the same layout.

Outline and notch
-----------------

The block is an L.
Its origin is the lower left corner, and the DEF gives the outline as a polygon of six corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bounding box
     - 291.06 x 207.90 um, 60,511 um²
   * - Corners of the L
     - (0, 0), (0, 207.90), (145.53, 207.90), (145.53, 103.95), (291.06, 103.95), (291.06, 0)
   * - Notch
     - x from 145.53 to 291.06 um, y from 103.95 to 207.90 um
   * - Area of the L
     - 45,384 um²
   * - Row and site grid
     - rows of 0.27 um from y = 0, sites of 0.054 um from x = 0

The notch is left free for the tessellator's buffers, which you place there.
The block has no rows, cells, wires, vias, pins or supply straps in the notch, on any layer from M1 to Pad.
Its own cells and signal wires run up to both notch edges, so treat each edge as the edge of any other block.
Both edges lie on the row and site grid, so rows that you cut in the notch line up with the block's.

The LEF abstract is the bounding box with the notch filled by obstructions on every layer, since a LEF macro is a rectangle.
Take the free area from the DEF outline, or remove those obstructions in your floorplan, or your placer will keep the tessellator's buffers out of the notch.

Pins
----

Every signal pin is a rectangle on the die edge.
The table gives the placed pins of ``mcp``'s release 1.3 layout, which its whole sign-off with ``--record`` checked (commit 24a5a30).

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
     - Span along the edge
     - Layers
   * - ``ms_*``
     - 261, ``ms_ready`` the only output
     - West, x = 0
     - y from 41.87 to 60.56 um
     - M4 (162), M6 (99)
   * - ``prim_*``
     - 134, ``prim_ready`` the only input
     - East, x = 291.06 um
     - y from 35.05 to 52.11 um
     - M4 (86), M6 (48)
   * - ``vtx_*``
     - 67, ``vtx_ready`` the only input
     - East, x = 291.06 um
     - y from 47.44 to 52.04 um
     - M4 (43), M6 (24)
   * - ``apb_*``, ``pclk``, ``presetn``
     - 83, ``pclk`` at x = 58.26 um and ``presetn`` at x = 66.32 um
     - South, y = 0
     - x from 37.52 to 66.32 um
     - M5 (48), M7 (35)
   * - ``clk``
     - 1
     - South
     - x = 102.54 um
     - M5
   * - ``rst_n``, ``scan_en``
     - 2
     - South
     - x = 129.42 and 125.96 um
     - M5
   * - ``test_mode``
     - 1
     - South
     - x = 199.31 um
     - M7
   * - ``scan_in[3:0]``
     - 4
     - South
     - x from 83.24 to 83.44 um
     - M5, M7
   * - ``scan_in[7:4]``
     - 4
     - South
     - x from 207.63 to 207.85 um
     - M5, M7
   * - ``scan_out[7:0]``
     - 8
     - South
     - x from 174.99 to 176.17 um
     - M5, M7

The pins of each interface sit close together within the stretch of edge that the floorplan allows them, so your wires to a neighbouring unit can stay short.
Signals inside the block route on M1 to M7 only.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS.
They belong to the grid below, which the flow builds from the cells' rails up.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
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
     - main mesh and the supply pins

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps
     - Centres of the straps
     - Extent in y
   * - VSS
     - 14, 1.6 um wide
     - x = 2.7 + 21.6 k um, k = 0 to 13
     - 0 to 207.90 um for x below 145.53 um, 0 to 102.95 um in the east arm
   * - VDD
     - 13, 1.6 um wide
     - x = 13.5 + 21.6 k um, k = 0 to 12
     - 0 to 207.90 um for x below 145.53 um, 0 to 102.95 um in the east arm

VSS and VDD straps alternate 10.8 um apart.
Strap the engine's grid to every one of them.
The block uses M9 itself, so your straps cross it on the Pad layer, which is free over the whole L, and drop V9 vias onto each M9 strap.

Static drop
~~~~~~~~~~~

The specification allows a static drop of 3% per rail from the engine's supply to any cell.
The block's drop and your grid's drop add, so the 3% is shared out between the two levels.

.. list-table::
   :header-rows: 1

   * - Share of the 3%
     - Limit
     - Measured
   * - Block, from its M9 pins to its cells
     - 2.0% (14 mV)
     - VDD 1.80% (12.6 mV) at the clock buffer of V0, VSS 1.31% (9.2 mV) at VO
   * - Engine grid, from the supply to the block's M9 pins
     - 1.0% (7 mV)
     - yours to measure, with the eight blocks at the workload power below

The block takes 2.0%, above its measured drop so that a rebuilt layout still fits, and leaves 1.0% to your grid.
The measured drops come from each level's whole sign-off with ``--record`` on its release 1.3 layout (commit 24a5a30 for ``mcp``), with the workload's activity, ideal supplies on the M9 pins and 4 mW for each SRAM.
The percentages are of the 0.70 V supply that the run used.

Workload power
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Clock network
     - 5.91 mW
   * - Flops
     - 9.71 mW
   * - Logic
     - 5.41 mW
   * - SRAMs, an estimate
     - 57.38 mW
   * - Total
     - 78.40 mW
   * - Of the total, leakage
     - 1.17 mW
   * - Workload run, length and energy
     - 2,977.7 ns, 233.4 nJ

The figures come from each level's whole sign-off with ``--record`` on its release 1.3 layout (commit 24a5a30 for ``mcp``), at the typical corner with the activity of the testbench's sustained workload run.
The kit's SRAM has only an abstract model, so the SRAM share and the total are estimates.

The SRAM share has two parts.
The SRAM's typical Liberty model gives 25.38 mW on the workload, about 3.2 mW each, and the sign-off's power check adds to each SRAM the power that the level's limits name under ``macro_mw``, 4 mW, 32 mW for eight: 57.38 mW, about 7.2 mW each.
For ``mcp_1200`` the model gives 27.01 mW, about 3.4 mW each, and the limits add 4.3 mW each, 34.4 mW: 61.41 mW, about 7.7 mW each (each level's whole sign-off with ``--record`` on its release 1.3 layout, commit 3a3eeb1).
The 4 mW and 4.3 mW are the figures that the static drop analysis draws at each SRAM, not a measured power.

Clocks
------

Drive ``clk`` at 1.125 GHz and ``pclk`` at 200 MHz from unrelated sources.
Each clock's tree inside the block starts at its pin, and the block's registers take the edge after the insertion delay below.
Balance your tree with each clock pin of the block as a sink whose insertion delay is that mean arrival.
The block's ``clk`` pin then takes its edge 330.2 ps before the exporter's and the setup unit's registers at the slow corner, and 202.1 ps before them at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk`` at SS
     - ``clk`` at FF
     - ``pclk`` at SS
     - ``pclk`` at FF
   * - Mean clock arrival at the registers, from the pin
     - 330.2 ps
     - 202.1 ps
     - 210.1 ps
     - 126.1 ps
   * - Skew at the port registers
     - 16.1 ps (739 registers)
     - 11.0 ps (739 registers)
     - 5.6 ps (963 registers)
     - 6.9 ps (963 registers)
   * - Skew over every register of the clock
     - 30.5 ps
     -
     -
     -

The figures come from each level's whole sign-off with ``--record`` on its release 1.3 layout (commit 24a5a30 for ``mcp``), with parasitics extracted from the routed layout and a BUFx2 driving each clock pin, as the constraints assume.
At the typical corner the mean arrivals are 248.3 ps on ``clk`` and 156.5 ps on ``pclk``.
The eight SRAM clocks are taken from the register tree ahead of the registers, so they add nothing that you need to balance.

Timing at the boundary
----------------------

The port budgets of the specification count from the mean clock arrival at the block's port registers, not from the clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Budget for setup
     - Budget for hold
   * - ``ms_valid``, ``ms_data``, ``ms_kind``, ``ms_last``
     - West
     - ``clk``
     - arrive at most 445 ps after the edge
     - change no earlier than the edge
   * - ``ms_ready``
     - West
     - ``clk``
     - leaves within 444 ps of the edge, 445 ps before the next
     - changes no earlier than the edge
   * - ``prim_valid``, ``prim_data``, ``prim_count``, ``prim_last``, ``vtx_valid``, ``vtx_data``, ``vtx_last``
     - East
     - ``clk``
     - leave within 534 ps of the edge, 355 ps before the next
     - change no earlier than the edge
   * - ``prim_ready``, ``vtx_ready``
     - East
     - ``clk``
     - arrive at most 355 ps after the edge
     - change no earlier than the edge
   * - ``apb_*``
     - South
     - ``pclk``
     - 2.0 ns in and out
     - change no earlier than the edge
   * - ``scan_in``, ``scan_out``, chains 0 to 6, functional mode
     - South
     - ``clk``
     - 445 ps in and out
     - change no earlier than the edge
   * - ``scan_in[7]``, ``scan_out[7]``, functional mode
     - South
     - ``pclk``
     - 2.0 ns in and out
     - change no earlier than the edge
   * - Every port, scan shift at 10 ns
     - all
     - both
     - 2.0 ns in and out
     - change no earlier than the edge
   * - ``rst_n``, ``presetn``
     - South
     - none
     - asynchronous
     - asynchronous

The timing models give ``rst_n`` a setup arc against ``clk`` and against ``pclk``, and ``presetn`` one against ``pclk``, at the first flops of their reset synchronizers.
The block's own constraints bound both pins by one core period from the pin to those flops, clock latency left out, and a model cannot hold that bound, so time the reset pins against the setup arcs or keep the bound in your flat constraints.

The constraints assume a BUFx2 (LVT) driving every input and 4 fF on every pin.
In each level's whole sign-off with ``--record`` on its release 1.3 layout (commit 24a5a30 for ``mcp``), the outputs kept 149.9 ps of setup margin at the slow corner (``ms_ready``) and 36.0 ps of hold margin at the fast corner (``apb_pready``).

Resets
------

Each reset enters a synchronizer of its own clock and acts on its domain alone.
Both clocks must run while their reset is held.

#. At power-up, assert ``rst_n`` and ``presetn`` together.
#. Until the fourth rising ``clk`` edge after ``rst_n`` falls, the core outputs (``ms_ready``, ``prim_*``, ``vtx_*``) are undefined, and until the fourth ``pclk`` edge after ``presetn`` falls, so are the APB outputs. Keep the exporter idle, hold the setup unit in reset and make no APB access until then.
#. Hold both resets for at least 8 ``pclk`` cycles (40 ns) of overlap. This clears the shadow bank and any commit request.
#. Release them. Each domain leaves reset at the fourth rising edge of its clock after its pin rises, and ``ms_ready``, ``prim_valid`` and ``vtx_valid`` stay low until the core domain does.
#. In the first cycle after the core reset ends, the block accepts a descriptor beat and discards any other beat. An APB access in the first cycle after the APB reset ends completes as usual.

Later, either reset may be asserted alone, for at least 8 cycles of its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect at the ports
   * - ``rst_n`` alone
     - ``ms_ready``, ``prim_valid`` and ``vtx_valid`` fall at the fourth ``clk`` edge after ``rst_n`` falls, and every meshlet in flight is lost. A beat accepted before then is lost with its meshlet. The shadow bank keeps its contents.
   * - ``presetn`` alone
     - ``apb_pready`` stays low, so an access waits. Meshlet traffic goes on.

The port handshakes are gated by the synchronized reset, not by ``rst_n`` itself, so they change only on a ``clk`` edge.
Reset the primitive setup unit together with ``rst_n``, since an output stream cut by the reset ends without its last beat.
The block drops the rest of a cut input meshlet by itself, so the exporter needs no reset.

Programming the view state
--------------------------

APB accesses take no wait states.
Write only the registers that change, since the shadow bank keeps its contents, also through a core reset.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Address
     - Data
   * - 1
     - Write CONTROL
     - 0x000
     - test enables in bits 7:0
   * - 2
     - Write PLANE, plane i (0 to 5), component k (A, B, C, D)
     - 0x010 + 16i + 4k
     - FP32
   * - 3
     - Write CAMERA x, y, z
     - 0x070, 0x074, 0x078
     - FP32
   * - 4
     - Write X_MIN, X_MAX, Y_MIN, Y_MAX
     - 0x080, 0x084, 0x088, 0x08C
     - signed, 8 fractional bits, in bits 21:0
   * - 5
     - Write COMMIT
     - 0x100
     - 1
   * - 6
     - Read COMMIT until bit 0 reads 0
     - 0x100
     -

Every meshlet whose descriptor is accepted after step 6 uses the new state.
Meshlets accepted during the commit may use either the old or the new state, and switch once.
With no meshlet in flight, COMMIT bit 0 reads 0 from 20 ``clk`` periods plus 10 ``pclk`` periods after the write that requests the commit.
A write to the shadow bank or to COMMIT while a commit is pending is refused with ``apb_pslverr`` and changes nothing.

Scan
----

Hold ``test_mode`` at 1 for any scan operation, which holds both internal resets inactive, and hold ``rst_n`` and ``presetn`` high while you shift.
Lower ``test_mode`` only once both reset pins have been high for four cycles of their clocks, because the reset synchronizers keep sampling their pins while ``test_mode`` holds only their outputs.
With ``scan_en`` at 1 every flop except the 18 of the reset and commit synchronizers shifts from its chain's ``scan_in`` to its ``scan_out``.
Shift at 100 MHz on both clocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Spare flops among them
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 2,002
     - 15
     - same
   * - 1
     - ``clk``
     - 2,003
     - 10
     - inverted
   * - 2
     - ``clk``
     - 2,002
     - 10
     - same
   * - 3
     - ``clk``
     - 2,003
     - 15
     - inverted
   * - 4
     - ``clk``
     - 2,002
     - 10
     - same
   * - 5
     - ``clk``
     - 2,003
     - 8
     - inverted
   * - 6
     - ``clk``
     - 2,003
     - 31
     - inverted
   * - 7
     - ``pclk``
     - 962
     - 0
     - same

The lengths come from ``mcp``'s final netlist of release 1.3, traced by ``scripts/scan_chains.py``, and count the 99 spare flops; the flow's reports of each level give its own chains.
The scan flop has only an inverted output, so the data inverts at every flop, and a chain of odd length delivers its pattern inverted.
Chains 0 to 6 each hold one stripe of the core clock's flops, taken from west to east, and chain 7 holds every flop on ``pclk``.
Within a chain the flops follow each other by clock leaf, so that 94.2% of the steps between flops stay on one leaf in release 1.3 (``make scan-hops``).
The flow writes the order of every chain, from ``scan_in`` to ``scan_out``, to ``scan_chains_cts.txt`` among its reports, once the clock tree stands; ``scan_chains.txt`` holds the first order, after placement.

Spare cells
-----------

From release 1.3 on, every level holds spare clusters in its base, so that a later logic fix can be made in the metal and via layers alone.
They stand on a 20 um grid over the rows of the L, along the SRAM edges, and wherever a cell would otherwise lie more than 25 um from a cluster, and three more clusters stand on the APB read path near the south edge.
The notch, the SRAMs and the gaps between stacked copies hold none.
``runs/spares.png``, ``runs/spares_1200.png`` and ``runs/spares_1lane.png`` show them over each level's layout, and ``flow/spares_mcp.txt``, ``flow/spares_mcp_1200.txt`` and ``flow/spares_mcp_1lane.txt`` give each cluster's planned place.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a grid cluster
     - In an APB cluster
     - ``mcp``, ``mcp_1200``
     - ``mcp_1lane``
   * - INVx2
     - 2
     - 3
     - 207
     - 159
   * - BUFx2
     - 1
     - 0
     - 99
     - 75
   * - NAND2xp5
     - 2
     - 1
     - 201
     - 153
   * - NOR2xp33
     - 2
     - 1
     - 201
     - 153
   * - AND2x2
     - 1
     - 4
     - 111
     - 87
   * - OR2x2
     - 2
     - 7
     - 219
     - 171
   * - AO22x1
     - 1
     - 0
     - 99
     - 75
   * - OAI21xp5
     - 1
     - 0
     - 99
     - 75
   * - XOR2xp5
     - 1
     - 0
     - 99
     - 75
   * - SDFHx1 scan flop
     - 1
     - 0
     - 99
     - 75
   * - TIEHIx1 and TIELOx1
     - 1 each
     - 1 each
     - 102 each
     - 78 each
   * - Clusters, grid and APB
     -
     -
     - 99 and 3
     - 75 and 3
   * - Cells
     - 16
     - 18
     - 1,638
     - 1,254

All are LVT.
Every spare instance's name begins with ``spare_`` and its cluster's name, such as ``spare_c012_nand2_1`` or ``spare_a0_or2_6``, and each cluster's tie nets are ``spare_CLUSTER_hi`` and ``spare_CLUSTER_lo``.
Every gate input is tied to its cluster's TIEHI (NOR2 and OR2) or TIELO (the rest), every gate output is open, and the gates and tie cells are ``dont_touch``.
The spare flops are stitched into the ``clk`` chains 0 to 6 like every other flop, with D on their cluster's TIELO, so a change that takes one keeps the chain and its length; the chain lengths in the Scan section count them.
They are registers with a constant D, so they add no path to time, and they drive only the next scan input, its hold buffers or ``scan_out``.
The spares move no pin: every level's signal pins, ``clk`` among them, stand where its release 1.2 abstract has them, and ``make footprint`` compares each level's abstract with a copy of that abstract in ``views/release_1_2/``.

ID register
-----------

Every level has a read-only ID register at 0x0F8, which gives the block code, the level, the lane count and the revision.
A read returns the level's value with ``apb_pslverr`` low, and a write is refused with ``apb_pslverr`` and changes nothing.
The interface page's register map gives the fields.

.. list-table::
   :header-rows: 1

   * - Level
     - ID at 0x0F8
   * - ``mcp``
     - 0x4D43_0202
   * - ``mcp_1200``
     - 0x4D43_1202
   * - ``mcp_1lane``
     - 0x4D43_2102

Revision 2 marks the layouts of release 1.5, the first made from the RTL that meets the sustained rate and the remap bound under back-pressure.
Revision 1 marks the metal revisions of release 1.4 (0x4D43_0201, 0x4D43_1201 and 0x4D43_2101), which were never released, and on release 1.3 and earlier the read is refused.
Software that finds revision 1 or a refused read must allow more than 80 cycles a meshlet on a two-lane level, up to the figures that the release notes give in their section on the rate and bound of earlier releases.

