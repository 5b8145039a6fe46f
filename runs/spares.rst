Spare cells in every level's base
=================================

Release 1.3 puts spare clusters into the base of ``mcp``, ``mcp_1200`` and ``mcp_1lane``, so that a logic fix after the base masks can be made in the metal and via layers alone.
The RTL, the testbench, the limits, the level names, the pins and the outlines stay as release 1.2 has them, and every level was rebuilt, closed again and recorded with ``--record``.
The floorplan page's Spare cells section describes the clusters and how the flow builds them.

.. image:: spares.png
   :width: 400

.. image:: spares_1200.png
   :width: 400

.. image:: spares_1lane.png
   :width: 348

Red squares are grid clusters and blue ones the APB clusters, drawn at the mean place of their cells over the routed cells of each level (``make spare-picture``).

Cluster plan
------------

On a 25 um grid the centre of each square already lies 25 um from its corners, and points that fall on an SRAM leave cells further away still, so the plan lays a 20 um grid and then adds clusters where the bound is short.
``scripts/spare_plan.py`` read each level's release 1.2 placed DEF, which has the rows and SRAMs of release 1.3, and wrote ``flow/spares_LEVEL.txt``:

1. Keep each point of the grid x, y = 10 um + 20 um k that lies on a row, 3 um or more from the row's end, and outside a keep-out of 2 um around each SRAM and 6 um beyond its pin edge, where the SRAM's pin wires fan out.
2. Move each point that falls inside a keep-out to the nearest edge of it, and drop it where it lands within 10 um of a kept point.
3. Sample the rows every 1 um along every fourth row, and add a cluster at the sample that lies furthest from every cluster until none lies more than 22 um away. The 3 um left of the 25 um bound covers legalization and the cells' own extent.
4. Put three APB clusters on cells of the read path, the drivers of ``apb_prdata`` and ``apb_pslverr`` and the cells one level before them, at the sixths of their x order.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid points kept
     - Moved to an SRAM edge
     - Added at far corners
     - Grid clusters
     - APB clusters
     - Largest distance of a row sample, plan
   * - ``mcp``, ``mcp_1200``
     - 64
     - 10
     - 25
     - 99
     - 3
     - 21.9 um
   * - ``mcp_1lane``
     - 63
     - 0
     - 12
     - 75
     - 3
     - 21.0 um

The plan gives about 2% of each level's placed cells and 1.8% (``mcp``) of its cell area, within the cell limits of 100,000 and 90,000.
No grid point of ``mcp_1lane`` moves to an SRAM edge: its one column stands flush with the west edge, and each point inside it lands within 10 um of a point already kept in the lane's channel.

APB read path
-------------

The next change adds a read-only ID register at 0x0F8 by a metal-only change.
A trial synthesis of that change, kept outside the repository, added the register to the view shadow with the same decode and error rules as the other words, and synthesized the base and changed RTL of ``mcp`` (level 0) and ``mcp_1lane`` (level 2) as the flow does.
In synthesis's bit-level stage before technology mapping, whose gates are all two-input ANDs with free inversions, the read cone of ``apb_prdata`` and ``apb_pslverr`` grew from 2,082 gates to 2,099 for ``mcp`` (17 AND2) and 2,100 for ``mcp_1lane`` (18 AND2), and the whole design grew by the same 17 and 18.
The mapped netlists are no guide: the new decode made the mapper rebuild the 32-way read multiplexer of ``mcp`` from OA332x1 into OA22x2 and OA331x1, so the view state unit grew by 123 cells (43 in ``mcp_1lane``), and units that the change does not touch moved by hundreds of cells.

A metal-only change cannot reach into the mapped multiplexer, so it adds the register at the outputs, and the spares were sized for that form:

