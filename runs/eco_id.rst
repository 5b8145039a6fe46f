ID register on the spare cells: the metal revisions
===================================================

The ID register at 0x0F8 is added to each level's release 1.3 layout by a metal-only change, and each result is signed off as a level of its own: ``mcp_m1``, ``mcp_1200_m1`` and ``mcp_1lane_m1``.
``eco/eco.mk`` builds them; ``eco/id_register.tcl`` is the change on the database.
Every figure below comes from the runs of 2026-12-22 on 8 layout threads, on the working tree of commit b11e971 and the configurations committed after it, unless a row names another run.

Base hash check
---------------

Before the change touches a base, make brings it up to date by the level's own rules and compares its synthesized netlist, final DEF and final netlist with the hashes of release 1.3, committed in ``eco/release_1_3.sha1``; a difference stops the change.
The build folder was empty at the start of the session, so make rebuilt all three bases from the committed files; each equalled release 1.3 byte for byte, and the check passed for every level (``build/LEVEL_m1/base.sha1``).

Change at gate level
--------------------

The read strobe is ``apb_psel`` and ``apb_penable`` with ``apb_pwrite`` low, ``apb_paddr[7:3]`` high and ``apb_paddr[11:8]``, ``apb_paddr[2]`` and ``apb_paddr[1:0]`` low, taken from the output nets of the input port buffers.
Six AND2 join the seven high inputs, seven OR2 join the eight low inputs, an inverter and an OR2 give the inverted strobe, and an inverter turns it back into the strobe.
Each one-bit of the level's value gets an OR2 with the strobe on the input side of its ``apb_prdata`` output buffer; ``apb_pslverr`` gets an AND2 with the inverted strobe on the input side of its buffer.
The old read data is zero at 0x0F8 and its old error is high there, so the result matches the patched RTL (``eco/id_register_rtl.patch``); the sign-off's ``equiv`` check proves the routed netlist equal to the patched RTL's synthesis, and its ``rtl`` check compares it with the patched RTL.
No port net, pin or port buffer changes, so every port keeps its buffer (ECO-1), and the electrical check passes.

The script takes the nearest free spare of each kind, from the APB clusters first, and writes the list that it took (``build/LEVEL_m1/eco_spares.txt``).
Every spare taken on every level lies in the APB clusters a0, a1 and a2:

.. list-table::
   :header-rows: 1

   * - Level
     - Value
     - AND2
     - OR2
     - INV
     - Total
     - From clusters a0 / a1 / a2
     - Detailed route calls
   * - ``mcp_m1``
     - 0x4D43_0201
     - 7
     - 17
     - 2
     - 26
     - 8 / 7 / 11
     - 1 (0 left)
   * - ``mcp_1200_m1``
     - 0x4D43_1201
     - 7
     - 18
     - 2
     - 27
     - 11 / 4 / 12
     - 4 (154, 8, 1 and 0 left)
   * - ``mcp_1lane_m1``
     - 0x4D43_2101
     - 7
     - 18
     - 2
     - 27
     - 11 / 8 / 8
     - 1 (0 left)

``mcp_m1``'s list, for example (instance, cell, role):

.. code-block:: text

   spare_a2_and2_3 AND2x2_ASAP7_75t_L high_0_0
   spare_a2_or2_0  OR2x2_ASAP7_75t_L  low_0_0
   spare_a1_inv_1  INVx2_ASAP7_75t_L  not_high
   spare_a1_or2_5  OR2x2_ASAP7_75t_L  not_strobe
   spare_a0_inv_1  INVx2_ASAP7_75t_L  strobe
   spare_a1_or2_6  OR2x2_ASAP7_75t_L  prdata_0
   spare_a0_and2_2 AND2x2_ASAP7_75t_L pslverr

``runs/eco_id_m1.png``, ``runs/eco_id_1200_m1.png`` and ``runs/eco_id_1lane_m1.png`` (``make eco-picture-m1`` and its level forms) draw the change's nets in yellow and the taken spares over the routed cells, around the area that the change spans.

Runs
----

Each run below is the make rule's, from the base's routed database (``6_1_fill.odb``):

