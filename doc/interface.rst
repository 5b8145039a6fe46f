Moncalieri-MCP interface
========================

The block takes meshlets from the mesh-shader export, rejects whole meshlets by their bounding sphere and normal cone, culls their triangles, and sends the surviving triangles and the vertices that they use to the primitive setup unit, renumbered and packed.
This page gives everything that can be seen at the ports and registers.
A testbench or a reference model can be written from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 889 ps. Every port except APB is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk``.
   * - ``pclk``
     - in
     - APB clock, 5 ns, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous to ``pclk``.

Each reset passes through a two-flop synchronizer and then two more flops on its own clock, so the logic behind it enters and leaves reset on a clock edge.
The internal core reset is asserted from the fourth ``clk`` rising edge after ``rst_n`` falls and released at the fourth rising edge after ``rst_n`` rises.
The APB reset behaves the same way on ``pclk``.
Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``presetn`` for at least 8 ``pclk`` cycles.
At power-up, both resets must be asserted together, with the overlap held for at least 8 ``pclk`` cycles.
From power-up until the internal reset first asserts, the outputs of each domain are undefined.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ms_valid``
     - 1
     - in
     - Export beat valid
   * - ``ms_ready``
     - 1
     - out
     - Export beat accepted when both are high at a rising edge of ``clk``
   * - ``ms_data``
     - 256
     - in
     - Beat payload
   * - ``ms_kind``
     - 2
     - in
     - Beat kind: 0 descriptor, 1 vertices, 2 triangles, 3 reserved
   * - ``ms_last``
     - 1
     - in
     - Last beat of the meshlet
   * - ``prim_valid``
     - 1
     - out
     - Primitive beat valid
   * - ``prim_ready``
     - 1
     - in
     - Primitive beat accepted when both are high
   * - ``prim_data``
     - 128
     - out
     - Up to four output triangles
   * - ``prim_count``
     - 3
     - out
     - Number of triangles in the beat, 1 to 4
   * - ``prim_last``
     - 1
     - out
     - Last primitive beat of the meshlet
   * - ``vtx_valid``
     - 1
     - out
     - Vertex beat valid
   * - ``vtx_ready``
     - 1
     - in
     - Vertex beat accepted when both are high
   * - ``vtx_data``
     - 64
     - out
     - One vertex
   * - ``vtx_last``
     - 1
     - out
     - Last vertex beat of the meshlet
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - APB controls, on ``pclk``
   * - ``apb_paddr``
     - 12
     - in
     - Byte address
   * - ``apb_pwdata``
     - 32
     - in
     - Write data
   * - ``apb_prdata``
     - 32
     - out
     - Read data
   * - ``apb_pready``
     - 1
     - out
     - Access phase complete
   * - ``apb_pslverr``
     - 1
     - out
     - Access error, valid with ``apb_pready``
   * - ``test_mode``
     - 1
     - in
     - Scan test; hold at 0 in normal operation
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable; hold at 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - Scan chain inputs and outputs, seven chains on ``clk`` and chain 7 on ``pclk``

The three streams follow the usual valid and ready rules.
Once a source raises valid it holds valid and its payload unchanged until the beat is accepted.
The block may raise or lower ``ms_ready`` in any cycle.
While ``prim_valid`` is low, ``prim_data``, ``prim_count`` and ``prim_last`` are zero, and while ``vtx_valid`` is low, ``vtx_data`` and ``vtx_last`` are zero.

Export input
------------

A meshlet is one descriptor beat, then 1 to 16 vertex beats, then 1 to 16 triangle beats.
``ms_last`` is high on the last beat and low on every other.

Descriptor beat
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 31:0, 63:32, 95:64
     - Sphere center x, y, z
     - FP32
   * - 127:96
     - Sphere radius
     - FP32
   * - 159:128, 191:160, 223:192
     - Cone apex x, y, z
     - FP32
   * - 231:224, 239:232, 247:240
     - Cone axis x, y, z
     - signed 8-bit, value q/128
   * - 255:248
     - Cone cutoff
     - signed 8-bit, value q/128

Vertex beat
~~~~~~~~~~~

Vertex beat w of a meshlet holds vertices 4w to 4w+3, with vertex 4w+k in bits 64k+63 to 64k.
The meshlet's vertex count V is four times its number of vertex beats.

.. list-table::
   :header-rows: 1

   * - Bits of the vertex
     - Field
     - Format
   * - 21:0
     - x
     - signed, 8 fractional bits (pixels)
   * - 43:22
     - y
     - signed, 8 fractional bits (pixels)
   * - 59:44
     - depth
     - unsigned 16-bit, passed through
   * - 60
     - behind the eye
     - flag
   * - 63:61
     - other clip flags
     - passed through

