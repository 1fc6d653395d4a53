#!/usr/bin/env python3
"""Share of SLVT standard cells (ASAP7 masters ending in _SL) in a DEF."""

# Plain Python on DEF and LEF, independent of the layout tool

import argparse
from pathlib import Path

from layout_files import CheckError, cell_area, cell_kind, default_lefs, read_def, read_lefs, result, run

NAME = "slvt_share"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--lef", type=Path, action="append", help="LEF files; default: the kit's and the level's")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--limit-pct", type=float, default=32.0)
    args = parser.parse_args()

    design = read_def(args.def_file)
    masters, _ = read_lefs(args.lef or default_lefs(design["design"], args.build))

    # Standard cells only: fill, decap, taps and macros are left out
    cells = slvt = 0
    area = slvt_area = 0.0
    for component in design["components"].values():
        master = component["master"]
        if cell_kind(master, masters) != "standard":
            continue
        cells += 1
        area += cell_area(master, masters)
        if master.endswith("_SL"):
            slvt += 1
            slvt_area += cell_area(master, masters)
    if cells == 0:
        raise CheckError(f"{args.def_file} holds no standard cells")

    share = 100.0 * slvt / cells
    details = [f"{design['design']} from {args.def_file}",
               f"SLVT cells {slvt} of {cells} standard cells ({share:.2f}%), "
               f"area {slvt_area:.1f} of {area:.1f} um2 ({100.0 * slvt_area / area:.2f}%)"]
    return result(NAME, share <= args.limit_pct,
                  f"{design['design']} {share:.2f}% ({slvt}/{cells} cells, limit {args.limit_pct:g}%)", details)


if __name__ == "__main__":
    run(NAME, main)
