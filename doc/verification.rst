Verification plan
=================

The top-level testbench checks the block through its ports alone, against the interface specification.
A reference model written from the specification gives the expected primitive and vertex beats of every meshlet, and the testbench compares every output beat with them in order.
It also checks the stream, register and reset rules in every cycle, and its workload run measures the sustained rate.

Parts
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/mcp_model.py``
     - Reference model: exact plane sums and cone rounding in rational arithmetic, the triangle tests in integers, input framing, renumbering and packing, and the register file with its commit rules
   * - ``tests/model_test.py``
     - Directed checks of the model on hand-made cases
   * - ``tests/cases/generate.py``
     - Writes the case files of every run from fixed seeds
   * - ``tests/cases/RUN/``
     - One run's export beats, script, view-state table and expected beats, read with ``$readmemh``
   * - ``tb/mcp_tb.sv``
     - Top module ``mcp_tb``: clocks, resets, export driver, ready driver, script, figures and the directed steps
   * - ``tb/mcp_tb_scoreboard.sv``
     - Scoreboard class that matches the output streams with the expected beats
   * - ``tb/mcp_tb_stream_check.sv``
     - Checks of idle outputs, stalled beats and the core reset window
   * - ``tb/mcp_tb_apb_master.sv``
     - APB master with its checks of wait states and read data
   * - ``tb/mcp_tb_pkg.sv``
     - Script operations and limits shared by the files above

Each run's script drives the export stream, APB accesses, resets and the output readies.
For every meshlet the generator stores the expected beats under each view state that the run commits, so the testbench looks up the state that a meshlet may use once it knows when the meshlet's descriptor was accepted.
The directed steps have no case files.
Each depends on what the block has answered so far, so the testbench builds their small meshlets and expected beats itself.
They use the reset values and two view states added after the run's own: a plane that rejects meshlets centred right of it, and zero-area culling.
The ``commit``, ``core_reset`` and ``apb_reset`` runs take them after their script, and ``commit_window`` is made of them alone, because the sign-off takes at most twelve runs.

What the testbench checks
-------------------------

* Every primitive and vertex beat equals the model's, in order, including ``prim_count`` and ``prim_last``.
* While ``prim_valid`` or ``vtx_valid`` is low, the payload of that stream is zero.
  A beat that is offered and not accepted stays offered and unchanged.
* ``ms_ready``, ``prim_valid`` and ``vtx_valid`` are low from the fourth ``clk`` edge after ``rst_n`` falls until the fourth after it rises.
* Every APB access completes with no wait state outside the APB reset, and none completes inside it.
  ``apb_pslverr`` and the read data match the register model, and ``apb_prdata`` is zero outside a read's access phase.
* ``apb_pready`` is low in every cycle of the APB reset, in and out of the access phase.
  ``apb_pslverr`` is high only together with ``apb_pready`` in an access phase, and a refused read gives zero read data.
* A meshlet accepted after a commit request and before COMMIT reads 0 may use the old or the new view state.
  Within each such window the scoreboard accepts the old state up to some meshlet and the new one from there on, and nothing else.
