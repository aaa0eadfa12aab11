#!/usr/bin/env python3
"""Trace, group and count the buffers that placement repair added to a level."""
import argparse
import collections
import csv
import pathlib
import re
import statistics
import sys

FILLS_AND_TAPS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
DONT_USE_SIZE = re.compile(r"x(1p|p)\d+_ASAP7")  # the flow's *x1p* and *xp* patterns
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# ORIGINS
# As in cell_count.py, cells that synthesis wrote keep their names and the
# later stages name theirs by prefix. Every other new cell came from repair.
LATER_STAGES = re.compile(r"^(clkbuf|clkinv|clkload|.*_clock_delay$|clk_cfg_delay$|hold|scan_out)")

# NET GROUPS
# A buffer tree is named by its original driver and loads, and by the
# registers, ports and block pins found through the logic before and after
# it (its cones). classify() tries scan, reset, stall, broadcast, fill
# buses, jet path and AXI in that order, so the scan enable tree, which
# also reaches the tiles, stays with scan.
GROUPS = ["broadcast", "stall", "fill buses", "jet path", "AXI", "scan", "reset", "other"]
SCAN_PINS = {"SE"}

# Before stitching each scan flop's SI is tied to its own output, which
# ends no functional cone.
SCAN_INPUTS = {"SI", "SE"}

# Resets and constants reach most cones, so they do not decide a group.
NEUTRAL = {"constant", "u_reset", "port core_rst_n", "port cfg_rst_n"}


def unescape(name):
    return name.replace("\\", "")


def lef_views(paths):
    """Pin directions and cell areas of the LEF macros."""
    directions = {}
    areas = {}
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions, areas


def def_sections(path):
    text = pathlib.Path(path).read_text()
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"placement_buffers: no {name} in {path}")
        sections[name] = match.group(1)
    return sections


def components(section):
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section, re.M):
        cells[unescape(match.group(1))] = match.group(2)
    return cells


def port_directions(section):
    ports = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", section, re.M):
        ports[unescape(match.group(1))] = match.group(2)
    return ports


def net_statements(section):
    for statement in re.split(r"\n\s*- ", "\n" + section):
        statement = statement.strip()
        if statement:
            yield statement


def nets_and_routes(section, with_routes):
    """Connections of each net, and with_routes also its routed length by layer."""
    connections = {}
    lengths = {}
    for statement in net_statements(section):
        name, _, rest = statement.partition(" ")
        name = unescape(name)
        head, _, wiring = rest.partition("+")
        connections[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if with_routes:
            lengths[name] = routed_length(wiring)
    return connections, lengths


def routed_length(wiring):
    """Sum of the wire segments per layer, in DEF units; vias and patches count nothing."""
    lengths = collections.Counter()
    for piece in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", wiring)[1:]:
        words = piece.split()
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece.split("RECT")[0])
        previous = None
        for x, y in points:
            if previous is None:
                current = (int(x), int(y))
            else:
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                lengths[layer] += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
            previous = current
    return lengths


