#!/usr/bin/env python3
import argparse
import bisect
import gzip
import re
import sys

# LIBERTY READER
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            return
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            yield ('word', quoted)
        elif symbol is not None:
            yield ('symbol', symbol)
        else:
            yield ('word', word)


def parse(text):
    root = Group('root', [])
    stack = [root]
    pending = []
    for kind, value in tokens(text):
        if kind == 'word':
            pending.append(value)
        elif value == '(':
            pending.append('(')
        elif value == ')':
            start = len(pending) - 1 - pending[::-1].index('(')
            name = pending[start - 1]
            pending = pending[:start - 1] + [(name, pending[start + 1:])]
        elif value == '{':
            name, args = pending.pop()
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            pending = []
        elif value == '}':
            stack.pop()
            pending = []
        elif value == ';':
            if len(pending) >= 3 and pending[1] == ':':
                stack[-1].attributes[pending[0]] = pending[2]
            elif len(pending) == 1 and isinstance(pending[0], tuple):
                name, args = pending[0]
                stack[-1].attributes[name] = args
            pending = []
        elif value == ':':
            pending.append(':')
    return root


def read_cells(path, wanted):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if not wanted(name):
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            if text[end] == '{':
                depth += 1
            elif text[end] == '}':
                depth -= 1
                if depth == 0:
                    break
        cells[name] = parse(text[match.start():end + 1]).groups[0]
    return cells


# TABLE LOOKUP
def numbers(args):
    return [float(value) for value in ','.join(args).replace(' ', ',').split(',') if value]


class Table:
    def __init__(self, group):
        self.index_1 = numbers(group.attributes['index_1'])
        self.index_2 = numbers(group.attributes['index_2'])
        flat = numbers(group.attributes['values'])
        width = len(self.index_2)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.index_1))]

    @staticmethod
    def bracket(axis, value):
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def __call__(self, first, second):
        row, row_fraction = self.bracket(self.index_1, first)
        column, column_fraction = self.bracket(self.index_2, second)

        def across(values):
            return values[column] + column_fraction * (values[column + 1] - values[column])

        low = across(self.values[row])
        high = across(self.values[row + 1])
        return low + row_fraction * (high - low)


# CELL ARCS
def arcs(cell, output, related, kinds):
    for pin in cell.find('pin', output):
        for timing in pin.find('timing'):
            if timing.attributes.get('related_pin') != related:
                continue
            for kind in kinds:
                for group in timing.find(kind):
                    yield timing.attributes.get('timing_type', 'combinational'), Table(group)


def load_for_slew(cell, output, related, slew, target):
    transitions = [table for _, table in arcs(cell, output, related, ('rise_transition', 'fall_transition'))]
    loads = transitions[0].index_2
    low, high = loads[0], loads[-1]
    for _ in range(40):
        middle = (low + high) / 2
        if max(table(slew, middle) for table in transitions) < target:
            low = middle
        else:
            high = middle
    return low


def delay_shift(cell, output, related, load, low, high):
    delays = [table for _, table in arcs(cell, output, related, ('cell_rise', 'cell_fall'))]
    return max(table(high, load) - table(low, load) for table in delays)


def hold_shift(cell, low, high, data_slews):
    shifts = []
    for pin in ('D', 'SI'):
        for timing_type, table in arcs(cell, pin, 'CLK', ('rise_constraint', 'fall_constraint')):
            if timing_type == 'hold_rising':
                shifts += [table(data, high) - table(data, low) for data in data_slews]
    return max(shifts)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('libs', nargs='+', help='slow-corner cell libraries')
    parser.add_argument('--target', type=float, default=50.0, help='tree builder slew target, ps')
    parser.add_argument('--skew-share', type=float, default=10.0, help='skew for slew in one level, ps')
    parser.add_argument('--hold-share', type=float, default=4.0, help='hold margin for slew, ps')
    parser.add_argument('--typical-limit', type=float, default=60.0, help="sign-off's typical clock slew, ps")
    parser.add_argument('--step', type=int, default=5, help='step between candidate limits, ps')
    parser.add_argument('--register-load', type=float, default=2.88, help='clock-to-Q load, fF')
    arguments = parser.parse_args()

    groups = {
        'buffer': re.compile(r'^BUFx(4|8|12f|16f)_ASAP7'),
        'gate': re.compile(r'^ICGx'),
        'register': re.compile(r'^(DFFHQNx|SDFHx)\d_ASAP7'),
    }
    cells = {}
    for path in arguments.libs:
        cells.update(read_cells(path, lambda name: any(pattern.match(name) for pattern in groups.values())))
    for group, pattern in groups.items():
        if not any(pattern.match(name) for name in cells):
            sys.exit(f'no {group} cell in the libraries')

    target = arguments.target
    data_slews = (10, 20, 40, 80)

    # Shift of each cell's delay, clock-to-Q and hold time from the target
    # slew to a candidate limit, the worst cell of each group.
    def worst(limit):
        result = {}
        for name, cell in sorted(cells.items()):
            if groups['buffer'].match(name):
                load = load_for_slew(cell, 'Y', 'A', target, target)
                entries = [('buffer delay', delay_shift(cell, 'Y', 'A', load, target, limit))]
            elif groups['gate'].match(name):
                load = load_for_slew(cell, 'GCLK', 'CLK', target, target)
                entries = [('gate delay', delay_shift(cell, 'GCLK', 'CLK', load, target, limit))]
            else:
                entries = [('clock-to-Q', delay_shift(cell, 'QN', 'CLK', arguments.register_load, target, limit)),
                           ('hold time', hold_shift(cell, target, limit, data_slews))]
            for quantity, shift in entries:
                if quantity not in result or shift > result[quantity][0]:
                    result[quantity] = (shift, name)
        return result

    span = 30
    print(f'{len(cells)} clock cells, slew from {target:.0f} to {target + span:.0f} ps\n')
    print(f'{"quantity":14} {"worst cell":24} {"ps per ps":>9}')
    for quantity, (shift, name) in sorted(worst(target + span).items()):
        print(f'{quantity:14} {name:24} {shift / span:9.2f}')

    print(f'\n{"limit ps":>8} {"skew ps":>8} {"hold ps":>8} {"clock-to-Q ps":>14}  verdict')
    chosen = None
    for limit in range(int(target), int(target) + span + 1, arguments.step):
        shifts = worst(limit)
        skew = shifts['buffer delay'][0] + shifts['gate delay'][0]
        hold = shifts['hold time'][0]
        reasons = []
        if skew > arguments.skew_share:
            reasons.append('skew')
        if hold > arguments.hold_share:
            reasons.append('hold')
        if limit > arguments.typical_limit:
            reasons.append('typical')
        if not reasons:
            chosen = limit
        print(f'{limit:8d} {skew:8.1f} {hold:8.1f} {shifts["clock-to-Q"][0]:14.1f}  '
              f'{"over " + ", ".join(reasons) if reasons else "fits"}')
    if chosen is None:
        sys.exit('no limit fits')
    print(f'\nclock path slew limit {chosen} ps')


if __name__ == '__main__':
    main()
