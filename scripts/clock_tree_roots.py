#!/usr/bin/env python3
"""Clock tree cells by root, compared between two netlists of the same design.

Each clock port and each integrated clock gate roots a part of the tree. The script walks the
structural netlists from the clock ports through buffers, inverters and clock gates, and counts
for each root the tree cells by type, the sinks behind it (registers and SRAMs, not further
gates) and the spare flops among them. The ports' own parts toggle every cycle; a
gate's part only while its enable is high, so a change there costs less power.

usage: clock_tree_roots.py --base A.v --new B.v [--ports core_clk fab_clk] [--rows N]
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\?[^\s\)]*(?:\[\d+\])?)\s*\)")
OUTPUTS = ("X", "Y", "GCLK", "Q")


def parse(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        instances[name] = (cell, dict(PIN.findall(body)))
    if not instances:
        raise SystemExit(f"clock_tree_roots: no cell instances read from {path}")
    return instances


def roots(path, ports):
    instances = parse(path)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append(name)
    result = {}

    def walk(net, part, seen):
        for name in loads[net]:
            if name in seen:
                continue
            seen.add(name)
            cell, pins = instances[name]
            if cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv"):
                part["cells"][cell] += 1
                walk(pins.get("X") or pins.get("Y"), part, seen)
            elif "lgcp" in cell:
                part["gates"] += 1
                child = {"cells": collections.Counter(), "sinks": 0, "spares": 0, "gates": 0}
                result[name.lstrip("\\")] = child
                walk(pins["GCLK"], child, seen)
            else:
                part["sinks"] += 1
                if name.startswith("spare_"):
                    part["spares"] += 1

    for port in ports:
        if port not in loads:
            raise SystemExit(f"clock_tree_roots: clock port {port} drives nothing in {path}")
        part = {"cells": collections.Counter(), "sinks": 0, "spares": 0, "gates": 0}
        result[port] = part
        walk(port, part, set())
    return result


def describe(part):
    cells = ", ".join(f"{cell[7:]} {count}" for cell, count in sorted(part["cells"].items()))
    return f"{sum(part['cells'].values())} cells ({cells or 'none'}), {part['sinks']} sinks"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--ports", nargs="+", default=["core_clk", "fab_clk"])
    parser.add_argument("--rows", type=int, default=20)
    args = parser.parse_args()
    base = roots(args.base, args.ports)
    new = roots(args.new, args.ports)
    if set(base) != set(new):
        raise SystemExit("clock_tree_roots: the netlists have different clock gates: "
                         + ", ".join(sorted(set(base) ^ set(new))))
    total = [sum(sum(p["cells"].values()) for p in side.values()) for side in (base, new)]
    print(f"tree cells: base {total[0]}, new {total[1]}, {len(base) - len(args.ports)} clock gates")
    for port in args.ports:
        print(f"{port} (ungated): base {describe(base[port])}; new {describe(new[port])}")
    gated = [name for name in base if name not in args.ports]
    moved = sorted(gated, key=lambda name: -abs(sum(new[name]["cells"].values())
                                                - sum(base[name]["cells"].values())))
    spare_parts = [name for name in gated if new[name]["spares"]]
    print(f"spare flops: {sum(p['spares'] for p in new.values())} in {len(spare_parts)} gated parts, "
          f"{sum(new[p]['spares'] for p in args.ports)} on the ports' own parts")
    print(f"gated parts with the most change (of {args.rows}):")
    for name in moved[: args.rows]:
        delta = sum(new[name]["cells"].values()) - sum(base[name]["cells"].values())
        print(f"  {delta:+d} {name}: base {describe(base[name])}; new {describe(new[name])}, "
              f"{new[name]['spares']} spare")
    return 0


if __name__ == "__main__":
    sys.exit(main())
