#!/usr/bin/env python3
"""Nets of release 1.3's routed top that the CLAMPED change connects to, found by their logic function.

Each role below is a function of register outputs and reset selects. Every net in the fan-in cones of the register
file and the handshake is evaluated on random assignments of those inputs, and a role takes the nets whose values
equal its function. The address bits are drawn mostly 0 and the resets mostly released, so the assignments reach
the full decodes of CTRL and STATUS often. A role with no net fails the run.

With --difference, the same evaluation lists the registers whose data inputs differ between the synthesis of
release 1.3 and that of the patched copy. With --check, it compares the data inputs of those registers in the ECO'd
netlist with the patched synthesis.
"""

import argparse
import re
import sys

from netlist import Evaluator, Netlist, block_ports, cone_nets, is_register, read_cells

HANDSHAKE = "u_control.u_reg_handshake_core."
REGISTERS = "u_control.u_reg_file."
APB_RESET = "u_control.u_reset_distribution.u_apb_reset_sync_clk.u_test_select"
CORE_RESET = "u_control.u_reset_distribution.u_core_reset_sync.u_test_select"
STATUS_WORD = 2
CTRL_WORD = 1

# Registers whose data inputs the change alters, and the new ones with the spare flop that takes each
CHANGED = ["u_control.u_reg_file.irq_core", "u_control.u_reg_handshake_core.acknowledge_read_data[5]",
           "u_control.u_reg_handshake_core.acknowledge_read_data[7]"]
ADDED = ["u_control.u_reg_file.status[7]", "u_control.u_reg_file.ctrl[5]"]


def register_names(netlist):
    """Register instances by their RTL name, without the cell type suffix that synthesis adds."""
    names = {}
    for name, (master, _) in netlist.instances.items():
        if is_register(master):
            names[re.sub(r"\$_.*$", "", name)] = name
    return names


class Design:
    """A netlist whose cone inputs are named by RTL register (spare flops by the register that they implement)."""

    def __init__(self, path, cells, boxes, width, spare_flops=None):
        self.netlist = Netlist(path)
        self.netlist.connect(cells, boxes)
        self.registers = register_names(self.netlist)
        self.rtl_names = {instance: rtl_name for rtl_name, instance in self.registers.items()}
        for rtl_name, instance in (spare_flops or {}).items():
            self.registers[rtl_name] = instance
            self.rtl_names[instance] = rtl_name
        kept = [name for name in self.netlist.instances if name.endswith("u_test_select")]
        self.width = width
        self.evaluator = Evaluator(self.netlist, cells, width, kept=kept, bias=self.bias, rename=self.rename)

    def rename(self, edge):
        if edge[0] == "pin" and edge[1] in self.rtl_names:
            return ("pin", self.rtl_names[edge[1]], edge[2], edge[3])
        return edge

    def output_edge(self, rtl_name):
        return ("pin", rtl_name, "QN", None)

    def bias(self, edge):
        if edge[0] == "pin" and edge[1] in (APB_RESET, CORE_RESET):
            return 0.85
        if edge[0] == "pin" and edge[2] == "QN":
            rtl_name = edge[1]
            if re.fullmatch(re.escape(HANDSHAKE) + r"address\[\d+\]", rtl_name):
                return 0.85
            if rtl_name == HANDSHAKE + "access":
                return 0.25
        return 0.5

    def state(self, rtl_name):
        """Register contents: each flop's output is inverted (QN)."""
        return self.evaluator.mask ^ self.evaluator.input_value(self.output_edge(rtl_name))

    def data_net(self, rtl_name):
        return self.netlist.instances[self.registers[rtl_name]][1]["D"][0]


def role_functions(design):
    """Values of each role's function over the design's assignments."""
    mask = design.evaluator.mask
    address = [design.state(f"{HANDSHAKE}address[{bit}]") for bit in range(12)]
    access = design.state(HANDSHAKE + "access")
    write = design.state(HANDSHAKE + "write")
    write_data = {bit: design.state(f"{HANDSHAKE}write_data[{bit}]") for bit in (5, 7)}
    apb_reset_n = design.evaluator.input_value(("pin", APB_RESET, "Y", None))
    core_reset_n = design.evaluator.input_value(("pin", CORE_RESET, "Y", None))

    def equal(bits, value, low):
        result = mask
        for index, bit in enumerate(bits):
            result &= bit if (value >> index) & 1 else mask ^ bit
        return result

    def selected(word):
        """A write to the word that the register file accepts: mapped address, core out of reset."""
        return access & write & core_reset_n & equal(address, word << 2, 0)

    clamped = [design.state(f"{REGISTERS}clamped_q[{bit}]") for bit in range(3)]
    roles = {
        "apb_reset_n": apb_reset_n,
        "apb_reset": mask ^ apb_reset_n,
        "status_write": selected(STATUS_WORD),
        "ctrl_write": selected(CTRL_WORD),
        "ctrl_write_n": mask ^ selected(CTRL_WORD),
        "write_data_7": write_data[7],
        "write_data_5_n": mask ^ write_data[5],
        "clamped_0_n": mask ^ clamped[0],
        "clamped_1_n": mask ^ clamped[1],
        "clamped_2_n": mask ^ clamped[2],
        "status_word_n": mask ^ equal(address[2:6], STATUS_WORD, 0),
        "ctrl_word_n": mask ^ equal(address[2:6], CTRL_WORD, 0),
    }
    return roles


