#!/usr/bin/env python3
"""Picture of a square window of a filled GDS on two routing layers, wires and fill together.

Writes the PNG that the fill-in-database record shows (doc/fill_detail.png, from make fill-picture).
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True, help="layer properties of the platform")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", nargs=3, type=float, required=True, metavar=("X", "Y", "SIZE"),
                        help="lower-left corner and side of the window, in um")
    parser.add_argument("--layers", nargs="+", default=["10/0", "10/22", "30/0", "30/22"],
                        help="layer/datatype pairs to show, default Metal2 and Metal3 with their fill")
    args = parser.parse_args()

    keep = {tuple(int(part) for part in pair.split("/")) for pair in args.layers}
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    shown = 0
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        props.visible = (props.source_layer, props.source_datatype) in keep
        shown += props.visible
        node.next()
    if shown != len(keep):
        sys.exit(f"FAIL {len(keep)} layers asked for, {shown} found in the layer properties")
    x, y, size = args.window
    view.zoom_box(db.DBox(x, y, x + size, y + size))
    view.save_image(args.out, 900, 900)
    print(f"fill_picture: {args.out}, {size} um square at ({x}, {y})")


if __name__ == "__main__":
    main()
