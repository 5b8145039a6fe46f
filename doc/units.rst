Meshlet units
=============

Five units move a meshlet through the block: the input stage ``mcp_input``, the slot control ``mcp_slot_control``, the triangle fetch ``mcp_triangle_fetch``, the compaction ``mcp_compact`` and the vertex output ``mcp_vertex_out``.
The top ``mcp`` joins them to the cluster cull, the view state, the lanes and the eight SRAM copies.
This page describes how they share the slots and the memory ports, how each is pipelined for the 889 ps clock, and where the sustained rate and the remap bound come from.
What is seen at the ports is fixed by the interface specification, and the units follow it.

Slots and meshlet order
-----------------------

A meshlet lives in one of four slots from its descriptor until both of its output streams have left.
The slot number is the top two bits of every SRAM word address, so each slot owns 16 words in every copy.
Slots are allocated and released in ring order, and every unit that works on meshlets keeps its own pointer into the ring and walks it in the same order.
That is what keeps both output streams in arrival order.

The slot control holds these bits for each slot.
A unit acts on a slot only while its own bit for that slot is clear, because a slot's other bits stay set until it is released.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
     - Meaning
   * - busy
     - input stage
     - The descriptor has taken the slot
   * - closed
     - input stage
     - The last beat or the malformed end of the meshlet has been seen
   * - filled
     - input stage
     - The last beat has been written, so the vertex and triangle counts are valid
   * - drop
     - input stage, cluster cull result
     - The meshlet is malformed or rejected and leaves nothing
   * - cluster done
     - cluster cull result
     - The result for the slot has arrived
   * - fetch passed, started
     - triangle fetch
     - The fetch has taken the meshlet, or passed over it if dropped
   * - tested
     - compaction
     - The lanes have delivered the meshlet's last result
   * - packed
     - packer
     - The packer has finished the meshlet, or passed over it
   * - primitives sent
     - primitive output
     - The meshlet's last primitive beat has been taken
   * - vertices passed
     - vertex output
     - The vertex output has finished the meshlet, or passed over it

A slot is released when it is busy, closed and has its cluster result, when the fetch, the packer and the vertex output have passed it, and when its primitive beats have been taken or it had no survivor.
A malformed or rejected meshlet is passed over by every unit at once, so its slot comes free as soon as its cluster result has returned and the input has closed it.
The result must return first because the cluster cull names the slot in it.

A meshlet holds its bank tag from the cycle in which its descriptor is accepted at the port until its triangle tests end.
The slot control drives ``bank_busy`` from the tags of busy, undropped, untested slots and from descriptors still waiting in the input's skid buffer.
A dropped meshlet releases its tag at once.

Input stage
-----------

The export bus enters a two-entry skid buffer, so ``ms_ready`` is the inverse of the second entry's valid bit and comes straight from a flop.
``ms_data`` goes to the buffer through one multiplexer, which leaves the 445 ps input delay room.
Each entry also records ``current_bank`` in the cycle of acceptance, which becomes the meshlet's bank tag.

The decoder works on the head entry and has three states: waiting for a descriptor, taking vertex beats, taking triangle beats.
While waiting it discards every beat except a descriptor without ``ms_last``.
Such a descriptor is taken once a slot is free and the cluster cull accepts the request, which carries the beat itself as the descriptor, the slot and the tag.
A beat that breaks the framing of the open meshlet (the cases of the interface specification, section "Malformed input") ends it as malformed and is discarded, except a descriptor, which stays at the head and starts the next meshlet.

A vertex beat writes all vertex copies in the same cycle, word ``{slot, beat number}``.
The write always wins the copies' ports, and the fetch loses that cycle.
A triangle beat asks the slot control for the index memory and waits at the head until it is granted, so a burst of triangle beats behind reads fills the skid buffer and drops ``ms_ready``.
Every copy has its own 256-bit write data register, loaded with the write, so the fan-out of the beat across the block is one register stage.

Memory ports
------------

