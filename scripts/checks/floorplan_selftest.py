#!/usr/bin/env python3
"""Runs the floorplan check on copies of a level's layout, each edited to break one rule."""

# Each case must pass on the unedited layout and fail on its copy, with exit status 1 and the rule's FAIL line
# showing the edited figure.

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_floorplan.py"
TOP_LAYER = {"fft_lane": "M6", "paganin_filter": "M6", "uakari_pre": "M7"}
LAYER_ABOVE = {"M6": "M7", "M7": "M8"}
PIN_EDGE = {"fft_lane": "north", "paganin_filter": "north", "uakari_pre": "south"}


class CaseError(Exception):
    pass


# DEF editing
def section_span(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}\s*$", text, re.M)
    if not start or not end:
        raise CaseError(f"no {name} section")
    return start.end(), end.start()


def edit_section(text, name, edit):
    start, end = section_span(text, name)
    return text[:start] + edit(text[start:end]) + text[end:]


def die_area(text):
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not match:
        raise CaseError("no DIEAREA")
    return [int(value) for value in match.groups()]


def set_die(text, box):
    return re.sub(r"DIEAREA\s+\([^)]*\)\s+\([^)]*\)\s*;", f"DIEAREA ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} ) ;",
                  text, count=1)


def placement(entry_pattern, text):
    match = re.search(entry_pattern + r"[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)", text, re.M)
    if not match:
        raise CaseError(f"nothing placed matches {entry_pattern}")
    return match


def move(text, section, entry_pattern, dx=0, dy=0, y=None):
    """Moves one placed entry of a section; returns the text and the new location."""
    start, end = section_span(text, section)
    match = placement(entry_pattern, text[start:end])
    x_new = int(match.group(2)) + dx
    y_new = int(match.group(3)) + dy if y is None else y
    body = text[start:end]
    body = body[:match.start(2)] + f"{x_new} {y_new}" + body[match.end(3):]
    return text[:start] + body + text[end:], (x_new, y_new)


def pin_entry(name):
    return rf"(^\s+- {re.escape(name)} \+ NET "


def component_entry(name):
    return rf"(^\s+- {re.escape(name)} \S+ "


def first_component(text, master_pattern):
    start, end = section_span(text, "COMPONENTS")
    match = re.search(rf"^\s+- (\S+) ({master_pattern})\s", text[start:end], re.M)
    if not match:
        raise CaseError(f"no component of {master_pattern}")
    return match.group(1)


def replace_first(text, section, old, new):
    start, end = section_span(text, section)
    body = text[start:end]
    index = body.find(old)
    if index < 0:
        raise CaseError(f"no '{old.strip()}' in {section}")
    return text[:start] + body[:index] + new + body[index + len(old):] + text[end:]


def special_net_stripes(text, net, layer, new_layer):
    """Moves the net's straps on a layer to another layer; vias and followpins stay."""
    def edit(body):
        match = re.search(rf"^\s+- {re.escape(net)} .*?;\s*$", body, re.S | re.M)
        if not match:
            raise CaseError(f"no special net {net}")
        entry, count = re.subn(rf"\b(ROUTED|NEW) {layer} ([1-9]\d*) \+ SHAPE STRIPE",
                               rf"\1 {new_layer} \2 + SHAPE STRIPE", match.group(0))
        if not count:
            raise CaseError(f"{net} has no straps on {layer}")
        return body[:match.start()] + entry + body[match.end():]
    return edit_section(text, "SPECIALNETS", edit)


def um(value):
    """Database units as the check prints microns, escaped for a pattern."""
    return re.escape(f"{value / 1000:.3f}")


