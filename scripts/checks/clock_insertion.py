#!/usr/bin/env python3
"""Core clock insertion and skew through both levels, and the partition clock budget, timed flat."""

# Timed in OpenSTA on every level's netlist and parasitics, independent of the layout tool. Arrivals are nominal
# (no derate) and propagated, counted from the engine's clock pin; the tables go to the output folder as
# reStructuredText.

import argparse
import re
from collections import Counter
from pathlib import Path

from flat_sta import (MACROS, STORE_MACRO, add_design_arguments, base_settings, design_inputs, number,
                      parasitics_problems, run_session, session_errors)
from layout_files import CheckError, result, run

NAME = "clock_insertion"
CAP_PS = 595.0
SKEW_PS = 100.0
# A clock net that reaches more sinks than this is taken as a clock without a tree
LEAF_FANOUT = 100
# The plan's clock budget (ps): from the engine pin unless the segment counts from the partition's clock port
WINDOWS = (
    ("engine pin to each partition clock port", "partition_ports", 250.0, 280.0),
    ("partition clock port to every sink inside", "partition_sinks", 200.0, 250.0),
    ("partition clock port to its port registers", "port_registers", 215.0, 235.0),
    ("engine pin to every top flop", "top_flops", 450.0, 530.0),
    ("engine pin to the store clock pins", "store_pins", 450.0, 475.0),
    ("engine pin to the pair-channel registers", "pair_channel", 495.0, 530.0),
    ("flat, every sink", "all_sinks", 450.0, 530.0),
)
MACRO_GROUPS = {"fakeram_256x128": "store", "fakeregfile_64x64": "delay_ram", "fakeram_256x64": "coef banks"}
NON_FUNCTIONAL_PORTS = ["clk", "scan_en", "test_mode", "scan_in", "scan_out"]


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)),
             rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines + [rule, ""]


def spread(values):
    return (min(values), max(values), max(values) - min(values)) if values else None


