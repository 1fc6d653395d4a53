#!/usr/bin/env python3
"""Insertion delay and skew of the core clock per instance and macro group, flat on sign-off's extraction."""

# Arrivals are nominal (no derate) and propagated, from the engine's clock pin, at SS and at FF.

import argparse
import re
import textwrap
from pathlib import Path

import sources
from clock_sessions import (CLOCK, CORNERS, MACROS, PARTITIONS, ROOT, STORE_MACRO, TOP, VIEW_CLOCKS, CheckError,
                            Layouts, describe, flat_session, list_table, result, run, spread, view_session, write_csv)

NAME = "clock_table"
CAP_PS = 595.0
SKEW_PS = 100.0
COEFFICIENT_MACRO = "fakeram_256x64"
DELAY_MACRO = "fakeregfile_64x64"


def pair_of(name):
    match = re.search(r"gen_pair\[(\d+)\]", name.replace("\\", ""))
    if not match:
        raise CheckError(f"store macro {name} is in no pair")
    return int(match.group(1))


def groups(flat):
    """Sink pins of each group, in table order."""
    found = {}
    instances = sorted(flat.instances)
    for instance in instances:
        found[instance] = [pin for pin in flat.sinks if flat.owner(pin) == instance]
    found["top registers"] = [pin for pin, (master, _) in flat.sinks.items()
                              if flat.owner(pin) == "top" and master not in MACROS]
    for instance in instances:
        found[f"port registers of {instance}"] = flat.port_registers.get(instance, [])

    pairs = {}
    for pin, (master, _) in flat.sinks.items():
        if master == STORE_MACRO:
            pairs.setdefault(pair_of(pin), {"macros": [], "registers": set()})["macros"].append(pin)
    for macro, drivers in flat.store_drivers.items():
        pairs.setdefault(pair_of(macro), {"macros": [], "registers": set()})["registers"].update(drivers)
    for pair in sorted(pairs):
        found[f"store pair {pair} macros"] = pairs[pair]["macros"]
        found[f"store pair {pair} registers"] = sorted(pairs[pair]["registers"])

    found["coefficient macros"] = [pin for pin, (master, _) in flat.sinks.items() if master == COEFFICIENT_MACRO]
    found["delay-line macros (read and write clocks)"] = [pin for pin, (master, _) in flat.sinks.items()
                                                          if master == DELAY_MACRO]
    found["every sink"] = list(flat.sinks)
    return found


