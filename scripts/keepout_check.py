#!/usr/bin/env python3
import argparse
import pathlib
import re
import signal
import sys

REPORT_LIMIT = 10
STAGE_FILE = re.compile(r"^(\d+)_\w+\.def$")


def fail(message):
    print(f"keepout: FAIL: {message}")
    sys.exit(1)


def on_time_limit(number, frame):
    fail("time limit reached before the check finished")


# LAYOUT CHOICE
def layout_file(directory):
    directory = pathlib.Path(directory)
    final = directory / "final.def"
    if final.is_file():
        return final

    # Take the last stage of the unbroken run: a later stage older than the
    # one before it is left from an earlier run.
    stages = sorted((int(STAGE_FILE.match(path.name).group(1)), path)
                    for path in directory.glob("*.def") if STAGE_FILE.match(path.name))
    chosen = None
    for _, path in stages:
        if chosen and path.stat().st_mtime < chosen.stat().st_mtime:
            break
        chosen = path
    if chosen is None:
        fail(f"{directory} holds neither final.def nor a stage's DEF")
    return chosen


# SETTINGS
def read_settings(path):
    text = pathlib.Path(path).read_text()
    size = re.search(r"^\s*set\s+keepout_size\s+([0-9.]+)", text, re.M)
    layers = re.search(r"^\s*set\s+keepout_routing_layers\s+\{([^}]*)\}", text, re.M)
    if not size or not layers:
        fail(f"{path} sets no keepout_size or keepout_routing_layers")
    return float(size.group(1)), set(layers.group(1).split())


