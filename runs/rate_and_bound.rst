Sustained rate and remap bound under back-pressure
==================================================

The two-lane RTL of releases 1.0 to 1.4 missed two rules of the interface page's Performance section, and the measurements that stood for them could not see it.
Release 1.5 restores both measurements, mends the RTL, and lays out every level again.

Measurements
------------

The workload run made 32 meshlets that culled about a third of their triangles and took the rate from the fifth meshlet to the last, while the slots were still filling, so it read 76.81 cycles a meshlet, below the lanes' own schedule of 78.
The locked testbench now takes the rate from the middle meshlet to the ninth from last and needs 120 meshlets.
The workload run has 160 meshlets of 64 vertices and 124 triangles under every cull test, 110 of them with every triangle kept and every vertex live and 50 that keep 2 to 8 triangles, in runs and in stretches where the two kinds take turns.

The compaction bench measured the remap bound only while ``prim_ready`` stayed high for the whole case.
It now measures every meshlet whose wait had ``prim_ready`` high from its last lane result to its first beat, in every case, and adds 24 stall cases behind a stand-in for the input stage and the cluster cull.
In 14 of them ``prim_ready`` is high for 8 to 10 cycles in every 38 to 50, which catch a meshlet behind queued older beats, and in 10 for 12 to 30 cycles in every 30 to 60, which leave more meshlets to measure.

Causes
------

The vertex output held one word in its register and one at VO's output, and it read only in a cycle without a vertex write.
A meshlet's 16 vertex beats take VO for 16 cycles in a row, and in the steady state they come just as the vertex output starts a meshlet, so ``vtx_valid`` was low for about 17 cycles a meshlet and 64 live vertices took 81 cycles.

The packer walked its meshlet one half word a cycle and needed each index word, and it takes a meshlet only after the previous one has left it.
After a meshlet whose 124 triangles all survive, it reached a few-survivor meshlet about 40 cycles after that meshlet's lanes had started, and the fetch's hold on the meshlet's last issue waited for the packer to catch up with the lanes, about 20 cycles with the lanes idle.

The hold let the fetch send a meshlet's last pair while beats of older meshlets still stood in the renumbering queue behind a low ``prim_ready``.
When ``prim_ready`` rose as the lanes delivered the meshlet's last result, those beats left first, and the packer's half-word steps, which wait for room in the queue, delayed the meshlet's first beat to 7 or 8 cycles.

Fixes
-----

* The vertex output claims VO one cycle ahead of each read (``vertex_claim``), and the input stage holds its vertex write for that cycle, as IX already serves its reads before the triangle writes.
* The packer stands at the first half word that has a survivor or that the lanes have not passed, moves to the next such one in a cycle, reads only the index words of such half words, and drops buffered words that it has passed.
* ``pack_ready`` also stays low while the renumbering queue, the output register or its skid entry holds a beat of an older slot.

The ID register at 0x0F8 became part of the RTL in the same change, with the level from the design file's ``MCP_LEVEL`` and revision 2.

Before and after, on the RTL
----------------------------

The workload and remap figures come from ``make remap-bound`` and the workload run of the committed cases.
The other three rows come from scratch runs of the RTL testbench on 200 back-to-back meshlets that were not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the mend (8b8f2c2's tests on e790c0d's parent RTL)
     - After the mend
   * - Workload, ``cycles_per_meshlet``, two lanes
     - 82.24
     - 77.82
   * - Workload, one lane
     - 140.00
     - 140.00
   * - 200 meshlets, every triangle kept, every vertex live
     - 81.00
     - 78.00
   * - 200 meshlets, full and 4-survivor in turn
     - 85.58
     - 77.82
   * - 200 meshlets, half full, half with 1 to 8 survivors, at random
     - 79.99
     - 78.18
   * - Remap bound, worst over the measured meshlets, two lanes
     - 8 cycles (4 stall cases fail, 7 meshlets at 7 or 8, and the RTL assertion fires)
     - 5 cycles over 883 meshlets
   * - Remap bound, one lane
     - 5 cycles
     - 5 cycles over 870 meshlets

Layout runs
-----------

Every level was laid out again from the mended RTL with the flow of release 1.3, and seven runs were needed before the layouts passed what the sign-off and the own checks had found.

