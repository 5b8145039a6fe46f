#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import os
import re
import sys

FLAVOURS = ("L", "SL", "R")
MODULE = re.compile(r"^module\s+(\w+)", re.M)
CELL = re.compile(r"^((?:`(?:timescale|celldefine)[^\n]*\n|//[^\n]*\n|\s*\n)*)module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule[^\n]*\n(?:\s*`endcelldefine[^\n]*\n)?", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models under the names of every threshold flavour.")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--keep", action="append", default=[], help="a model file whose modules replace the kit's")
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Find the modules that the project models itself
    kept = set()
    for path in arguments.keep:
        with open(path) as model:
            kept.update(MODULE.findall(model.read()))
    print(f"cell models: {len(kept)} cells from the project's own models: {', '.join(sorted(kept))}")

    # Read the kit's behavioural files and its empty physical cells
    # The kit models only its RVT cells, whose logic every flavour shares, so each is written again under the LVT and SLVT names.
    if not os.path.isdir(arguments.kit):
        print(f"cell models: no folder {arguments.kit}")
        print("FAIL")
        return 1
    sources = sorted(name for name in os.listdir(arguments.kit) if re.match(r"(asap7sc7p5t_\w+_RVT_TT_\d+|empty)\.v$", name))
    if not sources:
        print(f"cell models: no behavioural files in {arguments.kit}")
        print("FAIL")
        return 1
    text = ""
    for name in sources:
        with open(os.path.join(arguments.kit, name)) as source:
            text += source.read() + "\n"

    # Split off the cells and keep the primitives, which their own guards define once
    cells = {}
    for match in CELL.finditer(text):
        cells[match.group(2)] = match.group(0)
    rest = CELL.sub("", text)
    if not cells:
        print("cell models: no cell module found in the kit's files")
        print("FAIL")
        return 1

    # Write each cell once for each flavour
    written = 0
    with open(arguments.output, "w") as output:
        output.write(rest)
        for base, body in cells.items():
            for flavour in FLAVOURS:
                name = f"{base}_ASAP7_75t_{flavour}"
                if name in kept:
                    continue
                output.write(body.replace(f"{base}_ASAP7_75t_R", name) + "\n")
                written += 1
    print(f"cell models: {len(cells)} kit cells from {len(sources)} files, {written} models in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
