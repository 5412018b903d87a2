#!/usr/bin/env python3
"""Hold a filled GDS to its merged one and to the keep-out: fill only in the top cell, inside the die
and outside the keep-out, fill shapes spaced by the kit's fill rules, the drawn layout unchanged,
and nothing of the block below Metal4 in the keep-out."""
import argparse
import sys

import klayout.db as db

FILL = 22

# layers that may cross the keep-out, where the chip routes on Metal4 and above
UPPER = {50: "Metal4", 66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3",
         49: "Via3", 31: "NWell", 26: "TRANS", 189: "prBoundary", **UPPER}

# outline layers of the cells, which mark no material
OUTLINE = {189}

# least space between fill shapes: AFil.b, MFil.b and TM1Fil.b of the SG13G2 Layout Rules
FILL_SPACE = {1: 0.42, 8: 0.42, 10: 0.42, 30: 0.42, 50: 0.42, 67: 0.42, 126: 3.0, 134: 3.0}


def layer_name(info):
    return f"{NAMES.get(info.layer, info.layer)}" + ("" if info.datatype in (0, FILL) else f"/{info.datatype}")


def read_def(path):
    die = None
    keep_out = []
    units = 1000
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = [value / units for value in numbers[:4]]
            elif words[:3] == ["-", "PLACEMENT", "RECT"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                keep_out.append([value / units for value in numbers[:4]])
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    if not keep_out:
        raise ValueError(f"{path}: no placement blockage for the keep-out")
    return die, keep_out


def top_of(path, name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(name)
    if top is None:
        raise ValueError(f"{path}: no cell {name}")
    return layout, top


def own_shapes(layout, top):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL and not top.shapes(index).is_empty():
            shapes[(info.layer, info.datatype)] = db.Region(top.shapes(index))
    return shapes


def instances(top):
    return sorted((instance.cell.name, str(instance.trans)) for instance in top.each_inst())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the filled GDS")
    parser.add_argument("--merged", required=True, help="the same layout before fill")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    failures = []
    layout, top = top_of(args.gds, args.top)
    merged_layout, merged_top = top_of(args.merged, args.top)
    die_box, keep_boxes = read_def(args.def_file)
    die = db.Region(db.DBox(*die_box).to_itype(layout.dbu))
    keep_out = db.Region()
    for box in keep_boxes:
        keep_out.insert(db.DBox(*box).to_itype(layout.dbu))
    keep_out.merge()

    # the drawn layout is left as it was
    before, after = own_shapes(merged_layout, merged_top), own_shapes(layout, top)
    for key in sorted(set(before) | set(after)):
        difference = before.get(key, db.Region()) ^ after.get(key, db.Region())
        if not difference.is_empty():
            failures.append(f"drawn shapes changed on {key[0]}/{key[1]}: {difference.area() * layout.dbu ** 2:.3f} um2")
    if instances(merged_top) != instances(top):
        failures.append(f"drawn shapes changed: instances of the top cell differ")

    # fill in the top cell alone, inside the die and outside the keep-out
    fill_total = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILL:
            continue
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty():
                failures.append(f"fill on {layer_name(info)} in cell {cell.name}, not in the top cell")
        fill = db.Region(top.shapes(index))
        fill_total += fill.count()
        outside = fill - die
        if not outside.is_empty():
            failures.append(f"{outside.count()} fill shapes outside the die on {layer_name(info)}")
        inside = fill & keep_out
        if not inside.is_empty():
            failures.append(f"{fill.interacting(keep_out).count()} fill shapes in the keep-out on {layer_name(info)}")
        if info.layer in FILL_SPACE:
            close = fill.space_check(round(FILL_SPACE[info.layer] / layout.dbu))
            if not close.is_empty():
                failures.append(f"{close.count()} spacing violations below {FILL_SPACE[info.layer]} um between fill shapes on {layer_name(info)}")
        print(f"  {layer_name(info):10} {fill.count():8} fill shapes, {fill.area() * layout.dbu ** 2 / (die.area() * layout.dbu ** 2) * 100:6.2f}% of the die")

    # nothing of the block below Metal4 in the keep-out
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in UPPER or info.layer in OUTLINE or info.datatype == FILL:
            continue
        found = db.Region()
        for box in keep_out.each():
            found += db.Region(top.begin_shapes_rec_touching(index, box.bbox()))
        found = (found & keep_out)
        if not found.is_empty():
            failures.append(f"{found.area() * layout.dbu ** 2:.3f} um2 of {layer_name(info)} below Metal4 in the keep-out")

    print(f"fill check: {fill_total} fill shapes, keep-out {len(keep_boxes)} boxes")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"fill check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, OSError, RuntimeError) as error:
        print(f"fill check: cannot check: {error}")
        sys.exit(2)
