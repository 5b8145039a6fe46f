#!/usr/bin/env python3
# Spare cell clusters

import argparse
import glob
import os
import re
import sys
from collections import Counter

from netlist import net_name, read_verilog

SHORT_NAMES = {
    "INVx2": "inv", "BUFx2": "buf", "NAND2xp5": "nand2", "NOR2xp33": "nor2", "AND2x2": "and2", "OR2x2": "or2",
    "AO22x1": "ao22", "OAI21xp5": "oai21", "XOR2xp5": "xor2", "SDFHx1": "dff", "TIEHIx1": "tiehi", "TIELOx1": "tielo",
}
GRID_CONTENTS = {
    "INVx2_ASAP7_75t_L": 2, "BUFx2_ASAP7_75t_L": 1, "NAND2xp5_ASAP7_75t_L": 2, "NOR2xp33_ASAP7_75t_L": 2,
    "AND2x2_ASAP7_75t_L": 1, "OR2x2_ASAP7_75t_L": 2, "AO22x1_ASAP7_75t_L": 1, "OAI21xp5_ASAP7_75t_L": 1,
    "XOR2xp5_ASAP7_75t_L": 1, "SDFHx1_ASAP7_75t_L": 1, "TIEHIx1_ASAP7_75t_L": 1, "TIELOx1_ASAP7_75t_L": 1,
}
KINDS = ("grid", "apb")
SPARE_NAME = re.compile(r"^spare_(\w+)_(" + "|".join(SHORT_NAMES.values()) + r")_(\d+)$")
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_(L|SL|R)$")
SPARE_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|SL|R)$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_(L|SL|R)$")
HOLD_BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_TREE_CELL = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM = re.compile(r"^fakeram")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
ROTATED = {"E", "W", "FE", "FW"}
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
SHOWN_PER_PART = 10
SHOWN_IN_ALL = 20


def say(text):
    print(f"spares: {text}", flush=True)


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def short_name(master):
    match = CELL.match(master)
    return SHORT_NAMES.get(match.group(1)) if match else None


def spare_kind(short):
    if short == "dff":
        return "flop"
    if short in ("tiehi", "tielo"):
        return "tie"
    return "gate"


def read_plan(path):
    """Return the contents {kind: {master: count}} and the clusters {name: (kind, x, y)} of a plan file."""
    contents = {}
    clusters = {}
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            if words[0] == "contents" and len(words) >= 3:
                kind = words[1]
                if kind in contents:
                    raise ValueError(f"{where}: second contents line for {kind}")
                cells = {}
                for item in words[2:]:
                    master, _, count = item.rpartition(":")
                    if not master or not count.isdigit() or int(count) < 1 or master in cells:
                        raise ValueError(f"{where}: unread item {item}")
                    cells[master] = int(count)
                contents[kind] = cells
            elif words[0] == "cluster" and len(words) == 5:
                name, kind = words[1], words[2]
                if name in clusters:
                    raise ValueError(f"{where}: second cluster {name}")
                try:
                    clusters[name] = (kind, float(words[3]), float(words[4]))
                except ValueError:
                    raise ValueError(f"{where}: unread place {words[3]} {words[4]}") from None
            else:
                raise ValueError(f"{where}: unread line {line.strip()[:80]}")
    return contents, clusters


def read_eco_list(path):
    """Return the taken spares {instance: (master, label)} of an ECO list and the lines that could not be read."""
    taken = {}
    problems = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            if len(words) != 3:
                problems.append(f"{where}: unread line {line.strip()[:80]}")
            elif words[0] in taken:
                problems.append(f"{where}: {words[0]} listed a second time")
            else:
                taken[words[0]] = (words[1], words[2])
    if not taken and not problems:
        problems.append(f"{path}: lists no spare")
    return taken, problems


def read_lef(paths):
    """Return the sizes {master: (width, height)} in microns and the pin directions {master: {pin: direction}}."""
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as library:
            for line in library:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    directions[macro][pin] = "INPUT"
                elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif pin is not None and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    directions[macro][pin] = words[1]
    return sizes, directions


