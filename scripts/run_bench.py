#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor


def fail(message):
    print(f"bench: FAIL: {message}")
    sys.exit(1)


def run_name(plusargs):
    """The run's name as the sign-off's bench check gives it, from its plusargs."""
    words = [word.lstrip("+") for word in plusargs.split() if not word.startswith("+cases=")]
    return ",".join(words)


def judge(output, code):
    """A run passes on BENCH PASS as the bench's last verdict, with no failure before it."""
    lines = output.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if code != 0:
        return f"exit {code}"
    if any(line.startswith("%Error") or "Assertion failed" in line for line in lines):
        return "error from the simulator"
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        return "no BENCH PASS"
    return None


def run(binary, plusargs, period, log, time_limit):
    command = [str(binary)] + shlex.split(plusargs) + [f"+period_ns={period}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=time_limit)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as timeout:
        output = timeout.stdout.decode() if isinstance(timeout.stdout, bytes) else timeout.stdout or ""
        output += f"\nbench: run stopped after {time_limit} s\n"
        code = "time-out"
    seconds = time.monotonic() - start
    log.write_text(" ".join(command) + "\n" + output)
    return output, code, seconds


def main():
    parser = argparse.ArgumentParser(description="builds a design file's bench and runs each of its runs")
    parser.add_argument("--design", required=True)
    parser.add_argument("--models", default="", help="macro models")
    parser.add_argument("--cell-models", default="", help="the kit's cell models, never tops")
    parser.add_argument("--build", required=True, help="command that builds the bench in obj/ of the work folder; "
                                                       "the file list is appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=600, help="seconds a run")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]
    sources = design["files"] + args.models.split() + bench["files"]
    cells = args.cell_models.split()
    missing = [path for path in sources + cells if not pathlib.Path(path).is_file()]
    if missing:
        fail("missing input: " + " ".join(missing))

    # BUILD
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    listed = [f"--top-module {bench['top']}"]
    listed += [f"-I{pathlib.Path(path).resolve()}" for path in design.get("inc", []) + bench.get("inc", [])]
    listed += [f"-v {pathlib.Path(path).resolve()}" for path in cells]
    listed += [str(pathlib.Path(path).resolve()) for path in sources]
    (work / "files.f").write_text("\n".join(listed) + "\n")
    command = shlex.split(args.build) + [str(work / "files.f")]
    print("bench: " + " ".join(command))
    start = time.monotonic()
    result = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "build.log").write_text(result.stdout)
    binary = work / "obj" / f"V{bench['top']}"
    if result.returncode != 0 or not binary.is_file():
        fail(f"build exit {result.returncode}, see {work / 'build.log'}")
    print(f"bench: built in {time.monotonic() - start:.1f} s")

    # RUNS
    # Runs start from the project root, where the bench finds its cases, with the first
    # clock's period last.
    period = design["clocks"][0]["period_ns"]
    runs = [(run_name(plusargs), plusargs) for plusargs in bench["plusargs"]]
    (work / "runs").mkdir(exist_ok=True)
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: run(binary, item[1], period, work / "runs" / f"{item[0]}.log",
                                                 args.time_limit), runs))
    wall = time.monotonic() - start

    failed = []
    total = 0.0
    for (name, _), (output, code, seconds) in zip(runs, results):
        total += seconds
        problem = judge(output, code)
        cycles = re.search(r"checked, (\d+) cycles", output)
        row = f"{name:32s} {seconds:6.1f} s {cycles.group(1) if cycles else '-':>7s} cycles  "
        print(row + ("PASS" if problem is None else f"FAIL ({problem})"))
        shown = [line for line in output.splitlines() if line.startswith("FIGURE")]
        shown += [line for line in output.splitlines() if line.startswith("ERROR")][:5]
        for line in shown:
            print("    " + line)
        if problem is not None:
            failed.append(name)
    print(f"bench: {len(runs) - len(failed)} of {len(runs)} runs passed, {total:.1f} s of runs, "
          f"{wall:.1f} s on {args.jobs} jobs")
    if failed:
        fail("failed runs: " + " ".join(failed))
    print("bench: PASS")


if __name__ == "__main__":
    main()
