#!/usr/bin/env python3
"""Distance from each store write data register to the write data pins it drives."""

import argparse
import statistics
from collections import Counter

from top_layout import STORE_MACRO, Top

THRESHOLD_UM = 73.0


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(round(share * (len(ordered) - 1))))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="layout folder with final.def")
    parser.add_argument("--threshold-um", type=float, default=THRESHOLD_UM)
    parser.add_argument("--list", help="write every register's distance to this file")
    args = parser.parse_args()
    top = Top(args.layout)

    # Write data pins are reached from the register through buffers and inverters alone
    distances = {}
    pins_reached = 0
    sources = Counter()
    for instance, group in top.classes.items():
        if group != "registers":
            continue
        x, y = top.centre(instance)
        reach = []
        for net in top.output_nets(instance):
            sinks, _ = top.fanout_through_buffers(net, inverters=True)
            for sink, pin in sinks:
                if sink != "PIN" and top.master(sink) == STORE_MACRO and pin.startswith("wd_in"):
                    pin_x, pin_y = top.pin_location(sink, pin)
                    reach.append(abs(pin_x - x) + abs(pin_y - y))
        if reach:
            distances[instance] = max(reach)
            pins_reached += len(reach)
            sources[instance.split(".")[0] if "." in instance else instance] += 1

    # Every write data pin should have a register behind it
    write_pins = sum(1 for instance, group in top.classes.items() if group == "store macros"
                     for pin in top.pins[STORE_MACRO] if pin.startswith("wd_in"))
    values = list(distances.values())
    print(f"layout\t{top.design['path']}")
    print(f"write data registers\t{len(values)}\t(modules: {', '.join(f'{k} {v}' for k, v in sources.most_common())})")
    print(f"write data pins reached\t{pins_reached} of {write_pins}")
    if not values:
        raise SystemExit("no register reaches a write data pin through buffers")
    print("distance (Manhattan, register centre to pin, um)")
    print(f"median\t{statistics.median(values):.1f}")
    print(f"90th percentile\t{percentile(values, 0.9):.1f}")
    print(f"max\t{max(values):.1f}")
    print(f"over {args.threshold_um:g} um\t{sum(value > args.threshold_um for value in values)}")
    if args.list:
        with open(args.list, "w") as handle:
            for instance, value in sorted(distances.items(), key=lambda item: -item[1]):
                handle.write(f"{instance}\t{value:.1f}\n")


if __name__ == "__main__":
    main()
