#!/usr/bin/env python3
"""Hold a level's spare cells to the plan: groups, places, ties and reach."""
import argparse
import fnmatch
import pathlib
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import FILLS_AND_TAPS, Def, read_settings, read_sizes

REGISTER = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASR)")
TIE = re.compile(r"^TIE(HI|LO)x1_")


def read_directions(paths):
    directions = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            directions[match.group(1)] = pins
    return directions


def read_group(path):
    text = pathlib.Path(path).read_text()
    body = re.search(r"^set spare_group \{(.*?)^\}", text, re.S | re.M)
    if not body:
        sys.exit(f"check_spares: no spare_group in {path}")
    words = body.group(1).split()
    group = {}
    for role, master, count in zip(words[0::3], words[1::3], words[2::3]):
        for index in range(int(count)):
            group[f"{role}{index}"] = master
    return group


def read_list(path):
    spares = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        group, area, column, row, site_x, site_y, name, master, x, y, orient = line.split()
        spares[name] = dict(group=group, site=(float(site_x), float(site_y)), master=master,
                            x=float(x), y=float(y), orient=orient)
    return spares


def read_nets(section):
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.S | re.M):
        name, rest = match.groups()
        body = rest.split("+ ROUTED")[0].split("+ USE")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return nets


DEF_ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--list", required=True, help="the spare list written at placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--group", default="flow/spares.tcl")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--min-share", type=float, default=1.0, help="spares' area, % of the level's cells")
    parser.add_argument("--max-share", type=float, default=2.0)
    parser.add_argument("--final", action="store_true", help="the tree is built: flop clocks on its leaves")
    parser.add_argument("--in-use", type=pathlib.Path,
                        help="spares that an ECO took, one 'instance pin net' line for each of their pins")
    arguments = parser.parse_args()

    layout = Def(pathlib.Path(arguments.def_path))
    lefs = arguments.lefs.split()
    sizes = read_sizes(lefs)
    directions = read_directions(lefs)
    settings = read_settings(arguments.settings)
    group_mix = read_group(arguments.group)
    planned = read_list(arguments.list)
    nets = read_nets(layout.nets)
    in_use = defaultdict(dict)
    if arguments.in_use:
        for line in arguments.in_use.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                instance, pin, net = line.split()
                in_use[instance][pin] = net
    failures = []

    def check(condition, message):
        print(("ok   " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    # GROUPS
    groups = defaultdict(dict)
    for name, spare in planned.items():
        groups[spare["group"]][name[len(spare["group"]) + 1:]] = spare["master"]
    expected = int(settings["spare_groups"])
    check(len(groups) == expected, f"{len(groups)} groups planned at placement, {expected} in the plan")
    wrong_mix = [group for group, members in groups.items() if members != group_mix]
    check(not wrong_mix, f"every group holds the plan's {len(group_mix)} cells"
          + (f" (not {', '.join(sorted(wrong_mix)[:4])})" if wrong_mix else ""))

    # PLACES
    reach = float(settings["spare_group_reach"])
    missing, moved, loose, far = [], [], [], []
    for name, spare in sorted(planned.items()):
        component = layout.components.get(name)
        if component is None:
            missing.append(name)
            continue
        master, x, y, orient = component
        if master != spare["master"] or x is None or abs(x - spare["x"]) > 1e-3 or abs(y - spare["y"]) > 1e-3 \
                or orient != DEF_ORIENT.get(spare["orient"], spare["orient"]):
            moved.append(name)
        width, height = sizes[master]
        if x is not None:
            centre = (x + width / 2, y + height / 2)
            if abs(centre[0] - spare["site"][0]) + abs(centre[1] - spare["site"][1]) > 2 * reach:
                far.append(name)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", pathlib.Path(arguments.def_path).read_text(),
                        re.S | re.M).group(1)
    fixed = set(re.findall(r"^\s*- (spare_\S+) \S+.*?\+ FIXED", section, re.M))
    loose = [name for name in planned if name in layout.components and name not in fixed]
    check(not missing, f"every planned spare is present ({len(planned) - len(missing)} of {len(planned)})"
          + (f", missing {' '.join(missing[:5])}" if missing else ""))
    check(not moved, "every spare has its planned master, place and orientation"
          + (f", not {' '.join(moved[:5])}" if moved else ""))
    check(not loose, "every spare is FIXED" + (f", not {' '.join(loose[:5])}" if loose else ""))
    check(not far, f"every spare lies within {2 * reach:.0f} um of its group's site"
          + (f", not {' '.join(far[:5])}" if far else ""))
    extra = [name for name in layout.components if name.startswith("spare_") and name not in planned]
    check(not extra, "no spare beyond the planned ones" + (f": {' '.join(extra[:5])}" if extra else ""))

    # TIES AND LOADS
    pins_on = defaultdict(list)
    for net, pins in nets.items():
        for component, pin in pins:
            pins_on[(component, pin)].append(net)
    # A clock pin's net traced up through buffers and inverters alone to a
    # port; a clock gate or any other cell on the way gives None.
    driver_of = {}
    for net, pins in nets.items():
        for component, pin in pins:
            if component == "PIN":
                driver_of[net] = ("PIN", pin)
            elif component in layout.components and \
                    directions.get(layout.components[component][0], {}).get(pin) == "OUTPUT":
                driver_of[net] = (component, pin)

    def clock_port(net):
        for _ in range(64):
            driver = driver_of.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            if not re.match(r"^(BUF|INV|CKINV)", layout.components[driver[0]][0]):
                return None
            inputs = pins_on.get((driver[0], "A"))
            if not inputs:
                return None
            net = inputs[0]
        return None

    clock_ports = {settings["spare_clock_port"]}
    clocked = Counter()
    open_inputs, untied, clocks, loaded, miswired = [], [], [], [], []
    for name, spare in planned.items():
        if name not in layout.components:
            continue
        master = layout.components[name][0]
        for pin, direction in directions[master].items():
            on = pins_on.get((name, pin), [])
            if pin in in_use.get(name, {}) and pin != "CLK":
                if on != [in_use[name][pin]]:
                    miswired.append(f"{name}/{pin}")
                continue
            if direction == "INPUT":
                if not on:
                    open_inputs.append(f"{name}/{pin}")
                    continue
                drivers = [(c, p) for c, p in nets[on[0]] if c != "PIN" and c in layout.components
                           and directions.get(layout.components[c][0], {}).get(p) == "OUTPUT"]
                tied = len(drivers) == 1 and layout.components[drivers[0][0]][0].startswith("TIELO") \
                    and drivers[0][0].startswith(spare["group"] + "_")
                if pin == "CLK":
                    port = clock_port(on[0])
                    if port not in clock_ports or (arguments.final and not drivers):
                        clocks.append(f"{name}/{pin}")
                    else:
                        clocked[port] += 1
                elif not tied or not TIE.match(layout.components[drivers[0][0]][0]) \
                        or not drivers[0][0].startswith(spare["group"] + "_"):
                    untied.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and on:
                loads = [(c, p) for c, p in nets[on[0]] if (c, p) != (name, pin)]
                if TIE.match(master):
                    loads = [(c, p) for c, p in loads if not c.startswith(spare["group"] + "_")]
                if loads:
                    loaded.append(f"{name}/{pin}")
    check(not open_inputs, "no spare input is open" + (f": {' '.join(open_inputs[:5])}" if open_inputs else ""))
    check(not untied, "every spare input but a flop's clock reads the TIELO cell of its group"
          + (f", not {' '.join(untied[:5])}" if untied else ""))
    check(not clocks, f"every spare flop's clock reaches {' or '.join(sorted(clock_ports))} through "
          + ("the tree's buffers alone" if arguments.final else "buffers alone")
          + f" ({', '.join(f'{count} on {port}' for port, count in sorted(clocked.items()))})"
          + (f", not {' '.join(clocks[:5])}" if clocks else ""))
    check(not loaded, "no spare output has a load outside its group's ties"
          + (f": {' '.join(loaded[:5])}" if loaded else "")
          + (", but those of the spares in use" if in_use else ""))
    if arguments.in_use:
        unknown = sorted(set(in_use) - set(planned))
        check(bool(in_use) and not unknown and not miswired,
              f"{len(in_use)} spares in use, each pin on the net that the ECO's list gives"
              + (f"; not spares: {' '.join(unknown[:5])}" if unknown else "")
              + (f"; not so: {' '.join(miswired[:5])}" if miswired else ""))

    # AREA
    spare_area = sum(sizes[layout.components[n][0]][0] * sizes[layout.components[n][0]][1]
                     for n in planned if n in layout.components)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in layout.components.values()
                    if master in sizes and not FILLS_AND_TAPS.match(master) and not master.startswith(("fake", "fjf_")))
    share = 100 * spare_area / cell_area
    check(arguments.min_share <= share <= arguments.max_share,
          f"spares {spare_area:.2f} um2, {share:.2f}% of the level's {cell_area:.1f} um2 "
          f"(plan: {arguments.min_share:g} to {arguments.max_share:g}%)")

    # REACH
    cells = defaultdict(list)
    for name, spare in planned.items():
        if name in layout.components and layout.components[name][1] is not None:
            master, x, y, _ = layout.components[name]
            width, height = sizes[master]
            cells[spare["group"]].append((x + width / 2, y + height / 2))
    registers = [(name, x + sizes[master][0] / 2, y + sizes[master][1] / 2)
                 for name, (master, x, y, _) in layout.components.items()
                 if REGISTER.match(master) and not name.startswith("spare_") and x is not None]
    limit = float(settings["spare_register_distance"])
    far_limit = float(settings["spare_far_distance"])
    far_patterns = settings["spare_far_registers"].strip("{}").split()
    worst = {False: (0.0, None), True: (0.0, None)}
    beyond = 0
    reach_um = float(settings["spare_reach"])
    for name, x, y in registers:
        distance = min(max(abs(x - cx) + abs(y - cy) for cx, cy in members) for members in cells.values())
        if distance > reach_um:
            beyond += 1
        far = any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in far_patterns)
        if distance > worst[far][0]:
            worst[far] = (distance, name)
    check(bool(registers) and worst[False][0] <= limit,
          f"farthest register from a whole group {worst[False][0]:.1f} um ({worst[False][1]}), plan at most {limit:g} um; "
          f"{beyond} of {len(registers)} registers beyond the {reach_um:g} um reach")
    if far_patterns:
        check(worst[True][0] <= far_limit, f"farthest of the registers named {' '.join(far_patterns)} "
              f"{worst[True][0]:.1f} um ({worst[True][1]}), plan at most {far_limit:g} um")

    print(f"spares of {arguments.level}: {len(groups)} groups, "
          + ", ".join(f"{count} {master}" for master, count in sorted(Counter(
              layout.components[n][0] for n in planned if n in layout.components).items())))
    if failures:
        print(f"SPARE CHECK FAILED: {len(failures)} of the checks above")
        sys.exit(1)
    print("spare check passed")


if __name__ == "__main__":
    main()
