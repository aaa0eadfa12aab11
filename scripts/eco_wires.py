#!/usr/bin/env python3
"""Hold a metal-only ECO's DEF to its start: only nets whose pins changed may have new wires."""
import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"eco_wires: no {name} section")
    return match.group(1)


def entries(body):
    """Each '- NAME ... ;' entry of a DEF section, by name."""
    result = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
        result[match.group(1)] = " ".join(match.group(2).split())
    return result


def split_net(entry):
    """A net's pins and its routing text."""
    routing = ROUTING.search(entry)
    head = entry[:routing.start()] if routing else entry
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return pins, entry[routing.start():] if routing else ""


def wire_figures(routing, dbu):
    """Wire length in um by layer, vias by their lower layer, and patches by layer."""
    length, vias, patches = Counter(), Counter(), Counter()
    for path in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b|\+\s*COVER\b", routing):
        tokens = path.split()
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        for match in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\bVIA\w*|\bvia\w*)|\bRECT\b", path):
            if match.group(3):
                vias[layer] += 1
                continue
            if match.group(0) == "RECT":
                patches[layer] += 1
                break
            x, y = match.group(1), match.group(2)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last:
                length[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
    return length, vias, patches


def compare_masks(first_path, second_path):
    """Whether two layouts share every wire, via and pin from V1 up."""
    first_text, second_text = open(first_path).read(), open(second_path).read()
    first = entries(section(first_text, "COMPONENTS"))
    second = entries(section(second_text, "COMPONENTS"))
    masters = sum(1 for name in first if name in second and first[name].split()[0] != second[name].split()[0])
    places = sum(1 for name in first if name in second and first[name].split()[1:] != second[name].split()[1:])
    print(f"eco masks: {len(first)} and {len(second)} cells, {masters} of another master, "
          f"{places} placed otherwise, {len(set(first) ^ set(second))} in one layout only")
    same = True
    for name in ("PINS", "SPECIALNETS", "NETS"):
        a, b = entries(section(first_text, name)), entries(section(second_text, name))
        if name == "NETS":
            a = {net: split_net(entry)[1] for net, entry in a.items()}
            b = {net: split_net(entry)[1] for net, entry in b.items()}
        differ = sorted(key for key in set(a) | set(b) if a.get(key) != b.get(key))
        same = same and not differ
        print(f"eco masks: {name.lower()}: {len(differ)} of {len(set(a) | set(b))} differ"
              + (f", first {' '.join(differ[:5])}" if differ else ""))
    print("eco masks: one set of masks from V1 up serves both" if same
          else "eco masks: the layouts differ from V1 up")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of the frozen level")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7",
                        help="layers that the ECO's signal wires may use")
    parser.add_argument("--bottom", default="M1", help="layer of the cells' pins, on which the ECO lands vias only")
    parser.add_argument("--masks", action="store_true",
                        help="compare two layouts' wiring and pins only, cells aside, for one set of metal masks")
    arguments = parser.parse_args()
    if arguments.masks:
        compare_masks(arguments.start, arguments.eco)
        return
    start_text = open(arguments.start).read()
    eco_text = open(arguments.eco).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", eco_text).group(1))
    failures = []

    def check(condition, message):
        print(("ok   " if condition else "FAIL ") + message)
        if not condition:
            failures.append(message)

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before, after = entries(section(start_text, name)), entries(section(eco_text, name))
        differ = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
        check(not differ, f"{name.lower()}: {len(after)} entries as in the start"
              + (f", not {' '.join(differ[:5])}" if differ else ""))

    before = {net: split_net(entry) for net, entry in entries(section(start_text, "NETS")).items()}
    after = {net: split_net(entry) for net, entry in entries(section(eco_text, "NETS")).items()}
    new = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rewired = sorted(net for net in set(before) & set(after) if before[net][0] != after[net][0])
    rerouted = sorted(net for net in set(before) & set(after) if before[net][1] != after[net][1])
    moved = [net for net in rerouted if net not in rewired]
    check(not moved, f"every net whose pins stayed keeps its wires ({len(after) - len(new) - len(rewired)} nets)"
          + (f", not {' '.join(moved[:5])}" if moved else ""))
    check(not removed, "no net removed" + (f": {' '.join(removed[:5])}" if removed else ""))
    unrouted = [net for net in new + rewired if not after[net][1] and len(after[net][0]) > 1]
    check(not unrouted, "every new or rewired net with two pins or more is routed"
          + (f", not {' '.join(unrouted[:5])}" if unrouted else ""))

    allowed = set(arguments.layers.split())
    old_length, old_vias, new_length, new_vias, new_patches = Counter(), Counter(), Counter(), Counter(), Counter()
    for net in rewired:
        length, vias, _ = wire_figures(before[net][1], dbu)
        old_length.update(length)
        old_vias.update(vias)
    for net in rewired + new:
        length, vias, patches = wire_figures(after[net][1], dbu)
        new_length.update(length)
        new_vias.update(vias)
        new_patches.update(patches)
    outside = sorted(layer for layer in set(new_length) | set(new_vias) | set(new_patches) if layer not in allowed)
    check(not outside, f"the ECO's wires lie on {' '.join(sorted(allowed))}"
          + (f", not on {' '.join(outside)}" if outside else ""))
    # The cells' own M1 stays as drawn: on M1 the ECO may only land a V1.
    on_first = [layer for layer in (arguments.bottom,) if new_length[layer] > 0 or new_patches[layer] > 0]
    check(not on_first, f"no wire or patch of the ECO on {arguments.bottom}, only vias up from it "
          f"({new_vias[arguments.bottom]} vias)"
          + (f", but {new_length[arguments.bottom]:.2f} um and {new_patches[arguments.bottom]} patches" if on_first else ""))

    print(f"eco wires: {len(rewired)} nets rewired, {len(new)} new, {len(rerouted) + len(new)} routed again or anew")
    print("eco wires: layer, wire um before and after, vias up from the layer before and after")
    for layer in sorted(set(old_length) | set(new_length) | set(old_vias) | set(new_vias)):
        print(f"eco wires: {layer} {old_length[layer]:.1f} {new_length[layer]:.1f} {old_vias[layer]} {new_vias[layer]}")
    print(f"eco wires: total {sum(old_length.values()):.1f} {sum(new_length.values()):.1f} "
          f"{sum(old_vias.values())} {sum(new_vias.values())}")
    print("eco wires: patches by layer " + " ".join(f"{layer} {count}" for layer, count in sorted(new_patches.items())))
    for net in rewired + new:
        old = sum(wire_figures(before[net][1], dbu)[0].values()) if net in before else 0.0
        now = sum(wire_figures(after[net][1], dbu)[0].values())
        pins = len(before[net][0]) if net in before else 0
        print(f"eco wires: net {net} pins {pins} {len(after[net][0])} wire {old:.1f} {now:.1f}")
    if failures:
        print(f"ECO WIRE CHECK FAILED: {len(failures)} of the checks above")
        sys.exit(1)
    print("eco wire check passed")


if __name__ == "__main__":
    main()
