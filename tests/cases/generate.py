#!/usr/bin/env python3
# Bench case generator

import math
import random
import struct
import sys
from fractions import Fraction as F
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import mcp_model as m  # noqa: E402

HEADER = "// Made by tests/cases/generate.py from fixed seeds; do not edit"
CASES = Path(__file__).resolve().parent
CASE_MAGIC = 0x4D435031

OPCODES = {
    "SEND": 1, "WAIT_SENT": 2, "WAIT_CLK": 3, "WAIT_QUIET": 4, "APB_WRITE": 5, "APB_READ": 6,
    "COMMIT": 7, "POLL": 8, "READY": 9, "CORE_RESET_ASSERT": 10, "CORE_RESET_RELEASE": 11,
    "APB_RESET": 12, "BOTH_RESETS": 13, "WAIT_PRIM": 14, "END": 15,
}

# APB operation flags
EXPECT_ERROR = 1
EITHER = 2
OR_ZERO = 4
OR_NEXT = 8

# READY modes
HIGH, RANDOM, LOW = 0, 1, 2

NAN = 0x7FC00000
SIGNALING_NAN = 0x7F800001
NEGATIVE_NAN = 0xFFC12345
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NEGATIVE_ZERO = 0x80000000


def f32(value):
    """FP32 bits of a value, rounded by the host."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def exact(value):
    return m.fp32_bits(F(value))


def pixels(value):
    return int(round(value * 256))


# Run description

class Run:
    """Stimulus, script and view states of one bench run."""

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.beats = []
        self.script = []
        self.views = [m.ViewState()]
        self.registers = m.RegisterFile()
        self.unknown = set()
        self.pending = "no"
        self.core_held = False
        self.workload = False
        self.watchdog_cycles = 400000

    # Script words

    def op(self, name, a=0, b=0, c=0):
        self.script.append(OPCODES[name] << 56 | (a & 0xFF) << 48 | (b & 0xFFFF) << 32 | (c & 0xFFFFFFFF))

    def send(self):
        self.op("SEND", c=len(self.beats))

    def wait_sent(self, beat):
        self.op("WAIT_SENT", c=beat)

    def wait_clk(self, cycles):
        self.op("WAIT_CLK", c=cycles)

    def wait_quiet(self, cycles=400):
        """Wait until every beat is in and the outputs have been idle long enough to be drained, then check them."""
        self.op("WAIT_QUIET", c=max(cycles, 400))

    def ready(self, prim=HIGH, vtx=HIGH, probability=128, gaps=0):
        self.op("READY", prim | vtx << 2, probability, gaps)

    def wait_prim(self, beats):
        self.op("WAIT_PRIM", c=beats)

    def primitive_beats_from(self, first_beat, view):
        """Primitive beats that the meshlets from a beat on send under one view."""
        meshlets = [x for x in m.parse_stream(self.beats) if x.first_beat >= first_beat]
        return sum(len(m.meshlet_output(x, view)[0]) for x in meshlets)

    # Beats

    def meshlet(self, descriptor, vertices, triangles):
        """Append a well-formed meshlet and return the number of its first beat."""
        first = len(self.beats)
        vertices = list(vertices) + [0] * (-len(vertices) % 4)
        triangles = list(triangles) + [0] * (-len(triangles) % 8)
        self.beats.append((m.KIND_DESCRIPTOR, 0, descriptor))
        for w in range(len(vertices) // 4):
            self.beats.append((m.KIND_VERTEX, 0, sum(vertices[4 * w + k] << (64 * k) for k in range(4))))
        count = len(triangles) // 8
        for t in range(count):
            data = sum(triangles[8 * t + j] << (32 * j) for j in range(8))
            self.beats.append((m.KIND_TRIANGLE, int(t == count - 1), data))
        return first

    def raw(self, kind, data=0, last=0):
        self.beats.append((kind, last, data))

    # Registers

    def write(self, address, data):
        if self.pending == "maybe":
            raise ValueError("a shadow write while a commit may be pending has no known outcome")
        error = self.registers.write(address, data)
        self.op("APB_WRITE", EXPECT_ERROR if error else 0, address, data)
        if not error:
            self.unknown.discard(address)

    def write_either(self, address, data):
        """A write whose outcome depends on whether the pending commit has completed."""
        self.op("APB_WRITE", EITHER, address, data)
        self.unknown.add(address)

    def read(self, address, check=True):
        data, error = self.registers.read(address)
        flags = EXPECT_ERROR if error else 0
        if address in self.unknown or not check:
            flags |= EITHER
        self.op("APB_READ", flags, address, data)

    def read_either_value(self, address, first, second):
        self.op("APB_READ", OR_NEXT, address, first)
        self.script.append(second & 0xFFFFFFFF)

    def program(self, view):
        for address, value in view.registers().items():
            if address in self.unknown or self.registers.shadow[address] != value:
                self.write(address, value)

    def commit(self, expect_refusal=False):
        """Request a commit of the shadow bank and return its state number."""
        if expect_refusal:
            self.op("COMMIT", EXPECT_ERROR)
            return None
        if self.unknown:
            raise ValueError("commit of a shadow bank with unknown registers")
        self.registers.write(m.ADDR_COMMIT, 1)
        self.views.append(m.ViewState.from_registers(self.registers.shadow))
        state = len(self.views) - 1
        self.op("COMMIT", c=state)
        self.pending = "yes" if self.core_held else "maybe"
        return state

    def poll(self, bound=False):
        self.op("POLL", 1 if bound else 0, c=400)
        self.registers.commit()
        self.pending = "no"

    def switch(self, view, bound=False):
        self.program(view)
        state = self.commit()
        self.poll(bound)
        return state

    # Resets

    def core_reset_assert(self, before_edge_ps=0):
        self.op("CORE_RESET_ASSERT", c=before_edge_ps)
        self.core_held = True

    def core_reset_release(self, first_cycle_check=False):
        self.op("CORE_RESET_RELEASE", 1 if first_cycle_check else 0)
        self.core_held = False
        if self.pending == "yes":
            self.pending = "maybe"

    def core_reset(self, cycles=12, before_edge_ps=0, first_cycle_check=False):
        self.core_reset_assert(before_edge_ps)
        self.wait_clk(cycles)
        self.core_reset_release(first_cycle_check)

    def apb_reset(self, delay_ps=0, cycles=8, held=None, with_commit=False):
        """presetn alone; held is ('read', address) or ('write', address, data), an access left waiting in the reset.

        With a commit, presetn falls delay_ps after a pclk edge and the request is posted one cycle after that edge.
        """
        flags = (1 if held else 0) | (2 if with_commit else 0)
        self.op("APB_RESET", flags, cycles, delay_ps)
        if with_commit:
            self.commit()
        before = self.pending
        if before == "no":
            self.registers.apb_reset()
            self.unknown.clear()
        elif before == "maybe":
            self.unknown = set(m.SHADOW_ADDRESSES)
        if held is None:
            return
        if held[0] == "read":
            address = held[1]
            data, error = self.registers.read(address)
            flags = EXPECT_ERROR if error else 0
            if address in self.unknown:
                kept = self.registers.shadow[address]
                if address in m.EDGE_ADDRESSES:
                    kept = m.signed(kept, 22) & 0xFFFFFFFF
                data = kept
                flags |= OR_ZERO
            self.op("APB_READ", flags, address, data)
        else:
            self.write(held[1], held[2])

    def both_resets(self, cycles=10):
        self.op("BOTH_RESETS", b=cycles)
        self.registers.both_resets()
        self.unknown.clear()
        self.pending = "no"
        self.core_held = False

    def end(self):
        self.op("END")

    # Expected output

    def build(self):
        meshlets = m.parse_stream(self.beats)
        segments = {}
        table = []
        for meshlet in meshlets:
            for view in self.views:
                output = m.meshlet_output(meshlet, view)
                key = (tuple(output[0]), tuple(output[1]))
                if key not in segments:
                    segments[key] = len(segments)
                table.append(segments[key])
        return meshlets, segments, table

    def write_files(self):
        meshlets, segments, table = self.build()
        folder = CASES / self.name
        folder.mkdir(exist_ok=True)

        # Flatten the segments
        primitive_lines, vertex_lines, segment_lines = [], [], []
        for primitive_beats, vertex_beats in segments:
            segment_lines.append(f"{len(primitive_lines):04x}{len(primitive_beats):04x}"
                                 f"{len(vertex_lines):04x}{len(vertex_beats):04x}")
            for data, count, last in primitive_beats:
                primitive_lines.append(f"{last << 131 | count << 128 | data:033x}")
            for data, last in vertex_beats:
                vertex_lines.append(f"{last << 64 | data:017x}")

        stimulus_lines = [f"{last << 258 | kind << 256 | data:065x}" for kind, last, data in self.beats]
        config = [len(self.beats), len(meshlets), len(self.views), len(self.script), len(segments),
                  len(primitive_lines), len(vertex_lines), int(self.workload), self.watchdog_cycles, CASE_MAGIC]
        files = {
            "config.hex": [f"{word:08x}" for word in config],
            "stimulus.hex": stimulus_lines,
            "script.hex": [f"{word:016x}" for word in self.script],
            "table.hex": [f"{entry:04x}" for entry in table],
            "segments.hex": segment_lines,
            "primitive.hex": primitive_lines,
            "vertex.hex": vertex_lines,
        }
        for name, lines in files.items():
            (folder / name).write_text(HEADER + "\n" + "\n".join(lines) + "\n")

        # Summarize
        malformed = sum(1 for meshlet in meshlets if not meshlet.complete)
        size = sum((folder / name).stat().st_size for name in files)
        print(f"{self.name}: {len(self.beats)} beats, {len(meshlets)} meshlets, {len(self.views)} views, "
              f"{len(self.script)} script words, {len(segments)} segments, {len(primitive_lines)} primitive "
              f"and {len(vertex_lines)} vertex beats expected, {malformed} malformed meshlets, {size // 1024} KiB")
        return meshlets


# Geometry helpers

def default_descriptor(center=(0.0, 0.0, -50.0), radius=2.0):
    return m.pack_descriptor([f32(c) for c in center], f32(radius), [f32(c) for c in center], [0, 0, 0], 127)


def box_planes(half):
    """Six planes bounding the box |x|, |y|, |z + half| <= half."""
    planes = []
    for axis in range(3):
        for sign in (1, -1):
            plane = [0, 0, 0, 0]
            plane[axis] = f32(sign)
            plane[3] = f32(half if axis < 2 else (half * 2 if sign == 1 else 0.0))
            planes.append(plane)
    return planes


def screen_view(control, width=1920, height=1080, planes=None, camera=(0.0, 0.0, 0.0)):
    view = m.ViewState(control=control)
    view.planes = planes if planes is not None else box_planes(1000.0)
    view.camera = [f32(c) for c in camera]
    view.x_min, view.x_max = 0, width * 256 - 1
    view.y_min, view.y_max = 0, height * 256 - 1
    return view


def random_vertex(rng, center, spread, behind_probability=0.0):
    x = pixels(center[0] + rng.uniform(-spread, spread))
    y = pixels(center[1] + rng.uniform(-spread, spread))
    x = max(-(2**21), min(2**21 - 1, x))
    y = max(-(2**21), min(2**21 - 1, y))
    behind = int(rng.random() < behind_probability)
    return m.pack_vertex(x, y, rng.getrandbits(16), behind, rng.getrandbits(3))


def small_meshlet_body(number):
    """Four vertices and two front-facing triangles, marked with the meshlet number."""
    vertices = [m.pack_vertex(pixels(10 + 3 * k), pixels(20 + 7 * (k % 2)), number * 4 + k) for k in range(4)]
    triangles = [m.pack_triangle(0, 2, 1, flags=number & 0x7F), m.pack_triangle(1, 2, 3, flags=0x40)]
    return vertices, triangles


def grid_meshlet(rng, origin, spacing, back_rows=0, extra=26, degenerate=2):
    """An 8 x 8 vertex patch with 98 grid triangles and extra ones, 64 vertices in all."""
    vertices = []
    for r in range(8):
        for c in range(8):
            x = origin[0] + spacing * (c + rng.uniform(-0.25, 0.25))
            y = origin[1] + spacing * (r + rng.uniform(-0.25, 0.25))
            vertices.append(m.pack_vertex(pixels(x), pixels(y), rng.getrandbits(16), 0, rng.getrandbits(3)))
    triangles = []
    for r in range(7):
        for c in range(7):
            a = 8 * r + c
            b, lower, d = a + 1, a + 8, a + 9
            pair = [(a, b, lower), (b, d, lower)]
            if r >= 7 - back_rows:
                pair = [(a, lower, b), (b, lower, d)]
            for i0, i1, i2 in pair:
                triangles.append(m.pack_triangle(i0, i1, i2, flags=rng.getrandbits(7)))
    for n in range(extra):
        r, c = rng.randrange(7), rng.randrange(7)
        a = 8 * r + c
        if n < degenerate:
            triangles.append(m.pack_triangle(a, a, a + 1, flags=rng.getrandbits(7)))
        else:
            triangles.append(m.pack_triangle(a, a + 1, a + 9, flags=rng.getrandbits(7)))
    return vertices, triangles


def random_meshlet(rng, big=False):
    """Random sizes, partly filled beats, random indices and positions."""
    vertex_beats = 16 if big else rng.choice([1, 1, 2, 3, 4, 6, 8, 12, 16, rng.randint(1, 16)])
    triangle_beats = 16 if big else rng.choice([1, 1, 2, 4, 8, 12, 16, rng.randint(1, 16)])
    count = 4 * vertex_beats
    center = (rng.uniform(-150, 2050), rng.uniform(-150, 1200))
    spread = rng.choice([0.4, 1.5, 6, 30, 200])
    vertices = [random_vertex(rng, center, spread, 0.03) for _ in range(count)]
    valid_probability = rng.choice([1.0, 0.9, 0.6, 0.3])
    triangles = []
    for _ in range(8 * triangle_beats):
        indices = [rng.randrange(count) if rng.random() > 0.02 else rng.randrange(count, 256) for _ in range(3)]
        valid = int(rng.random() < valid_probability)
        triangles.append(m.pack_triangle(*indices, valid=valid, flags=rng.getrandbits(7)))
    descriptor = random_descriptor(rng)
    return descriptor, vertices, triangles


def random_descriptor(rng):
    center = [rng.uniform(-160, 160), rng.uniform(-160, 160), rng.uniform(-320, 20)]
    radius = rng.uniform(0, 30)
    apex = [c + rng.uniform(-5, 5) for c in center]
    axis = [rng.randint(-128, 127) for _ in range(3)]
    cutoff = rng.randint(-40, 127)
    return m.pack_descriptor([f32(c) for c in center], f32(radius), [f32(c) for c in apex], axis, cutoff)


def random_view(rng):
    control = rng.getrandbits(8)
    if control & m.CULL_BACK and rng.random() < 0.7:
        control &= ~m.CULL_FRONT
    half = rng.uniform(80, 200)
    view = screen_view(control, planes=box_planes(half),
                       camera=(rng.uniform(-50, 50), rng.uniform(-50, 50), rng.uniform(-50, 50)))
    if rng.random() < 0.5:
        view.x_min = pixels(rng.uniform(-100, 400))
        view.x_max = pixels(rng.uniform(1000, 2100))
        view.y_min = pixels(rng.uniform(-100, 300))
        view.y_max = pixels(rng.uniform(600, 1300))
    return view


# Floating-point case search

def round_ties_away(value):
    quotient, remainder = divmod(value.numerator, value.denominator)
    return quotient + (2 * remainder >= value.denominator)


def round_toward_zero(value):
    return value.numerator // value.denominator


def rounding_variant(name):
    if name == "exact":
        return lambda value: value
    to_integer = {"away": round_ties_away, "zero": round_toward_zero}[name]
    return lambda value: m.fl(value, to_integer)


def cone_variant(apex, camera, axis, cutoff, variant):
    """Outcome of the cone test with one deliberate departure from the specification."""
    if variant == "double":
        p = [m.fp32_value(b) for b in apex]
        c = [m.fp32_value(b) for b in camera]
        if any(x is None for x in p + c):
            return False
        v = [float(p[i]) - float(c[i]) for i in range(3)]
        d = sum(axis[i] / 128 * v[i] for i in range(3))
        s = sum(x * x for x in v)
        if math.isinf(s) or s == 0:
            return False
        return d >= cutoff / 128 * math.sqrt(s)
    if variant == "strict":
        return strict_cone(apex, camera, axis, cutoff)
    if variant == "no zero rule":
        return zero_rule_cone(apex, camera, axis, cutoff)
    stage, name = variant.split()
    rounding = rounding_variant(name)
    p = [m.fp32_value(b) for b in apex]
    c = [m.fp32_value(b) for b in camera]
    if any(x is None for x in p + c):
        return False
    v = [(rounding if stage == "v" else m.fl)(p[i] - c[i]) for i in range(3)]
    if any(x is None for x in v):
        return False
    a = [F(q, 128) for q in axis]
    d = (rounding if stage == "d" else m.fl)(sum(a[i] * v[i] for i in range(3)))
    s = (rounding if stage == "s" else m.fl)(sum(x * x for x in v))
    if d is None or s is None or s == 0:
        return False
    k = F(cutoff, 128)
    if k >= 0:
        return d >= 0 and d * d >= k * k * s
    return d >= 0 or d * d <= k * k * s


def cone_terms(apex, camera, axis):
    p = [m.fp32_value(b) for b in apex]
    c = [m.fp32_value(b) for b in camera]
    v = [m.fl(p[i] - c[i]) for i in range(3)]
    d = m.fl(sum(F(axis[i], 128) * v[i] for i in range(3)))
    s = m.fl(sum(x * x for x in v))
    return d, s


def strict_cone(apex, camera, axis, cutoff):
    if not m.cone_rejects(apex, camera, axis, cutoff):
        return False
    d, s = cone_terms(apex, camera, axis)
    k = F(cutoff, 128)
    return not (d * d == k * k * s and (d >= 0) == (k >= 0))


def zero_rule_cone(apex, camera, axis, cutoff):
    p = [m.fp32_value(b) for b in apex]
    c = [m.fp32_value(b) for b in camera]
    if any(x is None for x in p + c):
        return False
    d, s = cone_terms(apex, camera, axis)
    if d is None or s is None:
        return False
    if s == 0:
        return d >= 0 if cutoff >= 0 else True
    return m.cone_rejects(apex, camera, axis, cutoff)


CONE_VARIANTS = ["v away", "v zero", "v exact", "d away", "d zero", "d exact", "s away", "s zero", "s exact",
                 "strict", "no zero rule", "double"]


def plane_variant(plane, sphere, variant):
    if variant == "no flush":
        values = []
        for bits in list(plane) + list(sphere):
            exponent = (bits >> 23) & 0xFF
            if exponent == 0xFF:
                return False
            if exponent == 0:
                value = F(bits & 0x7FFFFF) * F(2) ** -149
                values.append(-value if bits >> 31 else value)
            else:
                values.append(m.fp32_value(bits))
        a, b, c, d, cx, cy, cz, r = values
        return a * cx + b * cy + c * cz + d + r < 0
    values = [m.fp32_value(bits) for bits in list(plane) + list(sphere)]
    if any(x is None for x in values):
        return False
    a, b, c, d, cx, cy, cz, r = values
    if variant == "at zero":
        return a * cx + b * cy + c * cz + d + r <= 0
    if variant == "double":
        total = float(a) * float(cx) + float(b) * float(cy) + float(c) * float(cz) + float(d) + float(r)
        return total < 0
    terms = [m.fl(a * cx), m.fl(b * cy), m.fl(c * cz), d, r]
    if any(t is None for t in terms):
        return False
    total = F(0)
    for term in terms:
        total = m.fl(total + term)
        if total is None:
            return False
    return total < 0


PLANE_VARIANTS = ["no flush", "at zero", "double", "single"]


def random_significand(rng):
    """A significand in [1, 2) biased toward short and near-tie bit patterns."""
    pattern = rng.choice(["short", "full", "ones", "tail"])
    if pattern == "short":
        bits = rng.getrandbits(rng.randint(0, 6)) << (23 - 6)
    elif pattern == "full":
        bits = rng.getrandbits(23)
    elif pattern == "ones":
        bits = (1 << 23) - 1 - rng.getrandbits(3)
    else:
        bits = rng.getrandbits(4) << 19 | rng.randint(0, 3)
    return F((1 << 23) | bits, 1 << 23)


def random_fp(rng, low, high):
    value = random_significand(rng) * F(2) ** rng.randint(low, high)
    return -value if rng.random() < 0.5 else value


def cone_candidate(rng):
    """Apex, camera, axis and cutoff near a decision boundary."""
    family = rng.choice(["tie d", "tie s", "tie v", "tie v", "same", "near"])
    scale = F(2) ** rng.randint(-40, 40)
    cutoff = rng.randint(64, 127) * rng.choice([1, 1, -1])
    camera_values = [F(0)] * 3
    if family == "tie d":
        k = abs(cutoff)
        v = [F(1), F(3, 2) * F(2) ** -12, F(2) ** rng.randint(-20, -16) * random_significand(rng)]
        axis = [k if cutoff > 0 else -k, 0, rng.choice([1, -1, 3])]
    elif family == "tie s":
        v = [F(1), F(2) ** -12 * rng.choice([1, F(3, 2), F(5, 4)]), F(0)]
        axis = [abs(cutoff) * (1 if cutoff > 0 else -1), rng.randint(-2, 2), 0]
    elif family == "tie v":
        # A 3-4-5 triangle whose long side comes from a subtraction that ties
        odd = rng.choice([1, 3, 5, 7])
        rounded = m.round_significand(F(2**24 + odd))
        if rng.random() < 0.5:
            axis, cutoff = [120, 0, 0], 96
        else:
            axis, cutoff = [0, 120, 0], 72
        camera_values = [F(-rng.choice([1, -1, 3, -3])), F(0), F(0)]
        v = [F(2**24 + odd), rounded * F(3, 4) + rng.choice([0, 0, 1, -1]), F(0)]
        scale = F(2) ** rng.randint(-20, 20)
    elif family == "same":
        v = [F(0)] * 3
        camera_values = [random_fp(rng, -20, 20) for _ in range(3)]
        axis = [rng.randint(-128, 127) for _ in range(3)]
        cutoff = rng.randint(-128, 0)
    else:
        v = [random_fp(rng, -2, 2) for _ in range(3)]
        axis = [rng.randint(-128, 127) for _ in range(3)]
        d, s = cone_terms([exact(x) for x in v], [0, 0, 0], axis)
        if d is not None and s:
            cutoff = max(-128, min(127, round(F(d) / F(math.sqrt(float(s))) * 128)))
    apex_values = [(v[i] + camera_values[i]) * scale for i in range(3)]
    camera_values = [x * scale for x in camera_values]
    try:
        apex = [exact(x) for x in apex_values]
        camera = [exact(x) for x in camera_values]
    except ValueError:
        return None
    return apex, camera, axis, cutoff


def plane_candidate(rng):
    family = rng.choice(["cancel", "cancel", "denormal", "wide"])
    if family == "cancel":
        a = random_fp(rng, -60, 60)
        cx = random_fp(rng, -60, 60)
        b = -a
        cy = m.round_significand(cx + rng.choice([0, 1, -1]) * abs(cx) * F(2) ** -23)
        c = random_fp(rng, -80, -40)
        cz = random_fp(rng, -80, -40)
        d = random_fp(rng, -126, -100) if rng.random() < 0.5 else F(0)
        r = abs(random_fp(rng, -126, -100)) if rng.random() < 0.5 else F(0)
        pairs = [(a, cx), (b, cy), (c, cz)]
        rng.shuffle(pairs)
        values = [pairs[0][0], pairs[1][0], pairs[2][0], d, pairs[0][1], pairs[1][1], pairs[2][1], r]
    elif family == "denormal":
        values = [random_fp(rng, -70, -60), F(0), F(0), F(0), random_fp(rng, -70, -60), F(0), F(0), F(0)]
        bits = [exact(x) for x in values]
        slot = rng.choice([3, 7, 0, 4])
        bits[slot] = rng.getrandbits(23) | (rng.getrandbits(1) << 31)
        return bits[:4], bits[4:]
    else:
        values = [random_fp(rng, 60, 127), random_fp(rng, 60, 127), random_fp(rng, -20, 20), random_fp(rng, -30, 30),
                  random_fp(rng, 60, 127), random_fp(rng, 60, 127), random_fp(rng, -20, 20), abs(random_fp(rng, -30, 30))]
    try:
        bits = [exact(x) for x in values]
    except ValueError:
        return None
    return bits[:4], bits[4:]


def search_cases(rng, candidate, correct, variant, variants, per_variant, tries):
    """Collect cases whose correct outcome differs from each variant's, with both outcomes where possible."""
    found = {name: [] for name in variants}
    outcomes = {name: set() for name in variants}
    for _ in range(tries):
        case = candidate(rng)
        if case is None:
            continue
        want = correct(*case)
        for name in variants:
            if len(found[name]) >= per_variant:
                continue
            if len(found[name]) >= per_variant // 2 and want in outcomes[name] and len(outcomes[name]) == 1 \
                    and rng.random() < 0.5:
                continue
            if variant(*case, name) != want:
                if want in outcomes[name] and len(found[name]) >= per_variant // 2:
                    continue
                found[name].append(case)
                outcomes[name].add(want)
        if all(len(cases) >= per_variant for cases in found.values()):
            break
    return found


