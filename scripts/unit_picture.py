#!/usr/bin/env python3
# Layout picture by unit

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Cell classes in drawing order, the later on top
CLASSES = [
    ("other", "other cells", 0x8C8C8C),
    ("u_capture", "capture", 0xFF9F1C),
    ("u_sequencer", "sequencer", 0xFFE600),
    ("u_correlator", "correlator", 0x2EC4F1),
    ("u_bias_unit", "bias unit", 0xC77DFF),
    ("u_bank_writer", "bank writer", 0x3DDC68),
    ("u_registers", "registers", 0xFF6FB5),
    ("u_apb_bridge", "APB bridge", 0x4D6BFF),
    ("clock", "clock tree", 0xFF2020),
    ("spare", "spare cells", 0xFFFFFF),
]
# Units west to east, then the clock tree and the rest
LEGEND_ORDER = ["u_capture", "u_sequencer", "u_correlator", "u_bias_unit", "u_bank_writer",
                "u_registers", "u_apb_bridge", "clock", "spare", "other"]
MACRO_FILL = 0x34495E
WHITE = 0xFFFFFF
BACKGROUND = "#000000"

WIDTH = 800
TEXT_PIXELS = 11
MARGIN_PIXELS = 8
CLOCK_PIXELS = 3
LEGEND_ROWS = 2
LEGEND_COLUMNS = 5

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
PLACEMENT_BLOCKAGE = re.compile(r"-\s+PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lefs(paths):
    sizes, outputs, blocks = {}, {}, set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"\bCLASS\s+BLOCK\b", body):
                blocks.add(name)
            pins = re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
            outputs[name] = {pin.group(1) for pin in pins if re.search(r"\bDIRECTION\s+OUTPUT\b", pin.group(2))}
    return sizes, outputs, blocks


def section(text, name):
    found = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    return found.group(0) if found else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                              text, re.M).groups()]
    components = COMPONENT.findall(section(text, "COMPONENTS"))
    blockages = [[int(value) for value in box] for box in PLACEMENT_BLOCKAGE.findall(section(text, "BLOCKAGES"))]
    clock_pins = []
    for statement in section(text, "NETS").split(";"):
        if re.search(r"\+\s+USE\s+CLOCK\b", statement):
            clock_pins.extend(pin for pin in CONNECTION.findall(statement) if pin[0] != "PIN")
    return units, die, components, blockages, clock_pins