.. list-table::
   :header-rows: 1

   * - Term
     - Two-input gates
     - Kind
   * - ``paddr[11:2]`` = 0x3E (five ones, five zeros)
     - 9
     - 4 AND2 for the ones, 4 OR2 and an inverter or NOR2 for the zeros
   * - Read strobe with the aligned, access and read terms
     - 3
     - AND2
   * - One OR2 into ``apb_prdata`` for each one-bit of the value (0x4D43_0201, 0x4D43_1201, 0x4D43_2101)
     - 9 or 10
     - OR2
   * - ``apb_pslverr`` cleared on a read of the register (a write stays refused, as for any unmapped word)
     - 1
     - AND2, with the strobe inverted
   * - Inverters for the address bits that must be zero where no inverted net exists, and for the strobe
     - up to 6
     - INV
   * - Total
     - 22 or 23 gates and up to 6 inverters: 13 or 14 OR2, 8 AND2 and 6 INV, 28 cells
     -

Half as many again gives 42 cells: 21 OR2, 12 AND2 and 9 inverters.
The three APB clusters hold 48 gates: 21 OR2x2, 12 AND2x2, 3 NAND2xp5, 3 NOR2xp33 and 9 INVx2, with a TIEHI and a TIELO each, and every one of their cells lies within 3.1 um of a cell of the read path on every level (``make spares``).
The grid clusters nearest the APB pins add their own gates on top.

Spare cells by kind
-------------------

From ``make spares`` on each level's final DEF and netlist:

.. list-table::
   :header-rows: 1

   * - Cell
     - ``mcp``
     - ``mcp_1200``
     - ``mcp_1lane``
   * - INVx2
     - 207
     - 207
     - 159
   * - BUFx2
     - 99
     - 99
     - 75
   * - NAND2xp5
     - 201
     - 201
     - 153
   * - NOR2xp33
     - 201
     - 201
     - 153
   * - AND2x2
     - 111
     - 111
     - 87
   * - OR2x2
     - 219
     - 219
     - 171
   * - AO22x1
     - 99
     - 99
     - 75
   * - OAI21xp5
     - 99
     - 99
     - 75
   * - XOR2xp5
     - 99
     - 99
     - 75
   * - SDFHx1
     - 99
     - 99
     - 75
   * - TIEHIx1, TIELOx1
     - 102 each
     - 102 each
     - 78 each
   * - All
     - 1,638
     - 1,638
     - 1,254
   * - Largest distance from a logic cell to a cluster
     - 21.97 um
     - 22.25 um
     - 21.44 um
   * - Largest shift of a cluster from its plan
     - 0.75 um
     - 0.65 um
     - 0.78 um
   * - Largest distance from an APB spare to the read path
     - 3.05 um
     - 2.00 um
     - 2.86 um

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - First plan with trial APB clusters, ``mcp`` placed alone
     - Placement passed, and the placed netlist with the spares was proved equal to the RTL and passed the floorplan check. Five clusters in the east arm below VO stood 19 to 50 um from their plan: the region that holds VO's write register below VO kept them out in detailed placement.
   * - 2
     - A cluster that falls in a placement region joins the region's group; all three levels placed, ``mcp`` and ``mcp_1lane`` routed
     - Every cluster within 1.1 um of its plan. The flow's final report read +29.4 and +32.4 ps of setup, and global routing left no overflow on either; not signed off.
   * - 3
     - APB clusters sized by the trial synthesis, 48 gates in three clusters; recorded
     - SIGNOFF PASS on all three levels, figures below

Figures before and after
------------------------

