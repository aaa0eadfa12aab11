#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from keepout_check import layout_file, read_settings

# Each fault lies near the keep-out's centre, well clear of its edges.
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="a DEF, or a level's folder")
parser.add_argument("--settings", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = layout_file(args.layout) if pathlib.Path(args.layout).is_dir() else pathlib.Path(args.layout)
text = source.read_text()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
size, _ = read_settings(args.settings)
x = die[2] - round(size * dbu / 2)
y = die[1] + round(size * dbu / 2)
x = x - x % 54
y = y - y % 270

# CELL
cell = re.compile(r"^(    - \S+ \S+_ASAP7_75t_[LR] \+ PLACED \( )-?\d+ -?\d+( \) \S+ ;)$", re.M)
text, moved = cell.subn(rf"\g<1>{x} {y}\g<2>", text, count=1)

# SIGNAL WIRE ON M3
net = re.compile(r"^(    - \S+ \( \S+ \S+ \).*?\+ USE SIGNAL)( ;)$", re.M)
text, routed = net.subn(rf"\g<1>\n      + ROUTED M3 ( {x} {y - 2000} ) ( * {y + 2000} )\g<2>", text, count=1)

# SUPPLY STRIPE ON M2
supply = re.compile(r"^(    - VDD [^;]*?\+ ROUTED )", re.M)
text, striped = supply.subn(rf"\g<1>M2 18 + SHAPE STRIPE ( {x - 2000} {y} ) ( {x + 2000} {y} )\n      NEW ", text, count=1)

if not (moved and routed and striped):
    sys.exit(f"plant_keepout_fault: found no place for every fault in {source}")
pathlib.Path(args.out).write_text(text)
print(f"plant_keepout_fault: {source} with a cell, an M3 wire and an M2 supply stripe at ({x / dbu} {y / dbu}) um")
