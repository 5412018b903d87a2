#!/usr/bin/env python3

import argparse
import re
import sys

# physical-only cells count neither as hold buffers nor as cell area
PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}


def read_lef(path, masters):
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            masters[name] = {"class": None, "area": None}
        elif name and words and words[0] == "CLASS":
            masters[name]["class"] = words[1:]
        elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            masters[name]["area"] = float(words[1]) * float(words[3])
        elif name and words == ["END", name]:
            name = None


def def_instances(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    instances = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*- (\S+) (\S+)", entry)
        if not match:
            raise ValueError(f"{path}: unparsed component: {entry.strip()[:80]}")
        instances.append((match.group(1), match.group(2)))
    if len(instances) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS says {section.group(1)}, {len(instances)} found")
    return instances


def netlist_instances(path, masters):
    instances = []
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            if match.group(1) not in masters:
                raise ValueError(f"{path}: cell {match.group(1)} is in no LEF")
            instances.append((match.group(2).lstrip("\\"), match.group(1)))
    return instances


def stop(message):
    # a check that cannot run exits with 2, apart from the 1 of a failed check
    print(message, file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="hold", help="instance name of a hold buffer: the prefix, then digits")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("design", help="DEF, or a netlist ending in .v")
    args = parser.parse_args()

    masters = {}
    try:
        for path in args.lef:
            read_lef(path, masters)
        if args.design.endswith(".v"):
            instances = netlist_instances(args.design, masters)
        else:
            instances = def_instances(args.design)
    except (OSError, ValueError) as error:
        stop(f"hold buffers: {error}")
    if not instances:
        stop(f"hold buffers: {args.design} has no instances")

    # repair_timing -hold names its buffers hold1, hold2 and so on, whatever cell it picks
    hold_name = re.compile(re.escape(args.prefix) + r"\d+$")
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    hold_cells = {}
    for name, master in instances:
        entry = masters.get(master)
        if entry is None or entry["area"] is None or entry["class"] is None:
            stop(f"hold buffers: {master} of {name} has no CLASS or SIZE in the LEFs")
        kind = entry["class"]
        if kind[0] != "CORE" or (len(kind) > 1 and kind[1] in PHYSICAL_CLASSES):
            continue
        cell_area += entry["area"]
        if hold_name.match(name.rsplit("/", 1)[-1]):
            hold_count += 1
            hold_area += entry["area"]
            hold_cells[master] = hold_cells.get(master, 0) + 1
    if cell_area == 0.0:
        stop(f"hold buffers: {args.design} has no standard cells")

    share = 100.0 * hold_area / cell_area
    cells = " ".join(f"{master} {count}" for master, count in sorted(hold_cells.items()))
    print(f"{args.design} hold buffers {hold_count} area {hold_area:.1f} um2 of {cell_area:.1f} um2 "
          f"standard-cell area, {share:.2f}% (limit under {args.limit_pct:g}%) {cells}".rstrip())
    if share >= args.limit_pct:
        print(f"hold buffers: FAIL {share:.2f}% is not under {args.limit_pct:g}%")
        sys.exit(1)
    print("hold buffers: PASS")


if __name__ == "__main__":
    main()
