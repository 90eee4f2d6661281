#!/usr/bin/env python3
"""Picture of a merged GDS, with the partitions' own layouts drawn in."""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="render a GDS to PNG")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--show", default="M2,M3,M4,M5,M6,M7",
                        help="layer names drawn; the rest are hidden")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()

    # Fill, implants and the lower layers cover the picture, so only the
    # routing layers are drawn.
    shown = set(args.show.split(","))
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        words = node.name.split()
        node.visible = len(words) >= 2 and words[-2] in shown and words[-1] == "drawing"
        layer.next()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.zoom_box(box)
    view.save_image(args.output, args.width, height)
    print(f"PICTURE {args.output}: {args.width} x {height} from {args.gds}, top {top.name}")


if __name__ == "__main__":
    main()
