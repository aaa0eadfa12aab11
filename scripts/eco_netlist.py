#!/usr/bin/env python3
"""Bring a functional change into a routed netlist.

The old and the new synthesized netlists are compared sink by sink (every
input of a register, clock gate or block, and every output port) by a
signature of the logic cone behind it. The cones of sinks that differ, and
the registers that are new, are copied from the new netlist into the routed
one, with their leaves (registers, blocks, input ports) taken from the
routed netlist's own nets. Logic of the routed netlist that then drives
nothing is removed. New registers become scan flops whose scan input reads
their own output, to be stitched into a chain by the layout.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\],;.:=]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_FLOP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = []                        # (direction, range text, name)
        self.wires = []                        # (range text, name)
        self.instances = {}                    # name -> [master, {pin: net}]
        self.order = []
        self.parse(Path(path).read_text())

    def parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0

        def statement():
            nonlocal position
            start = position
            depth = 0
            while True:
                token = tokens[position]
                position += 1
                if token in "({":
                    depth += 1
                elif token in ")}":
                    depth -= 1
                elif token == ";" and depth == 0:
                    return tokens[start:position - 1]

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                words = statement()
                self.name = words[1]
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                words = statement()
                bits = ""
                names = words[1:]
                if names and names[0] == "[":
                    close = names.index("]")
                    bits = "[" + "".join(names[1:close]) + "]"
                    names = names[close + 1:]
                for name in names:
                    if name == ",":
                        continue
                    if token == "wire":
                        self.wires.append((bits, name))
                    else:
                        self.ports.append((token, bits, name))
            elif token == "assign":
                raise SystemExit(f"{self.path}: assign statements are not handled")
            else:
                words = statement()
                master, name = words[0], words[1]
                self.instances[name] = [master, self.connections(words[2:])]
                self.order.append(name)

    @staticmethod
    def connections(words):
        # ( .PIN ( expr ) , ... )
        pins = {}
        position = 1
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            assert words[position] == ".", words[position:position + 5]
            pin = words[position + 1]
            assert words[position + 2] == "("
            depth = 1
            end = position + 3
            while depth:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                end += 1
            expression = words[position + 3:end - 1]
            position = end
            if not expression:
                continue
            if expression[0] == "{":
                nets = split_concatenation(expression[1:-1])
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = join_net(expression)
        return pins

    def port_bits(self):
        bits = []
        for direction, width, name in self.ports:
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                step = -1 if high >= low else 1
                for index in range(high, low + step, step):
                    bits.append((direction, f"{name}[{index}]"))
            else:
                bits.append((direction, name))
        return bits


def join_net(words):
    if len(words) == 1:
        return words[0]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    raise SystemExit(f"unexpected net expression: {' '.join(words)}")


def split_concatenation(words):
    nets = []
    current = []
    for word in words:
        if word == ",":
            nets.append(join_net(current))
            current = []
        else:
            current.append(word)
    if current:
        nets.append(join_net(current))
    return nets


def read_lef_pins(paths):
    """Direction of each pin of each master."""
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


def base_pin(pin):
    return pin.split("[")[0]


class Graph:
    """Drivers and loads of every net, with leaves for the cones."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for direction, bit in netlist.port_bits():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for name in netlist.order:
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            raise SystemExit(f"no LEF for master {master}")
        direction = pins.get(pin, pins.get(base_pin(pin)))
        if direction is None:
            raise SystemExit(f"master {master} has no pin {pin}")
        return direction == "OUTPUT"

    def is_leaf_cell(self, name):
        master = self.netlist.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or master not in LOGIC_MASTERS

    def sinks(self):
        """Every input of a register, clock gate or block, and every output port."""
        result = {}
        for name in self.netlist.order:
            master, pins = self.netlist.instances[name]
            if not self.is_leaf_cell(name):
                continue
            for pin, net in pins.items():
                if not self.is_output(master, pin):
                    result[(name, pin)] = net
        for direction, bit in self.netlist.port_bits():
            if direction == "output":
                result[("port", bit)] = bit
        return result


