Design review
=============

The plan was checked against the requirements before design work, by working concrete cases through it.
Each row gives the failing case, its severity, the fix now in the design, and the bench run, assertion or layout run that covers it.
Bench runs are named by their ``+test`` argument and are described in the verification plan.

Review of the first plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Center, radius, apex, axis, cutoff and two counts need 365 bits against a 256-bit beat.
     - high
     - Beats are framed by ``ms_kind`` and ``ms_last``, so the descriptor carries no counts. Axis and cutoff are signed 8-bit fractions, which fills exactly 256 bits. Each triangle has a valid bit for padding.
     - Bench run ``malformed`` (smallest and largest meshlets, partly filled beats)
   * - DR-2
     - The lanes took the new cull mode while the previous meshlet's last triangles were still in flight, and a rejected meshlet left the shadow bank locked.
     - high
     - Two active banks and a bank tag on every meshlet and triangle. A commit copies into the idle bank once no meshlet holds its tag, and a rejected meshlet releases its tag at once.
     - Bench run ``commit``
   * - DR-3
     - ``presetn`` during a commit reset the shadow bank after part of the state had been copied, so the lanes took reset values.
     - high
     - The copy takes the whole bank in one ``clk`` cycle, and ``presetn`` leaves the shadow bank and the request alone while a commit is pending.
     - Bench run ``apb_reset``
   * - DR-4
     - Sixteen triangle beats back to back hold the index memory for 16 cycles and starve the fetch and the packer.
     - high
     - The index memory serves the packer, then the fetch, then the writes. A waiting write holds ``ms_ready`` low, and the fetch keeps a four-word index buffer.
     - Bench runs ``workload`` (``cycles_per_meshlet``) and ``order`` (only the last four triangles survive)
   * - DR-5
     - ``rst_n`` fell just before an edge with ``ms_ready`` high, the exporter counted a beat that the block dropped, and later beats were decoded out of frame.
     - medium
     - Beats are framed by kind, the input discards beats after a reset until a descriptor, and the setup unit is reset with the block.
     - Bench run ``core_reset``
   * - DR-6
     - A 16-triangle meshlet behind a fully surviving 124-triangle one sees its first beat 29 cycles after its last survivor bit.
     - medium
     - The fetch holds a meshlet's last triangle pair until the previous meshlet's beats will leave within the bound, and the prefix array waits for the previous meshlet's last renumbered beat.
     - RTL assertions on the bound, the compaction unit bench (``make remap-bound``) with its stall cases, bench run ``order``
   * - DR-7
     - A clock gate's enable powers up at 0, the bank behind it never sees its synchronous reset, and a slot that reads full holds ``ms_ready`` low.
     - medium
     - Every bank's synchronous clear forces its clock gate's enable.
     - Four-state reset check (``make xstate``), the sign-off's gate-level runs from random and all-ones starts
   * - DR-8
     - The exact cone compare needs d·d and cutoff²·s, while all three multipliers are busy in every issue cycle.
     - low
     - The compare stage has its own multiplier and works during the next meshlet's tests.
     - Bench run ``fp_corners`` and the cluster-cull unit bench
   * - DR-9
     - An SRAM clock 110 ps early at SS leaves about 590 ps on every SRAM input path.
     - low
     - SRAM input paths are budgeted at 590 ps, and every SRAM input is registered beside its column.
     - Run record of the first placement (SRAM input slack at SS) and the sign-off's setup slack
   * - DR-10
     - The exact sum with three multipliers comes to about 18,000 cells before the subtract stage, the compare multiplier and operand selection.
     - low
     - The cluster cull is budgeted at 25,000 cells and the block at about 60,000 placed cells.
     - Run record of the first synthesis (cells by unit)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - At power-up the commit request flop holds 1 and the shadow bank holds random bits. ``presetn`` protects a pending commit, so the random bank becomes current after the reset.
     - high
     - A copy of ``rst_n`` is synchronized into ``pclk``. While both resets are asserted, the request and the shadow bank are cleared unconditionally. Both resets must overlap at power-up.
     - Bench run ``core_reset`` (both resets), the sign-off's gate-level runs from all-ones starts
   * - R2-2
     - ``rst_n`` asserted asynchronously drops ``ms_ready`` inside the exporter's setup window, and ``presetn`` reaches some shadow flops a cycle before the request flop.
     - medium
     - Each reset synchronizer is followed by two plain flops, so every internal reset and every port gate asserts on a clock edge.
     - Sign-off crossing check of the reset scheme, bench run ``core_reset``
   * - R2-3
     - With a commit held pending by back-pressure, ``presetn`` forced the shadow bank's clock gates open while the clear was suppressed, so every shadow word loaded ``apb_pwdata``.
     - high
     - A shadow gate's enable is forced only while the shadow bank's clear is applied.
     - Bench run ``apb_reset`` (``presetn`` during a held commit with changing write data)
   * - R2-4
     - Axis (0, 0, 0) with apex at the camera gives d = s = 0, and 0 ≥ 0 rejects a visible meshlet. An underflowing s does the same.
     - medium
     - The cone test never rejects when s is zero or infinite after rounding.
     - Bench run ``fp_corners``, cluster-cull unit bench
   * - R2-5
     - A meshlet whose triangles are all culled had no defined output, and a closing beat on one stream alone would pair the streams wrongly.
     - medium
     - A meshlet without survivors sends no beat on either output, frees its slot and is exempt from the latency bound.
     - Bench run ``malformed``

