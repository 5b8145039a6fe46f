#!/usr/bin/env python3
# Spare cluster map

import argparse
import re
import sys

LOGIC = (200, 200, 200)
SRAM = (40, 40, 40)
GRID = (220, 30, 30)
APB = (30, 90, 220)
BACKGROUND = (255, 255, 255)
OUTSIDE = (235, 235, 235)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("ppm")
    parser.add_argument("--scale", type=float, default=3.0)
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    xs, ys = points[0::2], points[1::2]
    width, height = max(xs), max(ys)
    notch_x = sorted(set(xs))[1] if len(set(xs)) == 3 else width
    notch_y = sorted(set(ys))[1] if len(set(ys)) == 3 else height
    scale = arguments.scale
    columns, lines = int(width / dbu * scale) + 1, int(height / dbu * scale) + 1
    pixels = bytearray(BACKGROUND * (columns * lines))

    def fill(x0, y0, x1, y1, colour):
        c0, c1 = max(0, int(x0 / dbu * scale)), min(columns - 1, int(x1 / dbu * scale))
        r0, r1 = max(0, int(y0 / dbu * scale)), min(lines - 1, int(y1 / dbu * scale))
        for r in range(r0, r1 + 1):
            line = (lines - 1 - r) * columns
            pixels[3 * (line + c0):3 * (line + c1 + 1)] = bytes(colour) * (c1 - c0 + 1)

    # Draw the cells and SRAMs
    fill(notch_x, notch_y, width, height, OUTSIDE)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    row = round(0.27 * dbu)
    clusters = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        x, y = int(x), int(y)
        if master.startswith("fakeram"):
            size = (round(33.25 * dbu), round(46.8 * dbu))
            if orient in ("E", "W", "FE", "FW"):
                size = size[::-1]
            fill(x, y, x + size[0], y + size[1], SRAM)
        elif name.startswith("spare_"):
            clusters.setdefault(name.split("_")[1], []).append((x, y))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            fill(x, y, x + row, y + row, LOGIC)

    # Mark each cluster at its cells' mean
    half = round(1.5 * dbu)
    for cluster, places in clusters.items():
        x = sum(p[0] for p in places) / len(places)
        y = sum(p[1] for p in places) / len(places)
        fill(x - half, y - half, x + half, y + half, APB if cluster.startswith("a") else GRID)

    with open(arguments.ppm, "wb") as out:
        out.write(b"P6 %d %d 255\n" % (columns, lines))
        out.write(pixels)
    grid = sum(1 for cluster in clusters if not cluster.startswith("a"))
    print(f"spare map: {grid} grid clusters in red, {len(clusters) - grid} APB clusters in blue, wrote {arguments.ppm}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
