#!/usr/bin/env python3
"""Expected slew and arrival along the top's tile clock trunk at SS and FF."""
import argparse
import gzip
import math
import pathlib
import re
import sys

LN9 = math.log(9)


def read_text(path):
    return gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()


def setting(text, name):
    match = re.search(rf"^set {name} (\S+)", text, re.M)
    if not match:
        sys.exit(f"tile_clock_trunk: no {name} in the settings")
    return match.group(1)


def layer_rc(text):
    values = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", text):
        values[layer] = (float(resistance), float(capacitance))   # kohm/um, fF/um
    return values


def table(cell_text, kind):
    start = cell_text.index(kind)
    block = cell_text[start:start + 4000]
    index_1 = [float(value) for value in re.search(r'index_1 \("([^"]*)"\)', block).group(1).split(",")]
    index_2 = [float(value) for value in re.search(r'index_2 \("([^"]*)"\)', block).group(1).split(",")]
    rows = re.search(r"values \((.*?)\);", block, re.S).group(1)
    values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
    return index_1, index_2, values


def lookup(lut, slew, load):
    index_1, index_2, values = lut

    def bracket(axis, value):
        for position in range(len(axis) - 1):
            if value <= axis[position + 1]:
                return position
        return len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    a = (slew - index_1[i]) / (index_1[i + 1] - index_1[i])
    b = (load - index_2[j]) / (index_2[j + 1] - index_2[j])
    return ((1 - a) * (1 - b) * values[i][j] + a * (1 - b) * values[i + 1][j]
            + (1 - a) * b * values[i][j + 1] + a * b * values[i + 1][j + 1])


def read_cell(libraries, name):
    for library in libraries:
        text = read_text(library)
        start = text.find(f"cell ({name})")
        if start < 0:
            continue
        cell_text = text[start:text.find("cell (", start + 10)]
        capacitance = float(re.search(r'pin \(A\).*?capacitance : (\S+);', cell_text, re.S).group(1))
        return {"cap": capacitance, "delay": table(cell_text, "cell_rise"),
                "transition": table(cell_text, "rise_transition")}
    sys.exit(f"tile_clock_trunk: no cell {name} in the libraries")


