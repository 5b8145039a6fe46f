#!/usr/bin/env python3
# Nets whose wiring differs between two routed DEFs, and the layers of the wires that differ

import argparse
import collections
import re
import sys

LAYER = re.compile(r"^(M\d+|V\d+|Pad)$")


def read_nets(path):
    """Each regular net's wiring, as a set of (layer, segment text), and its pins."""
    nets = {}
    inside = False
    name = None
    body = []
    with open(path) as lines:
        for line in lines:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                body = [text]
            else:
                body.append(text)
            if text.endswith(";") and name is not None:
                nets[name] = parse_net(" ".join(body))
                name = None
    if not inside:
        raise ValueError(f"{path}: no NETS section")
    return nets


def parse_net(text):
    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])))
    segments = set()
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", text)[1:]:
        part = part.split("+", 1)[0].strip().rstrip(";").strip()
        if not part:
            continue
        layer = part.split()[0]
        segments.add((layer, " ".join(part.split())))
    return pins, segments


def via_layers(segment):
    """The cut layers of the vias that a segment names, by the via names of the kit (VIA12... joins M1 and M2 by V1)."""
    return {f"V{low}" for low in re.findall(r"\bVIA(\d)\d\w*", segment)}


def main():
    parser = argparse.ArgumentParser(description="List the nets whose wiring differs between two routed DEFs, with the layers that differ.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", action="store_true", help="print every changed net")
    arguments = parser.parse_args()
    before = read_nets(arguments.before)
    after = read_nets(arguments.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = []
    layers = collections.Counter()
    for name in sorted(set(after) | set(before)):
        old_pins, old = before.get(name, ((), set()))
        new_pins, new = after.get(name, ((), set()))
        if old == new and old_pins == new_pins:
            continue
        differ = old ^ new
        net_layers = set()
        for layer, segment in differ:
            net_layers.add(layer)
            net_layers |= via_layers(segment)
        changed.append((name, old_pins != new_pins, sorted(net_layers, key=lambda x: (x[0], int(x[1:]) if x[1:].isdigit() else 0))))
        layers.update(net_layers)
    print(f"route diff: {len(before)} nets before, {len(after)} after; {len(added)} added, {len(removed)} removed")
    print(f"route diff: {len(changed)} nets with other wiring or pins, {sum(1 for c in changed if c[1])} of them with other pins")
    order = sorted(layers, key=lambda x: (x[0], int(x[1:]) if x[1:].isdigit() else 0))
    print("route diff: nets by layer that differs: " + (", ".join(f"{layer} {layers[layer]}" for layer in order) or "none"))
    if arguments.list:
        for name, pins, net_layers in changed:
            print(f"  {name}{' (pins)' if pins else ''}: {' '.join(net_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
