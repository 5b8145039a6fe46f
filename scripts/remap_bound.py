#!/usr/bin/env python3
# Remap bound from the compaction testbench

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Check the remap latency that the compaction testbench measured.")
    parser.add_argument("log")
    parser.add_argument("--limit", type=int, default=6, help="most cycles from the last survivor bit to the first beat")
    arguments = parser.parse_args()

    # Read the testbench's figures
    try:
        with open(arguments.log) as log:
            text = log.read()
    except OSError as error:
        print(f"remap bound: {error}")
        print("FAIL")
        return 1
    cases = re.findall(r"^case (.+?)\s+(\d+) cycles, (?:worst bound (\d+) cycles, )?(pass|FAIL)$", text, re.M)
    figure = re.findall(r"^FIGURE remap_latency_cycles (\d+)$", text, re.M)
    measured = re.findall(r"^worst bound (\d+) cycles over (\d+) meshlets", text, re.M)
    for name, cycles, bound, verdict in cases:
        print(f"remap bound: case {name.strip()}, {cycles} cycles, "
              + (f"worst {bound} cycles, " if bound else "back-pressure, not measured, ") + verdict)

    # Judge them
    if not cases or len(figure) != 1 or len(measured) != 1:
        print("remap bound: the log lacks the cases, the FIGURE line or the worst bound")
        print("FAIL")
        return 1
    worst = int(figure[0])
    meshlets = int(measured[0][1])
    failed_cases = [name.strip() for name, cycles, bound, verdict in cases if verdict != "pass"]
    if meshlets == 0:
        print("FAIL: no meshlet was measured")
        return 1
    if failed_cases:
        print(f"FAIL: cases failed: {', '.join(failed_cases)}")
        return 1
    if worst > arguments.limit:
        print(f"FAIL: remap latency {worst} cycles over {meshlets} meshlets, above {arguments.limit}")
        return 1
    print(f"PASS: remap latency at most {worst} cycles over {meshlets} meshlets, within {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