Triangle beat
~~~~~~~~~~~~~

Triangle beat t of a meshlet holds triangles 8t to 8t+7, with triangle 8t+j in bits 32j+31 to 32j.
A meshlet has at most 128 triangle places.

.. list-table::
   :header-rows: 1

   * - Bits of the triangle
     - Field
   * - 7:0, 15:8, 23:16
     - Vertex indices i0, i1, i2
   * - 24
     - Valid
   * - 31:25
     - Other flags, passed through

A triangle place whose valid bit is 0 is padding and never appears at the output, so a partly filled last beat needs no count.

Malformed input
~~~~~~~~~~~~~~~

After ``rst_n`` and after a malformed meshlet, the input stage discards beats until a descriptor beat arrives.
Discarded beats are accepted in order, like any other beat, and have no other effect.

A meshlet is malformed, and leaves nothing at either output, when any of these occurs before its last beat has been accepted:

* a beat of kind 3,
* a descriptor beat, which then starts a new meshlet,
* a vertex beat after a triangle beat, or a 17th vertex beat or 17th triangle beat,
* a last beat that is a descriptor or that ends the meshlet before any triangle beat.

A triangle with an index of V or more refers to a vertex that was never sent.
That triangle alone is dropped, like a culled triangle, and the rest of the meshlet is processed as usual.
The block never hangs on any sequence of beats.

Meshlet processing
------------------

Every meshlet uses one bank of per-view state, the bank that was current when its descriptor beat was accepted (see Commit).
A meshlet is rejected when any enabled cluster test rejects it.
A rejected meshlet leaves nothing.
Otherwise each valid triangle with indices below V is culled or kept by the triangle tests, and the kept triangles are the survivors.
A meshlet with no survivors leaves nothing at either output.

Floating-point rules
~~~~~~~~~~~~~~~~~~~~

An FP32 operand with a zero exponent field is taken as zero (denormals flush to zero).
An operand with an exponent field of 255 (infinity or NaN) is special.
Rounding, written fl(x), takes the exact real value x to 24 significant bits, round to nearest with ties to even, with an unbounded exponent.
A rounded magnitude of 2^128 or more becomes infinity, and one below 2^-126 becomes zero.

Plane tests
~~~~~~~~~~~

Plane i (0 to 5) holds A, B, C and D in FP32.
With sphere center (cx, cy, cz) and radius r, the plane test computes the exact sum

   S = A·cx + B·cy + C·cz + D + r

in real arithmetic, with no rounding anywhere, and rejects the meshlet when S < 0.
A plane test in which any of its eight operands is special does not reject.
Plane tests run only when control bit ``plane_enable`` is set.

Cone test
~~~~~~~~~

The cone test runs only when control bit ``cone_enable`` is set.
With apex p and camera position c, both FP32, and axis a and cutoff k as exact fractions q/128:

#. v = (fl(px − cx), fl(py − cy), fl(pz − cz)),
#. d = fl(ax·vx + ay·vy + az·vz),
#. s = fl(vx·vx + vy·vy + vz·vz),
#. reject when d ≥ k·√s, decided exactly in real arithmetic.

Each of d and s is rounded once, from the exact sum of its three exact products.
The cone test does not reject when any of p and c is special, when any component of v, d or s is infinite, or when s is zero.
The last rule keeps a meshlet whose apex coincides with the camera, or whose distance underflows, from being rejected.

Triangle tests
~~~~~~~~~~~~~~

A survivor is a valid triangle with all three indices below V that is not culled.
A triangle with the behind-the-eye flag set on any of its vertices passes untested.
Otherwise, with vertex positions (x0, y0), (x1, y1), (x2, y2) as signed integers in units of 1/256 pixel:

.. list-table::
   :header-rows: 1

   * - Test
     - Enable bit
     - Culls when
   * - zero area
     - ``zero_area_enable``
     - E = 0
   * - facing
     - ``cull_front``, ``cull_back``
     - E ≠ 0, and the triangle faces the culled way
   * - screen edge
     - ``edge_enable``
     - max(x) < ``x_min`` or min(x) > ``x_max`` or max(y) < ``y_min`` or min(y) > ``y_max``
   * - small primitive
     - ``small_enable``
     - no pixel center lies in the bounding box in x, or none lies in it in y

