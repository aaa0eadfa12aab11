#!/usr/bin/env python3
import argparse
import pathlib
import re
import signal
import sys

from keepout_check import layout_file

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "logic"}


def fail(message):
    print(f"slvt_share: FAIL: {message}")
    sys.exit(1)


def on_time_limit(number, frame):
    fail("time limit reached before the count finished")


# NETLIST CHOICE
def final_netlist(directory):
    final = pathlib.Path(directory) / "final.v"
    return final if final.is_file() else layout_file(directory)


# READERS
def read_verilog(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    current = None
    statement = []
    for token in TOKEN.findall(text):
        if current is None:
            if token == "module":
                current = []
                statement = ["module"]
            else:
                fail(f"{path}: unparsed text outside a module near {token!r}")
            continue
        if token == "endmodule":
            if statement:
                fail(f"{path}: unfinished statement {' '.join(statement[:8])}")
            modules[current[0]] = current[1:]
            current = None
            continue
        statement.append(token)
        if token != ";":
            continue
        if statement[0] == "module":
            current.append(statement[1].lstrip("\\"))
        elif statement[0] not in DECLARATIONS:
            master = statement[0]
            index = 1
            if statement[index] == "#":
                depth = 0
                for index in range(2, len(statement)):
                    depth += {"(": 1, ")": -1}.get(statement[index], 0)
                    if depth == 0:
                        break
                index += 1
            if len(statement) < index + 3 or statement[index + 1] != "(":
                fail(f"{path}: unparsed statement {' '.join(statement[:8])}")
            current.append(master.lstrip("\\"))
        statement = []
    if current is not None:
        fail(f"{path}: the last module has no endmodule")
    return modules


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not design or not section:
        fail(f"{path}: no DESIGN or COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail(f"{path}: unparsed component {' '.join(fields[:6])}")
        masters.append(fields[2])
    if len(masters) != int(section.group(1)):
        fail(f"{path}: COMPONENTS says {section.group(1)} but lists {len(masters)}")
    return {design.group(1): masters}


def read_netlist(path):
    return read_def(path) if str(path).endswith(".def") else read_verilog(path)


# COUNT
def count(modules, top, macros, counts=None, copies=1):
    counts = counts if counts is not None else {"cells": 0, "slvt": 0, "physical": 0, "macros": 0, "blocks": {}}
    if top not in modules:
        fail(f"no netlist defines module {top}")
    for master in modules[top]:
        if master in modules:
            counts["blocks"][master] = counts["blocks"].get(master, 0) + copies
            count(modules, master, macros, counts, copies)
        elif STANDARD_CELL.match(master):
            if PHYSICAL_CELL.match(master):
                counts["physical"] += copies
            else:
                counts["cells"] += copies
                counts["slvt"] += copies if SLVT_CELL.search(master) else 0
        elif any(re.fullmatch(pattern, master) for pattern in macros):
            counts["macros"] += copies
        else:
            fail(f"{top} instantiates {master}, which is neither a standard cell, a macro nor a block")
    return counts


def report(label, counts, limit):
    share = 100.0 * counts["slvt"] / counts["cells"] if counts["cells"] else 0.0
    blocks = "".join(f", {copies} x {name}" for name, copies in counts["blocks"].items())
    print(f"slvt_share: {label}: {counts['slvt']} SLVT of {counts['cells']} cells, {share:.2f}% "
          f"(limit {limit:g}%){blocks}; left out {counts['physical']} fill, decap and tap cells and {counts['macros']} macros or blocks")
    if not counts["cells"]:
        fail(f"{label}: no standard cells")
    return share <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="LEVEL=DIR or LEVEL=NETLIST")
    parser.add_argument("--block", action="append", default=[], help="BLOCK=DIR or BLOCK=NETLIST, a hardened block")
    parser.add_argument("--macros", default="fakeram7_.* fakeregfile_.*", help="patterns of macro masters")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds")
    args = parser.parse_args()
    signal.signal(signal.SIGALRM, on_time_limit)
    signal.alarm(args.time_limit)

    sources = []
    for entry in [args.level] + args.block:
        name, _, place = entry.partition("=")
        path = pathlib.Path(place)
        if path.is_dir():
            path = final_netlist(path)
        elif not path.is_file():
            fail(f"{place} is missing")
        sources.append((name, path))
        print(f"slvt_share: {name} from {path}")

    # The level's own cells first, with its blocks left as they are, then
    # the whole hierarchy with every copy of each block.
    level, path = sources[0]
    modules = read_netlist(path)
    macros = args.macros.split() + [name for name, _ in sources[1:]]
    passed = report(f"{level} own cells", count(modules, level, macros), args.limit)
    if args.block:
        for name, block_path in sources[1:]:
            block_modules = read_netlist(block_path)
            if name not in block_modules:
                fail(f"{block_path} does not define {name}")
            modules.update(block_modules)
        passed = report(f"{level} with its blocks", count(modules, level, args.macros.split()), args.limit) and passed
    if not passed:
        fail(f"SLVT share over {args.limit:g}%")
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
