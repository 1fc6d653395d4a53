#!/usr/bin/env python3
"""Lead of each store pair's macro clock pins over the pair's own registers, from the flat insertion check's records.

The plan's clock budget has each pair's two macro clock pins 35 to 50 ps ahead of the registers of that pair (DR-12).
The lead is the mean arrival of the pair's registers (sinks under u_store.gen_pair[N] other than the macros) less the
mean arrival of its macro clock pins, both nominal at the corner of the records.
"""

import argparse
import re
from pathlib import Path

from layout_files import CheckError, result, run

NAME = "store_lead"
LOW_PS = 35.0
HIGH_PS = 50.0
STORE_MACRO = "fakeram_256x128"
PAIRS = 8


def read_sinks(path):
    if not path.is_file():
        raise CheckError(f"there is no records file {path}")
    sinks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "sink":
            continue
        if len(fields) < 5:
            raise CheckError(f"{path}:{number}: a sink record needs pin, master, arrival and net")
        try:
            arrival = float(fields[3])
        except ValueError:
            raise CheckError(f"{path}:{number}: arrival '{fields[3]}' is no number") from None
        sinks.append((fields[1], fields[2], arrival))
    if not sinks:
        raise CheckError(f"{path} has no sink records")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("records", type=Path, help="insertion_CORNER.records of the flat insertion check")
    parser.add_argument("--pairs", type=int, default=PAIRS)
    args = parser.parse_args()

    registers = {pair: [] for pair in range(args.pairs)}
    macros = {pair: [] for pair in range(args.pairs)}
    for pin, master, arrival in read_sinks(args.records):
        match = re.match(r"u_store\.gen_pair\[(\d+)\]\.", pin.replace("\\", ""))
        if not match or int(match.group(1)) not in registers:
            continue
        pair = int(match.group(1))
        (macros if master == STORE_MACRO else registers)[pair].append(arrival)

    lines = ["pair  registers  register mean  macro pins  macro mean  lead"]
    missed = []
    leads = []
    for pair in range(args.pairs):
        if not registers[pair] or len(macros[pair]) != 2:
            missed.append(f"pair {pair}: {len(registers[pair])} registers and {len(macros[pair])} macro clock pins")
            continue
        register_mean = sum(registers[pair]) / len(registers[pair])
        macro_mean = sum(macros[pair]) / len(macros[pair])
        lead = register_mean - macro_mean
        leads.append(lead)
        lines.append(f"{pair:<4}  {len(registers[pair]):<9}  {register_mean:<13.1f}  {len(macros[pair]):<10}  "
                     f"{macro_mean:<10.1f}  {lead:.1f}")
        if not LOW_PS <= lead <= HIGH_PS:
            missed.append(f"pair {pair} lead {lead:.1f} ps")
    details = lines + [f"not met: {item}" for item in missed]
    span = f"{min(leads):.1f} to {max(leads):.1f} ps" if leads else "none"
    figure = f"leads {span} over {len(leads)} of {args.pairs} pairs (window {LOW_PS:g} to {HIGH_PS:g} ps)"
    if missed:
        figure += "; " + "; ".join(missed[:3])
    return result(NAME, not missed, figure, details)


if __name__ == "__main__":
    run(NAME, main)
