#!/usr/bin/env python3
"""Clock arrival at the top's lock-up latches against their launching flops, at each corner and mode."""

# Timed in OpenROAD on the routed top's DEF and SPEF, with the partitions as their Liberty views, so that the places
# and the routed leaf wires come from the same database as the arrivals. Arrivals are nominal (no derate) and count
# from the engine pin's arrival of the same edge. A latch opens on the falling edge, a flop takes the rising one.

import argparse
import math
import os
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_sta import libraries, tcl_word
from layout_files import PARTITIONS, PLATFORM, ROOT, CheckError, default_lefs

CORNERS = ("slow", "fast")
TAGS = {"slow": "SS", "fast": "FF"}
ROLES = {"driver": "leaf driver Y", "latch": "latch CLK", "launch": "launching flop CLK",
         "capture": "capturing flop CLK"}


def session(args, corner, mode, sdc):
    """One OpenROAD session; returns its records, or raises on any failure to finish."""
    name = f"trace_{mode}_{corner}"
    records = args.out / f"{name}.records"
    log = args.out / f"{name}.log"
    records.unlink(missing_ok=True)
    views = [args.build / level / f"{level}_{corner}.lib" for level in PARTITIONS]
    settings = {
        "lefs": [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"] + default_lefs("uakari_pre", args.build),
        "libraries": libraries(corner) + views,
        "def": args.def_file.resolve(),
        "spef": args.spef.resolve(),
        "sdc": sdc.resolve(),
        "clock": args.clock,
        "latches": args.latches,
        "records": records.resolve(),
    }
    for path in settings["lefs"] + settings["libraries"] + [settings["def"], settings["spef"], settings["sdc"]]:
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    script = args.out / f"{name}.tcl"
    script.write_text(f"set trace_settings {tcl_word(settings)}\n"
                      f"source {tcl_word(Path(__file__).resolve().parent / 'lockup_trace.tcl')}\n")
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    with open(log, "w") as output:
        completed = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, timeout=3600)
    lines = [line.split("\t") for line in records.read_text().splitlines()] if records.is_file() else []
    if completed.returncode != 0 or not lines or lines[-1] != ["end"]:
        raise CheckError(f"{name} stopped early (exit {completed.returncode}, log {log})")
    errors = [line[1] for line in lines if line[0] == "error"]
    if errors:
        raise CheckError(f"{name}: {errors[0]}")
    return lines[:-1]


def read(records):
    """Latches with their pins, leaf net and tree stages."""
    latches = {}
    for record in records:
        kind, name = record[0], record[1] if len(record) > 1 else ""
        if kind == "latch":
            launch, capture, net, driver, master, same_net = record[2:8]
            latches[name] = {"launch": launch, "capture": capture, "net": net, "driver": driver, "master": master,
                             "same_net": same_net == "1", "pins": {}, "stages": []}
        elif kind == "pin":
            role, pin, x, y, distance, rise, fall, rise_slew, fall_slew = record[2:11]
            latches[name]["pins"][role] = {
                "pin": pin, "x": float(x), "y": float(y), "distance": float(distance), "rise": float(rise),
                "fall": float(fall), "rise_slew": float(rise_slew), "fall_slew": float(fall_slew),
                "path": record[11] if len(record) > 11 else "", "vias": record[12] if len(record) > 12 else ""}
        elif kind == "net":
            latches[name]["sinks"], latches[name]["wire"] = int(record[3]), record[4]
        elif kind == "stage":
            cell, master, in_rise, in_fall, out_rise, out_fall = record[3:9]
            latches[name]["stages"].append((cell, master, float(in_rise), float(in_fall), float(out_rise),
                                            float(out_fall)))
        elif kind not in ("port",):
            raise CheckError(f"unread record {' '.join(record)[:80]}")
    if not latches:
        raise CheckError("no lock-up latch traced")
    return latches


def split_fall_rise(latch):
    """Fall minus rise at the latch pin, shared out over cell masters, tree wires and the leaf wire."""
    shares = defaultdict(float)
    previous = (0.0, 0.0)
    for cell, master, in_rise, in_fall, out_rise, out_fall in latch["stages"]:
        shares["wires above the leaf"] += (in_fall - in_rise) - (previous[1] - previous[0])
        shares[master] += (out_fall - out_rise) - (in_fall - in_rise)
        previous = (out_rise, out_fall)
    pin = latch["pins"]["latch"]
    shares["leaf wire"] += (pin["fall"] - pin["rise"]) - (previous[1] - previous[0])
    return shares


