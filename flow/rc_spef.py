#!/usr/bin/env python3
"""Write the slow and fast copies of a nominal SPEF, with its capacitance unit scaled for the corner."""
import argparse
import re
import sys
from pathlib import Path

UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", type=Path)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "SCALE"), required=True)
    args = parser.parse_args()
    text = args.spef.read_text()
    units = UNIT.findall(text[:4096])
    if len(units) != 1:
        raise SystemExit(f"{args.spef}: expected one *C_UNIT line in the header, found {len(units)}")
    value, unit = units[0]
    for name, scale in args.corner:
        header = f"*C_UNIT {float(value) * float(scale):g} {unit}"
        out = args.spef.with_name(args.spef.stem + f"_{name}.spef")
        out.write_text(UNIT.sub(header, text, count=1))
        print(f"{out}: {header}")


if __name__ == "__main__":
    sys.exit(main())
