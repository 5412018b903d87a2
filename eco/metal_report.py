#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

# layers that a metal-only change may redraw, fill included: Metal1 to Metal5 and Via1 to Via4
WIRING = {8, 10, 30, 50, 67, 19, 29, 49, 66}
TOP_METALS = {125, 126, 133, 134}


class CannotRun(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, flags=re.M | re.S)
    if not match:
        raise CannotRun(f"{path}: no {name} section")
    return re.findall(r"^ *- .*?;[ \t]*$", match.group(1), flags=re.M | re.S)


def design(path):
    text = Path(path).read_text()
    components = {}
    for statement in section(text, "COMPONENTS", path):
        fields = statement.split()
        if len(fields) < 3:
            raise CannotRun(f"{path}: cannot read component '{statement[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[fields[1]] = (fields[2], place.group(2, 3, 4) if place else None)
    nets = {}
    for statement in section(text, "NETS", path):
        name = statement.split()[1]
        head, _, wiring = statement.partition(" + ")
        pins = sorted(re.findall(r"\( (\S+) (\S+) \)", head))
        nets[name] = (pins, " ".join(wiring.split()))
    special = {statement.split()[1]: " ".join(statement.split()) for statement in section(text, "SPECIALNETS", path)}
    if not components or not nets:
        raise CannotRun(f"{path}: no components or no nets")
    return components, nets, special


def pin_nets(nets):
    found = {}
    for name, (pins, _) in nets.items():
        for instance, pin in pins:
            found.setdefault(instance, {})[pin] = name
    return found


def some(names, count=6):
    names = sorted(names)
    return " ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def layer_names(path):
    text = Path(path).read_text()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)", text):
        names.setdefault(source, name)
    if not names:
        raise CannotRun(f"{path}: no layer names")
    return names


def read_gds(path, name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(name)
    if top is None:
        raise CannotRun(f"{path}: no cell {name}")
    return layout, top


def placement(instance):
    array = f" {instance.a} {instance.b} {instance.na} {instance.nb}" if instance.is_regular_array() else ""
    return f"{instance.cell.name} {instance.trans}{array}"


def cell_content(layout, cell):
    content = []
    for index in layout.layer_indexes():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            content.append((str(layout.get_info(index)), shapes))
    return sorted(content), sorted(placement(instance) for instance in cell.each_inst())


def layer_windows(layout, top, other_layout, other_top, changed_cells):
    """Boxes per layer/datatype where the top cell's own shapes or placements differ from the other's."""
    windows = {}

    def add(info, box):
        windows.setdefault((info.layer, info.datatype), db.Region()).insert(box)

    def placements(cell):
        return Counter(placement(instance) for instance in cell.each_inst())

    others = placements(other_top)
    for instance in top.each_inst():
        key = placement(instance)
        if others[key] > 0 and instance.cell.name not in changed_cells:
            others[key] -= 1
            continue
        for index in layout.layer_indexes():
            box = instance.bbox(index)
            if not box.empty():
                add(layout.get_info(index), box)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        other_index = other_layout.find_layer(info.layer, info.datatype)
        other = Counter() if other_index is None else Counter(str(shape) for shape in other_top.shapes(other_index).each())
        for shape in top.shapes(index).each():
            key = str(shape)
            if other[key] > 0:
                other[key] -= 1
            else:
                add(info, shape.bbox())
    return windows


def flat_in(layout, top, layer, window):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, top, index, window, True)) & window


