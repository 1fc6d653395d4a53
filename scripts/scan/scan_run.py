#!/usr/bin/env python3
"""Scan flush of each level's routed netlist and the reset check of its RTL and routed netlists, with their
faulty-input runs."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GENERATOR = os.path.join(ROOT, "tests", "scan", "scan_chains.py")
RTL_KIT_CELLS = ["AO22x1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R"]
SIMULATE = os.path.join(ROOT, "tools", "scan_sim.sh")
BUILD = os.path.join(ROOT, "build")
PARTITIONS = ("fft_lane", "paganin_filter")
LEVELS = PARTITIONS + ("uakari_pre",)

CHAIN_CLOCKS = {
    "fft_lane": {"scan_out[0]": "clk"},
    "paganin_filter": {"scan_out[0]": "clk"},
    "uakari_pre": {"scan_out[%d]" % index: ("pclk" if index == 2 else "clk") for index in range(8)},
}



def macro_models(level):
    with open(os.path.join(ROOT, "designs", level + ".json")) as handle:
        description = json.load(handle)
    return [os.path.join(ROOT, path) for macro in description["macros"] for path in macro.get("model", [])]


def run(command, log=None):
    print("$ " + " ".join(command), flush=True)
    if log is None:
        return subprocess.call(command, cwd=ROOT)
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        sys.stdout.write(handle.read())
    return status


def generator(*words):
    return [sys.executable, GENERATOR] + list(words)


def routed_netlists(level, given):
    """The netlists that a level's simulation reads, the level's own and at the top each partition's: the routed
    netlist that is handed off (build/LEVEL/final.v), or the one that --netlist LEVEL=FILE names."""
    levels = (PARTITIONS if level == "uakari_pre" else ()) + (level,)
    chosen = dict(item.split("=", 1) for item in given)
    unknown = sorted(set(chosen) - set(levels))
    if unknown:
        print("FAIL: --netlist names %s, which the simulation of %s does not read" % (", ".join(unknown), level))
        return None
    netlists = {}
    for name in levels:
        path = os.path.abspath(chosen.get(name, os.path.join(BUILD, name, "final.v")))
        if not os.path.isfile(path):
            print("FAIL: no netlist of %s at %s" % (name, path))
            return None
        print("%s netlist: %s" % (name, path))
        netlists[name] = path
    return netlists


def judge(log, status):
    """PASS when the simulator exited 0 and the last line of the bench is BENCH PASS; FAIL when the bench ran to
    its end and printed BENCH FAIL; anything else is an error, which never counts as either."""
    if not os.path.exists(log):
        return "error", "no log"
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else "(empty log)"
    if status != 0:
        return "error", "exit %d; last line: %s" % (status, last)
    if last == "BENCH FAIL":
        return "fail", "BENCH FAIL"
    if last == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines):
        return "pass", "BENCH PASS"
    return "error", "last line: " + last


def simulate(mode, out, top, files, plusargs):
    os.makedirs(out, exist_ok=True)
    listing = os.path.join(out, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    for stale in ("run.log", "run.err"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    status = run(["bash", SIMULATE, mode, out, top, listing] + plusargs)
    state, reason = judge(os.path.join(out, "run.log"), status)
    if os.path.exists(os.path.join(out, "run.log")):
        with open(os.path.join(out, "run.log"), errors="replace") as handle:
            for line in handle:
                if line.startswith("chain ") or "shifts at" in line or "unknown" in line:
                    print("  " + line.rstrip())
    messages = os.path.join(out, "run.err")
    if state != "pass" and os.path.exists(messages):
        with open(messages, errors="replace") as handle:
            for line in handle.readlines()[-10:]:
                print("  " + line.rstrip())
    print("%s %s: %s" % (top, mode, reason), flush=True)
    return state


def verdict(name, states, expect_fail):
    """Exit status of a check; with expect_fail, 0 only when every run reached its end and failed."""
    if expect_fail:
        wanted = all(state == "fail" for state in states)
        print("%s: %s" % (name, "FAIL, as expected of this input" if wanted else "did not fail as expected"))
        return 0 if wanted else 1
    passed = all(state == "pass" for state in states)
    print("%s: %s" % (name, "PASS" if passed else "FAIL"))
    return 0 if passed else 1


def trace(level, netlist, out, blocks, report=None):
    os.makedirs(out, exist_ok=True)
    chains = os.path.join(out, "chains.json")
    if os.path.exists(chains):
        os.remove(chains)
    words = ["trace", netlist, "--top", level, "--out", chains]
    report = report or os.path.join(BUILD, level, "reports", "scan.chains")
    if os.path.exists(report):
        words += ["--report", report]
    for scan_out, clock in CHAIN_CLOCKS[level].items():
        words += ["--clock", "%s=%s" % (scan_out, clock)]
    for block, path in blocks.items():
        words += ["--block", "%s=%s" % (block, path)]
    status = run(generator(*words), os.path.join(out, "trace.log"))
    return status, chains


def flush(args):
    out = os.path.abspath(args.out or os.path.join(BUILD, "scan", args.level, "flush"))
    os.makedirs(out, exist_ok=True)

    netlists = routed_netlists(args.level, args.netlist)
    if netlists is None:
        return 1

    # Chains traced from the netlists, partitions first
    blocks = {}
    traced_ok = True
    for level, netlist in netlists.items():
        folder = os.path.join(out, level)
        reports = dict(item.split("=", 1) for item in args.report)
        report = os.path.abspath(reports[level]) if level in reports else None
        if report and not os.path.exists(report):
            print("FAIL: no chain record %s" % report)
            return 1
        status, chains = trace(level, netlist, folder, blocks if level == args.level else {}, report)
        if status != 0:
            traced_ok = False
            if level != args.level or not args.keep_going:
                print("FAIL: the chains of %s have problems" % level)
                if level == args.level and args.expect_fail and os.path.exists(chains):
                    return verdict("scan flush %s" % args.level, ["fail"], True)
                return 1
        blocks[level] = chains
    chains = blocks[args.level]
    plusargs = subprocess.check_output(generator("plusargs", chains), cwd=ROOT, text=True).split()

    # Cell models and runs
    states = [] if traced_ok else ["fail"]
    for mode in args.mode:
        if mode == "four-state":
            cells = os.path.join(out, "kit_cells.v")
            if run(generator("kit-cells", *netlists.values(), "--out", cells)) != 0:
                return 1
        else:
            cells = os.path.join(out, "liberty_cells.sv")
            if run(generator("liberty-cells", *netlists.values(), "--out", cells)) != 0:
                return 1
        sources = macro_models(args.level) + list(netlists.values())
        sources += [os.path.join(ROOT, "tests", "scan", "scan_flush_check.sv"),
                    os.path.join(ROOT, "tests", "scan", "%s_scan_tb.sv" % args.level)]
        # The kit's models set a time scale of their own, so they come last
        files = sources + [cells]
        states.append(simulate(mode, os.path.join(out, mode), "%s_scan_tb" % args.level, files, plusargs))
    return verdict("scan flush %s" % args.level, states, args.expect_fail)


def xcheck(args):
    out = os.path.abspath(args.out or os.path.join(BUILD, "scan", args.level, "xcheck"))
    os.makedirs(out, exist_ok=True)
    if args.routed:
        return xcheck_routed(args, out)
    if args.netlist:
        print("FAIL: --netlist needs --routed")
        return 1
    sources = subprocess.check_output(generator("rtl-files", args.level), cwd=ROOT, text=True).split()
    replaced = dict(item.split("=", 1) for item in args.replace)
    for original in replaced:
        if original not in sources:
            print("FAIL: %s is not among the RTL of %s" % (original, args.level))
            return 1
    files = [os.path.abspath(replaced.get(path, os.path.join(ROOT, path))) for path in sources]
    files.append(os.path.join(ROOT, "tests", "scan", "%s_xcheck_tb.sv" % args.level))
    cells = os.path.join(out, "kit_cells.v")
    rtl_cells = [word for cell in RTL_KIT_CELLS for word in ("--cell", cell)]
    if run(generator("kit-cells", *rtl_cells, "--out", cells)) != 0:
        return 1
    state = simulate("four-state", out, "%s_xcheck_tb" % args.level, files + [cells], args.plusarg)
    return verdict("reset X check %s" % args.level, [state], args.expect_fail)


def xcheck_routed(args, out):
    if args.replace:
        print("FAIL: --replace changes the RTL, which the routed run does not read")
        return 1
    netlists = routed_netlists(args.level, args.netlist)
    if netlists is None:
        return 1
    cells = os.path.join(out, "kit_cells.v")
    if run(generator("kit-cells", *netlists.values(), "--out", cells)) != 0:
        return 1
    files = macro_models(args.level) + list(netlists.values())
    files += [os.path.join(ROOT, "tests", "scan", "%s_xcheck_tb.sv" % args.level), cells]
    state = simulate("four-state", out, "%s_xcheck_tb" % args.level, files, args.plusarg)
    return verdict("reset X check %s routed" % args.level, [state], args.expect_fail)


def edit(args):
    """A copy of a file with one text replaced; fails when the text is not there exactly once."""
    with open(os.path.join(ROOT, args.source)) as handle:
        text = handle.read()
    if text.count(args.find) != 1:
        print("FAIL: %r appears %d times in %s" % (args.find, text.count(args.find), args.source))
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text.replace(args.find, args.replace))
    print("%s: %r replaced by %r in %s" % (args.source, args.find, args.replace, args.out))
    return 0


def corrupt(args):
    """A copy of the level's routed netlist with a scan connection changed, found from its chains, or with the
    core reset input tied inactive."""
    netlists = routed_netlists(args.level, [])
    if netlists is None:
        return 1
    if args.mode == "reset-tie":
        return run(generator("tie", netlists[args.level], "--port", "rst_n", "--value", "1'b1",
                             "--out", os.path.abspath(args.out)))
    out = os.path.abspath(os.path.dirname(args.out))
    folder = os.path.join(out, "trace_" + args.level)
    blocks = {}
    if args.level == "uakari_pre":
        for block in PARTITIONS:
            status, blocks[block] = trace(block, netlists[block], os.path.join(folder, block), {})
            if status != 0:
                return 1
    status, chains = trace(args.level, netlists[args.level], os.path.join(folder, args.level), blocks)
    if status != 0:
        return 1
    return run(generator("corrupt", chains, "--mode", args.mode, "--out", os.path.abspath(args.out)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("flush", help="scan shift flush of a level's routed netlist")
    command.add_argument("level", choices=LEVELS)
    command.add_argument("--mode", action="append", choices=("four-state", "verilator"))
    command.add_argument("--netlist", action="append", default=[],
                         help="LEVEL=NETLIST in place of build/LEVEL/final.v")
    command.add_argument("--report", action="append", default=[],
                         help="LEVEL=FILE: the layout's chain record in place of build/LEVEL/reports/scan.chains")
    command.add_argument("--keep-going", action="store_true", help="simulate although the level's chains have problems")
    command.add_argument("--expect-fail", action="store_true", help="a faulty input: pass only if every run fails")
    command.add_argument("--out")
    command.set_defaults(run=flush)

    command = commands.add_parser("xcheck", help="control outputs known after reset, in the RTL or routed netlists")
    command.add_argument("level", choices=LEVELS)
    command.add_argument("--routed", action="store_true",
                         help="simulate the routed netlists (the level's and, at the top, the partitions') with the "
                              "kit's cell models")
    command.add_argument("--netlist", action="append", default=[],
                         help="LEVEL=NETLIST in place of build/LEVEL/final.v, with --routed")
    command.add_argument("--replace", action="append", default=[], help="RTL=COPY: simulate a copy of one file")
    command.add_argument("--plusarg", action="append", default=[])
    command.add_argument("--expect-fail", action="store_true", help="a faulty input: pass only if the run fails")
    command.add_argument("--out")
    command.set_defaults(run=xcheck)

    command = commands.add_parser("edit", help="a copy of a file with one text replaced")
    command.add_argument("source")
    command.add_argument("--find", required=True)
    command.add_argument("--replace", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=edit)

    command = commands.add_parser("corrupt", help="a routed netlist copy with a scan or reset connection changed")
    command.add_argument("level", choices=LEVELS)
    command.add_argument("--mode", choices=("se-d", "cross", "lockup-clock", "reset-tie"), required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=corrupt)

    args = parser.parse_args()
    if args.command == "flush" and not args.mode:
        args.mode = ["four-state", "verilator"]
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