1. The first trial of the script on each base ran by hand, before the make rules; its results equal those below.
2. ``make final-m1``, ``final-1200-m1`` and ``final-1lane-m1`` ran the base check, the change, the flow's final report and the GDS merge.
   ``mcp_m1`` took 94 s in all.
   On ``mcp_1200_m1`` the first call of the detailed router left 154 violations, mostly shorts on M2 and M3 where the strobe nets cross the dense cull cluster; the script calls the router again from its wires, up to four times, and the fourth call left none.
   No pin access failure (DRT-1231) came up on any level, so the fallback that the closing notes give (destroy the untouched nets' wires too and route again) was not needed and is not in the script.
3. The change ran a second time on ``mcp_1200_m1`` and ``mcp_1lane_m1`` when a make edit changed its content stamp; the final netlists of both runs are equal byte for byte, which shows the change repeats at 8 threads.
4. ``make synth-m1`` and its level forms synthesized the patched copies with each level's settings; ``mcp_m1``'s netlist has 69,218 cells against the base's 69,289, since the changed decode maps differently. It serves only as the reference of ``equiv``: the layout keeps the base's cells.
5. The whole sign-off of ``mcp_m1`` with ``--record``, on the make rules of commit 7531e1e and the configuration committed in 344c8d0, passed 30 checks and failed only ``faults``, on two of 14: the RTL fault patches (``unreset_vertex_word``, ``packer_lag``) change ``rtl/``, while the revision's own checks read the patched copies, which nothing made again.
   The checks that read the RTL now depend on the copies (commit b11e971), and a faults-only run of the same configuration then passed 14 of 14 (``--only faults``).
6. The whole sign-off of ``mcp_1200_m1`` with ``--record``, on commit b11e971, passed 30 checks and failed ``faults`` on one of 14: ``spare_input_on_logic`` moved an input of the first spare gate in the netlist, which on this level is one that the change took, so the spare check still passed.
   The fault script now passes over the taken spares (commit f89c8cf), and a faults-only run of the configuration of that commit then passed 14 of 14.
7. The whole sign-off of ``mcp_1lane_m1`` with ``--record`` ran on commit f89c8cf, with both fixes, and ended in SIGNOFF PASS: 31 checks passed, faults 14 of 14, goals 11 of 11.

8. Second whole sign-offs of ``mcp_m1`` and ``mcp_1200_m1``, without ``--record``, on commit f89c8cf, ended in SIGNOFF PASS: 32 checks passed, faults 14 of 14, and the record check compared 18 of 18 figures with the recorded run, on each.

``runs/eco_id_signoff.txt`` holds the verdict and figures of each of these runs.

Base against metal revision
---------------------------

The sign-off figures are each revision's whole sign-off with ``--record``; the base figures are release 1.3's recorded runs (``runs/signoff.csv``).
Nets rerouted are the frozen check's figure; ``make eco-report`` counts the nets whose wiring or pins differ from the base's in the DEF, which gives the same on ``mcp_m1`` and one or two more on the others (the cause was not traced), and the layers of the wires that differ, by number of nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mcp`` / ``mcp_m1``
     - ``mcp_1200`` / ``mcp_1200_m1``
     - ``mcp_1lane`` / ``mcp_1lane_m1``
   * - Setup at SS, both modes
     - +43.5 / +43.5 ps
     - +31.4 / +31.4 ps
     - +33.0 / +33.0 ps
   * - Hold at FF, both modes
     - +10.4 / +10.4 ps
     - +11.0 / +11.0 ps
     - +11.4 / +11.4 ps
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets with new pins (the change's own)
     - 57
     - 58
     - 59
   * - Nets rerouted
     - 722
     - 1,297 (``make eco-report``: 1,298)
     - 615 (``make eco-report``: 617)
   * - Layers of the rerouted wires, by nets
     - M1 429, M2 673, M3 634, M4 305, M5 115, M6 41, M7 14
     - M1 653, M2 1,152, M3 1,117, M4 628, M5 311, M6 72, M7 26
     - M1 331, M2 562, M3 565, M4 308, M5 155, M6 71, M7 30
   * - M8, M9 and V8
     - unchanged
     - unchanged
     - unchanged
   * - Free spares within 20 um of the read path, base / revision
     - 197 / 171
     - 244 / 217
     - 163 / 136
   * - Free ones after, by kind
     - 28 inv, 11 buf, 25 nand2, 24 nor2, 15 and2, 25 or2, 11 ao22, 11 oai21, 10 xor2, 11 dff
     - 35 inv, 14 buf, 31 nand2, 31 nor2, 19 and2, 31 or2, 14 ao22, 14 oai21, 14 xor2, 14 dff
     - 24 inv, 8 buf, 20 nand2, 19 nor2, 13 and2, 19 or2, 9 ao22, 8 oai21, 8 xor2, 8 dff
   * - ``bench_id_register``
     - 1296237057
     - 1296241153
     - 1296244993
   * - Workload, RTL / routed netlist
     - 76.81 / 76.81 cycles a meshlet
     - 76.81 / 76.81 cycles a meshlet
     - 138.22 / 138.22 cycles a meshlet

The base counts come from the spare check's script run on each base with an empty list of taken spares, the revision counts from ``make spares-m1`` and its level forms.
The rerouted nets far outnumber the change's own 57 to 59, since the router moves neighbours to fit the new wires; none of them left M1 to M7.
The setup and hold figures did not move, because no clock-domain path passes the new gates: they lie between the APB ports, timed on the 5 ns ``pclk`` with 2 ns port budgets.

Worst APB paths before and after
--------------------------------

``make eco-apb-paths-m1`` and its level forms time the worst path to ``apb_prdata`` and ``apb_pslverr``, and from the strobe inputs, on base and revision with the same constraints, without the sign-off's derate:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS, base
     - Setup at SS, revision
     - Hold at FF, base
     - Hold at FF, revision
   * - ``mcp_m1``
     - +518.7 ps, ``apb_paddr[10]`` to ``apb_prdata[11]``
     - +450.1 ps, ``apb_paddr[10]`` to ``apb_prdata[17]``
     - +42.7 ps, ``apb_penable`` to ``apb_pslverr``
     - +65.1 ps, a shadow word to ``apb_prdata[29]``
   * - ``mcp_1200_m1``
     - +407.1 ps, ``apb_paddr[9]`` to ``apb_prdata[13]``
     - +281.4 ps, ``apb_paddr[11]`` to ``apb_prdata[30]``
     - +49.6 ps, ``apb_psel`` to ``apb_pslverr``
     - +78.1 ps, a shadow word to ``apb_prdata[29]``
   * - ``mcp_1lane_m1``
     - +569.4 ps, ``apb_paddr[8]`` to ``apb_prdata[24]``
     - +484.6 ps, ``apb_paddr[8]`` to ``apb_prdata[24]``
     - +50.7 ps, ``apb_psel`` to ``apb_pslverr``
     - +62.8 ps, ``apb_psel`` to ``apb_prdata[21]``

The new gates cost the worst combinational read path 69 ps on ``mcp``, 126 ps on ``mcp_1200`` and 85 ps on ``mcp_1lane`` at SS, which leaves 281 to 485 ps inside the 2 ns budgets; ``mcp_1200_m1`` loses most, as its strobe nets were routed round the dense cull cluster.
The hold from the strobe inputs to ``apb_pready`` stays between +36 and +46 ps on every level.

Views
-----

``make eco-report-m1`` and its level forms compare the committed views of base and revision.
No arc is new or gone; the arcs that moved by more than 0.5 ps are all APB arcs, but for ``scan_in`` or ``scan_out`` arcs of the ``pclk`` chain that moved by under 1 ps:

* the combinational arcs from ``apb_paddr``, ``apb_psel``, ``apb_penable`` and ``apb_pwrite`` to ``apb_prdata`` (up to +170, +177 and +180 ps at SS on ``mcp_m1``, ``mcp_1200_m1`` and ``mcp_1lane_m1``) and to ``apb_pslverr`` (up to +187, +155 and +138 ps);
* the clock-to-output arcs from ``pclk`` to ``apb_prdata`` and ``apb_pslverr`` (up to +80, +152 and +80 ps at SS);
* the setup and hold constraints of ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite`` and ``apb_pwdata`` at ``pclk``, since the input buffers' nets gained loads and rerouted neighbours moved: -5 to +8.5 ps on ``mcp_m1``, -31 to +49 ps on ``mcp_1200_m1`` and -6 to +7 ps on ``mcp_1lane_m1`` at SS.

The integration notes give the table for all three levels at SS and FF.

Tests
-----

``eco/id_register_tb.patch`` adds the ID tests to the ``commit`` run after its APB phase tests, so the bench keeps twelve runs (ECO-4).
In the first trial (the record of commit 1ac2f0b), the ``commit`` run, run alone through a scratch configuration's bench check, failed on the unpatched RTL, on a wrong value in the bench copy, on an RTL copy whose ID register accepts writes, and on one that decodes 0x0F9 to 0x0FB as the ID word.
``make id-tests-m1`` and its level forms build the patched bench on the patched RTL and run ``+test=commit``; they passed on all three levels with ``FIGURE id_register`` 1296237057, 1296241153 and 1296244993, and failed when told to expect another value (``ECO_ID_DECIMAL=1296237058``).
In the sign-off the ``bench_id_register`` goal is judged on the exact figure of the report (1296237057 on ``mcp_m1``), while ``runs/signoff.csv`` and the run summary print it rounded (1.29624e+09), so the record check, within 2%, can't tell the levels apart; the goal can.
The sign-off's ``gatesim`` ran every bench run, ``commit`` with its ID tests among them, on the synthesized and the routed netlist.

What failed or went unchecked
-----------------------------

* The recorded runs of ``mcp_m1`` and ``mcp_1200_m1`` failed ``faults``, for the reasons Runs gives; their figures stand in ``runs/signoff.csv``, and the second whole runs after the fixes passed, comparing with them.
* The spare check's clock trace passes inverters without counting them, so a spare flop on an inverted clock would pass; only gates can be listed as taken; and the read-path distance looks through one level of logic.
* The change's run time is given for ``mcp_m1`` alone; the other two ran inside longer make calls.
* No release run from a clean clone has been made for release 1.4.
