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
    layout_nets = read_nets(layout.nets)
    for net, pins in layout_nets.items():
        for component, pin in pins:
            net_of[(component, pin)] = net

    # A spare is in use when an input other than a clock leaves its group's
    # tie net, or an output drives a cell outside its group. A tie cell is in
    # use when it drives a spare in use.
    def in_use(name, group, master):
        if master.startswith("TIE"):
            net = next((net_of.get((name, pin)) for pin, kind in directions[master].items() if kind == "OUTPUT"), None)
            return net is not None and any(component != name and component in layout.components and
                                           in_use(component, group, layout.components[component][0])
                                           for component, _ in layout_nets[net])
        for pin, kind in directions[master].items():
            net = net_of.get((name, pin))
            if net is None:
                continue
            if kind == "INPUT" and pin != "CLK" and net != f"{group}_low":
                return True
            if kind == "OUTPUT" and any(component != name and not component.startswith(group + "_")
                                        for component, _ in layout_nets[net]):
                return True
        return False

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
                     "in use" if in_use(name, group.group(1), master) else "free", " ".join(inputs), " ".join(outputs)])
    if not rows:
        sys.exit(f"spare_list: no spare cell in {arguments.def_path}")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w", newline="") as handle:
        handle.write(f"# spare cells of {arguments.level}, written by scripts/spare_list.py from its final DEF; "
                     "places are lower-left corners in um, orientations as in DEF\n")
        writer = csv.writer(handle)
        writer.writerow(["instance", "group", "master", "x_um", "y_um", "orientation", "state", "inputs", "outputs"])
        writer.writerows(rows)
    used = sum(row[6] == "in use" for row in rows)
    print(f"spare_list: {len(rows)} spares of {arguments.level}, {used} in use, written to {arguments.out}")


if __name__ == "__main__":
    main()
