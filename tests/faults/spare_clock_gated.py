#!/usr/bin/env python3
# Spare flop on a gated clock

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SPARE_FLOP = re.compile(r"^spare_\w+_dff_\d+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|SL|R)$")


def main():
    parser = argparse.ArgumentParser(description="Move the first spare flop's clock onto a clock gate's output net, in place.")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    print(f"spare clock gated: reading {arguments.netlist}")
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # Find the first spare flop's clock and the first gated clock net
    flop = None
    gated = None
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = dict(CONNECTION.findall(body))
        if flop is None and SPARE_FLOP.match(name) and pins.get("CLK", "").strip():
            flop = (match, name, pins["CLK"])
        if gated is None and CLOCK_GATE.match(cell) and pins.get("GCLK", "").strip():
            gated = (name, pins["GCLK"])
        if flop and gated:
            break
    if flop is None:
        print("spare clock gated: no spare flop with a clock net")
        return 1
    if gated is None:
        print("spare clock gated: no clock gate with an output net")
        return 1

    # Move the clock within the flop's own statement
    match, name, net = flop
    gate, gated_net = gated
    statement = match.group(0)
    old = re.compile(r"\.CLK\(\s*" + re.escape(net) + r"\s*\)")
    if len(old.findall(statement)) != 1:
        print(f"spare clock gated: {name} CLK not found once")
        return 1
    moved = old.sub(lambda found: f".CLK({gated_net})", statement)
    text = text[:match.start()] + moved + text[match.end():]

    # Write the damaged netlist in place
    with open(arguments.netlist, "w") as netlist:
        netlist.write(text)
    print(f"spare clock gated: {name} CLK moved from {net.strip()} to {gated_net.strip()} (GCLK of {gate})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