def unit_of(name):
    head, dot, _ = name.partition(".")
    return head if dot else ""


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells of a DEF coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, repeated")
    parser.add_argument("--note", default="", help="text after the legend")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the cell sizes and the placed design
    sizes, outputs, blocks = read_lefs(args.lef)
    units, die, components, blockages, clock_pins = read_def(args.def_file)
    print(f"unit_picture: {len(components)} components in {args.def_file}")
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        sys.exit(f"unit_picture: no LEF size for {', '.join(missing[:5])}")

    # Sort the cells: clock drivers, then by unit prefix, then the rest
    masters = {name: master for name, master, *_ in components}
    clock_cells = {inst for inst, pin in clock_pins if pin in outputs.get(masters.get(inst), ())}
    members = {key: [] for key, _, _ in CLASSES}
    unit_names = {key for key in members if key.startswith("u_")}
    macros = []
    for name, master, x, y, orient in components:
        width, height = (round(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        if master in blocks:
            macros.append((name, box))
        elif name.startswith("spare_") or name.startswith("u_registers.u_revision."):
            members["spare"].append(box)
        elif name in clock_cells:
            members["clock"].append(box)
        elif unit_of(name) in unit_names:
            members[unit_of(name)].append(box)
        else:
            members["other"].append(box)
    for key, label, color in CLASSES:
        print(f"unit_picture: {label:<12} {len(members[key]):6d} cells #{color:06X}")
    if not members["clock"]:
        print("unit_picture: no clock tree in this DEF")

    # Size the picture: the die, a margin, and the legend below
    die_box = db.Box(*die)
    pixel = (die_box.width() / units) / (WIDTH - 2 * MARGIN_PIXELS)
    step = round(pixel * units)
    text_size = TEXT_PIXELS * step
    margin = MARGIN_PIXELS * step
    row_pitch = 2 * text_size
    legend_top = die_box.bottom - margin - text_size
    rows = LEGEND_ROWS + (1 if args.note else 0)
    picture = db.Box(die_box.left - margin, legend_top - rows * row_pitch,
                     die_box.right + margin, die_box.top + margin)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    # Outline, keep-out and macros under the cells
    top.shapes(layer("die")).insert(die_box)
    for box in blockages:
        box = db.Box(*box)
        top.shapes(layer("keepout")).insert(box)
        text = db.Text("keep-out", db.Trans(box.center().to_v()), text_size, -1)
        text.halign = db.Text.HAlignCenter
        text.valign = db.Text.VAlignCenter
        top.shapes(layer("text")).insert(text)
    for name, box in macros:
        top.shapes(layer("macro")).insert(box)

    # Cells by class. A clock buffer is about one pixel, so each clock cell is
    # drawn as a square of CLOCK_PIXELS to keep the tree visible.
    for key, _, _ in CLASSES:
        shapes = top.shapes(layer(key))
        for box in members[key]:
            if key == "clock":
                box = box.enlarged(max(0, (CLOCK_PIXELS * step - box.width()) // 2),
                                   max(0, (CLOCK_PIXELS * step - box.height()) // 2))
            shapes.insert(box)

    # Macro names on two lines, turned to run along the longer side
    for name, box in macros:
        words = name.split(".")[0].removeprefix("u_").split("_")
        lines = [words[0], " ".join(words[1:])] if len(words) > 1 else words
        upright = box.height() > box.width()
        for index, line in enumerate(lines):
            offset = round((index - (len(lines) - 1) / 2) * 1.3 * text_size)
            if upright:
                trans = db.Trans(db.Trans.R90, box.center().to_v() + db.Vector(offset, 0))
            else:
                trans = db.Trans(box.center().to_v() + db.Vector(0, -offset))
            text = db.Text(line, trans, text_size, -1)
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            top.shapes(layer("text")).insert(text)

    # Legend: a swatch and the class name, in rows below the die
    labels = {key: label for key, label, _ in CLASSES}
    column_pitch = die_box.width() // LEGEND_COLUMNS
    for index, key in enumerate(LEGEND_ORDER):
        x = die_box.left + (index % LEGEND_COLUMNS) * column_pitch
        y = legend_top - (index // LEGEND_COLUMNS) * row_pitch - text_size
        top.shapes(layer(key)).insert(db.Box(x, y, x + text_size, y + text_size))
        top.shapes(layer("text")).insert(db.Text(labels[key], db.Trans(db.Vector(x + round(1.5 * text_size), y)),
                                                 text_size, -1))

    # Note on a row of its own
    if args.note:
        y = legend_top - LEGEND_ROWS * row_pitch - text_size
        top.shapes(layer("text")).insert(db.Text(args.note, db.Trans(db.Vector(die_box.left, y)), text_size, -1))

    # Draw without anti-aliasing, so the picture holds a dozen exact colours
    # and keeps them when it is cut to 16. Font 2 is the plain stroke font.
    view = lay.LayoutView()
    for option, value in (("background-color", BACKGROUND), ("grid-visible", "false"),
                          ("text-font", "2"), ("apply-text-trans", "true"), ("text-lazy-rendering", "false"),
                          ("text-visible", "true"), ("cell-box-visible", "false")):
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [("die", 0x8C8C8C, 1), ("keepout", WHITE, 9), ("macro", MACRO_FILL, 0)]
    styles += [(key, color, 0) for key, _, color in CLASSES]
    styles.append(("text", WHITE, 0))
    for key, color, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer(key)).layer}/0"
        properties.fill_color = color
        properties.frame_color = WHITE if key in ("macro", "keepout") else color
        properties.dither_pattern = pattern
        properties.width = 1 if key in ("die", "macro", "keepout") else 0
        view.insert_layer(view.end_layers(), properties)
    height = round(picture.height() / step)
    view.save_image_with_options(args.output, WIDTH, height, 0, 1, 0, picture.to_dtype(layout.dbu), False)
    print(f"unit_picture: {args.output}, {WIDTH} x {height} pixels")


if __name__ == "__main__":
    main()
