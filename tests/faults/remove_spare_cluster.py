#!/usr/bin/env python3
# Spare cluster taken out of a DEF

import argparse
import re
import sys

SHORT_NAMES = ("inv", "buf", "nand2", "nor2", "and2", "or2", "ao22", "oai21", "xor2", "dff", "tiehi", "tielo")


def main():
    parser = argparse.ArgumentParser(description="Delete every component of one spare cluster from a DEF, in place.")
    parser.add_argument("def_file")
    parser.add_argument("cluster", help="the cluster's name in the plan (c003, a0)")
    arguments = parser.parse_args()
    member = re.compile(r"^spare_" + re.escape(arguments.cluster) + r"_(" + "|".join(SHORT_NAMES) + r")_\d+$")
    print(f"remove spare cluster: reading {arguments.def_file}")
    with open(arguments.def_file) as design:
        lines = design.read().split("\n")

    # Drop the cluster's components
    output = []
    removed = set()
    header = None
    section = None
    statement = []
    for line in lines:
        if section is None and re.match(r"^COMPONENTS \d+ ;$", line):
            section = "components"
            header = len(output)
            output.append(line)
            continue
        if section == "components" and line == "END COMPONENTS":
            section = "done"
        if section != "components":
            output.append(line)
            continue
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        words = " ".join(statement).split()
        if len(words) > 1 and words[0] == "-" and member.match(words[1]):
            removed.add(words[1])
        else:
            output += statement
        statement = []
    if header is None or section != "done":
        print("remove spare cluster: no whole COMPONENTS section")
        return 1
    if not removed:
        print(f"remove spare cluster: no component of cluster {arguments.cluster}")
        return 1
    declared = int(output[header].split()[1])
    output[header] = f"COMPONENTS {declared - len(removed)} ;"

    # Drop the cluster's pins from the nets
    # Keep the nets themselves to leave the NETS count and the routing of a final DEF as they are.
    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    dropped = 0
    section = None
    edited = []
    for line in output:
        if re.match(r"^NETS \d+ ;$", line):
            section = "nets"
        elif line == "END NETS":
            section = None
        elif section == "nets" and "spare_" in line:
            kept = pin.sub(lambda match: "" if match.group(1) in removed else match.group(0), line)
            if kept != line:
                dropped += len(pin.findall(line)) - len(pin.findall(kept))
                if not kept.strip():
                    continue
                line = line[:len(line) - len(line.lstrip())] + " ".join(kept.split())
        edited.append(line)
    output = edited

    # Write the damaged layout in place
    with open(arguments.def_file, "w") as design:
        design.write("\n".join(output))
    print(f"remove spare cluster: removed {len(removed)} components of cluster {arguments.cluster} "
          f"and {dropped} of their pins from the nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