Here E = (x1 − x0)(y2 − y0) − (y1 − y0)(x2 − x0), exact.
The triangle is front-facing when E > 0 and ``front_ccw`` is set, or when E < 0 and ``front_ccw`` is clear, and back-facing otherwise.
Pixel centers lie at 256n + 128 for every integer n.
A center lies in [lo, hi] exactly when (lo + 127) >> 8 ≤ (hi − 128) >> 8, with arithmetic shifts.
Bounding-box limits are inclusive, so a triangle that touches a limit or a pixel center is kept.

Output
------

For each meshlet with survivors, the live vertices are those that some survivor uses.
The new index of a live vertex is the number of live vertices with a lower index.

Primitive beats carry the survivors in their input order, four to a beat, with triangle j of a beat in ``prim_data`` bits 32j+31 to 32j.
Every beat but the meshlet's last holds four, and places past ``prim_count`` are zero.

.. list-table::
   :header-rows: 1

   * - Bits of the output triangle
     - Field
   * - 7:0, 15:8, 23:16
     - New indices of i0, i1, i2 (bits 7:6 zero)
   * - 31:24
     - Input flags, unchanged

Vertex beats carry the live vertices in order of their input index, one per beat, as the 64 bits that came in.
``prim_last`` and ``vtx_last`` mark each stream's last beat of a meshlet.
Both streams carry meshlets in their order of arrival, and each stream may run ahead of the other.

Performance
-----------

With both output readies high, the block sustains one meshlet of 64 vertices and 124 triangles in every 80 cycles or fewer, when such meshlets arrive back to back.
The workload run of the testbench measures this as ``cycles_per_meshlet``.

For a meshlet with survivors, the first primitive beat is presented no more than 6 cycles after the lanes deliver the meshlet's last triangle result, while ``prim_ready`` stays high.
This holds whatever came before, also when ``prim_ready`` rises in the cycle of that result with beats of older meshlets still waiting.
A meshlet whose wait sees ``prim_ready`` low is exempt, and so is a meshlet without survivors, because it sends no beat.
The bound is checked by assertions in the RTL.

Registers
---------

Registers are 32 bits wide and addressed by byte.
They form the shadow bank, which software writes and which the commit copies into the active banks.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - CONTROL
     - RW
     - Test enables, bits below; bits 31:8 read zero
   * - 0x010 + 16i + 4k
     - PLANE
     - RW
     - Plane i (0 to 5), component k: 0 A, 1 B, 2 C, 3 D; FP32
   * - 0x070, 0x074, 0x078
     - CAMERA
     - RW
     - Camera position x, y, z; FP32
   * - 0x080, 0x084
     - X_MIN, X_MAX
     - RW
     - Screen edges in x, bits 21:0, signed with 8 fractional bits; reads are sign-extended
   * - 0x088, 0x08C
     - Y_MIN, Y_MAX
     - RW
     - Screen edges in y, same format
   * - 0x0F8
     - ID
     - RO
     - Block, level and revision code, below
   * - 0x100
     - COMMIT
     - RW
     - Write 1 to bit 0 to request a commit; bit 0 reads 1 while a commit is pending; bits 31:1 read zero

.. list-table::
   :header-rows: 1

   * - CONTROL bit
     - Name
   * - 0
     - ``plane_enable``
   * - 1
     - ``cone_enable``
   * - 2
     - ``cull_back``
   * - 3
     - ``cull_front``
   * - 4
     - ``front_ccw``
   * - 5
     - ``zero_area_enable``
   * - 6
     - ``small_enable``
   * - 7
     - ``edge_enable``

The reset value of every register is zero, so a bank of reset values culls nothing.

ID is no shadow register: it is a constant, which the commit does not copy.
Layouts of release 1.3 and earlier have no ID, and refuse 0x0F8 with ``apb_pslverr`` as an unmapped word.

.. list-table::
   :header-rows: 1

   * - ID bits
     - Field
     - Value
   * - 31:16
     - Block code
     - 0x4D43
   * - 15:12
     - Level
     - 0 ``mcp``, 1 ``mcp_1200``, 2 ``mcp_1lane``
   * - 11:8
     - Lane count
     - 2, or 1 for ``mcp_1lane``
   * - 7:4
     - Reserved
     - 0
   * - 3:0
     - Revision
     - 1 for the metal revisions of release 1.4, 2 for the layouts of release 1.5

.. list-table::
   :header-rows: 1

   * - Level
     - ID
   * - ``mcp``
     - 0x4D43_0202
   * - ``mcp_1200``
     - 0x4D43_1202
   * - ``mcp_1lane``
     - 0x4D43_2102
   * - ``mcp_m1``, ``mcp_1200_m1`` and ``mcp_1lane_m1`` of release 1.4
     - 0x4D43_0201, 0x4D43_1201 and 0x4D43_2101

