#!/usr/bin/env python3
# Timing arcs of two Liberty views of one block that differ: new, gone, or changed by more than a tolerance

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
SENSE = re.compile(r'^\s*timing_sense\s*:\s*(\w+)')
TABLE = re.compile(r'^\s*(\w+)\(\w*\)\s*\{')
VALUES = re.compile(r'^\s*values\("([^)]*)"\)')


def read_arcs(path):
    """Every timing group's tables, keyed by (pin, related pin, type, table)."""
    arcs = {}
    pin = None
    group = None
    table = None
    with open(path) as lines:
        for line in lines:
            match = PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"^\s*timing\(\)\s*\{", line):
                group = {"related": None, "type": "combinational", "tables": {}}
                continue
            if group is None:
                continue
            match = RELATED.match(line)
            if match:
                group["related"] = match.group(1)
                continue
            match = TYPE.match(line)
            if match:
                group["type"] = match.group(1)
                continue
            if SENSE.match(line):
                continue
            match = TABLE.match(line)
            if match:
                table = match.group(1)
                continue
            match = VALUES.match(line)
            if match and table:
                numbers = [float(value) for value in re.split(r'[",\s]+', match.group(1)) if value]
                group["tables"][table] = numbers
                table = None
                continue
            if re.match(r"^\s*\}\s*$", line) and table is None and group["tables"] and not line.startswith("        "):
                for name, numbers in group["tables"].items():
                    arcs[(pin, group["related"], group["type"], name)] = numbers
                group = None
    if not arcs:
        raise ValueError(f"{path}: no timing tables read")
    return arcs


def main():
    parser = argparse.ArgumentParser(description="List the arcs of two Liberty views that are new, gone, or differ by more than a tolerance.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance", type=float, default=0.5, help="in the views' time unit, ps; default 0.5")
    arguments = parser.parse_args()
    before = read_arcs(arguments.before)
    after = read_arcs(arguments.after)
    gone = sorted(set(before) - set(after))
    new = sorted(set(after) - set(before))
    changed = []
    for key in sorted(set(before) & set(after)):
        old, now = before[key], after[key]
        if len(old) != len(now):
            changed.append((key, float("inf")))
            continue
        worst = max((b - a for a, b in zip(old, now)), key=abs, default=0.0)
        if abs(worst) > arguments.tolerance:
            changed.append((key, worst))
    print(f"arc diff: {len(before)} tables before, {len(after)} after; {len(new)} new, {len(gone)} gone, "
          f"{len(changed)} changed by more than {arguments.tolerance} ps")
    for key in new:
        print(f"  new: {key[0]} from {key[1]} {key[2]} {key[3]}")
    for key in gone:
        print(f"  gone: {key[0]} from {key[1]} {key[2]} {key[3]}")
    for key, worst in changed:
        print(f"  changed: {key[0]} from {key[1]} {key[2]} {key[3]} by {worst:+.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
