#!/usr/bin/env python3
"""Setup and hold of the flat design across both levels, with the hold of the paths between levels."""

# Timed in OpenSTA on every level's netlist and parasitics, independent of the layout tool. Any negative slack
# fails, and so does a run without parasitics for every level or without a clock tree.

import argparse
from concurrent.futures import ThreadPoolExecutor

from clock_insertion import LEAF_FANOUT, table
from flat_sta import (MACROS, add_design_arguments, base_settings, design_inputs, number, pairs,
                      parasitics_problems, run_session, session_errors)
from layout_files import CheckError, result, run

NAME = "flat_timing"


def picoseconds(text, what):
    return number(text, what) * 1e12


def analyse(mode, corner, records, missing, main_mode, leaf_fanout):
    problems = [f"{mode} {corner}: {problem}" for problem in session_errors(records) + parasitics_problems(records, missing)]
    figures = {"groups": {}}
    for record in records:
        if record[0] in ("setup", "hold"):
            figures[record[0]] = (picoseconds(record[1], f"{record[0]} WNS"), picoseconds(record[2], f"{record[0]} TNS"))
        elif record[0] == "leaf_net" and int(record[2]) > leaf_fanout:
            problems.append(f"{mode} {corner}: no clock tree: net {record[1]} drives {record[2]} register clock pins")
        elif record[0] == "hold_group":
            if record[2] == "none":
                figures["groups"][record[1]] = None
                if mode == main_mode:
                    problems.append(f"{mode} {corner}: no timed path in {record[1]}")
            else:
                figures["groups"][record[1]] = (picoseconds(record[2], f"hold of {record[1]}"), record[3])
    if "setup" not in figures or "hold" not in figures:
        raise CheckError(f"{mode} {corner}: no setup or hold figures")
    if not figures["groups"]:
        problems.append(f"{mode} {corner}: no partition instances, so no paths between levels")
    return figures, problems


def worst(groups, prefix):
    values = [value[0] for name, value in groups.items() if name.startswith(prefix) and value]
    return min(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--mode", action="append", metavar="MODE=SDC", required=True,
                        help="the top's constraints of each mode; the first is the functional mode")
    parser.add_argument("--corner", action="append", help="default: slow and fast")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--leaf-fanout", type=int, default=LEAF_FANOUT)
    args = parser.parse_args()

    netlists, spefs, missing = design_inputs(args)
    modes = pairs(args.mode, "--mode")
    main_mode = args.mode[0].partition("=")[0]
    corners = args.corner or ["slow", "fast"]
    for sdc in modes.values():
        if not sdc.is_file():
            raise CheckError(f"no constraints {sdc}")

    def session(mode, corner):
        settings = base_settings(args, corner, netlists, spefs, modes[mode])
        settings.update(typical_only=list(MACROS), lane_level="fft_lane", filter_level="paganin_filter",
                        filter_lane_inputs="lane_*")
        return run_session("flat_timing.tcl", settings, args.out, f"timing_{mode}_{corner}")

    runs = [(mode, corner) for mode in modes for corner in corners]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        records = dict(zip(runs, pool.map(lambda item: session(*item), runs)))

    # Figures and tables
    rows, group_rows, problems, negative = [], [], [], []
    for mode, corner in runs:
        figures, found = analyse(mode, corner, records[(mode, corner)], missing, main_mode, args.leaf_fanout)
        problems += found
        groups = figures["groups"]
        rows.append([mode, corner, show(figures["setup"][0]), show(figures["setup"][1]), show(figures["hold"][0]),
                     show(figures["hold"][1]), show(worst(groups, "lane_to_filter")), show(worst(groups, "same_tap"))])
        for kind in ("setup", "hold"):
            if figures[kind][0] < 0:
                negative.append(f"{mode} {corner} {kind} WNS {figures[kind][0]:.1f} ps")
        for name, value in groups.items():
            group_rows.append([mode, corner, name, show(value[0]) if value else "no path", value[1] if value else ""])
            if value and value[0] < 0:
                negative.append(f"{mode} {corner} {name} hold {value[0]:.1f} ps")
    parasitics = "no parasitics" if any("no parasitics" in problem for problem in problems) else "extracted parasitics"
    lines = [f"Flat timing of every level (ps), propagated clocks, {parasitics}.", ""]
    lines += table("Slack", ["Mode", "Corner", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Lane to filter hold",
                             "Same-tap hold"], rows)
    lines += table("Hold between levels", ["Mode", "Corner", "Paths", "Slack", "Endpoint"], group_rows)
    report = args.out / "flat_timing.rst"
    report.write_text("\n".join(lines))

    worst_setup = min(number(row[2], "setup WNS") for row in rows)
    worst_hold = min(number(row[4], "hold WNS") for row in rows)
    details = lines + [f"negative: {item}" for item in negative] + [f"cannot be judged: {item}" for item in problems]
    figure = (f"setup WNS {worst_setup:.1f} ps, hold WNS {worst_hold:.1f} ps over {len(runs)} runs, "
              f"{len(negative)} negative figures, table {report}")
    if problems:
        figure += "; " + "; ".join(sorted(set(problem.split(": ", 1)[1] for problem in problems))[:3])
    return result(NAME, not negative and not problems, figure, details)


if __name__ == "__main__":
    run(NAME, main)
