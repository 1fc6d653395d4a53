#!/usr/bin/env python3
"""Scan chains of a stitched netlist, cell models for its simulation, and faulty copies for the flush and reset
checks."""

import argparse
import gzip
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_SUFFIX = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>R|L|SL)$")
PINLESS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# Netlist reading
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=])")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        escaped, identifier, constant, number, mark = match.groups()
        if escaped is not None:
            result.append(("id", escaped))
        elif identifier is not None:
            result.append(("id", identifier))
        elif constant is not None:
            result.append(("const", constant))
        elif number is not None:
            result.append(("num", number))
        else:
            result.append(("mark", mark))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, [bit names, msb first])
        self.vectors = {}        # declared vector -> [bit names, msb first]
        self.instances = {}      # name -> (cell, {pin bit: net})


def bit_names(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def read_netlist(path):
    """Structural Verilog as the layout tools write it: declarations and cell instances, one module or more."""
    with open(path) as handle:
        items = tokens(handle.read())
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        kind, value = items[position]
        if expected is not None and value != expected:
            raise ValueError("%s: expected %r, found %r near token %d" % (path, expected, value, position))
        position += 1
        return value

    def peek():
        return items[position][1]

    def bounds():
        if peek() != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def expression(module):
        value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(module))
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        kind = items[position][0]
        take()
        if kind == "const":
            width, digits = value.split("'")
            width = int(width)
            base = {"b": 2, "h": 16, "o": 8, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return ["1'b%d" % ((number >> index) & 1) for index in range(width - 1, -1, -1)]
        if peek() == "[":
            take("[")
            index = int(take())
            take("]")
            return ["%s[%d]" % (value, index)]
        if value in module.vectors:
            return list(module.vectors[value])
        return [value]

    while position < len(items):
        if take() != "module":
            continue
        module = Module(take())
        take("(")
        while peek() != ")":
            take()
        take(")")
        take(";")
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                width = bounds()
                while True:
                    name = take()
                    bits = bit_names(name, width)
                    if width is not None:
                        module.vectors[name] = bits
                    if word != "wire":
                        module.ports[name] = (word, bits)
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
                continue
            if word == "assign":
                raise ValueError("%s: assign statements are not expected in a layout netlist" % path)
            cell = word
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                bits = [] if peek() == ")" else expression(module)
                take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, net in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = net
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances[name] = (cell, pins)
        take("endmodule")
        modules[module.name] = module
    return modules


def model_outputs(paths):
    """Output pins of every module in behavioural or kit model files, by module name."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            name, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\s+(?:logic|wire|reg)?\s*(\[[^\]]*\])?\s*([\w\s,]+?)[;)]",
                                           body):
                for pin in declaration.group(2).replace("\n", " ").split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        pins.add(pin)
            outputs[name] = pins
    return outputs


def kit_model_files():
    return sorted(os.path.join(KIT_MODELS, name) for name in os.listdir(KIT_MODELS) if name.startswith("asap7sc7p5t_"))


def macro_model_files():
    folder = os.path.join(ROOT, "rtl", "macro_models")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))


# Chain tracing
class Netlist:
    def __init__(self, module, outputs):
        self.module = module
        self.outputs = outputs
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in module.instances.items():
            if not pins:
                continue
            cell_outputs = self.cell_outputs(cell)
            for pin, net in pins.items():
                if pin.split("[")[0] in cell_outputs:
                    if net in self.driver:
                        raise ValueError("net %s has two drivers" % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = {bit for direction, bits in module.ports.values() if direction == "input" for bit in bits}

    def cell_outputs(self, cell):
        match = CELL_SUFFIX.match(cell)
        key = "%s_ASAP7_75t_R" % match.group("base") if match else cell
        if key not in self.outputs:
            raise ValueError("no model gives the pins of %s" % cell)
        return self.outputs[key]

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        return self.module.instances[instance][1].get(pin)

    def scan_flops(self):
        # Spare flops (spare_*) wait for a metal-only change with their scan enable tied low, so no chain takes them.
        return sorted(name for name, (cell, _) in self.module.instances.items()
                      if cell.startswith("SDFH") and not name.startswith("spare_"))

    def clock_root(self, net):
        """Input port behind a clock net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if net in self.inputs:
                return net
            if net not in self.driver:
                return None
            instance, pin = self.driver[net]
            cell = self.cell(instance)
            if re.match(r"(BUF|HB|INV|CKINV)", cell):
                net = self.pin_net(instance, "A")
            elif cell.startswith("ICG"):
                net = self.pin_net(instance, "CLK")
            else:
                return None
        return None


def trace_chain(netlist, scan_out, blocks):
    """Walk back from a scan output to the scan input it starts at, through scan flops, buffers, inverters and
    partitions whose own chains are known."""
    problems = []
    net = scan_out
    length = 0
    inversions = 0
    flops = []
    lockups = []
    lockup_ends = {}
    segments = []
    seen = set()
    latch = None
    while True:
        if net in netlist.inputs:
            start = net
            break
        if net in seen:
            problems.append("%s: the scan path loops at net %s" % (scan_out, net))
            start = None
            break
        seen.add(net)
        if net not in netlist.driver:
            problems.append("%s: net %s has no driver" % (scan_out, net))
            start = None
            break
        instance, pin = netlist.driver[net]
        cell = netlist.cell(instance)
        if re.match(r"(BUF|HB)", cell) and pin == "Y":
            net = netlist.pin_net(instance, "A")
        elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
            inversions += 1
            net = netlist.pin_net(instance, "A")
        elif cell.startswith("SDFH") and pin == "QN":
            if latch is not None:
                lockup_ends[latch]["launch"] = instance
                if netlist.pin_net(latch, "CLK") != netlist.pin_net(instance, "CLK"):
                    problems.append("%s: lock-up latch %s is clocked by %s, not by the clock net %s of %s, which "
                                    "feeds it" % (scan_out, latch, netlist.pin_net(latch, "CLK"),
                                                  netlist.pin_net(instance, "CLK"), instance))
                latch = None
            length += 1
            inversions += 1
            flops.append(instance)
            net = netlist.pin_net(instance, "SI")
        elif cell.startswith("DLL") and pin == "Q":
            # A lock-up latch opens while its launching flop's clock is low, so it adds no shift cycle
            if latch is not None:
                problems.append("%s: lock-up latches %s and %s follow each other" % (scan_out, instance, latch))
            latch = instance
            lockups.append(instance)
            lockup_ends[instance] = {"capture": flops[-1] if flops else None, "launch": None}
            net = netlist.pin_net(instance, "D")
        elif cell in blocks and pin.startswith("scan_out"):
            index = pin[len("scan_out"):] or "[0]"
            chain = blocks[cell].get("scan_out" + index)
            if chain is None:
                problems.append("%s: partition %s has no chain ending at %s" % (scan_out, instance, pin))
                start = None
                break
            length += chain["length"]
            inversions += chain["parity"]
            segments.append({"instance": instance, "block": cell, "length": chain["length"]})
            net = netlist.pin_net(instance, "scan_in" + index) or netlist.pin_net(instance, "scan_in")
        else:
            problems.append("%s: the scan path meets %s (%s) at pin %s" % (scan_out, instance, cell, pin))
            start = None
            break
        if net is None:
            problems.append("%s: %s has its scan input open" % (scan_out, instance))
            start = None
            break
        if latch is not None and not cell.startswith(("SDFH", "DLL", "BUF", "HB", "INV", "CKINV")):
            problems.append("%s: lock-up latch %s is fed by %s, not by a scan flop" % (scan_out, latch, instance))
            latch = None
    if latch is not None and start is not None:
        problems.append("%s: lock-up latch %s is fed by the scan input %s" % (scan_out, latch, start))
    flops.reverse()
    lockups.reverse()
    segments.reverse()
    return {"scan_out": scan_out, "scan_in": start, "length": length, "parity": inversions % 2,
            "own_flops": len(flops), "flops": flops, "lockups": lockups, "lockup_ends": lockup_ends,
            "segments": segments}, problems


def flow_report(path):
    """Chains as the layout flow recorded them: scan input, scan output, clock, part and flop count, and the
    lock-up latches of each chain where the record lists them."""
    chains = {}
    if not path or not os.path.exists(path):
        return chains
    lockups = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 6 and fields[4] == "flops":
                chain = {"scan_in": fields[0], "clock": fields[2], "part": fields[3], "flops": int(fields[5])}
                if len(fields) >= 8 and fields[6] == "lockups":
                    chain["lockups"] = int(fields[7])
                chains[fields[1]] = chain
            elif len(fields) >= 3 and fields[0] == "lockup":
                lockups.setdefault(fields[1], []).append(fields[2].replace("\\", ""))
    for chain in chains.values():
        if "lockups" in chain:
            chain["lockup_names"] = lockups.get(chain["scan_in"], [])
    return chains


def chain_outputs(module):
    direction, bits = module.ports.get("scan_out", (None, []))
    return list(reversed(bits))


def trace(args):
    outputs = model_outputs(kit_model_files() + macro_model_files())
    blocks = {}
    for item in args.block:
        name, path = item.split("=", 1)
        with open(path) as handle:
            description = json.load(handle)
        if description["problems"]:
            print("partition %s: its chains have problems; see %s" % (name, path))
            return 1
        blocks[name] = {chain["scan_out"]: chain for chain in description["chains"]}
        module = read_netlist(description["netlist"])[name]
        outputs[name] = {port for port, (direction, _) in module.ports.items() if direction == "output"}

    modules = read_netlist(args.netlist)
    module = modules[args.top]
    netlist = Netlist(module, outputs)
    report = flow_report(args.report)
    clocks = dict(item.split("=", 1) for item in args.clock)
    chains = []
    problems = []
    if not chain_outputs(module):
        problems.append("%s has no scan_out port" % args.top)
    for scan_out in chain_outputs(module):
        chain, found = trace_chain(netlist, scan_out, blocks)
        problems.extend(found)
        expected_in = scan_out.replace("scan_out", "scan_in")
        if chain["scan_in"] is not None and chain["scan_in"] != expected_in:
            problems.append("%s starts at %s, not at %s" % (scan_out, chain["scan_in"], expected_in))
        if chain["length"] == 0:
            problems.append("%s: the chain holds no scan flop" % scan_out)

        # Clock of every flop and partition on the chain
        roots = set()
        for flop in chain["flops"]:
            roots.add(netlist.clock_root(netlist.pin_net(flop, "CLK")))
        for segment in chain["segments"]:
            roots.add(netlist.clock_root(netlist.pin_net(segment["instance"], "clk")))
        chain["clocks"] = sorted(str(root) for root in roots)
        wanted = clocks.get(scan_out, report.get(scan_out, {}).get("clock"))
        if wanted is not None and chain["clocks"] != [wanted]:
            problems.append("%s: flops on clocks %s, expected %s" % (scan_out, ", ".join(chain["clocks"]), wanted))
        if scan_out in report and report[scan_out]["flops"] != chain["own_flops"]:
            problems.append("%s: %d scan flops in the netlist, %d in the flow's record"
                            % (scan_out, chain["own_flops"], report[scan_out]["flops"]))
        if scan_out in report and "lockups" in report[scan_out]:
            recorded = report[scan_out]
            if recorded["lockups"] != len(recorded["lockup_names"]):
                problems.append("%s: the flow's record counts %d lock-up latches and lists %d"
                                % (scan_out, recorded["lockups"], len(recorded["lockup_names"])))
            if sorted(recorded["lockup_names"]) != sorted(name.replace("\\", "") for name in chain["lockups"]):
                problems.append("%s: lock-up latches %s in the netlist, %s in the flow's record"
                                % (scan_out, " ".join(chain["lockups"]) or "none",
                                   " ".join(recorded["lockup_names"]) or "none"))
        elif chain["lockups"]:
            problems.append("%s: %d lock-up latches that the flow's record does not list"
                            % (scan_out, len(chain["lockups"])))
        chains.append(chain)

    # Every scan flop on exactly one chain
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    all_flops = netlist.scan_flops()
    if len(on_chains) != len(set(on_chains)):
        problems.append("a scan flop stands on two chains")
    missing = sorted(set(all_flops) - set(on_chains))
    if missing:
        problems.append("%d of %d scan flops are on no chain (first: %s)" % (len(missing), len(all_flops), missing[0]))

    description = {"level": args.top, "netlist": os.path.abspath(args.netlist), "scan_flops": len(all_flops),
                   "chains": chains, "problems": problems,
                   "partition_netlists": {name: read_json(path)["netlist"] for name, path in
                                          (item.split("=", 1) for item in args.block)}}
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1)
    for chain in chains:
        through = " through " + ", ".join("%s (%d)" % (segment["instance"], segment["length"])
                                          for segment in chain["segments"]) if chain["segments"] else ""
        latches = ", %d lock-up latches" % len(chain["lockups"]) if chain["lockups"] else ""
        print("%s: %s to %s, %d scan flops (%d own)%s%s, parity %d, clock %s"
              % (args.top, chain["scan_in"], chain["scan_out"], chain["length"], chain["own_flops"], through,
                 latches, chain["parity"], "/".join(chain["clocks"])))
    for problem in problems:
        print("problem: %s" % problem)
    return 1 if problems else 0


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