Review of the 1.2 GHz grade
---------------------------

These cases come from a reading of the grade's plan and limits against the specification, before the grade's first layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - Once the limits hold the grade, a clean clone of the release 1.0 commit lacks the grade's limits file and fails the lock check and CI's bench step.
     - medium
     - Release 1.0 is rebuilt and signed off from the later tree, whose ``mcp`` level and committed views equal release 1.0's. The release notes say so.
     - ``make signoff`` on ``signoff/mcp.toml`` from a clean clone of the release 1.1 commit, with the ``record`` check comparing against ``runs/signoff.csv``: release 1.1's release run passed it (``runs/release_1100.txt``)
   * - SG-2
     - The grade could pass on a working tree whose database was kept by hand while a clean checkout cannot rebuild it.
     - high
     - ``make signoff`` rebuilds and signs off both levels from a clean checkout. The grade needed no ECO stage.
     - One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone that passes ``mcp`` and ``mcp_1200``: release 1.1's release run (``runs/release_1100.txt``)
   * - SG-3
     - The shift constraints bounded the crossings at 889 ps, and the power check runs the workload at the design file's clock, so the grade's ``sdc`` check would fail against its 833 ps bound and its power would be taken at the old clock.
     - high
     - Each grade's period stands in one file (``constraints/mcp_period.sdc``, ``constraints/mcp_1200_period.sdc``) that both modes read first, the crossings' bound included. The grade has its own design file with ``clk`` at 833 ps, and ``make gate-workload`` takes the period from the grade's design file.
     - The grade's ``sdc`` and ``power`` checks
   * - SG-4
     - A hard +6 ps hold goal would fail a grade that meets every target with less, while the specification asks for hold met.
     - medium
     - The sign-off holds the grade to hold met. The 6 ps reserve for the parent's flat timing is a target of the grade's layout, stated with its figure in the grade's run record and the integration notes.
     - ``runs/speed_1200.rst`` and the integration notes
   * - SG-5
     - The outline goal checks only the bounding-box area, so pins could move while the grade still passes.
     - medium
     - ``make footprint`` compares the outline and every pin of the grade's abstract with release 1.0's ``views/mcp.lef`` and fails on any difference. It runs in ``make signoff`` for both levels.
     - ``make footprint``, and its ``moved_footprint_pin`` fault in the grade's sign-off configuration

Review of the one-lane derivative plan
--------------------------------------