def ps(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def report(runs, modes):
    """reStructuredText of the trace from the sessions' latches by (corner, mode)."""
    main_mode = modes[0]
    slow, fast = runs[("slow", main_mode)], runs[("fast", main_mode)]
    lines = heading("Lock-up latches against their launching flops", "=")
    lines += [f"Nominal arrivals (ps) from the engine pin, {main_mode} mode. Opening is the latch's falling edge.", ""]

    rows = []
    for name, latch in sorted(slow.items()):
        pins = latch["pins"]
        apart = abs(pins["latch"]["x"] - pins["launch"]["x"]) + abs(pins["latch"]["y"] - pins["launch"]["y"])
        rows.append([name, latch["launch"], latch["driver"], f"{pins['latch']['distance']:.2f}", f"{apart:.2f}",
                     latch["sinks"]])
    lines += table(["Latch", "Launching flop", "Leaf driver", "Driver to latch (um)", "Latch to flop (um)",
                    "Leaf sinks"], rows)

    rows = []
    for name in sorted(slow):
        row = [name]
        for corner in (slow, fast):
            pins = corner[name]["pins"]
            row += [ps(pins["launch"]["rise"]), ps(pins["latch"]["fall"]),
                    ps(pins["latch"]["fall"] - pins["launch"]["rise"]),
                    ps(pins["latch"]["rise"] - pins["launch"]["rise"])]
        capture = fast[name]["pins"]
        row.append(ps(capture["capture"]["rise"] - capture["launch"]["rise"]))
        rows.append(row)
    header = ["Latch"]
    for tag in ("SS", "FF"):
        header += [f"{tag} flop", f"{tag} opening", f"{tag} opening-flop", f"{tag} rise-flop"]
    lines += table(header + ["FF capture-flop"], rows)

    # Where the fall falls behind the rise at SS
    masters = sorted({master for latch in slow.values() for master in split_fall_rise(latch)
                      if master not in ("wires above the leaf", "leaf wire")})
    columns = masters + ["wires above the leaf", "leaf wire"]
    rows = []
    for name, latch in sorted(slow.items()):
        shares = split_fall_rise(latch)
        counts = defaultdict(int)
        for stage in latch["stages"]:
            counts[stage[1]] += 1
        rows.append([name, len(latch["stages"])] +
                    [f"{ps(shares[column])} ({counts[column]})" if column in masters else ps(shares[column])
                     for column in columns] + [ps(sum(shares.values()))])
    lines += heading("Fall minus rise at the latch pin at SS, by cell (stages) and wire", "-")
    lines += table(["Latch", "Stages"] + columns + ["Total"], rows)

    # Mode differences
    # Once scan_en is held at 1, the kit's clock gate views disable their unconditional clock arc, which is the only
    # one that passes a rise, so pins behind a gate have no rising arrival in that mode.
    for corner in CORNERS:
        for mode in modes[1:]:
            falls, rises, missing = [], [], defaultdict(list)
            for name, latch in runs[(corner, main_mode)].items():
                for role, pin in latch["pins"].items():
                    other = runs[(corner, mode)][name]["pins"][role]
                    falls.append(abs(pin["fall"] - other["fall"]))
                    if math.isfinite(other["rise"]):
                        rises.append(abs(pin["rise"] - other["rise"]))
                    else:
                        missing[role].append(name)
            line = (f"{TAGS[corner]}, {mode} against {main_mode}: falling arrivals differ by at most "
                    f"{max(falls):.2f} ps and rising ones by at most {max(rises, default=0.0):.2f} ps")
            if missing:
                pins = "; ".join(f"{ROLES[role]} of {', '.join(sorted(names))}" for role, names in missing.items())
                gated = [name for name, latch in sorted(runs[(corner, main_mode)].items())
                         if any(stage[1].startswith("ICG") for stage in latch["stages"])]
                line += (f". These pins have no rising arrival in {mode} mode: {pins}. The latches with a clock gate"
                         f" above their leaf net are {', '.join(gated)}")
            lines += [line + ".", ""]

    # Each latch
    for name, latch in sorted(slow.items()):
        lines += heading(name, "-")
        lines += [f"Launches from ``{latch['launch']}`` and captures into ``{latch['capture']}``. Leaf net "
                  f"``{latch['net']}`` ({latch['sinks']} sinks, routed {latch['wire'].replace(',', ', ')} um) is "
                  f"driven by ``{latch['driver']}`` ({latch['master']})"
                  f"{'' if latch['same_net'] else ', and the launching flop is on another net'}.", ""]
        rows = []
        for role in ("driver", "latch", "launch", "capture"):
            pin = latch["pins"][role]
            row = [ROLES[role], f"{pin['x']:.2f}, {pin['y']:.2f}", f"{pin['distance']:.2f}",
                   f"{pin['path'].replace(',', ', ')} ({pin['vias']} vias)" if pin["path"] else "-"]
            for corner in (slow, fast):
                timed = corner[name]["pins"][role]
                row += [f"{timed['rise']:.1f} / {timed['fall']:.1f}",
                        f"{timed['rise_slew']:.1f} / {timed['fall_slew']:.1f}"]
            rows.append(row)
        lines += table(["Pin", "At (um)", "From driver (um)", "Routed from driver (um)", "SS rise / fall",
                        "SS slew r / f", "FF rise / fall", "FF slew r / f"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the routed top")
    parser.add_argument("--spef", type=Path, required=True, help="the top's parasitics")
    parser.add_argument("--mode", action="append", metavar="MODE=SDC", required=True, help="first mode is the main one")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="folder with the partitions' views")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--latches", default="scan_lockup_*")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    modes = {}
    for value in args.mode:
        mode, separator, path = value.partition("=")
        if not separator:
            raise CheckError(f"--mode wants MODE=SDC, not {value}")
        modes[mode] = Path(path)
    args.out.mkdir(parents=True, exist_ok=True)
    keys = [(corner, mode) for corner in CORNERS for mode in modes]
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        futures = {key: pool.submit(session, args, key[0], key[1], modes[key[1]]) for key in keys}
        runs = {key: read(future.result()) for key, future in futures.items()}
    names = set(runs[keys[0]])
    if any(set(latches) != names for latches in runs.values()):
        raise CheckError("the sessions traced different latches")

    lines = report(runs, list(modes))
    output = args.out / "lockup_trace.rst"
    output.write_text("\n".join(lines))
    slow = runs[("slow", list(modes)[0])]
    fast = runs[("fast", list(modes)[0])]
    for tag, latches in (("SS", slow), ("FF", fast)):
        gaps = [latch["pins"]["latch"]["fall"] - latch["pins"]["launch"]["rise"] for latch in latches.values()]
        print(f"{tag}: {len(gaps)} latches open {min(gaps):.1f} to {max(gaps):.1f} ps after their launching flops")
    print(f"trace {output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired) as error:
        print(f"lockup trace cannot run: {error}")
        sys.exit(1)
