#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"plant_view_fault: {message}")


# OBSTRUCTION
# A 2 um square in the middle of the keep-out, on one layer.
def obstruction(args):
    text = pathlib.Path(args.lef).read_text()
    width = float(re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY", text, re.M).group(1))
    x = width - args.keepout / 2
    y = args.keepout / 2
    planted = f"  OBS\n    LAYER {args.layer} ;\n     RECT  {x - 1:g} {y - 1:g} {x + 1:g} {y + 1:g} ;\n"
    text, count = re.subn(r"^  OBS\n", planted, text, count=1, flags=re.M)
    if not count:
        fail(f"{args.lef} has no OBS section")
    pathlib.Path(args.out).write_text(text)
    print(f"plant_view_fault: {args.layer} obstruction at ({x:g} {y:g}) um in {args.out}")


# SUPPLY PIN
def supply(args):
    text = pathlib.Path(args.lef).read_text()
    text, count = re.subn(rf"^  PIN {args.net}\n.*?^  END {args.net}\n", "", text, count=1, flags=re.M | re.S)
    if not count:
        fail(f"{args.lef} has no pin {args.net}")
    pathlib.Path(args.out).write_text(text)
    print(f"plant_view_fault: pin {args.net} taken out in {args.out}")


# SETUP
# Every setup value of one input pin grows by the same amount.
def setup(args):
    text = pathlib.Path(args.lib).read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        fail(f"{args.lib} has no pin {args.pin}")
    end = text.find("pin(", start + 1)
    end = len(text) if end < 0 else end
    group = text[start:end]

    def grow(match):
        return re.sub(r"-?[0-9.]+", lambda number: f"{float(number.group()) + args.add:g}", match.group())

    arcs = re.split(r"(?=timing\(\) \{)", group)
    count = 0
    for index, arc in enumerate(arcs):
        if "timing_type : setup_rising;" in arc:
            arcs[index] = re.sub(r'values\([^;]*\)', grow, arc)
            count += 1
    changed = "".join(arcs)
    if not count:
        fail(f"pin {args.pin} has no setup_rising arc in {args.lib}")
    pathlib.Path(args.out).write_text(text[:start] + changed + text[end:])
    print(f"plant_view_fault: setup of {args.pin} {args.add:+g} ps in {args.out}")


parser = argparse.ArgumentParser()
faults = parser.add_subparsers(dest="fault", required=True)
planted = faults.add_parser("obstruction")
planted.add_argument("--lef", required=True)
planted.add_argument("--layer", required=True)
planted.add_argument("--keepout", type=float, required=True, help="side of the keep-out, um")
planted.add_argument("--out", required=True)
planted = faults.add_parser("supply")
planted.add_argument("--lef", required=True)
planted.add_argument("--net", required=True)
planted.add_argument("--out", required=True)
planted = faults.add_parser("setup")
planted.add_argument("--lib", required=True)
planted.add_argument("--pin", required=True)
planted.add_argument("--add", type=float, required=True, help="ps")
planted.add_argument("--out", required=True)
args = parser.parse_args()
{"obstruction": obstruction, "supply": supply, "setup": setup}[args.fault](args)
