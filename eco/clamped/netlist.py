"""Flat structural netlists with the cell library's functions, evaluated bit-parallel over random assignments."""

import gzip
import hashlib
import random
import re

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
    """Instances of a flat netlist (name -> (master, {pin: [bit nets, most significant first]})) and its ports."""

    def __init__(self, path):
        self.instances = {}
        self.ports = {}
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
        self.driver = {}
        self.loads = {}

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

    def connect(self, cells, boxes):
        """Driver and loads of every bit net. A block's pins are outputs where its port list says so."""
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if master in cells:
                outputs = [pin for pin in pins if pin in cells[master]]
            else:
                outputs = [pin for pin in pins if boxes.get(master, {}).get(pin) == "output"]
            for pin, bits in pins.items():
                for index, net in enumerate(reversed(bits)):
                    key = (name, pin, index if len(bits) > 1 else None)
                    if pin in outputs:
                        self.driver[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        for port, (direction, width) in self.ports.items():
            if direction == "input":
                for bit in range(width):
                    net = f"{port}[{bit}]" if width > 1 else port
                    self.driver[net] = ("port", port, bit if width > 1 else None)


def read_cells(paths):
    """Output pins of each library cell with their functions (None for a register's or latch's output)."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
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


def block_ports(entries):
    """Port directions of black boxes, from MODULE:VERILOG entries."""
    boxes = {}
    for entry in entries:
        module, path = entry.split(":", 1)
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"module\s+" + module + r"\b(.*?)\);", text, re.S).group(1)
        boxes[module] = {name: direction for direction, name in
                         re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)",
                                    header)}
    return boxes


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


class Evaluator:
    """Bit-parallel values of nets over `width` assignments of the cone inputs.

    A cone input is named by what drives it (a register or latch output, a port, a block pin or a kept cell), so that
    two netlists of one design get the same values for it. `bias` gives, for an input name, the chance that it is 1.
    """

    def __init__(self, netlist, cells, width, kept=(), bias=None, fixed=None, rename=None, seed=1):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.kept = set(kept)
        self.bias = bias or (lambda name: 0.5)
        self.fixed = fixed or {}
        self.rename = rename or (lambda edge: edge)
        self.seed = seed
        self.memo = {}

    def edge(self, net):
        """Name of what drives a net at a cone's edge, or None for a net inside a cone."""
        if net.startswith("1'b"):
            return ("constant", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin, bit = driver
        if name == "port":
            return ("port", pin, bit)
        master = self.netlist.instances[name][0]
        if is_register(master) or master not in self.cells or name in self.kept:
            return ("pin", name, pin, bit)
        return None

    def input_value(self, edge):
        edge = self.rename(edge)
        if edge in self.fixed:
            return self.fixed[edge]
        seed = int.from_bytes(hashlib.sha256(repr((self.seed, edge)).encode()).digest()[:8], "little")
        generator = random.Random(seed)
        chance = self.bias(edge)
        if chance == 0.5:
            return generator.getrandbits(self.width)
        value = 0
        for bit in range(self.width):
            if generator.random() < chance:
                value |= 1 << bit
        return value

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            edge = self.edge(current)
            if edge is not None:
                if edge[0] == "constant":
                    self.memo[current] = self.mask if current.endswith("1") else 0
                elif edge[0] == "undriven":
                    self.memo[current] = 0
                else:
                    self.memo[current] = self.input_value(edge)
                stack.pop()
                continue
            name, pin, _ = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            missing = [bits[0] for other, bits in pins.items()
                       if other not in self.cells[master] and bits and bits[0] not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            inputs = {other: self.memo[bits[0]] for other, bits in pins.items()
                      if other not in self.cells[master] and bits}
            self.memo[current] = self.apply(master, pin, inputs)
            stack.pop()
        return self.memo[net]

    def apply(self, master, pin, inputs):
        function = self.cells[master][pin]
        if function is None:
            raise SystemExit(f"no function for {master}/{pin}")
        expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: f"inputs['{match.group(0)}']", function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        return eval(expression, {"inputs": inputs}) & self.mask


def cone_nets(netlist, evaluator, start_nets):
    """Nets of the combinational cones behind the nets given, the start nets included."""
    seen = set()
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if evaluator.edge(net) is not None:
            continue
        name = netlist.driver[net][0]
        master, pins = netlist.instances[name]
        for pin, bits in pins.items():
            if pin not in evaluator.cells[master]:
                stack.extend(bits)
    return seen