def read_def(path):
    """Return the distance units and the components {name: (master, status, x, y, orientation)} of a DEF."""
    units = None
    components = {}
    declared = None
    statement = ""
    with open(path) as design:
        for line in design:
            text = line.strip()
            if declared is None:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"] and len(words) > 1:
                    declared = int(words[1])
                continue
            if text == "END COMPONENTS":
                break
            statement = f"{statement} {text}" if statement else text
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise ValueError(f"unread component in {path}: {statement[:120]}")
            name, master, rest = match.groups()
            placement = PLACEMENT.search(rest)
            if placement:
                status, x, y, orientation = placement.groups()
                components[re.sub(r"\\(.)", r"\1", name)] = (master, status, int(x), int(y), orientation)
            else:
                components[re.sub(r"\\(.)", r"\1", name)] = (master, "UNPLACED", 0, 0, "N")
            statement = ""
        else:
            raise ValueError(f"no whole COMPONENTS section in {path}")

    # Check the end of the file, to catch a DEF cut short after its components
    with open(path, "rb") as design:
        design.seek(max(0, os.path.getsize(path) - 4096))
        if not re.search(rb"^END DESIGN\s*$", design.read(), re.M):
            raise ValueError(f"{path} does not end with END DESIGN")
    if units is None:
        raise ValueError(f"no distance units in {path}")
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(components)}")
    return units, components


def read_ports(path, top):
    """Return the bit names of a module's input and output ports."""
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    ports = {"input": [], "output": [], "inout": []}
    for direction, high, low, names in PORT.findall(match.group(1) if match else ""):
        for name in names.split(","):
            name = net_name(name)
            if high:
                ports[direction] += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            else:
                ports[direction].append(name)
    return ports


