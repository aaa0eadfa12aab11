#!/usr/bin/env python3
"""Split a level's power on the workload by kind of cell and by unit."""
import argparse
import collections
import pathlib
import re
import sys

CLOCK_TREE = re.compile(r"^(clkbuf|clkinv|clkload|.*_clock_delay$|clk_cfg_delay$|eco_clkbuf)")
HOLD = re.compile(r"^hold")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^(fakeram|fakeregfile)")
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ENABLE_PINS = ["wen_in", "ren_in", "ce_in"]
# The tiles' power is their own run's and is left out here.
GROUPS = ["clock tree", "registers", "clock gates", "combinational logic", "hold buffers",
          "other repair buffers", "SRAMs and macros"]


def synthesized_names(path):
    names = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\(", path.read_text(), re.M):
        names.add(match.group(2).replace("\\", ""))
    return names


def kind(name, cell, synthesized):
    if MACRO.match(cell):
        return "SRAMs and macros"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if HOLD.match(name):
        return "hold buffers"
    if name in synthesized:
        return "combinational logic"
    return "other repair buffers"


def unit(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) == 1:
        return "(level's own)"
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:min(depth, len(parts) - 1)]))


def activities(path):
    rates = {}
    duties = {}
    for match in re.finditer(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', path.read_text(), re.M):
        name = match.group(1).replace("\\", "")
        rates[name] = float(match.group(2))
        duties[name] = float(match.group(3))
    return rates, duties


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_run", type=pathlib.Path, help="the --out folder of a sign-off power run")
    parser.add_argument("results", type=pathlib.Path, help="the level's build folder")
    parser.add_argument("--depth", type=int, default=1)
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    table = args.signoff_run / "power" / "instances.tsv"
    activity = args.signoff_run / "activity" / "activity.tcl"
    synth = args.results / "synth.v"
    for path in (table, activity, synth):
        if not path.is_file():
            sys.exit(f"power_groups: {path} is missing")
    synthesized = synthesized_names(synth)

    by_kind = collections.Counter()
    count = collections.Counter()
    by_unit = collections.Counter()
    registers = {}
    macros = []
    lines = table.read_text().splitlines()
    for line in lines[1:]:
        name, cell, internal, switching, leakage, total = line.split("\t")
        if FILL.match(cell) or cell == "fjf_tile":
            continue
        total = float(total)
        group = kind(name, cell, synthesized)
        by_kind[group] += total
        count[group] += 1
        if group in ("registers", "clock gates", "combinational logic"):
            by_unit[(unit(name, args.depth), group)] += total
        if group == "registers":
            registers[name] = cell
        if group == "SRAMs and macros":
            macros.append((name, cell, total))

    # Registers clocked on edges where their output does not change.
    rates, duties = activities(activity)
    clocked = 0.0
    changed = 0.0
    idle = 0
    measured = 0
    for name in registers:
        clock = rates.get(f"{name}.CLK")
        output = rates.get(f"{name}.QN", rates.get(f"{name}.Q"))
        if clock is None or output is None:
            continue
        measured += 1
        edges = clock / 2
        clocked += edges
        changed += min(output, edges)
        if edges > 0 and output / edges < 0.01:
            idle += 1

    total = sum(by_kind.values())
    print(f"kind,cells,power_mw,share_pct")
    for group in GROUPS:
        print(f"{group},{count[group]},{by_kind[group] * 1e3:.3f},{100 * by_kind[group] / total:.1f}")
    print(f"all,{sum(count.values())},{total * 1e3:.3f},100.0")
    print()
    print("unit,kind,power_mw")
    for (name, group), power in by_unit.most_common(args.top):
        print(f"{name},{group},{power * 1e3:.3f}")
    print()
    print("macro,cell,power_mw,enable_duty_pct")
    for name, cell, power in sorted(macros, key=lambda entry: -entry[2]):
        enables = [f"{pin} {100 * duties[f'{name}.{pin}']:.1f}" for pin in ENABLE_PINS if f"{name}.{pin}" in duties]
        print(f"{name},{cell},{power * 1e3:.3f},{' '.join(enables)}")
    print()
    if measured:
        print(f"registers with activity: {measured} of {len(registers)}")
        print(f"clock edges at registers whose output does not change: {100 * (1 - changed / clocked):.1f}%")
        print(f"registers that change on under 1% of their clock edges: {idle} ({100 * idle / measured:.1f}%)")


if __name__ == "__main__":
    main()
