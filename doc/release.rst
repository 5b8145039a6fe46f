Release notes
=============

Each release hands the Moncalieri-MCP block to the shader-engine integrator, who places eight copies of it.
A release is named by its commit.

Release 1.5, in progress
------------------------

Release 1.5 mends two misses that the RTL of every earlier release carries, lays out all three levels again from the mended RTL, and makes the ID register at 0x0F8 part of the RTL.
The pins and outlines stay as release 1.2 has them, which ``make footprint`` checks for every level.

What changes
~~~~~~~~~~~~

* Sustained rate: the vertex output claims VO one cycle ahead of each read and the input stage holds its vertex write for that cycle, and the packer passes over half words without survivors in one cycle and reads only the index words that it needs. A two-lane level sustains a 64-vertex, 124-triangle meshlet every 78 cycles, the lanes' own schedule, also with every vertex live and with few-survivor meshlets between full ones.
* Remap bound: the fetch holds a meshlet's last issue also while the renumbering stage holds a beat of an older meshlet, so the first beat follows the last lane result within 5 cycles whenever ``prim_ready`` is high from that result to the beat, whatever came before.
* The ID register comes from the RTL, with revision 2: 0x4D43_0202 on ``mcp``, 0x4D43_1202 on ``mcp_1200`` and 0x4D43_2102 on ``mcp_1lane``. The design files give the level through the define ``MCP_LEVEL``.
* The workload run has 160 meshlets of full and few-survivor content, and the testbench takes the rate over its second half. The compaction bench measures the remap bound under ``prim_ready`` stalls too.
* Each level's spare plan keeps release 1.3's grid, with its far-corner and APB clusters placed again on the new placement.
* Every level has new views under ``views/``, and its netlist, layout and views differ from release 1.3's.

The rate and bound of earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.3 and the metal revisions of release 1.4 give 76.81 cycles a meshlet with two lanes and 138.22 with one in their records.
Those figures come from a 32-meshlet workload measured from the fifth meshlet to the last, while the slots were still filling.
On their two-lane RTL, release 1.5's workload run reads 82.24 cycles a meshlet, a run of meshlets that all have every vertex live reads 81.00, and full meshlets alternating with ones that keep four triangles read 85.58, the worst rate measured on that RTL; under short ``prim_ready`` bursts a first beat can come 8 cycles after the last lane result (``runs/rate_and_bound.rst``).
The one-lane level meets its 140 cycles.
Their layouts therefore miss two targets of the specification, and release 1.5 replaces them.

Release 1.4, not released
-------------------------