class Connectivity:
    def __init__(self, aliases, instances, ports, directions):
        self.parent = {}
        for left, rights in aliases.items():
            for right in rights:
                self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        self.unknown = []
        for name, (cell, pins) in instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                self.unknown.append(f"{name}: no LEF macro {cell}")
                continue
            for pin, net in pins.items():
                for bit_pin, bit_net in self.expand(pin, net):
                    direction = cell_pins.get(bit_pin, cell_pins.get(pin))
                    if direction is None:
                        self.unknown.append(f"{name}: no pin {bit_pin} in LEF macro {cell}")
                        continue
                    root = self.find(bit_net)
                    self.pins[(name, bit_pin)] = root
                    if direction in ("OUTPUT", "INOUT"):
                        self.drivers.setdefault(root, []).append((name, bit_pin))
                    if direction in ("INPUT", "INOUT"):
                        self.loads.setdefault(root, []).append((name, bit_pin))
        for direction, names in ports.items():
            for port in names:
                root = self.find(port)
                if direction in ("input", "inout"):
                    self.drivers.setdefault(root, []).append(("port", port))
                if direction in ("output", "inout"):
                    self.loads.setdefault(root, []).append(("port", port))

    @staticmethod
    def expand(pin, net):
        # Bus pins come as a concatenation, most significant bit first
        if not net.startswith("{"):
            return [(pin, net)]
        parts = [net_name(part) for part in net.strip("{}").split(",")]
        width = len(parts)
        return [(f"{pin}[{width - 1 - index}]", part) for index, part in enumerate(parts)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second


def tie_problem(connectivity, instances, name, pin, cluster):
    """Return why a spare input is not tied within its cluster, or None."""
    root = connectivity.pins.get((name, pin))
    if root is None:
        return f"{name} {pin}: unconnected, not on a tie cell"
    drivers = connectivity.drivers.get(root, [])
    if len(drivers) != 1:
        return f"{name} {pin}: net {root} has {plural(len(drivers), 'driver')}, not on a tie cell"
    driver, driver_pin = drivers[0]
    if driver == "port":
        return f"{name} {pin}: net {root} driven by the port {driver_pin}, not on a tie cell"
    cell = instances[driver][0]
    parsed = SPARE_NAME.match(driver)
    if not TIE_CELL.match(cell) or not parsed:
        return f"{name} {pin}: net {root} driven by {driver} ({cell}), not on a tie cell"
    if parsed.group(1) != cluster:
        return f"{name} {pin}: on the tie cell {driver} of cluster {parsed.group(1)}"
    return None


def tie_driver(connectivity, instances, name, pin):
    """Return the tie cell that drives a pin's net, or None."""
    root = connectivity.pins.get((name, pin))
    for driver, driver_pin in connectivity.drivers.get(root, []) if root is not None else []:
        if driver != "port" and TIE_CELL.match(instances[driver][0]):
            return driver
    return None


def in_use(connectivity, instances, directions, name):
    """Return whether a spare gate has an input off the tie cells or an output with loads."""
    for pin, direction in directions[instances[name][0]].items():
        if direction == "INPUT" and tie_driver(connectivity, instances, name, pin) is None:
            return True
        if direction == "OUTPUT" and connectivity.loads.get(connectivity.pins.get((name, pin)), []):
            return True
    return False


def trace_back(connectivity, instances, directions, name, pin, passable):
    """Follow a pin back through single-input cells that match passable; return the driver where it stops and a description."""
    root = connectivity.pins.get((name, pin))
    seen = set()
    while True:
        if root is None:
            return None, "an unconnected pin"
        drivers = connectivity.drivers.get(root, [])
        if len(drivers) != 1:
            return None, f"net {root} with {plural(len(drivers), 'driver')}"
        driver, driver_pin = drivers[0]
        if driver == "port":
            return drivers[0], f"the port {driver_pin}"
        cell = instances[driver][0]
        inputs = [input_pin for input_pin, direction in directions[cell].items() if direction == "INPUT"]
        if not passable.match(cell) or len(inputs) != 1:
            return drivers[0], f"{driver} {driver_pin} ({cell})"
        if driver in seen:
            return drivers[0], f"a loop at {driver} ({cell})"
        seen.add(driver)
        root = connectivity.pins.get((driver, inputs[0]))


def scan_ends(connectivity, instances, hold_buffers, root, seen):
    """Return the wrong loads met while following a scan output through hold buffers, and the right ends reached."""
    wrong = []
    ends = 0
    for name, pin in connectivity.loads.get(root, []):
        if name == "port":
            if pin.startswith("scan_out["):
                ends += 1
            else:
                wrong.append(f"port {pin}")
            continue
        cell = instances[name][0]
        if pin == "SI" and SCAN_FLOP.match(cell):
            ends += 1
        elif name in hold_buffers and name not in seen:
            seen.add(name)
            output = connectivity.pins.get((name, hold_buffers[name]))
            if output is None:
                wrong.append(f"{name} (hold buffer with no output net)")
                continue
            more_wrong, more_ends = scan_ends(connectivity, instances, hold_buffers, output, seen)
            wrong += more_wrong
            ends += more_ends
        else:
            wrong.append(f"{name} {pin} ({cell})")
    return wrong, ends


def centre(component, sizes, units):
    master, status, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def nearest(point, places):
    """Return the Manhattan distance and the name of the place nearest a point."""
    x, y = point
    return min((abs(x - place_x) + abs(y - place_y), name) for name, (place_x, place_y) in places.items())


class Report:
    def __init__(self):
        self.failed = []
        self.shown = 0

    def part(self, label, problems):
        if not problems:
            say(f"{label}: pass")
            return
        self.failed.append(label)
        say(f"{label}: {plural(len(problems), 'problem')}")
        room = max(0, min(SHOWN_PER_PART, SHOWN_IN_ALL - self.shown))
        for problem in problems[:room]:
            say(f"  {problem}")
        self.shown += min(room, len(problems))
        if len(problems) > room:
            say(f"  and {len(problems) - room} more in {label}")

    def finish(self):
        if self.failed:
            say(f"FAIL ({', '.join(self.failed)})")
            return 1
        say("PASS")
        return 0


def check_plan(contents, clusters):
    problems = []
    for kind in KINDS:
        if kind not in contents:
            problems.append(f"no contents line for {kind} clusters")
        elif not any(cluster_kind == kind for cluster_kind, x, y in clusters.values()):
            problems.append(f"no {kind} cluster")
    for kind, cells in contents.items():
        if kind not in KINDS:
            problems.append(f"contents of unknown kind {kind}")
        shorts = Counter(short_name(master) for master in cells)
        for master in cells:
            if short_name(master) is None:
                problems.append(f"{kind} cluster holds {master}, which has no spare name")
            elif shorts[short_name(master)] > 1:
                problems.append(f"{kind} cluster holds two masters named {short_name(master)}")
    if "grid" in contents and contents["grid"] != GRID_CONTENTS:
        for master in sorted(set(GRID_CONTENTS) | set(contents["grid"])):
            planned, fixed = contents["grid"].get(master, 0), GRID_CONTENTS.get(master, 0)
            if planned != fixed:
                problems.append(f"grid contents hold {planned} {master} where the specification has {fixed}")
    if "apb" in contents:
        for master in contents["apb"]:
            if short_name(master) == "dff":
                problems.append(f"apb cluster holds the flop {master}")
    for name, (kind, x, y) in clusters.items():
        if kind not in contents:
            problems.append(f"cluster {name} of kind {kind}, which has no contents line")
    return problems


def expected_spares(contents, clusters):
    """Return {instance: (cluster, master)} of every planned spare cell."""
    expected = {}
    for cluster, (kind, x, y) in clusters.items():
        for master, count in contents.get(kind, {}).items():
            short = short_name(master)
            if short:
                for index in range(count):
                    expected[f"spare_{cluster}_{short}_{index}"] = (cluster, master)
    return expected


def same_master(planned, master):
    if short_name(planned) == "dff":
        return bool(SPARE_FLOP.match(master))
    return planned == master


def check_clusters(expected, clusters, components, instances):
    problems = []
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}

    # Compare every planned cluster with the DEF
    for cluster in clusters:
        names = [name for name, (owner, master) in expected.items() if owner == cluster]
        present = [name for name in names if name in spares]
        if names and not present:
            problems.append(f"cluster {cluster}: missing")
            continue
        for name in names:
            planned = expected[name][1]
            if name not in spares:
                problems.append(f"cluster {cluster}: {name} ({planned}) missing")
            elif not same_master(planned, spares[name][0]):
                problems.append(f"cluster {cluster}: {name} is {spares[name][0]}, the plan has {planned}")

    # Find spares that the plan does not hold
    for name, (master, status, x, y, orientation) in sorted(spares.items()):
        parsed = SPARE_NAME.match(name)
        if not parsed:
            problems.append(f"{name} ({master}): not a spare cell name")
        elif parsed.group(1) not in clusters:
            problems.append(f"{name} ({master}): cluster {parsed.group(1)} is not in the plan")
        elif name not in expected:
            problems.append(f"{name} ({master}): cluster {parsed.group(1)} plans no such cell")
        if status not in ("PLACED", "FIXED"):
            problems.append(f"{name}: {status}, not placed")

    # Compare the netlist's spares with the DEF's
    netlist_spares = {name: cell for name, (cell, pins) in instances.items() if name.startswith("spare_")}
    for names, here, there in ((set(spares) - set(netlist_spares), "DEF", "netlist"),
                               (set(netlist_spares) - set(spares), "netlist", "DEF")):
        groups = {}
        for name in sorted(names):
            parsed = SPARE_NAME.match(name)
            groups.setdefault(f"cluster {parsed.group(1)}" if parsed else name, []).append(name)
        for label, members in groups.items():
            problems.append(f"{label}: {plural(len(members), 'cell')} in the {here}, not in the {there} ({members[0]})")
    for name in sorted(set(spares) & set(netlist_spares)):
        if spares[name][0] != netlist_spares[name]:
            problems.append(f"{name}: {spares[name][0]} in the DEF, {netlist_spares[name]} in the netlist")
    return problems


