#!/usr/bin/env python3
# Spare cluster plan

import argparse
import re
import sys
from pathlib import Path

GRID_CONTENTS = [
    ("INVx2_ASAP7_75t_L", 2),
    ("BUFx2_ASAP7_75t_L", 1),
    ("NAND2xp5_ASAP7_75t_L", 2),
    ("NOR2xp33_ASAP7_75t_L", 2),
    ("AND2x2_ASAP7_75t_L", 1),
    ("OR2x2_ASAP7_75t_L", 2),
    ("AO22x1_ASAP7_75t_L", 1),
    ("OAI21xp5_ASAP7_75t_L", 1),
    ("XOR2xp5_ASAP7_75t_L", 1),
    ("SDFHx1_ASAP7_75t_L", 1),
    ("TIEHIx1_ASAP7_75t_L", 1),
    ("TIELOx1_ASAP7_75t_L", 1),
]

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def say(text):
    print(f"spare plan: {text}", file=sys.stderr, flush=True)


# Read the die, rows, SRAMs and the APB read drivers
def read_def(path, sram_size):
    text = path.read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*);", text, re.M).group(1))]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x0 = float(x) / units
        y0 = float(y) / units
        rows.append((x0, x0 + int(count) * float(step) / units, y0, y0 + 0.27))
    srams = []
    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        x = float(x) / units
        y = float(y) / units
        if master.startswith("fakeram"):
            width, height = sram_size
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            srams.append((name, x, x + width, y, y + height, orient))
        places[name] = (x, y)
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    drivers = {}
    loads = {}
    for block in nets.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split(";")[0])
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[name] = inst
            else:
                loads.setdefault(inst, []).append(name)
        if any(inst == "PIN" for inst, _ in pins):
            loads.setdefault("PIN", []).append(name)
    return die, rows, srams, places, drivers, loads


