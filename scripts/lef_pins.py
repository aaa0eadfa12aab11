#!/usr/bin/env python3
"""Compare the outline and pin shapes of a macro in two LEF files."""
import argparse
import pathlib
import re
import sys


def read_macro(path):
    text = path.read_text()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"lef_pins: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"lef_pins: {path} gives no SIZE for {name}")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"lef_pins: {path}, pin {pin} has a RECT without a LAYER")
                corners = tuple(round(float(value) * 1000) for value in words[1:5])
                shapes.append((layer, corners))
        if not shapes:
            sys.exit(f"lef_pins: {path}, pin {pin} has no shapes")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"lef_pins: {path} has no pins")
    return name, (size.group(1), size.group(2)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=pathlib.Path)
    parser.add_argument("after", type=pathlib.Path)
    args = parser.parse_args()

    name_before, size_before, pins_before = read_macro(args.before)
    name_after, size_after, pins_after = read_macro(args.after)
    faults = []
    if name_before != name_after:
        faults.append(f"macro {name_before} became {name_after}")
    if size_before != size_after:
        faults.append(f"outline {' by '.join(size_before)} became {' by '.join(size_after)}")
    for pin in sorted(set(pins_before) - set(pins_after)):
        faults.append(f"pin {pin} is gone")
    for pin in sorted(set(pins_after) - set(pins_before)):
        faults.append(f"pin {pin} is new")
    for pin in sorted(set(pins_before) & set(pins_after)):
        if pins_before[pin] != pins_after[pin]:
            faults.append(f"pin {pin} differs: {pins_before[pin]} against {pins_after[pin]}")

    for fault in faults[:20]:
        print(f"{name_after}: {fault}")
    if faults:
        print(f"{name_after}: {len(faults)} differences from {args.before}")
        sys.exit(1)
    shapes = sum(len(pin[2]) for pin in pins_after.values())
    print(f"{name_after}: outline {' by '.join(size_after)} um and {len(pins_after)} pins "
          f"({shapes} shapes) equal to {args.before}")


if __name__ == "__main__":
    main()