# Cases: name, rule, reason pattern of the FAIL line, and the edits to the DEF, settings and grid script
def cases(level, text, routed):
    x1, y1, x2, y2 = die_area(text)
    found = []

    def case(name, rule, reason, text_edit=None, settings_edit=None, grid_edit=None, figures=None):
        found.append({"name": name, "rule": rule, "reason": reason, "def": text_edit,
                      "settings": settings_edit, "grid": grid_edit, "figures": figures})

    # Outline: wider by 0.096 um about the same centre, and at the top 0.048 um higher, which keeps it 2:1
    raise_top = 48 if level == "uakari_pre" else 0
    wide = [x1 - 48, y1, x2 + 48, y2 + raise_top]
    case("outline", "die outline", rf"^{um(wide[2] - wide[0])} x {um(wide[3] - wide[1])} um = ",
         lambda text: set_die(text, wide))

    # Clock pin two M5 tracks off the midpoint
    case("clock", "clock pin", rf"^clk at x {um((x1 + x2) / 2 + 96)} um, 0\.096 um from the edge midpoint",
         lambda text: move(text, "PINS", pin_entry("clk"), dx=96)[0])

    # One scan port on the opposite edge
    edge = PIN_EDGE[level]
    case("pin edge", "pin edge", rf"off the {edge} edge: scan_out\[0\]$",
         lambda text: move(text, "PINS", pin_entry("scan_out[0]"), y=y1 if edge == "north" else y2)[0])

    # Routing and grid settings one layer too high, or the grid short of its top strap layer
    top = TOP_LAYER[level]
    above = LAYER_ABOVE[top]
    case("signal setting", "routing layers", rf"^signal layers M2-{above},",
         settings_edit=lambda text: re.sub(rf"(set flow::signal_layers M\d)-{top}\b", rf"\1-{above}", text))
    if level == "uakari_pre":
        case("grid setting", "grid setting", r"^straps on M1, M2, M5, M6, M7, M8, needs M8 and M9",
             grid_edit=lambda text: re.sub(r"^add_pdn_stripe -grid core -layer M9 .*\n", "", text, flags=re.M))
    else:
        case("grid setting", "grid setting", r"^straps on M1, M2, M5, M7, needs M6 and nothing above M6",
             grid_edit=lambda text: re.sub(r"(add_pdn_stripe -grid core -layer) M6\b", r"\1 M7", text))

    # Straps: VSS without its straps on the top strap layer
    strap = "M9" if level == "uakari_pre" else "M6"
    below = "M7" if level == "uakari_pre" else "M5"
    case("straps", "power straps", rf"missing VSS {strap}$",
         lambda text: special_net_stripes(text, "VSS", strap, below))

    # Scan: the first scan flop loses its scan input
    def chain_cut(text):
        flop = first_component(text, r"SDFH\S+")
        return replace_first(text, "NETS", f" ( {flop} SI )", "")
    case("chain", "scan chain", r"\d+ flops, 0 chain successors on net ", chain_cut)

    # Routed layout: one signal via up to the layer above the top routing layer
    if routed:
        via = {"M6": ("VIA56", "VIA67"), "M7": ("VIA67", "VIA78")}[top]
        case("signal via", "routed layers", rf"highest allowed {top}, vias above it: {via[1]}$",
             lambda text: replace_first(text, "NETS", f" {via[0]}\n", f" {via[1]}\n"))

    if level == "uakari_pre":
        # 2:1: the top 0.054 um higher
        case("ratio", "outline ratio", rf"^width {um(x2 - x1)} um, 2 times the height {um(2 * (y2 - y1 + 54))} um, "
             r"-108 database units apart", lambda text: set_die(text, [x1, y1, x2, y2 + 54]))

        # Store pair 3: the east bank one site lower than the west bank
        bank = r"u_store.gen_pair\[3\].u_pair.gen_bank\[1\].u_bank.u_macro"
        west = r"u_store.gen_pair\[3\].u_pair.gen_bank\[0\].u_bank.u_macro"
        west_y = int(placement(component_entry(west), text).group(3))
        east_y = int(placement(component_entry(bank), text).group(3))
        case("pair", "pair mirror", rf"^pair 3: MY at y {um(west_y)} um west and R0 at y {um(east_y - 54)} um east",
             lambda text: move(text, "COMPONENTS", component_entry(bank), dy=-54)[0])

        # Lane 3 two sites east of its mirror position: its distance from the axis exceeds lane 0's by 0.108 um
        case("lane", "lane mirror", r"^u_lane3 MY (\d+\.\d+) um east and u_lane0 R0 (\d+\.\d+) um west",
             lambda text: move(text, "COMPONENTS", component_entry("u_lane3"), dx=108)[0],
             figures=lambda east, west: abs(float(east) - float(west) - 0.108) < 1e-6)
    return found


