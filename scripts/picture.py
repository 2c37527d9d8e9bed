#!/usr/bin/env python3
"""Routed layout picture"""

import argparse
import sys

import klayout.lay as lay

# Layers drawn, each a GDS layer and datatype with its colour, from the bottom up
LAYERS = [
    ((8, 0), 0x3050ff, "Metal1"),
    ((10, 0), 0xff4040, "Metal2"),
    ((30, 0), 0x40c040, "Metal3"),
    ((50, 0), 0xffa020, "Metal4"),
    ((67, 0), 0x40d0ff, "Metal5"),
    ((126, 0), 0xb0b0b0, "TopMetal1"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    print(f"picture: reading {args.gds}")
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    layout = view.cellview(0).layout()
    for (layer, datatype), colour, name in LAYERS:
        if layout.find_layer(layer, datatype) is None:
            print(f"picture: no {name} ({layer}/{datatype}) in {args.gds}")
            return 1
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
        props.name = name
        view.insert_layer(view.end_layers(), props)
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    print(f"picture: writing {args.png}, {args.width} x {height} pixels")
    view.save_image(args.png, args.width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
