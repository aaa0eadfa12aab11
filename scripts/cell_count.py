#!/usr/bin/env python3
"""Count a level's standard cells at each layout stage, by where they came from."""
import argparse
import collections
import pathlib
import re
import sys

FILLS_AND_TAPS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram|fakeregfile|fjf_tile$)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# ORIGINS
# Cells that synthesis wrote keep their names. The layout stages name what
# they add by a prefix of their own, the spare cells too. Every other new
# cell was added or cloned by repair, tie cells and port buffers included.
ADDED = [
    ("spare cells", re.compile(r"^spare_")),
    ("clock tree", re.compile(r"^(clkbuf|clkinv|clkload|.*_clock_delay$|clk_cfg_delay$)")),
    ("hold repair", re.compile(r"^hold")),
    ("scan", re.compile(r"^scan_out")),
    ("other repair", re.compile(r"")),
]


def components(path):
    text = path.read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"cell_count: no COMPONENTS in {path}")
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        cells[match.group(1).replace("\\", "")] = match.group(2)
    return cells


def synthesized_names(path):
    names = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\(", path.read_text(), re.M):
        names[match.group(2).replace("\\", "")] = match.group(1)
    return names


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = pathlib.Path(lef).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes


# AREA BY ORIGIN
# A synthesized cell whose master changed counts its synthesized area, and
# the change goes to the scan swap (a flop that became a scan flop) or to
# resizing. Added cells count by their origin, as above.
def area(cells, synthesized, sizes):
    areas = collections.Counter()
    for name, master in cells.items():
        if FILLS_AND_TAPS.match(master) or MACROS.match(master):
            continue
        if master not in sizes:
            sys.exit(f"cell_count: no size for {master}")
        areas["standard cells"] += sizes[master]
        if name in synthesized:
            before = synthesized[name]
            if before not in sizes:
                sys.exit(f"cell_count: no size for {before}, which synthesis gave {name}")
            areas["from synthesis"] += sizes[before]
            change = "scan swap" if master.startswith("SDF") and not before.startswith("SDF") else "resizing"
            areas[change] += sizes[master] - sizes[before]
            continue
        origin = next(origin for origin, pattern in ADDED if pattern.match(name))
        areas[origin] += sizes[master]
    return areas


def count(cells, synthesized):
    counts = collections.Counter()
    for name, master in cells.items():
        if FILLS_AND_TAPS.match(master) or MACROS.match(master):
            continue
        if not STANDARD_CELL.search(master):
            sys.exit(f"cell_count: {name} is a {master}, which is neither a kit cell nor a known macro")
        counts["standard cells"] += 1
        if name in synthesized:
            counts["from synthesis"] += 1
            continue
        origin = next(origin for origin, pattern in ADDED if pattern.match(name))
        counts[origin] += 1
    return counts


def table(results, stages):
    synth = results / "synth.v"
    if not synth.is_file():
        sys.exit(f"cell_count: {synth} is missing")
    synthesized = synthesized_names(synth)
    counts = {}
    for stage in stages:
        path = results / f"{stage}.def"
        if not path.is_file():
            sys.exit(f"cell_count: {path} is missing")
        counts[stage] = count(components(path), synthesized)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=pathlib.Path, nargs="?", help="the level's build folder")
    parser.add_argument("--stages", nargs="+", default=["7_detail_place", "final"])
    parser.add_argument("--block", type=pathlib.Path, help="the top's build folder, for the goals")
    parser.add_argument("--tile", type=pathlib.Path, help="the tile's build folder, for the goals")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--max-hold-cells", type=int)
    parser.add_argument("--max-placement-buffers", type=int)
    parser.add_argument("--area", nargs="+", metavar="LEF", help="also give the cell area by origin, from these LEFs")
    args = parser.parse_args()

    if args.block:
        if not args.tile or args.max_hold_cells is None or args.max_placement_buffers is None:
            sys.exit("cell_count: --block needs --tile, --max-hold-cells and --max-placement-buffers")
        top = table(args.block, ["7_detail_place", "final"])
        tile = table(args.tile, ["final"])
        hold = args.copies * tile["final"]["hold repair"] + top["final"]["hold repair"]
        buffers = top["7_detail_place"]["other repair"]
        print(f"hold-repair cells over the block: {hold} ({args.copies} x {tile['final']['hold repair']} "
              f"in the tile, {top['final']['hold repair']} in the top), at most {args.max_hold_cells}")
        print(f"buffers of the top's placement repair: {buffers}, at most {args.max_placement_buffers}")
        failed = []
        if hold > args.max_hold_cells:
            failed.append("hold-repair cells")
        if buffers > args.max_placement_buffers:
            failed.append("placement buffers")
        if failed:
            sys.exit("CELL COUNT FAILED: " + " and ".join(failed) + " over the goal")
        print("cell count: both goals met")
        return

    if not args.results:
        sys.exit("cell_count: give a level's build folder, or --block")
    columns = ["standard cells", "from synthesis"] + [origin for origin, _ in ADDED]
    print("stage," + ",".join(columns))
    for stage, counts in table(args.results, args.stages).items():
        print(stage + "," + ",".join(str(counts[c]) for c in columns))
    if args.area:
        sizes = cell_sizes(args.area)
        synthesized = synthesized_names(args.results / "synth.v")
        columns = ["standard cells", "from synthesis", "scan swap", "resizing"] + [origin for origin, _ in ADDED]
        print("stage (um2)," + ",".join(columns))
        for stage in args.stages:
            areas = area(components(args.results / f"{stage}.def"), synthesized, sizes)
            print(stage + "," + ",".join(f"{areas[c]:.1f}" for c in columns))


if __name__ == "__main__":
    main()
