#!/usr/bin/env python3
# Cluster cull test vectors

import argparse
import pathlib
import random
from fractions import Fraction

TWO = Fraction(2)
INFINITY_LIMIT = TWO ** 128
MIN_NORMAL = TWO ** -126
MAX_FLOAT = 0x7F7FFFFF
QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000

# Record fields, lowest bit first
FIELDS = [
    ("camera", 96),
    ("plane", 768),
    ("control", 8),
    ("descriptor", 256),
    ("slot", 4),
    ("s", 32),
    ("d", 32),
    ("v", 96),
    ("expect", 16),
    ("flags", 8),
]
RECORD_BITS = sum(width for _, width in FIELDS)

FLAG_GROUP_START = 0x01
FLAG_END = 0xFF

# Expectation bits
EXPECT_RESULT = 0
EXPECT_PLANE_ANY = 2
EXPECT_CONE = 3
EXPECT_PLANE0 = 4
EXPECT_CHECK_DS = 11

PLANE_ENABLE = 0x01
CONE_ENABLE = 0x02


class Infinite:
    def __init__(self, sign):
        self.sign = sign


def fp32(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def decode(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 255:
        return None
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction((1 << 23) | (bits & 0x7FFFFF)) * TWO ** (exponent - 150)
    return -magnitude if bits >> 31 else magnitude


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if TWO ** exponent > value:
        exponent -= 1
    if TWO ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def round_fp32(value):
    if value == 0:
        return Fraction(0)
    sign = -1 if value < 0 else 1
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    scaled = magnitude / TWO ** (exponent - 23)
    whole, remainder = divmod(scaled.numerator, scaled.denominator)
    twice = 2 * remainder
    if twice > scaled.denominator or (twice == scaled.denominator and whole & 1):
        whole += 1
    rounded = whole * TWO ** (exponent - 23)
    if rounded >= INFINITY_LIMIT:
        return Infinite(sign)
    if rounded < MIN_NORMAL:
        return Fraction(0)
    return sign * rounded


def encode(value):
    if isinstance(value, Infinite):
        return POSITIVE_INFINITY | (0x80000000 if value.sign < 0 else 0)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    significand = magnitude / TWO ** (exponent - 23)
    assert significand.denominator == 1 and 126 + exponent >= 0
    return fp32(sign, exponent + 127, int(significand) & 0x7FFFFF)


def from_fraction(value):
    rounded = round_fp32(value)
    assert rounded == value, "value is not an FP32 number"
    return encode(rounded)


def next_up(bits, steps=1):
    value = bits
    for _ in range(abs(steps)):
        magnitude = value & 0x7FFFFFFF
        up = (steps > 0) == (value >> 31 == 0)
        if magnitude == 0 and not up:
            value = 0x80000001
            continue
        magnitude = magnitude + 1 if up else magnitude - 1
        value = (value & 0x80000000) | magnitude
    return value


def to_signed8(value):
    return value & 0xFF


def from_signed8(bits):
    return bits - 256 if bits & 0x80 else bits


class Meshlet:
    def __init__(self):
        self.center = [0, 0, 0]
        self.radius = 0
        self.apex = [0, 0, 0]
        self.axis = [0, 0, 0]
        self.cutoff = 0
        self.slot = 0

    def descriptor(self):
        words = self.center + [self.radius] + self.apex
        value = 0
        for index, word in enumerate(words):
            value |= word << (32 * index)
        for index, component in enumerate(self.axis):
            value |= to_signed8(component) << (224 + 8 * index)
        value |= to_signed8(self.cutoff) << 248
        return value


class View:
    def __init__(self):
        self.control = 0
        self.planes = [[0, 0, 0, fp32(0, 127, 0)] for _ in range(6)]
        self.camera = [0, 0, 0]

    def plane_bits(self):
        value = 0
        for index, plane in enumerate(self.planes):
            for component, word in enumerate(plane):
                value |= word << (32 * (4 * index + component))
        return value

    def camera_bits(self):
        return sum(word << (32 * index) for index, word in enumerate(self.camera))


def plane_rejects(plane, meshlet):
    operands = [decode(bits) for bits in plane + meshlet.center + [meshlet.radius]]
    if any(operand is None for operand in operands):
        return False
    a, b, c, d, cx, cy, cz, r = operands
    return a * cx + b * cy + c * cz + d + r < 0


def cone_decision(d, cutoff, s):
    if cutoff <= 0 and d >= 0:
        return True
    if cutoff < 0 and d < 0:
        return d * d <= cutoff * cutoff * s
    if cutoff > 0 and d >= 0:
        return d * d >= cutoff * cutoff * s
    return False


def cone_test(view, meshlet):
    apex = [decode(bits) for bits in meshlet.apex]
    camera = [decode(bits) for bits in view.camera]
    v = [None if apex[i] is None or camera[i] is None else round_fp32(apex[i] - camera[i]) for i in range(3)]
    v_bits = [0 if component is None else encode(component) for component in v]
    if any(component is None for component in v):
        return False, v_bits, None, None
    if any(isinstance(component, Infinite) for component in v):
        return False, v_bits, None, None
    axis = [Fraction(q, 128) for q in meshlet.axis]
    cutoff = Fraction(meshlet.cutoff, 128)
    d = round_fp32(sum(axis[i] * v[i] for i in range(3)))
    s = round_fp32(sum(component * component for component in v))
    d_bits = encode(d)
    s_bits = encode(s)
    if isinstance(d, Infinite) or isinstance(s, Infinite) or s == 0:
        return False, v_bits, d_bits, s_bits
    return cone_decision(d, cutoff, s), v_bits, d_bits, s_bits


def record(view, meshlet, group_start):
    plane_bits = [plane_rejects(view.planes[i], meshlet) for i in range(6)]
    cone_reject, v_bits, d_bits, s_bits = cone_test(view, meshlet)
    plane_any = any(plane_bits)
    result = (bool(view.control & PLANE_ENABLE) and plane_any) or (
        bool(view.control & CONE_ENABLE) and cone_reject)
    expect = (int(result) << EXPECT_RESULT) | (int(plane_any) << EXPECT_PLANE_ANY)
    expect |= int(cone_reject) << EXPECT_CONE
    for index, bit in enumerate(plane_bits):
        expect |= int(bit) << (EXPECT_PLANE0 + index)
    if d_bits is not None:
        expect |= 1 << EXPECT_CHECK_DS
    v_value = sum(bits << (32 * i) for i, bits in enumerate(v_bits))
    values = {
        "camera": view.camera_bits(),
        "plane": view.plane_bits(),
        "control": view.control,
        "descriptor": meshlet.descriptor(),
        "slot": meshlet.slot,
        "s": s_bits or 0,
        "d": d_bits or 0,
        "v": v_value,
        "expect": expect,
        "flags": FLAG_GROUP_START if group_start else 0,
    }
    word = 0
    position = 0
    for name, width in FIELDS:
        assert values[name] < (1 << width)
        word |= values[name] << position
        position += width
    return word, result


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.groups = []
        self.counts = {}

    # Operand sources
    def normal(self, low=1, high=254, sign=None):
        if sign is None:
            sign = self.random.getrandbits(1)
        exponent = self.random.randint(low, high)
        return fp32(sign, exponent, self.random.getrandbits(23))

    def moderate(self, spread=20, sign=None):
        return self.normal(127 - spread, 127 + spread, sign)

    def any_float(self):
        pick = self.random.random()
        if pick < 0.03:
            return fp32(self.random.getrandbits(1), 0, self.random.getrandbits(23))
        if pick < 0.05:
            return fp32(self.random.getrandbits(1), 0, 0)
        if pick < 0.07:
            return fp32(self.random.getrandbits(1), 255, self.random.getrandbits(23))
        if pick < 0.5:
            return self.moderate(30)
        return self.normal()

    def axis_value(self):
        pick = self.random.random()
        if pick < 0.1:
            return self.random.choice([-128, 127, 0, 1, -1])
        return self.random.randint(-128, 127)

    def new_meshlet(self):
        meshlet = Meshlet()
        meshlet.slot = self.random.randint(0, 3)
        return meshlet

    def add(self, category, view, meshlets):
        self.groups.append((category, view, meshlets))

    def view_for_planes(self, tested):
        view = View()
        view.control = (self.random.getrandbits(8) & ~CONE_ENABLE) | PLANE_ENABLE
        for index in range(6):
            if index in tested:
                continue
            if self.random.random() < 0.5:
                plane = [0, 0, 0, fp32(0, 254, 0)]
            else:
                plane = [self.moderate(), self.moderate(), self.moderate(), self.moderate()]
                plane[self.random.randint(0, 3)] = fp32(0, 255, self.random.getrandbits(23))
            view.planes[index] = plane
        view.camera = [self.moderate() for _ in range(3)]
        return view

    # Plane tests near zero
    def plane_threshold(self, groups):
        for _ in range(groups):
            tested = self.random.randint(0, 5)
            view = self.view_for_planes({tested})
            spread = self.random.choice([5, 30, 126])
            plane = [self.moderate(spread) for _ in range(4)]
            for index in range(4):
                if self.random.random() < 0.1:
                    plane[index] = 0
            view.planes[tested] = plane
            meshlets = []
            for _ in range(self.random.randint(1, 6)):
                meshlet = self.new_meshlet()
                meshlet.center = [self.moderate(spread) for _ in range(3)]
                meshlet.apex = [self.moderate() for _ in range(3)]
                a, b, c, d = (decode(bits) for bits in plane)
                cx, cy, cz = (decode(bits) for bits in meshlet.center)
                partial = a * cx + b * cy + c * cz + d
                radius = round_fp32(-partial)
                if isinstance(radius, Infinite):
                    meshlet.radius = self.moderate(spread)
                else:
                    meshlet.radius = next_up(encode(radius), self.random.randint(-2, 2))
                meshlets.append(meshlet)
            self.add("plane threshold", view, meshlets)

    def plane_construct(self, name, terms):
        # terms: A, B, C, D, cx, cy, cz, r as FP32 bits
        tested = self.random.randint(0, 5)
        view = self.view_for_planes({tested})
        view.planes[tested] = list(terms[0:4])
        meshlet = self.new_meshlet()
        meshlet.center = list(terms[4:7])
        meshlet.radius = terms[7]
        meshlet.apex = [self.moderate() for _ in range(3)]
        self.add(name, view, [meshlet])

    def plane_cancellation(self, count):
        tiny_a = fp32(0, 1, 1)
        tiny_b = fp32(0, 1, 0)
        tiny_c = fp32(0, 1, 2)
        for index in range(count):
            sign = index & 1
            # Products cancel to 2^-298 and the rest cancels exactly
            big = self.normal(100, 254)
            big_value = decode(big)
            offset = round_fp32(big_value * decode(self.moderate(3, 0)))
            if isinstance(offset, Infinite) or abs(offset) >= TWO ** 127 or offset == 0:
                offset = Fraction(1)
            offset_bits = encode(offset)
            d_value = -offset - decode(self.moderate(2))
            d_rounded = round_fp32(d_value)
            r_value = -offset - d_rounded
            if round_fp32(r_value) != r_value:
                d_rounded = -offset
                r_value = Fraction(0)
            terms = [
                tiny_a ^ (sign << 31), fp32(1, 1, 0) ^ (sign << 31), offset_bits, encode(d_rounded),
                tiny_a, tiny_c, fp32(0, 127, 0), encode(r_value) if r_value else 0,
            ]
            self.plane_construct("plane 2^-298 remainder", terms)

            # Huge products cancel and a small product decides
            x = self.normal(200, 254)
            y = self.normal(200, 254)
            small = self.normal(1, 60)
            terms = [x, x ^ 0x80000000, small ^ (sign << 31), 0, y, y, tiny_b, 0]
            self.plane_construct("plane huge cancellation", terms)

            # Everything cancels to zero
            w = self.normal(1, 254)
            z = self.normal(1, 254)
            u = self.moderate(60)
            terms = [w, w, tiny_b, u, z, z ^ 0x80000000, 0, u ^ 0x80000000]
            self.plane_construct("plane exact zero", terms)

            # Smallest negative sum
            terms = [tiny_a, fp32(1, 1, 0), 0, 0, tiny_a, tiny_c, 0, 0]
            terms[0] ^= sign << 31
            terms[1] ^= sign << 31
            self.plane_construct("plane 2^-298 alone", terms)

            # Largest operands
            signs = [self.random.getrandbits(1) for _ in range(5)]
            terms = [MAX_FLOAT | (signs[0] << 31), MAX_FLOAT | (signs[1] << 31), MAX_FLOAT | (signs[2] << 31),
                     MAX_FLOAT | (signs[3] << 31), MAX_FLOAT, MAX_FLOAT, MAX_FLOAT, MAX_FLOAT | (signs[4] << 31)]
            self.plane_construct("plane largest operands", terms)

            # Largest products cancel against each other but one
            terms = [MAX_FLOAT, MAX_FLOAT | 0x80000000, next_up(MAX_FLOAT, -1) ^ (sign << 31), 0,
                     MAX_FLOAT, MAX_FLOAT, MAX_FLOAT, 0]
            self.plane_construct("plane largest cancellation", terms)

    def plane_flush_and_special(self):
        # Each operand alone makes the sum negative, so flushing or a special operand clears the reject
        targets = [(0, 0), (0, 4), (1, 1), (1, 5), (2, 2), (2, 6), (3, 3), (7, 7)]
        for position, target in targets:
            for kind in ("denormal", "nan", "infinity"):
                terms = [0] * 8
                if position < 3:
                    terms[position] = fp32(1, 100, 5)
                    terms[position + 4] = fp32(0, 100, 3)
                else:
                    terms[position] = fp32(1, 100, 7)
                if kind == "denormal":
                    terms[target] = fp32(terms[target] >> 31, 0, self.random.randint(1, (1 << 23) - 1))
                elif kind == "nan":
                    terms[target] = fp32(self.random.getrandbits(1), 255, self.random.randint(1, (1 << 23) - 1))
                else:
                    terms[target] = fp32(self.random.getrandbits(1), 255, 0)
                self.plane_construct("plane " + kind + " operand", terms)

    def plane_random(self, groups):
        for _ in range(groups):
            view = View()
            view.control = self.random.getrandbits(8) | PLANE_ENABLE
            for index in range(6):
                view.planes[index] = [self.any_float() for _ in range(4)]
            view.camera = [self.any_float() for _ in range(3)]
            meshlets = []
            for _ in range(self.random.randint(1, 6)):
                meshlet = self.new_meshlet()
                meshlet.center = [self.any_float() for _ in range(3)]
                meshlet.radius = self.any_float()
                meshlet.apex = [self.any_float() for _ in range(3)]
                meshlet.axis = [self.axis_value() for _ in range(3)]
                meshlet.cutoff = self.axis_value()
                meshlets.append(meshlet)
            self.add("mixed random", view, meshlets)

    # Cone tests
    def view_for_cone(self, camera):
        view = View()
        view.control = (self.random.getrandbits(8) & ~PLANE_ENABLE) | CONE_ENABLE
        if self.random.random() < 0.3:
            view.control |= PLANE_ENABLE
        view.camera = list(camera)
        return view

    def cone_random(self, groups):
        for _ in range(groups):
            spread = self.random.choice([3, 20, 60, 126])
            camera = [self.moderate(spread) for _ in range(3)]
            view = self.view_for_cone(camera)
            meshlets = []
            for _ in range(self.random.randint(1, 6)):
                meshlet = self.new_meshlet()
                meshlet.apex = [self.moderate(spread) for _ in range(3)]
                if self.random.random() < 0.3:
                    index = self.random.randint(0, 2)
                    meshlet.apex[index] = next_up(camera[index], self.random.randint(-3, 3))
                meshlet.center = [self.moderate() for _ in range(3)]
                meshlet.radius = self.moderate()
                meshlet.axis = [self.axis_value() for _ in range(3)]
                # Put the cutoff near d / sqrt(s) so that many meshlets sit close to the threshold
                meshlet.cutoff = self.axis_value()
                apex = [decode(bits) for bits in meshlet.apex]
                cam = [decode(bits) for bits in camera]
                v = [round_fp32(apex[i] - cam[i]) for i in range(3)]
                if self.random.random() < 0.7 and not any(isinstance(x, Infinite) for x in v):
                    d = sum(Fraction(meshlet.axis[i], 128) * v[i] for i in range(3))
                    s = sum(x * x for x in v)
                    if s > 0:
                        ratio = float(d) / float(s) ** 0.5 if float(s) > 0 else 0.0
                        meshlet.cutoff = max(-128, min(127, round(ratio * 128) + self.random.randint(-1, 1)))
                meshlets.append(meshlet)
            self.add("cone random", view, meshlets)

    def cone_construct(self, name, camera, apex, axis, cutoff):
        view = self.view_for_cone(camera)
        meshlet = self.new_meshlet()
        meshlet.apex = list(apex)
        meshlet.axis = list(axis)
        meshlet.cutoff = cutoff
        meshlet.center = [self.moderate() for _ in range(3)]
        meshlet.radius = fp32(0, 254, 0)
        self.add(name, view, [meshlet])

    def cone_threshold(self, count):
        # Axis pairs with 3 qx + 4 qy = 5 qk, so that d equals k sqrt(s) for v along (3, 4, 0)
        pairs = [(40, 30, 48), (-40, -30, -48), (100, 0, 60), (0, 100, 80), (-100, 0, -60),
                 (20, 85, 80), (5, 0, 3), (-5, 10, 5), (0, 0, 0), (-128, 96, 0)]
        for _ in range(count):
            qx, qy, qk = self.random.choice(pairs)
            if 3 * qx + 4 * qy != 5 * qk:
                continue
            scale = self.random.randint(-60, 60)
            camera = [self.moderate(100) for _ in range(3)]
            base = [Fraction(3) * TWO ** scale, Fraction(4) * TWO ** scale, Fraction(0)]
            cam = [decode(bits) for bits in camera]
            apex = []
            exact = True
            for i in range(3):
                value = base[i] + cam[i]
                rounded = round_fp32(value)
                if rounded != value:
                    exact = False
                apex.append(rounded)
            if not exact:
                camera = [0, 0, 0]
                apex = base
            apex_bits = [encode(value) for value in apex]
            adjust = self.random.choice([0, 0, 1, -1])
            self.cone_construct("cone equality", camera, apex_bits, [qx, qy, 0], qk + adjust)

            # Remainders that rounding of s or d absorbs, or exactly half an ulp
            for tail in ("below", "half", "above"):
                z = {"below": TWO ** (scale - 20), "half": TWO ** (scale - 10),
                     "above": Fraction(5, 4) * TWO ** (scale - 10)}[tail]
                apex_bits = [encode(base[0]), encode(base[1]), encode(z)]
                self.cone_construct("cone rounding of s " + tail, [0, 0, 0], apex_bits, [qx, qy, 0], qk)
                d_exact = Fraction(3 * qx + 4 * qy, 128) * TWO ** scale
                ulp_d = TWO ** (floor_log2(abs(d_exact)) - 23) if d_exact else Fraction(1)
                for sign in (1, -1):
                    wanted = {"below": ulp_d / 4, "half": ulp_d / 2, "above": ulp_d * 3 / 4}[tail]
                    vz = wanted * 128 / abs(qk if qk else 1)
                    z_bits = round_fp32(vz)
                    if isinstance(z_bits, Infinite) or z_bits == 0:
                        continue
                    apex_bits = [encode(base[0]), encode(base[1]), encode(z_bits)]
                    self.cone_construct("cone rounding of d " + tail, [0, 0, 0], apex_bits,
                                        [qx, qy, sign * (qk if qk else 1)], qk)

    def cone_ties(self, count):
        for _ in range(count):
            exponent = self.random.randint(-100, 100)
            significand = self.random.randint(1 << 23, (1 << 24) - 1)
            vx = significand * TWO ** exponent
            half = TWO ** (exponent - 1)
            for vy in (half, -half, 3 * half, half + TWO ** (exponent - 20)):
                apex = [encode(round_fp32(vx)), encode(round_fp32(vy)), 0]
                if round_fp32(vy) != vy:
                    continue
                qk = self.random.randint(-128, 127)
                self.cone_construct("cone d tie", [0, 0, 0], apex, [64, 64, 0], qk)
            # Tie in the subtract: apex - camera lands halfway
            camera = [encode(-half), encode(half), 0]
            apex = [encode(vx), encode(vx), self.moderate()]
            self.cone_construct("cone v tie", camera, apex, [self.axis_value() for _ in range(3)],
                                self.axis_value())
            # Tie in s: vy^2 is half an ulp of vx^2
            base = Fraction(1) * TWO ** exponent
            ulp_s = TWO ** (2 * exponent - 23)
            vy2 = ulp_s / 2
            root = TWO ** (floor_log2(vy2) // 2)
            if root * root == vy2:
                apex = [encode(base), encode(root), 0]
                self.cone_construct("cone s tie", [0, 0, 0], apex, [127, 0, 0], 127)

    def cone_cancellation(self, count):
        # d nearly cancels, so the leading digit lands far below the products
        for _ in range(count):
            axis = [self.random.choice([-128, 127]) if self.random.random() < 0.2 else self.random.randint(-128, 127)
                    for _ in range(3)]
            if axis[2] == 0:
                axis[2] = 1
            spread = self.random.choice([2, 20, 100])
            vx = decode(self.moderate(spread))
            vy = decode(self.moderate(spread))
            target = -(Fraction(axis[0]) * vx + Fraction(axis[1]) * vy) / axis[2]
            vz = round_fp32(target)
            if isinstance(vz, Infinite) or vz == 0:
                continue
            vz_bits = next_up(encode(vz), self.random.randint(-1, 1))
            apex = [encode(vx), encode(vy), vz_bits]
            if self.random.random() < 0.5:
                camera = [0, 0, 0]
            else:
                camera = [fp32(0, 0, 0), fp32(1, 0, 5), 0]
            apex_values = [decode(bits) for bits in apex]
            d = sum(Fraction(axis[i], 128) * apex_values[i] for i in range(3))
            s = sum(value * value for value in apex_values)
            cutoff = self.axis_value()
            if s > 0 and self.random.random() < 0.7:
                cutoff = max(-128, min(127, round(float(d) / float(s) ** 0.5 * 128) + self.random.randint(-1, 1)))
            self.cone_construct("cone d cancellation", camera, apex, axis, cutoff)

    def cone_specials(self):
        large = fp32(0, 254, 0x7FFFFF)
        cases = []
        # Apex equals camera
        camera = [self.moderate() for _ in range(3)]
        cases.append(("cone apex equals camera", camera, list(camera), [0, 0, 0], -128))
        cases.append(("cone apex equals camera", camera, list(camera), [5, -7, 9], 0))
        # v overflows
        cases.append(("cone v overflow", [large ^ 0x80000000, 0, 0], [large, 0, 0], [127, 0, 0], -128))
        cases.append(("cone v overflow", [0, 0, large], [0, 0, large ^ 0x80000000], [0, 0, -128], -128))
        # v reaches 2^128 only after rounding
        cases.append(("cone v rounds to overflow", [fp32(1, 230, 0), 0, 0], [MAX_FLOAT, 0, 0], [127, 0, 0], -128))
        cases.append(("cone v below overflow", [fp32(1, 229, 0x7FFFFF), 0, 0], [MAX_FLOAT, 0, 0], [127, 0, 0], -128))
        # s overflows while d does not
        cases.append(("cone s overflow", [0, 0, 0], [fp32(0, 191, 0), fp32(0, 191, 0), 0], [1, -1, 0], -128))
        cases.append(("cone s just finite", [0, 0, 0], [fp32(0, 190, 0x7FFFFF), 0, 0], [1, 0, 0], -128))
        # d overflows
        cases.append(("cone d overflow", [0, 0, 0], [large, large, large], [127, 127, 127], -128))
        cases.append(("cone d overflow", [0, 0, 0], [large, large, large], [-128, -128, -128], -128))
        # s underflows to zero
        cases.append(("cone s smallest normal", [0, 0, 0], [fp32(0, 64, 0), 0, 0], [127, 0, 0], -128))
        cases.append(("cone s underflow", [0, 0, 0], [fp32(0, 63, 0x7FFFFF), 0, 0], [127, 0, 0], -128))
        cases.append(("cone s smallest normal", [0, 0, 0], [fp32(0, 64, 0), fp32(0, 64, 0), 0], [127, 0, 0], -128))
        # v underflows to zero
        cases.append(("cone v underflow", [fp32(0, 1, 0), 0, 0], [fp32(0, 1, 1), 0, 0], [127, 0, 0], -128))
        # d underflows while s stays normal
        cases.append(("cone d underflow", [0, 0, 0], [fp32(0, 64, 0), fp32(0, 1, 0), 0], [0, 1, 0], -1))
        cases.append(("cone d underflow", [0, 0, 0], [fp32(0, 64, 0), fp32(0, 1, 0), 0], [0, 1, 0], 1))
        # d cancels to zero
        value = self.moderate(40)
        cases.append(("cone d zero", [0, 0, 0], [value, value, 0], [9, -9, 0], 0))
        cases.append(("cone d zero", [0, 0, 0], [value, value, 0], [9, -9, 0], 1))
        cases.append(("cone d zero", [0, 0, 0], [value, value, 0], [9, -9, 0], -1))
        # Cutoff and axis extremes
        for cutoff in (-128, 127, 0, -1, 1):
            for axis in ([-128, 0, 0], [127, 127, 127], [0, 0, 0]):
                cases.append(("cone extremes", [0, 0, 0], [fp32(0, 127, 0), fp32(1, 126, 0), fp32(0, 125, 0)],
                              axis, cutoff))
        # Special or denormal apex and camera components
        for index in range(3):
            for special in (fp32(0, 255, 0), fp32(1, 255, 0), QUIET_NAN, fp32(0, 255, 1)):
                apex = [fp32(0, 127, 0)] * 3
                apex[index] = special
                cases.append(("cone special apex", [0, 0, 0], apex, [127, 0, 0], -128))
                camera = [0, 0, 0]
                camera[index] = special
                cases.append(("cone special camera", camera, [fp32(0, 127, 0)] * 3, [127, 0, 0], -128))
            denormal = fp32(0, 0, self.random.randint(1, (1 << 23) - 1))
            apex = [0, 0, 0]
            apex[index] = denormal
            cases.append(("cone denormal apex", [0, 0, 0], apex, [127, 0, 0], -128))
            camera = [fp32(0, 127, 0)] * 3
            camera[index] = denormal | 0x80000000
            cases.append(("cone denormal camera", camera, [fp32(0, 127, 0)] * 3, [1, 1, 1], 100))
        for name, camera, apex, axis, cutoff in cases:
            self.cone_construct(name, camera, apex, axis, cutoff)

    def write(self, path):
        lines = []
        results = 0
        meshlets = 0
        for category, view, group in self.groups:
            for index, meshlet in enumerate(group):
                word, result = record(view, meshlet, index == 0)
                lines.append(format(word, "0{}x".format(RECORD_BITS // 4)))
                results += int(result)
                meshlets += 1
                count, rejected = self.counts.get(category, (0, 0))
                self.counts[category] = (count + 1, rejected + int(result))
        lines.append(format(FLAG_END << (RECORD_BITS - 8), "0{}x".format(RECORD_BITS // 4)))
        header = [
            "// Generated by tests/unit/cluster_cull_cases.py with seed {}; do not edit".format(self.seed),
            "// {} meshlets, {} rejected, one {}-bit record a line".format(meshlets, results, RECORD_BITS),
        ]
        path.write_text("\n".join(header + lines) + "\n")
        return meshlets, results


def main():
    parser = argparse.ArgumentParser(description="Write the cluster cull unit test vectors.")
    parser.add_argument("--seed", type=int, default=20240611)
    parser.add_argument("--random-groups", type=int, default=600)
    parser.add_argument("--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parents[1] / "cases" / "cluster_cull" / "vectors.hex")
    arguments = parser.parse_args()

    generator = Generator(arguments.seed)
    generator.seed = arguments.seed
    print("generating directed plane cases")
    generator.plane_cancellation(40)
    generator.plane_flush_and_special()
    generator.plane_threshold(arguments.random_groups // 2)
    print("generating directed cone cases")
    generator.cone_specials()
    generator.cone_threshold(60)
    generator.cone_ties(40)
    generator.cone_cancellation(300)
    print("generating random cases")
    generator.cone_random(arguments.random_groups)
    generator.plane_random(arguments.random_groups // 2)
    generator.random.shuffle(generator.groups)

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    meshlets, results = generator.write(arguments.output)
    print("  {:32s} {:>6s} {:>8s}".format("category", "count", "rejected"))
    for category in sorted(generator.counts):
        count, rejected = generator.counts[category]
        print("  {:32s} {:6d} {:8d}".format(category, count, rejected))
    print("wrote {} meshlets ({} rejected) to {}".format(meshlets, results, arguments.output))


if __name__ == "__main__":
    main()
