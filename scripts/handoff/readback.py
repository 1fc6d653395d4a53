#!/usr/bin/env python3
"""Reads the engine's hand-off LEF and Liberty back into OpenROAD as a chip would, and times its stream and APB ports.

A small chip netlist holds one engine. At SS the chip's fabric sees the core clock 595 ps after the engine's pin,
the insertion to which the chip balances every engine; at FF that figure shrinks as the engine's own insertion does.
The APB fabric is balanced to the engine's own pclk insertion. Insertions are read from the engine's Liberty. The
budgets are the specification's: 365 ps in and 410 ps out on the streams, 5 ns both ways on APB, and no less than
zero for hold.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys
import textwrap
from pathlib import Path

from views import ViewError, check_views_agree, clock_tree_insertion, lef_pins

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
TOP = "uakari_pre"
FABRIC_INSERTION_PS = 595.0
CORNERS = {"slow": "SS", "fast": "FF"}
GROUPS = ("stream input", "stream output", "APB input", "APB output")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def chip_netlist(lef, path):
    """One engine instance with every signal pin brought out under its own name."""
    buses = {}
    for name, pin in lef_pins(lef).items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        direction, bits = buses.setdefault(base, (pin["direction"].lower(), []))
        bits.append(bit)
    declarations = []
    for base, (direction, bits) in sorted(buses.items()):
        width = "" if bits == [None] else f" [{max(bits)}:{min(bits)}]"
        declarations.append(f"  {direction}{width} {base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    path.write_text(f"module chip ({', '.join(sorted(buses))});\n" + "\n".join(declarations) +
                    f"\n  {TOP} u_engine (\n{connections}\n  );\nendmodule\n")


def driver_library(tag):
    found = sorted(PLATFORM.glob(f"lib/NLDM/asap7sc7p5t_INVBUF_LVT_{tag}_nldm_220122.lib*"))
    if len(found) != 1:
        raise ViewError(f"expected one INVBUF LVT library at {tag}, found {len(found)}")
    return found[0]


def middle(path, clock):
    low, high = clock_tree_insertion(path, clock)
    return (low + high) / 2


def session(openroad, handoff, corner, out, fabric):
    tag = CORNERS[corner]
    lef = handoff / "lef" / f"{TOP}.lef"
    lib = handoff / "lib" / f"{TOP}_{corner}.lib"
    pins = check_views_agree(lef, lib)
    low, high = clock_tree_insertion(lib, "pclk")
    records = out / f"readback_{corner}.records"
    log = out / f"readback_{corner}.log"
    records.unlink(missing_ok=True)
    environment = {
        "READBACK_RECORDS": records, "READBACK_TECH_LEF": PLATFORM / "lef" / "asap7_tech_1x_201209.lef",
        "READBACK_LEF": lef, "READBACK_DRIVER_LIB": driver_library(tag), "READBACK_LIB": lib,
        "READBACK_NETLIST": out / "chip.v", "READBACK_SDC": HERE / "readback.sdc",
        "READBACK_FABRIC_INSERTION": round(fabric, 1), "READBACK_APB_INSERTION": round((low + high) / 2, 1),
    }
    command = shlex.split(openroad) + ["-no_splash", "-exit", str(HERE / "readback.tcl")]
    with open(log, "w") as output:
        completed = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                   env=dict(os.environ, **{key: str(value) for key, value in environment.items()}))
    lines = [line.split("\t") for line in records.read_text().splitlines()] if records.is_file() else []
    if completed.returncode != 0 or not lines or lines[-1] != ["end"]:
        raise ViewError(f"read-back at {corner} stopped early (exit {completed.returncode}, log {log})")
    slacks = {}
    for fields in lines[:-1]:
        if fields[0] != "group" or fields[3] == "none":
            raise ViewError(f"read-back at {corner}: no timed path for {' '.join(fields[1:3])}")
        slacks[(fields[1], fields[2])] = (float(fields[3]), fields[4])
    return pins, (low, high), environment["READBACK_APB_INSERTION"], environment["READBACK_FABRIC_INSERTION"], slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="folder that make handoff wrote")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    out = args.handoff / "readback"
    out.mkdir(parents=True, exist_ok=True)
    chip_netlist(args.handoff / "lef" / f"{TOP}.lef", out / "chip.v")

    handoff = args.handoff.resolve()
    slow = middle(handoff / "lib" / f"{TOP}_slow.lib", "clk")
    results = {corner: session(args.openroad, handoff, corner, out.resolve(),
                               FABRIC_INSERTION_PS * middle(handoff / "lib" / f"{TOP}_{corner}.lib", "clk") / slow)
               for corner in CORNERS}
    lines = []
    for corner, (pins, (low, high), apb, fabric, _) in results.items():
        clk_low, clk_high = clock_tree_insertion(handoff / "lib" / f"{TOP}_{corner}.lib", "clk")
        lines.append(f"{CORNERS[corner]}: {pins} signal pins agree in LEF and Liberty; clk insertion {clk_low:.1f} to "
                     f"{clk_high:.1f} ps (fabric at {fabric:.1f} ps), pclk {low:.1f} to {high:.1f} ps (APB fabric at "
                     f"{apb:.1f} ps)")
    lines.append(f"{'Ports':<14} " + " ".join(f"{CORNERS[corner] + ' ' + check:>10}" for corner in CORNERS
                                             for check in ("setup", "hold")) + "  worst port")
    negative = []
    for group in GROUPS:
        cells = []
        worst = None
        for corner in CORNERS:
            for check in ("setup", "hold"):
                slack, port = results[corner][4][(group, check)]
                cells.append(f"{slack:>10.1f}")
                if slack < 0:
                    negative.append(f"{group} {check} {CORNERS[corner]} {slack:.1f} ps at {port}")
                if worst is None or slack < worst[0]:
                    worst = (slack, port)
        lines.append(f"{group:<14} " + " ".join(cells) + f"  {worst[1]}")
    (out / "readback.txt").write_text("\n".join(lines) + "\n")
    manifest = dict(line.split(" ", 1) for line in (handoff / "MANIFEST").read_text().splitlines()[:2])
    stamp = (f"Generated by ``make handoff-readback`` from the hand-off of {manifest['layouts']} (commit "
             f"{manifest['commit']}).")
    table = textwrap.wrap(stamp, 116) + ["", ".. list-table::", "   :header-rows: 1", ""]
    header = ["Ports"] + [f"{CORNERS[corner]} {check} (ps)" for corner in CORNERS for check in ("setup", "hold")]
    body = [[group] + [f"{results[corner][4][(group, check)][0]:.1f}" for corner in CORNERS
                       for check in ("setup", "hold")] for group in GROUPS]
    for row in [header] + body:
        table += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(row)]
    (out / "readback.rst").write_text("\n".join(table) + "\n")
    for line in lines:
        print(line)
    for item in negative:
        print(f"negative: {item}")
    print(f"READBACK {'PASS' if not negative else 'FAIL'} {len(negative)} negative slacks over "
          f"{len(GROUPS)} port groups at {' and '.join(CORNERS.values())}")
    return 0 if not negative else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        print(f"READBACK FAIL cannot run: {error}")
        sys.exit(1)
