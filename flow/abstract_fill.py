#!/usr/bin/env python3
"""Close a block's LEF abstract over its fill: each routing layer is obstructed across the die,
less the keep-out and a clearance round each pin of the layer, on top of the obstructions that the
abstract was written with."""
import argparse
import re
import sys

import klayout.db as db

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# fill keeps 1.0 um from the die edge and 0.42 um from drawn metal, the pins too
EDGE = 1.0
PIN_CLEARANCE = 0.42


def read_keep_out(path):
    units = 1000
    boxes = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:3] == ["-", "PLACEMENT", "RECT"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                boxes.append(db.Box(*(round(value * 1000 / units) for value in numbers[:4])))
    if not boxes:
        sys.exit(f"abstract_fill: no placement blockage for the keep-out in {path}")
    return db.Region(boxes)


def micron(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def to_box(words):
    return db.Box(*(round(float(value) * 1000) for value in words[1:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    text = "\n".join(lines)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", text, re.M)
    if not size or (origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0)):
        sys.exit(f"abstract_fill: {args.lef} has no SIZE, or an origin other than 0 0")
    die = db.Box(0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    keep_out = read_keep_out(args.def_file)

    # pins and obstructions as written
    pins = {layer: db.Region() for layer in LAYERS}
    obstructions = {layer: db.Region() for layer in LAYERS}
    where = layer = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PORT"]:
            where = "PORT"
        elif words == ["OBS"]:
            where, obs_start = "OBS", number
        elif words == ["END"] and where:
            if where == "OBS":
                obs_end = number
            where = None
        elif words[:1] == ["LAYER"] and where:
            layer = words[1]
        elif words[:1] == ["RECT"] and where and layer in LAYERS:
            (pins if where == "PORT" else obstructions)[layer].insert(to_box(words))
    if obs_start is None or obs_end is None:
        sys.exit(f"abstract_fill: no OBS section in {args.lef}")

    # fill everywhere but the keep-out, the die's edge and the pins' clearance
    cover = db.Region(die.enlarged(-round(EDGE * 1000), -round(EDGE * 1000))) - keep_out
    body = []
    for layer in LAYERS:
        closed = obstructions[layer] + (cover - pins[layer].sized(round(PIN_CLEARANCE * 1000)))
        closed = closed.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
        if closed.is_empty():
            continue
        body.append(f"    LAYER {layer} ;")
        for polygon in sorted(closed.each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left)):
            if not polygon.is_box():
                sys.exit(f"abstract_fill: {layer} does not break into rectangles")
            box = polygon.bbox()
            corners = (box.left, box.bottom, box.right, box.top)
            body.append("     RECT  " + " ".join(micron(value) for value in corners) + " ;")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines[:obs_start + 1] + body + lines[obs_end:]) + "\n")
    print(f"abstract_fill: {sum(line.lstrip().startswith('RECT') for line in body)} obstruction rectangles")


if __name__ == "__main__":
    main()
