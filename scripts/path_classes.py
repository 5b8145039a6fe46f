# Worst paths by class: the table from the rows of scripts/path_classes.tcl

import argparse
import os
import re
import sys


def fail(message):
    print(f"path classes: {message}")
    print("FAIL")
    sys.exit(1)


def read_rows(path):
    """Return the header, the classes in order as (key, label), and each class's endpoints and worst path."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    header = None
    classes = []
    endpoints = {}
    worst = {}
    with open(path) as rows:
        for number, line in enumerate(rows, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("# path classes"):
                header = dict(field.split(" ", 1) for field in fields[1:])
            elif fields[0] == "class" and len(fields) == 3:
                classes.append((fields[1], fields[2]))
                endpoints[fields[1]] = []
            elif fields[0] == "endpoint" and len(fields) == 5 and fields[1] in endpoints:
                endpoints[fields[1]].append((float(fields[2]), fields[3], fields[4]))
            elif fields[0] == "worst" and len(fields) == 6 and fields[1] in endpoints:
                cells = [cell.split(" ") for cell in fields[5].split(",") if cell]
                worst[fields[1]] = (float(fields[2]), fields[3], fields[4], cells)
            else:
                fail(f"{path}:{number} is no row of scripts/path_classes.tcl")
    if header is None or not classes:
        fail(f"{path} has no header or no classes")
    return header, classes, endpoints, worst


def vt_mix(cells):
    """Count the cells of a path by the threshold voltage of their library cell, and those without one."""
    counts = {"L": 0, "SL": 0, "R": 0, "other": 0}
    for _, cell in cells:
        match = re.search(r"_ASAP7_75t_(L|SL|R)$", cell)
        counts[match.group(1) if match else "other"] += 1
    return counts


def plain_table(head, rows):
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    lines = []
    for row in [head, ["-" * width for width in widths]] + rows:
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines)


def rst_table(head, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [head] + rows:
        for column, value in enumerate(row):
            lines.append(f"   {'*' if column == 0 else ' '} - {value}")
    return "\n".join(lines)


def summarize(path, check):
    """Return the table rows of one check, and fail if a class matches no endpoint."""
    header, classes, endpoints, worst = read_rows(path)
    empty = [label for key, label in classes if not endpoints[key]]
    if empty:
        fail(f"{path}: no endpoint in class {', '.join(empty)}")
    if header.get("check") != check:
        fail(f"{path} holds {header.get('check')} paths, not {check}")
    summary = []
    for key, label in classes:
        slacks = [slack for slack, _, _ in endpoints[key]]
        failing = sum(1 for slack in slacks if slack < 0)
        if key not in worst or abs(worst[key][0] - min(slacks)) > 0.001:
            fail(f"{path}: the worst path of class {label} is missing or not its worst endpoint")
        summary.append((key, label, len(slacks), failing, worst[key]))
    return header, summary


def main():
    parser = argparse.ArgumentParser(description="Tabulate setup and hold slack by class of endpoint")
    parser.add_argument("setup", help="rows of scripts/path_classes.tcl for max paths")
    parser.add_argument("--hold", help="rows of scripts/path_classes.tcl for min paths")
    arguments = parser.parse_args()

    header, setup = summarize(arguments.setup, "max")
    print(f"path classes: setup at {header['corner']}, {header['sdc']}")
    print(f"path classes: layout {header['def']}, parasitics {header['spef']}")

    head = ["Class", "Endpoints timed", "Failing", "Worst setup slack (ps)", "Cells on worst path", "L / SL / R"]
    rows = []
    for key, label, count, failing, (slack, start, end, cells) in setup:
        mix = vt_mix(cells)
        vt = f"{mix['L']} / {mix['SL']} / {mix['R']}"
        if mix["other"]:
            vt += f" (+{mix['other']} macro)"
        rows.append([label, f"{count:,}", f"{failing:,}", f"{slack:+.2f}", len(cells), vt])
    total = sum(count for _, _, count, _, _ in setup)
    failing = sum(failing for _, _, _, failing, _ in setup)
    worst = min(slack for _, _, _, _, (slack, _, _, _) in setup)
    rows.append(["all", f"{total:,}", f"{failing:,}", f"{worst:+.2f}", "", ""])
    print()
    print(plain_table(head, rows))
    print()
    print("Worst path of each class:")
    for key, label, _, _, (slack, start, end, _) in setup:
        print(f"  {label:<34} {slack:+8.2f}  {start} -> {end}")
    print()
    print(rst_table(head, rows))

    if arguments.hold:
        header, hold = summarize(arguments.hold, "min")
        print()
        print(f"path classes: hold at {header['corner']}, {header['sdc']}")
        head = ["Class", "Endpoints timed", "Failing", "Worst hold slack (ps)", "Worst hold path"]
        rows = []
        for key, label, count, failing, (slack, start, end, _) in hold:
            rows.append([label, f"{count:,}", f"{failing:,}", f"{slack:+.2f}", f"{start} -> {end}"])
        total = sum(count for _, _, count, _, _ in hold)
        failing = sum(failing for _, _, _, failing, _ in hold)
        worst = min(slack for _, _, _, _, (slack, _, _, _) in hold)
        rows.append(["all", f"{total:,}", f"{failing:,}", f"{worst:+.2f}", ""])
        print()
        print(plain_table(head, rows))
        print()
        print(rst_table(head[:4], [row[:4] for row in rows]))


if __name__ == "__main__":
    main()