def read_data_role(design, rtl_name):
    """The read data net of an acknowledge register, an input of its data input's driver.

    The register takes the read data while access is high and holds otherwise, and the register file gates the data
    with its read enable (a read of a mapped address, core out of reset), so the data input is
    access ? (enable and net) : held.
    """
    evaluator = design.evaluator
    mask = evaluator.mask
    access = design.state(HANDSHAKE + "access")
    write = design.state(HANDSHAKE + "write")
    core_reset_n = evaluator.input_value(("pin", CORE_RESET, "Y", None))
    address = [design.state(f"{HANDSHAKE}address[{bit}]") for bit in range(12)]
    mapped = mask
    for bit in (0, 1, 6, 7, 8, 9, 10, 11):
        mapped &= mask ^ address[bit]
    above = address[5] & (address[4] | (address[3] & address[2]))
    enable = (mask ^ write) & core_reset_n & mapped & (mask ^ above)
    held = design.state(rtl_name)
    data_net = design.data_net(rtl_name)
    data = evaluator.value(data_net)
    driver = design.netlist.driver[data_net][0]
    master, pins = design.netlist.instances[driver]
    found = []
    for pin, bits in sorted(pins.items()):
        if pin in evaluator.cells[master] or not bits:
            continue
        value = evaluator.value(bits[0])
        if value in (0, mask) or bits[0] in found:
            continue
        if ((access & enable & value) | ((mask ^ access) & held)) == data:
            found.append(bits[0])
    return found


def irq_quiet_role(design):
    """The net that is 1 when no enabled source among DONE, DARK and CONTRAST is set."""
    mask = design.evaluator.mask
    terms = 0
    for status, enable in ((0, 1), (5, 3), (6, 4)):
        terms |= design.state(f"{REGISTERS}status[{status}]") & design.state(f"{REGISTERS}ctrl[{enable}]")
    return mask ^ terms


def loads_in_cone(design, net, start):
    """Input pins on the net that belong to cells in the cone behind the start net."""
    cone = cone_nets(design.netlist, design.evaluator, [start])
    pins = []
    for instance, pin, _ in design.netlist.loads.get(net, []):
        master, connections = design.netlist.instances[instance]
        outputs = [other for other in connections if other in design.evaluator.cells.get(master, {})]
        if any(connections[output] and connections[output][0] in cone for output in outputs):
            pins.append((instance, pin))
    return pins


def tcl_word(text):
    return "{" + text + "}"


def find_points(arguments, cells, boxes):
    design = Design(arguments.netlist, cells, boxes, arguments.vectors)
    evaluator = design.evaluator
    starts = [design.data_net(name) for name in design.registers
              if name.startswith((REGISTERS, HANDSHAKE)) and "D" in design.netlist.instances[design.registers[name]][1]]
    nets = sorted(cone_nets(design.netlist, evaluator, starts))
    by_value = {}
    for net in nets:
        by_value.setdefault(evaluator.value(net), []).append(net)

    roles = {}
    for role, value in role_functions(design).items():
        roles[role] = by_value.get(value, [])
    roles["irq_quiet"] = by_value.get(irq_quiet_role(design), [])
    for bit in (5, 7):
        name = f"{HANDSHAKE}acknowledge_read_data[{bit}]"
        candidates = read_data_role(design, name)
        roles[f"read_data_{bit}"] = candidates
        roles[f"read_data_{bit}_n"] = [net for candidate in candidates
                                       for net in by_value.get(evaluator.mask ^ evaluator.value(candidate), [])]

    cuts = {}
    cuts["irq_quiet"] = [pin for net in roles["irq_quiet"]
                         for pin in loads_in_cone(design, net, design.data_net(CHANGED[0]))]
    for bit, register in ((5, CHANGED[1]), (7, CHANGED[2])):
        cuts[f"read_data_{bit}"] = [pin for net in roles[f"read_data_{bit}"]
                                    for pin in loads_in_cone(design, net, design.data_net(register))]

    missing = [f"cut {cut}" for cut, pins in cuts.items() if len(pins) == 0]

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/clamped/points.py from release 1.3's routed netlist; do not edit\n")
        out.write("set clamped_roles {\n")
        for role, found in sorted(roles.items()):
            out.write(f"    {role} {{{' '.join(tcl_word(net) for net in found)}}}\n")
        out.write("}\n")
        out.write("set clamped_cuts {\n")
        for cut, pins in sorted(cuts.items()):
            out.write(f"    {cut} {{{' '.join(f'{{{tcl_word(instance)} {pin}}}' for instance, pin in pins)}}}\n")
        out.write("}\n")
    with open(arguments.report, "w") as out:
        out.write(f"nets evaluated: {len(nets)} over {arguments.vectors} assignments\n")
        for role, found in sorted(roles.items()):
            drivers = []
            for net in found:
                driver = design.netlist.driver.get(net)
                master = design.netlist.instances[driver[0]][0] if driver and driver[0] != "port" else "port"
                drivers.append(f"{net} ({master})")
            out.write(f"role {role}: {', '.join(drivers) if drivers else 'none'}\n")
        for cut, pins in sorted(cuts.items()):
            out.write(f"cut {cut}: {', '.join(f'{instance}/{pin}' for instance, pin in pins) or 'none'}\n")
        if missing:
            out.write(f"missing: {', '.join(missing)}\n")
    print(open(arguments.report).read(), end="")
    return 1 if missing else 0


