# Worst paths summary

import argparse
import re
import sys


def unit(pin):
    """Return the unit that a pin or port belongs to."""
    name = pin.replace("\\", "")
    if "/" not in name and "." not in name:
        return "port " + re.sub(r"\[.*", "", name)
    match = re.match(r"(lane\[\d\]\.u_\w+|lane_\d_copies\.u_\w+|u_\w+)", name)
    return match.group(1) if match else name.split(".")[0]


def read_paths(path):
    """Return (slack, start, end, cells) for each path in an STA report."""
    with open(path) as report:
        text = report.read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            raise ValueError(f"no slack for the path from {start}")
        arrival = block.split("data arrival time")[0]
        cells = []
        data = False
        for line in arrival.splitlines():
            cell = re.search(r"\s(\S+)/\w+ \((\w+)\)\s*$", line)
            if not cell:
                continue
            if cell.group(1).replace("\\", "") == start.replace("\\", ""):
                data = True
                continue
            if data and cell.group(1).replace("\\", "") != end.replace("\\", ""):
                cells.append(cell.group(2).replace("_ASAP7_75t", ""))
        paths.append((float(slack.group(1)), start, end, cells))
    return paths


def main():
    parser = argparse.ArgumentParser(description="List the worst paths of STA reports with their units and logic")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    paths = []
    for report in arguments.reports:
        print(f"worst paths: reading {report}", file=sys.stderr)
        paths += read_paths(report)
    if not paths:
        print("worst paths: no path found")
        print("FAIL")
        sys.exit(1)

    # Print the worst, with the cells between the registers folded by kind
    for slack, start, end, cells in sorted(paths)[: arguments.count]:
        kinds = {}
        for cell in cells:
            kind = re.sub(r"(x\d+\w*|xp\d+\w*)_(L|SL|R)$", "", cell)
            kinds[kind] = kinds.get(kind, 0) + 1
        logic = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1]))
        print(f"{slack:8.1f}  {unit(start):<28} {unit(end):<28} {len(cells):3d} cells  {logic}")
        print(f"{'':10}{start} -> {end}")


if __name__ == "__main__":
    main()