#. The first run of ``mcp_1200`` stopped in the scan enable tree: ``scan enable: rebuffer1301 takes scan_en through an odd number of inverters``. Repair had put an inverter pair on ``scan_en`` whose second cell is a ``CKINVDCx16``, which the tree builder did not count as an inverter. It now counts CKINV and CKBUF cells. The spare check then failed on ``mcp``: the APB clusters stood up to 36.2 um from the read path (limit 20), because the ID register moved the logic behind ``apb_prdata``.
#. The APB clusters were placed again on each level's new placement (``make spare-plan-kept``, release 1.3's grid kept). ``mcp_1200`` then had a cell 25.3 um from the nearest cluster (limit 25).
#. Far-corner clusters were added to the plan, and the spare check passed. The first whole sign-off of ``mcp`` failed ``structure``, ``equiv`` and ``electrical``. Repair had left inverters in front of ``apb_prdata[5]``, ``[6]``, ``[8]`` and ``[28]``, and the post-tree step that buffers such ports left the old net with the port's name, so the DEF joined the two nets (``fail loop: 4 combinational loops``, ``fail outputs: 4 of 234 outputs differ``). Placement's repair had also taken the input buffers off ``apb_paddr[11:2]`` (``fail port_buffers: 10 ports meet logic with no buffer``).
#. The step renames the old net and buffers any input whose loads are not one buffer or inverter. The footprint check then failed: the mended RTL has 0.5% more cell area, and the outline step had rounded H up from 207.90 to 210.60 um since run 1, which is also why run 2 needed far-corner clusters.
#. H is fixed at 207.90 um for ``mcp`` and ``mcp_1200``, as it already was at 180.90 um for ``mcp_1lane``, and the plans were made again from release 1.3's, so that they differ from it in the three APB clusters alone. The whole sign-off of ``mcp`` on these layouts passed, 30 checks (the layouts of 19a4821). That of ``mcp_1200`` failed ``electrical`` alone: ``apb_paddr[11:8]`` met logic again, because the repair after the post-tree step had hung a NOR2 on each port's net.
#. Every input's net is kept from repair once buffered. The whole sign-off of ``mcp`` failed hold on seven ``scan_in`` paths (-60 ps at SS) and the port rule on ``scan_in[6:0]``, because the same rule kept hold repair off the scan inputs.
#. Scan inputs that feed their chain's first flop alone are left open to hold repair, as before.

.. list-table::
   :header-rows: 1

   * - Run
     - ``mcp``, flow's final setup slack at SS
     - ``mcp_1200``
     - ``mcp_1lane``
   * - 1
     - +38.0 ps
     - stopped, then +24.8 ps
     - +53.2 ps
   * - 2
     - +42.1 ps
     - +12.4 ps
     - +36.9 ps
   * - 3
     - +38.8 ps
     - +13.6 ps
     - +37.3 ps
   * - 4
     - +24.9 ps
     - +13.6 ps
     - +37.3 ps
   * - 5
     - +41.6 ps; sign-off +45.8 ps, hold +10.5 ps, SIGNOFF PASS
     - +15.2 ps; sign-off failed ``electrical``
     - +37.3 ps
   * - 6
     - +49.8 ps; sign-off failed hold on ``scan_in``
     - +11.7 ps
     - +29.8 ps
   * - 7
     - +44.5 ps
     - +13.5 ps
     - +32.4 ps

Sign-off of run 7
-----------------

The whole sign-off of ``mcp`` with ``--record`` on commit 8ecdf2f ended in SIGNOFF PASS with 30 checks passed (``runs/rate_and_bound_signoff.txt``).
Setup is +51.4 ps at SS and hold +10.9 ps at FF, the drop 1.83%, the power on the workload 80.1 mW (an estimate, 57.4 mW of it in the SRAMs' typical model and load), 71,349 cells at synthesis and 80,849 placed.
The bench's workload read 77.82 cycles a meshlet on the RTL and on the routed netlist (``make gate-workload``), and the own checks passed, with the view and footprint checks: the SLVT share 1.7%, the remap bound, the four-state reset with the ID read, the scan shift, the port skew and the spares.

The whole sign-offs of ``mcp_1200`` and ``mcp_1lane`` that followed on the same commit also ended in SIGNOFF PASS with 30 checks passed, and their own checks, view checks, footprint checks and gate-level workloads passed.
``mcp_1200`` keeps +7.6 ps of setup at SS and +11.4 ps of hold at FF with a drop of 2.00%, and ``mcp_1lane`` +43.3 ps and +10.2 ps with 1.47%; the gate-level workloads read 77.82 and 140.00.

.. list-table::
   :header-rows: 1

   * - Figure of ``mcp``
     - Release 1.3
     - Release 1.5, run 7
   * - Setup at SS, hold at FF
     - +43.5 ps, +10.4 ps
     - +51.4 ps, +10.9 ps
   * - Static drop
     - 1.80%
     - 1.83%
   * - Cells at synthesis, placed
     - 69,289, 79,453
     - 71,349, 80,849
   * - Workload power (estimate)
     - 78.4 mW
     - 80.1 mW
   * - Cycles per meshlet, RTL
     - 76.81 (32-meshlet workload)
     - 77.82 (160-meshlet workload)

What failed or went unchecked
-----------------------------

* The scratch runs of 200 meshlets of a single kind were not committed, and their content is not among the generated cases; the committed workload mixes the kinds, and its figure is a mean over the second half of the run.
* The remap bound's stall cases depend on the phase of ``prim_ready`` against the meshlets: before the mend 4 of the 14 short-burst cases failed, and the others read 5 or 6.
* ``mcp_1200``'s setup at SS fell from +31.4 ps in release 1.3 to +7.6 ps; its worst paths were not read.
* The release run from a clean clone was not made.
