#!/usr/bin/env python3
# Hand-off views against the routed block

import argparse
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("SS", "FF")
RESETS = ("rst_n", "presetn")
# Arcs are reported by port group, with the APB's combinational arcs and the reset pins' arcs apart
ARC_CLASSES = {"ms": "ms_*", "prim": "prim_*", "vtx": "vtx_*", "apb": "apb_*", "scan": "scan_*",
               "comb": "apb_* combinational", "reset": "rst_n and presetn"}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7")
SESSION_SECONDS = 1800

# Tolerance between the model and the flat timing, in ps
# Both are timed on the same parasitics, with no derate and no port driver, so setup and hold agree to
# the model's rounding. A timer reads a clock-to-output or combinational table at its load plus the output pin's own
# capacitance, which holds the wire to the pin, but it leaves out that wire's resistance. The most
# resistive output wire (prim_data[83], 3.0 kOhm from its buffer) delays the 4 fF load by at most 12 ps.
TOLERANCE_PS = 12.0


def say(text):
    print(f"check-views: {text}", flush=True)


# Parse a Liberty file into nested groups
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!]+|[{}();:,]', text)


def liberty_group(tokens, at):
    group = {"attributes": {}, "groups": []}
    while at < len(tokens) and tokens[at] != "}":
        name = tokens[at]
        if tokens[at + 1] == ":":
            group["attributes"][name] = tokens[at + 2].strip('"')
            at += 3
            if tokens[at] == ";":
                at += 1
            continue
        close = tokens.index(")", at)
        arguments = [token.strip('"') for token in tokens[at + 2:close] if token != ","]
        at = close + 1
        if at < len(tokens) and tokens[at] == "{":
            child, at = liberty_group(tokens, at + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
            at += 1
        else:
            group["attributes"].setdefault(name, arguments)
            if at < len(tokens) and tokens[at] == ";":
                at += 1
    return group, at


def numbers(values):
    return [float(value) for entry in values for value in entry.split(",") if value.strip()]


# Read a table at one index, linear between and beyond its points
def table_value(table, index):
    values = numbers(table["attributes"]["values"])
    if len(values) == 1:
        return values[0]
    axis = numbers(table["attributes"]["index_1"])
    upper = next((i for i, point in enumerate(axis) if point >= index), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    fraction = (index - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


# Collect the model's checks and clock-to-output delays, by port, clock, kind and edge
def liberty_arcs(path, load):
    tokens = liberty_tokens(path.read_text())
    library, _ = liberty_group(tokens, 0)
    cell = next(group for group in library["groups"][0]["groups"] if group["type"] == "cell")
    kinds = {"setup_rising": ("setup", "constraint"), "hold_rising": ("hold", "constraint"),
             "rising_edge": ("output", "cell"), "combinational": ("comb", "cell")}
    arcs = {}
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    pins += [pin for bus in cell["groups"] if bus["type"] == "bus" for pin in bus["groups"] if pin["type"] == "pin"]
    for pin in pins:
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = kinds.get(timing["attributes"].get("timing_type"))
            if kind is None:
                continue
            # Read an output where a timer does, at the load plus the pin's own wire
            index = load + float(pin["attributes"].get("capacitance", 0)) if kind[0] in ("output", "comb") else load
            for table in timing["groups"]:
                if table["type"] in (f"rise_{kind[1]}", f"fall_{kind[1]}", "cell_rise", "cell_fall"):
                    edge = "rise" if "rise" in table["type"] else "fall"
                    key = (pin["arguments"][0], timing["attributes"]["related_pin"], kind[0], edge)
                    arcs[key] = table_value(table, index)
    return arcs


# Parse the abstract
def read_lef(path, units):
    macro = {"size": None, "origin": (0, 0), "foreign": None, "pins": {}, "obstructions": defaultdict(list)}
    pin = None
    layer = None
    in_obstructions = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "ORIGIN":
            macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
        elif words[0] == "FOREIGN":
            macro["foreign"] = tuple(round(float(word) * units) for word in words[2:4])
        elif words[0] == "PIN":
            pin = {"direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "END" and pin is not None and len(words) > 1:
            pin = None
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(word) * units) for word in words[1:5])
            if in_obstructions:
                macro["obstructions"][layer].append(rect)
            elif pin is not None:
                pin["shapes"].append((layer, rect))
        elif words[0] == "END" and in_obstructions:
            in_obstructions = False
    return macro


# Read the die outline and the placed cells from the DEF
def read_def(path):
    outline = None
    components = {}
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(points[0::2], points[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif in_components and line.startswith("    - "):
                words = line.split()
                components[words[1].replace("\\", "")] = words[2]
            elif line.startswith("END COMPONENTS"):
                break
    if outline is not None and len(outline) == 2:
        (x1, y1), (x2, y2) = outline
        outline = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return outline, components


def inside(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


# Split the bounding box into the pieces outside the outline
def notch_pieces(polygon):
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    pieces = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not inside(polygon, (x1 + x2) / 2, (y1 + y2) / 2):
                pieces.append((x1, y1, x2, y2))
    return pieces


# Place a rectangle of the SRAM's own frame in the block
def place(rect, box, orient):
    width = box[2] - box[0]
    height = box[3] - box[1]
    x1, y1, x2, y2 = rect
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    if orient not in ("R0", "MY", "MX", "R180"):
        return None
    return (box[0] + x1, box[1] + y1, box[0] + x2, box[1] + y2)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Tell whether a union of rectangles covers a target
class Cover:
    BUCKET = 10000

    def __init__(self, rects):
        self.buckets = defaultdict(list)
        for rect in rects:
            for column in range(rect[0] // self.BUCKET, rect[2] // self.BUCKET + 1):
                self.buckets[column].append(rect)

    def covers(self, target):
        found = {rect for column in range(target[0] // self.BUCKET, target[2] // self.BUCKET + 1)
                 for rect in self.buckets[column] if overlap(rect, target)}
        xs = sorted({target[0], target[2]} | {x for rect in found for x in (rect[0], rect[2])
                                               if target[0] < x < target[2]})
        ys = sorted({target[1], target[3]} | {y for rect in found for y in (rect[1], rect[3])
                                               if target[1] < y < target[3]})
        for x1, x2 in zip(xs, xs[1:]):
            for y1, y2 in zip(ys, ys[1:]):
                x, y = (x1 + x2) / 2, (y1 + y2) / 2
                if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in found):
                    return False
        return True


# Run one session of the layout tool
def session(mode, arguments, work):
    result = work / f"{mode}.txt"
    log = work / f"{mode}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_RESULT=str(result), CHECK_DEF=str(arguments.definition),
                       CHECK_SDC=str(arguments.sdc), CHECK_SPEF=str(arguments.spef))
    command = ["openroad", "-no_init", "-threads", "1", "-exit", "scripts/check_views.tcl"]
    try:
        with open(log, "w") as log_file:
            status = subprocess.run(command, env=environment, stdout=log_file, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{mode} session did not finish ({error})"
    last = "layout facts written" if mode == "layout" else f"{mode} combinational arcs timed"
    finished = result.exists() and f"check-views: {last}" in log.read_text()
    if status != 0 or not finished:
        return None, f"{mode} session failed with status {status}, see {log}"
    return [line.split() for line in result.read_text().splitlines()], None


def check_netlist(arguments, components):
    problems = []
    view = arguments.views / "mcp_final.v"
    signoff = tomllib.loads(arguments.signoff.read_text())["files"]

    # Compare the view with the final netlist
    if view.read_bytes() != arguments.netlist.read_bytes():
        problems.append(f"{view} differs from {arguments.netlist}")

    # Compare its cells with the routed DEF that the sign-off reads
    if Path(signoff["def"]).resolve() != arguments.definition.resolve():
        problems.append(f"the sign-off reads {signoff['def']}, not {arguments.definition}")
    text = view.read_text()
    cells = {name.replace("\\", ""): master
             for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, flags=re.M)
             if master not in ("module", "input", "output", "wire")}
    logic = {name: master for name, master in components.items() if not PHYSICAL_CELLS.match(master)}
    for name in sorted(set(cells) ^ set(logic))[:5]:
        problems.append(f"cell {name} is in {'the view only' if name in cells else 'the DEF only'}")
    for name in sorted(name for name in set(cells) & set(logic) if cells[name] != logic[name])[:5]:
        problems.append(f"cell {name} is {cells[name]} in the view and {logic[name]} in the DEF")

    # Compare its ports with the synthesized netlist's
    def ports(netlist_text):
        return set(re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", netlist_text, flags=re.M))
    synthesized = Path(signoff["synth"])
    if ports(text) != ports(synthesized.read_text()):
        problems.append(f"ports differ from {synthesized}")
    return problems, f"{len(cells)} cells as in the DEF, ports as in {synthesized}"


def check_lef(arguments, facts, outline):
    units = int(next(line[1] for line in facts if line[0] == "units"))
    lef = read_lef(arguments.views / "mcp.lef", units)
    results = []

    # Compare size and origin with the die
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    problems = []
    size = (max(xs) - min(xs), max(ys) - min(ys))
    if lef["size"] != size:
        problems.append(f"size {lef['size']} against the die's {size}")
    if lef["origin"] != (-min(xs), -min(ys)) or lef["foreign"] not in (None, (0, 0)):
        problems.append(f"origin {lef['origin']} and foreign {lef['foreign']} against the die at {min(xs)} {min(ys)}")
    results.append(("lef size", problems, f"{size[0] / units} x {size[1] / units} um, origin 0 0"))

    # Compare every pin
    problems = []
    shift = (min(xs), min(ys), min(xs), min(ys))
    pins = defaultdict(lambda: {"direction": None, "shapes": []})
    for line in facts:
        if line[0] == "pin":
            pins[line[1]]["direction"] = line[2]
            rect = tuple(int(value) - offset for value, offset in zip(line[4:8], shift))
            pins[line[1]]["shapes"].append((line[3], rect))
    for name in sorted(set(pins) ^ set(lef["pins"])):
        problems.append(f"pin {name} is in the {'DEF' if name in pins else 'LEF'} only")
    for name in sorted(set(pins) & set(lef["pins"])):
        if pins[name]["direction"] != lef["pins"][name]["direction"]:
            problems.append(f"pin {name} is {lef['pins'][name]['direction']}, {pins[name]['direction']} in the DEF")
        if sorted(pins[name]["shapes"]) != sorted(lef["pins"][name]["shapes"]):
            problems.append(f"pin {name} at {sorted(lef['pins'][name]['shapes'])[:2]}, "
                            f"in the DEF at {sorted(pins[name]['shapes'])[:2]}")
    results.append(("lef pins", problems, f"{len(pins)} pins with direction, layer and position"))

    # Check the notch on every routing layer
    problems = []
    routing = [line[1] for line in facts if line[0] == "routing"]
    covers = {layer: Cover(lef["obstructions"][layer]) for layer in routing}
    pieces = notch_pieces(outline)
    for layer in routing:
        for piece in pieces:
            if not covers[layer].covers(piece):
                problems.append(f"notch {piece} open on {layer}")
    if not pieces:
        problems.append("the die has no notch")
    results.append(("lef notch", problems, f"{len(pieces)} piece obstructed on {' '.join(routing)}"))

    # Check over each SRAM the macro's and the power grid's blockages
    problems = []
    blocking = {layer: Cover(lef["obstructions"][layer] +
                             [rect for pin in lef["pins"].values() for shape_layer, rect in pin["shapes"]
                              if shape_layer == layer]) for layer in routing}
    srams = {line[1]: (line[2], tuple(int(value) for value in line[4:8])) for line in facts if line[0] == "sram"}
    layers = defaultdict(set)
    for line in facts:
        if line[0] not in ("sram_obstruction", "grid") or line[2] not in blocking:
            continue
        rect = tuple(int(value) for value in line[3:7])
        for name, (orient, box) in srams.items():
            if line[0] == "sram_obstruction":
                if line[1] != name:
                    continue
                rect = place(rect, box, orient)
                if rect is None:
                    problems.append(f"{name} has an orientation {orient} that the check does not place")
                    continue
            if not overlap(rect, box):
                continue
            clipped = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
            clipped = tuple(value - offset for value, offset in zip(clipped, shift))
            layers[name].add(line[2])
            if not blocking[line[2]].covers(clipped):
                what = "SRAM obstruction" if line[0] == "sram_obstruction" else "power grid"
                problems.append(f"{what} on {line[2]} at {clipped} over {name} is open")
    for name in sorted(srams):
        if not layers[name]:
            problems.append(f"nothing blocks routing over {name}")
    summary = f"{len(srams)} SRAMs blocked on {' '.join(sorted(set().union(*layers.values())))}"
    results.append(("lef srams", problems, summary))
    return results


def arc_class(port, kind):
    if port in RESETS:
        return "reset"
    if kind == "comb":
        return "comb"
    return port.split("_")[0]


def check_liberty(corner, flat, load, views):
    arcs = liberty_arcs(views / f"mcp_{corner}.lib", load)
    arcs = {key: value for key, value in arcs.items() if arc_class(key[0], key[2]) in ARC_CLASSES}
    measured = {(line[1], line[3], line[0], line[2]): float(line[4]) for line in flat}
    problems = []
    worst = defaultdict(lambda: (0.0, None))
    counts = defaultdict(int)
    for key in sorted(set(arcs) | set(measured)):
        port, clock, kind, edge = key
        group = arc_class(port, kind)
        if key not in arcs:
            problems.append(f"{port} has no {kind} {edge} arc to {clock} in the model")
            continue
        if key not in measured:
            problems.append(f"{port} has a {kind} {edge} arc to {clock} in the model and none in the block")
            continue
        counts[group] += 1
        difference = arcs[key] - measured[key]
        if abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, key)
        if abs(difference) > TOLERANCE_PS:
            problems.append(f"{port} {kind} {edge} to {clock}: model {arcs[key]:.1f} ps, "
                            f"block {measured[key]:.1f} ps")
    for group, label in ARC_CLASSES.items():
        difference, key = worst[group]
        where = f" ({key[0]} {key[2]} {key[3]}{' from ' + key[1] if group == 'comb' else ''})" if key else ""
        say(f"liberty {corner} {label}: {counts[group]} arcs, largest difference {difference:+.2f} ps{where}")
        if not counts[group]:
            problems.append(f"no {label} arc was compared")
    return problems, f"{sum(counts.values())} arcs compared with a tolerance of {TOLERANCE_PS} ps"


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the routed block.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--def", dest="definition", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()

    # Check that every input is there
    inputs = [arguments.views / name for name in ("mcp.lef", "mcp_final.v", *(f"mcp_{c}.lib" for c in CORNERS))]
    inputs += [arguments.definition, arguments.netlist, arguments.spef, arguments.sdc, arguments.signoff]
    missing = [str(path) for path in inputs if not path.is_file() or path.stat().st_size == 0]
    if missing:
        for path in missing:
            say(f"missing or empty: {path}")
        say("FAIL (missing inputs)")
        return 1
    arguments.work.mkdir(parents=True, exist_ok=True)
    load = float(re.search(r"set_load\s+(\S+)\s+\[all_outputs\]", arguments.sdc.read_text()).group(1))

    # Start the layout session and one timing session for each corner
    say(f"reading {arguments.definition} in {1 + len(CORNERS)} sessions")
    pool = ThreadPoolExecutor(max_workers=1 + len(CORNERS))
    sessions = {mode: pool.submit(session, mode, arguments, arguments.work) for mode in ("layout", *CORNERS)}
    failed = []

    def report(name, problems, summary):
        for problem in problems[:10]:
            say(f"{name}: {problem}")
        if len(problems) > 10:
            say(f"{name}: {len(problems) - 10} more")
        say(f"{name}: {'FAIL' if problems else 'PASS'}, {summary}")
        if problems:
            failed.append(name)

    # Compare the netlist while the sessions run
    outline, components = read_def(arguments.definition)
    report("netlist", *check_netlist(arguments, components))

    # Compare the abstract
    facts, error = sessions["layout"].result()
    if error:
        report("lef", [error], "not compared")
    else:
        for name, problems, summary in check_lef(arguments, facts, outline):
            report(name, problems, summary)

    # Compare each corner's model
    for corner in CORNERS:
        flat, error = sessions[corner].result()
        if error:
            report(f"liberty {corner}", [error], "not compared")
        else:
            report(f"liberty {corner}", *check_liberty(corner, flat, load, arguments.views))

    say(f"FAIL ({', '.join(failed)})" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
