#!/usr/bin/env python3
"""Holds a placed or routed level and its layout settings to the floorplan and scan targets.

Reads build/LEVEL/place_detail.def (or --def), the kit's and the partitions' LEF views, flow/LEVEL/setup.tcl and
pdn.tcl, and the outline goal of signoff/LEVEL.limits.toml, and prints one line per rule. Any failed rule, and any
input that cannot be read, makes the exit status 1.
"""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the specification (Requirements, "Targets" and "Floorplan") and of the plan ("Floorplan", "Power").
# The outlines are those fixed at RTL freeze. The locked limits' die-area goal is checked against them, and they
# stand alone where the limits carry no such goal.
TARGETS = {
    "fft_lane": {
        "outline_um": (61.848, 112.320),
        "utilization_pct": 55.0,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "strap_layers": ["M6"],
        "pin_edge": "north",
        "macros": {"fakeregfile_64x64": 1},
        "chains": [("scan_in[0]", "scan_out[0]", "clk")],
    },
    "paganin_filter": {
        "outline_um": (97.944, 112.320),
        "utilization_pct": 52.0,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "strap_layers": ["M6"],
        "pin_edge": "north",
        "macros": {"fakeram_256x64": 5},
        "chains": [("scan_in[0]", "scan_out[0]", "clk")],
    },
    "uakari_pre": {
        "outline_um": (461.208, 230.604),
        "aspect": 2,
        "utilization_pct": None,
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "strap_layers": ["M8", "M9"],
        "pin_edge": "south",
        "macros": {"fakeram_256x128": 16, "fft_lane": 4, "paganin_filter": 1},
        "chains": [
            ("scan_in[0]", "scan_out[0]", "clk"),
            ("scan_in[1]", "scan_out[1]", "clk"),
            ("scan_in[2]", "scan_out[2]", "pclk"),
            ("scan_in[3]", "scan_out[3]", "u_lane0"),
            ("scan_in[4]", "scan_out[4]", "u_lane1"),
            ("scan_in[5]", "scan_out[5]", "u_lane2"),
            ("scan_in[6]", "scan_out[6]", "u_lane3"),
            ("scan_in[7]", "scan_out[7]", "u_filter"),
        ],
        "partition_order": ["u_lane0", "u_lane1", "u_filter", "u_lane2", "u_lane3"],
        "partition_orient": {"u_lane0": "N", "u_lane1": "N", "u_filter": "N", "u_lane2": "FN", "u_lane3": "FN"},
        "lane_mirror": [("u_lane0", "u_lane3"), ("u_lane1", "u_lane2")],
        "mirror_axis": "u_filter",
        "channel_max_um": 12.0,
    },
}

# Placed utilization may fall short of the routed target by the growth still to come, never exceed it. The routed
# tolerance is the utilization check's.
PLACED_SHORTFALL_PCT = 8.0
ROUTED_TOLERANCE_PCT = 1.0
# A macro stands against an edge when a side is this close to the core boundary
AGAINST_EDGE_UM = 1.5
# The logic in front of a macro's pins is at least this deep
PIN_FACE_DEPTH_UM = 10.0
# The clock pin lies within one M5 track of the edge midpoint, which is less than any level's pin pitch
MIDPOINT_TOLERANCE_UM = 0.048
# Mirrored lanes stand within one placement site of their mirror positions
MIRROR_TOLERANCE_UM = 0.054
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
OUTLINE_GOAL = "die_area_um2"


class Failure(Exception):
    pass


def layer_rank(name):
    if name not in LAYER_ORDER:
        raise Failure(f"unknown layer {name}")
    return LAYER_ORDER.index(name)


# LEF: sizes, classes and pin sides
def read_lef(path, masters):
    text = Path(path).read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            raise Failure(f"{path}: {name} has no SIZE")
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            rects = [tuple(float(v) for v in r) for r in
                     re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = {
                "use": use.group(1) if use else "SIGNAL",
                "rects": rects,
                "direction": direction.group(1) if direction else "INPUT",
            }
        masters[name] = {
            "width": float(size.group(1)),
            "height": float(size.group(2)),
            "class": kind.group(1) if kind else "CORE",
            "pins": pins,
        }


def signal_pin_side(master):
    """Side of a block in R0 on which all its signal pins lie, or None."""
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x1, y1, x2, y2 in pin["rects"]:
            distances = {"W": x1, "E": master["width"] - x2, "S": y1, "N": master["height"] - y2}
            sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else None


# Orientation of a side after a DEF orientation
ORIENT_MAP = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
}
DEF_ORIENT_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


