#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan targets.

Reads build/LEVEL/place_detail.def (or --def), the kit's and the partitions' LEF views and flow/LEVEL/setup.tcl,
and prints one line per rule. Any failed rule, and any input that cannot be read, makes the exit status 1.
"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Targets of the specification (Requirements, "Targets" and "Floorplan") and of the plan ("Floorplan", "Power")
TARGETS = {
    "fft_lane": {
        "utilization_pct": 55.0,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "pin_edge": "north",
        "macros": {"fakeregfile_64x64": 1},
        "chains": [("scan_in[0]", "scan_out[0]", "clk")],
    },
    "paganin_filter": {
        "utilization_pct": 52.0,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "pin_edge": "north",
        "macros": {"fakeram_256x64": 5},
        "chains": [("scan_in[0]", "scan_out[0]", "clk")],
    },
    "uakari_pre": {
        "utilization_pct": None,
        "top_layer": "M7",
        "top_supply_layer": "M9",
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
        "channel_max_um": 12.0,
    },
}

# Placed utilization may fall short of the routed target by the growth still to come, never exceed it
PLACED_SHORTFALL_PCT = 8.0
ROUTED_TOLERANCE_PCT = 1.5
# A macro stands against an edge when a side is this close to the core boundary
AGAINST_EDGE_UM = 1.5
# The logic in front of a macro's pins is at least this deep
PIN_FACE_DEPTH_UM = 10.0
# The clock pin lies within one M5 track of the edge midpoint
MIDPOINT_TOLERANCE_UM = 0.048
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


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


# DEF: die, rows, components, pins and nets
def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(), "wire_layers": set()}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Failure(f"{path}: no UNITS")
    scale = float(units.group(1))
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise Failure(f"{path}: no rectangular DIEAREA")
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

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

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d|Pad)\b", section.group(1)))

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
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\b", entry))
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


class Checker:
    def __init__(self, level, design, masters, settings):
        self.level = level
        self.design = design
        self.masters = masters
        self.settings = settings
        self.target = TARGETS[level]
        self.failures = 0

    def report(self, rule, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
        if not passed:
            self.failures += 1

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
    def check_layers(self):
        signal = self.settings.get("flow::signal_layers", "")
        top = signal.split("-")[-1] if signal else None
        self.report("routing layers", top == self.target["top_layer"],
                    f"signal layers {signal or 'not set'}, top layer of the specification {self.target['top_layer']}")
        pin_layer = self.settings.get("pin_layer")
        pin_layers = {pin["layer"] for pin in self.design["pins"].values()
                      if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
        self.report("pin layers", pin_layers and all(layer_rank(layer) <= layer_rank(self.target["top_layer"])
                                                     for layer in pin_layers) and pin_layers == {pin_layer},
                    f"pins on {', '.join(sorted(pin_layers)) or 'no layer'}, setting {pin_layer}")
        supply = self.design["special_layers"]
        self.report("supply layers", bool(supply) and max(layer_rank(layer) for layer in supply)
                    <= layer_rank(self.target["top_supply_layer"]),
                    f"grid on {', '.join(sorted(supply, key=layer_rank)) or 'nothing'}, "
                    f"highest allowed {self.target['top_supply_layer']}")
        wires = self.design["wire_layers"]
        if wires:
            highest = max(wires, key=layer_rank)
            self.report("routed layers", layer_rank(highest) <= layer_rank(self.target["top_layer"]),
                        f"signal wires up to {highest}")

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
        routed = bool(self.design["wire_layers"])
        if routed:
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
        self.report("clock pin", abs(clock["x"] - middle) <= MIDPOINT_TOLERANCE_UM,
                    f"clk at x {clock['x']:.3f} um, edge midpoint {middle:.3f} um")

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
        rams = sorted(((name, component) for name, component in self.blocks().items()
                       if component["master"] == "fakeram_256x128"), key=lambda item: item[1]["x"])
        for index, (name, component) in enumerate(rams):
            x1, y1, x2, y2 = self.box(component)
            side, depth = self.pin_facing(name, component, core)
            expected_side = "E" if index % 2 == 0 else "W"
            north = core[3] - y2 <= AGAINST_EDGE_UM
            self.report("store macro", north and side == expected_side,
                        f"{name} {DEF_ORIENT_NAMES.get(component['orient'], component['orient'])}, "
                        f"{core[3] - y2:.2f} um below the north core edge, pins face {side} "
                        f"(pair {index // 2}, expected {expected_side})")
        for pair in range(len(rams) // 2):
            west = self.box(rams[2 * pair][1])
            east = self.box(rams[2 * pair + 1][1])
            self.report("pair channel", east[0] - west[2] >= PIN_FACE_DEPTH_UM,
                        f"pair {pair}: {east[0] - west[2]:.2f} um between the macros' pin edges")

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

        scan_flops = {name for name in components if is_scan_flop(name)}
        plain = [name for name, component in components.items()
                 if re.match(r"(DFFHQN|DFFHQx4|DFFASRHQN|DFFL|DHL|DLL)", component["master"])]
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
                if not re.match(r"(BUF|INV)", components[component]["master"]):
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
            elif master in ("fft_lane", "paganin_filter") and pin == "scan_in[0]":
                found.append((component, "scan_out[0]"))
            elif re.match(r"(BUF|INV)", master) and pin == "A":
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
                if master.startswith("BUF") and pin == "A":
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
    parser.add_argument("--settings", help="layout settings (default flow/LEVEL/setup.tcl)")
    args = parser.parse_args()

    build = Path(args.build)
    def_path = Path(args.def_path or build / args.level / "place_detail.def")
    settings_path = Path(args.settings or ROOT / "flow" / args.level / "setup.tcl")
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
        design = read_def(def_path)
        settings = read_settings(settings_path)
        checker = Checker(args.level, design, masters, settings)
        checker.check_layers()
        checker.check_utilization()
        checker.check_pins()
        checker.check_macro_counts()
        checker.check_halos()
        if args.level == "uakari_pre":
            checker.check_top_macros()
        else:
            checker.check_partition_macros()
        checker.check_chains()
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.level}: cannot check {def_path}: {error}")
        return 1
    verdict = "fails" if checker.failures else "passes"
    print(f"{args.level}: {def_path} {verdict} the floorplan and scan rules ({checker.failures} failed)")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