# Find the cells that drive the APB read data and error, and one level back
def apb_read_cells(drivers, loads):
    ports = [name for name in loads.get("PIN", []) if name.startswith("apb_prdata[") or name == "apb_pslverr"]
    first = {drivers[name] for name in ports if name in drivers}
    second = {drivers[net] for inst in first for net in loads.get(inst, []) if net in drivers}
    return sorted(first | second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("level")
    parser.add_argument("--pitch", type=float, default=20.0)
    parser.add_argument("--bound", type=float, default=22.0)
    parser.add_argument("--apb", default="")
    parser.add_argument("--apb-clusters", type=int, default=0)
    parser.add_argument("--keep-grid", type=Path, help="earlier plan whose grid clusters are kept; far corners and APB clusters are placed again")
    arguments = parser.parse_args()

    sram_size = (33.25, 46.8)
    say(f"reading {arguments.def_file}")
    die, rows, srams, places, drivers, loads = read_def(arguments.def_file, sram_size)
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    say(f"{len(rows)} rows, {len(srams)} SRAMs, die {width:.2f} x {height:.2f} um")

    # Keep clusters off the SRAMs and their pin edges
    # Rows stop 2 um short of an SRAM. A cluster also keeps 6 um off the pin edge, where the pin wires fan out.
    margin = 3.0
    keep_out = []
    for name, x0, x1, y0, y1, orient in srams:
        pins_east = orient in ("FN", "S")
        keep_out.append((x0 - (2.0 if pins_east else 6.0), x1 + (6.0 if pins_east else 2.0), y0 - 2.0, y1 + 2.0))

    def in_rows(x, y):
        for x0, x1, y0, y1 in rows:
            if y0 <= y < y1 and x0 + margin <= x <= x1 - margin:
                return True
        return False

    def blocked(x, y):
        return any(x0 < x < x1 and y0 < y < y1 for x0, x1, y0, y1 in keep_out)

    def legal(x, y):
        return in_rows(x, y) and not blocked(x, y) and 1.0 <= y <= height - 1.0

    # Lay the grid, or keep that of an earlier plan
    clusters = []
    moved = []
    pitch = arguments.pitch
    kept_corners = 0
    if arguments.keep_grid:
        kept = arguments.keep_grid.read_text()
        counts = re.search(r"^# (\d+) points of a \S+ um grid, (\d+) along SRAM edges, (\d+) at far corners", kept, re.M)
        clusters = [(float(x), float(y)) for x, y in re.findall(r"^cluster c\d+ grid (\S+) (\S+)$", kept, re.M)]
        if not counts or not clusters:
            say(f"{arguments.keep_grid} holds no grid to keep")
            return 1
        grid_count, edge_count, kept_corners = (int(value) for value in counts.groups())
        say(f"{len(clusters)} grid clusters kept from {arguments.keep_grid}")
    columns = 0 if arguments.keep_grid else int(width // pitch)
    lines = -1 if arguments.keep_grid else int(height // pitch)
    for j in range(lines + 1):
        for i in range(columns + 1):
            x = pitch / 2 + i * pitch
            y = pitch / 2 + j * pitch
            if x > width or y > height:
                continue
            if legal(x, y):
                clusters.append((x, y))
                continue
            inside = [box for box in keep_out if box[0] < x < box[1] and box[2] < y < box[3]]
            if not inside:
                continue
            x0, x1, y0, y1 = inside[0]
            candidates = sorted([(x - x0, x0 - margin, y), (x1 - x, x1 + margin, y), (y - y0, x, y0 - margin), (y1 - y, x, y1 + margin)])
            for _, u, v in candidates:
                if legal(u, v):
                    moved.append((u, v))
                    break

    # Add the points moved off the SRAMs, along their edges
    if not arguments.keep_grid:
        grid_count = len(clusters)
        for u, v in moved:
            if all(abs(u - x) + abs(v - y) >= 10.0 for x, y in clusters):
                clusters.append((u, v))
        edge_count = len(clusters) - grid_count
        say(f"{grid_count} grid points in the rows, {edge_count} added along SRAM edges")

    # Fill the far corners
    # Every point of the rows must lie within the bound of a cluster, with room for legalization.
    samples = []
    for x0, x1, y0, y1 in rows:
        if (round(y0 / 0.27) % 4) != 0:
            continue
        x = x0 + 0.5
        while x < x1:
            samples.append((x, y0 + 0.135))
            x += 1.0
    nearest = [min(abs(x - u) + abs(y - v) for u, v in clusters) for x, y in samples]
    corner_count = kept_corners
    while True:
        worst = max(range(len(samples)), key=lambda k: nearest[k])
        if nearest[worst] <= arguments.bound:
            break
        x, y = samples[worst]
        offsets = sorted(((0.5 * i, 0.5 * j) for i in range(-16, 17) for j in range(-16, 17)), key=lambda d: abs(d[0]) + abs(d[1]))
        for dx, dy in offsets:
            if legal(x + dx, y + dy):
                x, y = x + dx, y + dy
                break
        else:
            say(f"no legal place near ({x:.1f}, {y:.1f})")
            return 1
        clusters.append((x, y))
        corner_count += 1
        nearest = [min(d, abs(sx - x) + abs(sy - y)) for d, (sx, sy) in zip(nearest, samples)]
    say(f"{corner_count - kept_corners} added at far corners, largest distance {max(nearest):.1f} um over {len(samples)} samples")

    # Place the APB spares on the read path
    apb = []
    if arguments.apb_clusters:
        cells = apb_read_cells(drivers, loads)
        points = sorted(places[name] for name in cells if name in places)
        if not points:
            say("no APB read driver found")
            return 1
        for k in range(arguments.apb_clusters):
            x, y = points[(2 * k + 1) * len(points) // (2 * arguments.apb_clusters)]
            apb.append((x, y))
        say(f"{len(cells)} APB read cells between x {points[0][0]:.1f} and {points[-1][0]:.1f} um")

    # Write the plan
    clusters.sort(key=lambda point: (round(point[1], 3), round(point[0], 3)))
    if arguments.keep_grid:
        print(f"# Spare cluster plan of {arguments.level}, generated by scripts/spare_plan.py from the level's placed DEF with the grid of its release 1.3 plan kept; make spare-plan-kept writes it again")
    else:
        print(f"# Spare cluster plan of {arguments.level}, generated by scripts/spare_plan.py from the level's placed DEF; make spare-plan writes it again")
    print(f"# {grid_count} points of a {pitch:g} um grid, {edge_count} along SRAM edges, {corner_count} at far corners, {len(apb)} beside the APB read path")
    print("contents grid " + " ".join(f"{master}:{count}" for master, count in GRID_CONTENTS))
    if apb:
        print("contents apb " + arguments.apb)
    for index, (x, y) in enumerate(clusters):
        print(f"cluster c{index:03d} grid {x:.3f} {y:.3f}")
    for index, (x, y) in enumerate(apb):
        print(f"cluster a{index} apb {x:.3f} {y:.3f}")
    say(f"{len(clusters)} grid clusters and {len(apb)} APB clusters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
