#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys

from netlist import read_verilog

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")


class Nets:
    def __init__(self, aliases, instances):
        self.parent = {}
        for left, rights in aliases.items():
            for right in rights:
                self.join(left, right)
        self.loads = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))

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


def reached(nets, instances, net, chain):
    # Follow a net through buffers and inverters to the scan inputs and the scan output that it reaches
    scan_out = nets.find(f"scan_out[{chain}]")
    found = []
    stack = [(nets.find(net), 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append(("scan_out", inversions))
        for name, pin in nets.loads.get(current, []):
            cell, pins = instances[name]
            if pin == "SI" and SCAN_FLOP.match(cell):
                found.append((name, inversions))
            elif pin == "A" and "Y" in pins and (BUFFER.match(cell) or INVERTER.match(cell)):
                stack.append((nets.find(pins["Y"]), inversions + (1 if INVERTER.match(cell) else 0)))
    return found


def trace(nets, instances, chain):
    net = f"scan_in[{chain}]"
    flops = []
    inverters = 0
    visited = set()
    while True:
        targets = reached(nets, instances, net, chain)
        flop_targets = [target for target in targets if target[0] != "scan_out"]
        ends = [target for target in targets if target[0] == "scan_out"]
        if len(flop_targets) > 1:
            return flops, inverters, f"forks after {len(flops)} flops into {', '.join(t[0] for t in flop_targets[:3])}"
        if flop_targets and ends:
            return flops, inverters, f"reaches scan_out[{chain}] and another flop after {len(flops)} flops"
        if ends:
            return flops, inverters + ends[0][1], None
        if not flop_targets:
            if not flops:
                return flops, inverters, f"scan_in[{chain}] reaches no scan flop"
            return flops, inverters, f"ends after {len(flops)} flops at {flops[-1]} without reaching scan_out[{chain}]"
        name, inversions = flop_targets[0]
        if name in visited:
            return flops, inverters, f"meets {name} twice"
        visited.add(name)
        flops.append(name)
        inverters += inversions
        net = instances[name][1].get("QN")
        if net is None:
            return flops, inverters, f"{name} has no QN connection"


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist from scan_in to scan_out.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mcp")
    parser.add_argument("--plusargs", help="file for the lengths and inversions, as simulator plusargs")
    arguments = parser.parse_args()

    # Read the netlist
    print(f"scan chains: reading {arguments.netlist}")
    try:
        aliases, instances = read_verilog(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        print(f"scan chains: {error}")
        print("FAIL")
        return 1
    nets = Nets(aliases, instances)
    scan_flops = sum(1 for cell, pins in instances.values() if SCAN_FLOP.match(cell))
    print(f"scan chains: {len(instances)} instances, {scan_flops} scan flops")

    # Trace each chain
    plusargs = []
    chained = 0
    failures = 0
    for chain in range(CHAINS):
        flops, inverters, fault = trace(nets, instances, chain)
        inverted = (len(flops) + inverters) % 2
        chained += len(flops)
        if fault or not flops:
            failures += 1
            print(f"scan chains: chain {chain} FAIL, {fault or 'no flop'}")
        else:
            print(f"scan chains: chain {chain}, {len(flops)} flops, {inverters} inverters between them, "
                  f"scan_out {'inverted' if inverted else 'not inverted'}")
        plusargs.append(f"+scan_length_{chain}={len(flops)}")
        plusargs.append(f"+scan_invert_{chain}={inverted}")
    print(f"scan chains: {chained} of {scan_flops} scan flops in the chains")

    # Write the plusargs for the shift simulation
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write("\n".join(plusargs) + "\n")

    if failures:
        print(f"FAIL: {failures} of {CHAINS} chains broken or not stitched")
        return 1
    print(f"PASS: {CHAINS} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
