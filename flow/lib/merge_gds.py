"""Streams a routed DEF with the layouts of its cells into one GDS, with KLayout.

Cells whose names match --allow-empty may have no layout (macros that the kit ships as abstracts only); every
other cell must come from one of the GDS files, or the merge fails.
"""

import argparse
import re
import sys

import klayout.db as db


def shape_key(shape):
    if shape.is_text():
        return str(shape)
    return f"{shape.polygon} {shape.properties()}"


def cell_content(layout, cell):
    """Own shapes per layer and instances by child name, as sorted lists that compare equal only for equal cells."""
    # Shapes compare as polygons, because the DEF reader makes its vias of polygons where a GDS file has boxes.
    shapes = {}
    for layer in layout.layer_indexes():
        items = sorted(shape_key(shape) for shape in cell.shapes(layer).each())
        if items:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = items
    instances = sorted(re.sub(r"^cell_index=\d+", instance.cell.name, str(instance)) for instance in cell.each_inst())
    return shapes, instances


def describe_difference(taken, other):
    layers = sorted(set(taken[0]) | set(other[0]))
    counts = [f"{layer[0]}/{layer[1]} {len(taken[0].get(layer, []))} against {len(other[0].get(layer, []))}"
              for layer in layers if taken[0].get(layer) != other[0].get(layer)]
    if taken[1] != other[1]:
        counts.append(f"instances {len(taken[1])} against {len(other[1])}")
    return ", ".join(counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell GDS files, the first holding a cell wins")
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    design = db.Layout()
    design.read(args.def_file, options)
    top = design.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Top and vias from the DEF
    # The DEF reader also makes a cell of each master from its LEF. Those cells are emptied here and filled from
    # the GDS files below. Vias keep the geometry that the reader gave them.
    merged = db.Layout()
    merged.dbu = design.dbu
    merged.create_cell(args.top).copy_tree(top)
    origin = {}
    pending = []
    for cell in merged.each_cell():
        if cell.name == args.top or cell.name.startswith("VIA_"):
            origin[cell.name] = args.def_file
        else:
            cell.clear()
            pending.append(cell.name)

    # Cell layouts from the GDS files
    # Each GDS file goes into a layout of its own, because reading a second file into the same layout adds its
    # shapes to the cells of the same name, and the kit's cells would then repeat once for each file.
    sources = {}
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        if source.dbu != merged.dbu:
            sys.exit(f"merge_gds: {path} has a database unit of {source.dbu} um, the DEF {merged.dbu} um")
        layers = db.LayerMapping()
        layers.create_full(merged, source)
        sources[path] = (source, layers)

    # Each cell once, from the first file that holds it
    while pending:
        name = pending.pop(0)
        path = next((path for path, (source, _) in sources.items() if source.has_cell(name)), None)
        if path is None:
            continue
        source, layers = sources[path]
        source_cell = source.cell(name)
        target = merged.cell(name)
        target.copy_shapes(source_cell, layers)
        for instance in source_cell.each_inst():
            child = merged.cell(instance.cell.name)
            if child is None:
                child = merged.create_cell(instance.cell.name)
                pending.append(child.name)
            array = instance.cell_inst.dup()
            array.cell_index = child.cell_index()
            target.insert(array, merged.properties_id(instance.properties()) if instance.prop_id else 0)
        origin[name] = path

    # Every other copy of a cell must equal the one taken
    errors = 0
    compared = 0
    for name, path in origin.items():
        if name == args.top:
            continue
        copies = [(other, source) for other, (source, _) in sources.items() if source.has_cell(name)]
        if path == args.def_file:
            copies.insert(0, (path, design))
        if len(copies) < 2:
            continue
        taken = cell_content(copies[0][1], copies[0][1].cell(name))
        for other, layout in copies[1:]:
            compared += 1
            content = cell_content(layout, layout.cell(name))
            if content != taken:
                print(f"merge_gds: {name} in {other} differs from the copy taken from {path}: "
                      f"{describe_difference(taken, content)}")
                errors += 1

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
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
    for path in [args.def_file] + args.gds:
        taken = sum(1 for origin_path in origin.values() if origin_path == path)
        print(f"merge_gds: {taken} cells from {path}")
    print(f"merge_gds: {merged.cells()} cells, {compared} further copies compared with the one taken")
    if errors:
        sys.exit(f"merge_gds: {errors} faults, no GDS written")

    # No time stamps, so that the same layout always streams to the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"merge_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
