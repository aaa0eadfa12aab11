#!/usr/bin/env python3
"""Compare each endpoint's slack at a layout stage with its slack on the final layout."""
import argparse
import csv
import pathlib
import sys


def slacks(path, column):
    if not path.is_file():
        sys.exit(f"slack_gap: {path} is missing")
    values = {}
    for row in csv.DictReader(path.open()):
        value = float(row[column])
        if abs(value) < 1e6:
            values[row["endpoint"]] = value
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", type=pathlib.Path, required=True, help="endpoint slacks of the final layout")
    parser.add_argument("--stage", type=pathlib.Path, nargs="+", required=True, help="endpoint slacks of stages")
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--near", type=float, default=60.0, help="endpoints within this slack at the stage, in ps")
    args = parser.parse_args()

    column = f"{args.check}_ps"
    final = slacks(args.final, column)
    print("stage,check,endpoints,min_ps,p1_ps,p5_ps,median_ps")
    for path in args.stage:
        stage = slacks(path, column)
        gaps = sorted(final[name] - value for name, value in stage.items() if name in final and value < args.near)
        if not gaps:
            sys.exit(f"slack_gap: no endpoint of {path} within {args.near} ps")
        count = len(gaps)
        quantile = lambda share: gaps[int(share * (count - 1))]
        print(f"{path.stem},{args.check},{count},{gaps[0]:.1f},{quantile(0.01):.1f},{quantile(0.05):.1f},"
              f"{quantile(0.5):.1f}")


if __name__ == "__main__":
    main()