# LEF
def read_lefs(paths):
    sizes = {}
    widths = {}
    vias = {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", pathlib.Path(path).read_text())
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
            if re.search(r"\bTYPE\s+ROUTING\b", body) and width:
                widths[name] = float(width.group(1))
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            shapes = []
            layer = None
            for statement in body.split(";"):
                fields = statement.split()
                if fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif fields[:1] == ["RECT"]:
                    shapes.append((layer, tuple(float(v) for v in fields[1:5])))
            vias[name] = shapes
    return sizes, widths, vias


# DEF
def sections(text):
    found = {}
    for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1\b",
                             text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(section):
    for statement in section.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens:
            if tokens[0] != "-":
                fail(f"unparsed statement: {' '.join(tokens[:12])}")
            yield tokens


def number(token, previous):
    return previous if token == "*" else int(token)


class Layout:
    def __init__(self, path, lef_sizes, lef_widths, lef_vias):
        text = pathlib.Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            fail(f"{path} has no UNITS or rectangular DIEAREA")
        self.dbu = int(units.group(1))
        self.die = [int(v) for v in die.groups()]
        self.found = sections(text)
        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if name not in self.found:
                fail(f"{path} has no {name} section")
        self.sizes = {name: (round(w * self.dbu), round(h * self.dbu)) for name, (w, h) in lef_sizes.items()}
        self.widths = {name: round(w * self.dbu) for name, w in lef_widths.items()}
        self.vias = {name: [(layer, tuple(round(v * self.dbu) for v in box)) for layer, box in shapes]
                     for name, shapes in lef_vias.items()}
        self.read_vias()
        self.rules = {}
        self.read_rules()

    def read_vias(self):
        for tokens in statements(self.found.get("VIAS", "")):
            name = tokens[1]
            fields = " ".join(tokens[2:])
            if "+ VIARULE" in fields:
                self.vias[name] = self.generated_via(name, fields)
                continue
            shapes = []
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                    fields):
                shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
            if not shapes or "POLYGON" in fields:
                fail(f"via {name} is neither a generated via nor rectangles")
            self.vias[name] = shapes

    def generated_via(self, name, fields):
        def values(keyword, count):
            match = re.search(rf"\+ {keyword}((?: \S+){{{count}}})", fields)
            if not match:
                return None
            return match.group(1).split()

        cut = values("CUTSIZE", 2)
        layers = values("LAYERS", 3)
        spacing = values("CUTSPACING", 2)
        enclosure = values("ENCLOSURE", 4)
        if not (cut and layers and spacing and enclosure):
            fail(f"generated via {name} lacks CUTSIZE, LAYERS, CUTSPACING or ENCLOSURE")
        rows, columns = (int(v) for v in (values("ROWCOL", 2) or (1, 1)))
        origin = [int(v) for v in (values("ORIGIN", 2) or (0, 0))]
        offset = [int(v) for v in (values("OFFSET", 4) or (0, 0, 0, 0))]
        if "+ PATTERN" in fields:
            fail(f"generated via {name} has a cut pattern")
        cut_x, cut_y = (int(v) for v in cut)
        space_x, space_y = (int(v) for v in spacing)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom_x, bottom_y, top_x, top_y = (int(v) for v in enclosure)
        shapes = []
        for layer, extend_x, extend_y, shift_x, shift_y in (
                (layers[0], bottom_x, bottom_y, offset[0], offset[1]),
                (layers[1], 0, 0, 0, 0),
                (layers[2], top_x, top_y, offset[2], offset[3])):
            x = origin[0] + shift_x
            y = origin[1] + shift_y
            shapes.append((layer, (x - width // 2 - extend_x, y - height // 2 - extend_y,
                                   x + width // 2 + extend_x, y + height // 2 + extend_y)))
        return shapes

    def read_rules(self):
        for tokens in statements(self.found.get("NONDEFAULTRULES", "")):
            widths = {}
            for index, token in enumerate(tokens):
                if token == "LAYER" and tokens[index + 2] == "WIDTH":
                    widths[tokens[index + 1]] = int(tokens[index + 3])
            self.rules[tokens[1]] = widths

    # CELLS AND PINS
    def cells(self):
        for tokens in statements(self.found["COMPONENTS"]):
            name, master = tokens[1], tokens[2]
            place = None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            if place is None:
                fail(f"component {name} is not placed")
            if master not in self.sizes:
                fail(f"no LEF gives the size of {master}")
            width, height = self.sizes[master]
            x, y, orientation = place
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            yield name, master, (x, y, x + width, y + height)

    def pins(self):
        for tokens in statements(self.found["PINS"]):
            shapes = []
            place = None
            for index, token in enumerate(tokens):
                if tokens[index - 1] != "+":
                    continue
                if token == "LAYER":
                    start = index + 2
                    while tokens[start] != "(":
                        start += 2
                    shapes.append((tokens[index + 1], [int(tokens[start + k]) for k in (1, 2, 5, 6)]))
                elif token in ("POLYGON", "VIA"):
                    fail(f"pin {tokens[1]} has a {token.lower()}, which this check does not read")
                elif token in ("PLACED", "FIXED", "COVER"):
                    if place is not None:
                        fail(f"pin {tokens[1]} has several ports")
                    place = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
            if shapes and place is None:
                fail(f"pin {tokens[1]} has shapes but no place")
            for layer, box in shapes:
                yield tokens[1], layer, transform(box, place)

    # ROUTING
    def routing(self, section, special):
        for tokens in statements(self.found[section]):
            net = tokens[1]
            width_by_layer = self.widths
            if "NONDEFAULTRULE" in tokens:
                rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
                width_by_layer = dict(self.widths, **self.rules.get(rule, {}))
            index = 2
            while index < len(tokens):
                if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = yield from self.wiring(net, tokens, index + 2, width_by_layer, special)
                elif tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON") and special:
                    layer = tokens[index + 2]
                    points = []
                    index += 3
                    while index < len(tokens) and tokens[index] == "(":
                        points.append((int(tokens[index + 1]), int(tokens[index + 2])))
                        index += 4
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    yield net, "supply wire", layer, (min(xs), min(ys), max(xs), max(ys))
                else:
                    index += 1

    def wiring(self, net, tokens, index, width_by_layer, special):
        kind = "supply" if special else "signal"
        while True:
            layer = tokens[index]
            index += 1
            width = None
            if special:
                width = int(tokens[index])
                index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
            if width is None:
                if layer not in width_by_layer:
                    fail(f"no width for layer {layer} of net {net}")
                width = width_by_layer[layer]
            half = width // 2
            point = None
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    fields = tokens[index + 1:end]
                    if len(fields) not in (2, 3) or (point is None and "*" in fields[:2]):
                        fail(f"unparsed point {' '.join(fields)} on net {net}")
                    x, y = (number(fields[k], point[k] if point else None) for k in (0, 1))
                    extension = int(fields[2]) if len(fields) == 3 else (0 if special else half)
                    if point is not None:
                        yield net, f"{kind} wire", layer, segment(point, (x, y), half, extension)
                    point = (x, y)
                    index = end + 1
                elif token == "RECT":
                    dx1, dy1, dx2, dy2 = (int(tokens[index + k]) for k in (2, 3, 4, 5))
                    yield net, f"{kind} wire", layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
                    index += 7
                elif token == "VIRTUAL":
                    point = (number(tokens[index + 2], point[0]), number(tokens[index + 3], point[1]))
                    index += 5
                elif token == "MASK":
                    index += 2
                elif token == "NEW":
                    index += 1
                    break
                elif token == "+":
                    return index
                elif token in self.vias:
                    index += 1
                    if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if tokens[index] != "N":
                            fail(f"via {token} on net {net} is turned, which this check does not read")
                        index += 1
                    count_x = count_y = 1
                    step_x = step_y = 0
                    if index < len(tokens) and tokens[index] == "DO":
                        count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                        step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                        index += 7
                    for column in range(count_x):
                        for row in range(count_y):
                            for via_layer, box in self.vias[token]:
                                x = point[0] + column * step_x
                                y = point[1] + row * step_y
                                yield net, f"{kind} via", via_layer, (x + box[0], y + box[1], x + box[2], y + box[3])
                else:
                    fail(f"unparsed routing token {token!r} on net {net}")
            else:
                return index


def segment(start, end, half, extension):
    x1, x2 = sorted((start[0], end[0]))
    y1, y2 = sorted((start[1], end[1]))
    if y1 == y2:
        return (x1 - extension, y1 - half, x2 + extension, y2 + half)
    if x1 == x2:
        return (x1 - half, y1 - extension, x2 + half, y2 + extension)
    fail(f"diagonal wire from {start} to {end}")


def transform(box, place):
    x, y, orientation = place
    x1, y1, x2, y2 = box
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
        "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }[orientation]
    return (turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y)


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="a DEF, or a level's folder")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lefs", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds")
    args = parser.parse_args()
    signal.signal(signal.SIGALRM, on_time_limit)
    signal.alarm(args.time_limit)

    if pathlib.Path(args.layout).is_dir():
        args.layout = str(layout_file(args.layout))
    for path in [args.layout, args.settings] + args.lefs.split():
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    size, layers = read_settings(args.settings)
    layout = Layout(args.layout, *read_lefs(args.lefs.split()))
    side = round(size * layout.dbu)
    area = (layout.die[2] - side, layout.die[1], layout.die[2], layout.die[1] + side)
    print(f"keepout: {args.layout}, box ({area[0] / layout.dbu:.3f} {area[1] / layout.dbu:.3f}) "
          f"({area[2] / layout.dbu:.3f} {area[3] / layout.dbu:.3f}) um, layers {' '.join(sorted(layers))}")

    # CELLS
    findings = {}
    counted = dict.fromkeys(("cells", "pin shapes", "special net shapes", "signal net shapes"), 0)
    for name, master, box in layout.cells():
        counted["cells"] += 1
        if overlaps(box, area):
            findings.setdefault("cell", []).append(f"{name} ({master})")

    # METAL
    for name, layer, box in layout.pins():
        counted["pin shapes"] += 1
        if layer in layers and overlaps(box, area):
            findings.setdefault("pin", []).append(f"{name} on {layer}")
    for section, special, what in (("SPECIALNETS", True, "special net shapes"), ("NETS", False, "signal net shapes")):
        for net, kind, layer, box in layout.routing(section, special):
            counted[what] += 1
            if layer in layers and overlaps(box, area):
                corners = " ".join(f"{value / layout.dbu:.3f}" for value in box)
                findings.setdefault(kind, []).append(f"{net} on {layer} at {corners}")
    print("keepout: read " + ", ".join(f"{count} {what}" for what, count in counted.items()))
    if not counted["cells"]:
        fail("the layout has no placed cells")
    if not counted["signal net shapes"]:
        print("keepout: note: the layout has no signal routing yet, so only cells, pins and supply were judged")

    if not findings:
        print("keepout: PASS: no cell, and no wire, via or pin shape on "
              f"{' '.join(sorted(layers))}, enters the keep-out")
        return
    for kind, items in findings.items():
        print(f"keepout: {len(items)} {kind} inside the keep-out, for example:")
        for item in items[:REPORT_LIMIT]:
            print(f"  {item}")
    fail(", ".join(f"{len(items)} {kind}" for kind, items in findings.items()) + " inside")


if __name__ == "__main__":
    main()
