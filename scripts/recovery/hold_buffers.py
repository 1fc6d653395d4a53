#!/usr/bin/env python3
"""Hold buffers of the top by the endpoint group they serve, with the fast corner's clock arrivals."""

import argparse
import json
import statistics
import subprocess
from collections import Counter, defaultdict
from pathlib import Path

from top_layout import PARTITIONS, REGISTER, STORE_MACRO, Top

HERE = Path(__file__).resolve().parent
GROUPS = ("lane feed scan-in", "lane feed data", "write path", "stream stages", "others")
STORE_WRITE_PINS = ("wd_in", "we_in", "addr_in", "ce_in")
SCAN_PINS = ("SI", "SE")
COMBINATIONAL_DEPTH = 30


def base(pin):
    return pin.split("[")[0]


def register_roles(top):
    """Registers whose output reaches the lanes or the store's write pins through buffers and inverters."""
    feeds_lane, feeds_store = set(), set()
    for instance, group in top.classes.items():
        if group != "registers":
            continue
        for net in top.output_nets(instance):
            sinks, _ = top.fanout_through_buffers(net, inverters=True)
            for sink, pin in sinks:
                if sink == "PIN":
                    continue
                if top.master(sink) == "fft_lane":
                    feeds_lane.add(instance)
                if top.master(sink) == STORE_MACRO and base(pin) in STORE_WRITE_PINS:
                    feeds_store.add(instance)
    return feeds_lane, feeds_store


def endpoints_of(top, instance):
    """Timing endpoints downstream of a cell, through buffers and combinational cells."""
    found, seen = set(), set()
    waiting = [(net, 0) for net in top.output_nets(instance)]
    while waiting:
        net, depth = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for sink, pin in top.sinks[net]:
            if sink == "PIN":
                found.add(("PIN", pin))
                continue
            group = top.classes[sink]
            if group in ("registers", "store macros", "partitions", "clock tree") or depth >= COMBINATIONAL_DEPTH:
                found.add((sink, pin))
            else:
                waiting.extend((output, depth + 1) for output in top.output_nets(sink))
    return found


def endpoint_group(top, endpoint, feeds_lane, feeds_store):
    instance, pin = endpoint
    if instance == "PIN":
        return "stream stages" if pin.startswith(("m_axis", "s_axis")) else "others"
    master = top.master(instance)
    if master == "fft_lane" or (master in PARTITIONS and base(pin) == "scan_in"):
        return "lane feed scan-in" if base(pin) == "scan_in" else "lane feed data"
    if master == STORE_MACRO:
        return "write path" if base(pin) in STORE_WRITE_PINS else "others"
    if REGISTER.match(master):
        if instance in feeds_lane or instance.startswith("u_feed."):
            return "lane feed scan-in" if pin in SCAN_PINS else "lane feed data"
        if instance in feeds_store or instance.startswith("u_write."):
            return "write path"
        if instance.startswith(("u_input.", "u_output.")):
            return "stream stages"
    return "others"


def pin_name(endpoint):
    instance, pin = endpoint
    return pin if instance == "PIN" else f"{instance}/{pin}"


def timed_paths(layout, signoff, mode, pins, work):
    """Worst hold path to each pin at the fast corner, from the timer."""
    listing = work / f"endpoints_{mode}.txt"
    listing.write_text("\n".join(sorted(pins)) + "\n")
    report = work / f"hold_{mode}.json"
    prelude = work / f"hold_{mode}.tcl"
    prelude.write_text(f"set layout {{{Path(layout).resolve()}}}\nset signoff {{{Path(signoff).resolve()}}}\n"
                       f"set mode {mode}\nset endpoints {{{listing}}}\nset out {{{report}}}\n"
                       f"source {{{HERE / 'hold_paths.tcl'}}}\n")
    run = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", "2", "-exit", str(prelude)],
                         capture_output=True, text=True)
    log = run.stdout + run.stderr
    summary = [line for line in log.splitlines() if line.startswith(("ENDPOINTS", "MISSING"))]
    if run.returncode or not any(line.startswith("ENDPOINTS") for line in summary):
        raise SystemExit(f"the timer stopped early in {mode}:\n{log[-3000:]}")
    print(f"{mode}: " + "; ".join(summary[-1:]) + f" ({sum(line.startswith('MISSING') for line in summary)} missing)")
    paths = {}
    for path in json.loads(report.read_text())["checks"]:
        paths[path["endpoint"]] = path
    return paths


def clock_branch(clock_path):
    """Tap, branch and gate of a clock path, by the clock structure's instance names."""
    names = [entry["instance"] for entry in clock_path]
    tap = next((name[len("clk_tap_"):] for name in names if name.startswith("clk_tap_")), "-")
    branch = next((name.split("_")[1] for name in names
                   if name.startswith(("clk_gates_", "clk_registers_", "clk_store_"))), "-")
    gated = any(entry["cell"].startswith("ICG") for entry in clock_path)
    return f"{tap}/{branch}{'+gate' if gated else ''}"