APB accesses take no wait states.
``apb_pready`` is high in the access phase (``apb_psel`` and ``apb_penable`` high), except while the APB logic is in reset, when the access waits.
``apb_prdata`` holds the register's value during a read's access phase and is zero at all other times.
``apb_pslverr`` is raised with ``apb_pready`` for an unmapped address, an address with bits 1:0 not zero, a write to a shadow register or to COMMIT while a commit is pending, and a write to ID.
An access that raises ``apb_pslverr`` changes nothing.
A write to COMMIT with bit 0 clear changes nothing, and raises no error unless a commit is pending.

Commit
------

A commit copies the whole shadow bank, in one ``clk`` cycle, into the active bank that is not current, and makes that bank current for the next descriptor.
The copy waits until no meshlet that uses the idle bank is still in its cluster or triangle tests.
A rejected meshlet stops using its bank at once.
COMMIT bit 0 reads 1 from the write that requests the commit until at most eight ``pclk`` cycles after the copy, and the shadow bank refuses writes for that time.

Every meshlet whose descriptor is accepted after COMMIT bit 0 reads 0 again uses the committed values.
Meshlets whose descriptors are accepted between the request and that read may use either bank, but once one meshlet uses the new bank every later one does.
With no meshlet in flight, COMMIT bit 0 reads 0 from 20 ``clk`` periods plus 10 ``pclk`` periods after the write that requests the commit.

Resets
------

``rst_n`` alone
   The core logic is reset and every meshlet in flight is lost, including any partly sent output stream.
   ``ms_ready``, ``prim_valid`` and ``vtx_valid`` are low from the internal reset's first cycle until it is released.
   Both active banks take their reset values and bank 0 becomes current.
   After the reset the input stage discards beats until a descriptor beat.
   The shadow bank keeps its contents, and a pending commit completes after the reset, with the committed values.
   A core reset between a commit's copy and the read of COMMIT = 0 has one of two outcomes.
   While the core side still acknowledges the request, the copy is made again after the reset, with the committed values.
   Once it has withdrawn the acknowledge, the commit is lost with the active banks.
   COMMIT reads 1 until the withdrawn acknowledge reaches ``pclk``, at most eight ``pclk`` cycles after the copy, and a commit that has read 0 is lost to any later core reset.
   The setup unit must be reset together with the block, since an output stream cut by the reset ends without its last beat.

``presetn`` alone
   The APB logic is reset and ``apb_pready`` stays low.
   With no commit pending, the shadow bank takes its reset values.
   With a commit pending, the shadow bank and the request are left alone, so the commit completes with the values that were committed.
   If the commit completes while ``presetn`` is still held, the shadow bank then takes its reset values.
   Meshlet traffic is not affected.

Both resets
   While both internal resets are asserted, the shadow bank and the commit request are cleared whatever their state, so no commit is pending after a power-on reset and the active state culls nothing.
   This needs the pins to overlap for at least 8 ``pclk`` cycles, as at power-up, and with a shorter overlap each reset may act as if alone.

Shared resources and order
--------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - APB write to the shadow bank while a commit is pending
     - Refused with ``apb_pslverr``; the register keeps its value
   * - APB write to COMMIT while a commit is pending
     - Refused with ``apb_pslverr``; the pending commit is unchanged
   * - Descriptor accepted in the cycle of the bank copy
     - The meshlet uses the bank that was current before the copy
   * - Index memory: packer read, fetch read and triangle write in one cycle
     - The packer reads first, then the fetch, and the write waits with ``ms_ready`` low
   * - Vertex write and a lane's read of the same vertex copy
     - The write goes first and the lane stalls for the cycle
   * - Vertex write and the vertex output's read of VO
     - The read goes first and the write waits with ``ms_ready`` low
   * - Beat offered in the first cycle after the core reset is released
     - Accepted if it is a descriptor and discarded otherwise
   * - APB access in the first cycle after the APB reset is released
     - Completed as usual

Scan
----

With ``test_mode`` high, both internal resets are held inactive.
The reset synchronizers keep sampling their pins and only their outputs are held, so a pin released fewer than four of its clock's cycles before ``test_mode`` falls resets its domain then.
Lower ``test_mode`` only once both reset pins have been high for four cycles of their clocks.
With ``scan_en`` high as well, every flop except the reset synchronizers shifts from its chain's ``scan_in`` to its ``scan_out``.
The chains invert, because the scan flops have only an inverted output.