* Meshlets accepted before a core reset are forgotten, so their beats need only match as far as they came out before the reset.
* Once every beat of the script is in and both outputs have been idle for 400 cycles, everything so far must have come out whole.
* A commit requested with no meshlet in flight reads 0 within 20 ``clk`` cycles and 11 ``pclk`` cycles, the last one for the read that sees it.
* No output is judged before the power-on reset has acted, so the runs also hold from a random start.
  Each run has a cycle limit and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Run
     - What it covers
     - Review items and sections
   * - ``+test=workload``
     - 160 meshlets of 64 vertices and 124 triangles back to back, the last triangle beat half padding, both readies high, under a view state with every cluster and triangle test on that rejects no meshlet.
       110 are full meshlets, whose 124 triangles all survive and use all 64 vertices.
       The other 50 keep 2 to 8 triangles and lose the rest to the facing, zero-area, small-primitive and screen-edge tests.
       Runs of 40 and 20 full meshlets alternate with stretches of 40 and 60 in which full and few-survivor meshlets take turns, so the measured half holds both.
       Prints ``FIGURE cycles_per_meshlet``, the interval between the first primitive beats of the middle meshlet and of the ninth from last over the meshlets between them, and fails when fewer than 120 meshlets send primitive beats.
       It is the power workload and runs at the given ``clk`` period.
     - DR-4, Performance
   * - ``+test=random_prim +seed=11``
     - Random meshlets (sizes, padding, indices of V and above, positions, behind-the-eye flags) under random view states committed in mid-traffic, with ``prim_ready`` random and gaps in the export stream.
     - Meshlet processing, Output, Commit
   * - ``+test=random_vtx +seed=12``
     - The same with ``vtx_ready`` random.
     - Output, Commit
   * - ``+test=random_both +seed=13``
     - The same with both readies random, spells of each held low, and commits requested while both are held low.
     - Output, Commit
   * - ``+test=fp_corners``
     - Plane sums with exact cancellation to a tiny remainder, sums of exactly zero, zero and negative-zero operands, denormals in each operand, NaN and infinity in each of the eight operands, products past the FP32 range.
       Cones with the apex at the camera, v, d and s underflowing or overflowing, NaN and infinity in the apex and camera, d equal to k√s, negative cutoffs, and rounding ties in v, d and s.
       Each plane addend set one unit in the last place from a zero sum at many exponents, exact 3-4-5 cone equalities at many scales and cutoffs, and a v that rounds up into the next binade.
       Searched cases each separate the specification from one nearby implementation (ties away from zero, truncation, no rounding, double precision, no flush, a strict compare, no zero rule).
       Planes and cones that would reject stay in the views where their test is off.
     - DR-8, R2-4, Floating-point rules, Plane tests, Cone test
   * - ``+test=lane_corners +seed=6``
     - Each facing mode and ``front_ccw`` setting, zero area, behind the eye on each vertex, screen edges on and one step beside each limit (including a zero viewport and the full range), the largest coordinates, small primitives on, beside and between pixel centers in both signs, and random triangles, all under twelve view states with random readies.
     - Triangle tests
   * - ``+test=malformed +seed=7``
     - The smallest and largest meshlets, partly filled beats, one valid triangle at each place of a meshlet's last beat, every case of malformed input followed by stray beats and a good meshlet, a meshlet with triangle beats and no vertex beat, indices of V and above, and meshlets without survivors between surviving ones.
       The same follows with random readies.
     - DR-1, R2-5, Malformed input
   * - ``+test=commit +seed=8``
     - Commits in mid-traffic that switch between culling back and front faces, a write racing the completion, a commit whose first meshlet is rejected, commits after meshlets that were all rejected, back-to-back commits and a commit with no meshlet after it.
       Unmapped and unaligned accesses, read-back formats, and writes refused while a commit is held pending by the core reset.
       Then directed steps: writes to COMMIT with bit 0 clear (0, 0xFFFFFFFE, 0x80000000) with no commit pending, where they are taken and start nothing, and twice while the core reset holds a commit pending, where each is refused with ``apb_pslverr`` and the commit still completes with its values.
       Refused reads and writes at unmapped and unaligned addresses next to registers full of ones, refused accesses waiting in ``presetn``, and refused and mapped accesses back to back.
     - DR-2, Commit, Registers, Shared resources and order
   * - ``+test=apb_reset +seed=9``
     - ``presetn`` from the edge that takes a commit request to well after it, with traffic running, and an access waiting in each reset that must complete in the first cycle after it.
       ``presetn`` with no commit pending, which clears the shadow bank, and ``presetn`` during a commit held pending by ``prim_ready`` low with meshlets in flight while ``apb_pwdata`` changes every cycle.
       Then directed steps, three times with different reset lengths: ``presetn`` while meshlets stalled behind low readies hold a commit pending, with the readies raised inside the reset so that the commit completes there.
       COMMIT then reads 0, every shadow register reads 0, the following meshlets use the committed values, and a commit of the cleared bank brings the reset values.
     - DR-3, R2-3, Resets
   * - ``+test=core_reset +seed=10``
     - Power-on with no commit pending and nothing culled.
       ``rst_n`` in mid-meshlet, falling 300 ps before an edge, and in mid-output.
       A non-descriptor beat and a descriptor offered in the first cycle after the reset.
       ``rst_n`` alone with a commit pending, which completes after it, and both resets with a commit pending, which clears it.
       Then directed steps: ``rst_n`` after the bank copy and before any read of COMMIT, three times with nothing in flight, 20 ``clk`` and 11, 14 and 31 ``pclk`` cycles after the request, and three times in traffic, once a meshlet that used the new bank has sent a beat.
       COMMIT reads 0 in and after the reset, the shadow bank keeps its values, the following meshlets use the reset values, and the kept shadow bank commits again.
     - DR-5, DR-7, R2-1, R2-2, Resets, Commit
   * - ``+test=order``
     - Long and short meshlets in turn, meshlets of 124 triangles of which only the last four survive, single-triangle meshlets, and meshlets whose streams differ greatly in length (124 triangles on one vertex, 64 vertices under few triangles), with both readies high.
     - DR-4, DR-6, Output
   * - ``+test=commit_window``
     - Twelve commits while meshlets arrive every 8 cycles, each request one ``clk`` cycle later against the stream, with COMMIT polled from each ``pclk`` edge in turn.
       The first meshlet that used the new bank was accepted after the copy, so every read of COMMIT more than eight ``pclk`` cycles after its descriptor must give 0.
       This bounds the window of the ``rst_n`` case of ``core_reset``.
     - Resets, Commit