def main():
    parser = argparse.ArgumentParser(description="instance, net and mask changes of a metal-only revision")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the kit's layer properties, which name each layer/datatype")
    args = parser.parse_args()

    names = layer_names(args.layers)
    start_components, start_nets, start_special = design(args.start_def)
    components, nets, special = design(args.def_file)
    failures = []

    # instances
    added = components.keys() - start_components.keys()
    removed = start_components.keys() - components.keys()
    kept = components.keys() & start_components.keys()
    resized = {name for name in kept if components[name][0] != start_components[name][0]}
    moved = {name for name in kept if components[name][1] != start_components[name][1]}
    print(f"{'instances':<12}{'count':>8}")
    for label, found in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        print(f"{label:<12}{len(found):>8}" + (f"  {some(found)}" if found else ""))
        if found:
            failures.append(f"{len(found)} instances {label}: {some(found)}")

    # spares and rewired pins
    before, after = pin_nets(start_nets), pin_nets(nets)
    rewired = {name for name in kept if before.get(name, {}) != after.get(name, {})}
    spares = {name for name in rewired if name.startswith("spare_")}
    print(f"spare instances used: {len(spares)}")
    for name in sorted(spares):
        print(f"  {name} {components[name][0]} at {' '.join(components[name][1] or ['no place'])}: "
              + ", ".join(f"{pin} {before[name].get(pin, '-')} -> {after[name].get(pin, '-')}"
                          for pin in sorted(before.get(name, {}).keys() | after.get(name, {}).keys())))
    print(f"other instances with rewired pins: {len(rewired - spares)}" + (f" ({some(rewired - spares)})" if rewired - spares else ""))

    # nets
    new_nets = nets.keys() - start_nets.keys()
    gone_nets = start_nets.keys() - nets.keys()
    common = nets.keys() & start_nets.keys()
    reconnected = {name for name in common if nets[name][0] != start_nets[name][0]}
    rerouted = {name for name in common - reconnected if nets[name][1] != start_nets[name][1]}
    print(f"nets changed: {len(reconnected) + len(new_nets)} ({some(reconnected | new_nets, 10)})")
    print(f"  new {len(new_nets)}, removed {len(gone_nets)}, reconnected {len(reconnected)}, "
          f"rerouted with the same pins {len(rerouted)}")
    if gone_nets:
        failures.append(f"{len(gone_nets)} nets removed: {some(gone_nets)}")
    if rerouted:
        failures.append(f"wires of unchanged nets moved: {some(rerouted)}")
    changed_special = {name for name in start_special.keys() | special.keys() if start_special.get(name) != special.get(name)}
    if changed_special:
        failures.append(f"special nets changed: {some(changed_special)}")

    # masks: an XOR of each layer/datatype, where the top cells differ
    start_layout, start_top = read_gds(args.start_gds, args.top)
    layout, top = read_gds(args.gds, args.top)
    changed_cells = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        other = start_layout.cell(cell.name)
        if other is None or cell_content(layout, cell) != cell_content(start_layout, other):
            changed_cells.add(cell.name)
    windows = layer_windows(start_layout, start_top, layout, top, changed_cells)
    for layer, region in layer_windows(layout, top, start_layout, start_top, changed_cells).items():
        windows[layer] = windows.get(layer, db.Region()) + region
    differing = []
    for layer in sorted(windows):
        window = windows[layer].merged()
        area = (flat_in(start_layout, start_top, layer, window) ^ flat_in(layout, top, layer, window)).area()
        if area > 0:
            differing.append((layer, area * layout.dbu ** 2))
    print()
    print(f"{'GDS layer':<22}{'layer/datatype':>15}{'XOR um2':>12}  mask")
    for (number, datatype), area in differing:
        name = names.get(f"{number}/{datatype}", "unnamed")
        kind = "wiring" if number in WIRING else "top metal" if number in TOP_METALS else "base layer"
        print(f"{name:<22}{f'{number}/{datatype}':>15}{area:>12.3f}  {kind}")
        if kind != "wiring":
            failures.append(f"{kind} {name} {number}/{datatype} differs from the start GDS by {area:.3f} um2")
    masks = sorted({names.get(f"{number}/{datatype}", str(number)).split(".")[0] for (number, datatype), _ in differing})
    print(f"masks to be made again: {len(masks)} ({' '.join(masks) if masks else 'none'})")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("metal report: FAIL")
        sys.exit(1)
    print("metal report: PASS")


if __name__ == "__main__":
    # a report that cannot be made exits with 2, apart from the 1 of a failed check
    try:
        main()
    except Exception as error:
        print(f"metal report: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