Before is release 1.2, from the README of that release and its recorded runs; after is each level's whole sign-off with ``--record`` on the layouts of this job, on commits 24a5a30 (``mcp``), 3a3eeb1 (``mcp_1200``) and 9a5dc07 (``mcp_1lane``), and the own scripts on the same layouts.
Setup is at SS and hold at FF, both modes, from the sign-off's extraction; the drop is the worse rail with the limits' SRAM load; overflow is what global routing leaves over the adjusted capacity after the repairs that follow it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mcp`` before
     - ``mcp`` after
     - ``mcp_1200`` before
     - ``mcp_1200`` after
     - ``mcp_1lane`` before
     - ``mcp_1lane`` after
   * - Setup
     - +39.3 ps
     - +43.5 ps
     - +29.9 ps
     - +31.4 ps
     - +40.8 ps
     - +33.0 ps
   * - Hold, aim +6 ps
     - +7.2 ps
     - +10.4 ps
     - +11.1 ps
     - +11.0 ps
     - +11.8 ps
     - +11.4 ps
   * - Hold buffers (``make hold-buffers``), of which on shift paths
     - 3,061, 559
     - 3,316, 772
     - 2,594, 752
     - 4,417, 744
     - 2,241, 623
     - 2,233, 660
   * - SLVT share (``make slvt-share``)
     - 4.3%
     - 4.1%
     - 8.3%
     - 8.4%
     - 2.0%
     - 3.6%
   * - Static drop, aim 2.0%
     - 1.78%
     - 1.80%
     - 1.88%
     - 1.87%
     - 1.47%
     - 1.47%
   * - Power on the workload at TT
     - 77.0 mW
     - 78.4 mW
     - 82.1 mW
     - 82.8 mW
     - 50.8 mW
     - 51.0 mW
   * - ``clk`` mean arrival at the registers and skew, SS
     - 291 ps, 45.8 ps
     - 330 ps, 30.5 ps
     - 279 ps, 30.8 ps
     - 299 ps, 46.0 ps
     - 259 ps, 40.1 ps
     - 270 ps, 38.6 ps
   * - Global-route overflow
     - none
     - none
     - 4 tracks
     - 2 tracks on M3
     - 1 track on M6
     - 2 tracks, on M5 and M6
   * - Router violations
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Cells at synthesis, placed
     - 69,289, 77,162
     - 69,289, 79,453
     - 68,949, 77,160
     - 68,949, 80,662
     - 61,973, 68,326
     - 61,973, 69,619
   * - Gate-level workload (``make gate-workload``)
     - 76.81
     - 76.81
     - 76.81
     - 76.81
     - 138.22
     - 138.22

Setup
~~~~~

``mcp`` and ``mcp_1200`` gained 4.2 and 1.5 ps.
``mcp_1lane`` lost 7.8 ps, more than the 5 ps that needs a cause.
Its worst class is still the lane's edge products, from ``s1_delta_*`` to ``s2_product_*`` (``make path-classes-1lane``): +24.6 ps in the flow's extraction against +34.5 ps on release 1.2's layout, rebuilt from commit ce3b427 for this comparison.
The clock ends moved together, 287.3 and 246.0 ps at launch and capture against 270.9 and 231.1 ps, with 35.1 and 34.5 ps of common path taken back, so the loss is in the data path, 813 ps against 790 ps.
On the new layout that path runs through the full adder ``lane[0].u_lane._8403_``, whose sum drives three loads and takes 115 ps at SS, the slowest stage of the path; release 1.2's worst path of the class had no stage above 87 ps.
The kit has the full adder in one size only, so repair could not size it up.
The path's cells lie about as close as before, 34 um from cell to cell over 18 cells against 29 um over 20, so the lane came out of global placement with another arrangement of its multipliers rather than spread out.
Global placement of ``mcp`` and ``mcp_1lane`` differs from release 1.2's although the spares come only after it: the one input that changed is ``clk``, which now stands where the level's release 1.2 abstract has it from the floorplan on, where release 1.2's flow moved it there only after global placement (``mcp_1200`` already held it so).
Half of the derivative's cells stand 1.7 um or more from their release 1.2 places after detailed placement.
In the same run the cluster cull's multiplier paths lost 6.7 ps and its other paths gained 7.5 ps.
The level keeps +33.0 ps.

Other figures
~~~~~~~~~~~~~

``mcp``'s hold at FF is +10.4 ps, so the 6 ps reserve for the parent's flat timing is kept, with 4.4 to 6.4 ps left after the parent's 4 to 6 ps.

