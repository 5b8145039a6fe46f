#!/usr/bin/env python3
# Reference model checks

import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import mcp_model as m  # noqa: E402

F = Fraction
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00001
results = {"passed": 0, "failed": 0}


def check(name, got, expected):
    """Record one comparison and return True when it matches."""
    if got == expected:
        results["passed"] += 1
        print(f"pass  {name}")
        return True
    results["failed"] += 1
    print(f"FAIL  {name}: got {got!r}, expected {expected!r}")
    return False


def bits(value):
    return m.fp32_bits(F(value))


def check_operands():
    check("denormal flushes to zero", m.fp32_value(0x00000001), 0)
    check("negative denormal flushes to zero", m.fp32_value(0x807FFFFF), 0)
    check("infinity is special", m.fp32_value(POS_INF), None)
    check("NaN is special", m.fp32_value(NAN), None)
    check("one", m.fp32_value(0x3F800000), 1)
    check("smallest normal", m.fp32_value(0x00800000), F(2) ** -126)
    check("encoding round trip", m.fp32_bits(F(-3, 8)), 0xBEC00000)


def check_rounding():
    ulp = F(2) ** -23
    check("tie rounds down to even", m.fl(1 + ulp / 2), 1)
    check("tie rounds up to even", m.fl(1 + 3 * ulp / 2), 1 + 2 * ulp)
    check("above a tie rounds up", m.fl(1 + ulp / 2 + ulp / 64), 1 + ulp)
    check("negative tie", m.fl(-(1 + ulp / 2)), -1)
    largest = (2 - ulp) * F(2) ** 127
    check("largest finite stays", m.fl(largest), largest)
    check("half an ulp above the largest overflows", m.fl(largest + F(2) ** 103), None)
    check("just below half an ulp stays", m.fl(largest + F(2) ** 102), largest)
    check("below the smallest normal becomes zero", m.fl(F(2) ** -126 - F(2) ** -150), 0)
    check("rounding up to the smallest normal stays", m.fl(F(2) ** -126 - F(2) ** -152), F(2) ** -126)


def check_planes():
    sphere = [bits(2**40), bits(2**40), bits(-(F(2) ** -75)), 0]
    plane = [bits(2**60), bits(-(2**60)), bits(F(2) ** -75), 0]
    check("cancellation leaves -2^-150 and rejects", m.plane_rejects(plane, sphere), True)
    sphere_positive = [bits(2**40), bits(2**40), bits(F(2) ** -75), 0]
    check("cancellation leaves +2^-150 and keeps", m.plane_rejects(plane, sphere_positive), False)
    check("exact zero keeps", m.plane_rejects([bits(3), 0, 0, bits(-6)], [bits(2), 0, 0, 0]), False)
    check("negative sum rejects", m.plane_rejects([bits(1), 0, 0, 0], [bits(-10), 0, 0, bits(1)]), True)
    for operand in range(8):
        plane_bits = [bits(1), 0, 0, 0]
        sphere_bits = [bits(-10), 0, 0, bits(1)]
        values = plane_bits + sphere_bits
        values[operand] = NAN if operand % 2 else NEG_INF
        check(f"special operand {operand} keeps", m.plane_rejects(values[:4], values[4:]), False)
    check("denormal radius flushes", m.plane_rejects([bits(F(2) ** -70), 0, 0, 0], [bits(-(F(2) ** -70)), 0, 0, 0x007FFFFF]), True)
    check("products past the FP32 range", m.plane_rejects([bits(2**127), bits(-(2**127)), 0, bits(-1)],
                                                          [bits(2**127), bits(2**127), 0, 0]), True)


def check_cones():
    zero = [0, 0, 0]
    check("apex at the camera never rejects", m.cone_rejects(zero, zero, [0, 0, 0], -128), False)
    check("axis toward the apex rejects", m.cone_rejects([0, 0, bits(10)], zero, [0, 0, 127], 64), True)
    check("axis away from the apex keeps", m.cone_rejects([0, 0, bits(10)], zero, [0, 0, -127], 64), False)
    check("d equal to k sqrt(s) rejects", m.cone_rejects([0, 0, bits(4)], zero, [0, 0, 64], 64), True)
    check("d just below k sqrt(s) keeps", m.cone_rejects([0, 0, bits(4)], zero, [0, 0, 64], 65), False)
    check("negative cutoff and d rejects", m.cone_rejects([0, 0, bits(4)], zero, [0, 0, -64], -64), True)
    check("negative d below k sqrt(s) keeps", m.cone_rejects([0, 0, bits(4)], zero, [0, 0, -65], -64), False)
    tiny = bits(F(2) ** -70)
    check("underflowing s never rejects", m.cone_rejects([tiny, tiny, tiny], zero, [127, 127, 127], -128), False)
    huge = bits(F(3, 2) * F(2) ** 127)
    check("infinite s never rejects", m.cone_rejects([huge, 0, 0], zero, [1, 0, 0], -128), False)
    check("infinite v never rejects", m.cone_rejects([huge, 0, 0], [bits(-(F(3, 2) * F(2) ** 127)), 0, 0], [1, 0, 0], -128), False)
    check("special camera never rejects", m.cone_rejects([0, 0, bits(10)], [0, NAN, 0], [0, 0, 127], 64), False)


