#!/usr/bin/env python3
"""Clock budget of each partition instance, and its port paths, in the partition's own timing and flat."""

# The budget is the insertion at the partition's port registers, nominal and propagated: from the partition's clock
# port (215 to 235 ps) and from the engine's clock pin (250 to 280 ps to the port, so 465 to 515 ps), at SS. The
# partition's own figures come from a session on its final netlist and sign-off's extraction, timed with its own
# constraints; the flat figures from the engine with every partition under each of its instances.
#
# Each port path's slack is the worst over one port bus. The difference between the flat and the block slack is
# split at the leaf pin just inside the partition: the outside share is how far the flat design's arrival (input)
# or required time (output) at that pin lies from the block's, both counted from the block's reference register
# for port delays; the rest lies inside the partition.

import argparse
import textwrap
from pathlib import Path

import sources
from clock_sessions import (CORNERS, PARTITIONS, ROOT, TOP, CheckError, Layouts, block_session, describe,
                            flat_session, list_table, result, run, write_csv)

NAME = "clock_budget"
PORT_WINDOW = (215.0, 235.0)
PIN_WINDOW = (250.0 + 215.0, 280.0 + 235.0)
AGREEMENT_PS = 5.0
GROUPS = {
    "fft_lane": {
        "lane input": ["rst_n", "inverse", "round_even", "in_valid", "in_first", "in_re", "in_im"],
        "advance": ["advance"],
        "lane output": ["out_valid", "out_first", "out_re", "out_im", "saturated"],
    },
    "paganin_filter": {
        "control": ["rst_n", "mode", "tile_exp"],
        "advance": ["advance"],
        "lane data": ["lane_valid", "lane_first", "lane_re", "lane_im"],
        "coefficient writes": ["coef_write", "coef_addr", "coef_wdata"],
        "filter output": ["out_valid", "out_re", "out_im", "log_error"],
    },
}


def window_text(values):
    return f"{min(values):.1f} to {max(values):.1f}"


def within(values, window):
    return window[0] <= min(values) and max(values) <= window[1]


def group_of(level, bus):
    for group, buses in GROUPS[level].items():
        if bus in buses:
            return group
    raise CheckError(f"port {bus} of {level} is in no port group")


