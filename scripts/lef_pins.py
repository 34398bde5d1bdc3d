#!/usr/bin/env python3
"""Compare the outline and the pins of a block's LEF with another's."""
import argparse
import re
import sys
from pathlib import Path


def read_block(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"error: {path}: {error.strerror}")
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"error: {path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"error: {path}: {name} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        if not shapes:
            sys.exit(f"error: {path}: pin {pin_name} has no shape")
        pins[pin_name] = (direction.group(1) if direction else None, sorted(shapes))
    if not pins:
        sys.exit(f"error: {path}: {name} has no pins")
    return name, (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()
    name, size, pins = read_block(arguments.before)
    other_name, other_size, other_pins = read_block(arguments.after)
    differences = []
    if name != other_name:
        differences.append(f"macro {name} became {other_name}")
    if size != other_size:
        differences.append(f"outline {size[0]} x {size[1]} became {other_size[0]} x {other_size[1]}")
    for pin in sorted(set(pins) - set(other_pins)):
        differences.append(f"pin {pin} is gone")
    for pin in sorted(set(other_pins) - set(pins)):
        differences.append(f"pin {pin} is new")
    for pin in sorted(set(pins) & set(other_pins)):
        if pins[pin][0] != other_pins[pin][0]:
            differences.append(f"pin {pin}: direction {pins[pin][0]} became {other_pins[pin][0]}")
        if pins[pin][1] != other_pins[pin][1]:
            differences.append(f"pin {pin}: shapes {pins[pin][1][:2]} became {other_pins[pin][1][:2]}")
    for line in differences[:50]:
        print(line)
    if differences:
        print(f"{name}: {len(differences)} differences between {arguments.before} and {arguments.after}")
        return 1
    print(f"{name}: outline {size[0]} x {size[1]} and {len(pins)} pins, their directions and shapes equal "
          f"in {arguments.before} and {arguments.after}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