def check_gates(connectivity, instances, directions, taken):
    problems = []
    for name, (cell, pins) in sorted(instances.items()):
        parsed = SPARE_NAME.match(name)
        if not parsed or spare_kind(parsed.group(2)) != "gate" or name in taken:
            continue
        for pin, direction in sorted(directions[cell].items()):
            if direction == "INPUT":
                problem = tie_problem(connectivity, instances, name, pin, parsed.group(1))
                if problem:
                    problems.append(problem)
            elif direction == "OUTPUT" and (name, pin) in connectivity.pins:
                root = connectivity.pins[(name, pin)]
                loads = connectivity.loads.get(root, [])
                others = [driver for driver in connectivity.drivers.get(root, []) if driver != (name, pin)]
                if loads:
                    problems.append(f"{name} {pin}: net {root} has {plural(len(loads), 'load')} ({' '.join(loads[0])})")
                if others:
                    problems.append(f"{name} {pin}: net {root} has another driver ({' '.join(others[0])})")
    return problems


def check_flops(connectivity, instances, directions):
    problems = []
    hold_buffers = {}
    for name, (cell, pins) in instances.items():
        if HOLD_BUFFER.match(cell):
            inputs = [pin for pin, direction in directions[cell].items() if direction == "INPUT"]
            outputs = [pin for pin, direction in directions[cell].items() if direction == "OUTPUT"]
            if len(inputs) == 1 and len(outputs) == 1:
                hold_buffers[name] = outputs[0]

    for name, (cell, pins) in sorted(instances.items()):
        parsed = SPARE_NAME.match(name)
        if not parsed or spare_kind(parsed.group(2)) != "flop":
            continue
        if not SPARE_FLOP.match(cell):
            problems.append(f"{name}: {cell} is not a scan flop")
            continue

        # Check the tie on the data input
        problem = tie_problem(connectivity, instances, name, "D", parsed.group(1))
        if problem:
            problems.append(problem)

        # Trace the clock back through the tree to its port
        end, where = trace_back(connectivity, instances, directions, name, "CLK", CLOCK_TREE_CELL)
        if end and end[0] != "port" and CLOCK_GATE.match(instances[end[0]][0]):
            problems.append(f"{name} CLK: on a gated clock, traced back to {where}")
        elif end != ("port", CLOCK_PORT):
            problems.append(f"{name} CLK: traced back to {where}, not the {CLOCK_PORT} port")

        # Trace the scan enable back to its port
        end, where = trace_back(connectivity, instances, directions, name, "SE", HOLD_BUFFER)
        if end and end[0] != "port" and TIE_CELL.match(instances[end[0]][0]):
            problems.append(f"{name} SE: on a tie cell, traced back to {where}")
        elif end != ("port", SCAN_ENABLE_PORT):
            problems.append(f"{name} SE: traced back to {where}, not the {SCAN_ENABLE_PORT} port")

        # Check the scan input
        root = connectivity.pins.get((name, "SI"))
        drivers = connectivity.drivers.get(root, []) if root is not None else []
        if root is None:
            problems.append(f"{name} SI: not connected")
        elif len(drivers) != 1:
            problems.append(f"{name} SI: net {root} has {plural(len(drivers), 'driver')}")
        elif drivers[0][0] in instances and TIE_CELL.match(instances[drivers[0][0]][0]):
            problems.append(f"{name} SI: net {root} is tied by {drivers[0][0]}")

        # Follow the scan output to the next scan inputs
        root = connectivity.pins.get((name, "QN"))
        if root is None:
            problems.append(f"{name} QN: unconnected, outside every scan chain")
            continue
        wrong, ends = scan_ends(connectivity, instances, hold_buffers, root, set())
        if wrong:
            others = f" (and {plural(len(wrong) - 1, 'other load')})" if len(wrong) > 1 else ""
            problems.append(f"{name} QN: reaches {wrong[0]}, not a scan input{others}")
        elif not ends:
            problems.append(f"{name} QN: net {root} reaches no scan input and no scan_out port")
    return problems


