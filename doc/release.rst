Release 1.0
===========

Release 1.0 hands the Moncalieri-MCP block to the shader-engine integrator, who places eight copies of it.
It is the layout of the closing run, which the README and ``runs/closure.rst`` describe.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Where
   * - RTL, one module per file, and its simulation models of the SRAM and the clock gate
     - ``rtl/``, ``sim/``
   * - Specification, interface, units, floorplan, constraints, integration notes, verification plan and design review
     - ``doc/``
   * - Reference model, testbench, unit benches, own checks and the mutant proof
     - ``model/``, ``tb/``, ``tests/``
   * - Constraints of the functional and scan-shift modes
     - ``constraints/``
   * - Floorplan, power grid, scan, placement, clock tree and routing scripts
     - ``flow/``
   * - Sign-off configuration, the specification's limits, and the recorded figures
     - ``signoff/``, ``runs/signoff.csv``
   * - LEF and Liberty at SS and FF, as generated files
     - ``views/``
   * - Run records and layout pictures
     - ``runs/``

The GDS, netlist, SPEF and SDC of the hand-off are built, not committed.

Figures against the targets
---------------------------

The figures come from the closing sign-off run on commit bc17148, whose design files the release commit keeps, and from the own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Setup, both modes, SS with 5% OCV
     - ≥ 0
     - +39.3 ps
   * - Hold, both modes, FF
     - ≥ 0
     - +7.2 ps
   * - SLVT share of cells
     - ≤ 28%
     - 4.3%
   * - Static IR drop per rail
     - ≤ 3%
     - 1.78%
   * - Last survivor bit to first primitive beat
     - ≤ 6 cycles
     - 5 cycles
   * - Cycles per meshlet, RTL and routed netlist
     - ≤ 80
     - 76.81 and 76.81
   * - Cells
     - ≤ 100,000
     - 77,162 placed, 69,289 at synthesis
   * - Outline, bounding box of the L
     - 60,511 to 60,512 um²
     - 60,511 um²

The sign-off ended in SIGNOFF PASS with 30 checks passed and frozen, antenna, levels and record not applicable, and the own checks and the view check passed.

Release run
-----------

From a clean clone of the release commit, 35f5e86, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release`` synthesized the RTL, rebuilt the layout, whose final DEF and netlist equal the closing run's byte for byte, wrote the views and ran the whole sign-off with the release bars, then the own checks and the view check, and ``make views`` followed::

   PASS  rebuilt      3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mcp: 31 passed; not applicable: frozen, antenna, levels
   checks passed: xstate slvt-share port-skew scan-shift remap-bound
   check-views: PASS

``runs/release_signoff.txt`` keeps every check's line.

What is open
------------

Nothing is open at the sign-off: ``signoff/pending`` is empty.
The README lists what the design leaves open outside it, each with its reason:

* The kit's fakeram7_64x256 has an abstract and a typical Liberty view only, so the SRAM's timing, power and drop are estimates and the GDS holds the SRAM as its abstract.
* The block has about 40% more cells than the first plan of 50,000, within the specification's limit of 100,000.
* The bench leaves the cases of the verification plan's Not covered section untested.
* The view check leaves out the combinational APB arcs and the reset pins' arcs of the Liberty models.

Rebuilding the views
--------------------

Each view comes from the routed layout that ``make final`` builds from the RTL.

.. list-table::
   :header-rows: 1

   * - View
     - Command
     - File
   * - Layout, final netlist and DEF
     - ``make final``
     - ``build/mcp/final.gds``, ``final.v``, ``final.def``
   * - GDS, LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode
     - ``make views``
     - ``build/views/``
   * - Check of the views against the layout
     - ``make check-views``
     - ``build/views/check/``
   * - Committed LEF and Liberty
     - ``make views``, then copy ``mcp.lef``, ``mcp_SS.lib`` and ``mcp_FF.lib`` into ``views/``
     - ``views/``

``make signoff`` builds the layout and the views and runs the whole sign-off, the own checks and the view check.
The sign-off's ``rebuilt`` check compares the committed LEF and Liberty with the ones just built.
The integration notes say what each view holds, at which corner, and how the SRAM appears in it.
