#!/usr/bin/env python3
# Remap bound from the compaction testbench

import argparse
import re
import sys

HEADER = re.compile(r"compaction bench: bound of (\d+) cycles from the last lane result")
CASE = re.compile(r"case (.+?)\s+(\d+) cycles, (\d+) of (\d+) meshlets measured, worst bound (\d+) cycles, (pass|FAIL)")
SUMMARY = re.compile(r"worst bound (\d+) cycles over (\d+) meshlets with prim_ready high")
FIGURE = re.compile(r"FIGURE remap_latency_cycles (\d+)")
VERDICT = re.compile(r"BENCH (PASS|FAIL)")

# The testbench's own error lines
BENCH_ERRORS = [
    ("bound", re.compile(r"ERROR meshlet (\d+): first beat (\d+) cycles after its last lane result, bound (\d+)")),
    ("content", re.compile(r"ERROR meshlet (\d+) beat: got [0-9a-fA-FxXzZ]+ count \S+ last \S+, "
                           r"expected [0-9a-fA-FxXzZ]+ count \d+ last \d+")),
    ("content", re.compile(r"ERROR primitive beat with none expected: [0-9a-fA-FxXzZ]+")),
    ("timeout", re.compile(r"ERROR (.+): timed out with (\d+) beats expected")),
    ("unmeasured", re.compile(r"ERROR (.+): (\d+) meshlets measured with prim_ready high, fewer than (\d+)")),
]

# Messages of the compaction unit's assertions, wherever they stand in the line
RTL_MESSAGES = [
    ("remap assertion", re.compile(r"first primitive beat of slot (\d+) more than 6 cycles after its last lane result")),
    ("lane assertion", re.compile(r"lane (\d+) result out of step with lane 0")),
    ("packer assertion", re.compile(r"packer word buffer overrun")),
    ("packer assertion", re.compile(r"index data returned to a packer without a meshlet")),
    ("queue assertion", re.compile(r"renumbering queue overrun")),
    ("prefix assertion", re.compile(r"prefix requested while the previous one is still forming")),
]

# A diagnostic of the build ahead of the bench's output, in the usual file:line: form
BUILD_LINE = re.compile(r"[\w./+-]+\.s?v:\d+: .*")


class LogError(Exception):
    pass


def parse(lines):
    """Split the log into the bench's report and check its order, or raise LogError at the first line that does not fit."""
    report = {"cases": [], "errors": [], "rtl": [], "build_lines": 0}
    position = 0

    # Skip the build's diagnostics up to the header
    while position < len(lines) and not HEADER.fullmatch(lines[position]):
        if not BUILD_LINE.fullmatch(lines[position]):
            raise LogError(f"line {position + 1} is neither a build diagnostic nor the bench's header: {lines[position]!r}")
        report["build_lines"] += 1
        position += 1
    if position == len(lines):
        raise LogError("no header line from the bench")
    report["bound"] = int(HEADER.fullmatch(lines[position]).group(1))
    position += 1

    # Read the cases with their error lines and assertion messages
    after_message = False
    while position < len(lines) and not SUMMARY.fullmatch(lines[position]):
        line = lines[position]
        number = position + 1
        position += 1
        if after_message and line[:1].isspace() and line.strip():
            continue
        after_message = False
        case = CASE.fullmatch(line)
        if case:
            name, cycles, measured, meshlets, worst, verdict = case.groups()
            report["cases"].append({"name": name, "cycles": int(cycles), "measured": int(measured),
                                    "meshlets": int(meshlets), "worst": int(worst), "verdict": verdict})
            continue
        kind = next((kind for kind, pattern in BENCH_ERRORS if pattern.fullmatch(line)), None)
        if kind:
            report["errors"].append((kind, line))
            continue
        kind = next((kind for kind, pattern in RTL_MESSAGES if pattern.search(line)), None)
        if kind:
            report["rtl"].append((kind, line.strip()))
            after_message = True
            continue
        raise LogError(f"line {number} of the bench's report cannot be parsed: {line!r}")
    if position == len(lines):
        raise LogError("no summary line after the cases")

    # Read the summary, the figure and the verdict, with nothing after them
    tail = lines[position:]
    if len(tail) != 3 or not FIGURE.fullmatch(tail[1]) or not VERDICT.fullmatch(tail[2]):
        raise LogError(f"the summary must be followed by the FIGURE line and the verdict alone, found {tail[1:]!r}")
    worst, measured = SUMMARY.fullmatch(tail[0]).groups()
    report["worst"] = int(worst)
    report["measured"] = int(measured)
    report["figure"] = int(FIGURE.fullmatch(tail[1]).group(1))
    report["verdict"] = VERDICT.fullmatch(tail[2]).group(1)
    return report


