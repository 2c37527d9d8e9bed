#!/usr/bin/env python3
"""Global routing congestion map"""

import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_picture import MACRO_LABELS, add_layer, label, tag_png, text_extent

# Colour steps in percent, from green through yellow to red. The dump stops at 100%, so the last step holds
# full grid cells and any overflow alike.
STEPS = [
    (0.0, 0xf2f2f2),
    (20.0, 0xd4ecd0),
    (40.0, 0x9fd49a),
    (50.0, 0x5fb85a),
    (60.0, 0xc6d94e),
    (70.0, 0xf2d43a),
    (80.0, 0xf5a623),
    (90.0, 0xe8641e),
    (100.0, 0xa0001c),
]
OUTLINE_COLOUR = 0x202020
MACRO_COLOUR = 0xffffff
TEXT_COLOUR = 0x000000
DBU = 0.001

# Sizes in um
OUTLINE_WIDTH = 2.0
LABEL_HEIGHT = 22.0
LEGEND_HEIGHT = 36.0


def read_heatmap(path):
    """Grid cells of a heatmap dump, each a box in um and a value"""
    cells = []
    with open(path) as heatmap:
        rows = csv.reader(heatmap)
        header = next(rows, None)
        if header is None or [name.strip() for name in header[:4]] != ["x0", "y0", "x1", "y1"]:
            raise ValueError(f"{path} is not a heatmap dump: {header}")
        for row in rows:
            if len(row) != 5:
                raise ValueError(f"unparsed heatmap line in {path}: {row}")
            cells.append(tuple(float(value) for value in row))
    if not cells:
        raise ValueError(f"{path} holds no grid cells")
    return cells


def read_outline(path):
    """Die and macro boxes in um"""
    die = None
    macros = []
    with open(path) as outline:
        for row in csv.DictReader(outline):
            box = db.DBox(*(float(row[name]) for name in ("x0", "y0", "x1", "y1")))
            if row["kind"] == "die":
                die = box
            elif row["kind"] == "macro":
                macros.append((row["name"], box))
            else:
                raise ValueError(f"unparsed outline line in {path}: {row}")
    if die is None:
        raise ValueError(f"no die in {path}")
    return die, macros


def step_of(value):
    index = 0
    for number, (floor, _) in enumerate(STEPS):
        if value >= floor:
            index = number
    return index


def frame(box, width):
    return db.Region(box) - db.Region(box.enlarged(-width, -width))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("heatmap", help="CSV written by dump_congestion")
    parser.add_argument("png")
    parser.add_argument("--outline", help="die and macro CSV, by default the one beside the heatmap")
    parser.add_argument("--title", default="routing congestion heatmap of the global router, all layers")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    print(f"congestion_picture: reading {args.heatmap}")
    cells = read_heatmap(args.heatmap)
    outline_path = args.outline or os.path.splitext(args.heatmap)[0] + "_outline.csv"
    print(f"congestion_picture: reading {outline_path}")
    die, macros = read_outline(outline_path)

    # Report the spread of the map
    values = sorted(cell[4] for cell in cells)
    over = sum(1 for value in values if value > 100.0)
    near = sum(1 for value in values if value >= 90.0)
    print(f"congestion_picture: {len(values)} grid cells, mean {sum(values) / len(values):.1f}%, "
          f"highest {values[-1]:.1f}%, {near} at 90% or more, {over} over 100%")

    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("havre_esp_congestion")
    layers = {}
    for key in [f"step{index}" for index in range(len(STEPS))] + ["macro", "outline", "text"]:
        layers[key] = layout.layer(len(layers) + 1, 0)

    # Fill the grid cells by colour step
    regions = [db.Region() for _ in STEPS]
    for x0, y0, x1, y1, value in cells:
        regions[step_of(value)].insert(db.DBox(x0, y0, x1, y1).to_itype(DBU))
    for index, region in enumerate(regions):
        top.shapes(layers[f"step{index}"]).insert(region.merged())

    # Outline the die and the macros, and label the macros
    width = round(OUTLINE_WIDTH / DBU)
    label_height = round(LABEL_HEIGHT / DBU)
    die_box = die.to_itype(DBU)
    top.shapes(layers["outline"]).insert(frame(die_box, width))
    for name, macro in macros:
        box = macro.to_itype(DBU)
        top.shapes(layers["macro"]).insert(box)
        top.shapes(layers["outline"]).insert(frame(box, width))
        title = name
        for pattern, template in MACRO_LABELS:
            match = re.search(pattern, name)
            if match:
                title = template.format(*match.groups())
                break
        top.shapes(layers["text"]).insert(
            label(title, box.center().x, box.center().y, label_height, db.Text.HAlignCenter, db.Text.VAlignCenter))

    # Draw the scale below the die
    legend_height = round(LEGEND_HEIGHT / DBU)
    swatch = legend_height // 2
    columns = 5
    column_width = die_box.width() // columns
    legend_top = die_box.bottom - legend_height
    top.shapes(layers["text"]).insert(
        label(args.title, die_box.left, legend_top + swatch // 2, round(swatch * 1.2), db.Text.HAlignLeft, db.Text.VAlignCenter))
    for index, (floor, _) in enumerate(STEPS):
        if index + 1 < len(STEPS):
            title = f"{floor:.0f} to {STEPS[index + 1][0]:.0f}%"
        else:
            title = f"{floor:.0f}% or more"
        x = die_box.left + (index % columns) * column_width
        y = legend_top - (index // columns + 1) * legend_height
        swatch_box = db.Box(x, y, x + swatch, y + swatch)
        top.shapes(layers[f"step{index}"]).insert(swatch_box)
        top.shapes(layers["outline"]).insert(frame(swatch_box, width // 2))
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
    colour_of = {f"step{index}": colour for index, (_, colour) in enumerate(STEPS)}
    colour_of.update({"macro": MACRO_COLOUR, "outline": OUTLINE_COLOUR, "text": TEXT_COLOUR})
    for key, layer_index in layers.items():
        add_layer(view, layout.get_info(layer_index).layer, colour_of[key], key, 0 if key == "text" else 1)
    view.max_hier()
    box = top.bbox()
    for shape in top.shapes(layers["text"]).each():
        box += text_extent(shape.text)
    box = box.to_dtype(DBU).enlarged(20.0, 20.0)
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    print(f"congestion_picture: writing {args.png}, {args.width} x {height} pixels")
    view.save_image(args.png, args.width, height)
    tag_png(args.png, "scripts/congestion_picture.py")
    return 0


if __name__ == "__main__":
    sys.exit(main())