Every SRAM input (chip enable, write enable, address and write data) comes from a register that feeds only that SRAM, because the SRAM clock arrives about 110 ps early at SS.
A request decided in cycle t loads these registers at the end of t, the SRAM reads at the end of t+1, and the read data stands at its output in cycle t+2, where the reader registers it.
The data stays at the output until the copy's next read, which the vertex output relies on.

.. list-table::
   :header-rows: 1

   * - Copy
     - Port owner
     - Order when requests meet
     - Use per 124-triangle meshlet
   * - V0 to V5
     - triangle fetch
     - vertex write, then the lane reads of the cycle
     - 16 writes, 62 reads
   * - VO
     - vertex output
     - vertex write, then the output read
     - 16 writes, up to 16 reads
   * - IX
     - slot control
     - packer read, then fetch read, then triangle write
     - 16 writes, 16 fetch reads, up to 16 packer reads

Triangle fetch
--------------

The fetch has a read side and an issue side.
The read side takes the next slot in ring order once it is filled and its cluster result has arrived, or passes over it if it is dropped.
It reads the meshlet's index words in order into a four-word buffer, as long as the buffer and the reads in flight leave a free entry, and moves on to the next meshlet after the last word.
Each buffer entry carries its slot, its word number and whether it is the meshlet's last word, so the issue side crosses from one meshlet to the next without a gap.

The issue side sends ``LANES`` triangles a cycle, triangle 2p to lane 0 and 2p+1 to lane 1, in every cycle without a vertex write.
In a meshlet's last word it stops after the last pair that holds a valid triangle, which is why a 124-triangle meshlet takes 62 issues and not 64.
Corner k of a lane's triangle reads copy k of that lane at word ``{slot, index[5:2]}``, and the vertex is selected by ``index[1:0]`` after the read.
A triangle goes to its lane with ``in_drop`` set when its valid bit is clear or any index is V or more, which covers indices past 63.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Fetch step
   * - t
     - Select the pair from the head word, form the six addresses and the drop bits
   * - t+1
     - The copies read
   * - t+2
     - Select each corner's vertex from its copy's word into the lane input register, with the lane's share of the meshlet's bank
   * - t+3
     - ``in_valid`` at the lanes
   * - t+3+``LANE_LATENCY``
     - Result at the compaction

Each triangle carries a tag through its lane: the slot, the triangle number, the three indices cut to six bits and a flag on the meshlet's last issue.

The fetch holds a meshlet's last issue until the packer is on that meshlet and has either sent one of its beats or caught up with the lanes.
Because the packer moves to a meshlet only after it has packed the one before, the earlier meshlet's beats are then at most two queue entries from the output.
In the sustained workload the packer reaches each meshlet long before its last issue, so the hold never acts there.

Compaction
----------

For each slot the compaction keeps a 128-bit survivor mask, a 64-bit live-vertex mask, a flag that the meshlet has a survivor, and the last half word (four triangles) that holds one.
Lane results set the bits of their slot, and the last result marks the slot tested.
The masks are cleared when the slot is allocated.

The packer works on one meshlet at a time, in ring order, starting as soon as the fetch has taken it.
It re-reads the meshlet's index words from IX into a two-word buffer and walks the meshlet four triangles at a time, behind the lanes, taking a half word once the lanes have passed it.
A half word that the lanes have passed without a survivor needs neither its index word nor a cycle, so the packer moves in one cycle from a half word to the next one that has a survivor or that the lanes have not yet passed.
It reads only the words that hold such a half word, each entry of the buffer is tagged with its word, and an entry whose half words have both been passed is dropped.
On a meshlet with few survivors the packer therefore reaches the lanes within a few cycles of taking it, however far behind them it starts.
A half word goes first into a register with its survivor bits and counts, and in the next cycle its survivors join up to four staged ones.
Whenever more than four are staged and new together, the first four leave as a beat.
Once the meshlet is tested and no survivor lies ahead, the staged survivors leave as its last beat.
Beats wait in a two-entry queue for their meshlet's prefix array.