LOGIC_MASTERS = set()


class Signatures:
    """Values of nets over random patterns, which the leaves share by name in
    both netlists, and whether a net's cone reads a register of the new
    netlist alone."""

    def __init__(self, graph, functions, new_leaves=()):
        self.graph = graph
        self.functions = functions
        self.new_leaves = set(new_leaves)
        self.memo = {}
        self.reads_new = {}

    def leaf(self, current, identity, new):
        self.memo[current] = random.Random(identity).getrandbits(PATTERNS)
        self.reads_new[current] = new

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.graph.driver.get(current)
            if driver is None:
                raise SystemExit(f"{self.graph.netlist.path}: net {current} has no driver")
            name, pin = driver
            if name == "port" or self.graph.is_leaf_cell(name):
                self.leaf(current, f"{plain(name)}/{pin}", name in self.new_leaves)
                stack.pop()
                continue
            master, pins = self.graph.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if not self.graph.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get((master, pin))
            if function is None:
                raise SystemExit(f"no Liberty function for {master}/{pin}")
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = eval(function, {"NOT": lambda value: value ^ MASK, "ALL_ONES": MASK}, values)
            self.reads_new[current] = any(self.reads_new[n] for n in inputs.values())
            stack.pop()
        return self.memo[net]


PATTERNS = 4096
RARE = 2
MASK = (1 << PATTERNS) - 1


def read_liberty_functions(paths):
    """Each output pin's function, as a Python expression over the inputs."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = chunk[:chunk.index(")")].strip().strip('"')
            for match in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", chunk, flags=re.S):
                body = match.group(2)
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if not found:
                    continue
                expression = found.group(1).strip()
                if expression in ("0", "1"):
                    expression = "0" if expression == "0" else "ALL_ONES"
                expression = re.sub(r"!\s*([A-Za-z_]\w*)", r"NOT(\1)", expression)
                expression = expression.replace("!(", "NOT(").replace("*", "&").replace("+", "|")
                functions[(cell, match.group(1))] = compile(expression, f"{cell}/{match.group(1)}", "eval")
    return functions


def cone(graph, net, into, reused):
    """Combinational instances behind net, up to the leaves and the nets
    that the routed netlist already has."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = graph.driver.get(current)
        if driver is None:
            raise SystemExit(f"net {current} of the new netlist has no driver")
        name, _ = driver
        if name == "port" or graph.is_leaf_cell(name) or current in reused:
            continue
        into.add(name)
        master, pins = graph.netlist.instances[name]
        for pin, input_net in pins.items():
            if not graph.is_output(master, pin):
                stack.append(input_net)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name


def written(name):
    """An escaped name ends at white space."""
    return name + " " if name.startswith("\\") else name


