#!/usr/bin/env python3
"""Patch the start GDS with the wiring of the changed nets: their old shapes and vias out, the new
ones in, and metal fill taken out and drawn again only where the new wires need room."""
import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import metal_fill  # noqa: E402

FILL = 22
TRANS = 26

# routing layers that the ECO may change, and their fill
METALS = {name: (layer, space, trans_space, edge, patterns)
          for name, layer, space, trans_space, edge, patterns in metal_fill.METALS if layer <= 67}
WIRING = {layer for layer, *_ in METALS.values()} | {19, 29, 49, 66}


class CannotRun(Exception):
    pass


def statements(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, flags=re.M | re.S)
    if not match:
        raise CannotRun(f"{path}: no {name} section")
    found = {}
    for statement in re.findall(r"^ *- .*?;\s*$", match.group(1), flags=re.M | re.S):
        found[statement.split()[1].replace("\\", "")] = statement
    return match, found


def wiring_def(path, nets, out, allow_new=False):
    """A DEF of the nets' wires alone, with the design's header and vias. The start has no new nets."""
    text = Path(path).read_text()
    header = text[:text.index("\nCOMPONENTS ")]
    _, found = statements(text, "NETS", path)
    missing = [name for name in nets if name not in found]
    if missing and not allow_new:
        raise CannotRun(f"{path}: no net {', '.join(missing)}")
    nets = [name for name in nets if name in found]
    lines = [header, f"NETS {len(nets)} ;"]
    for name in nets:
        first, _, rest = found[name].partition("\n")
        # connections name cells that this DEF leaves out
        lines.append(re.sub(r"\( \S+ \S+ \) ?", "", first).rstrip(" ;") + ("\n" + rest if rest else " ;"))
    lines += ["END NETS", "END DESIGN", ""]
    Path(out).write_text("\n".join(lines))


def read_wiring(path, lefs, map_file, top_name):
    # The reader takes relative LEF paths from the DEF's folder, and drops the vias of a LEF that it
    # cannot find with a warning only.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.map_file = map_file
    config.read_lef_with_def = False
    config.produce_net_names = False
    config.produce_cell_outlines = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(path, options)
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path}: no cell {top_name}")
    return layout, top


def shape_key(shape):
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_box():
        return ("box", str(shape.box))
    return ("polygon", str(shape.polygon))


