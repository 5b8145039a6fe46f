Timing constraints
==================

The block is timed in two modes, functional and scan shift, each from its own constraints file.
Both files are arranged by clock and interface, and both set the same uncertainty, on-chip variation, SRAM derate, port drivers and loads.
The port budgets that they set are given in the integration notes.

Each speed grade reads its core clock period from a file of its own, ahead of both mode files: ``constraints/mcp_period.sdc`` (889 ps) for release 1.0 and ``constraints/mcp_1200_period.sdc`` (833 ps) for the 1.2 GHz grade.
The mode files take the functional ``clk`` period and the bound on the crossings and resets from it, and stop with an error if no period file was read first.
The sign-off reads the two files in turn, and the build joins them into ``build/mcp/constraints`` or ``build/mcp_1200/constraints`` for synthesis, layout and the hand-off.
The port budgets are absolute delays and are the same in both grades.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - ``clk``
     - ``pclk``
     - ``test_mode``, ``scan_en``
     - ``rst_n``, ``presetn``
   * - ``func``
     - ``constraints/mcp_func.sdc``
     - 889 ps, 833 ps in the 1.2 GHz grade
     - 5 ns
     - held at 0
     - asynchronous, bounded to one ``clk`` period
   * - ``shift``
     - ``constraints/mcp_shift.sdc``
     - 10 ns
     - 10 ns
     - held at 1
     - held at 1

Exceptions
----------

The two files hold 16 exceptions, eight in each mode.
Ten of them are path exceptions on the two reset pins and on the crossings between ``clk`` and ``pclk``, and six are ``set_case_analysis`` on the test and reset pins.
Every path exception has a partner of the same scope, a ``set_max_delay`` of one ``clk`` period that bounds the setup side and a ``set_false_path -hold`` that drops the hold side, because the two ends have no phase relation.

.. list-table::
   :header-rows: 1
   :widths: 8 24 32 8 28

   * - Mode
     - Exception
     - Reason
     - Endpoints
     - Registers and ports
   * - ``func``
     - ``set_case_analysis 0`` on ``test_mode``
     - Normal operation. The synchronized resets act, and no path from the test pin is timed.
     - 4,107
     - Reset logic of every unit and the port gating, by unit in the next table
   * - ``func``
     - ``set_case_analysis 0`` on ``scan_en``
     - Normal operation. The scan flops take their data inputs, and the clock gates' test enables are off.
     - 14,952
     - The scan enables of 14,881 scan flops and 71 clock gates, by unit in the next table
   * - ``func``
     - ``set_max_delay`` of one period from ``rst_n`` and ``presetn``
     - Both pins are asynchronous and reach only the first stages of their reset synchronizers. The bound keeps the wires to those stages short, so that the two synchronizers of ``rst_n`` see it in the same ``clk`` period.
     - 3
     - ``u_core_reset.sync.first_stage`` and ``u_apb_core_reset.sync.first_stage`` from ``rst_n``, ``u_apb_reset.sync.first_stage`` from ``presetn``
   * - ``func``
     - ``set_false_path -hold`` from ``rst_n`` and ``presetn``
     - An asynchronous pin has no hold relation to either clock.
     - 3
     - The same three
   * - ``func``
     - ``set_max_delay`` of one period from ``pclk`` to ``clk``
     - The commit request and abort enter two-flop synchronizers on ``clk``, and the shadow bank is copied as qualified data after the synchronized request, while it is held still.
     - 1,922
     - ``u_view_state``: ``bank_side.bank[0].stored`` (960), ``bank_side.bank[1].stored`` (960), ``bank_side.request_sync.first_stage``, ``bank_side.abort_sync.first_stage``
   * - ``func``
     - ``set_false_path -hold`` from ``pclk`` to ``clk``
     - The clocks are asynchronous.
     - 1,922
     - The same 1,922
   * - ``func``
     - ``set_max_delay`` of one period from ``clk`` to ``pclk``
     - The commit acknowledge enters a two-flop synchronizer on ``pclk``.
     - 2
     - ``u_view_state.shadow_side.ack_sync.first_stage``, and ``u_apb_core_reset.sync.first_stage``, because ``rst_n`` takes its input delay on ``clk``
   * - ``func``
     - ``set_false_path -hold`` from ``clk`` to ``pclk``
     - The clocks are asynchronous.
     - 2
     - The same two
   * - ``shift``
     - ``set_case_analysis 1`` on ``test_mode``
     - The internal resets are held inactive while the chains shift.
     - 4,107
     - As in ``func``
   * - ``shift``
     - ``set_case_analysis 1`` on ``scan_en``
     - Every scan flop takes its scan input.
     - 14,952
     - As in ``func``
   * - ``shift``
     - ``set_case_analysis 1`` on ``rst_n``
     - The tester holds the core reset inactive while it shifts.
     - 2
     - ``u_core_reset.sync.first_stage``, ``u_apb_core_reset.sync.first_stage``
   * - ``shift``
     - ``set_case_analysis 1`` on ``presetn``
     - The tester holds the APB reset inactive while it shifts.
     - 1
     - ``u_apb_reset.sync.first_stage``
   * - ``shift``
     - ``set_max_delay`` of one period from ``pclk`` to ``clk``
     - As in ``func``, and the tester's two clocks have no fixed phase.
     - 1,922
     - As in ``func``
   * - ``shift``
     - ``set_false_path -hold`` from ``pclk`` to ``clk``
     - As in ``func``.
     - 1,922
     - The same 1,922
   * - ``shift``
     - ``set_max_delay`` of one period from ``clk`` to ``pclk``
     - As in ``func``.
     - 1
     - ``u_view_state.shadow_side.ack_sync.first_stage``. The path from ``rst_n`` is gone, since the pin is held.
   * - ``shift``
     - ``set_false_path -hold`` from ``clk`` to ``pclk``
     - As in ``func``.
     - 1
     - The same one

