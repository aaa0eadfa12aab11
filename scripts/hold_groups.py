#!/usr/bin/env python3
"""Group a level's hold-repair chains by the cause of their worst hold path."""
import argparse
import collections
import csv
import pathlib
import sys

GROUPS = [
    "scan shift",
    "scan enable",
    "clock-gate enables",
    "SRAM pins",
    "top to tiles",
    "tiles to top",
    "ports of the level",
    "functional",
    "no hold path",
]
# Bands of the slack before repair, in ps, by their upper bounds.
BANDS = [0, 5, 10, 15, float("inf")]


def group(row):
    if not row["endpoint"]:
        return "no hold path"
    end_pin = row["endpoint"].rsplit("/", 1)[-1]
    end_master = row["end_master"]
    start_master = row["start_master"]
    if end_master.startswith("SDF") and end_pin == "SI":
        return "scan shift"
    if end_pin == "SE":
        return "scan enable"
    if end_master.startswith("ICG"):
        return "clock-gate enables"
    if end_master.startswith(("fakeram", "fakeregfile")):
        return "SRAM pins"
    if end_master == "fjf_tile":
        return "top to tiles"
    if start_master == "fjf_tile":
        return "tiles to top"
    if end_master == "port" or start_master == "port":
        return "ports of the level"
    return "functional"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", type=pathlib.Path, help="the CSV of flow/hold_cells.tcl")
    args = parser.parse_args()
    if not args.chains.is_file():
        sys.exit(f"hold_groups: {args.chains} is missing")

    chains = collections.Counter()
    cells = collections.Counter()
    bands = collections.defaultdict(lambda: [0] * len(BANDS))
    worst = {}
    for row in csv.DictReader(args.chains.open()):
        name = group(row)
        chains[name] += 1
        cells[name] += int(row["cells"])
        if row["slack_ps"]:
            before = float(row["slack_ps"]) - float(row["chain_ps"])
            band = next(index for index, top in enumerate(BANDS) if before < top)
            bands[name][band] += int(row["cells"])
            if name not in worst or before < worst[name][0]:
                worst[name] = (before, float(row["slack_ps"]), row["startpoint"], row["endpoint"])

    print("group,chains,cells,worst_before_ps,slack_now_ps,cells_before_under_0,0_5,5_10,10_15,15_up,"
          "startpoint,endpoint")
    for name in GROUPS:
        if not chains[name]:
            continue
        before, now, start, end = worst.get(name, (float("nan"), float("nan"), "", ""))
        counts = ",".join(str(count) for count in bands[name])
        print(f"{name},{chains[name]},{cells[name]},{before:.1f},{now:.1f},{counts},{start},{end}")
    print(f"all,{sum(chains.values())},{sum(cells.values())},,,,,,,,,")


if __name__ == "__main__":
    main()
