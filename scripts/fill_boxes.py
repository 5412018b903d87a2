#!/usr/bin/env python3
"""Write the metal fill boxes of a filled GDS to a text file, one box a line, for extraction."""
import argparse
import sys

import klayout.db as db

ACTIV = (1, 22)


def fill_layers(map_path):
    layers = []
    for line in open(map_path):
        words = line.split()
        if len(words) >= 4 and words[1] == "FILL":
            layers.append((words[0], int(words[2]), int(words[3])))
    if not layers:
        sys.exit(f"FAIL {map_path}: no FILL lines in the layer map")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the platform's layer map, which gives each fill datatype")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL {args.gds}: no cell {args.top}")
    units = round(1 / layout.dbu)

    # fill of the routing layers, from the top cell alone
    counts = {}
    lines = [f"units {units}"]
    for name, number, datatype in fill_layers(args.map):
        index = layout.find_layer(number, datatype)
        count = 0
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    sys.exit(f"FAIL {args.gds}: a {name} fill shape is not a box ({shape})")
                box = shape.box
                lines.append(f"{name} {box.left} {box.bottom} {box.right} {box.top}")
                count += 1
        if count == 0:
            sys.exit(f"FAIL {args.gds}: no {name} fill on {number}/{datatype} in {args.top}")
        counts[name] = count

    # fill below the top cell would be missed above
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 22:
            continue
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty():
                sys.exit(f"FAIL {args.gds}: cell {cell.name} holds fill on {info.layer}/{info.datatype}")

    lines.append(f"end {sum(counts.values())}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for name, count in counts.items():
        print(f"fill_boxes: {name} {count} boxes")
    index = layout.find_layer(*ACTIV)
    activ = 0 if index is None else top.shapes(index).size()
    print(f"fill_boxes: {sum(counts.values())} boxes written to {args.out}, {activ} Activ fill boxes left out")


if __name__ == "__main__":
    sys.exit(main())
