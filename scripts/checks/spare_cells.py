#!/usr/bin/env python3
"""Spare cell groups of a DEF: every register within reach of a complete group."""

# Plain Python on DEF and LEF, independent of the layout tool. A group is the set of instances named
# spare_<region>_<n>_<cell>; its place is the mean of its cells' centres. Distance is Manhattan, from the centre of
# each register (flops and latches not named spare_*) to the nearest group.

import argparse
import re
from collections import Counter
from pathlib import Path

from layout_files import (CheckError, cell_area, cell_kind, default_lefs, placed_box, read_def, read_lefs, read_net_pins,
                          result, run)

NAME = "spare_cells"
REGISTER_MASTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
SPARE = re.compile(r"^(spare_.+_\d+)_(tie|[a-z0-9]+_\d+)$")


def centre(component, masters):
    x0, y0, x1, y1 = placed_box(component, masters)
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", help="LEF files; default: the kit's and the level's")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--limit-um", type=float, default=60.0)
    args = parser.parse_args()

    design = read_def(args.def_file)
    masters, _ = read_lefs(args.lef or default_lefs(design["design"], args.build))

    # Groups and registers
    groups = {}
    registers = {}
    standard_area = spare_area = 0.0
    for name, component in design["components"].items():
        plain = name.replace("\\", "")
        master = component["master"]
        if cell_kind(master, masters) == "standard":
            standard_area += cell_area(master, masters)
        if plain.startswith("spare_"):
            match = SPARE.match(plain)
            if not match:
                raise CheckError(f"spare cell {plain} is not named spare_<region>_<n>_<cell>")
            if component["status"] == "UNPLACED":
                raise CheckError(f"spare cell {plain} is not placed")
            groups.setdefault(match.group(1), {})[name] = component
            spare_area += cell_area(master, masters)
        elif REGISTER_MASTER.match(master):
            if component["status"] == "UNPLACED":
                raise CheckError(f"register {plain} is not placed")
            registers[plain] = centre(component, masters)
    if not registers:
        raise CheckError(f"{args.def_file} holds no registers")
    if standard_area == 0:
        raise CheckError(f"{args.def_file} holds no standard cells")

    # Spare cells in use: a pin on any net but the group's tie net. Their groups no longer count as complete, and a
    # spare flop in use is a register like any other.
    spare_names = {component_name: group for group, cells in groups.items() for component_name in cells}
    used = {}
    for net, pins in read_net_pins(args.def_file, spare_names).items():
        for component_name, pin in pins:
            group = spare_names.get(component_name)
            if group is not None and net.replace("\\", "") != f"{group}_low":
                used.setdefault(component_name, set()).add(pin)
    for component_name in used:
        component = design["components"][component_name]
        if REGISTER_MASTER.match(component["master"]):
            registers[component_name.replace("\\", "")] = centre(component, masters)
    used_groups = sorted({spare_names[component_name] for component_name in used})

    # Every group holds the mix of the most common one
    mixes = {group: Counter(component["master"] for component in cells.values()) for group, cells in groups.items()}
    mix = Counter(tuple(sorted(counts.items())) for counts in mixes.values()).most_common(1)
    mix = dict(mix[0][0]) if mix else {}
    incomplete = sorted(group for group, counts in mixes.items() if counts != mix)
    complete = {}
    for group, cells in groups.items():
        if group in incomplete or group in used_groups:
            continue
        points = [centre(component, masters) for component in cells.values()]
        complete[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Nearest group of every register
    distances = {}
    for register, (x, y) in registers.items():
        distances[register] = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in complete.items()) \
            if complete else (float("inf"), None)
    farthest = sorted(distances.items(), key=lambda item: -item[1][0])
    worst, (reach, nearest) = farthest[0]
    beyond = [register for register, (distance, _) in farthest if distance > args.limit_um]
    share = 100.0 * spare_area / standard_area

    details = [f"{design['design']} from {args.def_file}",
               f"{len(groups)} groups, {len(complete)} complete and unused, {len(used_groups)} in use, mix "
               + ", ".join(f"{count} {master}" for master, count in sorted(mix.items())),
               f"spare area {spare_area:.1f} um2 of {standard_area:.1f} um2 standard cells ({share:.2f}%)",
               f"{len(registers)} registers, farthest {worst} at {reach:.1f} um (Manhattan) from {nearest}"]
    details += [f"incomplete group {group}: " + ", ".join(f"{count} {master}" for master, count
                                                           in sorted(mixes[group].items())) for group in incomplete[:5]]
    details += [f"in use: {component_name.replace(chr(92), '')} "
                + ", ".join(sorted(pins)) for component_name, pins in sorted(used.items())]
    details += [f"beyond {args.limit_um:g} um: {register} {distances[register][0]:.1f} um" for register in beyond[:5]]

    figure = (f"{design['design']} {len(complete)} groups, {spare_area:.1f} um2 ({share:.2f}%), farthest register "
              f"{reach:.1f} um (limit {args.limit_um:g} um), {len(beyond)} beyond")
    if used_groups:
        figure += f", {len(used)} cells of {len(used_groups)} groups in use"
    if incomplete:
        figure += f", {len(incomplete)} incomplete groups"
    return result(NAME, bool(complete) and not beyond and not incomplete, figure, details)


if __name__ == "__main__":
    run(NAME, main)
