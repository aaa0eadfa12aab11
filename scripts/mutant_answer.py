#!/usr/bin/env python3
import argparse
import os
import pathlib
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCES = ("rtl", "models", "tests")


def fail(name, message):
    print(f"{name}: FAIL: {message}")
    sys.exit(1)


def copy_project(name, target, patch=None):
    """A copy of the sources in build/, with the survivor's patch applied to it."""
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for source in SOURCES:
        shutil.copytree(ROOT / source, target / source)
    if patch is None:
        return
    if not patch.is_file():
        fail(name, f"no patch {patch}")
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)], cwd=target,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (target / "patch.log").write_text(result.stdout)
    if result.returncode != 0:
        fail(name, f"{patch.name} does not apply, see {target / 'patch.log'}")


def simulate(name, copy, args):
    """Runs the bench in one copy; returns its exit code and output."""
    listed = [str(copy / path) for path in args.files.split()]
    listed += [str(pathlib.Path(path).resolve()) for path in args.cell_models.split()]
    listed.append(str(copy / args.bench_file))
    missing = [path for path in listed if not pathlib.Path(path).is_file()]
    if missing:
        fail(name, "missing input: " + " ".join(missing))
    (copy / "files.f").write_text("\n".join(listed) + "\n")
    command = shlex.split(args.simulate) + [args.bench, str(copy / "files.f")]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.time_limit)
    except subprocess.TimeoutExpired:
        fail(name, f"{args.bench} ran past {args.time_limit} s in {copy}")
    (copy / "bench.log").write_text(result.stdout)
    return result.returncode, result.stdout.splitlines()


def answer_test(args):
    work = pathlib.Path(args.work)
    clean = work / "clean"
    mutant = work / "mutant"
    copy_project(args.name, clean)
    copy_project(args.name, mutant, pathlib.Path(args.patch))

    status, lines = simulate(args.name, clean, args)
    if status != 0 or "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        fail(args.name, f"{args.bench} does not pass on the design, see {clean / 'bench.log'}")

    # Only a failing check counts, not a bench that does not build.
    status, lines = simulate(args.name, mutant, args)
    if "BENCH PASS" in lines and "BENCH FAIL" not in lines:
        fail(args.name, f"{args.bench} passes on the patched copy, so it does not catch the mutant")
    if "BENCH FAIL" not in lines:
        fail(args.name, f"{args.bench} did not run to its verdict on the patched copy, see {mutant / 'bench.log'}")
    errors = [line for line in lines if line.startswith("ERROR")]
    print(f"{args.name}: caught by {args.bench}: {errors[0] if errors else 'BENCH FAIL'}")


def answer_proof(args):
    work = pathlib.Path(args.work)
    clean = work / "clean"
    mutant = work / "mutant"
    copy_project(args.name, clean)
    copy_project(args.name, mutant, pathlib.Path(args.patch))

    environment = dict(os.environ, TOP=args.top, GOLDEN_DIR=str(clean), CANDIDATE_DIR=str(mutant),
                       FILES=args.files, BOXES=args.boxes, RESET=args.reset, RESET_CYCLES=str(args.reset_cycles),
                       CELL_LIBS=args.cell_libs, THREADS=str(args.threads), BUDGET=str(args.budget),
                       WORK_DIR=str(work / "proof"))
    command = shlex.split(args.prove)
    try:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.budget + 900)
    except subprocess.TimeoutExpired:
        fail(args.name, f"the proof ran past {args.budget + 900} s")
    (work / "proof.log").write_text(result.stdout)
    print("\n".join(f"  {line}" for line in result.stdout.splitlines()[-3:]))
    if result.returncode != 0:
        fail(args.name, f"no proof (exit {result.returncode}), see {work / 'proof.log'}")
    print(f"{args.name}: proved equal to the design at the outputs of {args.top}")


def main():
    parser = argparse.ArgumentParser(description="answer one survivor of the mutant checks")
    parser.add_argument("kind", choices=("test", "proof"))
    parser.add_argument("name")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--files", required=True, help="design files, relative to the project root")
    parser.add_argument("--bench", help="unit bench top")
    parser.add_argument("--bench-file", help="unit bench source, relative to the project root")
    parser.add_argument("--cell-models", default="", help="the kit's cell models")
    parser.add_argument("--simulate", help="simulator command; the bench top and a file list are appended")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds a bench may run")
    parser.add_argument("--top", help="proof module")
    parser.add_argument("--boxes", default="", help="modules left as boxes in both copies")
    parser.add_argument("--reset", help="the proof module's reset input, active low")
    parser.add_argument("--reset-cycles", type=int, default=3)
    parser.add_argument("--cell-libs", default="")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900, help="seconds the proof may search")
    parser.add_argument("--prove", help="proof command")
    args = parser.parse_args()

    if args.kind == "test":
        if not (args.bench and args.bench_file and args.simulate):
            fail(args.name, "a test needs --bench, --bench-file and --simulate")
        answer_test(args)
    else:
        if not (args.top and args.reset and args.prove and args.cell_libs):
            fail(args.name, "a proof needs --top, --reset, --cell-libs and --prove")
        answer_proof(args)


if __name__ == "__main__":
    main()