def check_consistency(report, limit):
    """Problems between the report's own figures, as a list of messages."""
    problems = []
    cases = report["cases"]
    if not cases:
        problems.append("the report holds no case")
        return problems
    if report["bound"] != limit:
        problems.append(f"the bench checks a bound of {report['bound']} cycles, the limit is {limit}")
    if sum(case["measured"] for case in cases) != report["measured"]:
        problems.append(f"the cases measured {sum(case['measured'] for case in cases)} meshlets, the summary says {report['measured']}")
    if max(case["worst"] for case in cases) != report["worst"]:
        problems.append(f"the worst case bound is {max(case['worst'] for case in cases)}, the summary says {report['worst']}")
    if report["figure"] != report["worst"]:
        problems.append(f"the FIGURE line gives {report['figure']}, the summary {report['worst']}")
    for case in cases:
        if case["measured"] > case["meshlets"]:
            problems.append(f"case {case['name']} measured {case['measured']} of {case['meshlets']} meshlets")
    clean = not report["errors"] and all(case["verdict"] == "pass" for case in cases)
    if (report["verdict"] == "PASS") != clean:
        problems.append(f"the bench says {report['verdict']} against its own cases and errors")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the remap latency that the compaction testbench measured.")
    parser.add_argument("log")
    parser.add_argument("--limit", type=int, default=6, help="most cycles from the last lane result to the first beat")
    arguments = parser.parse_args()

    # Read the log
    try:
        with open(arguments.log) as log:
            lines = log.read().splitlines()
    except OSError as error:
        print(f"remap bound: {error}")
        print("FAIL")
        return 1
    try:
        report = parse(lines)
    except LogError as error:
        print(f"remap bound: {error}")
        print("FAIL")
        return 1
    print(f"remap bound: {len(lines)} lines, {report['build_lines']} of them from the build, {len(report['cases'])} cases")

    # Show every case
    for case in report["cases"]:
        print(f"remap bound: case {case['name']}, {case['cycles']} cycles, {case['measured']} of {case['meshlets']} "
              f"meshlets measured with prim_ready high, worst {case['worst']} cycles, {case['verdict']}")
    kinds = {}
    for kind, _ in report["errors"] + report["rtl"]:
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in kinds.items():
        print(f"remap bound: {count} {kind} error lines")

    # Judge them
    failures = check_consistency(report, arguments.limit)
    failed_cases = [case["name"] for case in report["cases"] if case["verdict"] != "pass"]
    if failed_cases:
        failures.append(f"cases failed: {', '.join(failed_cases)}")
    if report["rtl"]:
        failures.append(f"{len(report['rtl'])} assertion messages from the RTL, the first: {report['rtl'][0][1]}")
    if report["errors"]:
        failures.append(f"{len(report['errors'])} error lines from the bench")
    if report["measured"] == 0:
        failures.append("no meshlet was measured")
    if report["worst"] > arguments.limit:
        failures.append(f"remap latency {report['worst']} cycles over {report['measured']} meshlets, above {arguments.limit}")
    if report["verdict"] != "PASS":
        failures.append("the bench did not pass")
    if failures:
        for failure in failures:
            print(f"remap bound: {failure}")
        print("FAIL")
        return 1
    print(f"PASS: remap latency at most {report['worst']} cycles over {report['measured']} meshlets "
          f"with prim_ready high, within {arguments.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