The prefix array is formed in three stages from the live mask: counts within each group of eight vertices with their pair sums, then the offset of each group, then the 64 entries.
It is formed only after the previous meshlet's last beat has been renumbered, and the packer does not leave a meshlet until its array has formed.
The renumbering stage replaces the twelve indices of the queue's head through 64:1 selects on the array, clears the places past ``prim_count``, and loads the output register or its skid entry.
The primitive ports come from that register, so ``prim_ready`` drives only the two output registers.

With ``prim_ready`` high, the first beat of a meshlet leaves in this order after its last lane result, in cycle L.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - L
     - The last result sets the masks and marks the slot tested
   * - L+1
     - Prefix stage A, and the packer takes the last half word
   * - L+2
     - Prefix stage B, and the half word joins the staged survivors
   * - L+3
     - The array forms, and the last beat enters the queue
   * - L+4
     - The head beat is renumbered into the output register
   * - L+5
     - ``prim_valid``

The bound is 6 cycles, so a cycle is left in hand.
The table holds only if nothing older stands in the way, so the fetch holds a meshlet's last issue (``pack_ready`` low) until three things are true.
The packer has taken the meshlet, it has sent a beat of it or caught up with the lanes, and the queue, the output register and its skid entry hold no beat of an older meshlet.
An older beat held there by a low ``prim_ready`` would otherwise delay both the meshlet's prefix array and its first beat when ``prim_ready`` rises as its last result arrives.
An assertion in ``mcp_compact`` measures every meshlet with a survivor while ``prim_ready`` stays high from its last lane result to its first beat.

Vertex output
-------------

The vertex output takes tested meshlets in ring order, passing over dropped ones and those without a survivor.
It reads from VO only the words that hold a live vertex, one read ahead of the word being sent.
Read data waits at the SRAM output until the word register is free, so the unit needs one 256-bit register.
Each read claims VO one cycle ahead (``vertex_claim``), and the input stage holds its vertex write for that cycle, so reads come before writes.
With writes first, a meshlet's 16 vertex beats would block VO for 16 cycles in a row while the unit holds only two words, and the output would stall for most of them.
It sends one live vertex a cycle through an output register and skid entry like the primitive output, and raises ``vtx_last`` on the meshlet's highest live vertex.

Signals between the units
-------------------------

Every signal below is a one-cycle event unless it is marked as a level.
Events that name a slot carry it beside them.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Meaning
   * - ``allocate``, ``free_slot``, ``slot_free``
     - input stage, slot control
     - slot control, compaction
     - A descriptor takes the free slot, which also clears its masks
   * - ``malformed``, ``complete``, ``open_slot``
     - input stage
     - slot control
     - The open meshlet ends malformed, or ends with its vertex and triangle beat counts
   * - ``held_bank``, ``bank_busy`` (levels)
     - input stage, slot control
     - slot control, view state
     - Bank tags held by waiting descriptors and by meshlets in their tests
   * - ``vertex_write``, ``vertex_address``
     - input stage
     - fetch, vertex output
     - A vertex beat takes every vertex copy this cycle
   * - ``vertex_claim``
     - vertex output
     - input stage
     - VO is taken for a read this cycle, so the vertex beat waits
   * - ``index_write``, ``index_grant``
     - input stage, slot control
     - slot control, input stage
     - A triangle beat asks for IX and is granted when no read wants it
   * - ``fetch_pass``, ``fetch_take``
     - fetch
     - slot control
     - The fetch takes the slot, or passes over it when ``fetch_take`` is low
   * - ``pack_read``, ``fetch_read`` and their returns
     - packer, fetch, slot control
     - slot control, packer, fetch
     - Reads of IX, and the cycle two later in which the data stands at IX's output
   * - ``tested``
     - compaction
     - slot control
     - The meshlet's last lane result has arrived
   * - ``pack_slot``, ``pack_ready`` (levels)
     - packer
     - fetch
     - The packer's meshlet, and whether the fetch may send that meshlet's last issue
   * - ``held_slots`` (level)
     - renumbering stage
     - packer
     - The slots of the beats in the queue, the output register and its skid entry
   * - ``pack_pass``, ``prim_done``
     - packer, primitive output
     - slot control
     - The packer has finished or passed the slot, and the slot's last primitive beat has been taken
   * - ``survivors``, ``live_mask`` (levels)
     - compaction
     - slot control, vertex output
     - For each slot, whether it has a survivor and which vertices are live
   * - ``vertex_pass``
     - vertex output
     - slot control
     - The vertex output has finished or passed the slot