# Vias of the technology LEF, by the metal layers that they join
def read_tech_vias(path):
    vias = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1\s*$", text, re.S | re.M):
        vias[match.group(1)] = set(re.findall(r"LAYER\s+(M\d|Pad)\s*;", match.group(0)))
    if not vias:
        raise Failure(f"{path}: no VIA definitions")
    return vias


ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ROUTE_WORDS = {"MASK", "RECT", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE", "+"}


def route_statements(text):
    """Statements of a net's routing: the layer, the width of a special wire, the points and the vias.

    The routing ends at the first net attribute after it (a '+' followed by anything but a shape or a mask)."""
    tokens = text.split()
    statements = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in ROUTE_KEYWORDS | {"SHAPE", "MASK"}:
            break
        if token in ROUTE_KEYWORDS and index + 1 < len(tokens):
            statements.append({"layer": tokens[index + 1], "tokens": []})
            index += 2
            continue
        if statements:
            statements[-1]["tokens"].append(token)
        index += 1
    for statement in statements:
        words = statement.pop("tokens")
        statement["points"] = words.count("(")
        statement["width"] = int(words[0]) if words and re.fullmatch(r"\d+", words[0]) else None
        statement["shape"] = words[words.index("SHAPE") + 1] if "SHAPE" in words[:-1] else None
        vias = []
        skip = False
        for word in words:
            if skip:
                skip = False
            elif word in ("MASK", "SHAPE", "STYLE", "TAPERRULE"):
                skip = True
            elif word not in ROUTE_WORDS and re.match(r"[A-Za-z_]", word):
                vias.append(word)
        statement["vias"] = vias
    return statements


# DEF: die, rows, components, pins and nets
def read_def(path, tech_vias):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "rails": {}, "special_layers": set(),
              "wire_layers": set(), "wire_vias": set()}
    name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not name:
        raise Failure(f"{path}: no DESIGN")
    design["name"] = name.group(1)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Failure(f"{path}: no UNITS")
    scale = float(units.group(1))
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    if not die:
        raise Failure(f"{path}: no rectangular DIEAREA")
    design["die_dbu"] = tuple(int(v) for v in die.groups())
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    # Vias that the DEF generates, by the metal layers that they join
    vias = {name: set(layers) for name, layers in tech_vias.items()}
    section = re.search(r"^VIAS\s+(\d+)\s*;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        entries = [entry for entry in section.group(2).split(";") if entry.strip()]
        for entry in entries:
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                raise Failure(f"{path}: unread via entry {entry.strip()[:60]}")
            layers = set(re.findall(r"\+\s+LAYERS\s+(M\d|Pad)\s+\S+\s+(M\d|Pad)", entry))
            layers = {layer for pair in layers for layer in pair}
            layers |= set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(M\d|Pad)\b", entry))
            if not layers:
                raise Failure(f"{path}: via {words[1]} has no metal layers")
            vias[words[1]] = layers
        if len(entries) != int(section.group(1)):
            raise Failure(f"{path}: read {len(entries)} vias of {section.group(1)}")

    design["vias"] = vias

    def via_layers(name):
        if name not in vias:
            raise Failure(f"{path}: unknown via {name}")
        return vias[name]

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS")
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][name] = {
            "master": master,
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "x_dbu": int(placed.group(2)) if placed else None,
            "y_dbu": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    if len(design["components"]) != int(section.group(1)):
        raise Failure(f"{path}: read {len(design['components'])} components of {section.group(1)}")

    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no PINS")
    for entry in section.group(2).split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["pins"][name] = {
            "net": net.group(1) if net else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
        }
    if len(design["pins"]) != int(section.group(1)):
        raise Failure(f"{path}: read {len(design['pins'])} pins of {section.group(1)}")

    # Supply nets: the layers of every wire and via, and the layers that carry straps
    section = re.search(r"^SPECIALNETS\s+(\d+)\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        entries = [entry for entry in re.split(r";\s*\n", section.group(2)) if entry.strip()]
        for entry in entries:
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                raise Failure(f"{path}: unread special net entry {entry.strip()[:60]}")
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            rail = {"use": use.group(1) if use else "SIGNAL", "layers": set(), "straps": set()}
            rail["layers"].update(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(M\d|Pad)\b", entry))
            routing = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\b", entry)
            if routing:
                for statement in route_statements(entry[routing.start() + 1:]):
                    rail["layers"].add(statement["layer"])
                    for via in statement["vias"]:
                        rail["layers"].update(via_layers(via))
                    if statement["shape"] == "STRIPE" and statement["width"] and statement["points"] >= 2 \
                            and not statement["vias"]:
                        rail["straps"].add(statement["layer"])
            design["rails"][words[1]] = rail
            design["special_layers"] |= rail["layers"]
        if len(entries) != int(section.group(1)):
            raise Failure(f"{path}: read {len(entries)} special nets of {section.group(1)}")

    # Signal nets: connections, and the layers of every wire and via
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no NETS")
    for entry in re.split(r";\s*\n", section.group(2)):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][name] = connections
        routing = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
        if routing:
            for statement in route_statements(entry[routing.start() + 1:]):
                design["wire_layers"].add(statement["layer"])
                for via in statement["vias"]:
                    design["wire_vias"].add(via)
                    design["wire_layers"].update(via_layers(via))
    if len(design["nets"]) != int(section.group(1)):
        raise Failure(f"{path}: read {len(design['nets'])} nets of {section.group(1)}")
    return design


# Settings of the level's layout flow
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\S+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


# Layers of the power grid's straps in the level's grid script
def read_grid_layers(path):
    layers = re.findall(r"^\s*add_pdn_stripe\b.*?-layer\s+(\S+)", Path(path).read_text(), re.M)
    if not layers:
        raise Failure(f"{path}: no add_pdn_stripe")
    return set(layers)


def shown(path):
    path = Path(path).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# Outline goal of the locked limits, else the die area of the script's own outline
def read_outline_goal(path, level):
    width, height = TARGETS[level]["outline_um"]
    if not Path(path).is_file():
        area = round(width * height, 3)
        return area, area, f"no {shown(path)}, outline of the script"
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == OUTLINE_GOAL]
    if len(goals) > 1:
        raise Failure(f"{path}: {len(goals)} {OUTLINE_GOAL} goals")
    if not goals:
        area = round(width * height, 3)
        return area, area, f"no {OUTLINE_GOAL} goal in {shown(path)}, outline of the script"
    goal = goals[0]
    if "min" not in goal or "max" not in goal:
        raise Failure(f"{path}: the {OUTLINE_GOAL} goal needs both min and max")
    return float(goal["min"]), float(goal["max"]), f"goal of {shown(path)}"


# Orientation after mirroring about a vertical axis
MIRROR_Y = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
REPEATER = re.compile(r"(BUF|INV|HB\d)")


class Checker:
    def __init__(self, level, design, masters, settings, grid_layers=None, outline_goal=None, routed=False):
        self.level = level
        self.design = design
        self.masters = masters
        self.settings = settings
        self.grid_layers = grid_layers or set()
        self.outline_goal = outline_goal
        self.routed = routed
        self.target = TARGETS[level]
        self.failures = 0

    def report(self, rule, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
        if not passed:
            self.failures += 1

    def skip(self, rule, reason):
        print(f"SKIP {rule}: {reason}")

    def master(self, name):
        if name not in self.masters:
            raise Failure(f"no LEF view of {name}")
        return self.masters[name]

    def box(self, component):
        master = self.master(component["master"])
        width, height = master["width"], master["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def core(self):
        if not self.design["rows"]:
            raise Failure("the DEF has no rows")
        xs = [row[0] for row in self.design["rows"]] + [row[0] + row[2] * row[3] for row in self.design["rows"]]
        ys = [row[1] for row in self.design["rows"]]
        site_height = self.master_site_height()
        return (min(xs), min(ys), max(xs), max(ys) + site_height)

    def master_site_height(self):
        return 0.27

    def blocks(self):
        return {name: component for name, component in self.design["components"].items()
                if self.master(component["master"])["class"] == "BLOCK"}

    # Rules
    def check_outline(self):
        x1, y1, x2, y2 = self.design["die_dbu"]
        scale = self.design["scale"]
        width, height = (x2 - x1) / scale, (y2 - y1) / scale
        goal_width, goal_height = self.target["outline_um"]
        grid = 1 / scale
        low, high, source = self.outline_goal
        area = round(width * height, 3)
        size_matches = abs(width - goal_width) <= grid / 2 and abs(height - goal_height) <= grid / 2
        goal_area = round(goal_width * goal_height, 3)
        self.report("die outline", size_matches and low <= area <= high and low <= goal_area <= high,
                    f"{width:.3f} x {height:.3f} um = {area:.1f} um2, outline {goal_width:.3f} x {goal_height:.3f} um "
                    f"and {low:g} to {high:g} um2 ({source})")
        aspect = self.target.get("aspect")
        if aspect:
            excess = (x2 - x1) - aspect * (y2 - y1)
            self.report("outline ratio", abs(excess) <= 1,
                        f"width {width:.3f} um, {aspect} times the height {aspect * height:.3f} um, "
                        f"{excess} database units apart (at most 1, the DEF grid of {grid:g} um)")

    def check_layers(self):
        signal = self.settings.get("flow::signal_layers", "")
        clock = self.settings.get("flow::clock_layers", "")
        top = signal.split("-")[-1] if signal else None
        clock_top = clock.split("-")[-1] if clock else None
        ceiling = layer_rank(self.target["top_layer"])
        self.report("routing layers", top == self.target["top_layer"] and clock_top is not None
                    and layer_rank(clock_top) <= ceiling,
                    f"signal layers {signal or 'not set'}, clock layers {clock or 'not set'}, "
                    f"top layer of the specification {self.target['top_layer']}")
        pin_layer = self.settings.get("pin_layer")
        pin_layers = {pin["layer"] for pin in self.design["pins"].values()
                      if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
        self.report("pin layers", pin_layers and all(layer_rank(layer) <= ceiling for layer in pin_layers)
                    and pin_layers == {pin_layer},
                    f"pins on {', '.join(sorted(pin_layers)) or 'no layer'}, setting {pin_layer}")
        if not self.routed:
            self.skip("routed layers", "placed design, signal wires are checked on the routed one")
            return
        wires = self.design["wire_layers"]
        above = sorted(via for via in self.design["wire_vias"]
                       if max(layer_rank(layer) for layer in self.design["vias"][via]) > ceiling)
        self.report("routed layers", bool(wires) and max(layer_rank(layer) for layer in wires) <= ceiling,
                    f"signal wires and vias on {', '.join(sorted(wires, key=layer_rank)) or 'nothing'}, "
                    f"highest allowed {self.target['top_layer']}"
                    + (f", vias above it: {' '.join(above)}" if above else ""))

    def check_power(self):
        ceiling = layer_rank(self.target["top_supply_layer"])
        straps = set(self.target["strap_layers"])
        grid = self.grid_layers
        self.report("grid setting", straps <= grid and max(layer_rank(layer) for layer in grid) <= ceiling,
                    f"straps on {', '.join(sorted(grid, key=layer_rank))}, "
                    f"needs {' and '.join(sorted(straps, key=layer_rank))} and nothing above "
                    f"{self.target['top_supply_layer']}")
        supply = self.design["special_layers"]
        self.report("supply layers", bool(supply) and max(layer_rank(layer) for layer in supply) <= ceiling,
                    f"grid on {', '.join(sorted(supply, key=layer_rank)) or 'nothing'}, "
                    f"highest allowed {self.target['top_supply_layer']}")
        rails = {name: rail for name, rail in self.design["rails"].items() if rail["use"] in ("POWER", "GROUND")}
        missing = [f"{name} {layer}" for name, rail in sorted(rails.items())
                   for layer in sorted(straps - rail["straps"], key=layer_rank)]
        carried = "; ".join(f"{name} {', '.join(sorted(rail['straps'], key=layer_rank)) or 'nothing'}"
                            for name, rail in sorted(rails.items()))
        self.report("power straps", len(rails) >= 2 and not missing,
                    f"{len(rails)} supply nets, straps on {carried}, "
                    + (f"missing {' '.join(missing)}" if missing
                       else f"each carries {' and '.join(sorted(straps, key=layer_rank))}"))

    def check_utilization(self):
        target = self.target["utilization_pct"]
        if target is None:
            return
        setting = float(self.settings.get("utilization_target", "nan")) * 100
        self.report("utilization setting", abs(setting - target) < 1e-6,
                    f"flow aims at {setting:.1f}%, specification {target:.1f}%")
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = 0.0
        for component in self.design["components"].values():
            master = self.master(component["master"])
            if re.match(r"(FILLER|DECAP)", component["master"]):
                continue
            used += master["width"] * master["height"]
        percent = 100.0 * used / core_area
        if self.routed:
            passed = abs(percent - target) <= ROUTED_TOLERANCE_PCT
            bound = f"within {ROUTED_TOLERANCE_PCT} points after routing"
        else:
            passed = target - PLACED_SHORTFALL_PCT <= percent <= target
            bound = f"from {target - PLACED_SHORTFALL_PCT:.1f}% to {target:.1f}% before routing"
        self.report("utilization", passed, f"{percent:.2f}% of a {core_area:.1f} um2 core, {bound}")

    def check_pins(self):
        x1, y1, x2, y2 = self.design["die"]
        edge = self.target["pin_edge"]
        edge_y = y2 if edge == "north" else y1
        wrong = []
        for name, pin in self.design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None or abs(pin["y"] - edge_y) > 0.5:
                wrong.append(name)
        self.report("pin edge", not wrong, f"{len(self.design['pins'])} pins, "
                    + (f"off the {edge} edge: {' '.join(wrong[:8])}" if wrong else f"all signals on the {edge} edge"))
        clock = self.design["pins"].get("clk")
        if clock is None or clock["x"] is None:
            self.report("clock pin", False, "no placed clk pin")
            return
        middle = (x1 + x2) / 2
        positions = sorted(pin["x"] for pin in self.design["pins"].values()
                           if pin["use"] not in ("POWER", "GROUND") and pin["x"] is not None
                           and abs(pin["y"] - edge_y) <= 0.5)
        pitch = min((b - a for a, b in zip(positions, positions[1:])), default=0.0)
        self.report("clock pin", abs(clock["x"] - middle) <= MIDPOINT_TOLERANCE_UM,
                    f"clk at x {clock['x']:.3f} um, {abs(clock['x'] - middle):.3f} um from the edge midpoint "
                    f"{middle:.3f} um (tolerance {MIDPOINT_TOLERANCE_UM} um, one M5 track; least pin pitch "
                    f"{pitch:.3f} um)")

    def check_macro_counts(self):
        counts = {}
        for component in self.blocks().values():
            counts[component["master"]] = counts.get(component["master"], 0) + 1
        self.report("macros", counts == self.target["macros"],
                    f"found {counts}, expected {self.target['macros']}")

    def check_halos(self):
        halo = [float(value) for value in self.settings.get("macro_halo", "0 0").split()]
        blocks = self.blocks()
        boxes = []
        for name, component in blocks.items():
            if component["status"] == "UNPLACED":
                self.report("macro placed", False, f"{name} is not placed")
                continue
            x1, y1, x2, y2 = self.box(component)
            boxes.append((name, (x1 - halo[0], y1 - halo[1], x2 + halo[0], y2 + halo[1])))
        intruders = []
        for name, component in self.design["components"].items():
            if name in blocks or component["x"] is None:
                continue
            cx1, cy1, cx2, cy2 = self.box(component)
            for block, (hx1, hy1, hx2, hy2) in boxes:
                if cx1 < hx2 - 1e-6 and hx1 < cx2 - 1e-6 and cy1 < hy2 - 1e-6 and hy1 < cy2 - 1e-6:
                    intruders.append(f"{name} near {block}")
        self.report("macro keep-outs", not intruders,
                    f"halo {halo[0]} x {halo[1]} um around {len(boxes)} macros"
                    + (f", cells inside: {'; '.join(intruders[:5])}" if intruders else ", no cell inside"))

    def pin_facing(self, name, component, core):
        master = self.master(component["master"])
        side = signal_pin_side(master)
        if side is None:
            return None, None
        side = ORIENT_MAP[component["orient"]][side]
        x1, y1, x2, y2 = self.box(component)
        depth = {"W": x1 - core[0], "E": core[2] - x2, "S": y1 - core[1], "N": core[3] - y2}[side]
        return side, depth

    def check_partition_macros(self):
        core = self.core()
        for name, component in sorted(self.blocks().items()):
            x1, y1, x2, y2 = self.box(component)
            gaps = [x1 - core[0], y1 - core[1], core[2] - x2, core[3] - y2]
            against = min(gaps) <= AGAINST_EDGE_UM
            side, depth = self.pin_facing(name, component, core)
            facing = side is not None and depth >= PIN_FACE_DEPTH_UM
            self.report("macro placement", against and facing,
                        f"{name} {DEF_ORIENT_NAMES.get(component['orient'], component['orient'])}, "
                        f"{min(gaps):.2f} um from the core edge, pins face {side} "
                        f"with {depth if depth is not None else 0:.1f} um of logic in front")

    def check_top_macros(self):
        core = self.core()

        # Store pairs, by the pair and bank in each macro's name: bank 0 on the west, facing east
        pairs = {}
        for name, component in self.blocks().items():
            if component["master"] != "fakeram_256x128":
                continue
            match = re.search(r"gen_pair\\?\[(\d+)\\?\].*gen_bank\\?\[(\d+)\\?\]", name)
            if not match:
                raise Failure(f"store macro {name} has no pair and bank in its name")
            pairs.setdefault(int(match.group(1)), {})[int(match.group(2))] = (name, component)
        for pair, banks in sorted(pairs.items()):
            for bank, (name, component) in sorted(banks.items()):
                x1, y1, x2, y2 = self.box(component)
                side, depth = self.pin_facing(name, component, core)
                expected_side = "E" if bank == 0 else "W"
                north = core[3] - y2 <= AGAINST_EDGE_UM
                self.report("store macro", north and side == expected_side,
                            f"{name} {DEF_ORIENT_NAMES.get(component['orient'], component['orient'])}, "
                            f"{core[3] - y2:.2f} um below the north core edge, pins face {side} "
                            f"(pair {pair}, expected {expected_side})")
            if sorted(banks) != [0, 1]:
                self.report("pair mirror", False, f"pair {pair}: banks {sorted(banks)}, expected 0 and 1")
                continue
            west, east = banks[0][1], banks[1][1]
            west_box, east_box = self.box(west), self.box(east)
            axis = (west_box[2] + east_box[0]) / 2
            mirrored = (west["master"] == east["master"] and MIRROR_Y.get(west["orient"]) == east["orient"]
                        and west["y_dbu"] == east["y_dbu"] and west_box[2] < east_box[0])
            self.report("pair mirror", mirrored,
                        f"pair {pair}: {DEF_ORIENT_NAMES.get(west['orient'], west['orient'])} at y {west['y']:.3f} um "
                        f"west and {DEF_ORIENT_NAMES.get(east['orient'], east['orient'])} at y {east['y']:.3f} um "
                        f"east of the channel at x {axis:.3f} um")
            self.report("pair channel", east_box[0] - west_box[2] >= PIN_FACE_DEPTH_UM,
                        f"pair {pair}: {east_box[0] - west_box[2]:.2f} um between the macros' pin edges")
        self.report("store pairs", sorted(pairs) == list(range(8)), f"pairs {' '.join(map(str, sorted(pairs)))}")

        blocks = self.blocks()
        order = self.target["partition_order"]
        missing = [name for name in order if name not in blocks]
        if missing:
            self.report("partitions", False, f"missing {' '.join(missing)}")
            return
        placed = sorted(order, key=lambda name: blocks[name]["x"])
        self.report("partition order", placed == order, f"west to east {' '.join(placed)}")
        for name in order:
            orient = blocks[name]["orient"]
            expected = self.target["partition_orient"][name]
            self.report("partition orientation", orient == expected,
                        f"{name} {DEF_ORIENT_NAMES.get(orient, orient)}, "
                        f"expected {DEF_ORIENT_NAMES.get(expected, expected)}")
        for west, east in zip(order, order[1:]):
            channel = self.box(blocks[east])[0] - self.box(blocks[west])[2]
            self.report("partition channel", 0 < channel <= self.target["channel_max_um"],
                        f"{west} to {east}: {channel:.2f} um, at most {self.target['channel_max_um']} um")

        # Lanes on the east are the mirror images of those on the west, about the filter's centre line
        axis_box = self.box(blocks[self.target["mirror_axis"]])
        axis = (axis_box[0] + axis_box[2]) / 2
        for west, east in self.target["lane_mirror"]:
            west_box, east_box = self.box(blocks[west]), self.box(blocks[east])
            west_distance = axis - (west_box[0] + west_box[2]) / 2
            east_distance = (east_box[0] + east_box[2]) / 2 - axis
            same_row = blocks[west]["y_dbu"] == blocks[east]["y_dbu"]
            mirrored = (abs(east_distance - west_distance) <= MIRROR_TOLERANCE_UM and same_row
                        and MIRROR_Y.get(blocks[west]["orient"]) == blocks[east]["orient"])
            west_orient = DEF_ORIENT_NAMES.get(blocks[west]["orient"], blocks[west]["orient"])
            east_orient = DEF_ORIENT_NAMES.get(blocks[east]["orient"], blocks[east]["orient"])
            self.report("lane mirror", mirrored,
                        f"{east} {east_orient} {east_distance:.3f} um east and {west} {west_orient} "
                        f"{west_distance:.3f} um west of the filter's centre line at x {axis:.3f} um, "
                        + ("at the same y" if same_row else
                           f"at y {blocks[east]['y']:.3f} and {blocks[west]['y']:.3f} um")
                        + f" (tolerance {MIRROR_TOLERANCE_UM} um, one site)")

    # Scan: chains are traced from each scan input port through SI and QN pins (and buffers) to the output port
    def check_chains(self):
        pins_of = {}
        net_of_pin = {}
        for net, connections in self.design["nets"].items():
            for component, pin in connections:
                net_of_pin[(component, pin)] = net
        for net, connections in self.design["nets"].items():
            pins_of[net] = connections
        port_net = {name: pin["net"] for name, pin in self.design["pins"].items()}
        components = self.design["components"]

        def is_scan_flop(name):
            return components.get(name, {}).get("master", "").startswith("SDFH")

        # Spare flops (spare_*) wait for a metal-only change with their scan enable tied low, so no chain takes them.
        scan_flops = {name for name in components if is_scan_flop(name) and not name.startswith("spare_")}
        plain = [name for name, component in components.items()
                 if re.match(r"(DFFHQN|DFFHQx4|DFFASRHQN|DFFL|DHL|DLL)", component["master"])
                 and not (component["master"].startswith("DLL") and name.startswith("scan_lockup_"))]
        self.report("scan flops", not plain and bool(scan_flops),
                    f"{len(scan_flops)} scan flops, {len(plain)} registers without scan"
                    + (f" ({' '.join(plain[:5])})" if plain else ""))

        first_stage = self.settings.get("synchronizer_first_stage", "*.stage1$_*")
        first_stage_pattern = re.compile(
            "^" + re.escape(first_stage).replace(r"\*", ".*").replace(r"\?", ".") + "$")
        covered = set()
        for scan_in, scan_out, owner in self.target["chains"]:
            net = port_net.get(scan_in)
            out_net = port_net.get(scan_out)
            if net is None or out_net is None:
                self.report("scan chain", False, f"{scan_in} to {scan_out}: port missing")
                continue
            chain = []
            fault = None
            seen = set()
            while True:
                if net in seen:
                    fault = f"loop at net {net}"
                    break
                seen.add(net)
                if net == out_net:
                    break
                nexts = self.chain_successors(net, out_net, pins_of, net_of_pin)
                if len(nexts) != 1:
                    fault = f"{len(nexts)} chain successors on net {net}"
                    break
                component, output = nexts[0]
                if not REPEATER.match(components[component]["master"]):
                    chain.append(component)
                net = net_of_pin.get((component, output))
                if net is None:
                    fault = f"{component}/{output} drives nothing"
                    break
            flops = [name for name in chain if is_scan_flop(name)]
            covered.update(flops)
            if fault is None and not chain:
                fault = "no scan flop"
            if fault is None and flops and first_stage_pattern.match(flops[-1]):
                fault = f"ends on synchronizer first stage {flops[-1]}"
            for first, second in zip(flops, flops[1:]):
                if fault is None and first_stage_pattern.match(first) and \
                        second != first.replace(".stage1$", ".stage2$"):
                    fault = f"synchronizer stage {first} feeds {second}, not its own second stage"
            if fault is None and owner.startswith("u_") and chain != [owner]:
                fault = f"passes {' '.join(chain[:3])} instead of partition {owner}"
            if fault is None and not owner.startswith("u_"):
                clocks = {self.clock_port(flop, pins_of, net_of_pin) for flop in flops}
                if clocks != {owner}:
                    fault = f"flops on clocks {' '.join(sorted(str(clock) for clock in clocks))}"
            self.report("scan chain", fault is None,
                        f"{scan_in} to {scan_out} ({owner}): {len(flops)} flops"
                        + (f", {fault}" if fault else f", last {flops[-1] if flops else chain[-1]}"))
        left = scan_flops - covered
        self.report("chain coverage", not left,
                    f"{len(covered)} of {len(scan_flops)} scan flops on chains"
                    + (f", left out: {' '.join(sorted(left)[:5])}" if left else ""))
        self.check_enable(port_net, pins_of, net_of_pin, scan_flops)

    def chain_successors(self, net, out_net, pins_of, net_of_pin, seen=None):
        """Scan inputs that a net feeds, directly or through buffers and inverters that repair put on the way."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = []
        for component, pin in pins_of.get(net, []):
            if component == "PIN":
                continue
            master = self.design["components"][component]["master"]
            if pin == "SI" and master.startswith("SDFH"):
                found.append((component, "QN"))
            elif pin == "D" and master.startswith("DLL") and component.startswith("scan_lockup_"):
                found.append((component, "Q"))
            elif master in ("fft_lane", "paganin_filter") and pin == "scan_in[0]":
                found.append((component, "scan_out[0]"))
            elif REPEATER.match(master) and pin == "A":
                below = net_of_pin.get((component, "Y"))
                if below == out_net or self.chain_successors(below, out_net, pins_of, net_of_pin, seen):
                    found.append((component, "Y"))
        return found

    def clock_port(self, flop, pins_of, net_of_pin):
        """Clock port behind a register's clock pin, through clock gates, buffers and inverters."""
        net = net_of_pin.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for component, pin in pins_of.get(net, []):
                if component == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        return pin
                    continue
                master = self.master(self.design["components"][component]["master"])
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver = component
            if driver is None:
                return None
            through = "CLK" if (driver, "CLK") in net_of_pin else "A"
            net = net_of_pin.get((driver, through))
        return None

    def loads(self, net, pins_of):
        result = []
        for component, pin in pins_of.get(net, []):
            if component == "PIN":
                continue
            master = self.master(self.design["components"][component]["master"])
            if master["pins"].get(pin, {}).get("direction") != "OUTPUT":
                result.append((component, pin))
        return result

    def check_enable(self, port_net, pins_of, net_of_pin, scan_flops):
        fanout_limit = int(self.settings.get("test_fanout", "24"))
        reached = set()
        largest = 0
        frontier = [port_net.get("scan_en")]
        while frontier:
            net = frontier.pop()
            if net is None:
                continue
            loads = self.loads(net, pins_of)
            largest = max(largest, len(loads))
            for component, pin in loads:
                master = self.design["components"][component]["master"]
                if REPEATER.match(master) and not master.startswith("INV") and pin == "A":
                    frontier.append(net_of_pin.get((component, "Y")))
                elif pin in ("SE", "scan_en"):
                    reached.add(component)
        partitions = {name for name, component in self.design["components"].items()
                      if component["master"] in ("fft_lane", "paganin_filter")}
        missing = (scan_flops | partitions) - reached
        self.report("scan enable", not missing and largest <= fanout_limit,
                    f"scan_en reaches {len(reached & scan_flops)} of {len(scan_flops)} scan flops"
                    f" and {len(reached & partitions)} of {len(partitions)} partitions through buffers, "
                    f"largest fanout {largest} (at most {fanout_limit})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--build", default=str(ROOT / "build"), help="build folder of the levels (default build)")
    parser.add_argument("--def", dest="def_path", help="placed DEF (default BUILD/LEVEL/place_detail.def)")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is the routed layout: its signal wires are checked and utilization is routed")
    parser.add_argument("--settings", help="layout settings (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--grid", help="power grid script (default flow/LEVEL/pdn.tcl)")
    parser.add_argument("--limits", help="locked limits with the outline goal (default signoff/LEVEL.limits.toml)")
    args = parser.parse_args()

    build = Path(args.build)
    def_path = Path(args.def_path or build / args.level / "place_detail.def")
    settings_path = Path(args.settings or ROOT / "flow" / args.level / "setup.tcl")
    grid_path = Path(args.grid or ROOT / "flow" / args.level / "pdn.tcl")
    limits_path = Path(args.limits or ROOT / "signoff" / f"{args.level}.limits.toml")
    try:
        platform = Path(os.environ.get("FLOW_HOME") or "/opt/orfs/flow") / "platforms" / "asap7" / "lef"
        if not platform.is_dir():
            raise Failure(f"no kit LEF views in {platform}")
        masters = {}
        for flavour in ("R", "L", "SL"):
            read_lef(platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef", masters)
        for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"):
            read_lef(platform / f"{name}.lef", masters)
        if args.level == "uakari_pre":
            for block in ("fft_lane", "paganin_filter"):
                read_lef(build / block / f"{block}.lef", masters)
        tech_vias = read_tech_vias(platform / "asap7_tech_1x_201209.lef")
        design = read_def(def_path, tech_vias)
        if design["name"] != args.level:
            raise Failure(f"the DEF holds {design['name']}, not {args.level}")
        settings = read_settings(settings_path)
        grid_layers = read_grid_layers(grid_path)
        outline_goal = read_outline_goal(limits_path, args.level)
        checker = Checker(args.level, design, masters, settings, grid_layers, outline_goal, args.routed)
        checker.check_outline()
        checker.check_layers()
        checker.check_power()
        checker.check_utilization()
        checker.check_pins()
        checker.check_macro_counts()
        checker.check_halos()
        if args.level == "uakari_pre":
            checker.check_top_macros()
        else:
            checker.check_partition_macros()
        checker.check_chains()
    except (Failure, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {args.level}: cannot check {def_path}: {type(error).__name__}: {error}")
        return 1
    verdict = "fails" if checker.failures else "passes"
    print(f"{args.level}: {def_path} {verdict} the floorplan and scan rules ({checker.failures} failed)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
