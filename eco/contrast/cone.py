#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change adds or changes, taken from the resynthesized netlist.

A register is changed when the structure of its fan-in cone, traced back to registers, ports and black boxes by
name, differs between the frozen and the resynthesized netlist. The cones of the changed and the new registers are
written as a Tcl file for the layout's ECO stage, with each net that enters a cone from outside named by the
register, port or block pin that drives it.
"""

import argparse
import hashlib
import random
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01xz]+)|(\d+)|([()\[\]{},;.:=])")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, identifier, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif identifier is not None:
            yield ("id", identifier)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("mark", mark)


class Netlist:
    """Instances of a flat structural netlist: name -> (master, {pin: [bit nets]})."""

    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.read(path)
        self.driver = {}
        self.loads = {}

    def read(self, path):
        with open(path) as handle:
            items = list(tokens(handle.read()))
        position = 0
        while position < len(items):
            kind, value = items[position]
            if kind == "id" and value in ("input", "output", "inout"):
                position = self.declaration(items, position)
            elif kind == "id" and value == "assign":
                raise SystemExit(f"{path}: assign statements are not expected in a mapped netlist")
            elif kind == "id" and value not in KEYWORDS and position + 2 < len(items) \
                    and items[position + 1][0] == "id" and items[position + 2] == ("mark", "("):
                position = self.instance(items, position)
            else:
                position += 1

    def declaration(self, items, position):
        direction = items[position][1]
        position += 1
        width = 1
        if items[position] == ("mark", "["):
            high = int(items[position + 1][1])
            low = int(items[position + 3][1])
            width = abs(high - low) + 1
            position += 5
        while items[position] != ("mark", ";"):
            kind, value = items[position]
            if kind == "id":
                self.ports[value] = (direction, width)
            position += 1
        return position + 1

    def expression(self, items, position):
        """Bit nets of a connection, most significant first, and the position after it."""
        kind, value = items[position]
        if (kind, value) == ("mark", "{"):
            bits = []
            position += 1
            while items[position] != ("mark", "}"):
                if items[position] == ("mark", ","):
                    position += 1
                    continue
                part, position = self.expression(items, position)
                bits += part
            return bits, position + 1
        if kind == "const":
            digits = value.split("'")[1][1:]
            return [f"1'b{digit}" for digit in digits], position + 1
        if kind != "id":
            raise SystemExit(f"unexpected {value} in a connection")
        if position + 1 < len(items) and items[position + 1] == ("mark", "["):
            return [f"{value}[{items[position + 2][1]}]"], position + 4
        direction_width = self.ports.get(value)
        if direction_width and direction_width[1] > 1:
            return [f"{value}[{bit}]" for bit in reversed(range(direction_width[1]))], position + 1
        return [value], position + 1

    def instance(self, items, position):
        master = items[position][1]
        name = items[position + 1][1]
        position += 3
        pins = {}
        while items[position] != ("mark", ")"):
            if items[position] == ("mark", ","):
                position += 1
                continue
            if items[position] != ("mark", "."):
                raise SystemExit(f"instance {name}: named connections expected")
            pin = items[position + 1][1]
            position += 3
            if items[position] == ("mark", ")"):
                pins[pin] = []
                position += 1
                continue
            bits, position = self.expression(items, position)
            pins[pin] = bits
            position += 1
        self.instances[name] = (master, pins)
        return position + 2


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def output_pins(master, pins, cells):
    """Output pins of an instance: from the cell library's pin list, or every pin of a block not listed there."""
    if master in cells:
        return [pin for pin in pins if pin in cells[master]]
    return None


def connect(netlist, cells, boxes):
    """Driver and loads of every bit net; black-box pins are outputs when the block's port list says so."""
    netlist.driver = {}
    netlist.loads = {}
    for name, (master, pins) in netlist.instances.items():
        outputs = output_pins(master, pins, cells)
        if outputs is None:
            outputs = [pin for pin in pins if boxes.get(master, {}).get(pin) == "output"]
        for pin, bits in pins.items():
            for index, net in enumerate(reversed(bits)):
                key = (name, pin, index if len(bits) > 1 else None)
                if pin in outputs:
                    netlist.driver[net] = key
                else:
                    netlist.loads.setdefault(net, []).append(key)
    for port, (direction, width) in netlist.ports.items():
        if direction == "input":
            for bit in range(width):
                net = f"{port}[{bit}]" if width > 1 else port
                netlist.driver[net] = ("port", port, bit if width > 1 else None)


