#!/usr/bin/env python3
# Delay cell on a port register's clock pin

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Put hold buffers between a register's clock pin and its clock net, in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("register", help="the register's name, with or without the kind that synthesis adds")
    parser.add_argument("--cell", default="HB4xp67_ASAP7_75t_L")
    parser.add_argument("--count", type=int, default=2)
    arguments = parser.parse_args()
    register = arguments.register
    buffers = [f"hold_late_clock_{index}" for index in range(arguments.count)]
    print(f"late port clock: reading {arguments.def_file}")
    with open(arguments.def_file) as design:
        lines = design.read().split("\n")

    # Find the register's place
    # Synthesis adds the flop's kind to the register's name after a dollar sign
    component = re.compile(r"^\s*- (" + re.escape(register) + r"(\$\S*)?) \S+ \+ \w+ \( (-?\d+) (-?\d+) \)")
    places = [match for match in map(component.match, lines) if match]
    if len(places) != 1:
        print(f"late port clock: {len(places)} components named {register}")
        return 1
    register, _, x, y = places[0].groups()

    # Chain the buffers beside it, from its clock net to its clock pin
    clock_pin = f"( {register} CLK )"
    new_components = [f"    - {buffer} {arguments.cell} + PLACED ( {x} {y} ) N ;" for buffer in buffers]
    loads = [f"( {buffer} A )" for buffer in buffers[1:]] + [clock_pin]
    new_nets = [f"    - {buffer}_net ( {buffer} Y ) {load} + USE CLOCK ;" for buffer, load in zip(buffers, loads)]

    # Edit the sections
    section = None
    moved = 0
    for number, line in enumerate(lines):
        if re.match(r"^(COMPONENTS|NETS) \d+ ;", line):
            section = line.split()[0]
            lines[number] = f"{section} {int(line.split()[1]) + len(buffers)} ;"
        elif line == "END COMPONENTS":
            lines[number] = "\n".join(new_components + [line])
        elif line == "END NETS":
            lines[number] = "\n".join(new_nets + [line])
        elif section == "NETS" and clock_pin in line:
            lines[number] = line.replace(clock_pin, f"( {buffers[0]} A )")
            moved += 1
    if moved != 1:
        print(f"late port clock: the clock pin of {register} is on {moved} nets")
        return 1

    # Write the damaged layout in place
    with open(arguments.def_file, "w") as design:
        design.write("\n".join(lines))
    print(f"late port clock: {register} now takes its clock through {len(buffers)} {arguments.cell} at ({x}, {y})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
