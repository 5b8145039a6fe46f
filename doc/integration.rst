Integration notes
=================

This page is for the shader-engine integrator who places eight copies of the block.
The ports, registers and behaviour are specified in the interface page.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views``
     - Contents
   * - GDS
     - ``mcp.gds``
     - Merged layout of the cells and wires, in which the SRAMs stand as their abstracts, since the kit has no layout for fakeram7_64x256
   * - LEF
     - ``mcp.lef``
     - Abstract of the bounding box of the L, with the notch obstructed on every layer
   * - Liberty
     - ``mcp_SS.lib``, ``mcp_FF.lib``
     - Timing models, each written in a session with one corner loaded and without the driving cell on the ports
   * - Netlist
     - ``mcp_final.v``
     - Final netlist with scan chains
   * - SPEF
     - ``mcp.spef``
     - Parasitics extracted from the routed layout, which ASAP7 gives as one set for every corner
   * - SDC
     - ``mcp_func.sdc``, ``mcp_shift.sdc``
     - The functional and scan-shift constraints

``make views`` builds them all from the routed block.

Clocks and resets
-----------------

Drive ``clk`` at 1.125 GHz and ``pclk`` at 200 MHz from unrelated sources.
Both clocks must run while their reset is held.
Assert ``rst_n`` and ``presetn`` together at power-up and hold the overlap for at least 8 ``pclk`` cycles, so that no commit is left pending.

Reset the primitive setup unit together with ``rst_n``.
A reset cuts any meshlet in flight, and an output stream cut in this way ends without its last beat.
The block drops the rest of a cut input meshlet by itself, so the exporter needs no reset.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget
   * - ``ms_*``
     - West
     - Inputs arrive up to 445 ps after the clock, and ``ms_ready`` leaves within 444 ps
   * - ``prim_*``, ``vtx_*``
     - East
     - Outputs are valid 355 ps before the next clock edge, and readies may arrive up to 355 ps after it
   * - ``apb_*``
     - South
     - 2.0 ns in and out on ``pclk``

Budgets count from the mean clock arrival at the block's port registers, so the block's insertion delay must be matched by the neighbouring units' clock taps.
The constraints state the driver (BUFx2 LVT) and the 4 fF load assumed at every port.

Programming the view state
--------------------------

#. Write CONTROL, the six planes, the camera and the screen edges.
#. Write 1 to COMMIT.
#. Poll COMMIT until bit 0 reads 0.

Meshlets whose descriptors are sent after step 3 use the new state.
Meshlets sent during the commit may use either the old or the new state, and switch once.
A write during a pending commit is refused with ``apb_pslverr``.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS.
Connect them from the engine's grid at every strap.
The static drop inside the block is held to its own 3% share, and the engine's grid drop adds to it.
Take 4 mW for each SRAM in IR analysis.

Scan
----

Hold ``test_mode`` at 1 for any scan operation, which holds both internal resets inactive.
With ``scan_en`` at 1 every flop but the reset synchronizers shifts.
Chains 0 to 6 are on ``clk`` with 1,988 or 1,989 flops each, and chain 7 is on ``pclk`` with 962 flops.
The chains invert, because the scan flop has only an inverted output.
Shift at 100 MHz.
