#!/usr/bin/env python3
"""Write a copy of a netlist or RTL file with one fault planted, as a bad input for an own check."""
import argparse
import pathlib
import re
import sys


# FAULTS
def scan_input_low(text):
    return re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text, count=1)


def third_of_cells_slvt(text):
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return "_ASAP7_75t_SL " if count % 3 == 0 else match.group(0)

    text = re.sub(r"_ASAP7_75t_[LR] ", swap, text)
    return text, count // 3


def tile3_clock_from_port(text):
    instance = re.search(r"^\s*fjf_tile u_tile3 .*?;", text, re.S | re.M)
    if not instance:
        return text, 0
    pins, count = re.subn(r"\.clk_core\([^)]*\)", ".clk_core(clk_core)", instance.group(0))
    return text[:instance.start()] + pins + text[instance.end():], count


def jet_valid_unreset(text):
    block = re.search(r"if \(!core_rst_n \|\| !port_rst_n\) begin\n(.*?)end else", text, re.S)
    if not block:
        return text, 0
    body, count = re.subn(r"^\s*jet_valid <= 1'b0;\n", "", block.group(1), flags=re.M)
    return text[:block.start(1)] + body + text[block.end(1):], count


def spare_removed_input_open(text):
    components = re.search(r"^COMPONENTS \d+ ;\n", text, re.M)
    removed = re.compile(r"^\s*- (spare_\S+_nand0) .*?;\n", re.S | re.M).search(text, components.end())
    if not components or not removed:
        return text, 0
    name = removed.group(1)
    text = text[:removed.start()] + text[removed.end():]
    opened, count = re.subn(r"\( (spare_\S+_nor0) B \)", "", text, count=1)
    return opened, count + 1 if count else 0


def eco_wire_moved_m1_jog_spare_open(text):
    nets = re.search(r"^NETS \d+ ;\n", text, re.M)
    if not nets:
        return text, 0
    wire = re.compile(r"^\s*- (?!eco_|spare_)\S+ [^;]*?\+ ROUTED M2 \( (\d+) ", re.S | re.M).search(text, nets.end())
    if not wire:
        return text, 0
    text = text[:wire.start(1)] + str(int(wire.group(1)) + 36) + text[wire.end(1):]
    jog = re.compile(r"NEW M1 \( (\d+) (\d+) \) VIA12").search(text, text.find("- eco_", nets.end()))
    if not jog:
        return text, 0
    text = text[:jog.start()] + f"NEW M1 ( {jog.group(1)} {jog.group(2)} ) ( {int(jog.group(1)) + 54} * ) VIA12" \
        + text[jog.end():]
    opened, count = re.subn(r"\( (spare_\S+_or0) A \)", "", text, count=1)
    return opened, count + 2 if count else 0


def eco_flag_in_jet_words(text):
    cells = [cell for cell in re.finditer(r"^\s*AO22x1\S* (spare_\w+?)_ao1 \(.*?;", text, re.S | re.M)
             if ".A1(eco_flag)" in cell.group(0)]
    if not cells:
        return text, 0
    cell = cells[0]
    tied, count = re.subn(r"\.A2\([^)]*\)", ".A2(eco_flag)", cell.group(0))
    return text[:cell.start()] + tied + text[cell.end():], count


FAULTS = {
    "scan-input-low": scan_input_low,
    "third-of-cells-slvt": third_of_cells_slvt,
    "tile3-clock-from-port": tile3_clock_from_port,
    "jet-valid-unreset": jet_valid_unreset,
    "spare-removed-input-open": spare_removed_input_open,
    "eco-wire-moved-m1-jog-spare-open": eco_wire_moved_m1_jog_spare_open,
    "eco-flag-in-jet-words": eco_flag_in_jet_words,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("target", type=pathlib.Path)
    args = parser.parse_args()

    text, count = FAULTS[args.fault](args.source.read_text())
    if count == 0:
        sys.exit(f"plant_fault: {args.fault} found nothing to change in {args.source}")
    args.target.write_text(text)
    print(f"plant_fault: {args.fault}, {count} change(s), written to {args.target}")


if __name__ == "__main__":
    main()
