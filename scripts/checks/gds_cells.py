#!/usr/bin/env python3
"""Every cell of a merged GDS against the same cell in the GDS files it was taken from."""

import argparse
import re
from pathlib import Path

import klayout.db as db

from layout_files import CheckError, result, run

NAME = "gds_cells"


def read(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def content(layout, cell):
    # Boxes and polygons of the same outline are equal here, since the DEF reader and the GDS reader differ.
    shapes = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        items = sorted(str(shape) if shape.is_text() else f"{shape.polygon} {shape.properties()}"
                       for shape in cell.shapes(layer).each())
        if items:
            shapes[f"{info.layer}/{info.datatype}"] = items
    instances = sorted(re.sub(r"^cell_index=\d+", instance.cell.name, str(instance)) for instance in cell.each_inst())
    return shapes, instances


def difference(merged, source):
    layers = sorted(set(merged[0]) | set(source[0]))
    notes = [f"{layer} {len(merged[0].get(layer, []))} shapes against {len(source[0].get(layer, []))}"
             for layer in layers if merged[0].get(layer) != source[0].get(layer)]
    if merged[1] != source[1]:
        notes.append(f"{len(merged[1])} instances against {len(source[1])}")
    return ", ".join(notes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("merged", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--gds", type=Path, action="append", default=[], help="kit and partition GDS files")
    parser.add_argument("--allow-empty", default="fake.*")
    args = parser.parse_args()

    merged = read(args.merged)
    sources = {path: read(path) for path in args.gds}
    if merged.cell(args.top) is None:
        raise CheckError(f"{args.merged} has no cell {args.top}")

    # Cells made from the DEF (the top and its vias) have no GDS to compare with.
    allowed = re.compile(args.allow_empty)
    faults = []
    compared = from_def = empty = 0
    for cell in merged.each_cell():
        holders = [path for path, layout in sources.items() if layout.has_cell(cell.name)]
        if not holders:
            if cell.name == args.top or cell.name.startswith("VIA_"):
                from_def += 1
            elif cell.is_empty() and allowed.match(cell.name):
                empty += 1
            else:
                faults.append(f"{cell.name} is in no source GDS")
            continue
        merged_content = content(merged, cell)
        for path in holders:
            source_content = content(sources[path], sources[path].cell(cell.name))
            if source_content != merged_content:
                faults.append(f"{cell.name} differs from {path.parent.name}/{path.name}: "
                              f"{difference(merged_content, source_content)}")
        compared += 1

    figure = (f"{merged.cells()} cells: {compared} compared with every source copy, {from_def} from the DEF, "
              f"{empty} empty as allowed, {len(faults)} faults")
    if faults:
        figure += f" (first: {faults[0].split(':')[0]})"
    return result(NAME, not faults, figure, faults[:20])


if __name__ == "__main__":
    run(NAME, main)
