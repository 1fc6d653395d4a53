#!/usr/bin/env python3
"""Area of the hold repair's cells over the standard-cell area of a DEF."""

# Plain Python on DEF and LEF, independent of the layout tool

import argparse
import fnmatch
import re
from collections import Counter
from pathlib import Path

from layout_files import CheckError, cell_area, cell_kind, default_lefs, read_def, read_lefs, result, run

NAME = "hold_buffer_area"
# ASAP7 buffers and hold (delay) buffers
BUFFER_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", help="LEF files; default: the kit's and the level's")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--pattern", action="append",
                        help="instance name pattern of the hold repair's cells (glob); default hold*")
    parser.add_argument("--limit-pct", type=float, default=10.0)
    parser.add_argument("--buffer-limit-pct", type=float,
                        help="bar on buffers and delay cells of every kind, share of the standard-cell area (at most)")
    parser.add_argument("--allow-none", action="store_true",
                        help="pass with no matching instance, for a layout whose hold repair inserted nothing")
    args = parser.parse_args()
    patterns = args.pattern or ["hold*"]

    design = read_def(args.def_file)
    masters, _ = read_lefs(args.lef or default_lefs(design["design"], args.build))

    standard_area = buffer_area = hold_area = 0.0
    hold_masters = Counter()
    for name, component in design["components"].items():
        master = component["master"]
        if cell_kind(master, masters) != "standard":
            continue
        area = cell_area(master, masters)
        standard_area += area
        if BUFFER_MASTER.match(master):
            buffer_area += area
        # Escapes in DEF names are dropped before matching
        if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in patterns):
            hold_area += area
            hold_masters[master] += 1
    if standard_area == 0:
        raise CheckError(f"{args.def_file} holds no standard cells")

    hold_pct = 100.0 * hold_area / standard_area
    buffer_pct = 100.0 * buffer_area / standard_area
    details = [f"{design['design']} from {args.def_file}, hold cells matched by {' '.join(patterns)}",
               f"hold cells {sum(hold_masters.values())}, {hold_area:.1f} um2 of {standard_area:.1f} um2 "
               f"standard-cell area ({hold_pct:.2f}%)",
               f"all buffers and delay cells {buffer_area:.1f} um2 ({buffer_pct:.2f}%)"]
    others = [master for master in hold_masters if not BUFFER_MASTER.match(master)]
    if others:
        details.append("matched cells that are not buffers, counted too: " + ", ".join(sorted(others)))
    for master, count in hold_masters.most_common(8):
        details.append(f"{master} {count}")

    figure = (f"{design['design']} hold {hold_pct:.2f}% ({hold_area:.1f} um2, limit under {args.limit_pct:g}%), "
              f"all buffers {buffer_pct:.2f}%")
    if args.buffer_limit_pct is not None:
        figure += f" (limit {args.buffer_limit_pct:g}%)"
    if not hold_masters and not args.allow_none:
        return result(NAME, False, figure + f": no instance matches {' '.join(patterns)}, so hold repair has not "
                      "run on this layout or the pattern is wrong", details)
    buffers_met = args.buffer_limit_pct is None or buffer_pct <= args.buffer_limit_pct
    return result(NAME, hold_pct < args.limit_pct and buffers_met, figure, details)


if __name__ == "__main__":
    run(NAME, main)
