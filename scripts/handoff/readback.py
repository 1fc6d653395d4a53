#!/usr/bin/env python3
"""Reads the engine's hand-off LEF and Liberty back into OpenROAD as a chip would, and times its stream and APB ports.

A small chip netlist holds one engine. At SS the chip's fabric sees the core clock 595 ps after the engine's pin,
the insertion to which the chip balances every engine; at FF that figure shrinks as the engine's own insertion does.
The APB fabric is balanced to the engine's own pclk insertion. Insertions are read from the engine's Liberty. The
budgets are the specification's: 365 ps in and 410 ps out on the streams, 5 ns both ways on APB, and no less than
zero for hold.

The Liberty's clock-tree delays are also held against the flat clock sessions of the hand-off's tables: each least
and largest figure must equal the flat engine's own measure of it at a sharp edge, within a stated tolerance. The
flat table's figure exceeds that measure by the port driver's edge, the early against the late arrival and a change
of sink, all three measured.
"""

import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import textwrap
from pathlib import Path

from views import ViewError, check_views_agree, clock_tree_delays, clock_tree_insertion, lef_pins

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
TOP = "uakari_pre"
FABRIC_INSERTION_PS = 595.0
CORNERS = {"slow": "SS", "fast": "FF"}
GROUPS = ("stream input", "stream output", "APB input", "APB output")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CLOCKS = ("clk", "pclk")
FIGURES = {"least": "min_clock_tree_path", "largest": "max_clock_tree_path"}
# The writer's figures came out 0.02 to 0.19 ps above the flat measure on every figure of top-30 at SS and FF, a
# residual of the writer's own evaluation, since OpenROAD gives the flat figures on the hand-off's netlists.
CLOCK_TOLERANCE_PS = 0.5
# The table's CSV keeps one decimal
TABLE_ROUNDING_PS = 0.05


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


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise ViewError(f"{what} is {text!r}, not a number")


def clock_figures(handoff):
    """The flat sessions' measure of each Liberty clock figure, checked against the published clock table."""
    tables = handoff / "tables"
    for name in ("clock_views.csv", "clock_table.csv"):
        if not (tables / name).is_file():
            raise ViewError(f"no {tables / name}: the clock table did not run")
    with open(tables / "clock_table.csv") as stream:
        published = {(row["corner"], row["group"]): row for row in csv.DictReader(stream)}
    figures = {}
    with open(tables / "clock_views.csv") as stream:
        for row in csv.DictReader(stream):
            key = (row["corner"], row["clock"], row["figure"])
            what = f"clock_views.csv {' '.join(key)}"
            entry = {"view": number(row["view_ps"], what), "pin": row["view_pin"],
                     "late": number(row["view_pin_late_ps"], what)}
            if row["table_ps"] != "-":
                entry.update(at_pin=number(row["table_at_pin_ps"], what), table=number(row["table_ps"], what),
                             table_pin=row["table_pin"])
                every = published.get((row["corner"], "every sink"))
                if every is None:
                    raise ViewError(f"clock_table.csv has no every-sink row at {row['corner']}")
                column = "min_ps" if row["figure"] == "least" else "max_ps"
                if abs(number(every[column], "clock_table.csv") - entry["table"]) > TABLE_ROUNDING_PS + 1e-9:
                    raise ViewError(f"{what}: table figure {entry['table']:.2f} ps is not the clock table's "
                                    f"{every[column]} ps")
            figures[key] = entry
    return figures


def compare_clocks(handoff, figures):
    """Each Liberty clock figure against the flat measure; lines for the report, and the differences over tolerance."""
    lines, misses = [], []
    for corner, tag in CORNERS.items():
        for clock in CLOCKS:
            delays = clock_tree_delays(handoff / "lib" / f"{TOP}_{corner}.lib", clock)
            for figure, kind in FIGURES.items():
                slew, value = delays[kind]
                key = (tag, clock, figure)
                if key not in figures:
                    raise ViewError(f"clock_views.csv has no {' '.join(key)}")
                if slew != 0.0:
                    raise ViewError(f"{TOP}_{corner}.lib: {clock} {kind} starts at {slew} ps of input slew, not at a "
                                    f"sharp edge")
                entry = figures[key]
                difference = value - entry["view"]
                line = (f"{tag} {clock} {figure}: Liberty {value:.2f} ps, flat at a sharp edge {entry['view']:.2f} ps "
                        f"({'early' if figure == 'least' else 'late'}) at {entry['pin']}, difference "
                        f"{difference:+.2f} ps")
                if "table" in entry:
                    edge = entry["at_pin"] - entry["late"]
                    arrival = entry["late"] - entry["view"]
                    sink = entry["table"] - entry["at_pin"]
                    line += (f"; flat table {entry['table']:.2f} ps at {entry['table_pin']} = Liberty {value:.2f} "
                             f"{-difference:+.2f} residual {edge:+.2f} port driver {arrival:+.2f} late arrival "
                             f"{sink:+.2f} other sink")
                lines.append(line)
                if abs(difference) > CLOCK_TOLERANCE_PS:
                    misses.append(f"{tag} {clock} {figure}: Liberty {value:.2f} ps against {entry['view']:.2f} ps "
                                  f"flat, {difference:+.2f} ps over the {CLOCK_TOLERANCE_PS} ps tolerance")
    return lines, misses


def manifest_header(path):
    """Commit, run names and source databases that head the MANIFEST."""
    header = {"database": []}
    if not path.is_file():
        raise ViewError(f"no {path}")
    for line in path.read_text().splitlines():
        if not line:
            break
        key, _, value = line.partition(" ")
        if key == "database":
            header["database"].append(value)
        else:
            header[key] = value
    for key in ("commit", "layouts"):
        if key not in header:
            raise ViewError(f"{path} gives no {key}")
    if not any(database.startswith(f"{TOP} ") for database in header["database"]):
        raise ViewError(f"{path} does not say which database the engine's views come from")
    return header


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True, help="folder that make handoff wrote")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    out = args.handoff / "readback"
    out.mkdir(parents=True, exist_ok=True)
    chip_netlist(args.handoff / "lef" / f"{TOP}.lef", out / "chip.v")

    handoff = args.handoff.resolve()
    manifest = manifest_header(handoff / "MANIFEST")
    clock_lines, clock_misses = compare_clocks(handoff, clock_figures(handoff))
    slow = middle(handoff / "lib" / f"{TOP}_slow.lib", "clk")
    results = {corner: session(args.openroad, handoff, corner, out.resolve(),
                               FABRIC_INSERTION_PS * middle(handoff / "lib" / f"{TOP}_{corner}.lib", "clk") / slow)
               for corner in CORNERS}
    lines = [f"engine's views from {database}" for database in manifest["database"] if database.startswith(f"{TOP} ")]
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
    lines += clock_lines
    (out / "readback.txt").write_text("\n".join(lines) + "\n")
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
    for item in clock_misses:
        print(f"clock figure: {item}")
    passed = not negative and not clock_misses
    print(f"READBACK {'PASS' if passed else 'FAIL'} {len(negative)} negative slacks over {len(GROUPS)} port groups, "
          f"{len(clock_misses)} of {len(CLOCKS) * len(FIGURES) * len(CORNERS)} Liberty clock figures off the flat "
          f"measure by more than {CLOCK_TOLERANCE_PS} ps, at {' and '.join(CORNERS.values())}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ViewError as error:
        print(f"READBACK FAIL cannot run: {error}")
        sys.exit(1)