``mcp``'s clock tree came out one level deeper than release 1.2's, 776 buffers and 8 to 10 levels against 673 and 8 to 9 in the flow's log, and its mean arrival at SS rose from 291 to 330 ps while the skew fell from 45.8 to 30.5 ps.
``mcp_1200``, with the same outline and the same spare plan, built 657 buffers in 8 to 9 levels and arrives at 299 ps, so the spare flops alone do not deepen the tree; the cause was not traced further.
The views carry the new arrivals, so a parent balances against them.

``mcp_1200``'s tree has 46.0 ps of skew against 30.8 ps, and its hold repair after the tree found 1,017 endpoints and added 2,564 buffers, with 1,240 more after global routing; the level holds 4,417 hold buffers against 2,594, 1,823 more, almost all on functional paths.
They cost area and power (82.8 against 82.1 mW) but no timing, and hold stays at +11.0 ps.

The derivative's SLVT share rose from 2.0% to 3.6%, well inside the limit of 28%, as repair worked on the lane path above.

Congestion
~~~~~~~~~~

Global routing judged each level before detailed routing.
The tightest cell of ``mcp`` lies at the inner corner, (145.9, 102.6) to (148.2, 104.9) um, at 115% of what detailed routing can fill, against 103% at (159.6, 101.5) um on release 1.2's layout; 0.0% of the die lies above 100% in both, and no track overflows.
The nearest spare cluster, c074 at (142.1, 120.0) um, stands 21 um from that cell, so the spares add nothing there.
``mcp_1200``'s two overflowing edges, at (69.5, 16.5) and (51.3, 99.2) um, and ``mcp_1lane``'s, at (70.1, 121.4) and (42.2, 90.1) um, lie in the logic of the lower strip and the upper arm, 7 to 11 um from the nearest cluster, each one track over the adjusted capacity with free tracks around it; detailed routing is clean on every level.
The flow's congestion reports name the nets on each edge; no congestion picture was drawn.

Checks
------

On each level's recorded layout:

.. list-table::
   :header-rows: 1

   * - Check
     - ``mcp``
     - ``mcp_1200``
     - ``mcp_1lane``
   * - Whole sign-off with ``--record``
     - SIGNOFF PASS, 30 passed, faults 13 of 13
     - SIGNOFF PASS, 30 passed, faults 13 of 13
     - SIGNOFF PASS, 30 passed, faults 14 of 14, goals 3 of 3
   * - Own checks (``make checks``), ``make spares`` among them
     - pass
     - pass
     - pass
   * - View check (``make check-views``)
     - pass
     - pass
     - pass
   * - Footprint against release 1.2's abstract (``make footprint``)
     - 567 pins, 0 differ
     - 567 pins, 0 differ
     - 567 pins, 0 differ
   * - Equivalence of the placed netlist with the spares (``make equiv``), in CI
     - proved
     - proved
     - proved

``make spares`` was seen to fail on ``mcp``'s final DEF with cluster c050 removed (``cluster c050: missing``) and on its final netlist with a spare input moved onto a logic net (``not on a tie cell``), and the sign-off's ``faults`` check planted both in every level's copy.

What failed or went unchecked
-----------------------------

* Run 1's clusters in VO's write-register region stood up to 50 um from their plan, which the region's group fixed in run 2.
* ``mcp_1200`` and ``mcp_1lane`` still end global routing with two tracks over the adjusted capacity; no attempt was made to clear them. The derivative had none in run 2, whose only difference was the APB clusters, so these single tracks move with small changes of the netlist.
* The cause of ``mcp``'s deeper clock tree was not traced.
* The APB spares were sized for the metal-only form of the ID register by a reading of its terms and by the trial synthesis's gate-stage count; the change itself was not routed onto them.
* The spare check does not check that a spare flop's CK comes from an ungated leaf of ``clk`` or its SE from the ``scan_en`` tree, only that each has one driver that is not a tie cell.
* No congestion map picture was drawn; the congestion was judged by the router's figures.

CI
--

``.ci/run`` on a clean clone of commit 89aad78, with an empty home folder, passed 21 steps with none failed in 20 min 35 s, placing every level with its spares and proving each placed netlist equal to the RTL.
