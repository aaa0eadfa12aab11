#!/usr/bin/env python3
import argparse
import pathlib
import shlex
import subprocess
import sys

from scan_flush import cell_models


def fail(message):
    print(f"xcheck: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True, help="design, macro model and bench files")
    parser.add_argument("--cell-models", required=True, help="the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds")
    args = parser.parse_args()

    files = args.files.split()
    models = args.cell_models.split()
    missing = [path for path in files + models if not pathlib.Path(path).is_file()]
    if missing or not files or not models:
        fail("missing input: " + (" ".join(missing) or "no files given"))

    # The kit models only the R flavour, so the L and SL names are copied in.
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    listed = cell_models(models, work) + [str(pathlib.Path(path).resolve()) for path in files]
    (work / "files.f").write_text("\n".join(listed) + "\n")
    command = shlex.split(args.simulate) + [str(work / "files.f")]
    print("xcheck: " + " ".join(command))
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.time_limit)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.time_limit} s")
    (work / "simulate.log").write_text(result.stdout)
    lines = result.stdout.splitlines()
    shown = [line for line in lines if line.startswith(("cycle ", "XCHECK", "ERROR"))]
    print("\n".join(shown[:40]))
    if result.returncode != 0 or not any(line.startswith("XCHECK PASS") for line in lines):
        fail(f"simulator exit {result.returncode}, see {work / 'simulate.log'}")
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