Release 1.4 was to hand off metal revisions ``mcp_m1``, ``mcp_1200_m1`` and ``mcp_1lane_m1``, each its level's release 1.3 layout with the ID register made on the spare gates in M1 to M7 alone.
Its release run was not made, because the base RTL misses the rate and the bound above.
Its patches and scripts stay in ``eco/``, with ``signoff/*_m1.toml``, ``design_*_m1.json`` and ``views/*_m1/``, and they build and sign off at commit 456f71b (``make final-m1`` and its level forms there), which ``runs/eco_id.rst`` records.
The Makefile of later commits no longer includes them.

Release 1.3
-----------

Release 1.3 is commit b342490.

Release 1.3 puts spare clusters into the base of every level, so that a logic fix after the base masks can be made in the metal and via layers alone.
The RTL, the testbench, the limits, the level names, the pins and the outlines stay as release 1.2 has them; every level's netlist after placement, layout and views are new, and every level was signed off again with ``--record``.
The limits did not change, so a clean clone of release 1.2's commit still passes its lock check and builds release 1.2.
``runs/spares.rst`` records the cluster plan, the runs and the figures before and after.

What changes
~~~~~~~~~~~~

* Spare clusters: 99 on a 20 um grid in ``mcp`` and ``mcp_1200`` and 75 in ``mcp_1lane``, each of 13 LVT gates, an ``SDFHx1`` scan flop and a TIEHI and a TIELO, and three clusters of 16 gates beside the APB read path for the next change, a read-only ID register at 0x0F8. No logic cell lies more than 22.3 um from a cluster. The floorplan page and the integration notes give the plan, the contents and the names (``spare_``).
* The spare flops are in the ``clk`` chains 0 to 6, so the chains of ``mcp`` and ``mcp_1200`` hold 2,002 or 2,003 flops on ``clk``, and those of ``mcp_1lane`` 1,796 or 1,797.
* Every level places its pins from its own release 1.2 abstract, kept in ``views/release_1_2/``, and ``make footprint`` compares each level's new abstract with it. Every level's 567 pins and outline are unchanged.
* Every level repairs the steps between clock leaves again after global routing, as ``mcp_1200`` and ``mcp_1lane`` already did, so ``mcp`` keeps +10.4 ps of hold at FF where release 1.0 to 1.2 kept +7.2 ps.
* ``make spares`` (``-1200``, ``-1lane``) checks the spares of a routed level against its plan and joins ``make checks``. Each level's sign-off configuration has two faults for it, and ``mcp`` and ``mcp_1lane`` a moved-pin fault for the footprint check.

Figures
~~~~~~~

From each level's whole sign-off with ``--record`` on the layouts of this release (``runs/spares_signoff.txt``), against release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mcp``
     - ``mcp_1200``
     - ``mcp_1lane``
   * - Sign-off
     - SIGNOFF PASS, faults 13 of 13
     - SIGNOFF PASS, faults 13 of 13
     - SIGNOFF PASS, faults 14 of 14, goals 3 of 3
   * - Setup at SS
     - +43.5 ps (+39.3)
     - +31.4 ps (+29.9)
     - +33.0 ps (+40.8)
   * - Hold at FF, aim +6 ps
     - +10.4 ps (+7.2)
     - +11.0 ps (+11.1)
     - +11.4 ps (+11.8)
   * - Static drop, aim 2.0%
     - 1.80% (1.78%)
     - 1.87% (1.88%)
     - 1.47% (1.47%)
   * - Power on the workload at TT
     - 78.4 mW (77.0)
     - 82.8 mW (82.1)
     - 51.0 mW (50.8)
   * - ``clk`` mean arrival at the registers, SS
     - 330 ps (291)
     - 299 ps (279)
     - 270 ps (259)
   * - Cells placed
     - 79,453 (77,162)
     - 80,662 (77,160)
     - 69,619 (68,326)
   * - Spare cells, clusters
     - 1,638, 99 and 3
     - 1,638, 99 and 3
     - 1,254, 75 and 3
   * - Global-route overflow
     - none (none)
     - 2 tracks (4)
     - 2 tracks (1)
   * - Gate-level workload, cycles a meshlet
     - 76.81
     - 76.81
     - 138.22

The derivative's setup loss comes from one slow full adder on its worst lane path, and ``mcp``'s later clock from a deeper tree; ``runs/spares.rst`` traces both.
The views of every level carry the new clock arrivals and port timing, so a parent reads its timing again from them.

Building each level
~~~~~~~~~~~~~~~~~~~

The targets are those of release 1.2, with the footprint check now made for every level:

.. list-table::
   :header-rows: 1

   * - Step
     - ``mcp``
     - ``mcp_1200``
     - ``mcp_1lane``
   * - Layout with the spares, final netlist and DEF
     - ``make final``
     - ``make final-1200``
     - ``make final-1lane``
   * - Views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC
     - ``make views``
     - ``make views-1200``
     - ``make views-1lane``
   * - Spare check, own checks, view check, footprint against release 1.2
     - ``make spares``, ``make checks``, ``make check-views``, ``make footprint``
     - the same with ``-1200``
     - the same with ``-1lane``
   * - Committed LEF and Liberty
     - ``views/``
     - ``views/mcp_1200/``
     - ``views/mcp_1lane/``
   * - Pin and outline reference, never written by a build
     - ``views/release_1_2/mcp.lef``
     - ``views/release_1_2/mcp_1200.lef``
     - ``views/release_1_2/mcp_1lane.lef``

``make signoff`` rebuilds all three levels with their spares from a clean checkout and runs, for each, the whole sign-off, the own checks, the view check and the footprint check.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS="-j 8"`` ran from a clean clone of commit b342490, with an empty build folder and an empty home folder, and rebuilt all three levels in 131 minutes on 8 threads (``runs/release_1_3.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks with ``make spares``, view check, footprint against release 1.2
     - Gate-level workload
   * - ``mcp``
     - SIGNOFF PASS, 31 passed, record 17 of 17, faults 13 of 13
     - pass, pass, pass
     - 76.81 cycles a meshlet
   * - ``mcp_1200``
     - SIGNOFF PASS, 31 passed, record 17 of 17, faults 13 of 13
     - pass, pass, pass
     - 76.81 cycles a meshlet
   * - ``mcp_1lane``
     - SIGNOFF PASS, 31 passed, record 17 of 17, faults 14 of 14, goals 3 of 3
     - pass, pass, pass
     - 138.22 cycles a meshlet

Every level's synthesized netlist, final DEF and final netlist equal those of its recorded run byte for byte, and its LEF and Liberty models at SS and FF equal the committed views.

What is open in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty.
The items of earlier releases stand, but for these changes:

* ``mcp`` now keeps +10.4 ps of hold at FF, so the reserve for the parent's flat timing is met on every level.
* ``mcp_1200`` and ``mcp_1lane`` end global routing with 2 tracks over the adjusted capacity each, in cells of the lower strip and the upper arm with free tracks, where release 1.2 had 4 and 1; detailed routing is clean on every level.
* The project's own equivalence proof in CI covers the placed netlist, with the spares in, and the sign-off's ``equiv`` and ``rtl`` checks cover the final netlist.
* The APB spares are sized for the ID register's metal-only change, which is not made in this release.

Release 1.2
-----------

Release 1.2 is commit ce3b427.

Release 1.2 adds a third sign-off level, ``mcp_1lane``: the same frozen RTL with one cull lane and five SRAMs, closed at 889 ps at SS in its own, smaller L, for an engine that accepts one 64-vertex, 124-triangle meshlet every 140 cycles.
``mcp`` and ``mcp_1200`` stay as release 1.1 built them: with the define that sets the lane count in the RTL, the release run rebuilt their synthesized netlists, final DEF and final netlists byte for byte as release 1.1's, and their views as committed.
The limits now hold the derivative's limits file, so a clean clone of release 1.1's commit fails its lock check, and all three levels are rebuilt and signed off from the release 1.2 tree, each with its ``record`` check comparing against ``runs/signoff.csv``.
``runs/one_lane.rst`` records how the derivative was built.

What the derivative changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``mcp``, release 1.0
     - ``mcp_1lane``
   * - Cull lanes and SRAMs
     - 2 lanes, eight SRAMs
     - 1 lane, five SRAMs: V0 to V2, VO and IX, under ``mcp``'s instance names
   * - Lane count
     - ``LANES`` default, 2
     - ``MCP_LANES`` defined as 1 in ``design_1lane.json``, which the synthesis call, the equivalence reference and the RTL simulations take
   * - Sustained rate bound
     - 80 cycles a meshlet
     - 140 cycles a meshlet
   * - Outline
     - 291.06 x 207.90 um, notch 145.53 x 103.95 um
     - 253.26 x 180.90 um, notch 126.63 x 90.45 um, H fixed in ``flow/variant_1lane.mk``
   * - Pins
     - 567
     - the same 567 ports on the same edges and layers, in stretches that follow the shorter edges
   * - Flow variant, build folders
     - ``flow/config.mk``, ``build/mcp``, ``build/flow``
     - ``flow/variant_1lane.mk``, ``build/mcp_1lane``, ``build/flow_1lane``
   * - Sign-off configuration and limits
     - ``signoff/mcp.toml``, ``signoff/mcp.limits.toml``
     - ``signoff/mcp_1lane.toml``, ``signoff/mcp_1lane.limits.toml``
   * - Committed LEF and Liberty
     - ``views/``
     - ``views/mcp_1lane/``

The clocks, port budgets, register map, scan ports and every other part of the specification are ``mcp``'s.
The three variants share the macro name ``mcp``, so a library holds the views of one variant only; the integration notes give the derivative's outline, notch, pins, clocks, drop and power.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

From its whole sign-off with ``--record`` on the layout of commit 5b4118b, SIGNOFF PASS with 30 checks passed and 11 of 11 faults caught (``runs/signoff_1lane_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mcp_1lane``
   * - Setup at SS, hold at FF
     - +40.8 ps, +11.8 ps
   * - Cycles a meshlet, RTL and routed netlist
     - 138.22 and 138.22
   * - Bounding box
     - 45,815 um²
   * - Cells at synthesis and placed
     - 61,973 and 68,326
   * - Static drop, worst rail
     - 1.47%
   * - Power on the workload at TT
     - 50.8 mW
   * - SLVT share
     - 2.0%

Other changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These change no layout of ``mcp`` or ``mcp_1200`` and none of their committed views.

* ``make check-views`` now also compares each model's 497 combinational APB arcs, from the address and control inputs to ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``, and the 3 setup arcs of ``rst_n`` and ``presetn``, which release 1.1's check left out: 2,752 table entries a corner instead of 1,752. It passes on both grades' layouts, rebuilt byte for byte from release 1.1, with the largest difference at most 4.2 ps on the combinational arcs and below 0.01 ps on the reset arcs. The reset arcs are timed without the constraints' bound on the reset pins, as the models are, and the integration notes now say so. Each grade's sign-off configuration gains two faults, a combinational arc and a reset arc shifted by 20 ps, which the view check must catch; ``signoff run --only faults`` caught every fault of each grade, 10 of 10 for ``mcp`` and 11 of 11 for the grade (``runs/view_check.txt``). On commit 425ec76, in the working tree, each grade's whole sign-off then ended in SIGNOFF PASS with 31 checks passed and the record compared (``runs/signoff_after_1100.txt``); no release run from a clean clone has run on these changes.
* The integration notes and the grade's run record give both grades' skew at the port registers by one measure, the largest port group's spread from ``make port-skew``.
* Restitching the scan chains after the clock tree now stops its walk from ``scan_out`` at the first net that also feeds logic, and writes its chain order to ``scan_chains_cts.txt`` instead of over the placement's. On the derivative the old walk moved a repair buffer that fed the lane's logic to another flop; ``mcp`` and ``mcp_1200`` have no such net on their walks and rebuild byte for byte.
* The compaction bench of ``make remap-bound`` holds its 106 meshlets (it held 96) and takes the lane count.
* The integration notes say where the SRAMs' share of the workload power comes from: the SRAM's typical model on the workload plus the limits' ``macro_mw``, which the power check adds to each SRAM and the drop analysis draws.

Building each level's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``GRADE=mcp_1200`` or ``GRADE=mcp_1lane``, or the suffix ``-1200`` or ``-1lane`` on a target, picks the level.

.. list-table::
   :header-rows: 1

   * - View
     - ``mcp``
     - ``mcp_1200``
     - ``mcp_1lane``
   * - Layout, final netlist and DEF
     - ``make final``, into ``build/mcp``
     - ``make final-1200``, into ``build/mcp_1200``
     - ``make final-1lane``, into ``build/mcp_1lane``
   * - GDS, LEF, Liberty at SS and FF, netlist, SPEF and both modes' SDC
     - ``make views``, into ``build/views``
     - ``make views-1200``, into ``build/mcp_1200/views``
     - ``make views-1lane``, into ``build/mcp_1lane/views``
   * - Check of the views against the layout
     - ``make check-views``
     - ``make check-views-1200``
     - ``make check-views-1lane``
   * - Pins against release 1.0
     - ``make footprint``
     - ``make footprint-1200``
     - not made: its pins are its own
   * - Committed LEF and Liberty
     - copy ``mcp.lef``, ``mcp_SS.lib`` and ``mcp_FF.lib`` into ``views/``
     - copy the same three into ``views/mcp_1200/``
     - copy the same three into ``views/mcp_1lane/``

``make signoff`` builds all three levels and their views and runs each level's whole sign-off, the own checks, the view check and, for ``mcp`` and the grade, the footprint check, one level after the other.

Release run
~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS="-j 8"`` ran from a clean clone of commit ce3b427, with an empty build folder and an empty home folder, and rebuilt all three levels in 113 minutes on 8 threads (``runs/release_1_2.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks, view check, footprint
     - Netlists and layout
   * - ``mcp``
     - SIGNOFF PASS, 31 passed, record 17 of 17, faults 10 of 10
     - pass, pass, pass
     - synthesized netlist, final DEF and final netlist as release 1.1's, byte for byte
   * - ``mcp_1200``
     - SIGNOFF PASS, 31 passed, record 17 of 17, faults 11 of 11
     - pass, pass, pass
     - synthesized netlist, final DEF and final netlist as release 1.1's, byte for byte
   * - ``mcp_1lane``
     - SIGNOFF PASS, 31 passed, record 17 of 17, faults 11 of 11, goals 3 of 3
     - pass, pass, not made
     - the figures of its recorded run, 138.22 cycles a meshlet and a bounding box of 45,815 um² among them

For every level, the LEF and the Liberty models at SS and FF that the run wrote equal the committed views byte for byte.
On the derivative's routed netlist from the same run, ``make gate-workload-1lane`` passed with 138.22 cycles a meshlet against the bound of 140.

What is open in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty.
Outside it, the items of releases 1.0 and 1.1 stand, and the derivative adds these:

* Its global routing ends with 1 track over the router's adjusted capacity on M6, in one cell, and detailed routing is clean.
* Three mutants survive the locked bench with one lane, 27 of 30 caught against the bar of 26. After the release run, ``make equivalent`` proves one of them, ``u_lza.tree[2].index[279]`` stuck at 0, equal at the cluster cull's ports, as it does ``hold_plane_enable``; the verification plan lists all three.
* Within the stretch of its clock and test pins, the pin placer orders ``scan_in[7:4]``, ``rst_n`` and ``scan_en`` otherwise than ``mcp`` does.
* The equivalence check proves the placed netlist only; the gate-level runs check the stages after it.

Release 1.1
-----------

Release 1.1 is commit 0fd884b.

Release 1.1 adds a second speed grade, ``mcp_1200``, which closes the same RTL at 833 ps at SS (1.2 GHz) in release 1.0's outline and pins, so that it drops into the same place.
The release 1.0 grade, ``mcp`` at 889 ps, is unchanged: its synthesized netlist, routed layout and committed views are byte for byte those of release 1.0.
``runs/speed_1200.rst`` records how the grade was closed.

What the grade changes
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - ``mcp``, release 1.0
     - ``mcp_1200``
   * - Core clock at SS
     - 889 ps
     - 833 ps
   * - Bound on the crossings and resets
     - 889 ps
     - 833 ps
   * - Period file, read ahead of both modes' constraints
     - ``constraints/mcp_period.sdc``
     - ``constraints/mcp_1200_period.sdc``
   * - Design file for the sign-off
     - ``design.json``
     - ``design_1200.json``
   * - Flow settings
     - ``flow/config.mk``
     - ``flow/variant_1200.mk``, which takes ``flow/config.mk`` and changes the east arm's density, the pins and the repair of scan steps
   * - Build folders
     - ``build/mcp``, ``build/flow``
     - ``build/mcp_1200``, ``build/flow_1200``
   * - Sign-off configuration and limits
     - ``signoff/mcp.toml``, ``signoff/mcp.limits.toml``
     - ``signoff/mcp_1200.toml``, ``signoff/mcp_1200.limits.toml``
   * - Committed LEF and Liberty
     - ``views/``
     - ``views/mcp_1200/``
   * - Static drop limit per SRAM in the analysis
     - 4 mW
     - 4.3 mW

The RTL, the testbench, the port budgets (absolute delays), the outline and the pins are the same in both grades.
The grade places every signal pin as ``views/mcp.lef`` has it, and ``make footprint`` fails if any pin of a grade's abstract differs from release 1.0's.

Figures of the grade
~~~~~~~~~~~~~~~~~~~~

The figures come from the grade's whole sign-off with ``--record`` on the layout of commit 1eaec53 and from the own checks on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``mcp_1200``
   * - Setup, both modes, SS with 5% OCV
     - ≥ 0
     - +29.9 ps
   * - Hold, both modes, FF
     - ≥ 0, aimed at 6 ps for the parent
     - +11.1 ps
   * - SLVT share of cells
     - ≤ 28%
     - 8.3%
   * - Static IR drop per rail
     - ≤ 3%, 2% by the integration notes
     - 1.88%
   * - Last survivor bit to first primitive beat
     - ≤ 6 cycles
     - 5 cycles
   * - Cycles per meshlet, RTL and routed netlist
     - ≤ 80
     - 76.81 and 76.81
   * - Cells
     - ≤ 100,000
     - 77,160 placed, 68,949 at synthesis
   * - Outline, bounding box of the L
     - 60,511 to 60,512 um²
     - 60,511 um²

Release run
~~~~~~~~~~~

The first release run, from a clean clone of commit 975488d with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``.
Its ``mcp`` level rebuilt release 1.0's synthesized netlist, final DEF and final netlist byte for byte and passed 30 checks, the record among them, the own checks, the view check and the footprint check, but failed ``rebuilt``: the timer had written rst_n's two timing groups of the FF model, against ``clk`` and ``pclk``, in the other order, with the same values (``runs/release_1200_first.txt``).
The run was stopped while it built the grade.
Commit 87ef020 sorts each pin's timing groups after the model is written, and rewrites the committed models of both grades in that order; ``rebuilt`` then passed for both.
On the layout and views of that commit, in the working tree, the grade's whole sign-off with ``--release`` ended in SIGNOFF PASS with nothing open.
Commit 1eaec53 then built the grade's ``scan_en`` tree through the inverter pairs that placement's repair leaves on the net, which rebuilt the grade's layout and its committed LEF and Liberty; release 1.0's layout stayed the same byte for byte.
On that layout and its views, in the working tree, the grade's whole sign-off with ``--record`` ran every check and ended in SIGNOFF PASS (``runs/signoff_1200_summary.txt``), and the own checks, the view check and the footprint check passed.
From a clean clone of the release commit, 0fd884b, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS="-j 8"`` then rebuilt both grades from the RTL to GDS, wrote their views and ran each grade's whole sign-off with the release bars, its own checks, its view check and its footprint check, in 113 minutes.
The ``mcp`` level's synthesized netlist, final DEF and final netlist equal release 1.0's byte for byte, and the grade's final DEF and netlist equal those of its recorded run::

   signoff: grade mcp
   PASS  faults       8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mcp: 31 passed; not applicable: frozen, antenna, levels
   checks passed: xstate slvt-share port-skew scan-shift remap-bound
   check-views: PASS
   footprint: PASS
   signoff: grade mcp_1200
   PASS  faults       9 of 9 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mcp_1200: 31 passed; not applicable: frozen, antenna, levels
   checks passed: xstate slvt-share port-skew scan-shift remap-bound
   check-views: PASS
   footprint: PASS

``runs/release_1100.txt`` keeps every check's line of both grades.

Release 1.0 from the release 1.1 tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's limits now hold both grades, so a clean clone of release 1.0's commit, 35f5e86, lacks the grade's limits and fails the sign-off's lock check.
Release 1.0 is therefore rebuilt and signed off from the release 1.1 tree, whose ``mcp`` grade rebuilds release 1.0's netlist, layout and views byte for byte, and whose ``record`` check compares the run with release 1.0's recorded figures.
Release 1.1's release run did so, as the section Release run of release 1.1 says.

Building each grade's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``GRADE=mcp_1200``, or the suffix ``-1200`` on a target, picks the grade.

.. list-table::
   :header-rows: 1

   * - View
     - ``mcp``
     - ``mcp_1200``
   * - Layout, final netlist and DEF
     - ``make final``, into ``build/mcp``
     - ``make final-1200``, into ``build/mcp_1200``
   * - GDS, LEF, Liberty at SS and FF, netlist, SPEF and both modes' SDC
     - ``make views``, into ``build/views``
     - ``make views-1200``, into ``build/mcp_1200/views``
   * - Check of the views against the layout
     - ``make check-views``
     - ``make check-views-1200``
   * - Pins against release 1.0
     - ``make footprint``
     - ``make footprint-1200``
   * - Committed LEF and Liberty
     - copy ``mcp.lef``, ``mcp_SS.lib`` and ``mcp_FF.lib`` into ``views/``
     - copy the same three into ``views/mcp_1200/``

The SDC of the hand-off is each mode's constraints joined to the grade's period file, as the build writes them.
``make signoff`` builds both grades and their views and runs each grade's whole sign-off, the own checks, the view check and the footprint check, one grade after the other.
The sign-off's ``rebuilt`` check compares each grade's committed LEF and Liberty with the ones just built.

What is open in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty.
Outside it, the items of release 1.0 below stand for both grades, and the grade adds this one:

* The grade's global routing ends with 4 tracks over the router's adjusted capacity, all with free tracks, and detailed routing is clean.

Release 1.0
-----------

Release 1.0 is commit 35f5e86, with the ``mcp`` grade alone.
It is the layout of the closing run, which the README and ``runs/closure.rst`` describe.

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~

From a clean clone of the release commit, 35f5e86, with an empty build folder, before the limits held the second grade, ``make signoff SIGNOFF_FLAGS=--release`` synthesized the RTL, rebuilt the layout, whose final DEF and netlist equal the closing run's byte for byte, wrote the views and ran the whole sign-off with the release bars, then the own checks and the view check, and ``make views`` followed::

   PASS  rebuilt      3 of 3 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mcp: 31 passed; not applicable: frozen, antenna, levels
   checks passed: xstate slvt-share port-skew scan-shift remap-bound
   check-views: PASS

``runs/release_signoff.txt`` keeps every check's line.

What is open in release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is open at the sign-off: ``signoff/pending`` is empty.
The README lists what the design leaves open outside it, each with its reason:

* The kit's fakeram7_64x256 has an abstract and a typical Liberty view only, so the SRAM's timing, power and drop are estimates and the GDS holds the SRAM as its abstract.
* The block has about 40% more cells than the first plan of 50,000, within the specification's limit of 100,000.
* The bench leaves the cases of the verification plan's Not covered section untested.
* The view check leaves out the combinational APB arcs and the reset pins' arcs of the Liberty models.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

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
