#!/usr/bin/env python3
"""Placed cells by unit"""

import argparse
import glob
import itertools
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Unit colours, in the order of the data flow
UNIT_COLOURS = [
    ("u_parser", 0x4e79a7),
    ("u_refgen", 0xf28e2b),
    ("u_mixer", 0xe15759),
    ("u_fft", 0x76b7b2),
    ("u_power", 0x59a14f),
    ("u_slicer", 0xedc948),
    ("u_accum", 0xb07aa1),
    ("u_readout", 0xff9da7),
    ("u_reset_sync", 0x9c755f),
]
SPARE_COLOURS = [0x86bcb6, 0xd37295, 0x499894, 0xfabfd2]
SHARED_COLOUR = 0x8c8c8c
FILL_COLOUR = 0xe4e4e4
MACRO_COLOUR = 0xf7f7f7
OUTLINE_COLOUR = 0x202020
PIN_COLOUR = 0xd00000
TEXT_COLOUR = 0x000000

# Macro labels by instance name
MACRO_LABELS = [
    (r"^u_fft/stage\\?\[(\d+)\\?\]", "FFT delay line {0}"),
    (r"^u_accum/g_bank\\?\[(\d+)\\?\]", "accumulator bank {0}"),
    (r"^u_slicer/", "slice table"),
    (r"^u_refgen/", "reference table"),
]

# Pin groups by name prefix, the others being clock, reset and scan
PIN_GROUPS = [("s_axis_", "input stream"), ("m_axis_", "output stream")]
SUPPLY_PINS = {"VDD", "VSS"}

# Sizes in um
OUTLINE_WIDTH = 2.0
PIN_MARK_WIDTH = 2.0
PIN_MARK_DEPTH = 24.0
LABEL_HEIGHT = 22.0
LEGEND_HEIGHT = 36.0

# Stroke font of KLayout, and its character advance over the text height
LABEL_FONT = 2
LABEL_ADVANCE = 0.75


