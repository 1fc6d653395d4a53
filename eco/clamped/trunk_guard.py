#!/usr/bin/env python3
"""Routing blockages beside the clock trunk for the change's routes.

The trunk rises on M7 from the clock pin to the band and runs east and west through the band on M6, where the
register file and its spare groups sit. New wires on the tracks next to it add coupling capacitance and move every
clock arrival behind it. For each trunk wire on M6 or M7 this writes, as a Tcl list for the change's stage, a
blockage on each of the nearest tracks on both sides and one on the layers above and below over the trunk's own
width, so that new wires neither run beside it nor cross it on those layers, over the stretches that no wire or via
of the database already uses.
"""

import argparse
import re
import sys

TRUNK = re.compile(r"^clk_(root|pad_trunk_\d+|riser|relay_(east|west)_\d+|east|west)(_\d+)?_net$")
HALF_WIDTH = 16
SPACING = 32
CLEARANCE = 80
VIA_HALF = (40, 24)
LAYERS = {"M6": "horizontal", "M7": "vertical"}
CROSSING_LAYERS = ("M5", "M6", "M7")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        tracks[(layer, axis)] = (int(start), int(count), int(step))
    return text, units, tracks


def shapes(text, layers=CROSSING_LAYERS):
    """Every wire and via shape on the layers given (M5 to M7 unless told), as (net, layer, x1, y1, x2, y2), and the
    trunk's wire segments."""
    found = []
    trunk = []
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (section, section), text, re.S)
        if not match:
            continue
        for block in re.split(r"\n\s*- ", match.group(1))[1:]:
            name = block.split()[0]
            for statement in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", block)[1:]:
                head = re.match(r"\s*(M\d+)\s*(\d+)?", statement)
                if not head:
                    continue
                layer = head.group(1)
                width = int(head.group(2)) if section == "SPECIALNETS" and head.group(2) else 2 * HALF_WIDTH
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+\d+)?\s*\)", statement)
                resolved = []
                for x, y in points:
                    x = resolved[-1][0] if x == "*" else int(x)
                    y = resolved[-1][1] if y == "*" else int(y)
                    resolved.append((x, y))
                via = re.search(r"\)\s*(VIA\S*|\S*via\S*)", statement)
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", statement)
                if rect and resolved:
                    x, y = resolved[0]
                    dx1, dy1, dx2, dy2 = map(int, rect.groups())
                    if layer in layers:
                        found.append((name, layer, x + dx1, y + dy1, x + dx2, y + dy2))
                    continue
                if via and len(resolved) == 1:
                    x, y = resolved[0]
                    lower = int(layer[1:])
                    for touched in (layer, f"M{lower + 1}"):
                        if touched in layers:
                            found.append((name, touched, x - VIA_HALF[0], y - VIA_HALF[1],
                                          x + VIA_HALF[0], y + VIA_HALF[1]))
                    continue
                if layer not in layers:
                    continue
                half = width // 2
                for (x1, y1), (x2, y2) in zip(resolved, resolved[1:]):
                    box = (name, layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                    found.append(box)
                    if TRUNK.match(name) and section == "NETS" and layer in LAYERS:
                        trunk.append((name, layer, x1, y1, x2, y2))
    return found, trunk


def free_stretches(low, high, taken):
    stretches = []
    position = low
    for start, end in sorted(taken):
        if end <= position:
            continue
        if start > position:
            stretches.append((position, min(start, high)))
        position = max(position, end)
        if position >= high:
            break
    if position < high:
        stretches.append((position, high))
    return [(a, b) for a, b in stretches if b - a >= 2 * CLEARANCE]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tracks", type=int, default=4, help="tracks on each side of the trunk")
    parser.add_argument("--min-length", type=float, default=5.0, help="shortest trunk wire guarded, um")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text, units, tracks = read_def(arguments.def_file)
    found, trunk = shapes(text)
    if not trunk:
        raise SystemExit(f"no clock trunk wire on M6 or M7 in {arguments.def_file}")

    blockages = []
    for name, layer, x1, y1, x2, y2 in trunk:
        horizontal = LAYERS[layer] == "horizontal"
        if (horizontal and y1 != y2) or (not horizontal and x1 != x2):
            continue
        if max(abs(x2 - x1), abs(y2 - y1)) < arguments.min_length * units:
            continue
        start, count, step = tracks[(layer, "Y" if horizontal else "X")]
        across = y1 if horizontal else x1
        low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
        for offset in range(-arguments.tracks, arguments.tracks + 1):
            if offset == 0:
                continue
            track = across + offset * step
            taken = []
            for _, other_layer, a1, b1, a2, b2 in found:
                if other_layer != layer:
                    continue
                near_low, near_high = (b1, b2) if horizontal else (a1, a2)
                if near_high <= track - HALF_WIDTH - SPACING or near_low >= track + HALF_WIDTH + SPACING:
                    continue
                along_low, along_high = (a1, a2) if horizontal else (b1, b2)
                taken.append((along_low - CLEARANCE, along_high + CLEARANCE))
            for a, b in free_stretches(low, high, taken):
                if horizontal:
                    blockages.append((layer, a, track - HALF_WIDTH, b, track + HALF_WIDTH))
                else:
                    blockages.append((layer, track - HALF_WIDTH, a, track + HALF_WIDTH, b))

    # The layers above and below the trunk, over its own width: a new wire there would cross it
    for name, layer, x1, y1, x2, y2 in trunk:
        horizontal = LAYERS[layer] == "horizontal"
        if (horizontal and y1 != y2) or (not horizontal and x1 != x2):
            continue
        if max(abs(x2 - x1), abs(y2 - y1)) < arguments.min_length * units:
            continue
        level = int(layer[1:])
        for crossing in (f"M{level - 1}", f"M{level + 1}"):
            if crossing not in CROSSING_LAYERS:
                continue
            across = y1 if horizontal else x1
            low, high = (min(x1, x2), max(x1, x2)) if horizontal else (min(y1, y2), max(y1, y2))
            taken = []
            for _, other_layer, a1, b1, a2, b2 in found:
                if other_layer != crossing:
                    continue
                near_low, near_high = (b1, b2) if horizontal else (a1, a2)
                if near_high <= across - HALF_WIDTH - SPACING or near_low >= across + HALF_WIDTH + SPACING:
                    continue
                along_low, along_high = (a1, a2) if horizontal else (b1, b2)
                taken.append((along_low - CLEARANCE, along_high + CLEARANCE))
            for a, b in free_stretches(low, high, taken):
                if horizontal:
                    blockages.append((crossing, a, across - HALF_WIDTH, b, across + HALF_WIDTH))
                else:
                    blockages.append((crossing, across - HALF_WIDTH, a, across + HALF_WIDTH, b))

    with open(arguments.out, "w") as out:
        out.write(f"# Generated by eco/clamped/trunk_guard.py from {arguments.def_file}; do not edit\n")
        out.write("set trunk_guard {\n")
        for layer, a, b, c, d in blockages:
            out.write(f"    {{{layer} {a} {b} {c} {d}}}\n")
        out.write("}\n")
    length = sum(max(c - a, d - b) for _, a, b, c, d in blockages) / units
    print(f"trunk guard: {len(blockages)} blockages, {length:.1f} um, beside {len(trunk)} trunk wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
