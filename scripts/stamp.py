#!/usr/bin/env python3
"""Write the SHA-256 of a stage's inputs, touching the file only when they change."""
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[],
                        help="settings that are not files, such as a command line")
    args = parser.parse_args()

    lines = []
    for path in args.inputs:
        if not path.is_file():
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}")
    for text in args.text:
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  --text {' '.join(text.split())[:60]}")
    content = "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == content:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)


if __name__ == "__main__":
    main()
