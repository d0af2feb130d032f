#!/usr/bin/env python3
# GDS merge

import argparse
import re
import sys

import klayout.db as db


def macro_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a DEF out with the cells' own layouts in place of their LEF views.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map, the LEFs given by path
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    layers = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.match(r"^(\S+)\s*:\s*(\d+)/(\d+)", line)
        if match:
            layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    pin_layers = {layers[name]: layers[name[:-4]] for name in layers if name.endswith(".PIN") and name[:-4] in layers}
    config.lef_files = args.lef
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # Empty the cells that came from LEF macros; the vias keep their shapes
    macros = macro_names(args.lef)
    cleared = 0
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
            cleared += 1
    print(f"merge_gds: {cleared} cells emptied for their layouts")

    # Fill them from the cell layouts
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        layout.read(path)

    # Keep the design's tree alone
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != args.top and not allowed.match(cell.name))
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}")
    black_boxes = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and allowed.match(cell.name))

    # Draw each top-level pin on its metal's drawing layer too. The DEF
    # reader puts pins on the pin layers of the map alone, where the drawing
    # checks and a parent's router do not see them as metal.
    copied = 0
    for index in merged.layer_indexes():
        info = merged.get_info(index)
        if (info.layer, info.datatype) not in pin_layers:
            continue
        drawn = merged.layer(*pin_layers[(info.layer, info.datatype)])
        for shape in merged_top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                merged_top.shapes(drawn).insert(shape)
                copied += 1
    print(f"merge_gds: {copied} pin shapes drawn on their metal layers")

    # Write no dates, so that a rebuild of the same commit gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(args.output, options)
    print(f"merge_gds: wrote {args.output}, {sum(1 for _ in merged.each_cell())} cells, black boxes: {' '.join(black_boxes) or 'none'}")


if __name__ == "__main__":
    main()
