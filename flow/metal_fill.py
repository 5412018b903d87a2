#!/usr/bin/env python3

import argparse
import fnmatch
import sys
import time

import klayout.db as db

FILL = 22
NOFILL = 23

# Fill sizes and spaces are those of the SG13G2 Layout Rules, sections Activ:filler,
# Metal(n=1-5):filler, TopMetal1:filler and TopMetal2:filler. The kit's rule table gives a larger
# smallest width and space for metal fill (2.0 and 0.6 um), and the document's values are used.
METAL_WIDTH = (1.0, 5.0)         # MFil.a1, MFil.a2
METAL_SPACE = 0.42               # MFil.b, and MFil.c to drawn metal
METAL_TRANS = 1.0                # MFil.d
ACTIV_WIDTH = (1.0, 5.0)         # AFil.a1, AFil.a
ACTIV_SPACE = 0.42               # AFil.b
TOP_WIDTH = (5.0, 10.0)          # TM1Fil.a, TM1Fil.a1 and the same for TopMetal2
TOP_SPACE = 3.0                  # TM1Fil.b, TM1Fil.c
TOP_TRANS = 4.9                  # TM1Fil.d

# fill shapes as (width, height, space between fill shapes), largest first, each layer's long side
# along its routing direction
HORIZONTAL = [(5.0, 2.0), (2.0, 5.0), (2.0, 2.0), (5.0, 1.0), (1.0, 5.0), (1.0, 1.0)]
VERTICAL = [(2.0, 5.0), (5.0, 2.0), (2.0, 2.0), (1.0, 5.0), (5.0, 1.0), (1.0, 1.0)]
ACTIV_PATTERNS = [(5.0, 5.0, ACTIV_SPACE), (5.0, 2.0, ACTIV_SPACE), (2.0, 5.0, ACTIV_SPACE), (2.0, 2.0, ACTIV_SPACE),
                  (1.0, 2.0, ACTIV_SPACE), (2.0, 1.0, ACTIV_SPACE), (1.0, 1.0, ACTIV_SPACE)]
TOP_HORIZONTAL = [(10.0, 5.0, TOP_SPACE), (5.0, 10.0, TOP_SPACE), (5.0, 5.0, TOP_SPACE)]
TOP_VERTICAL = [(5.0, 10.0, TOP_SPACE), (10.0, 5.0, TOP_SPACE), (5.0, 5.0, TOP_SPACE)]


def spaced(patterns):
    return [(width, height, METAL_SPACE) for width, height in patterns]


# name, GDS layer, space to drawn shapes of the layer, to TRANS and to the die edge, patterns
METALS = [
    ("Metal1", 8, METAL_SPACE, METAL_TRANS, 1.0, spaced(HORIZONTAL)),
    ("Metal2", 10, METAL_SPACE, METAL_TRANS, 1.0, spaced(VERTICAL)),
    ("Metal3", 30, METAL_SPACE, METAL_TRANS, 1.0, spaced(HORIZONTAL)),
    ("Metal4", 50, METAL_SPACE, METAL_TRANS, 1.0, spaced(VERTICAL)),
    ("Metal5", 67, METAL_SPACE, METAL_TRANS, 1.0, spaced(HORIZONTAL)),
    ("TopMetal1", 126, TOP_SPACE, TOP_TRANS, 3.0, TOP_VERTICAL),
    ("TopMetal2", 134, TOP_SPACE, TOP_TRANS, 3.0, TOP_HORIZONTAL),
]

# layers that Activ fill keeps clear of, with their spaces
ACTIV_SPACES = [(1, 0.42), (5, 1.1), (6, 1.1), (31, 1.0), (32, 1.0), (26, 1.0)]
CELL_MARGIN = 1.2
TRANS = 26

# macros keep their own metal up to this layer
MACRO_METAL_TOP = 50
MACRO_MARGIN = 1.0


def read_def(path):
    die = None
    blockages = []
    with open(path) as handle:
        units = 1000
        in_blockages = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif in_blockages and words[0] == "END":
                break
            elif in_blockages and "RECT" in words:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                kind = words[2] if words[1] == "LAYER" else words[1]
                blockages.append((kind, [value / units for value in numbers[-4:]]))
    if die is None:
        sys.exit(f"metal_fill: no DIEAREA in {path}")
    return die, blockages


def micron_box(layout, coordinates):
    return db.DBox(*coordinates).to_itype(layout.dbu)


def shapes_of(layout, top, layer, skip_cells=(), flat=True):
    # every datatype of the layer but fill, pins and blockages included
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer or info.datatype == FILL:
            continue
        if flat:
            shapes = top.begin_shapes_rec(index)
            for pattern in skip_cells:
                shapes.unselect_cells(pattern)
            region.insert(shapes)
        else:
            region.insert(top.shapes(index))
    return region


def nofill_of(layout, top, layer):
    index = layout.find_layer(layer, NOFILL)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


