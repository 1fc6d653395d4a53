#!/usr/bin/env python3
"""Power of the top by level and by class, at sign-off's corner and activity."""

import argparse
import csv
import json
import subprocess
import tempfile
import tomllib
from collections import defaultdict
from pathlib import Path

from top_layout import STORE_MACRO, Top

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]


def fixed_macro_power(limits):
    """macro_mw entries of the top's [power] table: sign-off adds each to every instance of that macro."""
    with open(limits, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("macro_mw", {})


def partition_power(signoff):
    """Each partition's power_mw from its own sign-off run, which the top's power counts once a copy."""
    figures = {}
    for block in ("fft_lane", "paganin_filter"):
        report = Path(signoff).parent / f"signoff_{block}" / "report.json"
        figures[block] = json.loads(report.read_text())["figures"]["power_mw"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="layout folder with final.def, final.v, final.spef")
    parser.add_argument("signoff", help="the top's sign-off run: activity/activity.tcl, power/ports.sdc, power/macro*.lib")
    parser.add_argument("--limits", default=ROOT / "signoff" / "uakari_pre.limits.toml")
    parser.add_argument("--out", default="instance_power.tsv")
    args = parser.parse_args()
    layout, signoff, out = (str(Path(path).resolve()) for path in (args.layout, args.signoff, args.out))

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as prelude:
        prelude.write(f"set layout {{{layout}}}\nset signoff {{{signoff}}}\nset out {{{out}}}\n"
                      f"source {{{HERE / 'instance_power.tcl'}}}\n")
    run = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", prelude.name],
                         capture_output=True, text=True)
    log = run.stdout + run.stderr
    if run.returncode or "PINS " not in log:
        raise SystemExit(f"the timer stopped early:\n{log[-3000:]}")
    print([line for line in log.splitlines() if line.startswith("PINS")][0])

    top = Top(args.layout)
    power = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    with open(out) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"]
            group = top.classes.get(name)
            if group is None:
                raise SystemExit(f"{name} is in the netlist but not in the DEF")
            if group == "clock tree":
                group = "clock tree: " + top.clock_part(name)
            if group == "partitions":
                group = "partition " + name
            entry = power[group]
            for column, key in enumerate(("internal_w", "switching_w", "leakage_w")):
                entry[column] += 1e3 * float(row[key])
            entry[3] += 1

    fixed = fixed_macro_power(args.limits).get(STORE_MACRO, 0.0)
    blocks = partition_power(signoff)
    print(f"layout\t{top.design['path']}")
    print("group\tcount\tinternal_mw\tswitching_mw\tleakage_mw\tfixed_mw\ttotal_mw")
    total = 0.0
    top_cells = 0.0
    for group in sorted(power, key=lambda name: (name.startswith("partition"), name)):
        internal, switching, leakage, count = power[group]
        extra = 0.0
        if group == "store macros":
            extra = fixed * count
        elif group.startswith("partition "):
            master = top.master(group.split(" ", 1)[1])
            extra = blocks[master]
        elif group not in ("taps and fill",):
            top_cells += internal + switching + leakage
        subtotal = internal + switching + leakage + extra
        total += subtotal
        print(f"{group}\t{count}\t{internal:.3f}\t{switching:.3f}\t{leakage:.3f}\t{extra:.3f}\t{subtotal:.3f}")
    print(f"top's standard cells\t\t\t\t\t\t{top_cells:.3f}")
    print(f"total (power_mw)\t\t\t\t\t\t{total:.3f}")


if __name__ == "__main__":
    main()