def check_eco_list(taken, expected, components, connectivity, instances, directions):
    problems = []

    # Check that every listed spare gate is wired into the logic
    for name, (master, label) in sorted(taken.items()):
        parsed = SPARE_NAME.match(name)
        if not parsed or spare_kind(parsed.group(2)) != "gate":
            problems.append(f"{name} ({label}): not a spare gate name")
            continue
        if name not in instances:
            problems.append(f"{name} ({label}): listed, not in the netlist")
            continue
        cell = instances[name][0]
        if cell != master:
            problems.append(f"{name} ({label}): listed as {master}, the netlist has {cell}")
            continue
        if name not in expected:
            problems.append(f"{name} ({label}): not a spare of the plan")
        elif expected[name][1] != master:
            problems.append(f"{name} ({label}): listed as {master}, the plan has {expected[name][1]}")
        if name not in components:
            problems.append(f"{name} ({label}): not in the DEF")
        for pin, direction in sorted(directions[cell].items()):
            if direction == "INPUT":
                tie = tie_driver(connectivity, instances, name, pin)
                if connectivity.pins.get((name, pin)) is None:
                    problems.append(f"{name} {pin} ({label}): unconnected, the spare is not taken")
                elif tie:
                    problems.append(f"{name} {pin} ({label}): still tied by {tie}, the spare is not taken")
            elif direction == "OUTPUT" and not connectivity.loads.get(connectivity.pins.get((name, pin)), []):
                problems.append(f"{name} {pin} ({label}): drives nothing, the spare is not taken")

    # Find the spare gates in use that the list leaves out
    for name, (cell, pins) in sorted(instances.items()):
        parsed = SPARE_NAME.match(name)
        if parsed and spare_kind(parsed.group(2)) == "gate" and name not in taken \
                and in_use(connectivity, instances, directions, name):
            problems.append(f"{name} ({cell}): in use, not in the ECO list")
    return problems


