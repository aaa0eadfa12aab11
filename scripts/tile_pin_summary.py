#!/usr/bin/env python3
"""Summarize the earliest data at the tiles' input pins by port."""
import collections
import csv
import pathlib
import re
import sys


def main():
    if len(sys.argv) != 2 or not pathlib.Path(sys.argv[1]).is_file():
        sys.exit("tile_pin_summary: give the CSV of flow/tile_pin_arrivals.tcl")
    ports = collections.defaultdict(list)
    for row in csv.DictReader(open(sys.argv[1])):
        port = re.sub(r"\[\d+\]$", "", row["pin"].split("/", 1)[1])
        ports[port].append(float(row["earliest_ps"]))
    if not ports:
        sys.exit("tile_pin_summary: no pins")
    print("port,pins,earliest_ps,latest_ps")
    for port, values in sorted(ports.items(), key=lambda item: min(item[1])):
        print(f"{port},{len(values)},{min(values):.1f},{max(values):.1f}")


if __name__ == "__main__":
    main()