def view_rows(corner, flat, view):
    """The Liberty writer's measure of each clock's least and largest insertion, and the same pins in the table.

    The table counts late arrivals behind the constraints' port driver, the writer early arrivals for the least
    figure and late ones for the largest, both at a sharp edge. Only clk has a table."""
    rows = []
    table = {pin: flat.arrival(pin) for pin in flat.sinks}
    for clock in VIEW_CLOCKS:
        for figure, (value, pin) in (("least", view.least(clock)), ("largest", view.largest(clock))):
            late = view.sinks[clock][pin][1]
            if clock != CLOCK:
                rows.append([CORNERS[corner], clock, figure, f"{value:.2f}", pin, f"{late:.2f}", "-", "-", "-"])
                continue
            if pin not in table:
                raise CheckError(f"{pin}, the writer's {figure} {clock} sink at {corner}, is no sink of the table")
            pick = min if figure == "least" else max
            extreme = pick(table, key=lambda name: (table[name], name))
            rows.append([CORNERS[corner], clock, figure, f"{value:.2f}", pin, f"{late:.2f}", f"{table[pin]:.2f}",
                         f"{table[extreme]:.2f}", extreme])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path, required=True, help="folder for the tables")
    parser.add_argument("--work", type=Path, required=True, help="folder for the sessions")
    parser.add_argument("--layouts", default="unnamed layouts", help="run names of the layouts, for the caption")
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints")
    sources.add_arguments(parser)
    args = parser.parse_args()

    layouts = Layouts(sources.Sources.from_arguments(parser, args, PARTITIONS + (TOP,)))
    flats = {corner: flat_session(layouts, corner, args.work, args.constraints) for corner in CORNERS}
    views = {corner: view_session(layouts, corner, args.work, args.constraints) for corner in CORNERS}

    figures = {}
    for corner, flat in flats.items():
        for name, pins in groups(flat).items():
            for pin in pins:
                if pin not in flat.sinks:
                    raise CheckError(f"{name}: {pin} is no sink of the clock at {corner}")
            figures[(name, corner)] = [flat.arrival(pin) for pin in pins]
    names = list(groups(flats["slow"]))
    if names != list(groups(flats["fast"])):
        raise CheckError("the two corners give different groups")

    # Expected groups: sixteen store pins in eight pairs, five coefficient macros, four delay lines
    counts = {"coefficient macros": 5, "delay-line macros (read and write clocks)": 8}
    counts.update({f"store pair {pair} macros": 2 for pair in range(8)})
    problems = [f"{name} has {len(figures.get((name, 'slow'), []))} sinks, not {count}"
                for name, count in counts.items() if len(figures.get((name, "slow"), [])) != count]
    problems += [f"{name} has no sinks" for name in names if not figures[(name, "slow")]]

    rows, csv_rows, missed = [], [], []
    for name in names:
        row = [name, len(figures[(name, "slow")])]
        verdict = "met"
        for corner in CORNERS:
            values = figures[(name, corner)]
            if not values:
                row += ["-"] * 4
                continue
            low, mean, high = spread(values)
            skew = high - low
            row += [f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}", f"{skew:.1f}"]
            within = high <= CAP_PS and skew <= SKEW_PS
            if not within:
                verdict = "missed"
                missed.append(f"{name} at {corner}: max {high:.1f} ps, skew {skew:.1f} ps")
            csv_rows.append([CORNERS[corner], name, len(values), f"{low:.1f}", f"{mean:.1f}", f"{high:.1f}",
                             f"{skew:.1f}", f"{CAP_PS:g}", f"{SKEW_PS:g}", "met" if within else "missed"])
        rows.append(row + [verdict])

    stamp = (f"Generated by ``make clock-table`` from {args.layouts}, with sign-off's extraction, at commit "
             f"{describe()}.")
    header = ["Group", "Sinks", "SS min", "SS mean", "SS max", "SS skew", "FF min", "FF mean", "FF max", "FF skew",
              "Result"]
    lines = textwrap.wrap(stamp, 116) + [""] + list_table(header, rows, [30, 7, 7, 7, 7, 7, 7, 7, 7, 7, 8])
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "clock_table.rst").write_text("\n".join(lines))
    write_csv(args.out / "clock_table.csv", ["corner", "group", "sinks", "min_ps", "mean_ps", "max_ps", "skew_ps",
                                             "insertion_limit_ps", "skew_limit_ps", "result"], csv_rows)

    view_lines = [row for corner in CORNERS for row in view_rows(corner, flats[corner], views[corner])]
    write_csv(args.out / "clock_views.csv", ["corner", "clock", "figure", "view_ps", "view_pin", "view_pin_late_ps",
                                             "table_at_pin_ps", "table_ps", "table_pin"], view_lines)

    every = {corner: spread(figures[("every sink", corner)]) for corner in CORNERS}
    figure = ", ".join(f"{CORNERS[corner]} {low:.1f} to {high:.1f} ps (skew {high - low:.1f})"
                       for corner, (low, _, high) in every.items())
    figure += f" against {CAP_PS:g} and {SKEW_PS:g} ps; {len(missed)} groups over; table {args.out / 'clock_table.rst'}"
    if problems:
        figure += "; " + "; ".join(problems[:3])
    details = [f"{row[0]:<44} {' '.join(f'{cell:>7}' for cell in row[1:])}" for row in rows]
    for row in view_lines:
        there = f", table {row[6]} ps there" if row[6] != "-" else ""
        details.append(f"writer's measure {' '.join(row[:4])} ps at {row[4]}{there}")
    details += [f"over: {item}" for item in missed] + [f"cannot be judged: {item}" for item in problems]
    return result(NAME, not missed and not problems, figure, details)


if __name__ == "__main__":
    run(NAME, main)
