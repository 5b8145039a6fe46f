First sign-off on the routed block
==================================

The whole sign-off ran once on the first routed design, from ``build/mcp/final.def`` and ``build/mcp/final.gds``, with ``signoff run signoff/mcp.toml -j 8``.
It took 51 minutes and ended in a fail, with 24 checks passed and five failed::

   SIGNOFF FAIL mcp (not signed off): 24 passed; failed: rtl, crossings, drc, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Timing, clocks, routing, LVS, the power grid and the drop all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow's final report
   * - Setup slack, functional mode, slow corner
     - +34.6 ps
     - +28.2 ps
   * - Hold slack, fast corner, both modes
     - +8.4 ps
     - +13.0 ps
   * - Core clock latency and skew
     - 286 ps, 35.5 ps
     - 
   * - Skew at the port registers
     - 15.2 ps
     - 
   * - Clock slew at the registers
     - 38.7 ps
     - 
   * - Static drop
     - 1.27% (8.9 mV)
     - 
   * - Power with the workload's activity
     - 77.0 mW
     - 
   * - Placed cells, without fill, decap and tap cells
     - 85,137 on 12,782 um²
     - 
   * - Utilization of the core, SRAMs included
     - 41.9%
     - 42%
   * - Signal wire and vias
     - 685,545 um, 831,398
     - 
   * - Router violations
     - 0
     - 0
   * - Cycles per meshlet on the workload
     - 76.81
     - 

Failing checks
--------------

``rtl`` found 200 of 234 outputs different from the RTL, ``ms_ready``, ``prim_valid`` and ``vtx_valid`` among them::

   fail outputs: 200 of 234 outputs differ from the RTL: ms_ready, prim_last, prim_valid, vtx_last, vtx_valid and 195 more

The layout had been placed from a netlist synthesized before the RTL gated the port handshakes with the synchronized core reset, so the netlist no longer matched the RTL.
The equivalence check between that netlist and the routed one passed.
The next run starts from a new synthesis.

``drc`` found two classes of marker that stock blocks do not have, in the 126 windows that it sampled::

   fail rule/M6.W.2: 209 of 'Max. vertical width of M6 : 640nm' at (0.49, 56.75) in mcp, (5.89, 56.75) in mcp, (70.50, 24.35) in mcp and 206 more; stock blocks have none
   fail rule/V7.M7.EN.1: 29 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (54.30, 89.93) in mcp, (48.90, 89.93) in mcp, (54.30, 88.37) in mcp and 26 more; stock blocks have none

Both lie on the via stacks that join the M5 straps to the M8 mesh.
The grid generator filled each crossing of a 0.12 um M5 strap with a 1.6 um M8 strap with 20 rows of cuts, so the stack's M6 pad stood 1.536 um tall on a horizontal layer that allows 0.64 um, and the V7 markers sit on the first and last rows of the same arrays.
The grid now caps those arrays at six rows (``-max_rows 6`` in ``flow/pdn.tcl``), which gives pads of 0.444 um.
The drop of 1.27% leaves room for the fewer cuts.

``electrical`` found one output port driven straight from a net that also feeds logic::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[5]

The scan stitching joins each chain's last QN to its ``scan_out`` after the flow has buffered the ports, and that QN can also feed the flop's own logic.
The hook after the tree now gives every such output a buffer of its own.

``crossings`` failed on a configuration entry rather than on the layout::

   fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken

The shift-mode entry for ``rst_n`` and ``presetn`` in the sign-off configuration is taken by the two reset entries before it, so it needs its own modes on those entries or a narrower match.

``record`` failed because ``runs/signoff.csv`` holds no row yet, which the next whole run writes with ``--record``.

Not checked
-----------

The DRC deck ran on 126 of the die's 630 windows, and 59,900 markers fell in 14 rules that stock blocks also break, which the check does not judge.
The SRAMs have no layout in the kit, so DRC and LVS took them as their LEF pins, and their timing comes from a typical-only model with a 10% derate, so the SRAM figures are estimates.
