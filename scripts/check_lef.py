#!/usr/bin/env python3
"""Compare a block's LEF abstract with its final DEF: outline, pins and obstructions."""
import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db


class CheckError(Exception):
    pass


# abstract

def parse_abstract(path):
    """{"name", "size", "origin", "pins": {name: {"direction", "use", "shapes": {(layer, box)}}}, "obs": {layer: [box]}}"""
    lines = [line.split("#")[0].strip() for line in Path(path).read_text().splitlines()]
    units = 1000
    macro = None
    stack = []
    pin = layer = None

    def box(words, number):
        try:
            x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
        except ValueError:
            raise CheckError(f"{path} line {number}: cannot read {' '.join(words)}")
        if words[5:] != [";"]:
            raise CheckError(f"{path} line {number}: cannot read {' '.join(words)}")
        return db.Box(x0, y0, x1, y1)

    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.split()
        where = stack[-1] if stack else None
        if where is None:
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                if words[0] == "DATABASE":
                    units = int(float(words[2]))
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise CheckError(f"{path}: more than one MACRO")
                macro = {"name": words[1], "pins": {}, "obs": {}, "origin": (0, 0), "size": None}
                stack.append("MACRO")
                continue
        elif where == "MACRO":
            if words[0] == "END" and words[1:] == [macro["name"]]:
                stack.pop()
                continue
            if words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                macro[words[0].lower()] = " ".join(words[1:]).rstrip(" ;")
                continue
            if words[0] == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
                continue
            if words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
                continue
            if words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
                stack.append("PIN")
                continue
            if words == ["OBS"]:
                stack.append("OBS")
                layer = None
                continue
        elif where == "PIN":
            if words[0] == "END" and words[1:] == [pin["name"]]:
                stack.pop()
                continue
            if words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
                continue
            if words[0].startswith("ANTENNA") or words[0] == "SHAPE":
                continue
            if words == ["PORT"]:
                stack.append("PORT")
                layer = None
                continue
        elif where in ("PORT", "OBS"):
            if words == ["END"]:
                stack.pop()
                continue
            if words[0] == "LAYER":
                layer = words[1]
                continue
            if words[0] == "RECT" and layer:
                shape = box(words, number)
                if where == "PORT":
                    pin["shapes"].add((layer, shape))
                else:
                    macro["obs"].setdefault(layer, []).append(shape)
                continue
        raise CheckError(f"{path} line {number}: cannot read {line!r}")
    if macro is None or macro["size"] is None or stack:
        raise CheckError(f"{path}: no complete MACRO with a SIZE")
    return macro


