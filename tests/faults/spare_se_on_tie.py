#!/usr/bin/env python3
# Spare flop scan enable on a tie cell

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SPARE_FLOP = re.compile(r"^spare_(\w+)_dff_\d+$")
SPARE_TIE = re.compile(r"^spare_(\w+)_tielo_\d+$")


def main():
    parser = argparse.ArgumentParser(description="Move the first spare flop's scan enable onto its cluster's tie-low net, in place.")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    print(f"spare scan enable on tie: reading {arguments.netlist}")
    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # Find the first spare flop's scan enable and every cluster's tie-low net
    flop = None
    ties = {}
    for match in INSTANCE.finditer(text):
        name, body = match.group(2).strip().lstrip("\\"), match.group(3)
        pins = dict(CONNECTION.findall(body))
        parsed = SPARE_FLOP.match(name)
        if flop is None and parsed and pins.get("SE", "").strip():
            flop = (match, name, parsed.group(1), pins["SE"])
        parsed = SPARE_TIE.match(name)
        if parsed and pins.get("L", "").strip():
            ties.setdefault(parsed.group(1), (name, pins["L"]))
    if flop is None:
        print("spare scan enable on tie: no spare flop with a scan enable net")
        return 1
    match, name, cluster, net = flop
    if cluster not in ties:
        print(f"spare scan enable on tie: no tie-low cell with a net in cluster {cluster}")
        return 1

    # Move the scan enable within the flop's own statement
    tie, tie_net = ties[cluster]
    statement = match.group(0)
    old = re.compile(r"\.SE\(\s*" + re.escape(net) + r"\s*\)")
    if len(old.findall(statement)) != 1:
        print(f"spare scan enable on tie: {name} SE not found once")
        return 1
    moved = old.sub(lambda found: f".SE({tie_net})", statement)
    text = text[:match.start()] + moved + text[match.end():]

    # Write the damaged netlist in place
    with open(arguments.netlist, "w") as netlist:
        netlist.write(text)
    print(f"spare scan enable on tie: {name} SE moved from {net.strip()} to {tie_net.strip()} (L of {tie})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