def index_of(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return layout.layer(layer, datatype) if index is None else index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the start GDS, merged and filled")
    parser.add_argument("--start-def", required=True, help="DEF of the start database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the new wiring")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--unfilled", required=True, help="the same GDS without its fill, for the fill check")
    args = parser.parse_args()

    missing = [path for path in args.lef if not os.path.isfile(path)]
    if missing:
        raise CannotRun(f"no LEF file {', '.join(missing)}")
    nets = [line.split()[0].replace("\\", "") for line in Path(args.nets).read_text().splitlines() if line.strip()]
    if not nets:
        raise CannotRun(f"{args.nets}: no nets")

    layout = db.Layout(True)
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise CannotRun(f"{args.gds}: no cell {args.top}")
    dbu = layout.dbu

    # old and new wires of the changed nets
    sides = {}
    for side, path in (("old", args.start_def), ("new", args.def_file)):
        wiring = Path(args.unfilled).with_name(f"{side}_wiring.def")
        wiring_def(path, nets, wiring, allow_new=side == "old")
        sides[side] = read_wiring(wiring, args.lef, args.map, args.top)

    # old shapes out, each found exactly in the start GDS
    old_layout, old_top = sides["old"]
    old_area = {}
    removed = {}
    for old_index in old_layout.layer_indexes():
        info = old_layout.get_info(old_index)
        if info.layer not in WIRING:
            continue
        old_area[info.layer] = old_area.get(info.layer, db.Region()) + db.Region(old_top.begin_shapes_rec(old_index))
        if old_top.shapes(old_index).is_empty():
            continue
        index = layout.find_layer(info.layer, info.datatype)
        wanted = {}
        for shape in old_top.shapes(old_index).each():
            wanted.setdefault(shape_key(shape), []).append(shape.bbox())
        shapes = top.shapes(index) if index is not None else None
        found = []
        for key, boxes in wanted.items():
            for box in boxes:
                match = None if shapes is None else next(
                    (shape for shape in shapes.each_touching(box) if shape_key(shape) == key and shape not in found), None)
                if match is None:
                    raise CannotRun(f"an old {info} shape of the changed nets is not in {args.gds}: {key[1]}")
                found.append(match)
        for shape in found:
            shapes.erase(shape)
        removed[str(info)] = len(found)
    start_vias = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            start_vias.setdefault((instance.cell.name, str(instance.trans)), []).append(instance)
    old_vias = 0
    for instance in old_top.each_inst():
        key = (instance.cell.name, str(instance.trans))
        if not start_vias.get(key):
            raise CannotRun(f"an old via of the changed nets is not in {args.gds}: {key[0]} {key[1]}")
        start_vias[key].pop().delete()
        old_vias += 1

    # new shapes and vias in
    new_layout, new_top = sides["new"]
    new_area = {}
    added = 0
    for new_index in new_layout.layer_indexes():
        info = new_layout.get_info(new_index)
        if info.layer not in WIRING:
            continue
        new_area[info.layer] = new_area.get(info.layer, db.Region()) + db.Region(new_top.begin_shapes_rec(new_index))
        if not new_top.shapes(new_index).is_empty():
            top.shapes(index_of(layout, info.layer, info.datatype)).insert(new_top.shapes(new_index))
            added += new_top.shapes(new_index).size()
    new_vias = 0
    for instance in new_top.each_inst():
        via = layout.cell(instance.cell.name)
        if via is None:
            via = layout.create_cell(instance.cell.name)
            via.copy_tree(instance.cell)
        top.insert(db.CellInstArray(via.cell_index(), instance.trans))
        new_vias += 1
    print(f"metal_gds: {len(nets)} nets, {sum(removed.values())} shapes and {old_vias} vias out, "
          f"{added} shapes and {new_vias} vias in")

    # fill out where the new wires need room
    die_coordinates, blockages = metal_fill.read_def(args.start_def)
    die = db.Region(metal_fill.micron_box(layout, die_coordinates))
    keep_out = db.Region()
    for _, coordinates in blockages:
        keep_out.insert(metal_fill.micron_box(layout, coordinates))
    macros = db.Region()
    for instance in top.each_inst():
        if any(re.fullmatch(pattern.replace("*", ".*"), instance.cell.name) for pattern in args.macro):
            macros.insert(instance.bbox())
    print(f"{'layer':<8} {'fill out':>9} {'fill in':>8} {'um2 out':>9} {'um2 in':>8}")
    for name, (layer, space, trans_space, edge, patterns) in METALS.items():
        new_wires = new_area.get(layer, db.Region())
        old_wires = old_area.get(layer, db.Region())
        if new_wires.is_empty() and old_wires.is_empty():
            continue
        fill_shapes = top.shapes(index_of(layout, layer, FILL))
        space_dbu = round(space / dbu)
        near = new_wires.sized(space_dbu)
        fills = db.Region([shape.polygon for shape in fill_shapes.each_overlapping(near.bbox())])
        clash = fills.interacting(new_wires) + fills.interacting(new_wires.separation_check(fills, space_dbu).second_edges())
        clash_boxes = set(str(polygon.bbox()) for polygon in clash.each())
        gone = db.Region()
        for shape in list(fill_shapes.each_overlapping(near.bbox())):
            if str(shape.box) in clash_boxes:
                gone.insert(shape.box)
                fill_shapes.erase(shape)

        # again where the removed fill and the old wires leave room
        window = (gone + old_wires).sized(round(2 * space / dbu))
        if window.is_empty():
            continue
        area = window.bbox().enlarged(round(5.0 / dbu))
        drawn = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer == layer and info.datatype != FILL:
                drawn.insert(top.begin_shapes_rec_overlapping(index, area))
        trans = db.Region(top.begin_shapes_rec_overlapping(index_of(layout, TRANS, 0), area))
        kept = db.Region([shape.polygon for shape in fill_shapes.each_overlapping(area)])
        blocked = (drawn.sized(space_dbu) + kept.sized(space_dbu) + keep_out
                   + metal_fill.nofill_of(layout, top, layer) + trans.sized(round(trans_space / dbu))
                   + macros.sized(round(metal_fill.MACRO_MARGIN / dbu)))
        free = (window & die.sized(-round(edge / dbu))) - blocked
        boxes = metal_fill.fill(layout, free, patterns) if not free.is_empty() else db.Region()
        fill_shapes.insert(boxes)
        print(f"{name:<8} {gone.count():>9} {boxes.count():>8} {gone.area() * dbu ** 2:>9.1f} {boxes.area() * dbu ** 2:>8.1f}")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)

    # the fill check compares with the same layout unfilled
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == FILL:
            top.shapes(index).clear()
    layout.write(args.unfilled, options)
    print(f"metal_gds: {args.out}")


if __name__ == "__main__":
    try:
        main()
    except CannotRun as error:
        print(f"metal_gds: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
