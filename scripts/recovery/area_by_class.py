#!/usr/bin/env python3
"""Cell count and area of the top by class, from its DEF and the LEFs."""

import argparse
from collections import Counter

from top_layout import CLASSES, Top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="layout folder with final.def")
    args = parser.parse_args()
    top = Top(args.layout)

    count, area = Counter(), Counter()
    for instance, group in top.classes.items():
        if group == "clock tree":
            group = "clock tree: " + top.clock_part(instance)
        count[group] += 1
        area[group] += top.area(instance)

    # Standard cells alone, as the hold-buffer check and sign-off's cell_area_um2 count them
    standard = sum(value for group, value in area.items()
                   if group not in ("store macros", "partitions", "taps and fill"))
    buffers = sum(top.area(instance) for instance, group in top.classes.items()
                  if group in ("repeaters", "hold buffers", "clock tree") and top.master(instance).startswith(("BUF", "HB")))
    print(f"layout\t{top.design['path']}")
    print("class\tcount\tarea_um2\tshare_of_standard_pct")
    order = [group for group in sorted(count) if group.startswith("clock tree")] + \
        [group for group in CLASSES if group != "clock tree"]
    for group in order:
        share = 100 * area[group] / standard if group not in ("store macros", "partitions", "taps and fill") else None
        print(f"{group}\t{count[group]}\t{area[group]:.2f}\t{'' if share is None else f'{share:.2f}'}")
    print(f"standard cells\t{sum(count[group] for group in order if group not in ('store macros', 'partitions', 'taps and fill'))}"
          f"\t{standard:.2f}\t100.00")
    print(f"buffers of every kind (BUF, HB)\t\t{buffers:.2f}\t{100 * buffers / standard:.2f}")


if __name__ == "__main__":
    main()
