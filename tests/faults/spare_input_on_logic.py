#!/usr/bin/env python3
# Spare gate input on a logic net

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SPARE_GATE = re.compile(r"^spare_\w+_(inv|buf|nand2|nor2|and2|or2|ao22|oai21|xor2)_\d+$")
FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_(L|SL|R)$")


def main():
    parser = argparse.ArgumentParser(description="Move the first spare gate input of a netlist onto a logic net, in place.")
    parser.add_argument("netlist")
    parser.add_argument("--taken", help="list of the spares that a metal-only change took, one '<instance> <master> <label>' a line; "
                        "they are passed over, since their inputs are on logic nets already")
    arguments = parser.parse_args()
    print(f"spare input on logic: reading {arguments.netlist}")
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    taken = set()
    if arguments.taken:
        with open(arguments.taken) as listed:
            taken = {line.split()[0] for line in listed if line.strip() and not line.startswith("#")}
        print(f"spare input on logic: passing over {len(taken)} taken spares of {arguments.taken}")

    # Find the first spare gate input and the first logic flop's data net
    gate = None
    logic_net = None
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
        pins = CONNECTION.findall(body)
        if gate is None and SPARE_GATE.match(name) and name not in taken:
            inputs = [(pin, net) for pin, net in pins if pin != "Y" and net.strip()]
            if inputs:
                gate = (match, name, inputs[0])
        if logic_net is None and FLOP.match(cell) and not name.startswith("spare_"):
            data = [net for pin, net in pins if pin == "D" and net.strip()]
            if data:
                logic_net = (name, data[0])
        if gate and logic_net:
            break
    if gate is None:
        print("spare input on logic: no spare gate with a connected input")
        return 1
    if logic_net is None:
        print("spare input on logic: no logic flop with a data net")
        return 1

    # Move the input within the gate's own statement
    match, name, (pin, net) = gate
    flop, data = logic_net
    statement = match.group(0)
    old = re.compile(r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)")
    if len(old.findall(statement)) != 1:
        print(f"spare input on logic: {name} {pin} not found once")
        return 1
    moved = old.sub(lambda found: f".{pin}({data})", statement)
    text = text[:match.start()] + moved + text[match.end():]

    # Write the damaged netlist in place
    with open(arguments.netlist, "w") as netlist:
        netlist.write(text)
    print(f"spare input on logic: {name} {pin} moved from {net.strip()} to {data.strip()} (D of {flop})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
