#!/usr/bin/env python3
"""Copy a DEF with one pin moved onto the west edge, as a bad input for the floorplan check."""
import pathlib
import re
import sys


def main():
    source, target, pin = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
    text = source.read_text()
    pattern = re.compile(rf"(- {re.escape(pin)} \+ NET .*?\+ PLACED \( )(-?\d+)( -?\d+ \))", re.S)
    moved, count = pattern.subn(lambda m: m.group(1) + "0" + m.group(3), text, count=1)
    if count != 1:
        sys.exit(f"misplace_pin: no placed pin {pin} in {source}")
    target.write_text(moved)


if __name__ == "__main__":
    main()
