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
    text = path.read_text()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        raise ViewError(f"{path} has no pin {clock}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(kind + r'.*?cell_rise\([^)]*\)\s*\{\s*values\("([-\d.]+)', block, re.S)
        if not match:
            raise ViewError(f"{path}: pin {clock} has no {kind}")
        found[kind] = float(match.group(1))
    return found["min_clock_tree_path"], found["max_clock_tree_path"]
