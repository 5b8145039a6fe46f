#!/usr/bin/env python3
# Footprint against a reference abstract

import re
import sys
from pathlib import Path


def say(text):
    print(f"footprint: {text}", flush=True)


# Read the outline and every pin's shapes from an abstract
def read_abstract(path):
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.M | re.S)
    if not macro:
        raise ValueError(f"{path} holds no MACRO")
    body = macro.group(2)
    outline = {}
    for key in ("CLASS", "ORIGIN", "SIZE", "FOREIGN"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, flags=re.M)
        outline[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, flags=re.M | re.S):
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[-4:])))
        attributes = {}
        for key in ("DIRECTION", "USE"):
            found = re.search(rf"^\s*{key}\s+(\S+)\s*;", pin, flags=re.M)
            attributes[key] = found.group(1) if found else None
        pins[name] = (attributes, sorted(shapes))
    return macro.group(1), outline, pins


def main():
    if len(sys.argv) != 3:
        say("usage: footprint.py REFERENCE_LEF BUILT_LEF")
        say("FAIL (usage)")
        return 1
    reference_path, built_path = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (reference_path, built_path):
        if not path.is_file():
            say(f"{path} is missing")
            say("FAIL (inputs)")
            return 1

    # Read both abstracts
    say(f"reading {reference_path} and {built_path}")
    try:
        reference_name, reference_outline, reference_pins = read_abstract(reference_path)
        built_name, built_outline, built_pins = read_abstract(built_path)
    except ValueError as error:
        say(str(error))
        say("FAIL (inputs)")
        return 1
    if not reference_pins:
        say(f"{reference_path} holds no pin")
        say("FAIL (inputs)")
        return 1

    # Compare the outline
    failed = []
    outline_problems = []
    if built_name != reference_name:
        outline_problems.append(f"macro {built_name}, the reference has {reference_name}")
    for key, value in reference_outline.items():
        if built_outline[key] != value:
            outline_problems.append(f"{key} {built_outline[key]}, the reference has {value}")
    for problem in outline_problems:
        say(problem)
    say(f"outline {reference_outline['SIZE']}: {'differs' if outline_problems else 'same'}")
    if outline_problems:
        failed.append("outline")

    # Compare every pin
    pin_problems = []
    for name in sorted(set(reference_pins) | set(built_pins)):
        if name not in built_pins:
            pin_problems.append(f"pin {name} is missing")
        elif name not in reference_pins:
            pin_problems.append(f"pin {name} is not in the reference")
        elif built_pins[name][0] != reference_pins[name][0]:
            pin_problems.append(f"pin {name}: {built_pins[name][0]}, the reference has {reference_pins[name][0]}")
        elif built_pins[name][1] != reference_pins[name][1]:
            moved = sorted(set(built_pins[name][1]) ^ set(reference_pins[name][1]))
            pin_problems.append(f"pin {name}: shapes differ, for example {moved[0]}")
    for problem in pin_problems[:20]:
        say(problem)
    if len(pin_problems) > 20:
        say(f"and {len(pin_problems) - 20} more")
    shapes = sum(len(shapes) for _, shapes in reference_pins.values())
    say(f"{len(reference_pins)} pins with {shapes} shapes: {len(pin_problems)} differ")
    if pin_problems:
        failed.append("pins")

    if failed:
        say(f"FAIL ({', '.join(failed)})")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
