#!/usr/bin/env python3
"""Draw a placed or routed DEF with each cell coloured by the unit that holds it.

Writes a PPM picture, which make turns into PNG. Units are the kept instances of synthesis; clock, repair and
scan-enable buffers that the layout adds have no unit and are drawn grey.
"""
import argparse
import re
import sys

UNITS = [
    ("u_cluster_cull", (220, 60, 60)),
    ("u_compact", (60, 120, 220)),
    ("u_view_state", (240, 170, 40)),
    ("lane", (60, 180, 80)),
    ("u_input", (170, 80, 200)),
    ("u_triangle_fetch", (40, 190, 200)),
    ("u_vertex_out", (230, 110, 180)),
    ("u_slot_control", (140, 100, 50)),
]
OTHER = (150, 150, 150)
SRAM = (30, 30, 30)
BACKGROUND = (255, 255, 255)
OUTSIDE = (215, 215, 215)


def unit_of(name):
    name = name.replace("\\", "")
    for unit, colour in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "["):
            return unit, colour
    return None, OTHER


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("ppm")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    args = parser.parse_args()

    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    xs, ys = points[0::2], points[1::2]
    width, height = max(xs), max(ys)
    # The L's notch is the north-east quarter that the outline leaves out
    notch_x = sorted(set(xs))[1] if len(set(xs)) == 3 else width
    notch_y = sorted(set(ys))[1] if len(set(ys)) == 3 else height

    # Each cell is drawn as a square of one row's height at its origin, which is enough to see where a unit lies,
    # and each SRAM at its size of 33.25 x 46.8 um.
    sram_size = (round(33.25 * dbu), round(46.8 * dbu))
    row = round(0.27 * dbu)
    pw, ph = int(width / dbu * args.scale) + 1, int(height / dbu * args.scale) + 1
    pixels = bytearray(BACKGROUND * (pw * ph))

    def fill(x0, y0, x1, y1, colour):
        c0, c1 = max(0, int(x0 / dbu * args.scale)), min(pw - 1, int(x1 / dbu * args.scale))
        r0, r1 = max(0, int(y0 / dbu * args.scale)), min(ph - 1, int(y1 / dbu * args.scale))
        for r in range(r0, r1 + 1):
            line = (ph - 1 - r) * pw
            for c in range(c0, c1 + 1):
                pixels[3 * (line + c):3 * (line + c) + 3] = bytes(colour)

    fill(notch_x, notch_y, width, height, OUTSIDE)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    counts = {}
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M | re.S)
    for match in re.finditer(r"^\s*- .*?;", components, re.M | re.S):
        found = pattern.match(match.group(0))
        if not found:
            continue
        name, master, x, y, _ = found.groups()
        x, y = int(x), int(y)
        if master.startswith("fakeram"):
            fill(x, y, x + sram_size[0], y + sram_size[1], SRAM)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit, colour = unit_of(name)
        counts[unit or "added"] = counts.get(unit or "added", 0) + 1
        places.setdefault(unit or "added", []).append((x / dbu, y / dbu))
        fill(x, y, x + row, y + row, colour)

    with open(args.ppm, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (pw, ph))
        out.write(pixels)
    # Each unit's mean place and the range that holds the middle 80% of its cells
    def middle(values):
        values = sorted(values)
        return values[len(values) // 10], values[(9 * len(values)) // 10]
    for unit, colour in UNITS + [("added", OTHER)]:
        if unit in counts:
            xs = [p[0] for p in places[unit]]
            ys = [p[1] for p in places[unit]]
            x0, x1 = middle(xs)
            y0, y1 = middle(ys)
            print(f"unit map: {unit:18s} {counts[unit]:6d} cells, mean ({sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f}) um,"
                  f" x {x0:.0f} to {x1:.0f} um, y {y0:.0f} to {y1:.0f} um, colour {colour}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
