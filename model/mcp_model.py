# Moncalieri-MCP reference model

from dataclasses import dataclass, field
from fractions import Fraction

KIND_DESCRIPTOR = 0
KIND_VERTEX = 1
KIND_TRIANGLE = 2
KIND_RESERVED = 3

MAX_VERTEX_BEATS = 16
MAX_TRIANGLE_BEATS = 16

# CONTROL bits
PLANE_ENABLE = 1 << 0
CONE_ENABLE = 1 << 1
CULL_BACK = 1 << 2
CULL_FRONT = 1 << 3
FRONT_CCW = 1 << 4
ZERO_AREA_ENABLE = 1 << 5
SMALL_ENABLE = 1 << 6
EDGE_ENABLE = 1 << 7

# Register addresses
ADDR_CONTROL = 0x000
ADDR_PLANE = 0x010
ADDR_CAMERA = 0x070
ADDR_X_MIN = 0x080
ADDR_X_MAX = 0x084
ADDR_Y_MIN = 0x088
ADDR_Y_MAX = 0x08C
ADDR_COMMIT = 0x100

SHADOW_ADDRESSES = (
    [ADDR_CONTROL]
    + [ADDR_PLANE + 16 * i + 4 * k for i in range(6) for k in range(4)]
    + [ADDR_CAMERA + 4 * k for k in range(3)]
    + [ADDR_X_MIN, ADDR_X_MAX, ADDR_Y_MIN, ADDR_Y_MAX]
)
EDGE_ADDRESSES = (ADDR_X_MIN, ADDR_X_MAX, ADDR_Y_MIN, ADDR_Y_MAX)

TWO_POW_128 = Fraction(2) ** 128
TWO_POW_MINUS_126 = Fraction(2) ** -126


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# FP32 operands