# Runs

def workload_descriptor(rng, view):
    """A bounding sphere and cone that pass both cluster tests of the view."""
    while True:
        center = [rng.uniform(-300, 300), rng.uniform(-300, 300), rng.uniform(-900, -100)]
        apex = [c + rng.uniform(-3, 3) for c in center]
        axis = [rng.randint(-40, 40), rng.randint(-40, 40), rng.randint(30, 127)]
        descriptor = m.pack_descriptor([f32(c) for c in center], f32(rng.uniform(1, 20)), [f32(c) for c in apex],
                                       axis, rng.randint(60, 127))
        if not m.cluster_rejects(descriptor, view):
            return descriptor


def full_meshlet(rng):
    """An on-screen 8 x 8 patch whose 124 front-facing triangles pass every triangle test and use all 64 vertices."""
    spacing = rng.uniform(3, 12)
    origin = (rng.uniform(0, 1918 - 8 * spacing), rng.uniform(0, 1078 - 8 * spacing))
    return grid_meshlet(rng, origin, spacing, back_rows=0, extra=26, degenerate=0)


def few_survivor_meshlet(rng, survivors):
    """64 vertices and 124 triangles of which only the given number pass the triangle tests.

    Vertices 0 to 15 form an on-screen 4 x 4 patch, 16 to 39 a cluster that covers no pixel center,
    and 40 to 63 lie off screen. The survivors are front-facing triangles of the patch, and every other
    triangle falls to one test: back-facing or zero-area in the patch, small in the cluster, off screen past the edges.
    """
    spacing = rng.uniform(4, 12)
    origin = (rng.uniform(20, 1880), rng.uniform(20, 1020))
    vertices = []
    for r in range(4):
        for c in range(4):
            x = origin[0] + spacing * (c + rng.uniform(-0.2, 0.2))
            y = origin[1] + spacing * (r + rng.uniform(-0.2, 0.2))
            vertices.append(m.pack_vertex(pixels(x), pixels(y), rng.getrandbits(16), 0, rng.getrandbits(3)))
    cell = (rng.randrange(1900), rng.randrange(1060))
    for _ in range(24):
        x = cell[0] + rng.uniform(0.6, 0.9)
        y = cell[1] + rng.uniform(0.6, 0.9)
        vertices.append(m.pack_vertex(pixels(x), pixels(y), rng.getrandbits(16), 0, rng.getrandbits(3)))
    side = rng.choice([-1, 1])
    for _ in range(24):
        x = (-60 if side < 0 else 1980) + side * rng.uniform(0, 40)
        y = rng.uniform(-40, 1120)
        vertices.append(m.pack_vertex(pixels(x), pixels(y), rng.getrandbits(16), 0, rng.getrandbits(3)))
    positions = [m.vertex_fields(vertex) for vertex in vertices]

    def front(a, b, c):
        """The triangle on a, b, c wound front-facing, or None when its area is zero."""
        x = [positions[i]["x"] for i in (a, b, c)]
        y = [positions[i]["y"] for i in (a, b, c)]
        area = (x[1] - x[0]) * (y[2] - y[0]) - (y[1] - y[0]) * (x[2] - x[0])
        if area == 0:
            return None
        return (a, b, c) if area > 0 else (a, c, b)

    def random_front(low, high):
        while True:
            corners = front(*rng.sample(range(low, high), 3))
            if corners:
                return corners

    # Survivors and back faces from the patch, then zero areas, small ones and off-screen ones
    triangles = []
    for _ in range(survivors):
        triangles.append(m.pack_triangle(*random_front(0, 16), flags=rng.getrandbits(7)))
    culled = []
    for n in range(124 - survivors):
        kind = n % 4
        if kind == 0:
            a, b, c = random_front(0, 16)
            culled.append(m.pack_triangle(a, c, b, flags=rng.getrandbits(7)))
        elif kind == 1:
            a, b = rng.sample(range(16), 2)
            culled.append(m.pack_triangle(a, a, b, flags=rng.getrandbits(7)))
        elif kind == 2:
            culled.append(m.pack_triangle(*random_front(16, 40), flags=rng.getrandbits(7)))
        else:
            culled.append(m.pack_triangle(*random_front(40, 64), flags=rng.getrandbits(7)))
    rng.shuffle(culled)

    # Scatter the survivors among the culled triangles
    for triangle in triangles:
        culled.insert(rng.randint(0, len(culled)), triangle)
    return vertices, culled, triangles


