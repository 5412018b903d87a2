#!/usr/bin/env python3

import argparse
import math
import re
import sys

REGISTER = re.compile(r"sg13g2_s?df")
SPARE = re.compile(r"spare_(\d+)_")
PHYSICAL = re.compile(r"sg13g2_(fill|decap)")
MACRO = re.compile(r"RM_IHPSG13_")


class InputError(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise InputError("no cell sizes in the LEFs")
    return sizes


def components(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    found = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not found:
        raise InputError(f"{path}: no UNITS or COMPONENTS")
    dbu = float(units.group(1))
    cells = {}
    entries = [entry for entry in found.group(2).split(";") if entry.strip()]
    for entry in entries:
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            raise InputError(f"{path}: cannot read component: {entry.strip()[:80]}")
        name, master = match.groups()
        if master not in sizes:
            raise InputError(f"{path}: {master} of {name} is in no LEF")
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not placed:
            raise InputError(f"{path}: {name} is not placed")
        width, height = sizes[master]
        if placed.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
        cells[name] = (master, x + width / 2, y + height / 2, width * height)
    if len(cells) != int(found.group(1)):
        raise InputError(f"{path}: {len(cells)} components read, {found.group(1)} declared")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=150.0, help="largest distance in um")
    parser.add_argument("--max-pct", type=float, default=2.0, help="largest spare share of the standard-cell area")
    parser.add_argument("--min-pct", type=float, default=1.5, help="smallest spare share of the standard-cell area")
    parser.add_argument("--out", help="distance of every register")
    args = parser.parse_args()

    try:
        cells = components(args.design, lef_sizes(args.lef))
    except (OSError, InputError) as error:
        print(f"spare distance: cannot run: {error}")
        return 2

    clusters = {}
    spare_area = 0.0
    cell_area = 0.0
    for name, (master, x, y, area) in cells.items():
        if PHYSICAL.match(master) or MACRO.match(master):
            continue
        cell_area += area
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append((x, y))
            spare_area += area
    centres = {index: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for index, points in clusters.items()}
    registers = [(name, x, y) for name, (master, x, y, _) in cells.items()
                 if REGISTER.match(master) and not SPARE.match(name)]

    failures = []
    if not centres:
        failures.append(f"no spare cell (spare_*) in {args.design}")
    if not registers:
        failures.append(f"no register in {args.design}")
    distances = []
    for name, x, y in registers:
        if not centres:
            break
        index, (cx, cy) = min(centres.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
        distances.append((math.hypot(cx - x, cy - y), name, index))
    distances.sort(reverse=True)

    share = 100 * spare_area / cell_area if cell_area else 0.0
    print(f"spare distance: {len(centres)} clusters, {sum(len(points) for points in clusters.values())} cells, "
          f"{spare_area:.0f} um2, {share:.2f}% of the standard-cell area of {cell_area:.0f} um2")
    if distances:
        mean = sum(distance for distance, _, _ in distances) / len(distances)
        print(f"spare distance: {len(distances)} registers, mean {mean:.1f} um, worst {distances[0][0]:.1f} um "
              f"({distances[0][1]} to cluster {distances[0][2]}), limit {args.limit:.0f} um")
        for distance, name, index in distances[:5]:
            print(f"  {distance:7.1f} um  {name}  cluster {index}")
    far = [entry for entry in distances if entry[0] > args.limit]
    if far:
        failures.append(f"{len(far)} registers farther than {args.limit:.0f} um from a cluster, "
                        f"worst {far[0][1]} at {far[0][0]:.1f} um")
    if share > args.max_pct:
        failures.append(f"spares take {share:.2f}% of the standard-cell area, over {args.max_pct}%")
    if share < args.min_pct:
        failures.append(f"spares take {share:.2f}% of the standard-cell area, under {args.min_pct}%")

    if args.out:
        with open(args.out, "w") as out:
            for distance, name, index in distances:
                out.write(f"{distance:.1f} {index} {name}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"spare distance: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