# layout

ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def parse_def_pins(path):
    """Design name, die box and {pin: {"direction", "use", "shapes"}} from the DEF's header and PINS section."""
    text = Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, flags=re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, flags=re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, flags=re.M | re.S)
    if not (design and units and die and section):
        raise CheckError(f"{path}: no DESIGN, UNITS, rectangular DIEAREA or PINS section")
    if int(units.group(1)) != 1000:
        raise CheckError(f"{path}: {units.group(1)} units per micron, the check reads 1000")
    pins = {}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            raise CheckError(f"{path}: cannot read pin statement {statement.strip()[:60]!r}")
        pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
        for key in ("DIRECTION", "USE"):
            found = re.search(rf"\+\s*{key}\s+(\S+)", statement)
            if found:
                pin[key.lower()] = found.group(1)
        # each port: its shapes, then its placement
        for port in re.split(r"\+\s*PORT\b", statement)[1:] if "+ PORT" in statement else [statement]:
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\S+)*?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place or not shapes or place.group(3) not in ORIENTATIONS:
                raise CheckError(f"{path}: pin {name.group(1)} has a port without shapes or placement")
            if re.search(r"\+\s*(POLYGON|VIA)\b", port):
                raise CheckError(f"{path}: pin {name.group(1)} has polygons or vias, which the check does not read")
            trans = db.Trans(ORIENTATIONS[place.group(3)], db.Vector(int(place.group(1)), int(place.group(2))))
            for layer, *corners in shapes:
                x0, y0, x1, y1 = map(int, corners)
                pin["shapes"].add((layer, trans * db.Box(x0, y0, x1, y1)))
        pins[name.group(1)] = pin
    if len(pins) != int(section.group(1)):
        raise CheckError(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    box = db.Box(*map(int, die.groups()))
    return design.group(1), box, pins


def routing_layers(tech_lef):
    text = Path(tech_lef).read_text()
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*$\s*TYPE\s+ROUTING\s*;", text, flags=re.M)
    if not layers:
        raise CheckError(f"{tech_lef}: no routing layers")
    return layers


def reading(action):
    """Run action with the process's output caught, and return the reader's warnings and errors."""
    with tempfile.TemporaryFile(mode="w+") as caught:
        sys.stdout.flush()
        sys.stderr.flush()
        saved = [os.dup(1), os.dup(2)]
        os.dup2(caught.fileno(), 1)
        os.dup2(caught.fileno(), 2)
        try:
            action()
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            for stream, copy in zip((1, 2), saved):
                os.dup2(copy, stream)
                os.close(copy)
        caught.seek(0)
        return [line.strip() for line in caught if re.match(r"\s*(Warning|Error)", line)]


def def_geometry(path, lefs, layers):
    """{layer: (metal region, blockage region)} of the whole DEF, cells and macros from their LEFs, and the placement blockages."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # The reader drops the vias of a LEF given by a relative path, with warnings only.
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    # cells from their LEF geometry, not from a layout that FOREIGN would name
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    warnings = reading(lambda: layout.read(str(Path(path).resolve()), options))
    if warnings:
        raise CheckError(f"reading {path}: {len(warnings)} warnings, the first: {warnings[0]}")
    top = layout.top_cell()
    metal = {layer: db.Region() for layer in layers}
    blocked = {layer: db.Region() for layer in layers}
    placement = db.Region()
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base, _, purpose = name.partition(".")
        shapes = db.Region(top.begin_shapes_rec(index))
        if name == "PLACEMENT_BLK":
            placement += shapes
        elif base in metal and purpose == "BLK":
            blocked[base] += shapes
        elif base in metal and purpose != "LABEL":
            metal[base] += shapes
    for layer in layers:
        metal[layer].merge()
        blocked[layer].merge()
    placement.merge()
    return metal, blocked, placement


GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
FILL_DATATYPE = 22


def fill_shapes(path, top_name, layers):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None or layout.dbu != 0.001:
        raise CheckError(f"{path}: no cell {top_name} at a 1 nm grid")
    fill = {}
    for layer in layers:
        if layer not in GDS_LAYERS:
            raise CheckError(f"no GDS layer known for {layer}")
        index = layout.find_layer(GDS_LAYERS[layer], FILL_DATATYPE)
        fill[layer] = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    if not any(not region.is_empty() for region in fill.values()):
        raise CheckError(f"{path}: no fill on any routing layer")
    return layout, fill


def where(region, units=1000):
    shape = next(iter(region.each()), None)
    if shape is None:
        return ""
    box = shape.bbox()
    return f" (first at {box.left / units:.2f} {box.bottom / units:.2f} to {box.right / units:.2f} {box.top / units:.2f} um)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the block's LEF abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's final DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF that the DEF was written against")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of the cells and macros in the DEF")
    parser.add_argument("--reach", type=float, default=5.0,
                        help="um from the layout's metal that an obstruction inside a placement blockage may reach")
    parser.add_argument("--gds", help="the block's filled GDS, whose fill must lie under the obstructions")
    args = parser.parse_args()
    args.reach = round(args.reach * 1000)

    abstract = parse_abstract(args.lef)
    design, die, def_pins = parse_def_pins(args.def_file)
    layers = routing_layers(args.tech_lef)
    failures = []

    # outline
    size = (die.width(), die.height())
    if abstract["name"] != design:
        failures.append(f"MACRO {abstract['name']}, DESIGN {design}")
    if abstract.get("class", "").split()[:1] != ["BLOCK"]:
        failures.append(f"CLASS {abstract.get('class')}, not BLOCK")
    if abstract["size"] != size or abstract["origin"] != (-die.left, -die.bottom):
        failures.append(f"SIZE {abstract['size']} at ORIGIN {abstract['origin']}, die {size} from {die.left},{die.bottom}")
    print(f"outline: {abstract['name']} {size[0] / 1000:.2f} x {size[1] / 1000:.2f} um")

    # pins
    lef_pins = abstract["pins"]
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} in the LEF, not in the DEF")
    moved = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                failures.append(f"pin {name}: {key} {ours[key]} in the LEF, {theirs[key]} in the DEF")
        if ours["shapes"] != theirs["shapes"]:
            moved += 1
            extra = sorted(ours["shapes"] - theirs["shapes"], key=str)[:2]
            missing = sorted(theirs["shapes"] - ours["shapes"], key=str)[:2]
            failures.append(f"pin {name}: LEF shapes {[(layer, str(box)) for layer, box in extra]} "
                            f"where the DEF has {[(layer, str(box)) for layer, box in missing]} (dbu)")
    print(f"pins: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF, {moved} with other shapes")

    # obstructions
    lefs = [args.tech_lef] + args.cell_lef
    metal, blocked, placement = def_geometry(args.def_file, lefs, layers)
    obstructed = {layer: db.Region() for layer in layers}
    for layer, boxes in abstract["obs"].items():
        if layer not in obstructed:
            failures.append(f"obstruction on {layer}, which is no routing layer")
            continue
        for box in boxes:
            obstructed[layer].insert(box)
    for pin in lef_pins.values():
        for layer, box in pin["shapes"]:
            if layer not in obstructed:
                failures.append(f"pin {pin['name']} on {layer}, which is no routing layer")
    for layer in layers:
        obstructed[layer].merge()
        pins = db.Region()
        for pin in lef_pins.values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    pins.insert(box)
        open_metal = metal[layer] - obstructed[layer] - pins
        if not open_metal.is_empty():
            failures.append(f"{layer}: {open_metal.area() / 1e6:.3f} um2 of the layout's metal outside the "
                            f"obstructions and pins{where(open_metal)}")

        # Inside a placement blockage the abstract may close only what the layout uses or blocks
        # there, grown by the reach within which the abstract merges neighbouring shapes.
        inside = obstructed[layer] & placement
        near = placement.sized(args.reach)
        used = ((metal[layer] & near) + (blocked[layer] & near)).sized(args.reach)
        beyond = inside - used
        if not beyond.is_empty():
            failures.append(f"{layer}: {beyond.area() / 1e6:.1f} um2 obstructed inside a placement blockage, "
                            f"farther than {args.reach / 1000:g} um from the layout's metal{where(beyond)}")
        print(f"  {layer:9} metal {metal[layer].count():7} polygons, obstructed "
              f"{obstructed[layer].area() / die.area() * 100:5.1f}% of the die, "
              f"{inside.area() / max(placement.area(), 1) * 100:5.1f}% of the placement blockages")

    # fill of the delivered GDS, which the chip's wires must not meet
    if args.gds:
        # the regions read from the layout while it is held
        layout, fill = fill_shapes(args.gds, abstract["name"], layers)
        for layer in layers:
            open_fill = fill[layer] - obstructed[layer]
            if not open_fill.is_empty():
                failures.append(f"{layer}: {fill[layer].interacting(open_fill).count()} fill shapes outside the "
                                f"obstructions{where(open_fill)}")
        print(f"fill: {sum(region.count() for region in fill.values())} shapes on the routing layers")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"LEF abstract: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, RuntimeError) as error:
        print(f"LEF abstract: cannot check: {error}")
        sys.exit(2)
