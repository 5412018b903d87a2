#!/usr/bin/env python3
"""Write a copy of a hand-off view with one pin moved (LEF) or one arc altered (Liberty)."""
import argparse
import re
import sys
from pathlib import Path


def move_pin(text, pin, dx, dy):
    """Every RECT of the pin's ports shifted by dx, dy um."""
    block = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, flags=re.M | re.S)
    if not block:
        raise SystemExit(f"pin {pin} not in the LEF")

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"

    body, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, block.group(1))
    if not count:
        raise SystemExit(f"pin {pin} has no RECT")
    return text[:block.start(1)] + body + text[block.end(1):]


def alter_arc(text, pin, arc, add):
    """Every value of the pin's first timing group of the given type raised by add ns."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"pin {pin} not in the model")
    kind = re.compile(rf"timing_type\s*:\s*{re.escape(arc)}\s*;")
    found = kind.search(text, start)
    following = text.find("pin(", start + 1)
    if not found or (following >= 0 and found.start() > following):
        raise SystemExit(f"pin {pin} has no {arc} arc")
    end = text.find("\n      }\n", found.end())

    def raise_row(match):
        return '"' + ",".join(f"{float(value) + add:.5f}" for value in match.group(1).split(",")) + '"'

    def raise_table(match):
        return re.sub(r'"([^"]*)"', raise_row, match.group(0))

    body, count = re.subn(r"values\s*\(.*?\);", raise_table, text[found.end():end], flags=re.S)
    if not count:
        raise SystemExit(f"pin {pin} {arc} arc has no values")
    return text[:found.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("lef", "liberty"))
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--move", nargs=2, type=float, metavar=("DX", "DY"), default=(0.0, 0.0))
    parser.add_argument("--arc", default="setup_rising")
    parser.add_argument("--add", type=float, default=0.1)
    args = parser.parse_args()
    text = args.source.read_text()
    if args.kind == "lef":
        text = move_pin(text, args.pin, *args.move)
    else:
        text = alter_arc(text, args.pin, args.arc, args.add)
    args.copy.write_text(text)


if __name__ == "__main__":
    sys.exit(main())
