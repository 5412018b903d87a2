#!/usr/bin/env python3

import argparse
import re
import sys

BANNED = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1", "sg13g2_a22oi_1"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    masters = set()
    registers = set()
    for line in open(args.lef):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            masters.add(words[1])
            if re.match(r"sg13g2_s?df", words[1]):
                registers.add(words[1])

    counts = {}
    instance = re.compile(r"^\s*(sg13g2_\w+)\s+\S+\s*\(")
    for line in open(args.netlist):
        match = instance.match(line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    unknown = [name for name in counts if name not in masters]
    if unknown or not counts:
        sys.exit(f"cell_counts: {args.netlist}: no cells, or cells missing from the LEF: {unknown[:5]}")

    physical = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
    total = sum(count for name, count in counts.items() if not name.startswith(physical))
    buffers = sum(count for name, count in counts.items() if name.startswith(("sg13g2_buf_", "sg13g2_tie")))
    flops = sum(count for name, count in counts.items() if name in registers)
    banned = " ".join(f"{name} {counts.get(name, 0)}" for name in BANNED)
    print(f"{args.netlist} cells {total} logic {total - buffers} registers {flops} {banned}")


if __name__ == "__main__":
    main()
