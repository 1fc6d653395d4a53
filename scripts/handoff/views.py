"""Pins and clock insertion read from the hand-off's LEF and Liberty views."""

import re


class ViewError(Exception):
    pass


def lef_pins(path):
    pins = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            pins[name] = {"direction": None, "use": None, "layers": set()}
        elif name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1]
        elif name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif name and words[:1] == ["LAYER"]:
            pins[name]["layers"].add(words[1])
        elif name and words[:1] == ["RECT"]:
            pins[name].setdefault("rects", []).append(tuple(float(value) for value in words[1:5]))
        elif name and words[:2] == ["END", name]:
            name = None
    return pins


def liberty_pins(path):
    text = path.read_text()
    pins = set(re.findall(r'^\s*pin\("?([^")]+)"?\)', text, re.M))
    widths = {}
    for name, body in re.findall(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        low = re.search(r"bit_from\s*:\s*(\d+)", body)
        high = re.search(r"bit_to\s*:\s*(\d+)", body)
        if low and high:
            widths[name] = (int(low.group(1)), int(high.group(1)))
    for bus, kind in re.findall(r'bus\("?(\w+)"?\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', text):
        if kind not in widths:
            raise ViewError(f"{path}: bus {bus} has type {kind} without a width")
        first, last = widths[kind]
        pins |= {f"{bus}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)}
        pins.discard(bus)
    return pins


def check_views_agree(lef, liberty):
    signals = {name for name, pin in lef_pins(lef).items() if pin["use"] not in ("POWER", "GROUND")}
    timed = liberty_pins(liberty)
    if signals != timed:
        only_lef = sorted(signals - timed)[:5]
        only_lib = sorted(timed - signals)[:5]
        raise ViewError(f"{lef} and {liberty} differ in pins: LEF only {only_lef}, Liberty only {only_lib}")
    return len(signals)


def clock_tree_insertion(path, clock):
    """Least and largest rising insertion of a clock pin at the first slew of its clock tree tables (ps)."""
    delays = clock_tree_delays(path, clock)
    return delays["min_clock_tree_path"][1], delays["max_clock_tree_path"][1]


def clock_tree_delays(path, clock):
    """First input slew and rising insertion there of a clock pin's min and max clock tree tables (ps)."""
    text = path.read_text()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        first = re.search(r'index_1\("\s*([-\d.eE+]+)', body)
        if first:
            templates[name] = float(first.group(1))
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise ViewError(f"{path} has no pin {clock}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(kind + r'.*?cell_rise\(([^)]*)\)\s*\{\s*values\("([-\d.]+)', block, re.S)
        if not match:
            raise ViewError(f"{path}: pin {clock} has no {kind}")
        template = match.group(1).strip()
        if template == "scalar":
            slew = 0.0
        elif template in templates:
            slew = templates[template]
        else:
            raise ViewError(f"{path}: pin {clock} {kind} uses template {template}, which has no index_1")
        found[kind] = (slew, float(match.group(2)))
    return found


def pin_rows(lef, separate=("scan_in", "scan_out")):
    """Signal pins of a LEF by bus, west to east: name, count, direction, x range (um), edge and layers."""
    pins = lef_pins(lef)
    buses = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin.get("rects"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        key = name if base in separate else base
        bus = buses.setdefault(key, {"count": 0, "direction": pin["direction"].lower(), "x": [], "y": [],
                                     "layers": set()})
        bus["count"] += 1
        bus["x"] += [(rect[0] + rect[2]) / 2 for rect in pin["rects"]]
        bus["y"] += [(rect[1] + rect[3]) / 2 for rect in pin["rects"]]
        bus["layers"] |= pin["layers"]
    rows = []
    for key, bus in sorted(buses.items(), key=lambda item: (min(item[1]["x"]), item[0])):
        low, high = min(bus["x"]), max(bus["x"])
        place = f"{low:.3f}" if high - low < 1e-6 else f"{low:.3f} to {high:.3f}"
        name = key if bus["count"] == 1 else f"{key}[{bus['count'] - 1}:0]"
        rows.append([name, bus["direction"], place, ", ".join(sorted(bus["layers"]))])
    return rows
