#!/usr/bin/env python3
# Layout picture of an ECO, the cells that it added and removed marked

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from unit_picture import read_def, read_lefs

WIDTH = 800
MARGIN_PIXELS = 8
TEXT_PIXELS = 11
MARK_PIXELS = 5
STYLES = [("die", 0x8C8C8C), ("macro", 0x34495E), ("cell", 0x505050), ("removed", 0x2EC4F1),
          ("added", 0xFF2020), ("text", 0xFFFFFF)]


def main():
    parser = argparse.ArgumentParser(description="Draw an ECO's layout with the cells that it added and removed marked.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, repeated")
    parser.add_argument("--skip", default="FILLER", help="start of the names of cells left out, the fillers")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read both layouts and compare the cell names
    sizes, _, blocks = read_lefs(args.lef)
    units, die, before, _, _ = read_def(args.start)
    _, _, after, _, _ = read_def(args.def_file)
    old = {name for name, *_ in before if not name.startswith(args.skip)}
    new = {name for name, *_ in after if not name.startswith(args.skip)}
    added = new - old
    removed = old - new
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed, fillers left out")
    if not added:
        sys.exit("eco_picture: the ECO adds no cell")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _) in enumerate(STYLES)}
    die_box = db.Box(*die)
    step = round((die_box.width() / units) / (WIDTH - 2 * MARGIN_PIXELS) * units)
    top.shapes(layers["die"]).insert(die_box)

    # Every cell, then the changed ones as squares of a few pixels on top
    def boxes(components, names=None):
        for name, master, x, y, orient in components:
            if name.startswith(args.skip) or (names is not None and name not in names):
                continue
            width, height = (round(size * units) for size in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            yield master, db.Box(int(x), int(y), int(x) + width, int(y) + height)

    for master, box in boxes(after):
        top.shapes(layers["macro" if master in blocks else "cell"]).insert(box)
    mark = MARK_PIXELS * step
    for key, components, names in (("removed", before, removed), ("added", after, added)):
        for _, box in boxes(components, names):
            top.shapes(layers[key]).insert(box.enlarged(max(0, (mark - box.width()) // 2), max(0, (mark - box.height()) // 2)))

    # Legend below the die
    text_size = TEXT_PIXELS * step
    y = die_box.bottom - MARGIN_PIXELS * step - 2 * text_size
    x = die_box.left
    for key, label in (("added", f"{len(added)} cells added"), ("removed", f"{len(removed)} cells removed")):
        top.shapes(layers[key]).insert(db.Box(x, y, x + text_size, y + text_size))
        top.shapes(layers["text"]).insert(db.Text(label, db.Trans(db.Vector(x + round(1.5 * text_size), y)), text_size, -1))
        x += die_box.width() // 3
    picture = db.Box(die_box.left - MARGIN_PIXELS * step, y - text_size, die_box.right + MARGIN_PIXELS * step,
                     die_box.top + MARGIN_PIXELS * step)

    view = lay.LayoutView()
    for option, value in (("background-color", "#000000"), ("grid-visible", "false"), ("text-font", "2"),
                          ("apply-text-trans", "true"), ("text-lazy-rendering", "false"), ("text-visible", "true"),
                          ("cell-box-visible", "false")):
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key, color in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if key == "die" else 0
        properties.width = 1 if key == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    height = round(picture.height() / step)
    view.save_image_with_options(args.output, WIDTH, height, 0, 1, 0, picture.to_dtype(layout.dbu), False)
    print(f"eco_picture: {args.output}, {WIDTH} x {height} pixels")


if __name__ == "__main__":
    main()