def run_workload():
    run = Run("workload", 101)
    rng = run.random
    run.workload = True
    control = m.PLANE_ENABLE | m.CONE_ENABLE | m.CULL_BACK | m.FRONT_CCW | m.ZERO_AREA_ENABLE | m.SMALL_ENABLE | m.EDGE_ENABLE
    view = screen_view(control, planes=box_planes(1000.0), camera=(0.0, 0.0, 0.0))
    run.ready()
    run.switch(view)

    # Runs of full meshlets, and stretches where they alternate with few-survivor ones
    # The bench measures the rate from the middle of the run, so its second half holds a run and a stretch.
    plan = []
    for alternate, count in ((False, 40), (True, 40), (False, 20), (True, 60)):
        plan += ["few" if alternate and number % 2 == 1 else "full" for number in range(count)]

    # Build each meshlet and check its survivors and live vertices with the model
    for kind in plan:
        while True:
            if kind == "full":
                vertices, triangles = full_meshlet(rng)
                planned = triangles
            else:
                vertices, triangles, planned = few_survivor_meshlet(rng, rng.randint(2, 8))
            trial = m.Meshlet(0, 0, workload_descriptor(rng, view), complete=True)
            trial.vertex_beats = [sum(vertices[4 * w + k] << (64 * k) for k in range(4)) for w in range(16)]
            trial.triangle_beats = [sum(t << (32 * j) for j, t in enumerate((triangles + [0] * 4)[8 * b:8 * b + 8]))
                                    for b in range(16)]
            kept = m.survivors(trial, view)
            live = len(m.meshlet_output(trial, view)[1])
            if kept == [t for t in triangles if t in planned] and (kind == "few" or live == 64):
                break
        run.meshlet(trial.descriptor, vertices, triangles)
    run.send()
    run.end()
    meshlets = run.write_files()

    # Check the whole run as the bench will see it
    kept = [len(m.survivors(x, view)) for x in meshlets]
    live = [len(m.meshlet_output(x, view)[1]) for x in meshlets]
    assert len(meshlets) == len(plan) >= 120
    assert all(x.complete and not m.cluster_rejects(x.descriptor, view) for x in meshlets)
    assert all(x.vertex_count == 64 and len(x.triangles()) == 128 for x in meshlets)
    for kind, count, vertices in zip(plan, kept, live):
        assert (count == 124 and vertices == 64) if kind == "full" else 2 <= count <= 8
    few = [count for kind, count in zip(plan, kept) if kind == "few"]
    print(f"  {plan.count('full')} full meshlets of 124 survivors and 64 live vertices, "
          f"{len(few)} with {min(few)} to {max(few)} survivors, measured from meshlet {len(plan) // 2}")


