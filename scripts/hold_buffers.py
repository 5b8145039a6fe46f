# Hold buffers by class

import argparse
import re
import sys
from collections import Counter

from netlist import net_name, read_verilog



def split_bus(net):
    """Return the nets of a concatenation, or the net itself."""
    if not net.startswith("{"):
        return [net]
    return [net_name(part) for part in net.strip("{}").split(",")]


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by the kind of pin that they delay")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="mcp")
    parser.add_argument("--prefix", default="hold")
    arguments = parser.parse_args()

    print(f"hold buffers: reading {arguments.netlist}")
    aliases, instances = read_verilog(arguments.netlist, arguments.top)

    # Index loads by net
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L") or pin.startswith("rd_out"):
                continue
            for part in split_bus(net):
                loads.setdefault(part, []).append((name, cell, pin))
    for left, rights in aliases.items():
        for right in rights:
            loads.setdefault(right, []).append((left, "port", "port"))

    # Take the output ports as loads
    with open(arguments.netlist) as netlist:
        for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\])?\s*([^;]+);", netlist.read(), re.M):
            for port in match.group(4).split(","):
                port = port.strip()
                if match.group(1):
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    names = [f"{port}[{bit}]" for bit in range(low, high + 1)]
                else:
                    names = [port]
                for name in names:
                    loads.setdefault(name, []).append((name, "port", "port"))

    # Follow each hold buffer to the pins past the last buffer of its chain
    def is_hold(name):
        return name.startswith(arguments.prefix)

    def endpoints(net, seen):
        found = []
        for name, cell, pin in loads.get(net, []):
            if name in seen:
                continue
            if is_hold(name):
                seen.add(name)
                found += endpoints(instances[name][1].get("Y"), seen)
            else:
                found.append((name, cell, pin))
        return found

    def classify(name, cell, pin):
        if cell == "port":
            return "output port"
        if cell.startswith("fakeram"):
            return "SRAM inputs"
        if pin == "SI":
            return "scan shift"
        if pin == "SE":
            return "scan enable"
        return "functional"

    # Give each buffer the classes of the pins that its chain reaches
    classes = Counter()
    buffers = [name for name in instances if is_hold(name)]
    for name in buffers:
        reached = {classify(*end) for end in endpoints(instances[name][1].get("Y"), {name})}
        if not reached:
            print(f"hold buffers: {name} reaches no pin", file=sys.stderr)
            sys.exit(1)
        label = " and ".join(sorted(reached))
        classes[label] += 1

    print(f"hold buffers: {len(buffers)} of {len(instances)} cells")
    for label, count in classes.most_common():
        print(f"  {label:<40} {count:7d}")


if __name__ == "__main__":
    main()
