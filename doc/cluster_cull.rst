Cluster cull unit
=================

The cluster cull unit ``mcp_cluster_cull`` decides whether a whole meshlet is rejected.
It tests the bounding sphere against the six planes of the meshlet's bank and the normal cone against the camera position, with the arithmetic of the interface specification, sections "Floating-point rules", "Plane tests" and "Cone test".
Every test is exact, so the unit never rejects a meshlet that the specification keeps, and never keeps one that it rejects.

You give the unit one descriptor at a time and receive one result for each, in the order of the requests.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst``
     - 1 each
     - in
     - Core clock and synchronous reset, active high
   * - ``scan_en``
     - 1
     - in
     - Test enable of the two clock gates
   * - ``req_valid``, ``req_ready``
     - 1 each
     - in, out
     - Request handshake, taken at a rising edge with both high
   * - ``req_slot``
     - 2
     - in
     - Slot of the meshlet, returned with its result
   * - ``req_bank``
     - 1
     - in
     - Bank tag, selecting ``bank0`` or ``bank1``
   * - ``req_descriptor``
     - 256
     - in
     - Descriptor beat, laid out as in the interface specification
   * - ``bank0``, ``bank1``
     - ``view_t``
     - in
     - Both active banks, each unchanged while a meshlet that carries its tag is in the unit
   * - ``result_valid``
     - 1
     - out
     - One-cycle pulse for each request
   * - ``result_slot``
     - 2
     - out
     - Slot of the request
   * - ``result_reject``
     - 1
     - out
     - The meshlet is rejected

Operation
---------

``req_ready`` is high while the unit holds no waiting request.
A request that is taken waits in a holding register until the previous meshlet has issued its last pass, and then issues eight passes on eight consecutive cycles.
The unit therefore takes a new meshlet every 8 cycles when requests come back to back, and it can take one more while a meshlet issues.

.. list-table::
   :header-rows: 1

   * - Pass
     - Test
     - Products
     - Addends
   * - 0 to 5
     - Plane i
     - A·cx, B·cy, C·cz
     - D, r
   * - 6
     - Cone d
     - ax·vx, ay·vy, az·vz
     - none
   * - 7
     - Cone s
     - vx·vx, vy·vy, vz·vz
     - none

During passes 0 to 2 the subtract pipeline forms vx, vy and vz, one a cycle, from the apex and the bank's camera.
Its result is ready before pass 6.

A meshlet's result follows 19 cycles after the edge that takes its request when the unit is idle, and at most 25 cycles after it when the request waits behind another meshlet.
The result is

   reject = (``plane_enable`` and any plane rejects) or (``cone_enable`` and the cone rejects)

with both enable bits read from the meshlet's bank while its passes issue.

Pipeline
--------

Each pass runs through the stages below, one stage a cycle, so that the passes of consecutive meshlets follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - Issue
     - Plane and bank select, FP32 unpack with denormals taken as zero, special operand check, product exponent sums
   * - 1
     - Multiply
     - Three 24 by 24 partial product arrays, reduced to two rows, and addends negated in two's complement
   * - 2
     - Product
     - 48-bit add of the two rows, one's complement of negative products, shift by 0 to 7
   * - 3
     - Compress
     - Shift by 8 to 56, placement at a multiple of 64 bits, five terms reduced to two rows of 560 bits
   * - 4
     - Add
     - 560-bit add and leading-digit anticipation, side by side
   * - 5
     - Normalize
     - Plane decision from the sign bit, and for the cone passes a 26-bit window at the anticipated position with the zero test of all bits below it
   * - 6
     - Round
     - Magnitude of the window and correction of the anticipation
   * - 7
     - Round
     - Rounding to nearest even, exponent, overflow and underflow
   * - 8 to 10
     - Compare
     - d·d, k²·s, exponent distance and exact decision, over the next meshlet's passes

The subtract pipeline that forms v has four stages of its own: operand order and exponent distance, alignment with guard, round and sticky bits and a 28-bit add, leading-one search and normalization, and rounding.

Sum field
---------

An FP32 normal number is m·2^(e−150) with 2^23 ≤ m < 2^24 and 1 ≤ e ≤ 254.
The product of two has the significand m1·m2 below 2^48 and the weight 2^(e1+e2−300), so its least significant bit weighs at least 2^−298 and its value stays below 2^256.
An addend's least significant bit weighs at least 2^−149 and its value stays below 2^128.
An axis component q/128 enters a product as the significand \|q\| with the exponent field 143, which gives it the same form.

The unit sums all five terms exactly in one field whose bit 0 weighs 2^−298.
A product of exponent fields e1 and e2 starts at field bit e1 + e2 − 2, and an addend of exponent field e starts at bit e + 148.
The magnitude of the sum is below 3·2^256 + 2·2^128, which is less than 2^258 and so below field bit 556.
With a sign bit above it, 557 bits hold every sum, and the 560-bit field keeps three spare bits.
The plane test reads the sign of the sum from bit 559.

A negative product enters in one's complement, with its sign bit filling the field above and below it, and its missing +1 goes into bit 0 of one of the three carry rows of the compression, where the row has a free place.
A negative addend enters in two's complement, with zeros below it.
An operand with a zero exponent field has the significand 0, so a flushed denormal adds nothing.