def run_random(name, seed, prim, vtx, probability, holds=False):
    run = Run(name, seed)
    rng = run.random
    run.ready(prim, vtx, probability, gaps=40)
    run.switch(random_view(rng))
    for chunk in range(6):
        first = len(run.beats)
        starts = []
        for number in range(12 if holds else 14):
            starts.append(len(run.beats))
            run.meshlet(*random_meshlet(rng, big=number == 5))
        run.send()

        # Commit a new view in mid-traffic
        run.wait_sent(starts[rng.randint(1, 6)] + 1)
        run.program(random_view(rng))
        run.commit()
        run.poll()
        if holds and chunk % 2 == 1:
            run.ready(LOW, vtx, probability, gaps=0)
            run.wait_clk(rng.randint(100, 300))
            run.ready(prim, LOW, probability, gaps=0)
            run.wait_clk(rng.randint(100, 300))
            run.ready(prim, vtx, probability, gaps=40)

        # Commit while both outputs are held, so the request may wait for meshlets in flight
        if holds and chunk % 2 == 0:
            run.program(random_view(rng))
            run.ready(LOW, LOW, probability, gaps=0)
            run.commit()
            run.wait_clk(rng.randint(150, 400))
            run.ready(prim, vtx, probability, gaps=40)
            run.poll()
        run.wait_sent(first + (len(run.beats) - first) // 2)
    run.end()
    run.write_files()


def fp_view(planes=None, camera=None, control=m.PLANE_ENABLE | m.CONE_ENABLE):
    """A view whose unset planes reject every sphere and whose unset camera makes every default cone reject,
    so that a test left disabled shows if it acts."""
    view = m.ViewState(control=control)
    view.planes = planes if planes is not None else [[0, 0, 0, exact(-1)] for _ in range(6)]
    view.camera = list(camera) if camera is not None else [exact(1), 0, 0]
    return view


def neutral_planes(first):
    return [first] + [[0, 0, 0, exact(1)] for _ in range(5)]


def fp_descriptor(sphere=(0, 0, 0, 0), apex=(0, 0, 0), axis=(0, 0, 0), cutoff=-128):
    """sphere holds the center x, y, z and the radius."""
    return m.pack_descriptor(list(sphere[:3]), sphere[3], list(apex), list(axis), cutoff)


def run_fp_corners():
    run = Run("fp_corners", 105)
    rng = run.random
    groups = []
    two = lambda e: exact(F(2) ** e)  # noqa: E731
    negative = lambda bits: bits ^ 0x80000000  # noqa: E731

    # Plane sums: cancellation, exact zero, zero and denormal operands, wide products
    cancel = [two(60), negative(two(60)), two(-75), 0]
    groups.append((fp_view(neutral_planes(cancel), control=m.PLANE_ENABLE), [
        fp_descriptor([two(40), two(40), negative(two(-75)), 0]),
        fp_descriptor([two(40), two(40), two(-75), 0]),
        fp_descriptor([two(40), two(40), 0, 0]),
        fp_descriptor([two(40), two(40), negative(two(-75)), two(-126)]),
        fp_descriptor([NEGATIVE_ZERO, NEGATIVE_ZERO, two(-75), NEGATIVE_ZERO]),
    ]))
    huge = exact(F(2) ** 127 * F(3, 2))
    groups.append((fp_view(neutral_planes([huge, negative(huge), 0, negative(two(-126))]), control=m.PLANE_ENABLE), [
        fp_descriptor([huge, huge, 0, 0]),
        fp_descriptor([huge, huge, 0, two(-126)]),
        fp_descriptor([huge, huge, 0, exact(F(2) ** -126 * F(3, 2))]),
        fp_descriptor([huge, exact(F(2) ** 127 * (F(3, 2) - F(2) ** -23)), 0, 0]),
    ]))
    groups.append((fp_view(neutral_planes([exact(3), 0, 0, exact(-6)]), control=m.PLANE_ENABLE), [
        fp_descriptor([exact(2), 0, 0, 0]),
        fp_descriptor([exact(2), 0, 0, NEGATIVE_ZERO]),
        fp_descriptor([exact(F(2) - F(2) ** -22), 0, 0, 0]),
        fp_descriptor([exact(F(2) - F(2) ** -22), 0, 0, exact(F(3) * F(2) ** -22)]),
    ]))
    groups.append((fp_view(neutral_planes([exact(1), exact(1), exact(1), 0]), control=m.PLANE_ENABLE), [
        fp_descriptor([exact(1), exact(2), exact(-4), exact(1)]),
        fp_descriptor([exact(1), exact(2), exact(-4), exact(F(1) - F(2) ** -24)]),
        fp_descriptor([0, 0, 0, 0]),
        fp_descriptor([NEGATIVE_ZERO, 0, NEGATIVE_ZERO, NEGATIVE_ZERO]),
    ]))
    groups.append((fp_view(neutral_planes([two(-70), 0, 0, 0]), control=m.PLANE_ENABLE), [
        fp_descriptor([negative(two(-70)), 0, 0, 0x007FFFFF]),
        fp_descriptor([negative(two(-70)), 0, 0, 0x00000001]),
        fp_descriptor([negative(two(-70)), 0, 0, two(-126)]),
    ]))
    groups.append((fp_view(neutral_planes([0x00400000, 0, 0, exact(-1)]), control=m.PLANE_ENABLE), [
        fp_descriptor([two(127), 0, 0, 0]),
        fp_descriptor([two(127), 0, 0, exact(1)]),
    ]))
    groups.append((fp_view(neutral_planes([0, 0, 0, negative(0x00000010)]), control=m.PLANE_ENABLE), [
        fp_descriptor([0, 0, 0, 0]),
        fp_descriptor([0, 0, 0, negative(two(-126))]),
    ]))
    groups.append((fp_view(neutral_planes([exact(F(3, 2) * F(2) ** 127), 0, 0, exact(-1)]), control=m.PLANE_ENABLE), [
        fp_descriptor([0x00600000, 0, 0, 0]),
        fp_descriptor([two(-126), 0, 0, 0]),
    ]))

    # Special operands in each plane operand
    special_planes = [[POS_INF, 0, 0, 0], [exact(1), NAN, 0, 0], [exact(1), 0, NEG_INF, 0], [exact(1), 0, 0, SIGNALING_NAN],
                      [0, 0, 0, exact(1)], [0, 0, 0, exact(1)]]
    base = fp_descriptor([exact(-10), 0, 0, exact(1)])
    groups.append((fp_view(special_planes, control=m.PLANE_ENABLE), [
        base, fp_descriptor([exact(-10), 0, 0, exact(-5)]), fp_descriptor([exact(-10), exact(3), exact(3), exact(1)])]))
    special_planes = [[NEG_INF, 0, 0, 0], [exact(1), 0, 0, POS_INF], [exact(1), 0, NEGATIVE_NAN, 0], [exact(1), POS_INF, 0, 0],
                      [exact(1), 0, 0, exact(9)], [0, 0, 0, exact(1)]]
    groups.append((fp_view(special_planes, control=m.PLANE_ENABLE), [
        base, fp_descriptor([exact(-10), 0, 0, exact(-0.5)])]))

    # Special operands in each sphere operand
    plain = [[exact(1), 0, 0, 0] for _ in range(6)]
    groups.append((fp_view(plain, control=m.PLANE_ENABLE), [
        base,
        fp_descriptor([POS_INF, 0, 0, exact(1)]), fp_descriptor([NAN, 0, 0, exact(1)]),
        fp_descriptor([exact(-10), NAN, 0, exact(1)]), fp_descriptor([exact(-10), NEG_INF, 0, exact(1)]),
        fp_descriptor([exact(-10), 0, POS_INF, exact(1)]), fp_descriptor([exact(-10), 0, SIGNALING_NAN, exact(1)]),
        fp_descriptor([exact(-10), 0, 0, NEG_INF]), fp_descriptor([exact(-10), 0, 0, NEGATIVE_NAN]),
        fp_descriptor([exact(-10), 0, 0, POS_INF]),
    ]))

    # Plane cases that separate the exact sum from nearby implementations
    found = search_cases(rng, plane_candidate, m.plane_rejects, plane_variant, PLANE_VARIANTS, 4, 6000)
    for name, cases in found.items():
        print(f"  plane cases against '{name}': {len(cases)}")
        for plane, sphere in cases:
            groups.append((fp_view(neutral_planes(plane), control=m.PLANE_ENABLE), [fp_descriptor(sphere)]))

    # Cone: apex at the camera, underflow and overflow of v, d and s, the equality
    origin = [0, 0, 0]
    camera = [exact(3), exact(-7), exact(1e10)]
    tiny = two(-70)
    vhuge = exact(F(3, 2) * F(2) ** 127)
    cone_only = m.CONE_ENABLE
    groups.append((fp_view(camera=origin, control=cone_only), [
        fp_descriptor(apex=origin, axis=(0, 0, 0), cutoff=-128),
        fp_descriptor(apex=origin, axis=(127, 0, 0), cutoff=-128),
        fp_descriptor(apex=origin, axis=(0, 0, 0), cutoff=0),
        fp_descriptor(apex=[NEGATIVE_ZERO, 0, 0x00000005], axis=(0, 0, 0), cutoff=-1),
        fp_descriptor(apex=[tiny, tiny, tiny], axis=(127, 127, 127), cutoff=-128),
        fp_descriptor(apex=[two(-63), 0, 0], axis=(127, 0, 0), cutoff=-128),
        fp_descriptor(apex=[two(-62), 0, 0], axis=(127, 0, 0), cutoff=-128),
        fp_descriptor(apex=[vhuge, 0, 0], axis=(1, 0, 0), cutoff=-128),
        fp_descriptor(apex=[two(64), 0, 0], axis=(1, 0, 0), cutoff=-128),
        fp_descriptor(apex=[exact(F(2 ** 24 - 1) * F(2) ** 40), 0, 0], axis=(-1, 0, 0), cutoff=-128),
        fp_descriptor(apex=[vhuge, vhuge, 0], axis=(127, 127, 0), cutoff=-128),
        fp_descriptor(apex=[0, 0, exact(4)], axis=(0, 0, 64), cutoff=64),
        fp_descriptor(apex=[0, 0, exact(4)], axis=(0, 0, 64), cutoff=65),
        fp_descriptor(apex=[0, 0, exact(4)], axis=(0, 0, -64), cutoff=-64),
        fp_descriptor(apex=[0, 0, exact(4)], axis=(0, 0, -65), cutoff=-64),
        fp_descriptor(apex=[0, 0, exact(4)], axis=(0, 0, 0), cutoff=0),
        fp_descriptor(apex=[0, 0, exact(4)], axis=(0, 0, -1), cutoff=0),
        fp_descriptor(apex=[0, 0, exact(4)], axis=(0, 0, 127), cutoff=127),
        fp_descriptor(apex=[0, 0, exact(4)], axis=(-128, 0, 0), cutoff=-128),
        fp_descriptor(apex=[POS_INF, 0, exact(4)], axis=(0, 0, 127), cutoff=1),
        fp_descriptor(apex=[0, NAN, exact(4)], axis=(0, 0, 127), cutoff=1),
        fp_descriptor(apex=[0, 0, NEG_INF], axis=(0, 0, -127), cutoff=1),
    ]))
    groups.append((fp_view(camera=camera, control=cone_only), [
        fp_descriptor(apex=camera, axis=(0, 0, 0), cutoff=-128),
        fp_descriptor(apex=camera, axis=(-128, 127, 5), cutoff=-128),
        fp_descriptor(apex=[exact(3), exact(-7), exact(1e10 + 2048)], axis=(0, 0, 127), cutoff=126),
        fp_descriptor(apex=[exact(3), exact(-7), exact(1e10 - 2048)], axis=(0, 0, 127), cutoff=126),
    ]))
    for special in (POS_INF, NAN, NEG_INF):
        for k in range(3):
            special_camera = [0, 0, 0]
            special_camera[k] = special
            groups.append((fp_view(camera=special_camera, control=cone_only), [
                fp_descriptor(apex=[exact(1), exact(1), exact(1)], axis=(127, 127, 127), cutoff=-128)]))
    groups.append((fp_view(camera=[negative(vhuge), 0, 0], control=cone_only), [
        fp_descriptor(apex=[vhuge, 0, 0], axis=(127, 0, 0), cutoff=-128),
        fp_descriptor(apex=[negative(vhuge), 0, exact(1)], axis=(0, 0, 127), cutoff=-128),
    ]))

    # Cone ties and roundings, each case separating one departure
    found = search_cases(rng, cone_candidate, m.cone_rejects, cone_variant, CONE_VARIANTS, 4, 6000)
    by_camera = {}
    for name, cases in found.items():
        print(f"  cone cases against '{name}': {len(cases)}")
        for apex, cam, axis, cutoff in cases:
            by_camera.setdefault(tuple(cam), []).append(fp_descriptor(apex=apex, axis=axis, cutoff=cutoff))
    for cam, descriptors in by_camera.items():
        for start in range(0, len(descriptors), 12):
            groups.append((fp_view(camera=list(cam), control=cone_only), descriptors[start:start + 12]))

    # Each addend's bits at many exponents, one unit in the last place from a zero sum
    def neighbours(value):
        ulp = F(2) ** (m.floor_log2(abs(value)) - 23)
        return [value, value + ulp, value - ulp]

    descriptors = []
    for _ in range(12):
        r = abs(random_fp(rng, -124, 125))
        for cx in neighbours(r):
            descriptors.append(fp_descriptor([exact(-cx), 0, 0, exact(r)]))
    groups.append((fp_view(neutral_planes([exact(1), 0, 0, 0]), control=m.PLANE_ENABLE), descriptors))
    for _ in range(8):
        d = random_fp(rng, -124, 125)
        groups.append((fp_view(neutral_planes([exact(1), 0, 0, exact(d)]), control=m.PLANE_ENABLE),
                       [fp_descriptor([exact(-cx), 0, 0, 0]) for cx in neighbours(d)]))

    # Cones on a 3-4-5 triangle with d equal to k sqrt(s) or one step from it, at many scales and cutoffs
    descriptors = []
    for _ in range(30):
        scale = F(2) ** rng.randint(-62, 62)
        cutoff = rng.choice([1, 2, 3, 5, 8, 13, 16, 40, 100]) * rng.choice([1, -1])
        qx = rng.randint(-20, 20)
        total = 5 * cutoff + rng.choice([0, 0, 1, -1])
        if (total - 3 * qx) % 4:
            qx += (total - 3 * qx) % 4
        qy = (total - 3 * qx) // 4
        if not -128 <= qy <= 127:
            continue
        descriptors.append(fp_descriptor(apex=[exact(3 * scale), exact(4 * scale), 0], axis=(qx, qy, 0), cutoff=cutoff))
    groups.append((fp_view(camera=origin, control=cone_only), descriptors))

    # A subtraction that rounds up into the next binade, on a 3-4-5 triangle
    for sign in (1, -1):
        descriptors = []
        for k in (25, 26, 30, 40):
            long_side = sign * F(2) ** k
            apex = [exact(long_side), exact(long_side * F(3, 4)), 0]
            descriptors.append(fp_descriptor(apex=apex, axis=(0, 120 * sign, 0), cutoff=72))
            descriptors.append(fp_descriptor(apex=apex, axis=(120 * sign, 0, 0), cutoff=96))
        groups.append((fp_view(camera=[exact(sign), 0, 0], control=cone_only), descriptors))

    # Both tests in one view
    groups.append((fp_view(neutral_planes([exact(1), 0, 0, 0]), camera=origin), [
        fp_descriptor([exact(-10), 0, 0, exact(1)], apex=[0, 0, exact(4)], axis=(0, 0, -64), cutoff=64),
        fp_descriptor([exact(10), 0, 0, exact(1)], apex=[0, 0, exact(4)], axis=(0, 0, 64), cutoff=64),
        fp_descriptor([exact(10), 0, 0, exact(1)], apex=[0, 0, exact(4)], axis=(0, 0, -64), cutoff=64),
        fp_descriptor([exact(10), 0, 0, exact(1)], apex=origin, axis=(0, 0, -64), cutoff=64),
        fp_descriptor([exact(10), 0, 0, exact(1)], apex=origin, axis=(0, 0, 0), cutoff=-128),
        fp_descriptor([exact(-10), 0, 0, exact(1)], apex=origin, axis=(0, 0, 0), cutoff=-128),
    ]))

    # Send each group under its own view
    run.ready()
    number = 0
    outcomes = [0, 0]
    for view, descriptors in groups:
        run.wait_quiet()
        run.switch(view, bound=True)
        for descriptor in descriptors:
            vertices, triangles = small_meshlet_body(number)
            run.meshlet(descriptor, vertices, triangles)
            outcomes[int(m.cluster_rejects(descriptor, view))] += 1
            number += 1
        run.send()
    run.end()
    run.watchdog_cycles = 600000
    run.write_files()
    print(f"  {number} meshlets, {outcomes[1]} rejected and {outcomes[0]} kept")


def lane_triangles(rng):
    """Hand-made triangles for the lane tests, as lists of three vertices."""
    v = m.pack_vertex
    top = 2**21 - 1
    bottom = -(2**21)
    shapes = [
        [v(0, 0), v(1024, 0), v(0, 1024)],
        [v(0, 0), v(0, 1024), v(1024, 0)],
        [v(0, 0), v(1, 0), v(1, 1)],
        [v(0, 0), v(1, 1), v(1, 0)],
        [v(0, 0), v(512, 512), v(1024, 1024)],
        [v(300, 300), v(300, 300), v(300, 300)],
        [v(300, 300), v(300, 300), v(900, 100)],
        [v(bottom, bottom), v(top, bottom), v(bottom, top)],
        [v(bottom, bottom), v(bottom, top), v(top, bottom)],
        [v(top, top), v(bottom, top), v(top, bottom)],
        [v(bottom, 0), v(top, 0), v(0, 1)],
        [v(bottom, bottom), v(top, top), v(bottom + 1, bottom)],
        [v(bottom, bottom), v(top, top), v(top, top - 1)],
        [v(top, bottom), v(bottom, top), v(top, top)],
    ]

    # Behind the eye on each vertex of shapes that every test would cull
    for shape in ([v(-5000, -5000), v(-5000, -5000), v(-5000, -5000)], [v(0, 0), v(0, 1024), v(1024, 0)],
                  [v(129, 129), v(130, 130), v(140, 129)]):
        for k in range(3):
            behind = list(shape)
            fields = m.vertex_fields(behind[k])
            behind[k] = v(fields["x"], fields["y"], 77, 1, 5)
            shapes.append(behind)

    # Screen edges on and beside each limit of the edge views
    for x_low, x_high, y_low, y_high in ((-1000, 5000, -2000, 3000), (0, 0, 0, 0), (bottom, top, bottom, top)):
        for delta in (0, -1, 1):
            shapes.append([v(x_low + delta - 300, 0), v(x_low + delta, 40), v(x_low + delta - 100, 90)])
            shapes.append([v(x_high + delta + 300, 0), v(x_high + delta, 40), v(x_high + delta + 100, 90)])
            shapes.append([v(0, y_low + delta - 300), v(90, y_low + delta - 100), v(40, y_low + delta)])
            shapes.append([v(0, y_high + delta + 300), v(90, y_high + delta + 100), v(40, y_high + delta)])

    # Small primitives around pixel centers, in both signs
    for n in (0, 3, -1, -4, 8191, -8192):
        center = 256 * n + 128
        for low, high in ((center, center), (center + 1, center + 255), (center - 255, center - 1), (center - 1, center + 1),
                          (center + 1, center + 254), (center, center + 255), (center - 255, center)):
            low = max(bottom, min(top, low))
            high = max(bottom, min(top, high))
            shapes.append([v(low, 0), v(high, 300), v(low, 600)])
            shapes.append([v(0, low), v(600, high), v(300, low)])
            shapes.append([v(low, low), v(high, low), v(low, high)])

    # Random shapes of every size
    for _ in range(120):
        spread = rng.choice([100, 600, 5000, 2**20])
        cx, cy = rng.randint(-2**20, 2**20), rng.randint(-2**20, 2**20)
        shapes.append([v(max(bottom, min(top, cx + rng.randint(-spread, spread))),
                         max(bottom, min(top, cy + rng.randint(-spread, spread))),
                         rng.getrandbits(16), int(rng.random() < 0.05), rng.getrandbits(3)) for _ in range(3)])
    return shapes


def lane_views():
    views = []
    for control in (m.CULL_BACK | m.FRONT_CCW | m.ZERO_AREA_ENABLE, m.CULL_FRONT | m.FRONT_CCW, m.CULL_BACK,
                    m.CULL_FRONT, m.CULL_BACK | m.CULL_FRONT, m.CULL_BACK | m.CULL_FRONT | m.ZERO_AREA_ENABLE,
                    m.ZERO_AREA_ENABLE | m.FRONT_CCW, m.SMALL_ENABLE):
        views.append(m.ViewState(control=control))
    for x_low, x_high, y_low, y_high in ((-1000, 5000, -2000, 3000), (0, 0, 0, 0), (-(2**21), 2**21 - 1, -(2**21), 2**21 - 1)):
        view = m.ViewState(control=m.EDGE_ENABLE, x_min=x_low, x_max=x_high, y_min=y_low, y_max=y_high)
        views.append(view)
    everything = m.ViewState(control=0xFC & ~m.CULL_FRONT, x_min=-1000, x_max=5000, y_min=-2000, y_max=3000)
    views.append(everything)
    return views


def run_lane_corners():
    run = Run("lane_corners", 106)
    rng = run.random
    shapes = lane_triangles(rng)

    # Pack the shapes 21 to a meshlet, with shared and unused vertices
    bodies = []
    for start in range(0, len(shapes), 21):
        group = shapes[start:start + 21]
        vertices = [vertex for shape in group for vertex in shape]
        triangles = [m.pack_triangle(3 * t, 3 * t + 1, 3 * t + 2, flags=rng.getrandbits(7)) for t in range(len(group))]
        triangles += [m.pack_triangle(3 * t + 2, 3 * t + 1, 3 * t, flags=rng.getrandbits(7)) for t in range(len(group))]
        bodies.append((vertices, triangles))

    run.ready(RANDOM, RANDOM, 200)
    for view in lane_views():
        run.wait_quiet()
        run.switch(view, bound=True)
        for vertices, triangles in bodies:
            run.meshlet(default_descriptor(), vertices, triangles)
        run.send()
    run.end()
    run.write_files()
    print(f"  {len(shapes)} triangle shapes in {len(bodies)} meshlets, each sent under {len(lane_views())} views")


def run_malformed():
    run = Run("malformed", 107)
    rng = run.random
    culling = m.ViewState(control=m.CULL_BACK | m.FRONT_CCW | m.ZERO_AREA_ENABLE)
    run.ready()
    run.switch(culling)

    def good(number, vertex_beats=2, triangles=None):
        vertices = [m.pack_vertex(pixels(5 * k), pixels(3 * (k % 5)), number, 0, k & 7) for k in range(4 * vertex_beats)]
        if triangles is None:
            triangles = [m.pack_triangle(0, 1, 4 * vertex_beats - 1, flags=number & 0x7F),
                         m.pack_triangle(1, 2, 4 * vertex_beats - 2, flags=3)]
        run.meshlet(default_descriptor(), vertices, triangles)

    def beats_of(number, vertex_beats, triangle_beats):
        vertices = [m.pack_vertex(pixels(k), pixels(k * 2 % 7), number) for k in range(4 * vertex_beats)]
        return vertices, [m.pack_triangle(0, 1, 2)] * (8 * triangle_beats)

    # Smallest and largest meshlets
    run.meshlet(default_descriptor(), [m.pack_vertex(0, 0, 1), m.pack_vertex(1024, 0, 2), m.pack_vertex(0, 1024, 3), 0],
                [m.pack_triangle(0, 1, 2, flags=0x55)])
    grid_vertices, _ = grid_meshlet(rng, (100, 100), 8)
    full = [m.pack_triangle(a, b, c) for a, b, c in [(rng.randrange(64), rng.randrange(64), rng.randrange(64)) for _ in range(128)]]
    run.ready()
    largest = m.ViewState(control=0)
    run.meshlet(default_descriptor(), grid_vertices, full)
    run.send()
    run.wait_quiet()
    run.switch(largest)
    run.meshlet(default_descriptor(), grid_vertices, full)
    run.meshlet(default_descriptor(), [m.pack_vertex(0, 0, 1), m.pack_vertex(1024, 0, 2), m.pack_vertex(0, 1024, 3), 0],
                [m.pack_triangle(0, 1, 2, flags=0x55)])
    run.send()
    run.wait_quiet()
    run.switch(culling)

    # Partly filled beats with padding anywhere
    for _ in range(6):
        vertices = [random_vertex(rng, (100, 100), 40) for _ in range(4 * rng.randint(1, 16))]
        triangles = []
        for _ in range(8 * rng.randint(1, 16)):
            indices = [rng.randrange(len(vertices)) for _ in range(3)]
            triangles.append(m.pack_triangle(*indices, valid=int(rng.random() < 0.4), flags=rng.getrandbits(7)))
        run.meshlet(default_descriptor(), vertices, triangles)

    # One valid triangle at each place of the last beat, alone or after a full beat
    corner = [m.pack_vertex(0, 0, 9), m.pack_vertex(1024, 0, 10), m.pack_vertex(0, 1024, 11), m.pack_vertex(1024, 1024, 12)]
    front = m.pack_triangle(0, 1, 2, flags=0x21)
    for place in range(8):
        last_beat = [m.pack_triangle(3, 2, 1, valid=0)] * 8
        last_beat[place] = m.pack_triangle(1, 3, 2, flags=place)
        run.meshlet(default_descriptor(), corner, last_beat)
        run.meshlet(default_descriptor(), corner, [front] * 8 + last_beat)
        if place >= 2:
            last_beat[place - 2] = m.pack_triangle(0, 1, 3, flags=0x40 | place)
            run.meshlet(default_descriptor(), corner, last_beat)

    # Each malformed case, then stray beats, then a good meshlet
    good(100)
    run.raw(m.KIND_DESCRIPTOR)
    run.raw(m.KIND_VERTEX, 0xAAAA)
    run.raw(m.KIND_RESERVED, 0x1234)
    run.raw(m.KIND_VERTEX, 0xBBBB)
    run.raw(m.KIND_TRIANGLE, 0x01020100, last=1)
    run.raw(m.KIND_RESERVED, 0x5678, last=1)
    good(101)
    run.raw(m.KIND_DESCRIPTOR)
    run.raw(m.KIND_VERTEX, 0x1111)
    good(102)
    run.raw(m.KIND_DESCRIPTOR)
    run.raw(m.KIND_VERTEX, 0x2222)
    run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 1, 2))
    good(103)
    vertices, triangles = beats_of(104, 1, 1)
    run.raw(m.KIND_DESCRIPTOR)
    run.raw(m.KIND_VERTEX, sum(vertices[k] << (64 * k) for k in range(4)))
    run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 1, 2))
    run.raw(m.KIND_VERTEX, sum(vertices[k] << (64 * k) for k in range(4)))
    run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 1, 2), last=1)
    good(105)
    run.raw(m.KIND_DESCRIPTOR)
    for _ in range(17):
        run.raw(m.KIND_VERTEX, 0x3333)
    run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 1, 2), last=1)
    good(106)
    run.raw(m.KIND_DESCRIPTOR)
    run.raw(m.KIND_VERTEX, 0x4444)
    for _ in range(16):
        run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 1, 2, flags=1))
    run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 1, 2), last=1)
    good(107, vertex_beats=16)
    run.raw(m.KIND_DESCRIPTOR, default_descriptor(), last=1)
    run.raw(m.KIND_VERTEX, 0x5555)
    run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 1, 2), last=1)
    good(108)
    run.raw(m.KIND_DESCRIPTOR)
    run.raw(m.KIND_VERTEX, 0x6666, last=1)
    run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 1, 2), last=1)
    good(109)
    run.raw(m.KIND_DESCRIPTOR)
    run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 0, 0))
    run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 1, 2), last=1)
    good(110)
    run.raw(m.KIND_TRIANGLE, m.pack_triangle(0, 1, 2), last=1)
    run.raw(m.KIND_RESERVED, last=1)
    run.raw(m.KIND_VERTEX, 0x7777, last=1)

    # Indices of V and above, dropped one by one
    good(111, vertex_beats=1, triangles=[m.pack_triangle(0, 1, 2), m.pack_triangle(0, 1, 4), m.pack_triangle(3, 2, 1),
                                         m.pack_triangle(255, 0, 1), m.pack_triangle(2, 64, 0), m.pack_triangle(1, 3, 0)])
    good(112, vertex_beats=16, triangles=[m.pack_triangle(0, 64, 63), m.pack_triangle(63, 62, 0), m.pack_triangle(65, 1, 2),
                                          m.pack_triangle(128, 129, 130)])

    # A meshlet whose triangles are all culled between two surviving ones
    good(113)
    run.meshlet(default_descriptor(), [m.pack_vertex(0, 0), m.pack_vertex(0, 1024), m.pack_vertex(1024, 0), 0],
                [m.pack_triangle(0, 1, 2), m.pack_triangle(0, 1, 1), m.pack_triangle(3, 3, 3)])
    good(114)
    run.meshlet(default_descriptor(), [m.pack_vertex(0, 0)] * 4, [m.pack_triangle(0, 1, 2, valid=0)] * 8)
    good(115)
    run.meshlet(default_descriptor(), [m.pack_vertex(0, 0)] * 4, [m.pack_triangle(4, 5, 200)] * 3)
    good(116)
    run.send()

    # Again with back-pressure
    run.wait_quiet()
    run.ready(RANDOM, RANDOM, 100, gaps=60)
    for _ in range(10):
        run.meshlet(*random_meshlet(rng))
        run.raw(m.KIND_VERTEX, rng.getrandbits(256), last=rng.getrandbits(1))
        run.raw(m.KIND_RESERVED, rng.getrandbits(256), last=rng.getrandbits(1))
    good(117)
    run.send()
    run.end()
    run.write_files()