def plusargs(args):
    description = read_json(args.chains)
    words = ["+chains=%d" % len(description["chains"])]
    for chain in description["chains"]:
        index = int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
        words.append("+length%d=%d" % (index, chain["length"]))
        words.append("+parity%d=%d" % (index, chain["parity"]))
    print(" ".join(words))
    return 0


# Cell models
def used_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s", line)
                if match:
                    cells.add(match.group(1))
    return sorted(cells)


def kit_cells(args):
    """The kit's behavioural models of the used cells, renamed for the L and SL flavours, with each of the kit's
    primitives given once."""
    texts = {}
    primitives = {}
    for path in kit_model_files():
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive", text, flags=re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+)_ASAP7_75t_R\b.*?\bendmodule", text, flags=re.S):
            texts[match.group(1)] = match.group(0)
    lines = ["`timescale 1ns/10ps", ""]
    lines.extend(primitives[name] + "\n" for name in sorted(primitives))
    missing = []
    for cell in sorted(set(used_cells(args.netlist)) | set(args.cell)):
        match = CELL_SUFFIX.match(cell)
        base, flavour = match.group("base"), match.group("flavour")
        if PINLESS.match(base):
            lines.append("module %s;\nendmodule\n" % cell)
            continue
        if base not in texts:
            missing.append(cell)
            continue
        text = re.sub(r"\b%s_ASAP7_75t_R\b" % base, cell, texts[base])
        lines.extend(["`celldefine", text, "`endcelldefine", ""])
    if missing:
        print("no kit model for: %s" % ", ".join(missing))
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


