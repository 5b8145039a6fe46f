# Netlist reader

import re

KEYWORDS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "parameter", "localparam"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def split_statements(body):
    # Escaped names may hold semicolons, so they are copied whole
    statements = []
    current = []
    position = 0
    length = len(body)
    while position < length:
        character = body[position]
        if character == "\\":
            end = position
            while end < length and not body[end].isspace():
                end += 1
            current.append(body[position:end])
            position = end
            continue
        if character == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(character)
        position += 1
    statements.append("".join(current))
    return statements


def read_verilog(path, top):
    """Return the assignments and the instances of a flat module as {left: [right]} and {name: (cell, {pin: net})}."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Take the top module's body
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {top} in {path}")

    # Read each statement after the port list
    aliases = {}
    instances = {}
    for statement in split_statements(match.group(1))[1:]:
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            continue
        if first == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.setdefault(net_name(left), []).append(net_name(right))
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise ValueError(f"unread statement in {path}: {statement[:120]}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
            if net.strip():
                pins[pin] = net_name(net)
        instances[net_name(name)] = (cell, pins)
    return aliases, instances


def read_def_components(path):
    """Return {name: master} of a DEF's COMPONENTS section."""
    with open(path) as design:
        text = design.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ValueError(f"no COMPONENTS section in {path}")
    declared = int(match.group(1))
    components = {}
    for statement in split_statements(match.group(2)):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unread component in {path}: {statement.strip()[:120]}")
        components[net_name(words[1])] = words[2]
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and lists {len(components)}")
    return components