def measure(path):
    # An input port's path starts at the port, whose arrival already holds its reference pin's clock
    launch = path["source_clock_path"][-1]["arrival"] if path.get("source_clock_path") \
        else path["source_path"][0]["arrival"]
    capture = path["target_clock_path"][-1]["arrival"] if path.get("target_clock_path") else 0.0
    hold_delay, previous = 0.0, None
    for entry in path["source_path"]:
        if previous and entry["instance"] == previous["instance"] and entry["instance"].startswith("hold"):
            hold_delay += entry["arrival"] - previous["arrival"]
        previous = entry
    own = path["data_arrival_time"] - launch - hold_delay
    return {"launch": launch * 1e12, "capture": capture * 1e12, "hold": hold_delay * 1e12, "own": own * 1e12,
            "slack": path["slack"] * 1e12, "bare": (path["slack"] - hold_delay) * 1e12,
            "branches": f"{clock_branch(path.get('source_clock_path', []))} -> "
                        f"{clock_branch(path.get('target_clock_path', []))}"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="layout folder with final.def, final.v, final.spef; partitions beside it")
    parser.add_argument("signoff", help="the top's sign-off run (timing/MODE/FF/effective.sdc, liberty/)")
    parser.add_argument("--work", default=".", help="folder for the timer's inputs and reports")
    parser.add_argument("--margin-ps", type=float, default=3.0, help="hold slack that must remain without buffers")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    top = Top(args.layout)
    feeds_lane, feeds_store = register_roles(top)
    print(f"registers feeding the lanes {len(feeds_lane)}, the store's write pins {len(feeds_store)}")

    # Endpoints of each hold buffer
    holds = sorted(name for name, group in top.classes.items() if group == "hold buffers")
    served = {hold: endpoints_of(top, hold) for hold in holds}
    groups = {}
    for endpoints in served.values():
        for endpoint in endpoints:
            groups[endpoint] = endpoint_group(top, endpoint, feeds_lane, feeds_store)

    # Area split by the share of each buffer's endpoints in a group
    count, area, shared = Counter(), Counter(), 0
    for hold, endpoints in served.items():
        if not endpoints:
            count["no endpoint"] += 1
            area["no endpoint"] += top.area(hold)
            continue
        share = Counter(groups[endpoint] for endpoint in endpoints)
        shared += len(share) > 1
        for group, number in share.items():
            count[group] += number / len(endpoints)
            area[group] += top.area(hold) * number / len(endpoints)

    # Endpoints outside the named groups, by module
    modules = Counter()
    for hold, endpoints in served.items():
        for endpoint in endpoints:
            if groups[endpoint] == "others":
                instance, pin = endpoint
                module = "port" if instance == "PIN" else instance.split(".")[0] if "." in instance else "(top)"
                modules[f"{module} {'scan-in' if pin in SCAN_PINS else 'data'}"] += 1 / len(endpoints)

    # Fast-corner paths: scan-in pins in the shift mode, all others in func
    scan = {pin_name(endpoint) for endpoint in groups if endpoint[1] in SCAN_PINS}
    data = {pin_name(endpoint) for endpoint in groups if endpoint[1] not in SCAN_PINS}
    paths = timed_paths(args.layout, args.signoff, "func", data, work)
    paths.update(timed_paths(args.layout, args.signoff, "shift", scan, work))

    figures = defaultdict(list)
    for endpoint, group in groups.items():
        path = paths.get(pin_name(endpoint))
        if path:
            figures[group].append(measure(path))

    # Hold buffers whose every endpoint keeps the margin without the buffers on its worst path
    surplus = Counter()
    surplus_area = Counter()
    for hold, endpoints in served.items():
        timed = [paths.get(pin_name(endpoint)) for endpoint in endpoints]
        if timed and all(timed) and all(measure(path)["bare"] >= args.margin_ps for path in timed):
            share = Counter(groups[endpoint] for endpoint in endpoints)
            for group, number in share.items():
                surplus[group] += number / len(endpoints)
                surplus_area[group] += top.area(hold) * number / len(endpoints)

    print(f"layout\t{top.design['path']}")
    print(f"hold buffers {len(holds)}, {sum(top.area(hold) for hold in holds):.2f} um2, "
          f"{shared} serve more than one group (split by their endpoints' shares)")
    print("group\tbuffers\tarea_um2\tendpoints\ttimed\tlaunch_ps\tcapture_ps\tskew_ps\town_delay_ps\thold_delay_ps"
          "\tslack_ps\tslack_without_ps\tsurplus_buffers\tsurplus_area_um2")
    for group in GROUPS + ("no endpoint",):
        if not count[group]:
            continue
        rows = figures[group]

        def median(key):
            return f"{statistics.median(row[key] for row in rows):.1f}" if rows else "-"
        skew = f"{statistics.median(row['capture'] - row['launch'] for row in rows):.1f}" if rows else "-"
        endpoints = sum(1 for value in groups.values() if value == group)
        print(f"{group}\t{count[group]:.0f}\t{area[group]:.2f}\t{endpoints}\t{len(rows)}\t{median('launch')}"
              f"\t{median('capture')}\t{skew}\t{median('own')}\t{median('hold')}\t{median('slack')}\t{median('bare')}"
              f"\t{surplus[group]:.0f}\t{surplus_area[group]:.2f}")
    print("\nothers by endpoint module: " + ", ".join(f"{name} {number:.0f}" for name, number in modules.most_common(8)))
    print("\ngroup\tlaunch branch -> capture branch (tap/branch)\tendpoints\tmedian skew_ps\tmedian own_delay_ps")
    for group in GROUPS:
        rows = figures[group]
        pairs = Counter(row["branches"] for row in rows)
        for pair, number in pairs.most_common(4):
            chosen = [row for row in rows if row["branches"] == pair]
            print(f"{group}\t{pair}\t{number}\t{statistics.median(r['capture'] - r['launch'] for r in chosen):.1f}"
                  f"\t{statistics.median(r['own'] for r in chosen):.1f}")


if __name__ == "__main__":
    main()
