"""Streams a routed DEF with the layouts of its cells into one GDS, with KLayout.

Cells whose names match --allow-empty may have no layout (macros that the kit ships as abstracts only); every
other cell must come from one of the GDS files, or the merge fails.
"""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # The DEF reader makes a cell of each master from its LEF; those are emptied and filled from the GDS files.
    # Vias keep the geometry that the reader gave them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed and allowed.match(cell.name):
                print(f"merge_gds: {cell.name} has no layout and stays empty, as allowed")
            else:
                print(f"merge_gds: {cell.name} has no layout in any GDS file")
                errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge_gds: {cell.name} is not placed in {args.top}")
            errors += 1
    if errors:
        sys.exit(f"merge_gds: {errors} faults, no GDS written")
    # No time stamps, so that the same layout always streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
