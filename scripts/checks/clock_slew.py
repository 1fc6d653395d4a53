#!/usr/bin/env python3
"""Slew at every clock-tree pin against the constraints' clock-path max transition, at each corner and mode."""

# Timed in OpenSTA, independent of the layout tool. Only set_max_transition with -clock_path, or on clocks without
# -data_path, is a clock-path limit. The tightest one of a file is held against every clock pin of its level (buffers,
# gates, muxes, register and macro clock pins), and the top is timed flat with its partitions. Where no file sets
# one, the check is not applicable: it says so and exits 0.

import argparse
import re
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"), help="folder of LEVEL.MODE.sdc")
    parser.add_argument("--corner", action="append", help="default: slow and fast")
    args = parser.parse_args()

    files = sorted(args.constraints.glob("*.sdc"))
    if not files:
        raise CheckError(f"no SDC in {args.constraints}")
    limited = {}
    for sdc in files:
        limits = clock_path_limits(sdc)
        if limits:
            limited[sdc] = min(limits)
    if not limited:
        return result(NAME, True, f"not applicable: none of the {len(files)} SDC files in {args.constraints} sets a "
                      "clock-path max transition (set_max_transition -clock_path or on clocks)")

    netlists, spefs, missing = design_inputs(args)
    corners = args.corner or ["slow", "fast"]
    details, over, problems, worst = [], [], [], None
    for sdc, (limit, command) in limited.items():
        level, _, mode = sdc.name[:-len(".sdc")].partition(".")
        if level not in netlists:
            raise CheckError(f"{sdc} limits clock slew, but no netlist of {level} is given")
        session_args = argparse.Namespace(**vars(args))
        session_args.top = level
        level_netlists = netlists if level == args.top else {level: netlists[level]}
        level_spefs = {name: path for name, path in spefs.items() if name in level_netlists}
        level_missing = [name for name in missing if name in level_netlists]
        for corner in corners:
            records = run_session("clock_slew.tcl", base_settings(session_args, corner, level_netlists, level_spefs, sdc),
                                  args.out, f"slew_{level}_{mode}_{corner}")
            problems += [f"{level} {mode} {corner}: {problem}"
                         for problem in session_errors(records) + parasitics_problems(records, level_missing)]
            slews = [(number(record[3], f"slew at {record[1]}"), record[1], record[2])
                     for record in records if record[0] == "slew"]
            if not slews:
                problems.append(f"{level} {mode} {corner}: no clock pins found")
                continue
            highest = max(slews)
            failing = [slew for slew in slews if slew[0] > limit]
            over += [f"{level} {mode} {corner} {pin} ({master}) {slew:.1f} ps" for slew, pin, master in failing]
            details.append(f"{level} {mode} {corner}: {len(slews)} clock pins, highest {highest[0]:.1f} ps at "
                           f"{highest[1]}, {len(failing)} over {limit:g} ps ({command})")
            if worst is None or highest[0] - limit > worst[0] - worst[1]:
                worst = (highest[0], limit, f"{level} {mode} {corner}")
    details += [f"over: {item}" for item in over[:20]] + [f"cannot be judged: {item}" for item in problems]
    figure = f"highest {worst[0]:.1f} ps against {worst[1]:g} ps ({worst[2]}), {len(over)} pins over" if worst else \
        "no slews read"
    if problems:
        figure += "; " + "; ".join(problems[:2])
    return result(NAME, not over and not problems and worst is not None, figure, details)


if __name__ == "__main__":
    run(NAME, main)