One reading review checked the derivative's plan and limits against the specification and the released implementation before the work started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DL-1
     - The limits gain ``signoff/mcp_1lane.limits.toml``, which neither release 1.1's commit nor the tree before the derivative holds, so their lock check fails for ``mcp`` and ``mcp_1200`` in CI and in a release run; and the define that sets the lane count edits ``mcp``'s RTL, so the released levels' netlists must be shown equal again rather than assumed.
     - medium
     - The derivative's first commit brings in the locked limits. All three levels are rebuilt and signed off from the derivative's tree by one ``make signoff`` with the release bars from a clean clone, which shows ``mcp`` and ``mcp_1200`` byte for byte as release 1.1 built them.
     - Release 1.2's release run from a clean clone of ce3b427: SIGNOFF PASS for all three levels with each ``record`` check comparing, and the synthesized netlist, final DEF, final netlist and views of ``mcp`` and ``mcp_1200`` equal to release 1.1's (``runs/release_1_2.txt``)
   * - DL-2
     - The outline goal admits three values of H (178.2, 180.9 and 183.6 um), and the flow sized H from every synthesized netlist, so a later RTL fix adding 301 um² of cells would move H to 183.6 um and the outline, pins and LEF with it, while every check still passed.
     - medium
     - After the derivative's first synthesis ``flow/variant_1lane.mk`` sets H to 180.90 um as a value (``OUTLINE_HEIGHT``), and the floorplan check's item ``outline_height`` fails on any other bounding box.
     - ``make check-floorplan-1lane``, seen failing on a placed DEF whose outline was moved to H = 183.6 um: the ``outline_moved`` fault in ``signoff/mcp_1lane.toml``
   * - DL-3
     - The locked limit is 3% per rail, while the integration notes give the block 2.0% and the engine's grid 1.0%, so a derivative closing at 2.5% would pass its limit and leave cells 3.5% below the engine's supply.
     - medium
     - The derivative's work target is the 2.0% share, stated with its figure in the run record and the integration notes and listed where it is missed; the locked limit stays at the specification's 3%.
     - The derivative's ``ir`` figure against 2.0% in ``runs/one_lane.rst``

Review of the spare-cell plan
-----------------------------

One reading review checked the plan for spare cells in every level's base (release 1.3), and for the first metal-only change after it, against the specification and the released implementation before the work started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The flow placed ``clk`` at the mean x of the ``clk`` scan flops after global placement. About 55 spare flops on a grid whose mean x lies near 133 um would move it by 0.07 to 0.12 um, two to three M5 tracks, and since release 1.3 commits every level's views again, a footprint check against the committed ``views/mcp.lef`` would compare with the moved pin and pass.
     - high
     - Every level places its signal pins, ``clk`` among them, from its own release 1.2 abstract, kept in ``views/release_1_2/`` as a copy that no build writes, and spare flops are left out of the centroid wherever it is still computed. ``make footprint`` compares each level's new abstract with that copy and runs for all three levels.
     - ``make footprint`` on the three rebuilt abstracts, 567 pins each with no difference, and its moved-pin fault in each level's configuration (``runs/spares.rst``)
   * - SP-2
     - The locked testbench's APB run and the generated register cases read 0x004 and expect ``apb_pslverr``. An ID register there would return data with no error, so the bench, gate-level and mutant runs of every level after the change would fail.
     - high
     - The ID register takes 0x0F8, which neither list touches, and its own test is a patch on a copy of the bench in the change that adds it.
     - The metal-only change's bench run of the patched copy, and the locked bench passing unchanged on every changed level; not run in release 1.3, which adds no register
   * - SP-3
     - The spare check first asked that every spare input be tied and no spare output loaded. A spare flop in a chain takes SI, SE and CK from the design and drives the next SI, so the check would fail every spare flop.
     - medium
     - The tie and load rules apply to spare gates and tie cells. A spare flop must have D on a tie cell and drive only scan inputs, its hold buffers or ``scan_out``.
     - ``make spares`` on every level, and its two faults in each level's configuration (a cluster removed from the DEF, a spare input moved onto a logic net)
   * - SP-4
     - On a 25 um grid the centre of a square is already 25 um from its corners, and grid points inside an SRAM leave cells up to 28 um away. About 55 clusters left up to 32 um at the south edge, and about 45 in ``mcp_1lane`` up to 33 um.
     - medium
     - The plan lays a 20 um grid, moves points that fall on an SRAM to its edge, and adds clusters where a point of the rows is still more than 22 um from one, which leaves room for legalization. The bound stays 25 um.
     - The largest distance that ``make spares`` gives for each level (``runs/spares.rst``)

Review of the metal-only change
-------------------------------

