#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells merged in."""
import argparse
import pathlib
import re
import sys

import klayout.db as kdb


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        for line in pathlib.Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                names.add(fields[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lefs", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="cells that may stay empty (regular expressions)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_files = [str(pathlib.Path(lef).resolve()) for lef in args.lefs.split()]
    gds_files = [str(pathlib.Path(gds).resolve()) for gds in args.gds.split()]
    allowed_empty = [re.compile(pattern) for pattern in args.allow_empty.split()]

    # The technology's own LEF paths are relative, so the LEFs are named here.
    technology = kdb.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = kdb.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Cells come from the LEF as outlines and pins. Their contents are
    # replaced by the drawn layouts.
    masters = macro_names(lef_files)
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for gds in gds_files:
        layout.read(gds)

    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in masters and cell.is_empty():
            if not any(pattern.fullmatch(cell.name) for pattern in allowed_empty):
                missing.append(cell.name)
            else:
                print(f"merge_gds: {cell.name} has no layout and stays an empty cell")
    if missing:
        sys.exit(f"merge_gds: no layout for {', '.join(sorted(missing))}")

    # No timestamps, so that the same layout always gives the same bytes.
    save = kdb.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"merge_gds: wrote {args.out} ({sum(1 for _ in top.each_child_cell())} cells under {args.top})")


if __name__ == "__main__":
    main()