Throughput
----------

The lane copies set the rate.
A 64-vertex, 124-triangle meshlet writes 16 vertex words and issues 62 pairs, so each lane copy is busy for 78 of the 80 cycles that the target allows.
The fetch must therefore issue in every cycle without a vertex write, across meshlet boundaries too.
IX carries 16 writes, 16 fetch reads and up to 16 packer reads, 48 in all, and the four-word index buffer covers 16 issues, so the packer's reads never starve the lanes.
VO carries 16 writes and up to 16 reads, and since its reads come first the vertex output needs 64 cycles for 64 vertices and a few more at the start of each meshlet, well inside the 78 of the lane copies.
The input takes 33 beats a meshlet and, with four slots, runs two meshlets ahead of the fetch.
With one lane the issues double to 124 and the rate is about 140 cycles a meshlet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Cycles per 64-vertex, 124-triangle meshlet, ``LANES = 2``
     - 80
     - 77.82 in the workload run of the top-level testbench on the RTL
   * - Cycles per such meshlet, ``LANES = 1``
     - 140
     - 140.00 in the same run with one lane
   * - Last lane result to first primitive beat
     - 6
     - 5 in the compaction unit testbench, every case, stalls included

The compaction unit testbench builds and runs with Verilator 5 from the repository's root.

.. code-block:: sh

   verilator --binary --timing --assert --timescale 1ns/1ps -Irtl -Isim rtl/mcp_pkg.sv rtl/mcp_clock_gate.sv \
       sim/ICGx1_ASAP7_75t_L.sv rtl/mcp_compact_packer.sv rtl/mcp_compact_renumber.sv \
       rtl/mcp_compact.sv tests/unit/compact_tb.sv --top-module compact_tb -o compact_tb
   obj_dir/compact_tb

Its cases are a long meshlet then a short one, a full meshlet then one whose only survivors are its last four, the last four alone, mixed sizes, a sustained run, random meshlets and random back-pressure.
Twenty-four stall cases follow, in which ``prim_ready`` is high for 8 to 10 cycles in every 38 to 50, or for 12 to 30 in every 30 to 60.
Their meshlets hold 5 to 16 triangles on 3 to 12 vertices, and dense ones (7 in 8 kept) alternate with ones whose first beat is only complete in their last half word.
A stand-in for the input stage and the cluster cull takes each freed slot ahead of the fetch, at most one every 8 cycles, and hands the meshlet to the fetch 19 to 25 cycles later, or 25 to 31 in the second case of each pattern.
A burst of ``prim_ready`` can therefore start just as the lanes deliver the last result of the packer's meshlet while older beats still fill the renumbering queue.

A meshlet is measured when ``prim_ready`` was high in every cycle from its last lane result up to its first beat, which is the assertion's rule, in every case including those with back-pressure.
The bench prints for each case how many meshlets it measured and the worst bound, and it fails if any bound exceeds 6 cycles, if a case without back-pressure measures no meshlet, or if the stall cases together measure fewer than 8.
``scripts/remap_bound.py`` reads the log, checks that the case lines, the summary and the figure agree, and fails on any line of the bench's report that it cannot place, including the RTL's assertion messages.

Assertions
----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Checks
   * - Slot control
     - A cluster result names a busy slot that waits for one. The fetch takes only ready slots. The triangle tests of a slot end once. Index reads and writes address only slots in the right state.
   * - Triangle fetch
     - The index buffer never overruns. Index data returns only for a read in flight. A vertex write never meets a lane read.
   * - Compaction
     - The remap bound. Both lanes deliver together. The packer's word buffer and the renumbering queue never overrun. A prefix never starts while the previous one forms.
   * - Vertex output
     - A meshlet ends with no read left over. Only words with a live vertex are read.
