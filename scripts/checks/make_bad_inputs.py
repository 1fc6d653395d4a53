#!/usr/bin/env python3
"""Writes the small layouts on which each DEF check must fail."""

import argparse
from pathlib import Path

ROW_HEIGHT = 270
SITE_WIDTH = 54


def layout(design, components, rows=10, sites=200, die=(0, 0, 12000, 4000), nets=()):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;"]
    for row in range(rows):
        orient = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {1080 + row * ROW_HEIGHT} {orient} DO {sites} BY 1 "
                     f"STEP {SITE_WIDTH} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"NETS {len(nets)} ;")
    for name, pins in nets:
        lines.append(f"    - {name} " + " ".join(f"( {component} {pin} )" for component, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def row_of(cells, y=1080):
    return [(name, master, 1080 + index * 540, y, "N") for index, (name, master) in enumerate(cells)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # SLVT: 4 of 10 standard cells, besides SLVT fill and taps that do not count
    cells = [(f"logic_{index}", "INVx1_ASAP7_75t_SL" if index < 4 else "INVx1_ASAP7_75t_R") for index in range(10)]
    cells += [(f"fill_{index}", "FILLER_ASAP7_75t_SL") for index in range(20)]
    cells += [(f"tap_{index}", "TAPCELL_ASAP7_75t_SL") for index in range(4)]
    (args.out / "slvt_share.def").write_text(layout("fft_lane", row_of(cells)))

    # Hold buffers: 3 buffers named as the hold repair names them, beside 20 inverters and some decap
    cells = [(f"logic_{index}", "INVx1_ASAP7_75t_R") for index in range(20)]
    cells += [(f"hold{index}", "BUFx2_ASAP7_75t_R") for index in range(3)]
    cells += [(f"decap_{index}", "DECAPx1_ASAP7_75t_R") for index in range(5)]
    (args.out / "hold_buffer_area.def").write_text(layout("fft_lane", row_of(cells)))

    # Utilization: 20 inverters and 10 flops in a core of 2 rows of 200 sites
    cells = [(f"logic_{index}", "INVx1_ASAP7_75t_R") for index in range(20)]
    cells += [(f"flop_{index}", "DFFHQNx1_ASAP7_75t_R") for index in range(10)]
    (args.out / "utilization.def").write_text(layout("fft_lane", row_of(cells), rows=2, sites=200))

    # Channels: partitions 72.6 and 99.576 um wide in one row, with 10, 10, 14 and 10 um between them
    folder = args.out / "channels"
    for block, width in (("fft_lane", 72.6), ("paganin_filter", 99.576)):
        (folder / block).mkdir(parents=True, exist_ok=True)
        (folder / block / f"{block}.lef").write_text(
            f"VERSION 5.8 ;\nMACRO {block}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE {width} BY 112.32 ;\nEND {block}\n"
            "END LIBRARY\n")
    placements, x = [], 16080
    for name, block, width, gap in (("u_lane0", "fft_lane", 72600, 10000), ("u_lane1", "fft_lane", 72600, 10000),
                                    ("u_filter", "paganin_filter", 99576, 14000), ("u_lane2", "fft_lane", 72600, 10000),
                                    ("u_lane3", "fft_lane", 72600, 0)):
        placements.append((name, block, x, 13080, "FN" if name in ("u_lane2", "u_lane3") else "N"))
        x += width + gap
    (folder / "uakari_pre.def").write_text(layout("uakari_pre", placements, rows=500, sites=8500,
                                                  die=(0, 0, 460000, 230000)))

    # Spares: two groups 90 um apart and a register 89 um east of the second's centre; then the same with the
    # flop of the second group missing and every register within 30 um of the first
    def group(prefix, x, cells=(("tie", "TIELOx1_ASAP7_75t_R"), ("nand2_0", "NAND2x1_ASAP7_75t_R"),
                                ("flop_0", "SDFHx1_ASAP7_75t_R"))):
        return [(f"{prefix}_{cell}", master, x + index * 1620, 10260, "N") for index, (cell, master) in enumerate(cells)]

    def ties(*prefixes):
        return [(f"{prefix}_low", [(f"{prefix}_tie", "L"), (f"{prefix}_nand2_0", "A"), (f"{prefix}_nand2_0", "B"),
                                   (f"{prefix}_flop_0", "D"), (f"{prefix}_flop_0", "SI"), (f"{prefix}_flop_0", "SE"),
                                   (f"{prefix}_flop_0", "CLK")]) for prefix in prefixes]

    spares = group("spare_band_0", 10000) + group("spare_band_1", 100000)
    registers = [("reg_0", "SDFHx1_ASAP7_75t_R", 20000, 20250, "N"), ("reg_1", "SDFHx1_ASAP7_75t_R", 190000, 10260, "N")]
    (args.out / "spare_cells.def").write_text(layout("uakari_pre", spares + registers, die=(0, 0, 250000, 50000),
                                                     nets=ties("spare_band_0", "spare_band_1")))
    spares = group("spare_band_0", 10000) + group("spare_band_1", 100000)[:2]
    registers = [("reg_0", "SDFHx1_ASAP7_75t_R", 20000, 20250, "N"), ("reg_1", "SDFHx1_ASAP7_75t_R", 40000, 10260, "N")]
    (args.out / "spare_cells_incomplete.def").write_text(layout("uakari_pre", spares + registers,
                                                                die=(0, 0, 250000, 50000),
                                                                nets=ties("spare_band_0")))

    # Spares in use: both groups complete and every register within 30 um of the first, but the first group's NAND2
    # drives reg_0, so that group no longer counts and reg_0 is 90 um from the second
    spares = group("spare_band_0", 10000) + group("spare_band_1", 100000)
    registers = [("reg_0", "SDFHx1_ASAP7_75t_R", 20000, 20250, "N"), ("reg_1", "SDFHx1_ASAP7_75t_R", 40000, 10260, "N")]
    nets = ties("spare_band_1") + [
        ("spare_band_0_low", [("spare_band_0_tie", "L"), ("spare_band_0_nand2_0", "B"), ("spare_band_0_flop_0", "D")]),
        ("changed", [("spare_band_0_nand2_0", "Y"), ("reg_0", "D")])]
    (args.out / "spare_cells_in_use.def").write_text(layout("uakari_pre", spares + registers,
                                                            die=(0, 0, 250000, 50000), nets=nets))

    # Store lead: pair 0's macro clock pins 60 ps ahead of its registers, pair 1's 40 ps
    records = []
    for pair, macro, register in ((0, 450.0, 510.0), (1, 460.0, 500.0)):
        for bank in range(2):
            records.append(f"sink\tu_store.gen_pair[{pair}].u_pair.gen_bank[{bank}].u_bank.u_macro/clk\t"
                           f"fakeram_256x128\t{macro}\tnet_{pair}")
        for bit in range(4):
            records.append(f"sink\tu_store.gen_pair[{pair}].u_pair.write_data_q[{bit}]/CLK\tSDFHx1_ASAP7_75t_R\t"
                           f"{register}\tleaf_{pair}")
    (args.out / "store_lead.records").write_text("\n".join(records) + "\n")
    print(f"bad inputs written to {args.out}")


if __name__ == "__main__":
    main()