def analyse(records, missing_levels, leaf_fanout):
    problems = session_errors(records) + parasitics_problems(records, missing_levels)
    instances = [record[1] for record in records if record[0] == "instance"]
    engine_pin = [record for record in records if record[0] == "port"]
    if len(engine_pin) != 1:
        raise CheckError("no single arrival at the engine's clock pin")
    engine = number(engine_pin[0][2], f"arrival at {engine_pin[0][1]}")

    # Sinks by instance and macro group
    sinks = {}
    nets = Counter()
    for record in records:
        if record[0] == "sink":
            pin, master, arrival, net = record[1:5]
            sinks[pin] = (master, number(arrival, f"arrival at {pin}") - engine)
            nets[net] += 1
    if not sinks:
        raise CheckError("no clock sinks found")

    def owner(pin):
        first = pin.split("/", 1)[0]
        return first if first in instances and "/" in pin else "top"

    groups = {name: [] for name in instances + ["top"]}
    for pin, (master, arrival) in sinks.items():
        groups[owner(pin)].append(arrival)
        if master in MACRO_GROUPS:
            group = MACRO_GROUPS[master]
            if master == STORE_MACRO:
                pair = re.search(r"gen_pair\[(\d+)\]", pin)
                groups.setdefault(f"store pair {pair.group(1) if pair else '?'}", []).append(arrival)
            groups.setdefault(group, []).append(arrival)
    groups["all sinks"] = [arrival for _, arrival in sinks.values()]

    # Budget segments
    ports = {record[1]: number(record[2], f"arrival at {record[1]}") - engine
             for record in records if record[0] == "partition_port"}
    port_registers = {}
    for record in records:
        if record[0] == "port_register":
            if record[2] not in sinks:
                raise CheckError(f"port register {record[2]} is no sink of the clock")
            port_registers.setdefault(record[1], []).append(sinks[record[2]][1] - ports[record[1]])
    pair_channel = []
    for record in records:
        if record[0] == "pair_channel" and record[1] in sinks and owner(record[1]) == "top":
            pair_channel.append(sinks[record[1]][1])
    segments = {
        "partition_ports": list(ports.values()),
        "partition_sinks": [arrival - ports[owner(pin)] for pin, (_, arrival) in sinks.items() if owner(pin) in ports],
        "port_registers": [value for values in port_registers.values() for value in values],
        "top_flops": [arrival for pin, (master, arrival) in sinks.items() if owner(pin) == "top" and master not in MACROS],
        "store_pins": [arrival for master, arrival in sinks.values() if master == STORE_MACRO],
        "pair_channel": pair_channel,
        "all_sinks": groups["all sinks"],
    }
    for instance in instances:
        if instance not in ports:
            problems.append(f"no clock port arrival for {instance}")
        if not port_registers.get(instance):
            problems.append(f"no port registers found in {instance}")

    # Lock-up latches, apart from the budget: the opening edge, and how far it follows the launching flop's rise
    latches = []
    for record in records:
        if record[0] != "latch":
            continue
        pin, master, opening, arrival, rise, net, launch = record[1:8]
        if opening not in ("rise", "fall"):
            problems.append(f"lock-up latch {pin}: no opening edge in the view of {master}")
            continue
        edge = engine if opening == "rise" else number(engine_pin[0][3], f"falling arrival at {engine_pin[0][1]}")
        opens = number(arrival, f"opening arrival at {pin}") - edge
        starts = launch.split()
        if len(starts) != 1 or starts[0] not in sinks:
            problems.append(f"lock-up latch {pin}: no single launching flop among the clock's sinks")
            continue
        latches.append((pin, starts[0], sinks[starts[0]][1], opens, number(rise, f"arrival at {pin}") - engine,
                        opening))

    # Clock tree
    net, fanout = nets.most_common(1)[0]
    if fanout > leaf_fanout:
        problems.insert(0, f"no clock tree: net {net} drives {fanout} sinks (more than {leaf_fanout})")

    # Instances first, then the macro groups
    order = instances + ["top"] + sorted(name for name in groups if name.startswith("store pair")) + \
        ["store", "delay_ram", "coef banks", "all sinks"]
    groups = {name: groups[name] for name in order if name in groups}
    return groups, segments, port_registers, latches, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_design_arguments(parser)
    parser.add_argument("--sdc", type=Path, required=True, help="the top's functional constraints")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--leaf-fanout", type=int, default=LEAF_FANOUT)
    args = parser.parse_args()

    netlists, spefs, missing = design_inputs(args)
    settings = base_settings(args, args.corner, netlists, spefs, args.sdc)
    settings.update(clock=args.clock, macros=list(MACROS), store_master=STORE_MACRO, partition_clock_pin="clk",
                    non_functional_ports=NON_FUNCTIONAL_PORTS)
    records = run_session("clock_insertion.tcl", settings, args.out, f"insertion_{args.corner}")
    groups, segments, port_registers, latches, problems = analyse(records, missing, args.leaf_fanout)

    # Insertion and budget tables
    rows = []
    for name, values in groups.items():
        if values:
            low, high, skew = spread(values)
            rows.append([name, len(values), f"{low:.1f}", f"{high:.1f}", f"{skew:.1f}"])
    if latches:
        low, high, skew = spread([latch[3] for latch in latches])
        rows.append(["lock-up latches, opening edge", len(latches), f"{low:.1f}", f"{high:.1f}", f"{skew:.1f}"])
    budget_rows = []
    missed = []
    for label, key, low_limit, high_limit in WINDOWS:
        values = segments[key]
        if not values:
            missed.append(f"{label}: no sink")
            budget_rows.append([label, f"{low_limit:g} to {high_limit:g}", len(values), "-", "-", "no sink"])
            continue
        low, high, _ = spread(values)
        met = low >= low_limit and high <= high_limit
        if not met:
            missed.append(f"{label} {low:.1f} to {high:.1f} ps (window {low_limit:g} to {high_limit:g})")
        budget_rows.append([label, f"{low_limit:g} to {high_limit:g}", len(values), f"{low:.1f}", f"{high:.1f}",
                            "met" if met else "missed"])
    for instance, values in sorted(port_registers.items()):
        low, high, _ = spread(values)
        budget_rows.append([f"port registers of {instance}", "215 to 235", len(values), f"{low:.1f}", f"{high:.1f}",
                            "met" if low >= 215.0 and high <= 235.0 else "missed"])

    low, high, skew = spread(groups["all sinks"])
    parasitics = "no parasitics" if any(problem.startswith("no parasitics") for problem in problems) else "extracted"
    caption = f"Nominal propagated arrivals (ps) at the {args.corner} corner from the engine's clock pin, {parasitics}."
    if latches:
        caption += " A latch's opening edge counts from the engine pin's arrival of the same edge."
    lines = [caption, ""] + table("Insertion per group", ["Group", "Sinks", "Min", "Max", "Skew"], rows)
    lines += table("Clock budget", ["Segment", "Window", "Sinks", "Min", "Max", "Result"], budget_rows)
    if latches:
        latch_rows = [[pin, launch, f"{flop:.1f}", edge, f"{opens:.1f}", f"{rise:.1f}", f"{opens - flop:.1f}"]
                      for pin, launch, flop, opens, rise, edge in sorted(latches)]
        lines += table("Lock-up latches against their launching flops",
                       ["Latch clock pin", "Launching flop clock pin", "Flop", "Opens on", "Opening", "Rise",
                        "Opening after flop"], latch_rows)
    report = args.out / f"insertion_{args.corner}.rst"
    report.write_text("\n".join(lines))

    details = lines[:]
    details += [f"not met: {item}" for item in missed] + [f"cannot be judged: {problem}" for problem in problems]
    passed = high <= CAP_PS and skew <= SKEW_PS and not missed and not problems
    figure = (f"insertion max {high:.1f} ps (cap {CAP_PS:g}), skew {skew:.1f} ps (limit {SKEW_PS:g}), "
              f"{len(WINDOWS) - len(missed)} of {len(WINDOWS)} budget windows met, table {report}")
    if latches:
        gaps = [opens - flop for _, _, flop, opens, _, _ in latches]
        openings = [opens for _, _, _, opens, _, _ in latches]
        noun = "lock-up latches" if len(latches) != 1 else "lock-up latch"
        figure += (f"; {len(latches)} {noun} apart, opening {min(openings):.1f} to {max(openings):.1f} ps, "
                   f"{min(gaps):.1f} to {max(gaps):.1f} ps after their launching flops")
    if problems:
        figure += "; " + "; ".join(problems[:3])
    return result(NAME, passed, figure, details)


if __name__ == "__main__":
    run(NAME, main)