def split(flat_path, block_path, flat_reference, block_reference):
    """Difference of slack (flat less block), and its share outside the partition."""
    difference = flat_path.slack - block_path.slack
    late = flat_path.check == "setup"
    flat_ref = flat_reference[0 if late else 1]
    block_ref = block_reference[0 if late else 1]
    if flat_path.direction == "input":
        flat_at = flat_path.arrival - flat_ref
        block_at = block_path.arrival - block_ref
        outside = block_at - flat_at if late else flat_at - block_at
    else:
        sign = 1 if late else -1
        flat_need = flat_path.arrival + sign * flat_path.slack - flat_ref
        block_need = block_path.arrival + sign * block_path.slack - block_ref
        outside = flat_need - block_need if late else block_need - flat_need
    return difference, outside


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
    blocks = {(level, corner): block_session(layouts, level, corner, args.work, args.constraints)
              for level in PARTITIONS for corner in CORNERS}
    flats = {corner: flat_session(layouts, corner, args.work, args.constraints) for corner in CORNERS}
    instances = sorted(flats["slow"].instances.items())
    if not instances:
        raise CheckError("no partition instance in the flat design")

    # Insertion at the port registers
    budget_rows, budget_csv, missed = [], [], []
    for instance, level in instances:
        row = [instance, len(flats["slow"].port_registers.get(instance, []))]
        verdict = []
        agreement = []
        for corner in CORNERS:
            block = blocks[(level, corner)]
            flat = flats[corner]
            block_port = block.port_register_arrivals(level)
            flat_port = flat.port_register_arrivals(instance)
            flat_pin = [flat.arrival(pin) for pin in flat.port_registers.get(instance, [])]
            if not block_port or not flat_port:
                raise CheckError(f"no port registers in {instance} or in {level} alone at {corner}")
            gap = max(abs(min(flat_port) - min(block_port)), abs(max(flat_port) - max(block_port)))
            agreement.append(gap)
            row += [window_text(block_port), window_text(flat_port), window_text(flat_pin)]
            budget_csv.append([CORNERS[corner], instance, level, len(flat_port), f"{min(block_port):.1f}",
                               f"{max(block_port):.1f}", f"{min(flat_port):.1f}", f"{max(flat_port):.1f}",
                               f"{min(flat_pin):.1f}", f"{max(flat_pin):.1f}", f"{gap:.1f}"])
            if corner == "slow":
                for label, values, window in (("block, from the clock port", block_port, PORT_WINDOW),
                                              ("flat, from the clock port", flat_port, PORT_WINDOW),
                                              ("flat, from the engine pin", flat_pin, PIN_WINDOW)):
                    if not within(values, window):
                        verdict.append(label)
                        missed.append(f"{instance} {label} {window_text(values)} ps (window {window[0]:g} to "
                                      f"{window[1]:g})")
        row.append(f"{max(agreement):.1f}")
        if max(agreement) > AGREEMENT_PS:
            verdict.append("block against flat")
            missed.append(f"{instance}: block and flat differ by {max(agreement):.1f} ps")
        row.append("met" if not verdict else "missed: " + ", ".join(verdict))
        budget_rows.append(row)

    # Port paths, worst of each group, with the share inside the partition on the flat worst path's port bit
    path_rows, path_csv, notes, problems = [], [], [], []
    for instance, level in instances:
        worst = {}
        for corner in CORNERS:
            block = blocks[(level, corner)]
            flat = flats[corner]
            reference = f"{instance}/{block.reference}"
            if reference not in flat.derated:
                raise CheckError(f"block reference register {reference} has no flat arrival at {corner}")
            block_worst, block_at_pin = {}, {}
            for path in block.port_paths:
                if path.found:
                    key = (path.bus, path.check)
                    if key not in block_worst or path.slack < block_worst[key].slack:
                        block_worst[key] = path
                    block_at_pin[(path.pin, path.check)] = path
            for path in flat.port_paths:
                if path.owner != instance:
                    continue
                other = block_worst.get((path.bus, path.check))
                if not path.found:
                    notes.append(f"{instance} {path.bus}: no path in the engine")
                    continue
                if other is None:
                    problems.append(f"{instance} {path.bus} {path.check} at {corner}: no path in {level} alone")
                    continue
                same = block_at_pin.get((path.pin.split("/", 1)[1], path.check))
                if same is None:
                    problems.append(f"{instance} {path.bus} {path.check} at {corner}: no path in {level} alone "
                                    f"through {path.pin}")
                    continue
                _, outside = split(path, same, flat.derated[reference], block.reference_arrivals)
                inside = path.slack - same.slack - outside
                group = group_of(level, path.bus)
                path_csv.append([CORNERS[corner], instance, group, path.bus, path.check, f"{other.slack:.1f}",
                                 f"{path.slack:.1f}", f"{path.slack - other.slack:.1f}", same.port,
                                 f"{same.slack:.1f}", f"{outside:.1f}", f"{inside:.1f}", f"{same.cell:.1f}",
                                 f"{path.cell:.1f}", path.pin, path.start, path.end])
                key = (group, path.check, corner)
                if key not in worst or path.slack < worst[key][0].slack:
                    worst[key] = (path, inside)
                if key + ("block",) not in worst or other.slack < worst[key + ("block",)].slack:
                    worst[key + ("block",)] = other
        for group in GROUPS[level]:
            row = [instance, group]
            for check, corner in (("setup", "slow"), ("hold", "slow"), ("hold", "fast")):
                if (group, check, corner) not in worst:
                    row += ["-", "no path", "-"]
                    continue
                path, inside = worst[(group, check, corner)]
                row += [f"{worst[(group, check, corner, 'block')].slack:.1f}", f"{path.slack:.1f}", f"{inside:+.1f}"]
            path_rows.append(row)

    # Tables
    stamp = (f"Generated by ``make clock-budget`` from {args.layouts}, with sign-off's extraction, at commit "
             f"{describe()}.")
    budget_header = ["Instance", "Port registers", "SS block, port", "SS flat, port", "SS flat, pin",
                     "FF block, port", "FF flat, port", "FF flat, pin", "Block against flat", "Result"]
    path_header = ["Instance", "Ports", "Setup SS block", "Setup SS flat", "Setup SS inside", "Hold SS block",
                   "Hold SS flat", "Hold SS inside", "Hold FF block", "Hold FF flat", "Hold FF inside"]
    lines = textwrap.wrap(stamp, 116) + [""] + list_table(budget_header, budget_rows)
    path_lines = textwrap.wrap(stamp, 116) + [""] + list_table(path_header, path_rows)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "clock_budget.rst").write_text("\n".join(lines))
    (args.out / "port_paths.rst").write_text("\n".join(path_lines))
    write_csv(args.out / "clock_budget.csv",
              ["corner", "instance", "level", "port_registers", "block_port_min_ps", "block_port_max_ps",
               "flat_port_min_ps", "flat_port_max_ps", "flat_pin_min_ps", "flat_pin_max_ps", "block_flat_gap_ps"],
              budget_csv)
    write_csv(args.out / "port_paths.csv",
              ["corner", "instance", "group", "bus", "check", "block_slack_ps", "flat_slack_ps", "difference_ps",
               "same_port", "same_port_block_slack_ps", "outside_ps", "inside_ps", "boundary_cell_block_ps",
               "boundary_cell_flat_ps", "flat_pin", "flat_start", "flat_end"], path_csv)

    inside = [float(row[11]) for row in path_csv]
    negative = [row for row in path_csv if float(row[6]) < 0]
    figure = (f"port registers {window_text([float(row[6]) for row in budget_csv if row[0] == 'SS'])} ps from the "
              f"clock port and {window_text([float(row[8]) for row in budget_csv if row[0] == 'SS'])} ps from the "
              f"engine pin at SS over {len(instances)} instances, {len(missed)} misses; port paths inside the "
              f"partition {min(inside):+.1f} to {max(inside):+.1f} ps flat against block, {len(negative)} negative "
              f"flat slacks; tables {args.out}")
    if problems:
        figure += "; " + "; ".join(problems[:3])
    details = ["  ".join(str(cell) for cell in row) for row in budget_rows + path_rows]
    details += [f"missed: {item}" for item in missed]
    details += [f"negative: {row[1]} {row[3]} {row[4]} {row[0]} {row[6]} ps" for row in negative]
    details += [f"note: {item}" for item in sorted(set(notes))]
    details += [f"cannot be judged: {item}" for item in problems]
    return result(NAME, not missed and not negative and not problems, figure, details)


if __name__ == "__main__":
    run(NAME, main)
