#!/usr/bin/env python3
"""Compare the final stage's setup and hold on both extractions with sign-off's on the same layout."""
import argparse
import hashlib
import json
import pathlib
import re
import sys

LEVELS = ["fjf_tile", "pyramid_fjf"]
CORNER_LINE = re.compile(r"^corner (slow|fast): setup (\S+) ps, tns \S+ ps, hold (\S+) ps$", re.M)


def flow_slacks(path):
    if not path.is_file():
        sys.exit(f"slack_compare: {path} is missing")
    found = {corner: (float(setup), float(hold)) for corner, setup, hold in CORNER_LINE.findall(path.read_text())}
    if set(found) != {"slow", "fast"}:
        sys.exit(f"slack_compare: {path} gives no setup and hold for both corners")
    return {"setup SS": found["slow"][0], "hold SS": found["slow"][1], "hold FF": found["fast"][1]}


def signoff_slacks(path):
    if not path.is_file():
        sys.exit(f"slack_compare: {path} is missing")
    report = json.loads(path.read_text())
    figures = report["figures"]
    names = {"setup SS": "setup_slack_func_SS_ns", "hold SS": "hold_slack_func_SS_ns", "hold FF": "hold_slack_func_FF_ns"}
    missing = [name for name in names.values() if name not in figures]
    if missing:
        sys.exit(f"slack_compare: {path} has no {', '.join(missing)}")
    return {label: figures[name] * 1000.0 for label, name in names.items()}, report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build"), help="folder of the built levels")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="folder of sign-off's LEVEL/report.json")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    args = parser.parse_args()

    print("level,figure,router_ps,openroad_ps,signoff_ps,router_minus_signoff_ps,openroad_minus_signoff_ps")
    notes = []
    for level in args.levels:
        reports = args.build / level / "reports"
        router = flow_slacks(reports / "13_final_router.rpt")
        openroad = flow_slacks(reports / "13_final.rpt")
        signoff, inputs = signoff_slacks(args.signoff / level / "report.json")
        for figure in router:
            print(f"{level},{figure},{router[figure]:.1f},{openroad[figure]:.1f},{signoff[figure]:.1f},"
                  f"{router[figure] - signoff[figure]:+.1f},{openroad[figure] - signoff[figure]:+.1f}")

        # Sign-off's figures count only for the layout that it judged.
        layout = args.build / level / "final.def"
        judged = next((digest for name, digest in inputs.items() if name.endswith(f"/{level}/final.def")), None)
        if not layout.is_file():
            sys.exit(f"slack_compare: {layout} is missing")
        if judged is None:
            notes.append(f"{level}: sign-off's report names no final.def, so the layouts were not compared")
        elif hashlib.sha256(layout.read_bytes()).hexdigest() != judged:
            notes.append(f"{level}: {layout} is not the layout that sign-off judged")
        else:
            notes.append(f"{level}: {layout} is the layout that sign-off judged")
    for note in notes:
        print(note, file=sys.stderr)


if __name__ == "__main__":
    main()