def cull_mode_meshlet(rng):
    """A meshlet with front- and back-facing triangles, so that cull_back and cull_front give different output."""
    origin = (rng.uniform(0, 1800), rng.uniform(0, 1000))
    vertices, triangles = grid_meshlet(rng, origin, rng.uniform(2, 6), back_rows=rng.randint(1, 6),
                                       extra=rng.randint(0, 26))
    keep = rng.randint(4, len(triangles))
    return random_descriptor(rng), vertices, triangles[:keep]


def run_commit():
    run = Run("commit", 108)
    rng = run.random
    back = screen_view(m.CULL_BACK | m.FRONT_CCW)
    front = screen_view(m.CULL_FRONT | m.FRONT_CCW)
    rejecting = screen_view(m.PLANE_ENABLE | m.CULL_BACK | m.FRONT_CCW,
                            planes=[[f32(-1), 0, 0, 0]] + [[0, 0, 0, f32(1)] for _ in range(5)])

    # Commits in mid-traffic with a cull-mode change
    run.ready(RANDOM, RANDOM, 190, gaps=20)
    run.switch(back)
    starts = []
    for _ in range(36):
        starts.append(len(run.beats))
        run.meshlet(*cull_mode_meshlet(rng))
    run.send()
    for target, view in ((3, front), (9, back), (14, front), (20, back), (27, front)):
        run.wait_sent(starts[target] + 2)
        run.program(view)
        run.commit()
        run.poll()
    run.wait_quiet()

    # A write racing the completion, then a read that accepts either outcome
    run.program(back)
    run.commit()
    run.write_either(m.ADDR_X_MAX, 0x12345)
    run.read_either_value(m.ADDR_X_MAX, back.x_max & 0xFFFFFFFF, 0x12345)
    run.poll()
    run.write(m.ADDR_X_MAX, back.x_max)

    # The first meshlet after a commit rejected, then commits with nothing in flight
    run.ready()
    run.wait_quiet()
    run.switch(rejecting, bound=True)
    center_right = m.pack_descriptor([f32(100), 0, 0], f32(1), [0, 0, 0], [0, 0, 0], 127)
    center_left = m.pack_descriptor([f32(-100), 0, 0], f32(1), [0, 0, 0], [0, 0, 0], 127)
    for descriptor in (center_right, center_right, center_left, center_right):
        vertices, triangles = small_meshlet_body(len(run.beats) & 0xFF)
        run.meshlet(descriptor, vertices, triangles)
    run.send()
    run.wait_quiet()
    run.switch(rejecting, bound=True)
    for _ in range(3):
        vertices, triangles = small_meshlet_body(len(run.beats) & 0xFF)
        run.meshlet(center_right, vertices, triangles)
    run.send()
    run.wait_clk(200)
    run.switch(front, bound=True)
    run.switch(back, bound=True)
    for _ in range(3):
        run.meshlet(*cull_mode_meshlet(rng))
    run.send()
    run.wait_quiet()

    # Register access errors and read-back formats
    for address in (0x004, 0x008, 0x00C, 0x07C, 0x090, 0x0FC, 0x104, 0x200, 0x800, 0xFFC):
        run.write(address, 0xFFFFFFFF)
        run.read(address)
    for address in (0x001, 0x002, 0x003, 0x013, 0x071, 0x08E, 0x101, 0x102):
        run.write(address, 0xFFFFFFFF)
        run.read(address)

    # Refused accesses changed nothing
    for address in m.SHADOW_ADDRESSES + [m.ADDR_COMMIT]:
        run.read(address)
    run.write(m.ADDR_CONTROL, 0xFFFFFF00 | back.control)
    run.read(m.ADDR_CONTROL)
    for address, value in ((m.ADDR_X_MIN, 0xFFE00000), (m.ADDR_X_MAX, 0x001FFFFF), (m.ADDR_Y_MIN, 0x00200000),
                           (m.ADDR_Y_MAX, 0xABCDEF12), (m.ADDR_CAMERA + 4, 0xDEADBEEF), (m.ADDR_PLANE + 0x5C, 0x80000001)):
        run.write(address, value)
        run.read(address)
    run.write(m.ADDR_COMMIT, 0xFFFFFFFE)
    run.read(m.ADDR_COMMIT)

    # Refused writes while a commit is held pending by the core reset
    run.core_reset_assert()
    run.program(front)
    run.commit()
    run.write(m.ADDR_CONTROL, 0)
    run.write(m.ADDR_PLANE, 0x3F800000)
    run.write(m.ADDR_Y_MAX, 0)
    run.commit(expect_refusal=True)
    run.read(m.ADDR_COMMIT)
    run.read(m.ADDR_CONTROL)
    run.read(m.ADDR_Y_MAX)
    run.wait_clk(10)
    run.core_reset_release()
    run.poll()
    for _ in range(4):
        run.meshlet(*cull_mode_meshlet(rng))
    run.send()
    run.wait_quiet()

    # A commit with no meshlet after it
    run.switch(back, bound=True)
    run.end()
    run.write_files()