def locate_clusters(expected, clusters, components, sizes, units):
    """Return the place {cluster: (x, y)} of every cluster with a placed cell, and the largest shift from the plan."""
    places = {}
    shifts = []
    for cluster, (kind, planned_x, planned_y) in clusters.items():
        centres = [centre(components[name], sizes, units) for name, (owner, master) in expected.items()
                   if owner == cluster and name in components and components[name][1] != "UNPLACED"]
        if centres:
            place = (sum(x for x, y in centres) / len(centres), sum(y for x, y in centres) / len(centres))
            places[cluster] = place
            shifts.append((abs(place[0] - planned_x) + abs(place[1] - planned_y), cluster))
    return places, max(shifts) if shifts else None


def check_distance(places, components, sizes, units, limit):
    problems = []
    logic = [name for name, (master, status, x, y, orientation) in components.items()
             if not name.startswith("spare_") and not SRAM.match(master) and not PHYSICAL.match(master)]
    for name in logic:
        if components[name][1] == "UNPLACED":
            problems.append(f"{name}: logic cell not placed")
    if not places:
        problems.append("no cluster is placed")
        return problems
    distances = [nearest(centre(components[name], sizes, units), places) + (name,)
                 for name in logic if components[name][1] != "UNPLACED"]
    if not distances:
        problems.append("no placed logic cell")
        return problems
    distance, cluster, name = max(distances)
    say(f"largest distance from a logic cell to a cluster: {distance:.3f} um ({name} to {cluster}), limit {limit:g} um")
    far = sum(1 for distance, cluster, name in distances if distance > limit)
    if far:
        problems.append(f"{far} of {len(distances)} logic cells are farther than {limit:g} um from every cluster")
    return problems


