#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from keepout_check import read_settings


def fail(message):
    print(f"open_keepout: FAIL: {message}")
    sys.exit(1)


def subtract(box, hole):
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [box]
    pieces = []
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        pieces.append((x1, low, hx1, high))
    if hx2 < x2:
        pieces.append((hx2, low, x2, high))
    return pieces


def rect_line(box):
    return "     RECT  " + " ".join(f"{value:g}" for value in box) + " ;"


# TECHNOLOGY
# Implant and base layers carry no wiring, so the keep-out is opened on them
# too: the block has no cells there.
def base_layers(path):
    text = pathlib.Path(path).read_text()
    found = set()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if kind and kind.group(1) in ("IMPLANT", "MASTERSLICE"):
            found.add(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract with every occupied layer closed")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.lef, args.tech, args.settings):
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")

    size, routing_layers = read_settings(args.settings)
    open_layers = routing_layers | base_layers(args.tech)
    lines = pathlib.Path(args.lef).read_text().splitlines()
    text = "\n".join(lines)
    macro = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not macro or len(re.findall(r"^MACRO\s", text, re.M)) != 1:
        fail(f"{args.lef} does not hold exactly one macro with a size")
    width = float(macro.group(1))
    keepout = (width - size, 0.0, width, size)

    # PINS
    # A pin in the keep-out would be a layout fault, which no abstract may hide.
    for pin, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        layer = None
        for statement in body.split(";"):
            fields = statement.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer in routing_layers:
                box = tuple(float(value) for value in fields[1:5])
                if subtract(box, keepout) != [box]:
                    fail(f"pin {pin} has a {layer} shape in the keep-out")

    # OBSTRUCTIONS
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        fail(f"{args.lef} has no obstructions")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    output = lines[:start + 1]
    height = float(macro.group(2))
    output.append("    LAYER OVERLAP ;")
    output += [rect_line(box) for box in subtract((0.0, 0.0, width, height), keepout)]
    layer = None
    opened = set()
    for line in lines[start + 1:end]:
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
            output.append(line)
        elif fields[:1] == ["RECT"] and layer in open_layers:
            box = tuple(float(value) for value in fields[1:5])
            output += [rect_line(piece) for piece in subtract(box, keepout)]
            opened.add(layer)
        elif layer in open_layers:
            fail(f"unexpected obstruction statement on {layer}: {line.strip()}")
        else:
            output.append(line)
    output += lines[end:]
    pathlib.Path(args.out).write_text("\n".join(output) + "\n")
    print(f"open_keepout: keep-out ({' '.join(f'{value:g}' for value in keepout)}) um opened on "
          f"{' '.join(sorted(opened))}; OVERLAP footprint added")


if __name__ == "__main__":
    main()
