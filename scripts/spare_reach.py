#!/usr/bin/env python3
import argparse
import re
import sys

from clock_slew_budget import arcs, read_cells


# WIRE
def signal_wire(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)', line)
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit(f'no set_wire_rc -signal in {path}')


def input_capacitance(cell):
    values = [float(pin.attributes['capacitance']) for pin in cell.groups
              if pin.kind == 'pin' and pin.attributes.get('direction') == 'input'
              and 'capacitance' in pin.attributes and pin.attributes.get('clock') != 'true']
    return max(values)


# DRIVE ALONG A WIRE
# The cell's own delay and slew at the whole wire's load, plus the wire's
# Elmore delay to a receiver at its far end. The slew at the far end adds
# the wire's ramp (2.2 RC) to the cell's.
def far_end(cell, output, related, slew, length, resistance, capacitance, receiver):
    wire_resistance = resistance * length
    wire_capacitance = capacitance * length
    load = wire_capacitance + receiver
    delays = [table(slew, load) for _, table in arcs(cell, output, related, ('cell_rise', 'cell_fall'))]
    slews = [table(slew, load) for _, table in arcs(cell, output, related, ('rise_transition', 'fall_transition'))]
    wire = wire_resistance * (wire_capacitance / 2 + receiver)
    return max(delays) + wire, max(slews) + 2.2 * wire


def reach(cell, output, related, slew, budget, slew_limit, resistance, capacitance, receiver):
    low, high = 0.0, 2000.0
    for _ in range(50):
        middle = (low + high) / 2
        delay, far_slew = far_end(cell, output, related, slew, middle, resistance, capacitance, receiver)
        if delay <= budget and far_slew <= slew_limit:
            low = middle
        else:
            high = middle
    return low


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('libs', nargs='+', help='slow-corner cell libraries')
    parser.add_argument('--spares', required=True, help='spare masters, space separated')
    parser.add_argument('--wire', required=True, help="the platform's wire estimate (setRC.tcl)")
    parser.add_argument('--period', type=float, default=888.9, help='clk_core period, ps')
    parser.add_argument('--input-slew', type=float, default=40.0, help="slew at the spare's inputs, ps")
    parser.add_argument('--slew-limit', type=float, default=160.0, help='slew allowed at the receiver, ps')
    arguments = parser.parse_args()

    masters = sorted(set(arguments.spares.split()))
    cells = {}
    for path in arguments.libs:
        cells.update(read_cells(path, lambda name: name in masters))
    missing = [name for name in masters if name not in cells]
    if missing:
        sys.exit(f'spare masters not in the libraries: {" ".join(missing)}')

    resistance, capacitance = signal_wire(arguments.wire)
    budget = arguments.period / 4
    receivers = {name: input_capacitance(cell) for name, cell in cells.items()}
    receiver = max(receivers.values())
    print(f'budget {budget:.1f} ps (a quarter of {arguments.period:.1f} ps), input slew {arguments.input_slew:.0f} ps, '
          f'far-end slew at most {arguments.slew_limit:.0f} ps')
    print(f'wire {resistance * 1000:.1f} ohm/um, {capacitance:.3f} fF/um; receiver {receiver:.2f} fF '
          f'(largest spare input)\n')
    print(f'{"master":26} {"output":6} {"reach um":>8} {"delay at 50 um ps":>17}')
    shortest = None
    for name in masters:
        cell = cells[name]
        outputs = [pin for pin in cell.groups if pin.kind == 'pin' and pin.attributes.get('direction') == 'output']
        for pin in outputs:
            output = pin.args[0]
            related = sorted({timing.attributes.get('related_pin') for timing in pin.find('timing')} - {None})
            if not related:
                continue
            best = None
            for source in related:
                distance = reach(cell, output, source, arguments.input_slew, budget, arguments.slew_limit,
                                 resistance, capacitance, receiver)
                if best is None or distance < best[0]:
                    best = (distance, source)
            delay, _ = far_end(cell, output, best[1], arguments.input_slew, 50.0, resistance, capacitance, receiver)
            print(f'{name:26} {output:6} {best[0]:8.1f} {delay:17.1f}')
            if shortest is None or best[0] < shortest[0]:
                shortest = (best[0], name)
    print(f'\nshortest reach {shortest[0]:.1f} um ({shortest[1]})')


if __name__ == '__main__':
    main()