def net_pins(netlist):
    """The pins on each net, as a set of (instance, pin) pairs."""
    pins = {}
    for name, (master, connections) in netlist.instances.items():
        for pin, net in connections.items():
            pins.setdefault(net, set()).add((name, pin))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--lefs", required=True, help="cell and block LEFs, for pin directions")
    parser.add_argument("--libs", required=True, help="cell Liberty files, for the cells' functions")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--reuse", action="store_true",
                        help="take nets of the routed netlist that random patterns find equal")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = read_lef_pins(arguments.lefs.split())
    for master, pins in directions.items():
        if "CLK" not in pins and not master.startswith(("fake", "fjf_")):
            LOGIC_MASTERS.add(master)

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    routed = Netlist(arguments.routed)
    pins_before = net_pins(routed)
    old_graph = Graph(old, directions)
    new_graph = Graph(new, directions)
    routed_graph = Graph(routed, directions)
    functions = read_liberty_functions(arguments.libs.split())
    old_signatures = Signatures(old_graph, functions)

    # CHANGED SINKS
    old_sinks = old_graph.sinks()
    new_sinks = new_graph.sinks()
    new_registers = sorted({name for name, _ in new_sinks if name != "port" and name not in old.instances})
    gone = sorted({name for name, _ in old_sinks if name != "port" and name not in new.instances})
    if gone:
        raise SystemExit("registers or blocks of the frozen netlist are gone: " + " ".join(gone[:20]))
    new_signatures = Signatures(new_graph, functions, new_registers)
    changed = []
    for sink, net in sorted(new_sinks.items()):
        name, pin = sink
        if name in new_registers:
            if pin == "CLK":
                continue
            changed.append(sink)
            continue
        if sink not in old_sinks:
            raise SystemExit(f"sink {name}/{pin} is new on an old register")
        value = new_signatures.of(net)
        if value != old_signatures.of(old_sinks[sink]) or new_signatures.reads_new[net]:
            if pin == "CLK" or new.instances.get(name, [""])[0].startswith("ICG") and pin == "CLK":
                raise SystemExit(f"the clock of {name} changed")
            changed.append(sink)

    # NETS TO REUSE
    # With --reuse, a net of the new cones that takes the same values as a
    # net of the routed netlist over every pattern is taken from there. Equal
    # values over random patterns miss differences that only a rare input
    # shows, which the equivalence check of a first ECO found on
    # u_feeders.drift, so by default the cones are copied whole and the
    # netlist update reuses only the nets that its own solver proves equal.
    routed_signatures = Signatures(routed_graph, functions)
    by_value = {}
    for net, (name, pin) in routed_graph.driver.items() if arguments.reuse else ():
        if name == "port" or routed_graph.is_leaf_cell(name):
            continue
        value = routed_signatures.of(net)
        ones = bin(value).count("1")
        if RARE < ones < PATTERNS - RARE:
            by_value.setdefault(value, net)
    reused = {}

    def find_reused(net):
        if net in reused:
            return True
        driver = new_graph.driver[net]
        if driver[0] == "port" or new_graph.is_leaf_cell(driver[0]):
            return False
        value = new_signatures.of(net)
        if new_signatures.reads_new[net] or value not in by_value:
            return False
        reused[net] = by_value[value]
        return True

    # OUTPUT PORTS
    # Where a port's new value is its old value joined with one net of the new
    # logic by an AND or an OR gate, the port buffer takes that gate, and the
    # frozen path to the port stays as it is.
    port_patches = {}
    for name, pin in changed:
        if name != "port":
            continue
        driver = routed_graph.driver.get(pin)
        if driver is None or driver[0] == "port" or not routed.instances[driver[0]][0].startswith("BUF"):
            continue
        old_net = routed.instances[driver[0]][1]["A"]
        old_value = routed_signatures.of(old_net)
        new_value = new_signatures.of(new_sinks[(name, pin)])
        candidates = set()
        cone_stack = [new_sinks[(name, pin)]]
        while cone_stack:
            current = cone_stack.pop()
            if current in candidates:
                continue
            candidates.add(current)
            cone_driver = new_graph.driver[current]
            if cone_driver[0] == "port" or new_graph.is_leaf_cell(cone_driver[0]):
                continue
            master, pins = new.instances[cone_driver[0]]
            cone_stack.extend(n for p, n in pins.items() if not new_graph.is_output(master, p))
        for candidate in sorted(candidates):
            value = new_signatures.of(candidate)
            found = None
            for gate, invert in (("OR2", False), ("AND2", False), ("OR2", True), ("AND2", True)):
                operand = value ^ MASK if invert else value
                result = old_value | operand if gate == "OR2" else old_value & operand
                if result == new_value:
                    found = (gate, invert)
                    break
            if found:
                port_patches[pin] = (old_net, candidate) + found
                break

    # CONES TO COPY
    copied = set()
    for name, pin in changed:
        root = new_sinks[(name, pin)]
        if name == "port" and pin in port_patches:
            root = port_patches[pin][1]
        stack = [root]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if find_reused(current):
                continue
            driver = new_graph.driver[current]
            if driver[0] == "port" or new_graph.is_leaf_cell(driver[0]):
                continue
            copied.add(driver[0])
            master, pins = new.instances[driver[0]]
            for input_pin, input_net in pins.items():
                if not new_graph.is_output(master, input_pin):
                    stack.append(input_net)

    # LEAVES IN THE ROUTED NETLIST
    # An input port's logic reads the output of the port's buffer, so that
    # every port keeps a buffer of its own.
    def routed_port_net(port):
        for instance, pin in routed_graph.loads.get(port, []):
            if instance == "port":
                continue
            master, pins = routed.instances[instance]
            if master.startswith("BUF") and pin == "A":
                return pins["Y"]
        return port

    renamed_nets = {}

    def routed_net(net):
        if net in renamed_nets:
            return renamed_nets[net]
        if net in reused:
            return reused[net]
        driver = new_graph.driver.get(net)
        name, pin = driver
        if name == "port":
            result = routed_port_net(pin)
        elif name in copied:
            result = "eco_net_" + plain(net).replace("\\", "")
            result = escaped(result)
        elif name in new_registers:
            result = escaped("eco_q_" + plain(name))
        else:
            if name not in routed.instances:
                raise SystemExit(f"leaf {name} is not in the routed netlist")
            result = routed.instances[name][1].get(pin)
            if result is None:
                result = escaped("eco_q_" + plain(name))
                routed.instances[name][1][pin] = result
        renamed_nets[net] = result
        return result

    # NEW CLOCK PINS
    # A new register takes the clock net of the old register, on the same
    # clock in the new netlist, whose name shares the longest prefix with its
    # own, so that it hangs on a leaf of the built tree.
    clock_loads = defaultdict(list)
    for name, (master, pins) in new.instances.items():
        if SEQUENTIAL.match(master) and "CLK" in pins and name in routed.instances:
            clock_loads[pins["CLK"]].append(name)

    def common_prefix(first, second):
        length = 0
        for a, b in zip(first, second):
            if a != b:
                break
            length += 1
        return length

    scan_nets = {}
    for name, (master, pins) in routed.instances.items():
        if "SE" in pins:
            scan_nets.setdefault("SE", pins["SE"])

    added = []
    for name in copied:
        master, pins = new.instances[name]
        new_name = escaped("eco_" + plain(name).replace("\\", ""))
        routed.instances[new_name] = [master, {pin: routed_net(net) for pin, net in pins.items()}]
        routed.order.append(new_name)
        added.append(new_name)
    for name in new_registers:
        master, pins = new.instances[name]
        candidates = clock_loads.get(pins.get("CLK"), [])
        if not candidates:
            raise SystemExit(f"no old register shares the clock of {name}")
        sibling = max(candidates, key=lambda other: (common_prefix(plain(other), plain(name)), other))
        connections = {}
        for pin, net in pins.items():
            if pin == "CLK":
                connections[pin] = routed.instances[sibling][1]["CLK"]
            else:
                connections[pin] = routed_net(net)
        short = master.split("_ASAP7")[0]
        if short in SCAN_FLOP:
            master = master.replace(short, SCAN_FLOP[short])
            connections["SE"] = scan_nets["SE"]
            connections["SI"] = connections["QN"]
        elif master.startswith(("DFF", "SDF")):
            raise SystemExit(f"new register {name} is a {master}, which has no scan flop here")
        routed.instances[name] = [master, connections]
        routed.order.append(name)
        added.append(name)

    # RECONNECTED SINKS
    # An output port keeps its port buffer, which takes the new logic.
    for name, pin in changed:
        if name in new_registers:
            continue
        if name == "port":
            driver = routed_graph.driver.get(pin)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"output port {pin} has no driving cell in the routed netlist")
            master, pins = routed.instances[driver[0]]
            if not master.startswith("BUF"):
                raise SystemExit(f"output port {pin} is driven by a {master}, not a port buffer")
            if pin in port_patches:
                old_net, operand, gate, invert = port_patches[pin]
                operand_net = routed_net(operand)
                if invert:
                    inverted = escaped(f"eco_net_{pin}_inverted")
                    cell = escaped(f"eco_{pin}_inverter")
                    routed.instances[cell] = ["INVx1_ASAP7_75t_R", {"A": operand_net, "Y": inverted}]
                    routed.order.append(cell)
                    added.append(cell)
                    operand_net = inverted
                joined = escaped(f"eco_net_{pin}")
                cell = escaped(f"eco_{pin}_join")
                routed.instances[cell] = [f"{gate}x2_ASAP7_75t_R", {"A": old_net, "B": operand_net, "Y": joined}]
                routed.order.append(cell)
                added.append(cell)
                pins["A"] = joined
                continue
            pins["A"] = routed_net(new_sinks[(name, pin)])
            continue
        routed.instances[name][1][pin] = routed_net(new_sinks[(name, pin)])

    # DEAD LOGIC
    # Logic of the routed netlist that drives nothing after the change is
    # removed, repeatedly, since a removed gate can leave its inputs unread.
    removed = []
    removed_masters = {}
    while True:
        graph = Graph(routed, directions)
        dead = []
        for name in routed.order:
            if name not in routed.instances or graph.is_leaf_cell(name):
                continue
            master, pins = routed.instances[name]
            outputs = [net for pin, net in pins.items() if graph.is_output(master, pin)]
            if outputs and all(not graph.loads.get(net) for net in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            removed_masters[name] = routed.instances[name][0]
            del routed.instances[name]
            removed.append(name)
        routed.order = [name for name in routed.order if name in routed.instances]

    # WRITE
    used = set()
    for master, pins in routed.instances.values():
        used.update(pins.values())
    port_names = {name for _, _, name in routed.ports}
    declared = {name for _, name in routed.wires}
    lines = [f"module {routed.name} ({', '.join(name for _, _, name in routed.ports)});"]
    for direction, width, name in routed.ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    for width, name in routed.wires:
        lines.append(f"  wire {width + ' ' if width else ''}{name};")
    for net in sorted(used):
        base = net.split("[")[0] if not net.startswith("\\") else net
        if net in port_names or base in port_names or base in declared or net in declared:
            continue
        lines.append(f"  wire {written(net)};")
        declared.add(net)
    for name in routed.order:
        master, pins = routed.instances[name]
        grouped = {}
        for pin, net in pins.items():
            match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if match:
                grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                grouped[pin] = net
        parts = []
        for pin, net in grouped.items():
            if isinstance(net, dict):
                bits = [written(net[index]) for index in sorted(net, reverse=True)]
                parts.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                parts.append(f".{pin}({written(net)})")
        lines.append(f"  {master} {written(name)} ({', '.join(parts)});")
    lines.append("endmodule")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    # Nets of the routed netlist that gain or lose pins, and new nets: the
    # nets that the layout must route again, whatever their neighbours.
    pins_after = net_pins(routed)
    touched = [net for net, pins in pins_after.items() if pins_before.get(net) != pins]
    touched += [net for net in pins_before if net not in pins_after]

    with open(arguments.report, "w") as report:
        report.write(f"new registers {len(new_registers)}\n")
        report.write(f"changed sinks {len(changed)}\n")
        report.write(f"gates copied {len(copied)}\n")
        report.write(f"nets reused {len(reused)}\n")
        report.write(f"ports joined {len(port_patches)}\n")
        report.write(f"cells added {len(added)}\n")
        report.write(f"cells removed {len(removed)}\n")
        report.write(f"nets touched {len(touched)}\n")
        for name in new_registers:
            report.write(f"register {plain(name)}\n")
        for name, pin in changed:
            report.write(f"sink {plain(name)}/{pin}\n")
        for name in removed:
            report.write(f"removed {plain(name)} {removed_masters[name]}\n")
    print(f"eco netlist: {len(new_registers)} new registers, {len(changed)} changed sinks, "
          f"{len(added)} cells added, {len(removed)} removed, {len(touched)} nets touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