def liberty_cells(args):
    """Zero-delay models of the used cells from the kit's typical Liberty: assigns for combinational outputs and
    one always block per flop or latch. Clock gates have no function there, so their model is written from the
    gate's kind and pin roles."""
    wanted = {}
    for cell in sorted(set(used_cells(args.netlist)) | set(args.cell)):
        match = CELL_SUFFIX.match(cell)
        wanted.setdefault(match.group("flavour"), set()).add(cell)
    found = {}
    for flavour, cells in wanted.items():
        for name in sorted(os.listdir(LIBERTY)):
            if "_%s_TT_" % FLAVOURS[flavour] not in name or "FAKE" in name:
                continue
            opener = gzip.open if name.endswith(".gz") else open
            with opener(os.path.join(LIBERTY, name), "rt") as handle:
                found.update(parse_liberty(handle.read(), cells))
    lines = ["// Generated by tests/scan/scan_chains.py from the kit's typical Liberty", "`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(set().union(*wanted.values())):
        if PINLESS.match(cell):
            lines.append("module %s;\nendmodule\n" % cell)
        elif cell not in found:
            missing.append(cell)
        else:
            lines.append(found[cell])
    if missing:
        print("no Liberty function for: %s" % ", ".join(missing))
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


def clock_gate_model(name, kind, body):
    """Latch-based clock gate: the latch is open while the clock is low and holds enable or test enable."""
    if kind != "latch_posedge_precontrol":
        raise ValueError("%s: clock gate kind %s is not modelled" % (name, kind))
    roles = {}
    for pin, pin_body in liberty_groups(body, "pin"):
        for role in ("clock", "enable", "test", "out"):
            if re.search(r"clock_gate_%s_pin\s*:\s*true" % role, pin_body):
                roles[role] = pin
    clock, enable, test, out = (roles[role] for role in ("clock", "enable", "test", "out"))
    return "\n".join([
        "module %s (%s, %s, %s, %s);" % (name, out, clock, enable, test),
        "    input %s, %s, %s;" % (clock, enable, test),
        "    output %s;" % out,
        "    reg enable_latched;",
        "    always_latch if (!%s) enable_latched = %s | %s;" % (clock, enable, test),
        "    assign %s = %s & enable_latched;" % (out, clock),
        "endmodule\n"])


def liberty_expression(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError("unexpected Liberty function: %s" % text)
    return text


def liberty_groups(text, keyword):
    """Name and body of every group of the given keyword at the current nesting."""
    for match in re.finditer(r"\b%s\s*\(\s*([^)]*)\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def parse_liberty(text, cells):
    models = {}
    for name, body in liberty_groups(text, "cell"):
        if name not in cells:
            continue
        gate = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
        if gate:
            models[name] = clock_gate_model(name, gate.group(1), body)
            continue
        inputs = []
        outputs = []
        for pin, pin_body in liberty_groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*(\w+)", pin_body).group(1)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction == "input":
                inputs.append(pin)
            elif direction == "output":
                outputs.append((pin, function.group(1) if function else None))
        lines = ["module %s (%s);" % (name, ", ".join([pin for pin, _ in outputs] + inputs))]
        lines.extend("    input %s;" % pin for pin in inputs)
        lines.extend("    output %s;" % pin for pin, _ in outputs)
        for variables, flop_body in liberty_groups(body, "ff"):
            state, inverse = [word.strip() for word in variables.split(",")]
            clock = re.search(r'clocked_on\s*:\s*"([^"]*)"', flop_body).group(1)
            next_state = re.search(r'next_state\s*:\s*"([^"]*)"', flop_body).group(1)
            if re.search(r"\b(clear|preset)\b", flop_body):
                raise ValueError("%s: flops with a set or reset are not modelled" % name)
            lines.append("    reg %s;" % state)
            lines.append("    wire %s = ~%s;" % (inverse, state))
            lines.append("    always @(posedge %s) %s <= %s;" % (clock, state, liberty_expression(next_state)))
        for variables, latch_body in liberty_groups(body, "latch"):
            state, inverse = [word.strip() for word in variables.split(",")]
            enable = re.search(r'\benable\s*:\s*"([^"]*)"', latch_body).group(1)
            data = re.search(r'data_in\s*:\s*"([^"]*)"', latch_body).group(1)
            if re.search(r"\b(clear|preset)\b", latch_body):
                raise ValueError("%s: latches with a set or reset are not modelled" % name)
            lines.append("    reg %s;" % state)
            lines.append("    wire %s = ~%s;" % (inverse, state))
            lines.append("    always_latch if (%s) %s = %s;" % (liberty_expression(enable), state,
                                                                liberty_expression(data)))
        for pin, function in outputs:
            if function is None:
                raise ValueError("%s: output %s has no function" % (name, pin))
            lines.append("    assign %s = %s;" % (pin, liberty_expression(function)))
        lines.append("endmodule\n")
        models[name] = "\n".join(lines)
    return models


# Faulty copies
def corrupt(args):
    """A copy of a netlist with two scan connections exchanged: the scan enable and data pins of one flop in the
    middle of a chain (se-d), or the scan inputs of two flops on different chains (cross); or with the first lock-up
    latch clocked by the clock net of the flop that it feeds (lockup-clock)."""
    description = read_json(args.chains)
    with open(description["netlist"]) as handle:
        text = handle.read()
    chains = [chain for chain in description["chains"] if chain["flops"]]
    if args.mode == "lockup-clock":
        return move_lockup_clock(text, chains, args.out)
    if args.mode == "se-d":
        flop = chains[0]["flops"][len(chains[0]["flops"]) // 2]
        pairs = [(flop, "SE", flop, "D")]
    else:
        first = chains[0]["flops"][len(chains[0]["flops"]) // 2]
        second = chains[1]["flops"][len(chains[1]["flops"]) // 3]
        pairs = [(first, "SI", second, "SI")]
    for left, left_pin, right, right_pin in pairs:
        left_block, left_start, left_end = instance_text(text, left)
        right_block = left_block if left == right else instance_text(text, right)[0]
        left_net = pin_text(left_block, left_pin)
        right_net = pin_text(right_block, right_pin)
        if left == right:
            changed = swap_pin(swap_pin(left_block, left_pin, "@@"), right_pin, left_net).replace("@@", right_net)
            text = text[:left_start] + changed + text[left_end:]
        else:
            text = text[:left_start] + swap_pin(left_block, left_pin, right_net) + text[left_end:]
            right_block, right_start, right_end = instance_text(text, right)
            text = text[:right_start] + swap_pin(right_block, right_pin, left_net) + text[right_end:]
        print("exchanged %s.%s (%s) and %s.%s (%s)" % (left, left_pin, left_net, right, right_pin, right_net))
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def move_lockup_clock(text, chains, out):
    """The first lock-up latch whose next flop is on another clock net is clocked from that net."""
    for chain in chains:
        for latch in chain.get("lockups", []):
            capture = chain["lockup_ends"][latch]["capture"]
            if capture is None:
                continue
            block, start, end = instance_text(text, latch)
            clock = pin_text(block, "CLK").strip()
            fed_clock = pin_text(instance_text(text, capture)[0], "CLK").strip()
            if fed_clock == clock:
                continue
            text = text[:start] + swap_pin(block, "CLK", fed_clock) + text[end:]
            print("lock-up latch %s moved from clock net %s to %s, the clock net of %s"
                  % (latch, clock, fed_clock, capture))
            with open(out, "w") as handle:
                handle.write(text)
            return 0
    print("no lock-up latch feeds a flop on another clock net")
    return 1


def tie(args):
    """A copy of a netlist in which every cell pin on an input port is tied to a constant, so the port reaches
    nothing."""
    with open(args.netlist) as handle:
        text = handle.read()
    if not re.search(r"\binput\s+%s\s*;" % re.escape(args.port), text):
        print("%s has no one-bit input %s" % (args.netlist, args.port))
        return 1
    pins = re.compile(r"\.(\w+)\(\s*%s\s*\)" % re.escape(args.port))
    tied = [match.group(1) for match in pins.finditer(text)]
    if not tied:
        print("no cell pin is on %s in %s" % (args.port, args.netlist))
        return 1
    text = pins.sub(lambda match: ".%s(%s)" % (match.group(1), args.value), text)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("%d pins on %s (%s) tied to %s" % (len(tied), args.port, ", ".join(sorted(set(tied))), args.value))
    return 0


def instance_text(text, name):
    written = ("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else (name + " ")
    start = text.index(" " + written + " (") if (" " + written + " (") in text else text.index(" " + written + "(")
    end = text.index(";", start) + 1
    return text[start:end], start, end


def pin_text(block, pin):
    return re.search(r"\.%s\(([^()]*)\)" % pin, block).group(1)


def swap_pin(block, pin, net):
    return re.sub(r"\.%s\(([^()]*)\)" % pin, lambda match: ".%s(%s)" % (pin, net), block, count=1)


# RTL file lists
def rtl_files(args):
    description = read_json(os.path.join(ROOT, "designs", args.level + ".json"))
    models = [path for macro in description["macros"] for path in macro.get("model", [])]
    for path in models + description["files"]:
        print(path)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace", help="trace every chain of a stitched netlist")
    command.add_argument("netlist")
    command.add_argument("--top", required=True)
    command.add_argument("--block", action="append", default=[], help="NAME=CHAINS.json of a partition")
    command.add_argument("--report", help="the layout flow's record of its chains")
    command.add_argument("--clock", action="append", default=[], help="SCAN_OUT=CLOCK_PORT")
    command.add_argument("--out", required=True)
    command.set_defaults(run=trace)

    command = commands.add_parser("plusargs", help="chain lengths and parities for the flush testbench")
    command.add_argument("chains")
    command.set_defaults(run=plusargs)

    for name, function in (("kit-cells", kit_cells), ("liberty-cells", liberty_cells)):
        command = commands.add_parser(name, help="cell models of the cells the netlists use")
        command.add_argument("netlist", nargs="*")
        command.add_argument("--cell", action="append", default=[], help="a kit cell that the RTL instantiates")
        command.add_argument("--out", required=True)
        command.set_defaults(run=function)

    command = commands.add_parser("corrupt", help="a netlist copy with a scan connection changed")
    command.add_argument("chains")
    command.add_argument("--mode", choices=("se-d", "cross", "lockup-clock"), required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=corrupt)

    command = commands.add_parser("tie", help="a netlist copy with an input port's loads tied to a constant")
    command.add_argument("netlist")
    command.add_argument("--port", required=True)
    command.add_argument("--value", required=True, choices=("1'b0", "1'b1"))
    command.add_argument("--out", required=True)
    command.set_defaults(run=tie)

    command = commands.add_parser("rtl-files", help="macro models and RTL of a level")
    command.add_argument("level")
    command.set_defaults(run=rtl_files)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
