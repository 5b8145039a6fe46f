#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
import sys
from collections import Counter

from netlist import read_def_components, read_verilog

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(L|SL|R)$")
MACRO = re.compile(r"^fakeram7_\w+$")


def main():
    parser = argparse.ArgumentParser(description="Count the standard cells of a netlist or DEF by threshold flavour.")
    parser.add_argument("design", help="a Verilog netlist (.v) or a DEF (.def)")
    parser.add_argument("--top", default="mcp")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # Read the cells
    print(f"slvt share: reading {arguments.design}")
    try:
        if arguments.design.endswith(".def"):
            masters = list(read_def_components(arguments.design).values())
        else:
            masters = [cell for cell, pins in read_verilog(arguments.design, arguments.top)[1].values()]
    except (OSError, ValueError) as error:
        print(f"slvt share: {error}")
        print("FAIL")
        return 1

    # Sort them into flavours, leaving out tap, fill and decap cells and the SRAMs
    counts = Counter()
    skipped = Counter()
    unknown = Counter()
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            skipped["tap, fill and decap"] += 1
        elif MACRO.match(master):
            skipped["SRAM"] += 1
        elif STANDARD_CELL.match(master):
            counts[STANDARD_CELL.match(master).group(1)] += 1
        else:
            unknown[master] += 1
    if unknown:
        print(f"slvt share: {sum(unknown.values())} instances of cells of no known flavour: "
              + ", ".join(f"{master} ({count})" for master, count in unknown.most_common(5)))
        print("FAIL")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("slvt share: no standard cell found")
        print("FAIL")
        return 1

    # Report the share of each flavour
    for kind, count in sorted(skipped.items()):
        print(f"slvt share: {count} {kind} instances left out")
    for suffix, name in FLAVOURS.items():
        print(f"slvt share: {name:5} {counts[suffix]:7} cells  {100.0 * counts[suffix] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    print(f"slvt share: {total} standard cells")
    if share > arguments.limit:
        print(f"FAIL: SLVT share {share:.1f}% is above {arguments.limit:g}%")
        return 1
    print(f"PASS: SLVT share {share:.1f}%, at most {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