The endpoints of a path exception are the register inputs and output ports at the ends of the paths that it matches.
The endpoints of a ``set_case_analysis`` are the register pins and output ports that the held pin reaches, since no path from that pin is timed any more.
The figures come from ``make exceptions`` on the routed layout of commit 05068de, at the slow corner.
The closing layout, of commit bc17148, has the same netlist and exceptions, and its sign-off reported the same totals.

.. list-table::
   :header-rows: 1

   * - Unit
     - Pins reached from ``test_mode``
     - Scan enables on ``scan_en``
   * - ``u_view_state``
     - 2,885 data, 34 clock gate enables
     - 2,919
   * - ``u_compact``
     - 835 data, 4 clock gate enables
     - 2,703
   * - ``u_slot_control``
     - 54 data
     - 100
   * - ``u_triangle_fetch``
     - 34 data
     - 1,478
   * - ``u_cluster_cull``
     - 23 data, 2 clock gate enables
     - 3,917
   * - ``u_input``
     - 16 data, 2 clock gate enables
     - 2,594
   * - ``u_vertex_out``
     - 10 data
     - 432
   * - ``lane[0].u_lane``
     - 3 data
     - 409
   * - ``lane[1].u_lane``
     - 3 data
     - 400
   * - Output ports
     - 202 (``ms_ready``, ``prim_*``, ``vtx_*``, ``apb_pready``, ``apb_pslverr``)
     - none
   * - Total
     - 4,107
     - 14,952

``test_mode`` reaches the synchronous reset inputs, the clock gate enables that the reset forces open, and the outputs that the synchronized reset gates.

Counts against the sign-off
---------------------------

The sign-off reports the number of exceptions and the endpoints summed over its path exceptions.
An endpoint under a ``set_max_delay`` and under its ``set_false_path -hold`` partner counts twice in that sum, and in ``func`` ``u_apb_core_reset.sync.first_stage`` counts under both the reset pair and the ``clk`` to ``pclk`` pair.
The six ``set_case_analysis`` count as exceptions and add no endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
     - Both modes
   * - Exceptions
     - 8
     - 8
     - 16
   * - Endpoints summed over the path exceptions
     - 3,854
     - 3,846
     - 7,700
   * - Distinct endpoints under a path exception
     - 1,926
     - 1,923
     -

``make exceptions`` gives the figures of the table, and the closing sign-off run, on the tree of commit bc17148, reported the same 16 exceptions and 7,700 endpoints.

The first sign-off run reported 8,100 endpoints with the same constraints.
Its netlist still gated ``ms_ready``, ``prim_valid`` and ``vtx_valid`` with ``rst_n`` itself, so each of the two reset exceptions also reached the 200 handshake and payload outputs of the three streams, 203 endpoints in place of 3.
The handshakes are now gated by the synchronized reset, and ``rst_n`` reaches only the synchronizers.

Counting the endpoints
----------------------

``make exceptions`` runs ``scripts/exceptions.tcl`` in OpenROAD once per mode on ``build/mcp/final.def`` as it stands, without rebuilding the layout.
The script reads the kit's LEFs and slow Liberty, sources the mode's constraints with the clock tree marked as built, and reads every exception statement of the file.
It finds the endpoints of each path exception with ``find_timing_paths -unique_paths_to_endpoint``, after lifting every false path with ``unset_path_exceptions`` so that the paths under it are reported.
It finds the pins that a held port reaches with ``get_fanout -endpoints_only``.
The rows of each mode go to ``build/docs/exceptions_func.txt`` and ``exceptions_shift.txt``, grouped by unit and register, and the target ends with the totals of both modes.
The script fails when an input is missing, when it cannot read an exception's options, or when no path of the mode lies under an exception.

The kit's clock gate passes the rising clock edge only in an arc without a condition, and a timer disables that arc once ``scan_en`` is held at 1.
Every flop behind a gate, the bank flops among them, would then capture nothing in shift, and the ``pclk`` to ``clk`` exceptions of that mode would cover only the two synchronizers.
The script therefore reads a copy of the kit's sequential libraries, written into the build folder, with the clock gate's enable condition left out.