One reading review checked the plan for the first metal-only change, the ID register at 0x0F8 of release 1.4 (built at commit 456f71b, and not released), against the specification's rule for changes after the base masks, the sign-off's checks and the released implementation, before the work started.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - The first plan put the decode gates on the APB port nets. The sign-off's electrical check wants a buffer at every switching port and nothing else on the port's net, so every metal revision would fail it.
     - high
     - The read strobe is built from the output nets of the input ports' buffers, and the OR2 of each one-bit of the value and the ``apb_pslverr`` AND2 sit on the input side of the existing output buffers. No port net, pin or port buffer changes.
     - The electrical check of each metal revision's whole sign-off (``runs/eco_id.rst``)
   * - ECO-2
     - A define naming the level reaches the bench but not synthesis, whose script passes none, so the reference netlist would hold no level value and ``equiv`` and ``gatesim`` would fail on ``mcp_1200_m1`` and ``mcp_1lane_m1``.
     - high
     - Make writes each level's 32-bit value into its patched copies of the RTL and the bench as one generated localparam, and checks that each copy holds it once. No define is added.
     - ``equiv``, ``rtl`` and ``gatesim`` of each metal revision, and its ``bench_id_register`` goal
   * - ECO-3
     - The bench's figure line was planned in hexadecimal, and the sign-off reads only decimal figures, so the bench check would stop on it.
     - medium
     - The bench prints ``FIGURE id_register`` in decimal, and the goals are 1296237057, 1296241153 and 1296244993.
     - The goals check of each metal revision, and ``make id-tests`` in CI for each level, at commit 456f71b
   * - ECO-4
     - A thirteenth bench run for the ID tests breaks the design check's bar of twelve runs.
     - medium
     - The ID tests join the ``commit`` run after its APB phase tests, so the bench keeps twelve runs.
     - The design and bench checks of each metal revision
   * - ECO-5
     - CI builds no routed database, so it would judge nothing of a metal revision's constraints.
     - low
     - CI runs each metal revision's configuration with ``--early`` on its base's placed DEF, which it already builds, and ``--only lock,design`` on the patched copies; it runs no change on a layout.
     - CI steps ``early-m1``, ``early-1200-m1`` and ``early-1lane-m1``, and ``design-check`` for each, at commit 456f71b

Review of the rate and remap-bound mend
---------------------------------------

The mend of release 1.5 changes how VO and IX are shared and when the fetch may send a meshlet's last issue, so its cases were worked through the mended design before its layout.
The first three rows are the misses of the earlier RTL that the mend removes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RB-1
     - Meshlets of 64 live vertices back to back: the next meshlet's 16 vertex beats take VO for 16 cycles just as the vertex output starts a meshlet, with one word held and one read ahead, so 64 vertices take 81 cycles.
     - high
     - Each VO read claims the port a cycle ahead and the input stage holds its vertex write for that cycle.
     - Bench run ``workload`` (``cycles_per_meshlet``), on RTL and routed netlist
   * - RB-2
     - A few-survivor meshlet behind one whose 124 triangles all survive: the packer reaches it about 40 cycles after its lanes started, walks one half word a cycle, and the fetch holds its last issue for about 20 cycles with the lanes idle.
     - high
     - The packer moves in one cycle to the next half word with a survivor or not yet passed by the lanes, and reads only those words.
     - Bench run ``workload``, whose stretches alternate full and few-survivor meshlets
   * - RB-3
     - ``prim_ready`` rises as the lanes deliver a meshlet's last result while older beats fill the renumbering queue, so the first beat comes 7 or 8 cycles after that result.
     - high
     - ``pack_ready`` stays low while the queue, the output register or its skid entry holds a beat of an older slot.
     - The stall cases of the compaction unit bench, and the RTL assertion on the bound
   * - RB-4
     - A claim is decided a cycle before its read, so a claim made while VO's output still holds an unread word would overwrite it.
     - medium
     - A claim needs no read in flight and VO's output free or being emptied in the cycle of the claim, and the read follows the claim by exactly one cycle.
     - Assertions in ``mcp_vertex_out`` (no vertex write in a claimed cycle, no read left when a meshlet ends, no word without live vertices), bench run ``random_vtx``
   * - RB-5
     - The packer's next half word is found a cycle ahead, so it could load a half word whose survivor bits have since become final and empty, or miss a word that the reader passed over.
     - medium
     - A half word is loaded only if it is final with a survivor in that cycle, every buffered word carries its number and is dropped once passed, and a half word never becomes wanted again once final and empty.
     - The compaction unit bench, every case, the packer's buffer assertions, and every bench run
   * - RB-6
     - With the hold of RB-3, a stall case of short ``prim_ready`` bursts can leave no meshlet whose whole wait has ``prim_ready`` high, so the bound check would pass by measuring nothing.
     - medium
     - The stall cases include bursts of 12 to 30 cycles, and the bench fails when the stall cases together measure fewer than 8 meshlets.
     - ``make remap-bound``, which measured 883 meshlets with two lanes and 870 with one