def run_apb_reset():
    run = Run("apb_reset", 109)
    rng = run.random
    run.ready(RANDOM, RANDOM, 180, gaps=30)
    views = [screen_view(m.CULL_BACK | m.FRONT_CCW), screen_view(m.CULL_FRONT | m.FRONT_CCW),
             screen_view(m.CULL_BACK | m.ZERO_AREA_ENABLE), screen_view(m.CULL_FRONT | m.CULL_BACK | m.FRONT_CCW)]
    run.switch(views[0])

    def traffic(count):
        for _ in range(count):
            run.meshlet(*cull_mode_meshlet(rng))
        run.send()

    # presetn at each phase of the commit handshake, with traffic running
    for phase, delay in enumerate((300, 2500, 4700, 5300, 7500, 9700, 10300, 12500, 15300, 17500, 20300, 25000, 35000)):
        traffic(3)
        view = views[(phase + 1) % len(views)]
        for address in m.SHADOW_ADDRESSES:
            value = view.registers()[address]
            run.write(address, value)
        held = ("read", m.ADDR_CONTROL) if phase % 2 else ("read", m.ADDR_PLANE + 12)
        run.apb_reset(delay_ps=delay, cycles=8 + phase % 3, held=held, with_commit=True)
        run.poll()
        traffic(2)
        run.wait_clk(rng.randint(20, 200))

    # presetn with no commit pending clears the shadow bank
    run.wait_quiet()
    run.program(views[2])
    run.write(m.ADDR_CONTROL, 0xFF)
    run.apb_reset(delay_ps=1300, cycles=9, held=("read", m.ADDR_CONTROL))
    for address in m.SHADOW_ADDRESSES:
        run.read(address)
    run.commit()
    run.poll()
    traffic(3)
    run.wait_quiet()

    # A write left waiting in the reset completes in the first cycle after it
    run.program(views[1])
    run.apb_reset(delay_ps=2200, cycles=10, held=("write", m.ADDR_CONTROL, views[1].control))
    run.read(m.ADDR_CONTROL)
    run.program(views[1])
    run.commit()
    run.poll()
    traffic(2)
    run.wait_quiet()

    # presetn while a commit is held pending by back-pressure, write data changing throughout
    run.ready(LOW, RANDOM, 180, gaps=0)
    traffic(8)
    run.wait_clk(400)
    run.switch(views[3])
    run.program(views[0])
    run.commit()
    run.wait_clk(60)
    run.read(m.ADDR_COMMIT, check=False)
    run.apb_reset(delay_ps=400, cycles=12, held=("read", m.ADDR_PLANE + 12))
    run.read(m.ADDR_COMMIT, check=False)
    run.wait_clk(100)
    run.ready(RANDOM, RANDOM, 180, gaps=30)
    run.poll()
    traffic(4)
    run.end()
    run.write_files()