def synthesized_names(path):
    names = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\(", pathlib.Path(path).read_text(), re.M):
        names.add(unescape(match.group(2)))
    return names


class Layout:
    """One stage's netlist, with the repair buffers that can be traced through."""

    def __init__(self, def_path, directions, synthesized, with_routes=False):
        sections = def_sections(def_path)
        self.cells = components(sections["COMPONENTS"])
        self.ports = port_directions(sections["PINS"])
        self.connections, self.lengths = nets_and_routes(sections["NETS"], with_routes)
        self.synthesized = synthesized
        self.directions = directions
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, terms in self.connections.items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = net
                if self.is_output(inst, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.missing = {(self.cells[i], p) for n, t in self.connections.items() for i, p in t
                        if i != "PIN" and (self.cells[i], p) not in directions}

    def is_output(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin) == "INPUT"
        return self.directions.get((self.cells[inst], pin)) == "OUTPUT"

    def origin(self, inst):
        if inst in self.synthesized:
            return "synthesis"
        if LATER_STAGES.match(inst):
            return "later stage"
        return "repair"

    def is_repeater(self, inst, any_origin):
        """A buffer that stands in for wire: placement's own, or in a routed layout any added one."""
        if inst == "PIN" or not BUFFER.match(self.cells.get(inst, "")):
            return False
        return self.origin(inst) == "repair" or (any_origin and inst not in self.synthesized)

    def root(self, inst, any_origin=False):
        net = self.net_of.get((inst, "A"))
        while net is not None:
            driver = self.driver.get(net)
            if driver is None or not self.is_repeater(driver[0], any_origin):
                return net
            net = self.net_of.get((driver[0], "A"))
        return None

    def tree(self, net, any_origin=False):
        """Repeaters, nets and original loads below the net."""
        repeaters, nets, loads = [], [net], []
        queue = [net]
        while queue:
            current = queue.pop()
            for inst, pin in self.loads[current]:
                if pin == "A" and self.is_repeater(inst, any_origin):
                    repeaters.append(inst)
                    below = self.net_of.get((inst, "Y"))
                    if below is not None:
                        nets.append(below)
                        queue.append(below)
                else:
                    loads.append((inst, pin))
        return repeaters, nets, loads


def term_name(layout, term):
    inst, pin = term
    return pin if inst == "PIN" else f"{inst}/{pin}"


def unit(inst):
    match = re.match(r"^(u_[a-z0-9_]+)\.", inst)
    return match.group(1) if match else ""


def label(layout, inst, pin):
    """Name of a register, port, block pin or constant where a cone ends, or None inside logic."""
    if inst == "PIN":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    master = layout.cells.get(inst, "")
    if master == "fjf_tile":
        return "tile " + re.sub(r"\[\d+\]$", "", pin)
    if master.startswith("fake"):
        return "sram " + (unit(inst) or inst)
    if TIE.match(master):
        return "constant"
    if SEQUENTIAL.match(master):
        return unit(inst) or "register"
    return None


class Cones:
    """Ends of the combinational logic before and after each net."""

    def __init__(self, layout):
        self.layout = layout
        self.before = {}
        self.after = {}
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for (inst, pin), net in layout.net_of.items():
            if inst == "PIN":
                continue
            if layout.is_output(inst, pin):
                self.outputs[inst].append(net)
            else:
                self.inputs[inst].append(net)

    def sources(self, net):
        if net in self.before:
            return self.before[net]
        self.before[net] = set()
        driver = self.layout.driver.get(net)
        found = set()
        if driver is not None:
            end = label(self.layout, *driver)
            if end is not None:
                found.add(end)
            else:
                for above in self.inputs[driver[0]]:
                    found |= self.sources(above)
        self.before[net] = found
        return found

    def sinks(self, net):
        if net in self.after:
            return self.after[net]
        self.after[net] = set()
        found = set()
        for inst, pin in self.layout.loads[net]:
            if pin in SCAN_INPUTS and inst != "PIN":
                continue
            end = label(self.layout, inst, pin)
            if end is not None:
                found.add(end)
            else:
                for below in self.outputs[inst]:
                    found |= self.sinks(below)
        self.after[net] = found
        return found


def classify(layout, cones, net, driver, loads):
    """Group of an original net, from its driver, its loads and its cones."""
    sources = cones.sources(net)
    sinks = cones.sinks(net)
    direct = ([driver] if driver else []) + loads
    direct_ends = {label(layout, inst, pin) for inst, pin in direct if pin not in SCAN_INPUTS} - {None}
    tile_pins = {pin for inst, pin in loads if layout.cells.get(inst) == "fjf_tile"}

    scan_enable = loads and all(pin in SCAN_PINS or (layout.cells.get(inst) == "fjf_tile" and pin == "scan_en")
                                for inst, pin in loads)
    if scan_enable or any(end.startswith(("port scan_", "tile scan_")) for end in direct_ends):
        return "scan"
    if direct_ends & {"port core_rst_n", "port cfg_rst_n", "u_reset"} or "core_rst_n" in tile_pins:
        return "reset"
    if "tile stall" in sinks:
        return "stall"
    if any(end.startswith(("tile list_", "tile load_", "tile threshold")) for end in sinks):
        return "broadcast"
    if any(end.startswith("tile fill_") for end in sinks):
        return "fill buses"
    if any(end.startswith("tile result_") for end in sources) or \
            any(end.startswith("port jet_") for end in sources | sinks):
        return "jet path"
    if any(end.startswith("port axi_") for end in sources | sinks) or "u_regs" in direct_ends:
        return "AXI"
    for ends in (sources - NEUTRAL, sinks - NEUTRAL):
        if ends == {"u_regs"}:
            return "AXI"
    return "other"


def load_summary(layout, loads):
    kinds = collections.Counter()
    for inst, pin in loads:
        if inst == "PIN":
            kinds["port " + re.sub(r"\[\d+\]", "", pin)] += 1
        elif layout.cells.get(inst) == "fjf_tile":
            kinds["tile " + re.sub(r"\[\d+\]", "", pin)] += 1
        else:
            kinds[(unit(inst) or "logic") + "/" + pin] += 1
    return " ".join(f"{kind}:{count}" for kind, count in sorted(kinds.items()))


def component_names(path):
    return set(components(def_sections(path)["COMPONENTS"]))


def command_trace(args):
    sys.setrecursionlimit(100000)
    directions, areas = lef_views(args.lef)
    synthesized = synthesized_names(args.results / "synth.v")
    layout = Layout(args.results / f"{args.stage}.def", directions, synthesized)
    if layout.missing:
        sys.exit(f"placement_buffers: no direction for {sorted(layout.missing)[:5]}; give every LEF")
    earlier = component_names(args.results / f"{args.earlier}.def")
    unplaced = components(def_sections(args.results / f"{args.unplaced}.def")["COMPONENTS"])
    cones = Cones(layout)

    added = sorted(inst for inst, master in layout.cells.items()
                   if not FILLS_AND_TAPS.match(master) and layout.origin(inst) == "repair"
                   and master != "fjf_tile" and not master.startswith("fake"))
    roots = {}
    rows = []
    for inst in added:
        master = layout.cells[inst]
        if BUFFER.match(master):
            kind = "buffer"
            net = layout.root(inst)
        elif TIE.match(master):
            kind = "tie"
            net = layout.net_of.get((inst, "H" if "HI" in master else "L"))
        else:
            kind = "other cell"
            net = None
        if net is not None and net not in roots:
            repeaters, nets, loads = layout.tree(net) if kind == "buffer" else ([], [net], layout.loads[net])
            driver = layout.driver.get(net) if kind == "buffer" else None
            roots[net] = {
                "driver": driver,
                "repeaters": repeaters,
                "nets": nets,
                "loads": loads,
                "group": classify(layout, cones, net, driver, loads),
                "sources": cones.sources(net),
                "sinks": cones.sinks(net),
            }
        group = roots[net]["group"] if net else "other"
        step = args.earlier if inst in earlier else args.stage
        rows.append([inst, master, kind, step, f"{areas.get(master, 0):.4f}", net or "", group])

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "buffers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "master", "kind", "added_by", "area_um2", "original_net", "group"])
        writer.writerows(rows)
    with open(args.out / "nets.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["original_net", "group", "driver", "driver_master", "unplaced_driver_master", "buffers",
                         "loads", "load_kinds", "cone_sources", "cone_sinks", "tree_nets", "buffer_names"])
        for net, tree in sorted(roots.items()):
            if not tree["repeaters"]:
                continue
            driver = term_name(layout, tree["driver"]) if tree["driver"] else ""
            inst = tree["driver"][0] if tree["driver"] else "PIN"
            master = layout.cells.get(inst, "")
            writer.writerow([net, tree["group"], driver, master, unplaced.get(inst, master),
                             len(tree["repeaters"]), len(tree["loads"]),
                             load_summary(layout, tree["loads"]), ";".join(sorted(tree["sources"])),
                             ";".join(sorted(tree["sinks"])), " ".join(tree["nets"]), " ".join(tree["repeaters"])])
    kinds = collections.Counter(row[2] for row in rows)
    print(f"placement_buffers: {len(rows)} added cells ({dict(kinds)}) on "
          f"{sum(1 for tree in roots.values() if tree['repeaters'])} buffered nets")


# REASONS
# The first limit that the unbuffered net breaks names its reason. Setup
# counts only where no limit is broken.
REASONS = ["max slew", "max capacitance", "max fanout", "setup only", "nothing", "not judged"]


def negative(row, column):
    return row.get(column, "") not in ("", None) and float(row[column]) < 0


def reason(row):
    if row is None or row["removed"] != row["buffers"] or row["slew_slack_ps"] == "":
        return "not judged"
    if negative(row, "slew_slack_ps"):
        return "max slew"
    if negative(row, "cap_slack_ps"):
        return "max capacitance"
    if negative(row, "fanout_slack"):
        return "max fanout"
    if negative(row, "slack_unbuffered_ps"):
        return "setup only"
    return "nothing"


def median(values):
    return f"{statistics.median(values):.0f}" if values else ""


def read_csv(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def text_table(title, header, rows):
    cells = [[str(value) for value in header]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    lines = [title]
    for number, row in enumerate(cells):
        lines.append("  ".join(value.rjust(width) if index else value.ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))))
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def routed_trees(layout, nets):
    """Routed length by layer of each original net with all repeaters below it, in um."""
    lengths = {}
    for net in nets:
        driver = net["driver"]
        if not driver:
            continue
        inst, _, pin = driver.rpartition("/")
        term = (inst, pin) if inst else ("PIN", driver)
        root = layout.net_of.get(term)
        if root is None:
            continue
        _, tree_nets, _ = layout.tree(root, any_origin=True)
        total = collections.Counter()
        for tree_net in tree_nets:
            total.update(layout.lengths.get(tree_net, {}))
        lengths[net["original_net"]] = {layer: value / 1000.0 for layer, value in total.items()}
    return lengths


def command_report(args):
    directions, _ = lef_views(args.lef)
    buffers = read_csv(args.work / "buffers.csv")
    nets = read_csv(args.work / "nets.csv")
    runs = {}
    for path in sorted(args.work.glob("reasons_*.csv")):
        runs[path.stem.removeprefix("reasons_")] = {row["original_net"]: row for row in read_csv(path)}
    if "setRC" not in runs:
        sys.exit("placement_buffers: reasons_setRC.csv is missing")
    base = runs["setRC"]
    tables = []

    # BUFFERS BY GROUP
    header = ["group", "buffers", "nets", "area_um2", "added_by_global_place", "added_by_detail_place", "tie_cells"]
    rows = []
    for group in GROUPS + ["all"]:
        members = [b for b in buffers if group in ("all", b["group"])]
        placed = [b for b in members if b["kind"] == "buffer"]
        rows.append([group, len(placed), sum(1 for n in nets if group in ("all", n["group"])),
                     f"{sum(float(b['area_um2']) for b in placed):.1f}",
                     sum(1 for b in placed if b["added_by"] == args.earlier),
                     sum(1 for b in placed if b["added_by"] != args.earlier),
                     sum(1 for b in members if b["kind"] == "tie")])
    write_csv(args.work / "table1_groups.csv", header, rows)
    tables.append(text_table("Placement buffers by net group (7_detail_place)", header, rows))

    header = ["group", "cone sources", "cone sinks", "nets", "buffers"]
    counts = collections.Counter()
    weights = collections.Counter()
    for net in nets:
        key = (net["group"], net["cone_sources"], net["cone_sinks"])
        counts[key] += 1
        weights[key] += int(net["buffers"])
    rows = [[*key, counts[key], weights[key]]
            for key in sorted(counts, key=lambda key: (GROUPS.index(key[0]), -weights[key]))]
    write_csv(args.work / "table1_cones.csv", header, rows)
    shown = [row for row in rows if row[4] >= 40]
    tables.append(text_table("Groups by the registers, ports and pins before and after each net (40 buffers or more)",
                             header, shown))

    # REASONS
    def reason_table(run, name, title):
        header = ["group"] + [f"{cause} {kind}" for cause in REASONS for kind in ("nets", "buffers")]
        rows = []
        for group in GROUPS + ["all"]:
            net_counts = collections.Counter()
            buffer_counts = collections.Counter()
            for net in nets:
                if group in ("all", net["group"]):
                    cause = reason(run.get(net["original_net"]))
                    net_counts[cause] += 1
                    buffer_counts[cause] += int(net["buffers"])
            rows.append([group] + [value for cause in REASONS for value in (net_counts[cause], buffer_counts[cause])])
        write_csv(args.work / name, header, rows)
        tables.append(text_table(title, header, rows))

    reason_table(base, "table2_reasons.csv",
                 "Reason per original net: its buffers removed, drivers as placed, platform wire value, SS")
    if "setRC_unplaced" in runs:
        reason_table(runs["setRC_unplaced"], "table2_reasons_unplaced_sizes.csv",
                     "Reason per original net: its buffers removed, driver at its size before placement, "
                     "platform wire value, SS")

    header = ["group", "setup only nets", "met with buffers", "fails with buffers too",
              "slew nets", "slew over 10%", "slew and capacitance", "slew driver resized",
              "slew driver of a dont_use size", "slew median hpwl_um",
              "slew median fanout",
              "nothing nets", "nothing median hpwl_um", "buffers slowed the net"]
    rows = []
    resized = {n["original_net"] for n in nets if n["driver_master"] != n["unplaced_driver_master"]}
    thin = {n["original_net"] for n in nets if DONT_USE_SIZE.search(n["driver_master"])
            and not DONT_USE_SIZE.search(n["unplaced_driver_master"])}
    for group in GROUPS + ["all"]:
        members = [base.get(n["original_net"]) for n in nets if group in ("all", n["group"])]
        setup = [r for r in members if reason(r) == "setup only"]
        slew = [r for r in members if reason(r) == "max slew"]
        nothing = [r for r in members if reason(r) == "nothing"]
        rows.append([group, len(setup),
                     sum(1 for r in setup if not negative(r, "slack_buffered_ps")),
                     sum(1 for r in setup if negative(r, "slack_buffered_ps")),
                     len(slew), sum(1 for r in slew if float(r["slew_slack_ps"]) < -32.0),
                     sum(1 for r in slew if negative(r, "cap_slack_ps")),
                     sum(1 for r in slew if r["original_net"] in resized),
                     sum(1 for r in slew if r["original_net"] in thin),
                     median([float(r["hpwl_um"]) for r in slew]), median([int(r["fanout"]) for r in slew]),
                     len(nothing), median([float(r["hpwl_um"]) for r in nothing]),
                     sum(1 for r in nothing if r["slack_buffered_ps"] and r["slack_unbuffered_ps"]
                         and float(r["slack_buffered_ps"]) < float(r["slack_unbuffered_ps"]))])
    write_csv(args.work / "table2_reason_detail.csv", header, rows)
    tables.append(text_table("Reason detail (slew over 10% = more than 32 ps over the 320 ps limit)", header, rows))

    # LAYERS
    synthesized = synthesized_names(args.results / "synth.v")
    routed = Layout(args.results / "final.def", directions, synthesized, with_routes=True)
    lengths = routed_trees(routed, nets)
    layers = [layer for layer in LAYERS if any(layer in value for value in lengths.values())]
    signal_layers = [layer for layer in layers if layer != "M1"]
    top_layer = {net: max(signal_layers, key=lambda layer: value.get(layer, 0.0))
                 for net, value in lengths.items() if sum(value.values()) > 0}
    write_csv(args.work / "net_layers.csv", ["original_net", "layer"] + [f"{layer}_um" for layer in layers],
              [[net, top_layer.get(net, "")] + [f"{value.get(layer, 0.0):.1f}" for layer in layers]
               for net, value in sorted(lengths.items())])

    header = ["group", "nets", "traced", "routed_um"] + [f"{layer} share" for layer in layers] + \
             [f"most on {layer}" for layer in signal_layers]
    rows = []
    for group in GROUPS + ["all"]:
        members = [n["original_net"] for n in nets if group in ("all", n["group"])]
        traced = [net for net in members if net in top_layer]
        total = collections.Counter()
        for net in traced:
            total.update(lengths[net])
        length = sum(total.values())
        rows.append([group, len(members), len(traced), f"{length:.0f}"] +
                    [f"{100.0 * total[layer] / length:.1f}%" if length else "" for layer in layers] +
                    [sum(1 for net in traced if top_layer[net] == layer) for layer in signal_layers])
    write_csv(args.work / "table3_layers.csv", header, rows)
    tables.append(text_table("Routed length of the buffered nets in final.def, by layer", header, rows))

    def violates(row):
        return reason(row) in ("max slew", "max capacitance", "max fanout")

    shown_runs = ["setRC", "M4", "M5", "M6", "own"]
    header = ["group", "nets"]
    columns = []
    for sizes in ("", "_unplaced"):
        for name in ["setRC"] + LAYERS + ["own"]:
            if name == "own" or name + sizes in runs:
                columns.append((name, sizes))
    for kind in ("limit", "setup only"):
        header += [f"{kind} at {name}{' unplaced sizes' if sizes else ''}" for name, sizes in columns]
    rows = []
    shown_rows = []
    for group in GROUPS + ["all"]:
        members = [n["original_net"] for n in nets if group in ("all", n["group"])]
        limits = []
        setups = []
        for name, sizes in columns:
            if name == "own":
                results = [runs.get(top_layer.get(net, "") + sizes, {}).get(net) for net in members]
            else:
                results = [runs[name + sizes].get(net) for net in members]
            limits.append(sum(1 for row in results if violates(row)))
            setups.append(sum(1 for row in results if reason(row) == "setup only"))
        weight = {n["original_net"]: int(n["buffers"]) for n in nets}
        own_buffers = [sum(weight[net] for net in members
                           if violates(runs.get(top_layer.get(net, "") + sizes, {}).get(net)))
                       for sizes in ("", "_unplaced")]
        rows.append([group, len(members)] + limits + setups + own_buffers)
        shown_rows.append([group, len(members)] + [limits[index] for index, (name, sizes) in enumerate(columns)
                                                   if name in shown_runs] + own_buffers)
    header += ["buffers of limit nets at own", "buffers of limit nets at own unplaced sizes"]
    write_csv(args.work / "table3_layer_checks.csv", header, rows)
    shown_header = ["group", "nets"] + [f"{name}{' unplaced' if sizes else ''}" for name, sizes in columns
                                        if name in shown_runs] + ["buffers at own", "buffers at own unplaced"]
    tables.append(text_table("Unbuffered nets that break a limit (slew, capacitance, fanout) per wire value; "
                             "own = the layer with most of the net's routed length", shown_header, shown_rows))

    # REMAINING
    layouts = [("final", args.results / "final.def")]
    if args.eco:
        layouts.append(("eco final", args.eco / "final.def"))
    present = {name: component_names(path) for name, path in layouts}
    header = ["group", "buffers"] + [f"in {name}.def" for name in present] + ["ties"] + \
             [f"ties in {name}.def" for name in present]
    rows = []
    for group in GROUPS + ["all"]:
        members = [b for b in buffers if group in ("all", b["group"])]
        placed = [b["instance"] for b in members if b["kind"] == "buffer"]
        ties = [b["instance"] for b in members if b["kind"] == "tie"]
        rows.append([group, len(placed)] + [sum(1 for b in placed if b in present[name]) for name in present] +
                    [len(ties)] + [sum(1 for b in ties if b in present[name]) for name in present])
    write_csv(args.work / "table4_remaining.csv", header, rows)
    tables.append(text_table("Placement buffers left in the routed layouts", header, rows))

    cause_of = {net["original_net"]: reason(base.get(net["original_net"])) for net in nets}
    header = ["reason", "buffers"] + [f"in {name}.def" for name in present]
    rows = []
    for cause in REASONS:
        placed = [b["instance"] for b in buffers if b["kind"] == "buffer" and cause_of.get(b["original_net"]) == cause]
        rows.append([cause, len(placed)] + [sum(1 for b in placed if b in present[name]) for name in present])
    write_csv(args.work / "table4_remaining_by_reason.csv", header, rows)
    tables.append(text_table("Placement buffers left in the routed layouts, by the reason of their net", header, rows))

    # NET DETAIL
    header = ["original_net", "group", "driver", "driver_master", "unplaced_driver_master", "buffers", "loads",
              "hpwl_um", "reason", "slew_slack_ps",
              "cap_slack_ps", "slack_buffered_ps", "slack_unbuffered_ps", "startpoint", "endpoint", "routed_layer"] + \
             [f"reason_{name}" for name in sorted(runs) if name != "setRC"]
    rows = []
    for net in nets:
        row = base.get(net["original_net"], {})
        rows.append([net["original_net"], net["group"], net["driver"], net["driver_master"],
                     net["unplaced_driver_master"], net["buffers"], net["loads"],
                     row.get("hpwl_um", ""), reason(row or None), row.get("slew_slack_ps", ""),
                     row.get("cap_slack_ps", ""), row.get("slack_buffered_ps", ""),
                     row.get("slack_unbuffered_ps", ""), row.get("startpoint", ""), row.get("endpoint", ""),
                     top_layer.get(net["original_net"], "")] +
                    [reason(runs[name].get(net["original_net"])) for name in sorted(runs) if name != "setRC"])
    write_csv(args.work / "nets_detail.csv", header, rows)

    text = "\n".join(tables)
    (args.work / "tables.txt").write_text(text)
    print(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="trace each added cell to its original net")
    trace.add_argument("results", type=pathlib.Path, help="the level's build folder")
    trace.add_argument("--stage", default="7_detail_place")
    trace.add_argument("--earlier", default="6_global_place", help="stage that tells which step added a cell")
    trace.add_argument("--unplaced", default="5_scan", help="stage whose cell sizes come before placement")
    trace.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs")
    trace.add_argument("--out", type=pathlib.Path, required=True)
    report = commands.add_parser("report", help="tables from the trace and the removal runs")
    report.add_argument("results", type=pathlib.Path, help="the level's build folder")
    report.add_argument("--eco", type=pathlib.Path, help="an ECO level's build folder, whose layout is counted too")
    report.add_argument("--earlier", default="6_global_place")
    report.add_argument("--lef", nargs="+", required=True)
    report.add_argument("--work", type=pathlib.Path, required=True, help="folder of the trace and reasons_*.csv")
    args = parser.parse_args()
    if args.command == "trace":
        command_trace(args)
    else:
        command_report(args)


if __name__ == "__main__":
    main()