def check(arguments, cells, boxes):
    """Data inputs of the changed and new registers, ECO'd netlist against the patched synthesis."""
    spare_flops = {}
    with open(arguments.map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                spare_flops[fields[0]] = fields[1]
    missing = [name for name in ADDED if name not in spare_flops]
    if missing:
        print(f"FAIL no spare flop for {', '.join(missing)} in {arguments.map}")
        return 1
    patched = Design(arguments.patched, cells, boxes, arguments.vectors)
    eco = Design(arguments.netlist, cells, boxes, arguments.vectors, spare_flops=spare_flops)
    failures = 0
    for name in CHANGED + ADDED:
        for pin in ("D",):
            if name not in patched.registers or name not in eco.registers:
                print(f"{name}: missing from a netlist")
                failures += 1
                continue
            eco_value = eco.evaluator.value(eco.data_net(name))
            patched_value = patched.evaluator.value(patched.data_net(name))
            differ = bin(eco_value ^ patched_value).count("1")
            verdict = "equal" if differ == 0 else f"DIFFERENT on {differ} of {arguments.vectors}"
            print(f"{name} {pin} ({eco.registers[name]}): {verdict}")
            failures += differ != 0
    print(("FAIL" if failures else "PASS") + f" {len(CHANGED + ADDED)} registers compared on {arguments.vectors} "
          "assignments")
    return 1 if failures else 0


def difference(arguments, cells, boxes):
    """Registers that the patched synthesis adds or removes, and those whose data input differs."""
    frozen = Design(arguments.netlist, cells, boxes, arguments.vectors)
    patched = Design(arguments.patched, cells, boxes, arguments.vectors)
    added = sorted(set(patched.registers) - set(frozen.registers))
    removed = sorted(set(frozen.registers) - set(patched.registers))
    changed = []
    for name in sorted(set(frozen.registers) & set(patched.registers)):
        frozen_pins = frozen.netlist.instances[frozen.registers[name]][1]
        patched_pins = patched.netlist.instances[patched.registers[name]][1]
        if "D" not in frozen_pins or "D" not in patched_pins:
            continue
        if frozen.evaluator.value(frozen.data_net(name)) != patched.evaluator.value(patched.data_net(name)):
            changed.append(name)
    lines = [f"registers added: {len(added)}"] + [f"  added {name}" for name in added]
    lines += [f"registers removed: {len(removed)}"] + [f"  removed {name}" for name in removed]
    lines += [f"registers whose data input differs: {len(changed)}"] + [f"  changed {name}" for name in changed]
    expected_added = sorted(ADDED)
    expected_changed = sorted(CHANGED)
    verdict = added == expected_added and not removed and changed == expected_changed
    lines.append(("PASS" if verdict else "FAIL") + " the difference is the change's registers"
                 f" ({len(expected_added)} added, {len(expected_changed)} changed)")
    print("\n".join(lines))
    return 0 if verdict else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the start, or of the ECO'd top")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--box", action="append", default=[], help="black box as MODULE:VERILOG")
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--tcl", help="roles and cut pins for the ECO stage")
    parser.add_argument("--report")
    parser.add_argument("--patched", help="with --check: the patched, resynthesized netlist")
    parser.add_argument("--map", help="with --check: RTL register and spare flop, one pair a line")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--difference", action="store_true",
                        help="registers that differ between --netlist (frozen synthesis) and --patched")
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    boxes = block_ports(arguments.box)
    if arguments.check:
        return check(arguments, cells, boxes)
    if arguments.difference:
        return difference(arguments, cells, boxes)
    return find_points(arguments, cells, boxes)


if __name__ == "__main__":
    sys.exit(main())
