#!/usr/bin/env python3
"""Utilization of a partition against its target, or the channels between partitions at the top."""

# Plain Python on DEF and LEF, independent of the layout tool. Utilization is the area of standard cells, taps and
# macros over the core (the rows' bounding box), without fill and decap.

import argparse
from pathlib import Path

from layout_files import (PARTITIONS, CheckError, cell_area, cell_kind, core_box, default_lefs, placed_box,
                          read_def, read_lefs, result, run)

NAME = "utilization"
TARGET_PCT = {"fft_lane": 55.0, "paganin_filter": 52.0}
TOLERANCE_POINTS = 1.0
CHANNEL_LIMIT_UM = 12.0
PARTITION_COUNT = {"fft_lane": 4, "paganin_filter": 1}


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(boxes):
    """Width of every channel between two partitions that face each other with nothing between them."""
    found = []
    names = sorted(boxes)
    for axis in (0, 1):
        other = 1 - axis
        for first in names:
            for second in names:
                a, b = boxes[first], boxes[second]
                if first == second or a[axis] > b[axis] or overlap(a[other], a[other + 2], b[other], b[other + 2]) <= 0:
                    continue
                if a[axis] == b[axis] and first > second:
                    continue
                between = [name for name in names if name not in (first, second)
                           and boxes[name][axis] >= a[axis + 2] and boxes[name][axis + 2] <= b[axis]
                           and overlap(boxes[name][other], boxes[name][other + 2],
                                       max(a[other], b[other]), min(a[other + 2], b[other + 2])) > 0]
                if not between:
                    found.append((first, second, "x" if axis == 0 else "y", b[axis] - a[axis + 2]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", help="LEF files; default: the kit's and the level's")
    parser.add_argument("--build", type=Path, default=Path("build"))
    args = parser.parse_args()

    design = read_def(args.def_file)
    level = design["design"]
    masters, sites = read_lefs(args.lef or default_lefs(level, args.build))

    # Areas by kind
    areas = {"standard": 0.0, "tap": 0.0, "block": 0.0, "fill": 0.0}
    boxes = {}
    for name, component in design["components"].items():
        kind = cell_kind(component["master"], masters)
        areas[kind] += cell_area(component["master"], masters)
        if component["master"] in PARTITIONS:
            if component["status"] == "UNPLACED":
                raise CheckError(f"partition {name} is not placed")
            boxes[name] = placed_box(component, masters)
    x_low, y_low, x_high, y_high = core_box(design, sites)
    core_area = (x_high - x_low) * (y_high - y_low)
    used = areas["standard"] + areas["tap"] + areas["block"]
    utilization = 100.0 * used / core_area
    details = [f"{level} from {args.def_file}",
               f"standard cells {areas['standard']:.1f} um2, taps {areas['tap']:.1f} um2, macros {areas['block']:.1f} um2, "
               f"fill left out {areas['fill']:.1f} um2",
               f"core {x_high - x_low:.3f} x {y_high - y_low:.3f} um = {core_area:.1f} um2, utilization {utilization:.2f}%"]

    # Partition levels: utilization against the target
    if level in TARGET_PCT:
        target = TARGET_PCT[level]
        passed = abs(utilization - target) <= TOLERANCE_POINTS
        return result(NAME, passed, f"{level} {utilization:.2f}% (target {target:g}% +-{TOLERANCE_POINTS:g} points)",
                      details)

    # Top: channels between the partitions
    if level != "uakari_pre":
        raise CheckError(f"no utilization target for level {level}")
    expected = sum(PARTITION_COUNT.values())
    if len(boxes) != expected:
        raise CheckError(f"{len(boxes)} partitions placed in {args.def_file}, expected {expected}")
    found = channels(boxes)
    if not found:
        raise CheckError("no two partitions face each other")
    failures = 0
    for first, second, axis, width in sorted(found, key=lambda item: boxes[item[0]][0]):
        passed = 0.0 <= width <= CHANNEL_LIMIT_UM
        failures += not passed
        details.append(f"channel {first} | {second} ({axis}) {width:.3f} um{'' if passed else ' FAIL'}")
    widest = max(width for *_, width in found)
    narrowest = min(width for *_, width in found)
    return result(NAME, failures == 0,
                  f"{level} channels {narrowest:.3f} to {widest:.3f} um over {len(found)} channels "
                  f"(limit {CHANNEL_LIMIT_UM:g} um), utilization {utilization:.2f}% (no target)", details)


if __name__ == "__main__":
    run(NAME, main)