Leading-digit anticipation
--------------------------

The anticipation predicts the highest bit at which the sum differs from its sign, from the two carry-save rows a and b, without waiting for the add.
With t = a xor b, g = a and b and z = not (a or b) at each bit, bit i is marked when

   not t(i) and (if t(i+1) xor g(i) then not g(i−1) else not z(i−1))

This is the sign-agnostic indicator of "Parallel Correction Unit of Leading Digital's Design and Simulation", section 3, which needs no knowledge of the sign of the result.
A tree then finds the highest mark.
The predicted position P is the true position or one above it.

Marks above bit 556 are left out.
Each carry-save row alone can overflow the field even though their sum does not, and the indicator can then mark a false position near the top.
Since no sum reaches bit 556, leaving those bits out keeps the prediction within one.

Normalization and rounding
--------------------------

The normalize stage takes the 26 bits of the sum from P down to P − 25, with zeros below bit 0, and tests whether every bit below them is zero.
The round stage forms the magnitude as the window inverted by the sign, plus one when the sum is negative and all bits below the window are zero.
The leading one of the magnitude then lies at one of the top three places: one above P when a negative sum is a power of two, at P, or one below P when the anticipation was one too high.
A two-bit shift moves it to the top, in the way that "Design of leading zero anticipation circuit based on parallel anticipation", section 2.3, corrects its shifter output by its top bit.

The 24 bits below and including the leading one are the significand.
The next bit and the sticky bit, from the rest of the window and the bits below it, round to nearest with ties to even.
A leading one at field bit q gives the biased exponent q − 171, plus one when rounding carries out.
A biased exponent of 255 or more gives infinity, and one of 0 or less gives zero, as the specification's rule for a rounded magnitude of 2^128 or more and below 2^−126.

Cone compare
------------

The compare decides d ≥ k·√s from the signs of d and k and from d² and k²·s:

.. list-table::
   :header-rows: 1

   * - k
     - d
     - Reject when
   * - k ≤ 0
     - d ≥ 0
     - always
   * - k < 0
     - d < 0
     - d² ≤ k²·s
   * - k > 0
     - d > 0
     - d² ≥ k²·s
   * - any other
     -
     - never

With d = md·2^(Ed−150), s = ms·2^(Es−150) and k = q/128, d² = md²·2^(2·Ed−300) and k²·s = q²·ms·2^(Es−164).
The compare multiplier forms md² in the cycle of d and q²·ms in the cycle of s.
With the distance n = 2·Ed − Es − 136, d² is larger when n ≥ 0 and smaller when n ≤ −48, because md² lies in [2^46, 2^48) and q²·ms below 2^38.
Between these, md² is shifted right by −n and compared with q²·ms, and a nonzero bit that the shift drops decides a tie in favour of d².

The cone does not reject when the apex or camera has a special component, when a component of v is infinite, when d or s is infinite, or when s is zero.
A plane pass with a special operand does not reject.

Verification
------------

The unit testbench ``tests/unit/cluster_cull_tb.sv`` reads the vectors that ``tests/unit/cluster_cull_cases.py`` writes into ``tests/cases/cluster_cull/vectors.hex``.
The generator computes every expected value with exact rational arithmetic.
Its cases hold directed corners (sums of exactly zero, remainders of 2^−298 beside large cancelling terms, the largest operands, denormal, infinite and NaN operands in each position, overflow of v, d and s, underflow of v, d and s, apex equal to camera, d equal to k·√s, d cancelled far below its products, and ties in the rounding of v, d and s) and several thousand random meshlets, many of them placed near a plane or the cone's threshold.

To regenerate the vectors and run the testbench from the repository root:

.. code-block:: sh

   python3 tests/unit/cluster_cull_cases.py
   verilator --binary --timing -Wno-fatal --top-module cluster_cull_tb -Mdir build/cluster/obj \
       rtl/mcp_pkg.sv rtl/mcp_clock_gate.sv sim/ICGx1_ASAP7_75t_L.sv rtl/mcp_cluster_*.sv \
       tests/unit/cluster_cull_tb.sv
   build/cluster/obj/Vcluster_cull_tb

Add ``+vectors=FILE`` to read another vector file.
The testbench drives the first third of the requests back to back and the rest with random gaps, checks the slot and the reject of every result, and also compares v, d, s and each plane decision inside the unit.
Define ``CLUSTER_CULL_BLACK_BOX`` to check the ports alone.
It prints its progress, the latency range and the issue rate, and ends with a ``PASS`` or ``FAIL`` line.

.. list-table::
   :header-rows: 1

   * - Result
     - Figure
   * - Meshlets checked
     - 5,683, with 62,513 checks inside the unit
   * - Latency
     - 19 to 25 cycles
   * - Issue rate back to back
     - 8.00 cycles a meshlet
   * - Cells after synthesis at SS
     - 32,008, of which 3,867 flip-flops and 18% SLVT
   * - Worst setup slack at 889 ps, SS, 5% derate, 27 ps uncertainty
     - +28 ps, in the second round stage, before layout

The synthesis figures come from a run aimed at 820 ps, timed again at 889 ps, which leaves room for the wires and buffers of layout.
