#!/usr/bin/env python3
import argparse
import json
import re
import sys


def ports(path, module):
    """Port name to (direction, width) of one module in a JSON netlist."""
    with open(path) as handle:
        design = json.load(handle)
    return {name: (port["direction"], len(port["bits"])) for name, port in design["modules"][module]["ports"].items()}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def declare(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def main():
    parser = argparse.ArgumentParser(description="miter of two copies of a proof module with one start state")
    parser.add_argument("--gold", required=True, help="JSON of the original, registers exposed")
    parser.add_argument("--gate", required=True, help="JSON of the patched copy, registers exposed")
    parser.add_argument("--pins", required=True, help="JSON of the original before its registers were exposed")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True, help="active low")
    parser.add_argument("--reset-cycles", type=int, required=True)
    parser.add_argument("--invariants", default="", help="assertions that help the proof, included in the miter")
    parser.add_argument("--may-differ", default="", help="registers whose copies may differ, starts of their names")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    gold = ports(args.gold, "gold")
    gate = ports(args.gate, "gate")
    pins = ports(args.pins, "gold")
    for name in (args.clock, args.reset):
        if pins.get(name, ("", 0))[0] != "input":
            sys.exit(f"mutant_miter: no input {name}")
    if {name: port for name, port in gold.items() if name in pins} != pins:
        sys.exit("mutant_miter: the exposed copy lost pins")
    if {name: port for name, port in gate.items() if name in pins} != pins:
        sys.exit("mutant_miter: the two copies have different pins")

    inputs = [name for name, (direction, _) in pins.items() if direction == "input" and name != args.clock]
    outputs = [name for name, (direction, _) in pins.items() if direction == "output"]
    state = sorted(name for name, port in gold.items() if name not in pins and gate.get(name) == port)
    if not outputs:
        sys.exit("mutant_miter: nothing to compare")

    lines = ["module miter_top ("]
    lines += [f"  input {declare(pins[name][1])}in_{index}," for index, name in enumerate(inputs)]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]

    # Both copies see one clock, and inputs that change only with its rising
    # edge, as the flops that drive them do. The run starts just after a
    # rising edge. Started in the low phase, a register on the falling edge
    # would hold a value that missed the falling edge before the start.
    lines += ["  reg clock = 1'b1;", "  always @($global_clock) clock <= !clock;", ""]
    for index, name in enumerate(inputs):
        lines += [f"  reg {declare(pins[name][1])}held_{index};",
                  f"  always @($global_clock) if (!clock) held_{index} <= in_{index};"]
    lines += [""]

    # The reset is held for the first cycles, and the outputs are compared
    # from the first cycle after it.
    reset_index = inputs.index(args.reset)
    last = args.reset_cycles + 1
    width = last.bit_length()
    lines += [f"  reg [{width - 1}:0] cycles = {width}'d0;",
              f"  always @($global_clock) if (!clock && cycles != {width}'d{last}) cycles <= cycles + {width}'d1;",
              f"  wire reset_pin = cycles < {width}'d{args.reset_cycles} ? 1'b0 : held_{reset_index};", ""]

    for copy in ("gold", "gate"):
        for index, name in enumerate(outputs):
            lines += [f"  wire {declare(pins[name][1])}{copy}_out_{index};"]
        for index, name in enumerate(state):
            lines += [f"  wire {declare(gold[name][1])}{copy}_state_{index};"]
        connections = [f"    .{escaped(args.clock)}(clock)"]
        for index, name in enumerate(inputs):
            source = f"held_{index}"
            if index == reset_index:
                source = "reset_pin"
            connections += [f"    .{escaped(name)}({source})"]
        connections += [f"    .{escaped(name)}({copy}_out_{index})" for index, name in enumerate(outputs)]
        connections += [f"    .{escaped(name)}({copy}_state_{index})" for index, name in enumerate(state)]
        lines += [f"  {copy} u_{copy} (", ",\n".join(connections), "  );", ""]

    # Both copies start from one state, any state. Registers that only one
    # copy has start free.
    lines += ["  always @* begin", "    if ($initstate) begin"]
    lines += [f"      assume (gold_state_{index} == gate_state_{index});" for index in range(len(state))]
    lines += ["    end", "  end", ""]

    outputs_equal = " &&\n    ".join(f"gold_out_{index} == gate_out_{index}" for index in range(len(outputs)))
    lines += [f"  wire after_reset = cycles == {width}'d{last};", f"  wire outputs_equal =\n    {outputs_equal};", ""]

    # An invariants file defines invariants_hold from the registers of either
    # copy, named with dots and brackets replaced (gold__u_tile__l3_valid,
    # gate__u_bank__g_row_93__value). Registers outside the mutant's reach
    # are equal in both copies in every step. All of it is proved as one
    # property with the outputs, which the engine would otherwise have to
    # find for itself.
    proved = "!after_reset || outputs_equal"
    if args.invariants:
        differ = tuple(args.may_differ.split())
        for index, name in enumerate(state):
            alias = name.replace(".", "__").replace("[", "_").replace("]", "")
            lines += [f"  wire {declare(gold[name][1])}gold__{alias} = gold_state_{index};",
                      f"  wire {declare(gold[name][1])}gate__{alias} = gate_state_{index};"]
        same = [index for index, name in enumerate(state) if not name.startswith(differ)]
        equal = " &&\n    ".join(f"gold_state_{index} == gate_state_{index}" for index in same) or "1'b1"
        lines += ["", f"  wire state_equal =\n    {equal};", "", f"`include \"{args.invariants}\"", ""]
        proved = f"({proved}) && state_equal && invariants_hold && cycles <= {width}'d{last}"

    lines += ["  always @* begin", f"    assert ({proved});", "  end", "", "endmodule"]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"mutant_miter: {len(inputs)} inputs, {len(outputs)} outputs compared, {len(state)} registers in one start state")


if __name__ == "__main__":
    main()