def fp32_value(bits):
    """Exact value of an FP32 operand, zero for a denormal, None for infinity or NaN."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0xFF:
        return None
    if exponent == 0:
        return Fraction(0)
    significand = (1 << 23) | (bits & 0x7FFFFF)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 & 1 else value


def fp32_bits(value):
    """FP32 encoding of a value that is exactly representable as a normal number or zero."""
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(Fraction(value))
    exponent = floor_log2(magnitude)
    significand = magnitude / Fraction(2) ** (exponent - 23)
    if significand.denominator != 1 or not -126 <= exponent <= 127:
        raise ValueError(f"{value} is not a normal FP32 value")
    return sign | (exponent + 127) << 23 | (int(significand) & 0x7FFFFF)


def floor_log2(magnitude):
    numerator, denominator = magnitude.numerator, magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < denominator << exponent:
            exponent -= 1
    elif numerator << -exponent < denominator:
        exponent -= 1
    return exponent


def round_nearest_even(value):
    """Round a non-negative value to an integer, ties to even."""
    quotient, remainder = divmod(value.numerator, value.denominator)
    twice = 2 * remainder
    if twice > value.denominator or (twice == value.denominator and quotient & 1):
        quotient += 1
    return quotient


def round_significand(value, to_integer=round_nearest_even):
    """Round a value to 24 significant bits with an unbounded exponent."""
    if value == 0:
        return Fraction(0)
    magnitude = abs(value)
    scale = Fraction(2) ** (floor_log2(magnitude) - 23)
    rounded = to_integer(magnitude / scale) * scale
    return -rounded if value < 0 else rounded


def fl(value, to_integer=round_nearest_even):
    """fl(x) of the specification: None stands for infinity."""
    rounded = round_significand(value, to_integer)
    if abs(rounded) >= TWO_POW_128:
        return None
    if abs(rounded) < TWO_POW_MINUS_126:
        return Fraction(0)
    return rounded


# Cluster tests

def plane_rejects(plane, sphere):
    """plane holds A, B, C, D and sphere holds cx, cy, cz, r, all as FP32 bits."""
    operands = [fp32_value(bits) for bits in list(plane) + list(sphere)]
    if any(operand is None for operand in operands):
        return False
    a, b, c, d, cx, cy, cz, r = operands
    return a * cx + b * cy + c * cz + d + r < 0


def cone_rejects(apex, camera, axis, cutoff, rounding=fl):
    """apex and camera as FP32 bits, axis and cutoff as signed 8-bit q (value q/128)."""
    p = [fp32_value(bits) for bits in apex]
    c = [fp32_value(bits) for bits in camera]
    if any(value is None for value in p + c):
        return False

    # Form v, d and s, each rounded once
    v = [rounding(p[i] - c[i]) for i in range(3)]
    if any(component is None for component in v):
        return False
    a = [Fraction(q, 128) for q in axis]
    d = rounding(sum(a[i] * v[i] for i in range(3)))
    s = rounding(sum(v[i] * v[i] for i in range(3)))
    if d is None or s is None or s == 0:
        return False

    # Decide d >= k * sqrt(s) exactly
    k = Fraction(cutoff, 128)
    if k >= 0:
        return d >= 0 and d * d >= k * k * s
    return d >= 0 or d * d <= k * k * s


# Per-view state

@dataclass
class ViewState:
    control: int = 0
    planes: list = field(default_factory=lambda: [[0, 0, 0, 0] for _ in range(6)])
    camera: list = field(default_factory=lambda: [0, 0, 0])
    x_min: int = 0
    x_max: int = 0
    y_min: int = 0
    y_max: int = 0

    @classmethod
    def from_registers(cls, registers):
        view = cls(control=registers[ADDR_CONTROL] & 0xFF)
        view.planes = [[registers[ADDR_PLANE + 16 * i + 4 * k] for k in range(4)] for i in range(6)]
        view.camera = [registers[ADDR_CAMERA + 4 * k] for k in range(3)]
        view.x_min = signed(registers[ADDR_X_MIN], 22)
        view.x_max = signed(registers[ADDR_X_MAX], 22)
        view.y_min = signed(registers[ADDR_Y_MIN], 22)
        view.y_max = signed(registers[ADDR_Y_MAX], 22)
        return view

    def registers(self):
        values = {ADDR_CONTROL: self.control & 0xFF}
        for i in range(6):
            for k in range(4):
                values[ADDR_PLANE + 16 * i + 4 * k] = self.planes[i][k] & 0xFFFFFFFF
        for k in range(3):
            values[ADDR_CAMERA + 4 * k] = self.camera[k] & 0xFFFFFFFF
        values[ADDR_X_MIN] = self.x_min & 0x3FFFFF
        values[ADDR_X_MAX] = self.x_max & 0x3FFFFF
        values[ADDR_Y_MIN] = self.y_min & 0x3FFFFF
        values[ADDR_Y_MAX] = self.y_max & 0x3FFFFF
        return values


# Register file

class RegisterFile:
    """The APB side: the shadow bank and the commit request."""

    def __init__(self):
        self.shadow = {address: 0 for address in SHADOW_ADDRESSES}
        self.pending = False

    @staticmethod
    def mapped(address):
        return address in SHADOW_ADDRESSES or address == ADDR_COMMIT

    def write(self, address, data):
        """Return True when the write raises apb_pslverr."""
        data &= 0xFFFFFFFF
        if address & 3 or not self.mapped(address):
            return True
        if address == ADDR_COMMIT:
            if not data & 1:
                return False
            if self.pending:
                return True
            self.pending = True
            return False
        if self.pending:
            return True
        if address == ADDR_CONTROL:
            data &= 0xFF
        elif address in EDGE_ADDRESSES:
            data &= 0x3FFFFF
        self.shadow[address] = data
        return False

    def read(self, address):
        """Return (data, error)."""
        if address & 3 or not self.mapped(address):
            return 0, True
        if address == ADDR_COMMIT:
            return int(self.pending), False
        value = self.shadow[address]
        if address in EDGE_ADDRESSES:
            value = signed(value, 22) & 0xFFFFFFFF
        return value, False

    def commit(self):
        """Complete the pending commit and return the committed view."""
        self.pending = False
        return ViewState.from_registers(self.shadow)

    def apb_reset(self):
        if not self.pending:
            self.shadow = {address: 0 for address in SHADOW_ADDRESSES}

    def both_resets(self):
        self.shadow = {address: 0 for address in SHADOW_ADDRESSES}
        self.pending = False


# Beat fields

def vertex_fields(vertex):
    return {
        "x": signed(vertex, 22),
        "y": signed(vertex >> 22, 22),
        "depth": (vertex >> 44) & 0xFFFF,
        "behind": (vertex >> 60) & 1,
        "flags": (vertex >> 61) & 7,
    }


def pack_vertex(x, y, depth=0, behind=0, flags=0):
    return (x & 0x3FFFFF) | (y & 0x3FFFFF) << 22 | (depth & 0xFFFF) << 44 | (behind & 1) << 60 | (flags & 7) << 61


def pack_triangle(i0, i1, i2, valid=1, flags=0):
    return (i0 & 0xFF) | (i1 & 0xFF) << 8 | (i2 & 0xFF) << 16 | (valid & 1) << 24 | (flags & 0x7F) << 25


def pack_descriptor(center, radius, apex, axis, cutoff):
    """center, radius and apex as FP32 bits, axis and cutoff as signed 8-bit q."""
    words = list(center) + [radius] + list(apex)
    data = 0
    for i, word in enumerate(words):
        data |= (word & 0xFFFFFFFF) << (32 * i)
    for i, q in enumerate(list(axis) + [cutoff]):
        data |= (q & 0xFF) << (224 + 8 * i)
    return data


def descriptor_fields(data):
    word = [(data >> (32 * i)) & 0xFFFFFFFF for i in range(7)]
    return {
        "center": word[0:3],
        "radius": word[3],
        "apex": word[4:7],
        "axis": [signed(data >> (224 + 8 * i), 8) for i in range(3)],
        "cutoff": signed(data >> 248, 8),
    }


def cluster_rejects(descriptor, view):
    fields = descriptor_fields(descriptor)
    if view.control & PLANE_ENABLE:
        sphere = fields["center"] + [fields["radius"]]
        if any(plane_rejects(plane, sphere) for plane in view.planes):
            return True
    if view.control & CONE_ENABLE:
        if cone_rejects(fields["apex"], view.camera, fields["axis"], fields["cutoff"]):
            return True
    return False


# Triangle tests

def pixel_center_between(low, high):
    return (low + 127) >> 8 <= (high - 128) >> 8


def triangle_culled(vertices, view):
    """vertices holds the three 64-bit input vertices of a valid triangle."""
    fields = [vertex_fields(vertex) for vertex in vertices]
    if any(f["behind"] for f in fields):
        return False
    x = [f["x"] for f in fields]
    y = [f["y"] for f in fields]
    control = view.control

    # Zero area and facing
    area = (x[1] - x[0]) * (y[2] - y[0]) - (y[1] - y[0]) * (x[2] - x[0])
    if area == 0:
        if control & ZERO_AREA_ENABLE:
            return True
    else:
        front = (area > 0) == bool(control & FRONT_CCW)
        if front and control & CULL_FRONT:
            return True
        if not front and control & CULL_BACK:
            return True

    # Screen edges
    if control & EDGE_ENABLE:
        if max(x) < view.x_min or min(x) > view.x_max or max(y) < view.y_min or min(y) > view.y_max:
            return True

    # Small primitive
    if control & SMALL_ENABLE:
        if not pixel_center_between(min(x), max(x)) or not pixel_center_between(min(y), max(y)):
            return True
    return False


# Input framing

@dataclass
class Meshlet:
    number: int
    first_beat: int
    descriptor: int
    vertex_beats: list = field(default_factory=list)
    triangle_beats: list = field(default_factory=list)
    complete: bool = False

    @property
    def vertex_count(self):
        return 4 * len(self.vertex_beats)

    def vertices(self):
        return [(beat >> (64 * k)) & (2**64 - 1) for beat in self.vertex_beats for k in range(4)]

    def triangles(self):
        return [(beat >> (32 * j)) & 0xFFFFFFFF for beat in self.triangle_beats for j in range(8)]


def parse_stream(beats):
    """Split (kind, last, data) beats into meshlets, one per descriptor beat, in order.

    A malformed meshlet stays incomplete. Beats outside a meshlet are discarded.
    """
    meshlets = []
    current = None
    for position, (kind, last, data) in enumerate(beats):
        if kind == KIND_DESCRIPTOR:
            current = Meshlet(len(meshlets), position, data)
            meshlets.append(current)
            if last:
                current = None
            continue
        if current is None:
            continue
        if kind == KIND_RESERVED:
            current = None
        elif kind == KIND_VERTEX:
            if current.triangle_beats or len(current.vertex_beats) == MAX_VERTEX_BEATS or last:
                current = None
            else:
                current.vertex_beats.append(data)
        else:
            if len(current.triangle_beats) == MAX_TRIANGLE_BEATS:
                current = None
                continue
            current.triangle_beats.append(data)
            if last:
                current.complete = True
                current = None
    return meshlets


# Output

def survivors(meshlet, view):
    vertices = meshlet.vertices()
    count = meshlet.vertex_count
    kept = []
    for triangle in meshlet.triangles():
        if not triangle >> 24 & 1:
            continue
        indices = [(triangle >> (8 * n)) & 0xFF for n in range(3)]
        if any(index >= count for index in indices):
            continue
        if triangle_culled([vertices[index] for index in indices], view):
            continue
        kept.append(triangle)
    return kept


def meshlet_output(meshlet, view):
    """Expected beats of one meshlet: primitive beats as (data, count, last), vertex beats as (data, last)."""
    if not meshlet.complete or cluster_rejects(meshlet.descriptor, view):
        return [], []
    kept = survivors(meshlet, view)
    if not kept:
        return [], []

    # Renumber the live vertices
    live = sorted({(triangle >> (8 * n)) & 0xFF for triangle in kept for n in range(3)})
    new_index = {old: new for new, old in enumerate(live)}

    # Pack four triangles a beat
    primitive_beats = []
    for start in range(0, len(kept), 4):
        group = kept[start:start + 4]
        data = 0
        for j, triangle in enumerate(group):
            out = triangle & 0xFF000000
            for n in range(3):
                out |= new_index[(triangle >> (8 * n)) & 0xFF] << (8 * n)
            data |= out << (32 * j)
        primitive_beats.append((data, len(group), int(start + 4 >= len(kept))))

    vertices = meshlet.vertices()
    vertex_beats = [(vertices[index], int(n == len(live) - 1)) for n, index in enumerate(live)]
    return primitive_beats, vertex_beats


def expected_streams(beats, views):
    """Expected primitive and vertex streams of a beat stream.

    views gives the ViewState of each meshlet (one per descriptor beat, in order).
    """
    primitive_stream = []
    vertex_stream = []
    for meshlet in parse_stream(beats):
        primitive_beats, vertex_beats = meshlet_output(meshlet, views[meshlet.number])
        primitive_stream += primitive_beats
        vertex_stream += vertex_beats
    return primitive_stream, vertex_stream