def fill(layout, region, patterns):
    # fill_region places arrays of a cell, which a scratch layout takes and flattens to single boxes
    scratch = db.Layout()
    scratch.dbu = layout.dbu
    host = scratch.create_cell("host")
    boxes = db.Region()
    remaining = region
    for width, height, space in patterns:
        if remaining.is_empty():
            break
        footprint = db.DBox(0, 0, width, height).to_itype(layout.dbu)
        cell = scratch.create_cell(f"fill_{width}x{height}")
        cell.shapes(scratch.layer(0, 0)).insert(footprint)
        pitch_x = footprint.width() + round(space / layout.dbu)
        pitch_y = footprint.height() + round(space / layout.dbu)
        parts = db.Region()
        untouched = db.Region()
        margin = db.Vector(round(space / layout.dbu), round(space / layout.dbu))
        host.fill_region(remaining, cell.cell_index(), footprint, db.Vector(pitch_x, 0), db.Vector(0, pitch_y),
                         None, parts, margin, untouched)
        host.flatten(True)
        placed = db.Region(host.shapes(scratch.layer(0, 0)))
        host.shapes(scratch.layer(0, 0)).clear()

        # Each polygon gets its own origin, and boxes of neighbouring polygons can come closer than
        # the fill space. One box of each such pair is dropped.
        close = placed.space_check(round(space / layout.dbu)).second_edges()
        boxes += placed - placed.interacting(close)
        remaining = (parts + untouched).merged()

    # The margin that fill_region leaves round placed boxes has cut corners, so a smaller box of a
    # later pattern can sit diagonally 0.41 um from a larger one. One box of each such pair goes.
    close = boxes.space_check(round(patterns[0][2] / layout.dbu)).second_edges()
    return boxes - boxes.interacting(close)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"metal_fill: no cell {args.top} in {args.gds}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == FILL and not top.bbox_per_layer(index).empty():
            sys.exit(f"metal_fill: {args.gds} already has fill on {info.layer}/{info.datatype}")

    die_coordinates, blockages = read_def(args.def_file)
    die = db.Region(micron_box(layout, die_coordinates))
    die_area = die.area() * layout.dbu ** 2

    # keep-out from the DEF's blockages
    # Fill on every layer stays out of any blocked area, because the chip routes over the keep-out
    # on Metal4 and above and the abstract shows no fill there.
    keep_out = db.Region()
    for kind, coordinates in blockages:
        keep_out.insert(micron_box(layout, coordinates))
    keep_out.merge()

    # cell and macro outlines
    outlines = db.Region()
    macros = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        outlines.insert(instance.bbox())
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.macro):
            macros.insert(instance.bbox())
    outlines.merge()
    macros.merge()
    print(f"metal_fill: {args.top}, die {die_coordinates[2]:.2f} x {die_coordinates[3]:.2f} um, "
          f"{len(blockages)} blockages, {macros.count()} macros")

    trans = shapes_of(layout, top, TRANS)
    results = []

    # active area, outside every cell
    blocked = outlines.sized(round(CELL_MARGIN / layout.dbu)) + keep_out + nofill_of(layout, top, 1)
    for layer, space in ACTIV_SPACES:
        blocked += shapes_of(layout, top, layer, flat=False).sized(round(space / layout.dbu))
    free = die.sized(-round(CELL_MARGIN / layout.dbu)) - blocked
    boxes = fill(layout, free, ACTIV_PATTERNS)
    top.shapes(layout.layer(1, FILL)).insert(boxes)
    results.append(("Activ", free, boxes))

    # metal, clear of drawn shapes and of the macros' own layers
    for name, layer, space, trans_space, edge, patterns in METALS:
        layer_start = time.time()
        skip = args.macro if layer <= MACRO_METAL_TOP else ()
        drawn = shapes_of(layout, top, layer, skip)
        blocked = drawn.sized(round(space / layout.dbu)) + keep_out + nofill_of(layout, top, layer)
        blocked += trans.sized(round(trans_space / layout.dbu))
        if layer <= MACRO_METAL_TOP:
            blocked += macros.sized(round(MACRO_MARGIN / layout.dbu))
        free = die.sized(-round(edge / layout.dbu)) - blocked
        boxes = fill(layout, free, patterns)
        top.shapes(layout.layer(layer, FILL)).insert(boxes)
        results.append((name, free, boxes))
        print(f"metal_fill: {name} in {time.time() - layer_start:.0f} s")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)

    print(f"{'layer':<10} {'free':>7} {'shapes':>9} {'fill um2':>12} {'of die':>7}")
    for name, free, boxes in results:
        free_area = free.area() * layout.dbu ** 2
        area = boxes.area() * layout.dbu ** 2
        print(f"{name:<10} {100 * free_area / die_area:>6.2f}% {boxes.count():>9} {area:>12.0f} {100 * area / die_area:>6.2f}%")
    print(f"metal_fill: {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