def read_lefs(paths):
    """Size and class of every macro in the LEFs, in um"""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": "CORE"}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    """Die, components and pins of a placed DEF, in database units"""
    die = None
    units = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = tuple(int(words[index]) for index in (2, 3, 6, 7))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "PINS":
                    section = "PINS"
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] != "-":
                    raise ValueError(f"unparsed component line: {line.strip()}")
                status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
                if not status or words[status[0] - 1] != "+":
                    raise ValueError(f"unplaced component: {line.strip()}")
                status = status[0]
                x, y = int(words[status + 2]), int(words[status + 3])
                components.append((words[1], words[2], x, y, words[status + 5]))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "layer": None, "at": None}
                    pins.append(pin)
                elif words[0] == "+" and words[1] == "LAYER" and pin["layer"] is None:
                    pin["layer"] = [int(words[index]) for index in (4, 5, 8, 9)]
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED") and pin["at"] is None:
                    pin["at"] = (int(words[3]), int(words[4]), words[6])
    if die is None or units is None:
        raise ValueError(f"no DIEAREA or UNITS in {path}")
    return units, die, components, pins


def placed_box(size, x, y, orientation, scale):
    """Box of a placed master, whose origin is the lower left corner of its placed outline"""
    width, height = round(size[0] * scale), round(size[1] * scale)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def label(text, x, y, height, halign, valign):
    """Text in the scalable stroke font, so that it scales with the picture"""
    shape = db.Text(text, db.Trans(db.Vector(x, y)), height, LABEL_FONT)
    shape.halign = halign
    shape.valign = valign
    return shape


def text_extent(shape):
    """Box that a label covers, from the stroke font's character cell"""
    width = round(len(shape.string) * LABEL_ADVANCE * shape.size)
    height = shape.size
    left = {db.Text.HAlignCenter: -width // 2, db.Text.HAlignRight: -width}.get(shape.halign, 0)
    bottom = {db.Text.VAlignCenter: -height // 2, db.Text.VAlignTop: -height}.get(shape.valign, 0)
    return db.Box(left, bottom, left + width, bottom + height).moved(shape.trans.disp)


def add_layer(view, layer_number, colour, name, width):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer_number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = width
    props.name = name
    view.insert_layer(view.end_layers(), props)


def tag_png(path, generator):
    """Name the generator in a tEXt chunk after the PNG header"""
    with open(path, "rb") as picture:
        data = picture.read()
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"tEXt" + b"Software\0" + f"generated by {generator}".encode()
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as picture:
        picture.write(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--lef-dir", action="append", default=None)
    args = parser.parse_args()

    # Read cell sizes from the kit's LEFs
    lef_dirs = args.lef_dir or [
        os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef"),
        os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef"),
    ]
    lef_paths = sorted(path for folder in lef_dirs for path in glob.glob(os.path.join(folder, "*.lef")))
    if not lef_paths:
        print(f"unit_picture: no LEF in {', '.join(lef_dirs)}")
        return 1
    print(f"unit_picture: reading {len(lef_paths)} LEFs")
    masters = read_lefs(lef_paths)

    print(f"unit_picture: reading {args.def_file}")
    scale, die, components, pins = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("havre_esp_units")

    # Sort cells by unit, with clock tree, repair buffers, ties and diodes shared
    unit_names = [name for name, _ in UNIT_COLOURS]
    unit_regions = {}
    counts = {}
    shared = db.Region()
    fill = db.Region()
    macros = []
    for name, master, x, y, orientation in components:
        if master not in masters or masters[master]["size"] is None:
            print(f"unit_picture: no LEF size for {master} ({name})")
            return 1
        box = placed_box(masters[master]["size"], x, y, orientation, scale)
        if masters[master]["class"] == "BLOCK":
            macros.append((name, box))
            continue
        # Take the unit from the first hierarchy separator, since an escaped one belongs to a flat name
        levels = re.split(r"(?<!\\)/", name)
        if len(levels) > 1:
            unit = levels[0]
            if unit not in unit_names:
                unit_names.append(unit)
            unit_regions.setdefault(unit, db.Region()).insert(box)
            counts[unit] = counts.get(unit, 0) + 1
        elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            fill.insert(box)
        else:
            shared.insert(box)
    print(f"unit_picture: {len(components)} components, {len(macros)} macros, {len(pins)} pins")
    for unit in unit_names:
        if unit in counts:
            print(f"unit_picture: {unit} {counts[unit]} cells")
    print(f"unit_picture: {shared.count()} clock tree, repair, tie and diode cells, {fill.count()} fill cells")

    # Place the legend below the die
    die_box = db.Box(*die)
    label_height = round(LABEL_HEIGHT * scale)
    legend_height = round(LEGEND_HEIGHT * scale)
    legend_top = die_box.bottom - round(PIN_MARK_DEPTH * scale) - 2 * label_height
    colours = dict(UNIT_COLOURS)
    spare = itertools.cycle(SPARE_COLOURS)
    entries = []
    for unit in unit_names:
        if unit in counts:
            colour = colours.get(unit)
            if colour is None:
                colour = next(spare)
            entries.append((unit, colour, f"{unit} ({counts[unit]:,})"))
    entries.append(("shared", SHARED_COLOUR, "clock tree, buffers, ties"))
    entries.append(("fill", FILL_COLOUR, "fill"))
    entries.append(("macro", MACRO_COLOUR, "SRAM macro"))
    entries.append(("pin", PIN_COLOUR, "pin"))
    columns = 4
    column_width = die_box.width() // columns
    swatch = legend_height // 2

    # Build one layer per colour, the last drawn on top
    layers = {}
    keys = ["fill", "shared"] + [unit for unit in unit_names if unit in counts] + ["macro", "pin", "outline", "text"]
    for key in keys:
        layers[key] = layout.layer(len(layers) + 1, 0)

    # Merge abutting cells, because the picture leaves gaps between boxes that are each under a pixel
    for unit, region in unit_regions.items():
        top.shapes(layers[unit]).insert(region.merged())
    top.shapes(layers["shared"]).insert(shared.merged())

    # Lay the fill colour under the whole row area, so that slivers of fill under a pixel do not show as gaps
    rows = fill.bbox() + shared.bbox()
    for region in unit_regions.values():
        rows += region.bbox()
    top.shapes(layers["fill"]).insert(rows)

    # Outline the die and the macros, and label the macros
    outline_width = round(OUTLINE_WIDTH * scale)
    top.shapes(layers["outline"]).insert(db.Region(die_box) - db.Region(die_box.enlarged(-outline_width, -outline_width)))
    for name, box in macros:
        top.shapes(layers["macro"]).insert(box)
        top.shapes(layers["outline"]).insert(db.Region(box) - db.Region(box.enlarged(-outline_width, -outline_width)))
        title = name
        for pattern, template in MACRO_LABELS:
            match = re.search(pattern, name)
            if match:
                title = template.format(*match.groups())
                break
        top.shapes(layers["text"]).insert(
            label(title, box.center().x, box.center().y, label_height, db.Text.HAlignCenter, db.Text.VAlignCenter))

    # Mark the pins across the die edge and label each group
    groups = {}
    mark_width = round(PIN_MARK_WIDTH * scale)
    mark_depth = round(PIN_MARK_DEPTH * scale)
    for pin in pins:
        if pin["name"] in SUPPLY_PINS:
            continue
        if pin["at"] is None or pin["layer"] is None:
            print(f"unit_picture: pin {pin['name']} has no placement")
            return 1
        x, y, _ = pin["at"]
        if y <= die_box.bottom + mark_depth:
            mark = db.Box(x - mark_width // 2, die_box.bottom - mark_depth, x + mark_width // 2, die_box.bottom + mark_depth // 2)
        elif y >= die_box.top - mark_depth:
            mark = db.Box(x - mark_width // 2, die_box.top - mark_depth // 2, x + mark_width // 2, die_box.top + mark_depth)
        elif x <= die_box.left + mark_depth:
            mark = db.Box(die_box.left - mark_depth, y - mark_width // 2, die_box.left + mark_depth // 2, y + mark_width // 2)
        else:
            mark = db.Box(die_box.right - mark_depth // 2, y - mark_width // 2, die_box.right + mark_depth, y + mark_width // 2)
        top.shapes(layers["pin"]).insert(mark)
        group = "clock, reset, scan"
        for prefix, title in PIN_GROUPS:
            if pin["name"].startswith(prefix):
                group = title
        groups[group] = groups.get(group, db.Box()) + mark
    for group, box in groups.items():
        if box.height() > box.width():
            text = label(group, box.left - label_height // 2, box.center().y, label_height, db.Text.HAlignRight, db.Text.VAlignCenter)
        else:
            text = label(group, box.center().x, box.bottom - label_height // 4, label_height, db.Text.HAlignCenter, db.Text.VAlignTop)
        top.shapes(layers["text"]).insert(text)

    # Draw the legend
    for index, (key, colour, title) in enumerate(entries):
        x = die_box.left + (index % columns) * column_width
        y = legend_top - (index // columns + 1) * legend_height
        swatch_box = db.Box(x, y, x + swatch, y + swatch)
        top.shapes(layers[key]).insert(swatch_box)
        top.shapes(layers["outline"]).insert(
            db.Region(swatch_box) - db.Region(swatch_box.enlarged(-outline_width // 2, -outline_width // 2)))
        top.shapes(layers["text"]).insert(
            label(title, x + swatch + swatch // 2, y + swatch // 2, round(swatch * 1.2), db.Text.HAlignLeft, db.Text.VAlignCenter))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, True)
    view.clear_layers()
    colour_of = {key: colour for key, colour, _ in entries}
    colour_of.update({"text": TEXT_COLOUR, "outline": OUTLINE_COLOUR})
    for key, layer_index in layers.items():
        add_layer(view, layout.get_info(layer_index).layer, colour_of[key], key, 0 if key == "text" else 1)
    view.max_hier()

    # Fit the picture to the shapes and the labels, whose extent the layout does not know
    box = top.bbox()
    for shape in top.shapes(layers["text"]).each():
        box += text_extent(shape.text)
    box = box.to_dtype(layout.dbu).enlarged(20.0, 20.0)
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    print(f"unit_picture: writing {args.png}, {args.width} x {height} pixels")
    view.save_image(args.png, args.width, height)
    tag_png(args.png, "scripts/unit_picture.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
