#!/usr/bin/env python3
# Flops behind a clock gate

import argparse
import re
import sys
from collections import Counter

from netlist import read_verilog

FLOP = re.compile(r"^(ASYNC_)?DFF\w*_ASAP7_75t_(L|SL|R)$|^SDF\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(L|SL|R)$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")
DRIVING_PINS = {"Y", "GCLK"}


def unit_of(name):
    """Return the name up to its first instance below the top, such as lane[0].u_lane."""
    parts = []
    for part in name.split("$")[0].split("."):
        parts.append(part)
        if part.startswith("u_"):
            return ".".join(parts)
    return "top"


def main():
    parser = argparse.ArgumentParser(description="Count by unit the flops whose clock comes through a clock gate.")
    parser.add_argument("netlist", help="the final Verilog netlist")
    parser.add_argument("--top", default="mcp")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"gated flops: reading {arguments.netlist}")
    try:
        aliases, instances = read_verilog(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        print(f"gated flops: {error}")
        print("FAIL")
        return 1

    # Map each net to the repeater or clock gate that drives it
    drivers = {}
    for name, (cell, pins) in instances.items():
        if CLOCK_GATE.match(cell) or REPEATER.match(cell):
            for pin in DRIVING_PINS & pins.keys():
                drivers[pins[pin]] = name
    gates = [name for name, (cell, pins) in instances.items() if CLOCK_GATE.match(cell)]
    flops = sorted(name for name, (cell, pins) in instances.items() if FLOP.match(cell))
    print(f"gated flops: {len(flops)} flops and {len(gates)} clock gates among {len(instances)} instances")
    if not gates or not flops:
        print("gated flops: the netlist needs both flops and clock gates")
        print("FAIL")
        return 1

    # Trace each flop's clock back through repeaters
    flop_count = Counter()
    gated_count = Counter()
    unclocked = []
    for flop in flops:
        net = instances[flop][1].get("CLK")
        if net is None:
            unclocked.append(flop)
            continue
        seen = set()
        gated = False
        while net not in seen:
            seen.add(net)
            if net not in drivers and len(aliases.get(net, [])) == 1:
                net = aliases[net][0]
                continue
            driver = drivers.get(net)
            if driver is None:
                break
            cell, pins = instances[driver]
            if CLOCK_GATE.match(cell):
                gated = True
                break
            net = pins.get("A")
        unit = unit_of(flop)
        flop_count[unit] += 1
        if gated:
            gated_count[unit] += 1
    if unclocked:
        print(f"gated flops: {len(unclocked)} flops have no clock pin, among them {unclocked[0]}")
        print("FAIL")
        return 1

    # Report each unit and the total
    print(f"{'unit':<24} {'flops':>7} {'gated':>7} {'share':>7}")
    for unit in sorted(flop_count, key=lambda unit: (-flop_count[unit], unit)):
        share = 100.0 * gated_count[unit] / flop_count[unit]
        print(f"{unit:<24} {flop_count[unit]:>7} {gated_count[unit]:>7} {share:>6.1f}%")
    total = sum(flop_count.values())
    gated_total = sum(gated_count.values())
    print(f"{'total':<24} {total:>7} {gated_total:>7} {100.0 * gated_total / total:>6.1f}%")
    if gated_total == 0:
        print("gated flops: no flop takes its clock through a clock gate")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
