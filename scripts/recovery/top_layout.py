"""The top's routed DEF as instances, nets and classes, for the recovery measurements."""

import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))
from layout_files import PLATFORM, CheckError, cell_area, cell_kind, read_lefs  # noqa: E402

TOP = "uakari_pre"
STORE_MACRO = "fakeram_256x128"
PARTITIONS = ("fft_lane", "paganin_filter")
KIT_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
STORE_LEF = PLATFORM / "lef" / "fakeram_256x128.lef"

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_PORTS = ("clk", "pclk")

CLASSES = ("clock tree", "registers", "combinational", "repeaters", "hold buffers", "store macros", "partitions",
           "taps and fill")


def layout_lefs(layout):
    """Kit, store and partition LEFs: the partitions' from the layout folder's siblings, else the build folder."""
    layout = Path(layout)
    lefs = list(KIT_LEFS) + [STORE_LEF]
    for block in PARTITIONS:
        candidates = [layout.parent / block / f"{block}.lef", layout.parents[1] / block / f"{block}.lef"]
        found = [path for path in candidates if path.is_file()]
        if not found:
            raise CheckError(f"no LEF of {block} beside {layout}")
        lefs.append(found[0])
    return lefs


def read_pins(paths):
    """Direction of every pin, and the first rectangle of each macro pin (um, unrotated)."""
    pins = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
                pins[master][pin] = {"direction": "INPUT", "rect": None}
            elif words[0] == "DIRECTION" and pin:
                pins[master][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin and pins[master][pin]["rect"] is None:
                pins[master][pin]["rect"] = [float(word) for word in words[1:5]]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return pins


SEGMENT_POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_length(routing, scale):
    """Length of the routed segments of one net, in um; vias and patches count nothing."""
    length = 0.0
    for piece in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
        previous = None
        for x, y in SEGMENT_POINT.findall(piece):
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) \
                if previous else (int(x), int(y))
            if previous:
                length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return length / scale


