#!/usr/bin/env python3
"""Write a copy of extraction rules with every capacitance table scaled, for one RC corner."""
import argparse
import re
import sys
from pathlib import Path

TABLE = re.compile(r"^Metal\s+(\d+)\s+(\w+)")
ROW = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


def scale_rules(text, factor):
    lines = text.split("\n")
    kind = None
    scaled = 0
    for index, line in enumerate(lines):
        table = TABLE.match(line)
        if table:
            kind = table.group(2)
            continue
        fields = line.split()
        if len(fields) != 4 or not all(NUMBER.fullmatch(field) for field in fields):
            continue
        if kind is None:
            raise SystemExit(f"line {index + 1}: a row outside a table")
        if kind == "RESOVER":
            continue

        # rows are spacing, coupling and fringe capacitance, and resistance
        parts = list(ROW.match(line).groups())
        parts[3] = f"{float(parts[3]) * factor:.6g}"
        parts[5] = f"{float(parts[5]) * factor:.6g}"
        lines[index] = "".join(parts)
        scaled += 1
    if not scaled:
        raise SystemExit("no capacitance rows found")
    return "\n".join(lines), scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", type=Path, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    text, scaled = scale_rules(args.rules.read_text(), args.scale)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"{args.out}: {scaled} capacitance rows scaled by {args.scale}")


if __name__ == "__main__":
    sys.exit(main())
