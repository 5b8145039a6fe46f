Clock tree from the flow's own hooks
====================================

A trial of the stock flow after placement put the eight SRAM clock pins on the core clock's tree with everything else and let the tree builder spend skew freely.
It built a tree of 713 buffers with 65.2 ps of skew, and its timing repair read the port budgets of the SDC as it stood before the tree, so the tree's insertion counted against every port path.
Setup after the tree missed by 87.8 ps on ``ms_ready``, and hold repair added 12,873 buffers.

The hooks in ``flow/clock_tree.tcl`` and ``flow/clock_repair.tcl`` now take the SRAM clock pins off ``clk`` before the tree is built, estimate clock wires on M5, build the tree from BUFx12f with a BUFx24 root, and bound its skew to 30 ps.
Each SRAM then gets a BUFx12f of its own beside its clock pin, fed from the register tree net whose arrival, with the buffer and the wire to it, lies nearest 110 ps before the registers' mean at the slow corner.
The SDC is sourced again with the tree in place, so the port budgets count from the registers' mean arrival, and setup and hold are repaired at both corners with margins of 10 and 15 ps.

The tree builder reported latencies of 273.1 to 296.7 ps, 23.7 ps of skew and 38.3 ps of slew at the registers (its log line is kept with the tool notes in ``tools/log_excerpts.rst``).
From the log of the clock tree step::

   clock repair: 13927 registers on clk, mean arrival 316.6 ps slow, 163.1 ps fast
   clock repair: u_vertex_copy_1.memory from clknet_2_0__f_clk, 118.2 ps before the mean at the slow corner, 57.0 ps at the fast
   clock repair: u_vertex_copy_0.memory from clknet_leaf_4_clk, 43.5 ps before the mean at the slow corner, 19.0 ps at the fast
   clock repair: worst slack max 15.6 tns max 0.0 worst slack min 15.0 tns min 0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock trial
     - Own hooks
   * - Skew of the core clock tree
     - 65.2 ps
     - 23.7 ps
   * - Setup slack after the tree, slow corner
     - −87.8 ps
     - +15.6 ps
   * - Hold slack after the tree, fast corner
     - +3.3 ps
     - +15.0 ps
   * - Hold buffers added
     - 12,873
     - 9,763
   * - SRAM clock lead at the fast corner
     - none, on a macro tree
     - 19.0 to 57.0 ps

Only the middle copies reach the planned lead.
V0 and V3 at the top edge and VO in the east corner lie more than 100 um from any tree net early enough, and the wire to a farther one costs about 0.5 ps a micron, so they take their clock 43.5 to 76.2 ps early at the slow corner.
Hold repair covers their inputs, and their input paths lose less setup than planned.

The placement's repair had already given ``scan_en`` 344 buffers in 19 levels with at most 77 loads a net, and the hook only checks that the tree is there.
Most hold buffers sit on scan paths, where one flop's QN drives the next flop's SI directly.
