#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""
import argparse
import math
import os
import pathlib
import re
import sys

# TARGETS
UTILIZATION_TOLERANCE = 0.01
TILE_UTILIZATION = 0.52
TOP_UTILIZATION = 0.53
TOP_ASPECT = 1.25
OUTLINE = {"fjf_tile": (77.22, 77.22), "pyramid_fjf": (358.56, 287.28)}   # fixed at RTL freeze
CHANNEL_MAX = 10.0
KEEPOUT = 40.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
ROW_HEIGHT = 0.27
TOP_LAYER = {"fjf_tile": "M6", "pyramid_fjf": "M7"}
SUPPLY_PIN_LAYER = {"fjf_tile": "M6", "pyramid_fjf": "M9"}
CHAINS = {"fjf_tile": 2, "pyramid_fjf": 4}
TILE_PIN_EDGES = {"bottom", "right"}
TOP_PIN_EDGES = [
    ("left", ["tower_*"]),
    ("right", ["jet_*"]),
    ("top", ["axi_*", "clk_cfg", "cfg_rst_n"]),
    ("bottom", ["clk_core", "core_rst_n", "scan_*"]),
]
# The tile's pin corner is its south-east corner, so each orientation puts it
# at a known corner of the placed box (x side, y side).
PIN_CORNER = {"N": ("max", "min"), "FN": ("min", "min"), "FS": ("max", "max"), "S": ("min", "max")}
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFFH|DFFL|DHL|DLL)")
FILLS_AND_TAPS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Def:
    def __init__(self, path):
        text = path.read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.dbu for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                self.components[name] = (master, int(place.group(2)) / self.dbu,
                                         int(place.group(3)) / self.dbu, place.group(4))
            else:
                self.components[name] = (master, None, None, None)
        self.pins = {}
        section = self.section(text, "PINS")
        for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
            name, _, rest = match.groups()
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            self.pins[name] = (layer.group(1) if layer else None,
                               int(place.group(1)) / self.dbu if place else None,
                               int(place.group(2)) / self.dbu if place else None,
                               "USE POWER" in rest or "USE GROUND" in rest)
        self.blockages = []
        section = self.section(text, "BLOCKAGES")
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)\s.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            box = [int(v) / self.dbu for v in match.groups()[2:]]
            self.blockages.append((match.group(2) or "PLACEMENT", box))
        self.nets = self.section(text, "NETS")

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def core(self):
        if not self.rows:
            return None
        return [min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows)]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set (\w+) (\S+)", pathlib.Path(path).read_text(), re.M):
        settings[match.group(1)] = match.group(2)
    return settings


