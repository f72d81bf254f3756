#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_bench.py    Builds a design's testbench and runs its runs
# ---------------------------------------------------------------------------

import argparse
import json
import os
import shlex
import subprocess
import sys
import time


def build_verilator(args, files):
    obj = os.path.join(args.build, "obj")
    os.makedirs(obj, exist_ok=True)
    list_path = os.path.join(args.build, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    # Split C++ functions and unique unknowns, as the sign-off build has them
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(args.threads), "--output-split-cfuncs", "1000",
               "--top-module", args.bench_top, "-Mdir", obj, "-o", args.bench_top,
               "-f", list_path, "-v", args.kit_cells]
    log = os.path.join(args.build, "build.log")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    print(f"build: {' '.join(command[:3])} ... {time.time() - start:.1f} s, log {log}")
    if result.returncode != 0:
        print(f"build failed, see {log}")
        sys.exit(1)
    return [os.path.join(obj, args.bench_top)]


def poppy_command(args, files):
    list_path = os.path.join(args.build, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return ["poppy", "sim", "-f", list_path, "-v", args.kit_cells, "--top", args.bench_top,
            "--seed", str(args.seed)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--simulator", choices=["verilator", "poppy"], default="verilator")
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kit-cells", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--bench-top")
    parser.add_argument("--bench-file", action="append", default=[])
    parser.add_argument("--plusargs", action="append", default=[])
    parser.add_argument("--extra-plusargs", default="", help="added to every run, such as another seed")
    parser.add_argument("--run", action="append", default=[], help="index of a design run, from 0")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if not args.bench_top:
        args.bench_top = bench["top"]
    bench_files = args.bench_file or bench["files"]
    runs = args.plusargs or bench["plusargs"]
    if args.run:
        runs = [runs[int(index)] for index in args.run]
    if args.extra_plusargs:
        runs = [f"{plusargs} {args.extra_plusargs}".strip() for plusargs in runs]
    period = design["clocks"][0]["period_ns"]
    os.makedirs(args.build, exist_ok=True)
    files = list(design["files"]) + args.macro_model + list(bench_files)

    if args.simulator == "verilator":
        base = build_verilator(args, files)
    else:
        base = poppy_command(args, files)

    failed = 0
    total = 0.0
    for plusargs in runs:
        name = ",".join(word.lstrip("+") for word in shlex.split(plusargs)) or args.bench_top
        log = os.path.join(args.build, name.replace("/", "_") + ".log")
        command = base + shlex.split(plusargs) + [f"+period_ns={period}"]
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        total += seconds
        with open(log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
        printed = [line for line in lines if not line.startswith("- ") and line.strip()]
        passed = (result.returncode == 0 and printed and printed[-1] == "BENCH PASS"
                  and not any("BENCH FAIL" in line for line in lines))
        if not passed:
            failed += 1
        print(f"{'PASS' if passed else 'FAIL'}  {seconds:7.2f} s  {name}")
        for line in lines:
            if line.startswith("FIGURE"):
                print(f"      {line}")
        if not passed:
            shown = [line for line in printed
                     if "%" not in line and "BENCH FAIL" not in line and not line.startswith("Aborting")]
            for line in shown[-2:]:
                print(f"      {line[:240]}")
    print(f"{len(runs) - failed} passed, {failed} failed, {total:.1f} s of runs")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