def check_triangles():
    view = m.ViewState(control=m.CULL_BACK | m.FRONT_CCW)
    ccw = [m.pack_vertex(0, 0), m.pack_vertex(1024, 0), m.pack_vertex(0, 1024)]
    cw = [ccw[0], ccw[2], ccw[1]]
    check("front-facing kept", m.triangle_culled(ccw, view), False)
    check("back-facing culled", m.triangle_culled(cw, view), True)
    behind = [ccw[0], ccw[2], m.pack_vertex(1024, 0, behind=1)]
    check("behind the eye passes untested", m.triangle_culled(behind, view), False)
    view.control = m.CULL_BACK
    check("front_ccw clear swaps facing", m.triangle_culled(ccw, view), True)
    check("pixel center on both limits", m.pixel_center_between(128, 128), True)
    check("no pixel center between", m.pixel_center_between(129, 383), False)
    check("negative pixel center", m.pixel_center_between(-128, -128), True)
    check("negative span without center", m.pixel_center_between(-127, 127), False)
    view = m.ViewState(control=m.EDGE_ENABLE, x_min=1000, x_max=2000, y_min=-50, y_max=50)
    touching = [m.pack_vertex(1000, 0), m.pack_vertex(900, 10), m.pack_vertex(950, -10)]
    check("triangle touching x_min kept", m.triangle_culled(touching, view), False)
    outside = [m.pack_vertex(999, 0), m.pack_vertex(900, 10), m.pack_vertex(950, -10)]
    check("triangle left of x_min culled", m.triangle_culled(outside, view), True)


def check_framing():
    descriptor = (0, 0, 0)
    vertex = (1, 0, 0)
    triangle = (2, 0, 0)
    last_triangle = (2, 1, 0)
    good = [descriptor, vertex, last_triangle]
    check("well-formed meshlet", [x.complete for x in m.parse_stream(good)], [True])
    check("descriptor restarts", [x.complete for x in m.parse_stream([descriptor, vertex] + good)], [False, True])
    check("reserved kind", [x.complete for x in m.parse_stream([descriptor, (3, 0, 0), vertex, last_triangle] + good)], [False, True])
    check("vertex after triangle", [x.complete for x in m.parse_stream([descriptor, vertex, triangle, vertex, last_triangle])], [False])
    check("17 vertex beats", [x.complete for x in m.parse_stream([descriptor] + [vertex] * 17 + [last_triangle])], [False])
    check("16 vertex beats", [x.complete for x in m.parse_stream([descriptor] + [vertex] * 16 + [last_triangle])], [True])
    check("17 triangle beats", [x.complete for x in m.parse_stream([descriptor, vertex] + [triangle] * 16 + [last_triangle])], [False])
    check("last descriptor", [x.complete for x in m.parse_stream([(0, 1, 0)] + good)], [False, True])
    check("last vertex beat", [x.complete for x in m.parse_stream([descriptor, (1, 1, 0), last_triangle] + good)], [False, True])


def check_output():
    vertices = [m.pack_vertex(256 * i, 256 * (i % 3), depth=i) for i in range(8)]
    vertex_beats = [sum(vertices[4 * w + k] << (64 * k) for k in range(4)) for w in range(2)]
    triangles = [m.pack_triangle(5, 6, 7, flags=3), m.pack_triangle(1, 5, 7), m.pack_triangle(0, 1, 9),
                 m.pack_triangle(2, 2, 2, valid=0), m.pack_triangle(7, 6, 5, flags=0x7F)]
    triangle_beat = sum(t << (32 * j) for j, t in enumerate(triangles))
    beats = [(0, 0, 0), (1, 0, vertex_beats[0]), (1, 0, vertex_beats[1]), (2, 1, triangle_beat)]
    primitive, vertex = m.expected_streams(beats, [m.ViewState()])
    live = [1, 5, 6, 7]
    renumbered = [m.pack_triangle(1, 2, 3, flags=3), m.pack_triangle(0, 1, 3), m.pack_triangle(3, 2, 1, flags=0x7F)]
    check("primitive beat", primitive, [(sum(t << (32 * j) for j, t in enumerate(renumbered)), 3, 1)])
    check("vertex beats", vertex, [(vertices[i], int(n == 3)) for n, i in enumerate(live)])


def check_registers():
    registers = m.RegisterFile()
    check("unaligned write refused", registers.write(0x001, 5), True)
    check("unmapped write refused", registers.write(0x07C, 5), True)
    check("CONTROL keeps bits 7:0", (registers.write(0x000, 0xFFFFFFFF), registers.read(0x000)), (False, (0xFF, False)))
    check("X_MIN sign-extends", (registers.write(0x080, 0x00200000), registers.read(0x080)), (False, (0xFFE00000, False)))
    check("COMMIT with bit 0 clear", (registers.write(0x100, 2), registers.read(0x100)), (False, (0, False)))
    check("commit request", (registers.write(0x100, 1), registers.read(0x100)), (False, (1, False)))
    check("write while pending refused", (registers.write(0x000, 1), registers.read(0x000)), (True, (0xFF, False)))
    check("commit while pending refused", registers.write(0x100, 1), True)
    registers.apb_reset()
    check("APB reset keeps a pending commit", registers.read(0x000), (0xFF, False))
    view = registers.commit()
    check("committed view", (view.control, view.x_min), (0xFF, -(2**21)))
    registers.apb_reset()
    check("APB reset clears the idle shadow bank", registers.read(0x000), (0, False))


def check_checker():
    # Make sure a wrong expectation is reported, then restore the count
    before = dict(results)
    print("(next line must fail: deliberately wrong expectation)")
    caught = not check("deliberately wrong expectation", m.fl(F(1)), 2)
    results.update(before)
    check("checker reports a wrong expectation", caught, True)


def main():
    for group in (check_operands, check_rounding, check_planes, check_cones, check_triangles,
                  check_framing, check_output, check_registers, check_checker):
        print(f"-- {group.__name__[6:]}")
        group()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