def check_read_path(expected, clusters, components, sizes, units, connectivity, instances, directions, ports, limit,
                    taken=None):
    problems = []

    def input_drivers(cells):
        found = set()
        for name in cells:
            for pin, direction in directions[instances[name][0]].items():
                root = connectivity.pins.get((name, pin))
                if direction == "INPUT" and root is not None:
                    found |= {driver for driver, driver_pin in connectivity.drivers.get(root, []) if driver != "port"}
        return found

    # Find the read path's last two levels of logic
    apb_ports = [port for port in ports["output"] if port.startswith("apb_prdata[") or port == "apb_pslverr"]
    last_level = set()
    for port in apb_ports:
        last_level |= {name for name, pin in connectivity.drivers.get(connectivity.find(port), []) if name != "port"}
    read_path = last_level | input_drivers(last_level)

    # See through the spares taken onto the path
    # A spare wired in front of an output buffer pushes the old read logic one level back, and that logic still counts.
    read_path |= input_drivers(read_path & set(taken or {}))
    say(f"APB read path: {len(apb_ports)} ports, {len(last_level)} driving cells, {len(read_path)} cells with one level back")
    read_places = {}
    for name in sorted(read_path):
        if name in components and components[name][1] != "UNPLACED":
            read_places[name] = centre(components[name], sizes, units)
        else:
            problems.append(f"{name}: read path cell not placed in the DEF")

    # Measure each free apb spare's distance to the read path
    apb_spares = [name for name, (owner, master) in expected.items()
                  if clusters[owner][0] == "apb" and name in components and components[name][1] != "UNPLACED"]
    if not read_places:
        problems.append("no placed cell drives apb_prdata or apb_pslverr")
        return problems
    if not apb_spares:
        problems.append("no apb spare is placed")
        return problems
    free = [name for name in apb_spares if name not in (taken or {})]
    if free:
        distances = [nearest(centre(components[name], sizes, units), read_places) + (name,) for name in free]
        distance, cell, name = max(distances)
        spare = "a free apb spare" if taken is not None else "an apb spare"
        say(f"largest distance from {spare} to the read path: {distance:.3f} um ({name} to {cell}), limit {limit:g} um")
        for distance, cell, name in sorted(distances, reverse=True):
            if distance > limit:
                problems.append(f"{name}: {distance:.3f} um from the read path (nearest {cell})")
    else:
        say("every apb spare is taken")
    if taken is None:
        return problems

    # Count the free spares left near the read path
    near = Counter()
    for name, (owner, master) in expected.items():
        short = short_name(master)
        if name in taken or spare_kind(short) == "tie" or name not in components or components[name][1] == "UNPLACED":
            continue
        if nearest(centre(components[name], sizes, units), read_places)[0] <= limit:
            near[short] += 1
    kinds = ", ".join(f"{near[short]} {short}" for short in SHORT_NAMES.values() if near[short])
    say(f"free spares within {limit:g} um of the read path: {sum(near.values())}" + (f" ({kinds})" if kinds else ""))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell clusters of a level's final DEF and netlist against its plan.")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", help="LEF files for the sizes and pins of the masters")
    parser.add_argument("--top", default="mcp")
    parser.add_argument("--distance", type=float, default=25.0, help="largest distance from a logic cell to a cluster, um")
    parser.add_argument("--apb-distance", type=float, default=20.0, help="largest distance from an apb spare to the read path, um")
    parser.add_argument("--eco-list", help="list of the spares taken by a metal-only change, one '<instance> <master> <label>' a line")
    arguments = parser.parse_args()
    report = Report()

    # Find the LEF files
    lef_files = arguments.lef
    if not lef_files:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            say("no --lef given and FLOW_HOME is not set")
            say("FAIL (inputs)")
            return 1
        lef_files = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "**", "*.lef"), recursive=True))
        if not lef_files:
            say(f"no LEF file under {flow_home}/platforms/asap7/lef")
            say("FAIL (inputs)")
            return 1

    # Read the inputs
    try:
        say(f"reading {arguments.plan}")
        contents, clusters = read_plan(arguments.plan)
        say(f"reading {len(lef_files)} LEF files")
        sizes, directions = read_lef(lef_files)
        say(f"reading {arguments.def_file}")
        units, components = read_def(arguments.def_file)
        say(f"reading {arguments.netlist}")
        aliases, instances = read_verilog(arguments.netlist, arguments.top)
        ports = read_ports(arguments.netlist, arguments.top)
        taken, unread = None, []
        if arguments.eco_list:
            say(f"reading {arguments.eco_list}")
            taken, unread = read_eco_list(arguments.eco_list)
    except (OSError, ValueError) as error:
        say(str(error))
        say("FAIL (inputs)")
        return 1
    say(f"{len(clusters)} planned clusters, {len(components)} components, {len(instances)} instances")
    unsized = sorted({component[0] for component in components.values()} - set(sizes))
    if unsized:
        say(f"no LEF size for {len(unsized)} masters ({', '.join(unsized[:5])})")
        say("FAIL (inputs)")
        return 1
    connectivity = Connectivity(aliases, instances, ports, directions)
    if connectivity.unknown:
        for problem in connectivity.unknown[:SHOWN_PER_PART]:
            say(problem)
        say(f"{len(connectivity.unknown)} netlist pins not in the LEF files")
        say("FAIL (inputs)")
        return 1

    # Check the plan and the clusters
    report.part("plan", check_plan(contents, clusters))
    expected = expected_spares(contents, clusters)
    report.part("clusters", check_clusters(expected, clusters, components, instances))

    # Check the ties and the scan chain
    report.part("gate inputs", check_gates(connectivity, instances, directions, taken or {}))
    report.part("flops", check_flops(connectivity, instances, directions))

    # Check the spares taken by the change
    if taken is not None:
        kinds = Counter(SPARE_NAME.match(name).group(2) if SPARE_NAME.match(name) else "other" for name in taken)
        listed = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        say(f"ECO list: {plural(len(taken), 'spare')} taken" + (f" ({listed})" if listed else ""))
        report.part("eco list", unread + check_eco_list(taken, expected, components, connectivity, instances, directions))

    # Check the distances
    places, shift = locate_clusters(expected, clusters, components, sizes, units)
    if shift:
        say(f"largest shift of a cluster from its planned place: {shift[0]:.3f} um ({shift[1]})")
    report.part("distance", check_distance(places, components, sizes, units, arguments.distance))
    report.part("apb", check_read_path(expected, clusters, components, sizes, units, connectivity, instances,
                                       directions, ports, arguments.apb_distance, taken))

    # Count the spares
    spares = Counter(component[0] for name, component in components.items() if name.startswith("spare_"))
    say("spare cells by master:")
    for master, count in sorted(spares.items()):
        say(f"  {master:<24} {count:6d}")
    kinds = Counter(kind for kind, x, y in clusters.values())
    say(f"{sum(spares.values())} spare cells in " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        + " clusters")
    if taken is not None:
        say(f"{len(taken)} of them taken by {arguments.eco_list}")
    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
