#!/usr/bin/env python3
"""The flat timing checks on the synthetic design, against the generator's grouping and OpenSTA's arrival report."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

from flat_sta import libraries, run_session

CHECKS = Path(__file__).resolve().parent
LEVELS = ("uakari_pre", "fft_lane", "paganin_filter")
ARRIVAL_SCRIPT = """foreach library [dict get $check_settings libraries] { read_liberty $library }
foreach netlist [dict get $check_settings netlists] { read_verilog $netlist }
link_design uakari_pre
foreach {path spef} [dict get $check_settings spefs] {
    if {$path eq ""} { read_spef $spef } else { read_spef -path $path $spef }
}
read_sdc [dict get $check_settings sdc]
set_propagated_clock [all_clocks]
unset_timing_derate
set out [open [dict get $check_settings records] w]
foreach name [concat clk [dict get $check_settings pins]] {
    set object [expr {$name eq "clk" ? [get_ports clk] : [get_pins [string map {[ \\[ ] \\]} $name]]}]
    sta::redirect_string_begin
    report_arrival -digits 4 $object
    puts $out "[list $name] [string map {\\n { }} [sta::redirect_string_end]]"
}
puts $out end
close $out
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    folder = args.folder
    passed = failed = 0

    def expect(condition, label):
        nonlocal passed, failed
        print(f"{'ok' if condition else 'FAILED'} {label}")
        passed += bool(condition)
        failed += not condition

    subprocess.run([sys.executable, str(CHECKS / "make_synthetic.py"), str(folder)], check=True)
    design = [f"--netlist={level}={folder / f'{level}.v'}" for level in LEVELS]
    design += [f"--spef={level}={folder / f'{level}.spef'}" for level in LEVELS]
    insertion = subprocess.run([sys.executable, str(CHECKS / "clock_insertion.py"), *design,
                                f"--sdc={folder / 'func.sdc'}", f"--out={folder / 'insertion'}"],
                               capture_output=True, text=True)
    expect(insertion.returncode == 0 and "CHECK clock_insertion PASS" in insertion.stdout,
           "clock_insertion passes the balanced synthetic design")
    timing = subprocess.run([sys.executable, str(CHECKS / "flat_timing.py"), *design,
                             f"--mode=func={folder / 'func.sdc'}", f"--out={folder / 'timing'}"],
                            capture_output=True, text=True)
    expect(timing.returncode == 0 and "CHECK flat_timing PASS" in timing.stdout,
           "flat_timing passes the synthetic design")

    # Grouping against the generator's
    expected = json.loads((folder / "expected.json").read_text())
    records = [line.split("\t") for line in (folder / "insertion" / "insertion_slow.records").read_text().splitlines()]
    sinks = {record[1]: float(record[3]) for record in records if record[0] == "sink"}
    instances = [record[1] for record in records if record[0] == "instance"]
    found = {}
    for pin in sinks:
        first = pin.split("/", 1)[0]
        found.setdefault(first if first in instances and "/" in pin else "top", []).append(pin)
    for group, pins in expected["groups"].items():
        expect(sorted(found.get(group, [])) == pins, f"sinks of {group}: {len(pins)}")
    port_registers = {}
    for record in records:
        if record[0] == "port_register":
            port_registers.setdefault(record[1], []).append(record[2])
    for instance, pins in expected["port_registers"].items():
        expect(sorted(port_registers.get(instance, [])) == pins, f"port registers of {instance}: {len(pins)}")
    pair_channel = sorted(record[1] for record in records if record[0] == "pair_channel")
    expect(pair_channel == expected["pair_channel"], f"pair-channel registers: {len(pair_channel)}")

    # Arrivals against OpenSTA's arrival report
    settings = {
        "libraries": [path.resolve() for path in libraries("slow")],
        "netlists": [(folder / f"{level}.v").resolve() for level in ("fft_lane", "paganin_filter", "uakari_pre")],
        "spefs": ["", (folder / "uakari_pre.spef").resolve()]
        + [item for index in range(4) for item in (f"u_lane{index}", (folder / "fft_lane.spef").resolve())]
        + ["u_filter", (folder / "paganin_filter.spef").resolve()],
        "sdc": (folder / "func.sdc").resolve(),
        "pins": sorted(sinks),
    }
    script = (folder / "arrival_report.tcl").resolve()
    script.write_text(ARRIVAL_SCRIPT)
    lines = run_session(script, settings, folder / "arrivals", "report", known_only=False)
    reported = {}
    for line in lines:
        name, _, text = line[0].partition(" ")
        name = name.strip("{}")
        match = re.search(r"\(clk \^\) r [-\d.]+:([-\d.]+)", text)
        if match:
            reported[name] = float(match.group(1))
    expect(set(reported) == set(sinks) | {"clk"}, f"arrival report for all {len(sinks)} sinks")
    port = next(float(record[2]) for record in records if record[0] == "port")
    worst = max((abs(sinks[pin] - reported.get(pin, float("inf"))) for pin in sinks), default=float("inf"))
    expect(worst < 0.01 and abs(port - reported.get("clk", float("inf"))) < 0.01,
           f"sink arrivals equal the report's (largest difference {worst:.4f} ps)")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
