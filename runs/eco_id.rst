ID register on the spare cells: first trial
===========================================

The ID register at 0x0F8 is added to each level's release 1.3 layout by ``eco/id_register.tcl``, which rewires spare gates only.
This record covers the first trial of that script on the three rebuilt bases, run by hand on 2026-12-22 at 8 threads.
The metal revisions are not yet built by make, synthesized, or signed off.

Base hash check
---------------

Each base was rebuilt by ``make final`` from the committed files on an empty build folder.
The synthesized netlist, final DEF and final netlist of every level equal release 1.3's recorded files byte for byte.
Their sha1 sums are committed in ``eco/release_1_3.sha1``.

Change at gate level
--------------------

The read strobe is ``apb_psel`` and ``apb_penable`` with ``apb_pwrite`` low, ``apb_paddr[7:3]`` high and ``apb_paddr[11:8]``, ``apb_paddr[2]`` and ``apb_paddr[1:0]`` low, taken from the output nets of the input port buffers.
Six AND2 join the seven high inputs, seven OR2 join the eight low inputs, and an inverter and an OR2 give the inverted strobe, which an inverter turns back into the strobe.
Each one-bit of the level's value gets an OR2 with the strobe on the input side of its ``apb_prdata`` output buffer, and ``apb_pslverr`` gets an AND2 with the inverted strobe on the input side of its buffer.
The old read data is zero at 0x0F8, and its old error is high there, so the result matches the patched RTL (``eco/id_register_rtl.patch``).

============ ============ ===== ===== ===== ===== ================ =================== ========
level        value        AND2  OR2   INV   total nets rewired     detailed route calls run time
============ ============ ===== ===== ===== ===== ================ =================== ========
``mcp``      0x4D43_0201  7     17    2     26    57               1 (0 left)          17 s
``mcp_1200`` 0x4D43_1201  7     18    2     27    58               4 (154, 8, 1, 0)    70 s
``mcp_1lane`` 0x4D43_2101 7     18    2     27    59               1 (0 left)          60 s
============ ============ ===== ===== ===== ===== ================ =================== ========

Every spare taken sits in the APB clusters a0, a1 and a2. On ``mcp`` the strobe tree took a2 (beside the address pins), the read data gates a0 and a1:

.. code-block:: text

   spare_a2_and2_3 AND2x2_ASAP7_75t_L high_0_0
   spare_a2_or2_0 OR2x2_ASAP7_75t_L low_0_0
   spare_a1_inv_1 INVx2_ASAP7_75t_L not_high
   spare_a1_or2_5 OR2x2_ASAP7_75t_L not_strobe
   spare_a0_inv_1 INVx2_ASAP7_75t_L strobe
   spare_a1_or2_6 OR2x2_ASAP7_75t_L prdata_0
   spare_a0_and2_2 AND2x2_ASAP7_75t_L pslverr

Routing
-------

The first call of the detailed router on ``mcp_1200`` stopped with 154 violations, mostly shorts on M2 and M3 between x = 46 and 55 um, where the new strobe nets cross the dense cull cluster.
The router reported that the count no longer fell and that a further call goes on from its wires, so the script now calls it up to four times and stops with an error if any violation is left.
The second to fourth calls closed it (8, 1, 0).

On every level the components of the changed DEF equal the base's in name, master, orientation and place, fillers and taps included (209,976 on ``mcp``, 209,830 on ``mcp_1200``, 175,182 on ``mcp_1lane``).
The worst setup slack of the flow's final report is unchanged on each level (+35.67, +25.20 and +24.02 ps), since no path through the new gates is near critical at the 5 ns APB clock.
That report is the flow's own, not the sign-off's.

Testbench
---------

``eco/id_register_tb.patch`` adds the ID tests to the ``commit`` run after its APB phase tests.
Run alone (``+test=commit``) on copies patched with both patches and each level's value, through a scratch sign-off configuration's bench check, it passed on all three levels with ``FIGURE id_register`` 1296237057, 1296241153 and 1296244993.
It failed on the unpatched RTL, on a wrong value in the bench copy, on an RTL copy whose ID register accepts writes, and on one that decodes 0x0F9 to 0x0FB as the ID word.
The run summary prints the figure rounded to five digits (1.2962e+09 on every level), so whether the goals check compares the exact value is not yet known.
The longer ``commit`` run was not timed against the bench's 40 s budget, and coverage, mutants and gate-level simulation were not run with it.

Spare check
-----------

The spare check now reads the change's list (``SPARE_ECO_LIST``). On each changed layout's DEF and netlist it passed, with the taken spares exactly those listed and the free spares within 20 um of the read path counted by kind:

============= ===== ==== ==== ===== ===== ===== ==== ===== ===== ===== ===== =====
level         total inv  buf  nand2 nor2  and2  or2  ao22  oai21 xor2  dff   taken
============= ===== ==== ==== ===== ===== ===== ==== ===== ===== ===== ===== =====
``mcp``       171   28   11   25    24    15    25   11    11    10    11    26
``mcp_1200``  217   35   14   31    31    19    31   14    14    14    14    27
``mcp_1lane`` 136   24   8    20    19    13    19   9     8     8     8     27
============= ===== ==== ==== ===== ===== ===== ==== ===== ===== ===== ===== =====

It also traces each spare flop's clock pin through buffers to ``clk`` without a clock gate, and its scan enable to ``scan_en``.
Both new fault scripts make it fail on a copy of ``mcp``'s final netlist (``CLK: on a gated clock``, ``SE: on a tie cell``), and the three bases still pass.
The trace passes inverters without counting them, so a spare flop on an inverted clock would pass.

Open
----

Not yet run or built: make rules for the metal revisions, the patched copies and their synthesis, the sign-off configurations and their frozen check (layers M8, M9 and V8, nets rerouted), views, own checks, the spare check on the ECO's list, pictures, CI steps and release 1.4.
The component comparison above is a one-off script, not a committed check; the sign-off's frozen check stands for it once configured.