def cull_bait():
    """Meshlets that any enabled test would reject or cull, so that a bank of reset values shows."""
    bait = []
    rejected = m.pack_descriptor([f32(1e6), f32(1e6), f32(1e6)], f32(-1e6), [f32(5), f32(5), f32(5)], [127, 127, 127], -128)
    vertices = [m.pack_vertex(0, 0), m.pack_vertex(0, 1024), m.pack_vertex(1024, 0), m.pack_vertex(130, 130),
                m.pack_vertex(131, 131), m.pack_vertex(140, 135), m.pack_vertex(-500000, -500000), m.pack_vertex(-500001, -500002)]
    triangles = [m.pack_triangle(0, 1, 2), m.pack_triangle(0, 2, 1), m.pack_triangle(0, 0, 1), m.pack_triangle(3, 4, 5),
                 m.pack_triangle(6, 7, 6), m.pack_triangle(5, 4, 3, flags=9)]
    bait.append((rejected, vertices, triangles))
    bait.append((rejected, vertices[::-1], triangles[::-1]))
    return bait


def run_core_reset():
    run = Run("core_reset", 110)
    rng = run.random
    culling = screen_view(0xFF & ~m.CULL_FRONT, planes=box_planes(100.0))
    culling.x_min, culling.x_max = pixels(-10), pixels(100)
    other = screen_view(m.CULL_FRONT | m.FRONT_CCW | m.PLANE_ENABLE)

    # After power-on: no commit pending, zero registers, nothing culled
    run.ready()
    run.read(m.ADDR_COMMIT)
    for address in (m.ADDR_CONTROL, m.ADDR_PLANE, m.ADDR_CAMERA, m.ADDR_X_MAX):
        run.read(address)
    for descriptor, vertices, triangles in cull_bait():
        run.meshlet(descriptor, vertices, triangles)
    run.send()
    run.wait_quiet()
    run.switch(culling)

    def traffic(count, big=False):
        starts = []
        for _ in range(count):
            starts.append(len(run.beats))
            run.meshlet(*random_meshlet(rng, big=big))
        return starts

    # rst_n in mid-meshlet, falling 300 ps before an edge while a beat is offered
    starts = traffic(5, big=True)
    run.send()
    run.wait_sent(starts[2] + 7)
    run.core_reset(cycles=10, before_edge_ps=300, first_cycle_check=True)
    for descriptor, vertices, triangles in cull_bait():
        run.meshlet(descriptor, vertices, triangles)
    run.send()
    run.wait_quiet()

    # rst_n while both outputs are streaming
    run.switch(other)
    run.ready(RANDOM, RANDOM, 90)
    starts = traffic(8, big=True)
    run.send()
    expected = run.primitive_beats_from(starts[0], other)
    run.wait_prim(expected // 3)
    run.core_reset(cycles=9, before_edge_ps=100)
    run.ready()
    traffic(2)
    run.send()
    run.wait_quiet()

    # A descriptor offered throughout the reset is taken in the first cycle after it
    run.switch(other)
    traffic(2)
    run.send()
    run.wait_sent(len(run.beats))
    run.core_reset_assert()
    run.wait_clk(6)
    traffic(3)
    run.send()
    run.wait_clk(6)
    run.core_reset_release(first_cycle_check=True)
    run.wait_quiet()

    # rst_n alone with a commit pending: it completes after the reset
    run.switch(culling)
    run.core_reset_assert(before_edge_ps=600)
    run.wait_clk(3)
    run.program(other)
    run.commit()
    run.write(m.ADDR_CONTROL, 0)
    run.read(m.ADDR_COMMIT)
    run.core_reset_release()
    traffic(3)
    run.send()
    run.poll()
    traffic(4)
    run.send()
    run.wait_quiet()

    # Both resets with a commit pending clear the request and the shadow bank
    run.core_reset_assert()
    run.program(culling)
    run.commit()
    run.both_resets(cycles=10)
    run.read(m.ADDR_COMMIT)
    for address in (m.ADDR_CONTROL, m.ADDR_PLANE + 4, m.ADDR_CAMERA + 8, m.ADDR_Y_MIN):
        run.read(address)
    for descriptor, vertices, triangles in cull_bait():
        run.meshlet(descriptor, vertices, triangles)
    run.send()
    run.wait_quiet()
    run.switch(other)
    traffic(3)
    run.send()
    run.end()
    run.write_files()


def run_order():
    run = Run("order", 111)
    rng = run.random
    view = screen_view(m.CULL_BACK | m.FRONT_CCW)
    run.ready()
    run.switch(view)

    def last_four(origin):
        vertices, triangles = grid_meshlet(rng, origin, 4, back_rows=7, extra=26, degenerate=0)
        body = []
        for n, t in enumerate(triangles):
            if 98 <= n < 120:
                t = m.pack_triangle(t & 0xFF, (t >> 16) & 0xFF, (t >> 8) & 0xFF, flags=t >> 25)
            body.append(t)
        return vertices, body

    def all_surviving(origin, count, vertex_count=64):
        vertices = [m.pack_vertex(pixels(origin[0] + 3 * (k % 8)), pixels(origin[1] + 3 * (k // 8)), k) for k in range(vertex_count)]
        positions = [m.vertex_fields(vertex) for vertex in vertices]
        triangles = []
        for _ in range(count):
            a, b, c = (rng.randrange(vertex_count) for _ in range(3))
            x = [positions[i]["x"] for i in (a, b, c)]
            y = [positions[i]["y"] for i in (a, b, c)]
            if (x[1] - x[0]) * (y[2] - y[0]) - (y[1] - y[0]) * (x[2] - x[0]) < 0:
                b, c = c, b
            triangles.append(m.pack_triangle(a, b, c, flags=rng.getrandbits(7)))
        return vertices, triangles

    # Long and short meshlets in turn, and long ones where only the last four survive
    shapes = []
    for n in range(8):
        shapes.append(all_surviving((100, 100), 124))
        shapes.append(all_surviving((200, 100), 16, 8))
        shapes.append(last_four((300, 300)))
        shapes.append(all_surviving((50, 50), 1, 4))
    shapes += [last_four((10, 10)) for _ in range(4)]
    shapes += [all_surviving((400, 400), 128), all_surviving((10, 10), 8, 4), all_surviving((400, 400), 124),
               all_surviving((40, 40), 2, 4), last_four((20, 20)), all_surviving((30, 30), 3, 4)]

    # One live vertex behind many primitive beats, and many vertices behind few
    point = [m.pack_vertex(pixels(50), pixels(60), 7)] * 4
    shapes.append((point, [m.pack_triangle(k % 4, k % 4, k % 4, flags=k) for k in range(124)]))
    spread, _ = all_surviving((60, 60), 0)
    shapes.append((spread, [m.pack_triangle(3 * k, 3 * k + 1, 3 * k + 2) for k in range(21)] + [m.pack_triangle(63, 63, 63)]))
    shapes.append(all_surviving((70, 70), 124))

    for vertices, triangles in shapes:
        run.meshlet(default_descriptor(), vertices, triangles)
    run.send()
    run.end()
    meshlets = run.write_files()
    counts = [len(m.survivors(x, view)) for x in meshlets]
    print(f"  survivors per meshlet: {counts}")


RUNS = {
    "workload": run_workload,
    "random_prim": lambda: run_random("random_prim", 102, RANDOM, HIGH, 110),
    "random_vtx": lambda: run_random("random_vtx", 103, HIGH, RANDOM, 110),
    "random_both": lambda: run_random("random_both", 104, RANDOM, RANDOM, 150, holds=True),
    "fp_corners": run_fp_corners,
    "lane_corners": run_lane_corners,
    "malformed": run_malformed,
    "commit": run_commit,
    "apb_reset": run_apb_reset,
    "core_reset": run_core_reset,
    "order": run_order,
}


def main():
    selected = sys.argv[1:] or list(RUNS)
    for name in selected:
        print(f"generating {name}")
        RUNS[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