``make ones-rtl`` runs every bench run on the RTL from an all-ones start, with the RTL's assertions on, which arm at the first core reset: 12 of 12 passed.

DR-7 is also covered by the four-state simulation and by the gate-level reruns of every run from random and all-ones starts, in which a bank that missed its reset would hold ``ms_ready`` low or cull wrongly.
DR-9 and DR-10 concern timing and size, so no run covers them.
The placed timing report and the cell count by unit cover them.

Running
-------

Run the model checks and regenerate the case files from the project root:

.. code-block:: sh

   python3 tests/model_test.py
   python3 tests/cases/generate.py

Build the testbench with Verilator and run each entry from the project root, with ``+period_ns`` last:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Irtl --top mcp_tb \
       --Mdir build/tb/obj -o mcp_tb rtl/mcp_pkg.sv $(ls rtl/*.sv | grep -v mcp_pkg) sim/*.sv \
       tb/mcp_tb_pkg.sv tb/mcp_tb_scoreboard.sv tb/mcp_tb_apb_master.sv \
       tb/mcp_tb_stream_check.sv tb/mcp_tb.sv
   build/tb/obj/mcp_tb +test=workload +period_ns=0.889

Add ``+trace`` to print every accepted beat.
The twelve runs take about 4 s together once built.
Runs that fail on the current RTL are listed under Misses below.

``make gate-workload`` builds the testbench around the routed netlist in Verilator and runs ``+test=workload`` on it from a random start, in about three minutes, most of it the build.
It takes the kit's cell models except for the flops, which ``tests/gate/flop_models.sv`` models with nonblocking assignments, because Verilator can pass a value through a chain of the kit's flops in one clock edge.
It prints ``cycles_per_meshlet`` and fails when the figure is missing or above 80, or when the run does not pass.
On ``mcp``'s routed netlist of release 1.5 it read 77.82, as on the RTL.
The clock period comes from the grade's design file, so ``make gate-workload-1200`` runs the 1.2 GHz grade's routed netlist at 833 ps.

Both grades share the RTL and the testbench, which stays as it is for the 1.2 GHz grade.
The sign-off of each grade runs every bench run on the RTL at its grade's clock, and the gate-level runs on its own synthesized and routed netlists.

The one-lane derivative runs the same testbench, unchanged, on the RTL with ``MCP_LANES`` defined as 1, which its design file gives the sign-off.
Every run passes with one lane, the workload at 140.00 cycles a meshlet against the derivative's bound of 140, and ``make gate-workload-1lane`` judges its routed netlist against 140.
``make remap-bound``, ``make xstate`` and ``make ones-rtl`` take the level's defines, so that they run the one-lane RTL for the derivative and each level's ID value.
The four-state bench also reads the ID register at 0x0F8 on the RTL and on the netlist, refuses a write to it, and compares the value with the level's, which the Makefile gives as ``GRADE_ID``; the view state unit bench checks the register with a value of its own, idle, with a commit pending and after a refused write.

Misses
------

``+test=commit_window`` failed on the RTL when it was first written.
COMMIT read 1 up to 21.0 ns after the descriptor of a meshlet that already used the copy, where the Resets section then allowed three ``pclk`` cycles after the copy.
COMMIT bit 0 follows the request and the synchronized acknowledge, so it falls only once the whole four-phase handshake has ended, about 4.5 ``pclk`` cycles after the copy and at most eight.
For the same reason a core reset within that time does not always lose the commit, since ``mcp_view_banks`` makes the copy again while it still acknowledges.
The RTL does this by design, and the three cycles counted only the last crossing, so the specification was corrected.
Its Commit and Resets sections now give eight ``pclk`` cycles and both outcomes of a core reset after the copy, and the run checks the eight cycles and passes.

The compaction bench of ``make remap-bound`` queued 106 meshlets into arrays sized for 96, so its back-pressure case ran its last ten meshlets with sizes and triangles of zero.
With two lanes such a meshlet still ended and the case passed; with one lane the bench's stand-in for the fetch never reached the meshlet's last issue and the case hung.
The arrays now hold 128 meshlets, the case runs all 20 of its meshlets, and the bench passes with two lanes and with one.

The derivative's first routed netlist culled two triangles of the first meshlet in the workload at gate level, in ``make gate-workload-1lane`` and in the sign-off's power run, while its placed netlist, which the equivalence check proves, passed.
Restitching the scan chains after the clock tree had moved the input of a repair buffer that fed both ``scan_out[0]`` and the lane's logic to another flop.
The flow was fixed (``runs/one_lane.rst``).
The project's own equivalence proof, which CI runs, covers the placed netlist, so it could not see a fault made after placement.
The sign-off's ``equiv`` check proves the final netlist equal to the synthesized netlist, and its ``rtl`` check matches the final netlist against the RTL, by proof and over random cycles where the proof is incomplete.
Both passed on every level in release 1.2's release run, 6 of 6 and 7 of 7 items, and the gate-level runs check the same stages by simulation.
From release 1.3 on, the placed netlist that CI proves and that the early sign-off reads already holds the spare cells, since they are added right after global placement.

Not covered
-----------

* Scan: ``test_mode``, ``scan_en`` and ``scan_in`` stay at 0 and ``scan_out`` is not read.
  The scan shift simulation covers the chains.
* ``rst_n`` in the first cycles after the bank copy, before a meshlet that used the new bank can have come out.
  At the ports it looks like a reset before the copy, so ``+test=commit_window`` checks only how long COMMIT reads 1.
* The 6-cycle bound from the last triangle result to the first primitive beat, which the RTL assertions and the compaction unit bench of ``make remap-bound`` check.
  The bench measures the sustained rate alone.
* ``apb_pready`` outside the access phase and outside the APB reset, which the Registers section leaves free.
* Clock periods other than the ones given, and ``pclk`` at any period but 5 ns.

Mutants
-------

The sign-off's mutant check catches 29 of the 30 mutants drawn over all modules and all 20 drawn in control logic.
The survivor inverts ``hold_plane_enable`` in the cluster cull's compare stage, and it is an equivalent mutant.
The inverted register toggles in every cycle in which it holds, so it gives back its loaded value after an even number of cycles.
The compare stage loads it in the cycle of d and reads it only two cycles later, when ``scaled_valid`` is high, and the cluster cull unit never issues d passes in consecutive cycles.

``make equivalent`` proves this with Yosys and SymbiYosys, in the tasks of ``tests/equivalent/hold_plane_enable.sby``:

.. list-table::
   :header-rows: 1

   * - Task
     - What it proves
     - Result
   * - ``spacing``
     - From reset, ``mcp_cluster_cull`` never raises the compare stage's ``d_valid`` in two consecutive cycles
     - Pass
   * - ``equal``
     - With d passes so spaced, the compare stage and its mutant, started from one state with ``rst`` high at the first edge, give the same ``result_valid``, ``result_slot`` and ``result_reject`` in every later cycle
     - Pass, by k-induction
   * - ``control``
     - The same, with ``ready_plane_enable`` inverted instead, which the bench catches
     - Fails, as it must

Together the first two show that the mutant equals the RTL at the ports of ``mcp_cluster_cull``, and so of the block, sequentially from reset.
At the compare stage's own ports the two differ only when ``d_valid`` is high in two consecutive cycles.
The sign-off still counts the survivor, since its own search does not decide it.

With one lane the RTL holds other mutation points, and the draw of the derivative's sign-off differs: it catches 27 of 30 drawn over all modules, against the bar of 26, and all 20 in control logic.
Besides ``hold_plane_enable``, two mutants in the cluster cull's datapath survive, which the two-lane draw does not hold:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What else was tried
   * - ``u_compare.d_square[32]`` stuck at 0 (``rtl/mcp_cluster_compare.sv``, line 132)
     - The cluster cull unit bench of ``make unit``, which the sign-off does not count, catches it: with the register bit held at 0 by hand, meshlet 695 is kept where the model rejects it.
   * - ``u_lza.tree[2].index[279]`` stuck at 0, pin A bit 1 of the multiplexer of ``tree[3].index`` (``rtl/mcp_cluster_lza.sv``, line 41)
     - Proved equal at the cluster cull unit's ports by ``make equivalent``, as the table below shows.

The level-2 index is one 512-bit vector with entry 0 at the top, so bit 279 is bit 1 of entry 116, and the multiplexer is level 3's node 58, which covers field bits 464 to 471.
The stuck bit is the mark of field bits 466 and 467, so a highest mark there reads two places low.
A d product starts at field bit 396 at most and is 48 bits wide, so a d pass never marks bit 466 or 467.
An s pass can, with s near 2^168, and the original then rounds s to infinity, while the mutant rounds it to infinity or to zero.
The compare stage takes no cone decision from an s that is infinite or zero, so the result is the same.
The tasks of ``tests/equivalent/lza_tree_index.sby`` prove these steps on the RTL, with the mutant made by Yosys's ``mutate`` at the sign-off's pin and bit:

.. list-table::
   :header-rows: 1

   * - Task
     - What it proves
     - Result
   * - ``bound``
     - From reset, ``mcp_cluster_cull`` raises no d pass in its first four cycles, follows each d pass with its s pass unless reset intervenes, and never anticipates field bit 466 or 467 in a d pass. The unit's own structure check also shows that the anticipated position reaches no output but ``result_reject``, through the normalize, round and compare stages alone.
     - Pass, by k-induction
   * - ``reach``
     - The same position check on the s pass
     - Fails, as it must, on an s of about 2^168.6, whose leading one lies at field bit 466
   * - ``chain``
     - The anticipation, normalize and round stages and their mutant copy round alike, or both give infinity or zero when the position was 466 or 467
     - Pass
   * - ``chain_control``
     - The same with the pin stuck on the node of field bits 296 to 303, which the cluster cull unit bench catches
     - Fails, as it must
   * - ``masking``
     - Two compare stages, the second given the mutant's values only outside a d pass and only when both are infinite or zero, give the same results
     - Pass, by k-induction
   * - ``masking_control``
     - The same with a d pass allowed to differ
     - Fails, as it must

In ``masking`` each product of the multipliers is a free value, equal in both copies for equal operands, because the proof did not finish with the multipliers in place.
Whole-unit miters of the mutant did not finish within 15 minutes, so the proof is made in these three steps, which join because the rest of the unit does not read the anticipated position.
Like ``hold_plane_enable``, the proof assumes that both copies start in one state with reset asserted at the first edge, and the sign-off still counts the mutant as a survivor, since its own search does not decide it.

The testbench is locked, so no run was added to it for ``d_square[32]``, and it stays a survivor of the derivative's draw.