def read_layout(layout):
    """Components, placements, nets with their pins and routed length, from LAYOUT/final.def."""
    path = Path(layout) / "final.def"
    if not path.is_file():
        raise CheckError(f"no DEF {path}")
    text = path.read_text()
    scale = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    instances = {}
    for entry in section.group(2).split(";\n"):
        words = entry.split()
        if len(words) < 3:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        name = words[1].replace("\\", "")
        instances[name] = {"master": words[2], "x": int(placed.group(1)) / scale if placed else None,
                           "y": int(placed.group(2)) / scale if placed else None,
                           "orient": placed.group(3) if placed else None}
    if len(instances) != int(section.group(1)):
        raise CheckError(f"{path}: read {len(instances)} of {section.group(1)} components")

    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    nets = {}
    for entry in re.split(r";\s*\n(?=\s*-\s)", section.group(2)):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        head, _, routing = entry.partition("+ ROUTED")
        words = head.split()
        name = words[1].replace("\\", "")
        connections = [(instance.replace("\\", ""), pin)
                       for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
        nets[name] = {"pins": connections, "length": wire_length("ROUTED" + routing, scale) if routing else 0.0}
    if len(nets) != int(section.group(1)):
        raise CheckError(f"{path}: read {len(nets)} of {section.group(1)} nets")
    return {"path": str(path), "scale": scale, "instances": instances, "nets": nets}


class Top:
    """Connectivity and classes of the top's instances."""

    def __init__(self, layout):
        self.layout = Path(layout)
        self.design = read_layout(layout)
        lefs = layout_lefs(layout)
        self.masters, _ = read_lefs(lefs)
        self.pins = read_pins(lefs)
        self.instances = self.design["instances"]
        self.nets = self.design["nets"]
        self.net_of = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        for net, record in self.nets.items():
            for instance, pin in record["pins"]:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if pin in self.top_inputs():
                        self.driver[net] = (instance, pin)
                    else:
                        self.sinks[net].append((instance, pin))
                elif self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))
        self.clock_nets = self.trace_clock_nets()
        self.classes = {name: self.classify(name) for name in self.instances}

    def top_inputs(self):
        if not hasattr(self, "_inputs"):
            text = Path(self.design["path"]).read_text()
            pins = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
            self._inputs = {words[1].replace("\\", "") for words in
                            (entry.split() for entry in pins.split(";\n")) if "INPUT" in words}
        return self._inputs

    def master(self, instance):
        return self.instances[instance]["master"]

    def direction(self, instance, pin):
        return self.pins.get(self.master(instance), {}).get(pin, {}).get("direction", "INPUT")

    def outputs(self, instance):
        master = self.master(instance)
        return [pin for pin, record in self.pins.get(master, {}).items() if record["direction"] == "OUTPUT"]

    def output_nets(self, instance):
        return [self.net_of[(instance, pin)] for pin in self.outputs(instance) if (instance, pin) in self.net_of]

    def trace_clock_nets(self):
        """Nets from the clock ports through buffers, inverters and clock gates, up to the clock pins."""
        start = [net for net, record in self.nets.items()
                 if any(instance == "PIN" and pin in CLOCK_PORTS for instance, pin in record["pins"])]
        found, waiting = set(start), list(start)
        while waiting:
            net = waiting.pop()
            for instance, pin in self.sinks[net]:
                if instance == "PIN":
                    continue
                master = self.master(instance)
                if BUFFER.match(master) or INVERTER.match(master) or (GATE.match(master) and pin == "CLK"):
                    for output in self.output_nets(instance):
                        if output not in found:
                            found.add(output)
                            waiting.append(output)
        return found

    def on_clock(self, instance):
        return any(net in self.clock_nets for net in self.output_nets(instance))

    def classify(self, instance):
        master = self.master(instance)
        if master == STORE_MACRO:
            return "store macros"
        if master in PARTITIONS:
            return "partitions"
        kind = cell_kind(master, self.masters)
        if kind != "standard":
            return "taps and fill"
        if GATE.match(master) or self.on_clock(instance):
            return "clock tree"
        if REGISTER.match(master):
            return "registers"
        if instance.startswith("hold"):
            return "hold buffers"
        if BUFFER.match(master):
            return "repeaters"
        return "combinational"

    def clock_part(self, instance):
        """Finer split of the clock tree class."""
        master = self.master(instance)
        if GATE.match(master):
            return "clock gates"
        if instance.startswith("clk_pad_"):
            return "clock pads"
        return "clock buffers"

    def area(self, instance):
        return cell_area(self.master(instance), self.masters)

    def pin_location(self, instance, pin):
        """Centre of a macro pin's first rectangle, in um, for the orientations the layout uses."""
        record = self.instances[instance]
        master = self.masters[record["master"]]
        x0, y0, x1, y1 = self.pins[record["master"]][pin]["rect"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        width, height = master["width"], master["height"]
        orient = record["orient"]
        if orient in ("FN", "S"):
            x = width - x
        if orient in ("FS", "S"):
            y = height - y
        if orient not in ("N", "FN", "FS", "S"):
            raise CheckError(f"{instance}: orientation {orient} not handled")
        return record["x"] + x, record["y"] + y

    def centre(self, instance):
        record = self.instances[instance]
        master = self.masters[record["master"]]
        return record["x"] + master["width"] / 2, record["y"] + master["height"] / 2

    def fanout_through_buffers(self, net, stop=None, inverters=False):
        """Sink pins reached from a net through buffers (and inverters if asked), except where stop() holds."""
        passing = re.compile(BUFFER.pattern + "|" + INVERTER.pattern) if inverters else BUFFER
        reached, chain, waiting, seen = [], [], [net], {net}
        while waiting:
            current = waiting.pop()
            for instance, pin in self.sinks[current]:
                if instance != "PIN" and passing.match(self.master(instance)) and not (stop and stop(instance)):
                    chain.append(instance)
                    for output in self.output_nets(instance):
                        if output not in seen:
                            seen.add(output)
                            waiting.append(output)
                else:
                    reached.append((instance, pin))
        return reached, chain

    def source_through_buffers(self, net):
        """The first driver above a net that is not a buffer, and the buffers on the way."""
        chain = []
        while net in self.driver:
            instance, pin = self.driver[net]
            if instance == "PIN" or not BUFFER.match(self.master(instance)) or self.classes[instance] == "clock tree":
                return (instance, pin), chain, net
            chain.append(instance)
            inputs = [self.net_of.get((instance, "A"))]
            if inputs[0] is None:
                return (instance, pin), chain, net
            net = inputs[0]
        return None, chain, net
