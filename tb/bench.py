#!/usr/bin/env python3
"""Testbench runs from the design descriptions: file lists, Verilator builds and runs, and log verdicts."""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The clock gate is a kit cell; sign-off brings the kit's model, our own simulations bring this one.
CELL_MODELS = ["models/AO22x1_ASAP7_75t_R.sv", "models/ICGx1_ASAP7_75t_R.sv"]

# Our own simulations of the top also compile the register timing probe, which reads the register file through the
# hierarchy. The sign-off bench may not reach inside the design, so the runs that need the probe are listed here, or
# under "probe_runs" in the design description, which sign-off does not read.
PROBE_DEFINES = {"uakari_pre": ["+define+UAKARI_PRE_PROBE"]}
PROBE_RUNS = {"uakari_pre": ["+test=status_collision", "+test=clamp_collision"]}


def design(level, path=None):
    """designs/LEVEL.json, or the description of a patched copy given by its path"""
    with open(path or os.path.join(ROOT, "designs", level + ".json")) as handle:
        return json.load(handle)


def bench_folder(description):
    """tb, or the tb folder of a patched copy, which holds its own cell models and probe"""
    return os.path.dirname(description["bench"]["files"][-1])


def probe_options(level, description):
    if level not in PROBE_DEFINES:
        return []
    return ["+incdir+" + bench_folder(description)] + PROBE_DEFINES[level]


def files(level, description):
    cells = [os.path.join(bench_folder(description), path) for path in CELL_MODELS]
    models = [path for macro in description["macros"] for path in macro.get("model", [])]
    return cells + models + description["files"] + probe_options(level, description) + description["bench"]["files"]


def probe_runs(level, description):
    return PROBE_RUNS.get(level, []) + description.get("probe_runs", [])


def runs(level, description):
    return description["bench"]["plusargs"] + probe_runs(level, description)


def period(description):
    return description["clocks"][0]["period_ns"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_path):
    """A run passes when its last line is BENCH PASS and no line reports a failure."""
    # Verilator closes a run with lines of its own that begin with "- "
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("- ")]
    failed = [line for line in lines if "BENCH FAIL" in line or line.startswith("ERROR") or "%Error" in line
              or "Assertion failed" in line]
    if not lines or lines[-1] != "BENCH PASS":
        last = lines[-1] if lines else "(empty log)"
        return False, "last line: " + last
    if failed:
        return False, failed[0]
    return True, "BENCH PASS"


def verilator(level, description, out, only, random_start, threads, reuse):
    top = description["bench"]["top"]
    timescale = description["bench"].get("timescale", "1ns/1ps")
    build = os.path.join(out, "verilator_random" if random_start else "verilator")
    os.makedirs(build, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", timescale, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MODDUP", "-Wno-ZERODLY", "--top-module", top, "-Mdir", build, "-o", "sim",
               "-j", str(threads)]
    # The top's model is compiled in small pieces at -O1, as sign-off's bench is: in two large files at -Os it took
    # 464 s on two threads.
    command += ["--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    if random_start:
        command += ["--x-initial", "unique", "--x-assign", "unique"]
    command += files(level, description)
    unknown = sorted(set(only) - {run_name(entry) for entry in runs(level, description)})
    if unknown:
        print(f"{level}: no run named {' '.join(unknown)}")
        return 1
    start = time.time()
    if not (reuse and os.path.exists(os.path.join(build, "sim"))):
        with open(os.path.join(build, "build.log"), "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        print(f"{level}: built in {time.time() - start:.0f} s")
        if result.returncode != 0:
            print(f"{level}: build failed, see {build}/build.log")
            return 1
    failures = 0
    total = 0.0
    for entry in runs(level, description):
        name = run_name(entry)
        if only and name not in only:
            continue
        arguments = entry.split() + [f"+period_ns={period(description)}"]
        if random_start:
            arguments += ["+verilator+rand+reset+2", "+verilator+seed+" + str(random_start)]
        log_path = os.path.join(build, name + ".log")
        start = time.time()
        with open(log_path, "w") as log:
            subprocess.run([os.path.join(build, "sim")] + arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        total += seconds
        passed, reason = judge(log_path)
        failures += not passed
        print(f"{level} {name}: {'PASS' if passed else 'FAIL'} in {seconds:.1f} s ({reason})")
    print(f"{level}: {failures} failed, {total:.1f} s of runs")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("files", "runs", "top", "period"):
        command = commands.add_parser(name)
        command.add_argument("level")
        command.add_argument("--design", metavar="FILE", help="description in place of designs/LEVEL.json")
    judge_command = commands.add_parser("judge")
    judge_command.add_argument("log")
    run_command = commands.add_parser("verilator")
    run_command.add_argument("level")
    run_command.add_argument("--design", metavar="FILE", help="description in place of designs/LEVEL.json")
    run_command.add_argument("--out", required=True)
    run_command.add_argument("--only", nargs="*", default=[], help="run names, such as test=stalls")
    run_command.add_argument("--probe", action="store_true", help="only the runs that need the timing probe")
    run_command.add_argument("--random-start", type=int, default=0, metavar="SEED",
                             help="random initial state with this seed")
    run_command.add_argument("--threads", type=int, default=2)
    run_command.add_argument("--reuse", action="store_true", help="run the last build again")
    arguments = parser.parse_args()

    if arguments.command == "judge":
        passed, reason = judge(arguments.log)
        print(("PASS " if passed else "FAIL ") + reason)
        return 0 if passed else 1
    description = design(arguments.level, arguments.design)
    if arguments.command == "files":
        print("\n".join(files(arguments.level, description)))
    elif arguments.command == "runs":
        print("\n".join(runs(arguments.level, description)))
    elif arguments.command == "top":
        print(description["bench"]["top"])
    elif arguments.command == "period":
        print(period(description))
    else:
        only = arguments.only
        if arguments.probe:
            only = only + [run_name(entry) for entry in probe_runs(arguments.level, description)]
            if not only:
                print(f"{arguments.level}: no probe runs")
                return 1
        return verilator(arguments.level, description, os.path.abspath(arguments.out), only,
                         arguments.random_start, arguments.threads, arguments.reuse)
    return 0


if __name__ == "__main__":
    sys.exit(main())
