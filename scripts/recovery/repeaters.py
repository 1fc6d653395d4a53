#!/usr/bin/env python3
"""Repeaters of the top by the class of net they drive, with the nets' routed lengths from the DEF."""

import argparse
import re
import statistics
from collections import Counter, defaultdict

from top_layout import PARTITIONS, STORE_MACRO, Top

CLASSES = ("stream data", "store read data", "store write data", "lane ports", "control", "scan enable and test",
           "scan chain", "other")
STORE_WRITE_PINS = ("wd_in", "we_in", "addr_in", "ce_in")
TEST_PORTS = ("scan_en", "test_mode", "scan_in", "scan_out")
CONTROL_PORTS = ("rst_n", "presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr",
                 "irq", "s_axis_tvalid", "s_axis_tready", "s_axis_tlast", "m_axis_tvalid", "m_axis_tready",
                 "m_axis_tlast")
BROADCAST = 32
# Pair registers hold the store's read word and write word, so their nets are store data too
READ_REGISTER = re.compile(r"^u_store\..*read_data")
WRITE_REGISTER = re.compile(r"^(u_store\..*write_data_q|u_write\.word_data)")
LOGIC_DEPTH = 3


def through_logic(top, ends, forward):
    """Ends behind up to LOGIC_DEPTH levels of combinational cells, so a buffered net between gates is classed by
    the registers, macros, partitions or ports that its logic cone joins."""
    found, waiting, seen = [], [(end, 0) for end in ends], set()
    while waiting:
        (instance, pin), depth = waiting.pop()
        if (instance, pin) in seen:
            continue
        seen.add((instance, pin))
        if instance == "PIN" or top.classes[instance] != "combinational" or depth >= LOGIC_DEPTH:
            found.append((instance, pin))
            continue
        if forward:
            for net in top.output_nets(instance):
                waiting.extend((sink, depth + 1) for sink in top.sinks[net])
        else:
            for other, record in top.pins[top.master(instance)].items():
                net = top.net_of.get((instance, other))
                if record["direction"] == "INPUT" and net in top.driver:
                    driver, _, _ = top.source_through_buffers(net)
                    if driver:
                        waiting.append((driver, depth + 1))
    return found


def base(pin):
    return pin.split("[")[0]


def net_class(top, source, sinks):
    """Class of a buffered net from its first driver that is not a buffer and its last sinks."""
    ends = [source] + sinks
    ports = {base(pin) for instance, pin in ends if instance == "PIN"}
    pins = {(top.master(instance), base(pin)) for instance, pin in ends if instance != "PIN"}
    if ports & set(TEST_PORTS) or any(pin in ("SE", "scan_en", "test_mode") for _, pin in pins):
        return "scan enable and test"

    # A register output that also feeds the next scan input is classed by its functional sinks
    functional = [(instance, pin) for instance, pin in sinks if pin != "SI" and base(pin) != "scan_in"]
    if not functional:
        return "scan chain"
    ends = through_logic(top, [source], False) + through_logic(top, functional, True)
    ports = {base(pin) for instance, pin in ends if instance == "PIN"}
    pins = {(top.master(instance), base(pin)) for instance, pin in ends if instance != "PIN"}
    if ports & {"s_axis_tdata", "m_axis_tdata"}:
        return "stream data"
    names = [instance for instance, _ in ends if instance != "PIN"]
    if any(master == STORE_MACRO and pin == "rd_out" for master, pin in pins) \
            or any(READ_REGISTER.match(name) for name in names):
        return "store read data"
    if any(master == STORE_MACRO and pin in STORE_WRITE_PINS for master, pin in pins) \
            or any(WRITE_REGISTER.match(name) for name in names):
        return "store write data"
    if any(master in PARTITIONS for master, _ in pins):
        return "lane ports"
    if ports & set(CONTROL_PORTS) or any(pin == "ENA" for _, pin in pins) or len(functional) > BROADCAST:
        return "control"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="layout folder with final.def")
    args = parser.parse_args()
    top = Top(args.layout)

    # One buffered net per first driver, with every buffer below it that is not a hold buffer
    trees = {}
    for instance, group in top.classes.items():
        if group != "repeaters":
            continue
        source, _, net = top.source_through_buffers(top.net_of[(instance, "A")])
        key = source if source else ("?", net)
        if key not in trees:
            sinks, chain = top.fanout_through_buffers(net)
            nets = {net} | {output for buffer in chain for output in top.output_nets(buffer)}
            trees[key] = {"sinks": sinks, "nets": nets, "chain": chain}

    count, area, length, lengths, nets = Counter(), Counter(), Counter(), defaultdict(list), Counter()
    for source, tree in trees.items():
        group = net_class(top, source, tree["sinks"])
        repeaters = [buffer for buffer in tree["chain"] if top.classes[buffer] == "repeaters"]
        count[group] += len(repeaters)
        area[group] += sum(top.area(buffer) for buffer in repeaters)
        routed = sum(top.nets[net]["length"] for net in tree["nets"])
        length[group] += routed
        lengths[group].append(routed)
        nets[group] += 1

    total = sum(count.values())
    print(f"layout\t{top.design['path']}")
    print(f"repeaters {total}, {sum(area.values()):.2f} um2, in {len(trees)} buffered nets")
    print("class\trepeaters\tarea_um2\tbuffered_nets\trouted_um\tmedian_net_um\tmax_net_um\trepeaters_per_100um")
    for group in CLASSES:
        if not nets[group]:
            continue
        print(f"{group}\t{count[group]}\t{area[group]:.2f}\t{nets[group]}\t{length[group]:.0f}"
              f"\t{statistics.median(lengths[group]):.1f}\t{max(lengths[group]):.1f}"
              f"\t{100 * count[group] / max(length[group], 1e-9):.2f}")
    routed_all = sum(record["length"] for record in top.nets.values())
    print(f"all signal and clock nets of the top\t\t\t{len(top.nets)}\t{routed_all:.0f}")


if __name__ == "__main__":
    main()
