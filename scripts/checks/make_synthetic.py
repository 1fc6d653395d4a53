#!/usr/bin/env python3
"""Writes a small two-level design in the engine's names, on which the flat timing checks are tried."""

import argparse
import json
from pathlib import Path

BUFFER = "BUFx2_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
LATCH = "DLLx1_ASAP7_75t_R"
DIRECTIONS = {
    BUFFER: {"A": "I", "Y": "O"},
    FLOP: {"CLK": "I", "D": "I", "QN": "O"},
    LATCH: {"CLK": "I", "D": "I", "Q": "O"},
    "fakeregfile_64x64": {"wclk": "I", "rclk": "I", "wen_in": "I"},
    "fakeram_256x64": {"clk": "I", "ce_in": "I"},
    "fakeram_256x128": {"clk": "I", "ce_in": "I"},
    "fft_lane": {"clk": "I", "in_valid": "I", "out_valid": "O", "saturated": "O"},
    "paganin_filter": {"clk": "I", "mode": "I", "lane_valid[0]": "I", "lane_valid[1]": "I", "lane_valid[2]": "I",
                       "lane_valid[3]": "I", "out_valid": "O"},
}
# Wire of each net: resistance (ohm) from the driver to each load, capacitance (fF) at each node
WIRE_OHM = 20.0
NODE_FF = 0.5


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.cells = []

    def add(self, name, master, pins):
        self.cells.append((name, master, pins))

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(sorted({base(port) for port in self.ports}))});"]
        buses = {}
        for port, direction in self.ports.items():
            if "[" in port:
                buses.setdefault(base(port), (direction, []))[1].append(int(port.split("[")[1].rstrip("]")))
            else:
                lines.append(f"  {'input' if direction == 'I' else 'output'} {port};")
        for name, (direction, bits) in sorted(buses.items()):
            lines.append(f"  {'input' if direction == 'I' else 'output'} [{max(bits)}:{min(bits)}] {name};")
        wires = sorted({net for _, _, pins in self.cells for net in pins.values()} - set(self.ports))
        lines += [f"  wire {verilog_name(wire)};" for wire in wires]
        for name, master, pins in self.cells:
            connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items()
                                    if "[" not in pin)
            bus_pins = {}
            for pin, net in pins.items():
                if "[" in pin:
                    bus_pins.setdefault(base(pin), {})[int(pin.split("[")[1].rstrip("]"))] = net
            for bus, bits in sorted(bus_pins.items()):
                ordered = ", ".join(verilog_name(bits[index]) for index in sorted(bits, reverse=True))
                connections += f", .{bus}({{{ordered}}})"
            lines.append(f"  {master} {verilog_name(name)} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self):
        nets = {}
        for port, direction in self.ports.items():
            nets.setdefault(port, []).append(("*P", port, direction))
        for name, master, pins in self.cells:
            for pin, net in pins.items():
                nets.setdefault(net, []).append(("*I", f"{spef_name(name)}:{pin}", DIRECTIONS[master][pin]))
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE "-"', '*VENDOR "-"', '*PROGRAM "-"',
                 '*VERSION "-"', '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
                 "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
        lines += [f"{port} {direction}" for port, direction in self.ports.items()]
        for net, nodes in sorted(nets.items()):
            # A port that enters the module drives its net, and one that leaves it is a load
            drivers = [node for node in nodes if (node[0] == "*P") == (node[2] == "I")]
            loads = [node for node in nodes if node not in drivers]
            if len(drivers) != 1:
                raise SystemExit(f"{self.name}: net {net} has {len(drivers)} drivers and {len(loads)} loads")
            driver = drivers[0]
            lines += ["", f"*D_NET {spef_name(net)} {NODE_FF * len(nodes):.3f}", "*CONN"]
            lines += [f"{kind} {pin} {direction}" for kind, pin, direction in nodes]
            lines.append("*CAP")
            lines += [f"{index} {pin} {NODE_FF:.3f}" for index, (_, pin, _) in enumerate(nodes, 1)]
            lines.append("*RES")
            lines += [f"{index} {driver[1]} {load[1]} {WIRE_OHM:.1f}" for index, load in enumerate(loads, 1)]
            lines.append("*END")
        return "\n".join(lines) + "\n"


def base(name):
    return name.split("[")[0]


def verilog_name(name):
    if "." in name or ("[" in name and not name.endswith("]")) or name.count("[") > 1:
        return f"\\{name} "
    return name


def spef_name(name):
    if "." in name or name.count("[") > 1:
        return name.replace(".", "\\.").replace("[", "\\[").replace("]", "\\]")
    return name


# Buffers in each stretch of the clock tree, chosen so that the design meets the plan's clock budget
CHAINS = {"trunk": 4, "partition_tap": 4, "top_local": 7, "store_tap": 6, "pair": 1, "channel": 5,
          "lane_root": 7, "lane_ram_root": 4, "filter_root": 7, "filter_ram_root": 4, "macro_driver": 1}


def chain(module, prefix, source, count):
    """A row of buffers from the source net; returns the net at its end."""
    for index in range(count):
        module.add(f"{prefix}_{index}", BUFFER, {"A": source, "Y": f"{prefix}_{index}_clk"})
        source = f"{prefix}_{index}_clk"
    return source


def lane():
    module = Module("fft_lane", DIRECTIONS["fft_lane"])
    lane_clk = chain(module, "root", "clk", CHAINS["lane_root"])
    module.add("in_reg", FLOP, {"CLK": lane_clk, "D": "in_valid", "QN": "in_q"})
    module.add("mid_reg", FLOP, {"CLK": lane_clk, "D": "in_q", "QN": "mid_q"})
    module.add("out_reg", FLOP, {"CLK": lane_clk, "D": "mid_q", "QN": "out_valid"})
    module.add("flag_reg", FLOP, {"CLK": lane_clk, "D": "mid_q", "QN": "saturated"})
    ram_clk = chain(module, "ram_root", "clk", CHAINS["lane_ram_root"])
    write_clk = chain(module, "write_driver", ram_clk, CHAINS["macro_driver"])
    read_clk = chain(module, "read_driver", ram_clk, CHAINS["macro_driver"])
    write_enable = chain(module, "hold", "mid_q", 3)
    module.add("unit[0].ram_line.u_regfile", "fakeregfile_64x64",
               {"wclk": write_clk, "rclk": read_clk, "wen_in": write_enable})
    return module


def filter_block():
    module = Module("paganin_filter", DIRECTIONS["paganin_filter"])
    filter_clk = chain(module, "root", "clk", CHAINS["filter_root"])
    for index in range(4):
        module.add(f"lane_reg_{index}", FLOP, {"CLK": filter_clk, "D": f"lane_valid[{index}]", "QN": f"lane_q_{index}"})
    module.add("mode_reg", FLOP, {"CLK": filter_clk, "D": "mode", "QN": "mode_q"})
    module.add("sum_reg", FLOP, {"CLK": filter_clk, "D": "lane_q_0", "QN": "sum_q"})
    module.add("out_reg", FLOP, {"CLK": filter_clk, "D": "sum_q", "QN": "out_valid"})
    ram_clk = chain(module, "ram_root", "clk", CHAINS["filter_ram_root"])
    ram_clk = chain(module, "ram_driver", ram_clk, CHAINS["macro_driver"])
    chip_enable = chain(module, "hold", "sum_q", 3)
    module.add("u_table.gen_bank[0].u_bank.u_ram", "fakeram_256x64", {"clk": ram_clk, "ce_in": chip_enable})
    return module


def top(late_filter, lockup_latch=None):
    module = Module("uakari_pre", {"clk": "I", "in_valid": "I", "out_valid": "O"})
    trunk = chain(module, "trunk", "clk", CHAINS["trunk"])
    for index in range(4):
        tap = chain(module, f"tap_lane_{index}", trunk, CHAINS["partition_tap"])
        local = chain(module, f"local_lane_{index}", tap, CHAINS["top_local"])
        module.add(f"feed_reg_{index}", FLOP, {"CLK": local, "D": "in_valid", "QN": f"feed_q_{index}"})
        if index == 0 and lockup_latch:
            source = "feed_q_0" if lockup_latch == "flop" else "in_valid"
            module.add("scan_lockup_0_0", LATCH, {"CLK": local, "D": source, "Q": "scan_lockup_0_0_q"})
        module.add(f"status_reg_{index}", FLOP, {"CLK": local, "D": f"saturated_{index}", "QN": f"status_q_{index}"})
        module.add(f"u_lane{index}", "fft_lane", {"clk": tap, "in_valid": f"feed_q_{index}",
                                                 "out_valid": f"lane_out_{index}", "saturated": f"saturated_{index}"})
        # Hold buffers in the band, as the top places on the lane-to-filter nets
        chain(module, f"band_{index}", f"lane_out_{index}", 2)
    late = chain(module, "late", trunk, late_filter)
    tap = chain(module, "tap_filter", late, CHAINS["partition_tap"])
    local = chain(module, "local_filter", tap, CHAINS["top_local"])
    module.add("mode_reg", FLOP, {"CLK": local, "D": "in_valid", "QN": "mode_q"})
    chain(module, "band_mode", "mode_q", 1)
    module.add("u_filter", "paganin_filter",
               {"clk": tap, "mode": "band_mode_0_clk", **{f"lane_valid[{index}]": f"band_{index}_1_clk" for index in range(4)},
                "out_valid": "filter_out"})
    module.add("result_reg", FLOP, {"CLK": local, "D": "filter_out", "QN": "out_valid"})
    store = chain(module, "tap_store", trunk, CHAINS["store_tap"])
    for pair in range(2):
        pair_clk = chain(module, f"pair_{pair}", store, CHAINS["pair"])
        channel_clk = chain(module, f"channel_{pair}", pair_clk, CHAINS["channel"])
        module.add(f"channel_reg_{pair}", FLOP, {"CLK": channel_clk, "D": "in_valid", "QN": f"channel_q_{pair}"})
        for bank in range(2):
            bank_clk = chain(module, f"bank_{pair}_{bank}", pair_clk, CHAINS["macro_driver"])
            module.add(f"u_store.gen_pair[{pair}].u_pair.gen_bank[{bank}].u_bank.u_macro", "fakeram_256x128",
                       {"clk": bank_clk, "ce_in": f"channel_q_{pair}"})
    return module


SDC = """# Synthetic design, functional mode (ps, fF)
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk -max 700 [get_ports in_valid]
set_input_delay -clock clk -min 600 [get_ports in_valid]
set_output_delay -clock clk -max 200 [get_ports out_valid]
set_output_delay -clock clk -min 0 [get_ports out_valid]
set_load 4 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
"""

# A limit that no clock pin meets, for the clock slew check
SLEW_LIMIT = "set_max_transition 5 -clock_path [get_clocks clk]\n"


def expected():
    """Sinks and special registers by group, as the clock insertion check must find them."""
    lane_sinks = ["in_reg/CLK", "mid_reg/CLK", "out_reg/CLK", "flag_reg/CLK", "unit[0].ram_line.u_regfile/rclk",
                  "unit[0].ram_line.u_regfile/wclk"]
    filter_sinks = [f"lane_reg_{index}/CLK" for index in range(4)] + ["mode_reg/CLK", "sum_reg/CLK", "out_reg/CLK",
                                                                     "u_table.gen_bank[0].u_bank.u_ram/clk"]
    groups = {f"u_lane{index}": sorted(f"u_lane{index}/{sink}" for sink in lane_sinks) for index in range(4)}
    groups["u_filter"] = sorted(f"u_filter/{sink}" for sink in filter_sinks)
    groups["top"] = sorted([f"feed_reg_{index}/CLK" for index in range(4)] + ["result_reg/CLK", "mode_reg/CLK"]
                           + [f"status_reg_{index}/CLK" for index in range(4)]
                           + [f"channel_reg_{pair}/CLK" for pair in range(2)]
                           + [f"u_store.gen_pair[{pair}].u_pair.gen_bank[{bank}].u_bank.u_macro/clk"
                              for pair in range(2) for bank in range(2)])
    port_registers = {f"u_lane{index}": sorted([f"u_lane{index}/in_reg/CLK", f"u_lane{index}/out_reg/CLK",
                                                f"u_lane{index}/flag_reg/CLK"])
                      for index in range(4)}
    port_registers["u_filter"] = sorted([f"u_filter/lane_reg_{index}/CLK" for index in range(4)]
                                        + ["u_filter/mode_reg/CLK", "u_filter/out_reg/CLK"])
    return {"groups": groups, "port_registers": port_registers,
            "pair_channel": sorted(f"channel_reg_{pair}/CLK" for pair in range(2))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    parser.add_argument("--late-filter", type=int, default=0,
                        help="buffers in front of the filter's tap, which make skew and lane-to-filter hold fail")
    parser.add_argument("--lockup-latch", choices=("flop", "port"),
                        help="a lock-up latch in the top, launched by a flop or, wrongly, fed from the input port")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for module in (lane(), filter_block(), top(args.late_filter, args.lockup_latch)):
        (args.out / f"{module.name}.v").write_text(module.verilog())
        (args.out / f"{module.name}.spef").write_text(module.spef())
    (args.out / "func.sdc").write_text(SDC)
    (args.out / "limited").mkdir(exist_ok=True)
    (args.out / "limited" / "uakari_pre.func.sdc").write_text(SDC + SLEW_LIMIT)
    (args.out / "unlimited").mkdir(exist_ok=True)
    (args.out / "unlimited" / "uakari_pre.func.sdc").write_text(SDC)
    (args.out / "expected.json").write_text(json.dumps(expected(), indent=1) + "\n")
    print(f"synthetic design written to {args.out}")


if __name__ == "__main__":
    main()
