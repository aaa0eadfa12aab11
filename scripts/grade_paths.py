#!/usr/bin/env python3
"""Sort the failing paths of a timing report by what limits them.

Reads the report that flow/grade_paths.tcl writes (one path an endpoint,
full clock paths, input pins shown) and gives each path one cause, taken in
this order:

  port budget       it starts at an input port or ends at an output port
  drive             a stage drives over DRIVE_LOAD fF with over DRIVE_SLEW ps
                    of slew
  clock arrival     the capture clock arrives at least EARLY_CAPTURE ps before
                    the launch clock, and the path would pass with equal
                    arrivals
  wire and repeaters  wires and buffers take WIRE_SHARE of the data path or more
  cell flavour      RVT cells take FLAVOUR_SHARE of the cells' delay or more
  logic depth       none of the above: the stages themselves are too many

It prints each group's count, worst slack and worst paths, and fails on a
report that it can't read.
"""
import argparse
import re
import sys

DRIVE_SLEW = 80.0
DRIVE_LOAD = 4.0
EARLY_CAPTURE = 20.0
WIRE_SHARE = 0.4
FLAVOUR_SHARE = 0.5
CAUSES = ["port budget", "drive", "clock arrival", "wire and repeaters", "cell flavour", "logic depth"]

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def parse(path):
    text = open(path).read()
    blocks = [b for b in text.split("Startpoint: ")[1:]]
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next(l.split()[1] for l in lines if l.startswith("Endpoint: "))
        slack = next((float(l.split()[0]) for l in lines if l.strip().endswith("(VIOLATED)")), None)
        if slack is None:
            raise SystemExit(f"grade_paths: no slack for the path from {start}")
        # The launch half ends at 'data arrival time', the capture half at
        # 'data required time'.
        arrival_at = next(i for i, l in enumerate(lines) if "data arrival time" in l)
        points = []
        for line in lines[:arrival_at]:
            m = POINT.match(line)
            if not m:
                continue
            slew, delay, time = float(m.group(3)), float(m.group(4)), float(m.group(5))
            cap = float(m.group(2)) if m.group(2) else 0.0
            points.append({"cap": cap, "slew": slew, "delay": delay, "time": time, "pin": m.group(7), "cell": m.group(8),
                           "output": m.group(1) is not None})
        capture = []
        for line in lines[arrival_at + 1:]:
            if "data required time" in line:
                break
            m = POINT.match(line)
            if m:
                capture.append({"time": float(m.group(5)), "pin": m.group(7), "cell": m.group(8)})
        paths.append({"start": start, "end": end, "slack": slack, "points": points, "capture": capture,
                      "period": period_of(lines)})
    if not paths:
        raise SystemExit(f"grade_paths: no failing path in {path}")
    return paths


def period_of(lines):
    edges = [float(l.split()[0]) for l in lines if "clock clk_" in l and "(rise edge)" in l]
    return max(edges) if edges else 0.0


def split_path(path):
    """Launch clock arrival, capture clock arrival and the data points."""
    points = path["points"]
    # The data path starts at the launching register's clock pin (the last
    # point on a clock cell's input before the first data output) or at a port.
    first = 0
    for i, p in enumerate(points):
        if p["pin"].endswith("/CLK") or p["pin"].endswith("/clk"):
            first = i
    launch = points[first]["time"] if first else 0.0
    capture_pin = [p for p in path["capture"] if p["pin"].endswith("/CLK") or p["pin"].endswith("/clk")]
    capture = capture_pin[-1]["time"] - path["period"] if capture_pin else None
    return launch, capture, points[first:] if first else points


def classify(path):
    launch, capture, data = split_path(path)
    cells = [p for p in data if p["output"]]
    wires = sum(p["delay"] for p in data if not p["output"] and p["cell"] not in ("in", "out"))
    buffers = sum(p["delay"] for p in cells if re.match(r"(BUF|HB)", p["cell"]))
    total = sum(p["delay"] for p in data) or 1.0
    cell_delay = sum(p["delay"] for p in cells) or 1.0
    rvt = sum(p["delay"] for p in cells if p["cell"].endswith("_R"))
    facts = {"stages": len(cells), "wire_share": (wires + buffers) / total, "rvt_share": rvt / cell_delay,
             "skew": None if capture is None else capture - launch,
             "max_slew": max((p["slew"] for p in cells), default=0.0),
             "overloaded": any(p["slew"] > DRIVE_SLEW and p["cap"] > DRIVE_LOAD for p in cells)}
    if path["start"] in ("in",) or not any(p["pin"].endswith("/CLK") or p["pin"].endswith("/clk") for p in path["points"]) \
            or any(p["cell"] == "out" for p in data) or any(p["cell"] == "in" for p in data):
        cause = "port budget"
    elif facts["overloaded"]:
        cause = "drive"
    elif facts["skew"] is not None and facts["skew"] <= min(path["slack"], -EARLY_CAPTURE):
        cause = "clock arrival"
    elif facts["wire_share"] >= WIRE_SHARE:
        cause = "wire and repeaters"
    elif facts["rvt_share"] >= FLAVOUR_SHARE:
        cause = "cell flavour"
    else:
        cause = "logic depth"
    return cause, facts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=3, help="paths shown for each group")
    args = parser.parse_args()
    groups = {cause: [] for cause in CAUSES}
    for path in parse(args.report):
        cause, facts = classify(path)
        groups[cause].append((path, facts))
    print(f"{'cause':20s} {'endpoints':>9s} {'worst ps':>9s}")
    for cause in CAUSES:
        entries = groups[cause]
        worst = min((p["slack"] for p, _ in entries), default=None)
        print(f"{cause:20s} {len(entries):9d} {'' if worst is None else f'{worst:9.1f}'}")
    for cause in CAUSES:
        entries = sorted(groups[cause], key=lambda e: e[0]["slack"])[:args.worst]
        for path, facts in entries:
            skew = "-" if facts["skew"] is None else f"{facts['skew']:.1f}"
            print(f"  {cause}: {path['slack']:.1f} ps {path['start']} -> {path['end']}: {facts['stages']} stages, "
                  f"wire and buffers {facts['wire_share']:.0%}, RVT {facts['rvt_share']:.0%} of cell delay, "
                  f"capture minus launch clock {skew} ps, worst slew {facts['max_slew']:.1f} ps")


if __name__ == "__main__":
    main()
