#!/usr/bin/env python3
"""Write a level's spare cells, with their places and tie nets, for the ECO team."""
import argparse
import csv
import pathlib
import re
import sys

from check_floorplan import Def
from check_spares import read_directions, read_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    layout = Def(pathlib.Path(arguments.def_path))
    directions = read_directions(arguments.lefs.split())
    net_of = {}
    for net, pins in read_nets(layout.nets).items():
        for component, pin in pins:
            net_of[(component, pin)] = net

    rows = []
    for name, (master, x, y, orientation) in sorted(layout.components.items()):
        if not name.startswith("spare_"):
            continue
        group = re.match(r"^(spare_[a-z]+_\d+_\d+)_", name)
        if not group or x is None or master not in directions:
            sys.exit(f"spare_list: {name} has no group, place or known master")
        inputs = [f"{pin}={net_of.get((name, pin), 'OPEN')}" for pin, kind in sorted(directions[master].items())
                  if kind == "INPUT"]
        outputs = [f"{pin}={net_of.get((name, pin), 'OPEN')}" for pin, kind in sorted(directions[master].items())
                   if kind == "OUTPUT"]
        rows.append([name, group.group(1), master, f"{x:.3f}", f"{y:.3f}", orientation,
                     " ".join(inputs), " ".join(outputs)])
    if not rows:
        sys.exit(f"spare_list: no spare cell in {arguments.def_path}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w", newline="") as handle:
        handle.write(f"# spare cells of {arguments.level}, written by scripts/spare_list.py from its final DEF; "
                     "places are lower-left corners in um, orientations as in DEF\n")
        writer = csv.writer(handle)
        writer.writerow(["instance", "group", "master", "x_um", "y_um", "orientation", "inputs", "outputs"])
        writer.writerows(rows)
    print(f"spare_list: {len(rows)} spares of {arguments.level} written to {arguments.out}")


if __name__ == "__main__":
    main()