def box_of(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(pin, die, tolerance=0.5):
    _, x, y, _ = pin
    if x is None:
        return None
    if abs(x - die[0]) < tolerance:
        return "left"
    if abs(x - die[2]) < tolerance:
        return "right"
    if abs(y - die[1]) < tolerance:
        return "bottom"
    if abs(y - die[3]) < tolerance:
        return "top"
    return "inside"


def count_chains(placed, scan_inputs):
    """Follow each scan input through SI pins; unstitched flops read their own output."""
    drivers = {}
    readers = {}
    for match in re.finditer(r"- (\S+)((?:\s*\( \S+ \S+ \))+)", placed.nets):
        net = match.group(1)
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if pin == "QN":
                drivers[net] = inst
            elif pin == "SI":
                readers.setdefault(net, []).append(inst)
            elif inst == "PIN":
                readers.setdefault(net, []).append("PIN:" + pin)
    chains = 0
    for port in scan_inputs:
        net = port
        seen = set()
        while True:
            nexts = [r for r in readers.get(net, []) if not r.startswith("PIN:") and r not in seen]
            if not nexts:
                break
            flop = nexts[0]
            seen.add(flop)
            net = next((n for n, d in drivers.items() if d == flop), None)
            if net is None:
                break
        if len(seen) > 1:
            chains += 1
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["fjf_tile", "pyramid_fjf"])
    parser.add_argument("results", type=pathlib.Path)
    args = parser.parse_args()
    level = args.level
    failures = []

    def check(condition, message):
        print(("ok   " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    for name in ("1_floorplan.def", "7_detail_place.def"):
        if not (args.results / name).is_file():
            sys.exit(f"check_floorplan: {args.results / name} is missing")
    start = Def(args.results / "1_floorplan.def")
    placed = Def(args.results / "7_detail_place.def")
    settings = read_settings(f"flow/{level}/settings.tcl")
    lefs = os.environ.get("CELL_LEFS", "").split() + os.environ.get("MACRO_LEFS", "").split()
    if not lefs:
        sys.exit("check_floorplan: CELL_LEFS and MACRO_LEFS name no LEF")
    sizes = read_sizes(lefs)
    die = placed.die
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # UTILIZATION
    # Starting utilization is the synthesized netlist over the core, less the
    # keep-out at the top.
    core = start.core()
    core_area = (core[2] - core[0]) * (core[3] + ROW_HEIGHT - core[1])
    if level == "pyramid_fjf":
        core_area -= KEEPOUT * KEEPOUT
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in start.components.values()
               if not FILLS_AND_TAPS.match(c[0]))
    utilization = used / core_area
    target = TILE_UTILIZATION if level == "fjf_tile" else TOP_UTILIZATION
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"starting utilization {utilization:.3f} against {target}")
    placed_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in placed.components.values())
    print(f"     placed utilization with taps and repair {placed_area / core_area:.3f}")

    # OUTLINE
    frozen_width, frozen_height = OUTLINE[level]
    check(abs(die_width - frozen_width) < 0.005 and abs(die_height - frozen_height) < 0.005,
          f"outline {die_width:.2f} x {die_height:.2f} um against the frozen {frozen_width} x {frozen_height}")
    set_width = float(settings.get("die_width", "nan"))
    set_height = float(settings.get("die_height", "nan"))
    check(set_width == frozen_width and set_height == frozen_height,
          f"settings give the frozen outline ({settings.get('die_width')} x {settings.get('die_height')})")
    if level == "fjf_tile":
        check(abs(die_width - die_height) < 0.01, f"tile is square ({die_width:.2f} x {die_height:.2f} um)")
    else:
        aspect = die_width / die_height
        check(abs(aspect - TOP_ASPECT) < 0.02, f"aspect ratio {aspect:.3f} against {TOP_ASPECT}")

    # PINS
    signal_pins = {n: p for n, p in placed.pins.items() if not p[3]}
    unplaced = [n for n, p in signal_pins.items() if p[1] is None]
    check(not unplaced, f"every signal pin is placed ({len(unplaced)} not)")
    if level == "fjf_tile":
        wrong = [n for n, p in signal_pins.items() if pin_edge(p, die) not in TILE_PIN_EDGES]
        for name in wrong:
            print(f"     pin {name} is on the {pin_edge(signal_pins[name], die)} edge")
        check(not wrong, "signal pins on the south and east edges only")
    else:
        for edge, patterns in TOP_PIN_EDGES:
            names = [n for n in signal_pins if any(re.fullmatch(p.replace("*", ".*"), n) for p in patterns)]
            wrong = [n for n in names if pin_edge(signal_pins[n], die) != edge]
            for name in wrong:
                print(f"     pin {name} is on the {pin_edge(signal_pins[name], die)} edge")
            check(names and not wrong, f"{' '.join(patterns)} on the {edge} edge ({len(names)} pins)")
    supply = {p[0] for p in placed.pins.values() if p[3]}
    check(supply == {SUPPLY_PIN_LAYER[level]}, f"supply pins on {SUPPLY_PIN_LAYER[level]} ({' '.join(sorted(supply))})")

    # LAYERS
    top_layer = settings.get("routing_layers", "").split("-")[-1]
    check(top_layer == TOP_LAYER[level], f"signal routing up to {TOP_LAYER[level]} (settings: {top_layer})")
    high = {p[0] for p in signal_pins.values() if p[0] and int(p[0][1:]) > int(TOP_LAYER[level][1:])}
    check(not high, f"no signal pin above {TOP_LAYER[level]}")

    # MACROS
    macros = {n: c for n, c in placed.components.items() if c[0] in sizes and
              c[0].startswith(("fake", "fjf_tile"))}
    if level == "fjf_tile":
        buffers = [c for c in macros.values() if c[0] == "fakeregfile_64x64"]
        check(len(buffers) == 1 and buffers[0][3] == "N", "tower buffer placed in R0")
        if buffers:
            box = box_of(buffers[0], sizes)
            distance = (die[2] - box[2]) + (box[1] - die[1])
            check(distance < die_width / 2, f"tower buffer near the pin corner ({distance:.1f} um)")
    else:
        tiles = {n: c for n, c in macros.items() if c[0] == "fjf_tile"}
        check(len(tiles) == 8, f"eight tiles placed ({len(tiles)})")
        # The pin corner must touch the centre slot across at most one channel.
        cluster = [min(box_of(t, sizes)[i] for t in tiles.values()) for i in (0, 1)] + \
                  [max(box_of(t, sizes)[i] for t in tiles.values()) for i in (2, 3)]
        third = [(cluster[2] - cluster[0]) / 3, (cluster[3] - cluster[1]) / 3]
        centre_slot = [cluster[0] + third[0], cluster[1] + third[1], cluster[2] - third[0], cluster[3] - third[1]]
        for name, tile in sorted(tiles.items()):
            if tile[3] not in PIN_CORNER:
                check(False, f"{name} has orientation {tile[3]}")
                continue
            box = box_of(tile, sizes)
            sx, sy = PIN_CORNER[tile[3]]
            corner = (box[0] if sx == "min" else box[2], box[1] if sy == "min" else box[3])
            reach = max(centre_slot[0] - corner[0], corner[0] - centre_slot[2],
                        centre_slot[1] - corner[1], corner[1] - centre_slot[3], 0)
            check(reach <= CHANNEL_MAX + 0.5, f"{name} in {tile[3]}, pin corner {reach:.1f} um from the centre slot")
        boxes = sorted(box_of(t, sizes) for t in tiles.values())
        gaps = []
        for a in boxes:
            for b in boxes:
                if abs(a[1] - b[1]) < 1 and b[0] > a[2]:
                    gaps.append(b[0] - a[2])
                if abs(a[0] - b[0]) < 1 and b[1] > a[3]:
                    gaps.append(b[1] - a[3])
        neighbours = [g for g in gaps if g < 50]
        check(neighbours and max(neighbours) <= CHANNEL_MAX,
              f"channels between tiles at most {CHANNEL_MAX} um (widest {max(neighbours, default=0):.2f})")
        # The SRAMs' pins are on their west edge in R0, so those in the west
        # half of the centre are mirrored to face east.
        srams = [c for c in macros.values() if c[0] == "fakeram7_128x64"]
        middle = (centre_slot[0] + centre_slot[2]) / 2
        facing = [c for c in srams if overlaps(box_of(c, sizes), centre_slot) and
                  c[3] == ("FN" if (box_of(c, sizes)[0] + box_of(c, sizes)[2]) / 2 < middle else "N")]
        check(len(srams) == 5 and len(facing) == 5, f"five SRAMs in the centre, pins towards its middle ({len(facing)})")

        # KEEP-OUT
        keepout = [die[2] - KEEPOUT, die[1], die[2], die[1] + KEEPOUT]
        inside = [n for n, c in placed.components.items() if c[1] is not None and
                  overlaps(box_of(c, sizes), keepout)]
        check(not inside, f"keep-out holds no cell ({len(inside)} do)")
        blocked = {layer for layer, box in placed.blockages if
                   box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3 and
                   box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3}
        missing = [layer for layer in KEEPOUT_LAYERS + ["PLACEMENT"] if layer not in blocked]
        check(not missing, f"keep-out blocked for placement and {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}"
              + (f" (missing {' '.join(missing)})" if missing else ""))
        pins_inside = [n for n, p in signal_pins.items() if p[1] is not None and
                       keepout[0] <= p[1] <= keepout[2] and keepout[1] <= p[2] <= keepout[3]]
        check(not pins_inside, "no pin on the keep-out's edges")

    # SCAN
    flops = [c for c in placed.components.values() if SCAN_FLOP.match(c[0])]
    plain = [c for c in placed.components.values() if PLAIN_FLOP.match(c[0])]
    check(flops and not plain, f"every flop is a scan flop ({len(flops)} scan, {len(plain)} plain)")
    scan_inputs = sorted(n for n in signal_pins if n.startswith("scan_in"))
    own_inputs = scan_inputs if level == "fjf_tile" else [f"scan_in[{i}]" for i in range(CHAINS[level])]
    check(all(n in signal_pins for n in own_inputs) and len(own_inputs) == CHAINS[level],
          f"{CHAINS[level]} scan inputs for the level's own chains")
    stitched = count_chains(placed, own_inputs)
    if stitched:
        check(stitched == CHAINS[level], f"{stitched} stitched chains against {CHAINS[level]}")
    else:
        print(f"     chains are not stitched yet; the count is held to the {len(own_inputs)} scan inputs")

    if failures:
        print(f"{level}: {len(failures)} floorplan check(s) failed")
        sys.exit(1)
    print(f"{level}: floorplan checks passed")


if __name__ == "__main__":
    main()