def boundary_of(netlist, net):
    """Name of what drives a net at a cone's edge, or None inside a cone."""
    driver = netlist.driver.get(net)
    if net.startswith("1'b"):
        return ("constant", net)
    if driver is None:
        return ("undriven", net)
    name, pin, bit = driver
    if name == "port":
        return ("port", pin, bit)
    master = netlist.instances[name][0]
    if is_register(master) or master.startswith("ICG") or master not in CELLS or name in KEPT:
        return ("pin", name, pin, bit)
    return None


def boundary_value(edge, width):
    """Random bits of a cone's input, the same in both netlists for the same driver."""
    seed = int.from_bytes(hashlib.sha256(repr(edge).encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(width)


def value(netlist, net, memo, width):
    """Bit-parallel value of a net over width random assignments of the cones' inputs."""
    if net in memo:
        return memo[net]
    edge = boundary_of(netlist, net)
    if edge is not None:
        if edge[0] == "constant":
            memo[net] = (1 << width) - 1 if net.endswith("1") else 0
        else:
            memo[net] = boundary_value(edge, width)
        return memo[net]
    name, pin, _ = netlist.driver[net]
    master, pins = netlist.instances[name]
    function = CELLS[master][pin]
    if function is None:
        raise SystemExit(f"no function for {master}/{pin}")
    mask = (1 << width) - 1
    inputs = {other: value(netlist, bits[0], memo, width) for other, bits in pins.items()
              if other not in CELLS[master] and bits}
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: f"inputs['{match.group(0)}']", function)
    expression = re.sub(r"!\s*(inputs\['[A-Za-z0-9_]+'\])", r"(mask ^ \1)", expression)
    if "!" in expression:
        raise SystemExit(f"{master}/{pin}: function not understood: {function}")
    expression = expression.replace("*", "&").replace("+", "|")
    memo[net] = eval(expression, {"inputs": inputs, "mask": mask}) & mask
    return memo[net]


def register_inputs(netlist, name):
    master, pins = netlist.instances[name]
    return {pin: bits[0] for pin, bits in pins.items() if pin not in CELLS[master] and bits}


def cone_edges(netlist, start_nets):
    """Drivers at the edge of the cone behind the nets given."""
    edges = set()
    stack = list(start_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        edge = boundary_of(netlist, net)
        if edge is not None:
            edges.add(edge)
            continue
        name = netlist.driver[net][0]
        master, pins = netlist.instances[name]
        for pin, bits in pins.items():
            if pin not in CELLS[master]:
                stack.extend(bits)
    return edges


def cone(netlist, start_nets):
    """Combinational cells behind the nets given, up to registers, ports, clock gates and blocks."""
    cells = {}
    stack = list(start_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if boundary_of(netlist, net) is not None:
            continue
        name = netlist.driver[net][0]
        if name in cells:
            continue
        master, pins = netlist.instances[name]
        cells[name] = master
        for pin, bits in pins.items():
            if pin not in CELLS[master]:
                stack.extend(bits)
    return cells


def read_cells(liberty_paths):
    """Output pins of each library cell with their functions."""
    cells = {}
    for path in liberty_paths:
        opener = open
        if path.endswith(".gz"):
            import gzip
            opener = gzip.open
        with opener(path, "rt") as handle:
            text = handle.read()
        current = None
        pin = None
        for line in text.splitlines():
            cell = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if cell:
                current = cell.group(1)
                cells.setdefault(current, {})
                continue
            pin_match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if pin_match and current:
                pin = pin_match.group(1)
                continue
            direction = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
            if direction and current and direction.group(1) == "output":
                cells[current].setdefault(pin, None)
                continue
            function = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
            if function and current and pin in cells[current]:
                cells[current][pin] = function.group(1)
    return cells


def tcl_word(text):
    return "{" + text + "}"


def cell_line(netlist, name):
    """One instance of a cone as a Tcl list entry: name, master and its pins with their nets."""
    master, pins = netlist.instances[name]
    connections = " ".join(f"{pin} {tcl_word(bits[0])}" for pin, bits in sorted(pins.items()) if bits)
    return f"    {tcl_word(name)} {master} {{{connections}}}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist synthesized from the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", action="append", default=[], help="cell libraries, for the output pins")
    parser.add_argument("--box", action="append", default=[], help="black box as MODULE:VERILOG")
    parser.add_argument("--vectors", type=int, default=65536, help="random assignments of the cones' inputs")
    parser.add_argument("--tcl", required=True, help="cone file for the ECO stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    global CELLS
    CELLS = read_cells(arguments.liberty)
    boxes = {}
    for entry in arguments.box:
        module, path = entry.split(":", 1)
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"module\s+" + module + r"\b(.*?)\);", text, re.S).group(1)
        boxes[module] = {name: direction for direction, name in
                         re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)",
                                    header)}

    frozen = Netlist(arguments.frozen)
    patched = Netlist(arguments.patched)

    # Cells that the RTL instantiates by name (reset selects, clock gates) stand in both netlists and in the
    # layout, so a cone stops at them and never reaches the raw reset ports behind them.
    global KEPT
    KEPT = {name for name in frozen.instances if name in patched.instances and not re.fullmatch(r"_\d+_", name)}
    for netlist in (frozen, patched):
        connect(netlist, CELLS, boxes)
        unknown = sorted({master for master, _ in netlist.instances.values()
                          if master not in CELLS and master not in boxes})
        unknown = [master for master in unknown if not master.startswith("fakeram")]
        if unknown:
            raise SystemExit(f"cells missing from the libraries: {unknown[:5]}")

    frozen_registers = {name for name, (master, _) in frozen.instances.items() if is_register(master)}
    patched_registers = {name for name, (master, _) in patched.instances.items() if is_register(master)}
    removed = sorted(frozen_registers - patched_registers)
    if removed:
        raise SystemExit(f"registers of the frozen netlist missing from the patched one: {removed[:5]}")
    added = sorted(patched_registers - frozen_registers)

    # A register is changed when its inputs read a new register, or when they differ on the random assignments.
    # Random values seldom meet a full address decode, so the first test finds the read data bits of new fields.
    frozen_memo = {}
    patched_memo = {}
    new_names = set(added)
    changed = []
    for name in sorted(frozen_registers):
        frozen_inputs = register_inputs(frozen, name)
        patched_inputs = register_inputs(patched, name)
        if frozen_inputs.keys() != patched_inputs.keys():
            changed.append(name)
            continue
        edges_read = cone_edges(patched, [net for pin, net in patched_inputs.items() if pin != "CLK"])
        if any(edge[0] == "pin" and edge[1] in new_names for edge in edges_read):
            changed.append(name)
            continue
        for pin in frozen_inputs:
            if pin == "CLK":
                if boundary_of(frozen, frozen_inputs[pin]) != boundary_of(patched, patched_inputs[pin]):
                    changed.append(name)
                    break
            elif value(frozen, frozen_inputs[pin], frozen_memo, arguments.vectors) \
                    != value(patched, patched_inputs[pin], patched_memo, arguments.vectors):
                changed.append(name)
                break

    # Cones of the changed and new registers' data inputs; the clock stays with the tree
    starts = []
    for name in changed + added:
        for pin, net in register_inputs(patched, name).items():
            if pin != "CLK":
                starts.append(net)
    cells = cone(patched, starts)

    # Nets of the patch: internal ones get new names, edge ones name their driver
    edges = {}
    internal = set()
    for name in list(cells) + changed + added:
        master, pins = patched.instances[name]
        for pin, bits in pins.items():
            if pin == "CLK" and name in changed + added:
                continue
            for net in bits:
                edge = boundary_of(patched, net)
                if edge is None or (edge[0] == "pin" and edge[1] in added):
                    internal.add(net)
                else:
                    edges[net] = edge
    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/contrast/cone.py from the patched and frozen netlists; do not edit\n")
        out.write(f"set patch_changed {{{' '.join(tcl_word(name) for name in changed)}}}\n")
        out.write("set patch_added {\n")
        for name in added:
            out.write(cell_line(patched, name))
        out.write("}\n")
        out.write("set patch_cells {\n")
        for name in sorted(cells):
            out.write(cell_line(patched, name))
        out.write("}\n")
        out.write("set patch_changed_pins {\n")
        for name in changed:
            inputs = register_inputs(patched, name)
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(inputs.items()) if pin != "CLK")
            out.write(f"    {tcl_word(name)} {{{pins}}}\n")
        out.write("}\n")
        out.write("set patch_edges {\n")
        for net, edge in sorted(edges.items()):
            out.write(f"    {tcl_word(net)} {{{' '.join(tcl_word(str(part)) for part in edge)}}}\n")
        out.write("}\n")

    masters = {}
    for master in cells.values():
        masters[master] = masters.get(master, 0) + 1
    with open(arguments.report, "w") as out:
        out.write(f"registers added: {len(added)}\n")
        out.write(f"registers changed: {len(changed)}\n")
        for name in changed:
            out.write(f"  changed {name}\n")
        out.write(f"cone cells: {len(cells)}\n")
        out.write(f"nets entering the cones: {len(edges)}\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            out.write(f"  {count:5d} {master}\n")
    print(open(arguments.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