def tile_pins(def_text, lef_text, master):
    size = re.search(rf"MACRO {master}.*?SIZE (\S+) BY (\S+) ;", lef_text, re.S)
    width, height = float(size.group(1)), float(size.group(2))
    rect = re.search(r"PIN clk_core.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lef_text, re.S)
    x1, y1, x2, y2 = map(float, rect.groups())
    pin_x, pin_y = (x1 + x2) / 2, (y1 + y2) / 2
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    pins = {}
    for name, x, y, orient in re.findall(
            rf"- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", def_text):
        x, y = int(x) / units, int(y) / units
        local_x = width - pin_x if orient in ("FN", "S") else pin_x
        local_y = height - pin_y if orient in ("FS", "S") else pin_y
        pins[name] = (x + local_x, y + local_y)
    if len(pins) != 8:
        sys.exit(f"tile_clock_trunk: {len(pins)} tiles in the DEF, not 8")
    return pins, (width, units)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, required=True,
                        help="the top's placed DEF, with its pins and tiles")
    parser.add_argument("--tile-lef", type=pathlib.Path, required=True)
    parser.add_argument("--tile-lib", type=pathlib.Path, required=True, help="the tile's SS view")
    parser.add_argument("--settings", type=pathlib.Path, required=True)
    parser.add_argument("--rc", type=pathlib.Path, required=True, help="the platform's setRC.tcl")
    parser.add_argument("--ss", type=pathlib.Path, nargs="+", required=True, help="INVBUF libraries at SS")
    parser.add_argument("--ff", type=pathlib.Path, nargs="+", required=True, help="INVBUF libraries at FF")
    args = parser.parse_args()

    settings = args.settings.read_text()
    channel = float(setting(settings, "channel"))
    inset = float(setting(settings, "tile_trunk_inset"))
    pairs = re.search(r"^set tile_crossings \{(.*?)\}", settings, re.M | re.S)
    if not pairs:
        sys.exit("tile_clock_trunk: no tile_crossings in the settings")
    words = pairs.group(1).split()
    crossing_of = dict(zip(words[0::2], words[1::2]))
    trunk_cell = setting(settings, "tile_trunk_buffer")
    pin_cell = setting(settings, "tile_pin_buffer")
    rc = layer_rc(args.rc.read_text())
    def_text = args.def_file.read_text()
    pins, (side, units) = tile_pins(def_text, args.tile_lef.read_text(), "fjf_tile")
    tile_cap = float(re.search(r'pin\("clk_core"\).*?capacitance : (\S+);', args.tile_lib.read_text(), re.S).group(1))
    port = re.search(r"- clk_core \+ NET clk_core.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", def_text, re.S)
    port_x = int(port.group(1)) / units

    # PLACES FROM THE FLOORPLAN
    origins = [(x, y) for x, y in re.findall(r"- \S+ fjf_tile \+ FIXED \( (-?\d+) (-?\d+) \)", def_text)]
    cluster_x = min(int(x) for x, y in origins) / units
    cluster_y = min(int(y) for x, y in origins) / units
    west = cluster_x + side + channel / 2
    east = cluster_x + 2 * side + 1.5 * channel
    middle = cluster_x + 1.5 * side + channel
    lower = cluster_y + side + channel / 2
    upper = cluster_y + 2 * side + 1.5 * channel
    places = {
        "root": (port_x, cluster_y - inset), "feed": (middle, lower),
        "west": (middle, (lower + upper) / 2), "east": (middle, (lower + upper) / 2),
        "sw": (west, lower), "nw": (west, upper), "se": (east, lower), "ne": (east, upper)}
    children = {"root": ["feed"], "feed": ["west", "east"], "west": ["sw", "nw"], "east": ["se", "ne"]}
    crossings = ["sw", "nw", "se", "ne"]
    for tile, (x, y) in sorted(pins.items()):
        places[tile] = (x, y)
    taken = {crossing: [] for crossing in crossings}
    for tile in sorted(pins):
        if tile not in crossing_of:
            sys.exit(f"tile_clock_trunk: no crossing for {tile} in the settings")
        taken[crossing_of[tile]].append(tile)
    children.update(taken)

    print(f"clk_core port at x {port_x:.1f} um; channels at x {west:.1f} and {east:.1f}, "
          f"y {lower:.1f} and {upper:.1f}; centre at x {middle:.1f}")
    for name in ["root", "feed", "west", "east", "sw", "nw", "se", "ne"]:
        print(f"  {name:5s} {trunk_cell:20s} at {places[name][0]:6.1f} {places[name][1]:6.1f}")
    for crossing in crossings:
        for tile in taken[crossing]:
            print(f"  {tile:7s} {pin_cell:20s} beside its pin at {places[tile][0]:6.1f} {places[tile][1]:6.1f}, "
                  f"fed by {crossing}")

    # SLEW AND ARRIVAL
    # Each net is its rectilinear Steiner tree: a shared run from the driver
    # to the branch point (the median of the driver's and both loads' x and
    # y), then a branch to each load. Vertical runs are taken on M7 and
    # horizontal runs on M6, at the platform's layer values.
    def run(a, b):
        (x1, y1), (x2, y2) = a, b
        horizontal, vertical = abs(x1 - x2), abs(y1 - y2)
        resistance = horizontal * rc["M6"][0] + vertical * rc["M7"][0]
        capacitance = horizontal * rc["M6"][1] + vertical * rc["M7"][1]
        return horizontal + vertical, resistance, capacitance

    def branch_point(driver, loads):
        if len(loads) == 1:
            return loads[0]
        xs = sorted([driver[0]] + [load[0] for load in loads])
        ys = sorted([driver[1]] + [load[1] for load in loads])
        return xs[len(xs) // 2], ys[len(ys) // 2]

    for corner, libraries in (("SS", args.ss), ("FF", args.ff)):
        cells = {trunk_cell: read_cell(libraries, trunk_cell), pin_cell: read_cell(libraries, pin_cell)}
        arrival = {"root": (0.0, 20.0)}
        worst = (0.0, "")
        lines = []
        for driver in ["root", "feed", "west", "east", "sw", "nw", "se", "ne"] + sorted(pins):
            cell = cells[pin_cell if driver in pins else trunk_cell]
            if driver in pins:
                loads = [(f"{driver} pin", places[driver], tile_cap)]
                shared = (0.0, 0.0, 0.0)
                branches = [(1.0, 0.0, 0.0)]
            else:
                loads = [(child, places[child], cells[pin_cell if child in pins else trunk_cell]["cap"])
                         for child in children[driver]]
                point = branch_point(places[driver], [place for name, place, cap in loads])
                shared = run(places[driver], point)
                branches = [run(point, place) for name, place, cap in loads]
            downstream = sum(b[2] for b in branches) + sum(load[2] for load in loads)
            total = shared[2] + downstream
            start, slew_in = arrival[driver]
            delay = lookup(cell["delay"], slew_in, total)
            transition = lookup(cell["transition"], slew_in, total)
            for (name, place, cap), (length, resistance, capacitance) in zip(loads, branches):
                elmore = shared[1] * (shared[2] / 2 + downstream) + resistance * (capacitance / 2 + cap)
                slew = math.hypot(transition, LN9 * elmore)
                arrival[name] = (start + delay + elmore, slew)
                if slew > worst[0]:
                    worst = (slew, name)
                lines.append(f"  {driver:7s} -> {name:12s} {shared[0] + length:6.1f} um  load {total:5.1f} fF  "
                             f"arrival {start + delay + elmore:6.1f} ps  slew {slew:5.1f} ps")
        tile_arrivals = [arrival[f"{tile} pin"][0] for tile in pins]
        print(f"{corner}: the port's edge at 0 ps with 20 ps of slew")
        for line in lines:
            print(line)
        print(f"{corner}: tiles' pins at {min(tile_arrivals):.1f} to {max(tile_arrivals):.1f} ps "
              f"(skew {max(tile_arrivals) - min(tile_arrivals):.1f} ps), worst slew {worst[0]:.1f} ps at {worst[1]}")


if __name__ == "__main__":
    main()