def run_check(level, build, def_path, settings=None, grid=None, routed=False):
    command = [sys.executable, str(CHECK), level, "--build", str(build), "--def", str(def_path)]
    if settings:
        command += ["--settings", str(settings)]
    if grid:
        command += ["--grid", str(grid)]
    if routed:
        command.append("--routed")
    completed = subprocess.run(command, capture_output=True, text=True)
    return completed.returncode, completed.stdout + completed.stderr


def rule_lines(output, rule):
    return [line for line in output.splitlines() if re.match(rf"(PASS|FAIL|SKIP) {re.escape(rule)}: ", line)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="layout to copy and edit")
    parser.add_argument("--routed", action="store_true", help="the layout is routed")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder with the partitions' LEFs")
    parser.add_argument("--out", type=Path, required=True, help="folder for the edited copies")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--keep", action="store_true", help="keep the copies of cases that failed as they must")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    settings_path = ROOT / "flow" / args.level / "setup.tcl"
    grid_path = ROOT / "flow" / args.level / "pdn.tcl"
    try:
        text = args.def_path.read_text()
        settings = settings_path.read_text()
        grid = grid_path.read_text()
        planned = cases(args.level, text, args.routed)
    except (OSError, CaseError) as error:
        print(f"cannot make the cases: {error}")
        print("0 passed, 1 failed")
        return 1

    source_status, source_output = run_check(args.level, args.build, args.def_path, routed=args.routed)

    def run_case(case):
        folder = args.out / case["name"].replace(" ", "_")
        folder.mkdir(parents=True, exist_ok=True)
        written = []
        try:
            def_path = args.def_path
            if case["def"]:
                def_path = folder / f"{args.level}.def"
                edited = case["def"](text)
                if edited == text:
                    raise CaseError("the edit changed nothing")
                def_path.write_text(edited)
                written.append(def_path)
            extra = {}
            for key, source, original in (("settings", settings_path, settings), ("grid", grid_path, grid)):
                if case[key]:
                    edited = case[key](original)
                    if edited == original:
                        raise CaseError(f"the {key} edit changed nothing")
                    path = folder / source.name
                    path.write_text(edited)
                    written.append(path)
                    extra[key] = path
        except CaseError as error:
            return case, None, f"cannot make the case: {error}", written
        status, output = run_check(args.level, args.build, def_path, routed=args.routed, **extra)
        return case, status, output, written

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run_case, planned))

    passed = failed = 0
    for case, status, output, written in results:
        before = rule_lines(source_output, case["rule"])
        after = [line for line in rule_lines(output, case["rule"]) if line.startswith("FAIL ")]
        reason = re.compile(case["reason"])
        matched = [line for line in after if reason.search(line.split(": ", 1)[1])]
        if matched and case["figures"] and not case["figures"](*reason.search(matched[0].split(": ", 1)[1]).groups()):
            matched = []
        good = (status == 1 and bool(matched) and bool(before)
                and all(line.startswith("PASS ") for line in before))
        if good:
            passed += 1
            print(f"failed as it must ({case['name']}): {matched[0]}")
            if not args.keep:
                for path in written:
                    path.unlink()
        else:
            failed += 1
            print(f"on the layout as built: {' | '.join(before) or 'no line'}")
            print("\n".join(output.splitlines()[-5:]) if status is not None else output)
            print(f"NOT FAILED AS EXPECTED: {case['name']} ({case['rule']}, exit {status})")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
