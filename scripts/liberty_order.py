#!/usr/bin/env python3
# Timing group order of a written timing model

import re
import sys
from pathlib import Path

TIMING = re.compile(r"^\s*timing\s*\(\s*\)\s*\{\s*$")


def say(text):
    print(f"liberty order: {text}", flush=True)


# Return the lines of the group that opens at a line, and the index after it
def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index + 1
    raise ValueError(f"group at line {start + 1} is not closed")


def sort_key(block):
    text = "".join(block)
    fields = []
    for name in ("related_pin", "timing_type", "timing_sense"):
        found = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text, flags=re.M)
        fields.append(found.group(1) if found else "")
    return fields + [text]


def main():
    if len(sys.argv) != 2:
        say("usage: liberty_order.py LIBERTY")
        return 1
    path = Path(sys.argv[1])
    if not path.is_file():
        say(f"{path} is missing")
        say("FAIL")
        return 1
    lines = path.read_text().splitlines(keepends=True)

    # Sort each run of timing groups that follow each other in one pin
    output = []
    index = 0
    runs = 0
    moved = 0
    while index < len(lines):
        if not TIMING.match(lines[index]):
            output.append(lines[index])
            index += 1
            continue
        blocks = []
        while index < len(lines) and TIMING.match(lines[index]):
            end = group_end(lines, index)
            blocks.append(lines[index:end])
            index = end
        ordered = sorted(blocks, key=sort_key)
        runs += 1
        moved += sum(1 for before, after in zip(blocks, ordered) if before != after)
        for block in ordered:
            output.extend(block)

    path.write_text("".join(output))
    say(f"{path}: {runs} runs of timing groups in order, {moved} groups moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
