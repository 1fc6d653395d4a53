#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, from its timing reports, as a reStructuredText table.

Every path of every mode and corner that the run reported is read, with the worst path of each that its slack check
names in report.json; the table keeps the N worst of each check, one for each endpoint, with its start, end, slack,
mode and corner and the class of the path.
"""

import argparse
import json
import re
import sys
from pathlib import Path

PATH = re.compile(r"^Startpoint: (\S+)\n\s+\((.*?)\)\nEndpoint: (\S+)\n\s+\((.*?)\)\nPath Group: (\S+(?: \S+)?)\n"
                  r"Path Type: (max|min).*?^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.S | re.M)


def kind(start, start_text, end, end_text, group):
    """Class of a path from its ends and group."""
    start_port = "input port" in start_text or "/" not in start and "." not in start and "[" not in start
    end_port = "output port" in end_text
    start_clock = re.search(r"clocked by (\S+)", start_text)
    end_clock = re.search(r"clocked by (\S+)", end_text)
    if group == "path delay" or (start_clock and end_clock and start_clock.group(1) != end_clock.group(1)):
        return "clock crossing (max/min delay)"
    macro_end = "u_macro" in end or "u_ram" in end
    if macro_end:
        return "input to macro" if start_port else "register to macro"
    if "_icg" in end or "_gate" in end:
        return "register to clock gate enable" if not start_port else "input to clock gate enable"
    if start_port and end_port:
        return "input to output"
    if start_port:
        return "input to register"
    if end_port:
        return "register to output"
    if "fakeram" in start_text or "u_macro" in start or "u_ram" in start:
        return "macro to register"
    if "u_lane" in start.split(".")[0] or "u_filter" in start.split(".")[0]:
        return "partition to register"
    if "u_lane" in end.split(".")[0] or "u_filter" in end.split(".")[0]:
        return "register to partition"
    return "register to register"


def instance_of(pin):
    """A register's or gate's instance for its pin; a partition's pin stays whole."""
    owner = pin.rsplit("/", 1)[0]
    return owner if "/" in pin and ("." in owner or "$" in owner) else pin


def read_items(folder, check):
    """The worst path of each mode and corner that the run's slack check names in report.json."""
    report = Path(folder) / "report.json"
    if not report.is_file():
        return []
    items = json.loads(report.read_text())["checks"].get("slack", {}).get("items", [])
    paths = []
    for item in items:
        name = item["name"].split("/")
        if len(name) != 3 or name[0] not in (check, f"output_{check}"):
            continue
        match = re.match(r"(-?[\d.]+) ns .*?, (\S+) to (\S+)$", item.get("text", ""))
        if not match:
            continue
        slack, start, end = float(match.group(1)) * 1000, match.group(2), match.group(3)
        start, end = instance_of(start), instance_of(end)
        start_text = "input port" if "/" not in match.group(2) and "." not in match.group(2) else ""
        end_text = "output port" if name[0].startswith("output_") else ""
        paths.append((slack, start, end, name[1], name[2], kind(start, start_text, end, end_text, "")))
    return paths


def read_paths(folder, check):
    paths = read_items(folder, check)
    for report in sorted(Path(folder).glob(f"timing/*/*/{check}.rpt")):
        mode, corner = report.parts[-3], report.parts[-2]
        text = report.read_text(errors="replace")
        for start, start_text, end, end_text, group, _, slack, _ in PATH.findall(text):
            paths.append((float(slack) * 1000, start, end, mode, corner, kind(start, start_text, end, end_text,
                                                                            group)))
    return paths


def table(paths, count):
    seen = set()
    rows = []
    for slack, start, end, mode, corner, path_class in sorted(paths):
        if end in seen:
            continue
        seen.add(end)
        rows.append((f"{slack:+.1f}", start, end, f"{mode} {corner}", path_class))
        if len(rows) == count:
            break
    header = ("Slack (ps)", "Start", "End", "Mode, corner", "Class")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(w) for cell, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="a sign-off run's folder (build/signoff_LEVEL)")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    for check in ("setup", "hold"):
        paths = read_paths(arguments.folder, check)
        if not paths:
            print(f"no {check} paths in {arguments.folder}/timing", file=sys.stderr)
            return 1
        print(f"{check} ({len(paths)} reported paths)\n")
        print(table(paths, arguments.count))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
