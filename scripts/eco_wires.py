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
    """Wire length in um by layer and vias by their lower layer."""
    length, vias = Counter(), Counter()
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
                break
            x, y = match.group(1), match.group(2)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
            if last:
                length[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
    return length, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of the frozen level")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7",
                        help="layers that the ECO's signal wires may use")
    arguments = parser.parse_args()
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
    old_length, old_vias, new_length, new_vias = Counter(), Counter(), Counter(), Counter()
    for net in rewired:
        length, vias = wire_figures(before[net][1], dbu)
        old_length.update(length)
        old_vias.update(vias)
    for net in rewired + new:
        length, vias = wire_figures(after[net][1], dbu)
        new_length.update(length)
        new_vias.update(vias)
    outside = sorted(layer for layer in set(new_length) | set(new_vias) if layer not in allowed)
    check(not outside, f"the ECO's wires lie on {' '.join(sorted(allowed))}"
          + (f", not on {' '.join(outside)}" if outside else ""))

    print(f"eco wires: {len(rewired)} nets rewired, {len(new)} new, {len(rerouted) + len(new)} routed again or anew")
    print("eco wires: layer, wire um before and after, vias up from the layer before and after")
    for layer in sorted(set(old_length) | set(new_length) | set(old_vias) | set(new_vias)):
        print(f"eco wires: {layer} {old_length[layer]:.1f} {new_length[layer]:.1f} {old_vias[layer]} {new_vias[layer]}")
    print(f"eco wires: total {sum(old_length.values()):.1f} {sum(new_length.values()):.1f} "
          f"{sum(old_vias.values())} {sum(new_vias.values())}")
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
