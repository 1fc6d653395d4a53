#!/usr/bin/env python3
"""Slew at every clock-tree pin against the constraints' clock-path max transition, at each corner and mode."""

# Timed in OpenSTA, independent of the layout tool. Only set_max_transition with -clock_path, or on clocks without
# -data_path, is a clock-path limit. Every constraints file of a judged level must set one, and the tightest one of
# a file is held against every clock pin of its level (buffers, gates, muxes, register and macro clock pins). The top
# is timed flat with its partitions.

import argparse
import re
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_sta import add_design_arguments, base_settings, design_inputs, number, parasitics_problems, run_session
from flat_sta import session_errors
from layout_files import CheckError, result, run

NAME = "clock_slew"
FLAGS = {"-clock_path", "-data_path", "-rise", "-fall"}


def commands(text):
    """Commands of a Tcl file, comments taken out and continued lines joined."""
    joined = re.sub(r"\\\n", " ", text)
    found = []
    for line in joined.splitlines():
        for command in line.split(";"):
            command = command.strip()
            if command and not command.startswith("#"):
                found.append(command)
    return found


def clock_path_limits(sdc):
    limits = []
    for command in commands(sdc.read_text()):
        words = command.split()
        if words[0] != "set_max_transition":
            continue
        on_clocks = "get_clocks" in command or "all_clocks" in command
        if "-clock_path" not in words and not (on_clocks and "-data_path" not in words):
            continue
        values = [word for word in words[1:] if word not in FLAGS and not word.startswith("[")
                  and not word.endswith("]")]
        if not values or not re.fullmatch(r"[\d.]+", values[0]):
            raise CheckError(f"{sdc}: cannot read the limit of '{command}'")
        limits.append((float(values[0]), command))
    return limits


def judge(args, netlists, spefs, missing, level, mode, sdc, limit, corner):
    """One session: the clock pins of a level in one mode at one corner."""
    session_args = argparse.Namespace(**vars(args))
    session_args.top = level
    level_netlists = netlists if level == args.top else {level: netlists[level]}
    level_spefs = {name: path for name, path in spefs.items() if name in level_netlists}
    level_missing = [name for name in missing if name in level_netlists]
    records = run_session("clock_slew.tcl", base_settings(session_args, corner, level_netlists, level_spefs, sdc),
                          args.out, f"slew_{level}_{mode}_{corner}")
    where = f"{level} {mode} {corner}"
    problems = [f"{where}: {problem}"
                for problem in session_errors(records) + parasitics_problems(records, level_missing)]
    slews = [(number(record[3], f"slew at {record[1]}"), record[1], record[2])
             for record in records if record[0] == "slew"]
    if not slews:
        return where, limit, None, [], problems + [f"{where}: no clock pins found"]
    failing = [slew for slew in slews if slew[0] > limit]
    return where, limit, (max(slews), len(slews)), failing, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"), help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--level", action="append", help="levels to judge; default: every level given a netlist")
    parser.add_argument("--corner", action="append", help="default: slow, typical and fast")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    netlists, spefs, missing = design_inputs(args)
    levels = args.level or list(netlists)
    corners = args.corner or ["slow", "typical", "fast"]
    problems, sessions = [], []
    for level in levels:
        if level not in netlists:
            raise CheckError(f"no netlist of {level} is given")
        files = sorted(args.constraints.glob(f"{level}.*.sdc"))
        if not files:
            problems.append(f"{level}: no constraints in {args.constraints}")
        for sdc in files:
            limits = clock_path_limits(sdc)
            if not limits:
                problems.append(f"{sdc.name} sets no clock-path max transition "
                                "(set_max_transition -clock_path or on clocks)")
                continue
            limit = min(limits)[0]
            mode = sdc.name[len(level) + 1:-len(".sdc")]
            sessions += [(level, mode, sdc, limit, corner) for corner in corners]

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outcomes = list(pool.map(lambda session: judge(args, netlists, spefs, missing, *session), sessions))

    details, over, worst = [], [], None
    for where, limit, highest, failing, session_problems in outcomes:
        problems += session_problems
        if highest is None:
            continue
        (slew, pin, master), count = highest
        over += [f"{where} {pin} ({cell}) {value:.1f} ps" for value, pin, cell in failing]
        details.append(f"{where}: {count} clock pins, highest {slew:.1f} ps at {pin} ({master}), "
                       f"{len(failing)} over {limit:g} ps")
        if worst is None or slew - limit > worst[0] - worst[1]:
            worst = (slew, limit, where)
    details += [f"over: {item}" for item in over[:20]] + [f"cannot be judged: {item}" for item in problems]
    figure = f"highest {worst[0]:.1f} ps against {worst[1]:g} ps ({worst[2]}), {len(over)} pins over" if worst else \
        "no slews read"
    if problems:
        figure += "; " + "; ".join(problems[:2])
    return result(NAME, not over and not problems and worst is not None, figure, details)


if __name__ == "__main__":
    run(NAME, main)
