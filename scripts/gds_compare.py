#!/usr/bin/env python3
"""Compare two GDS files record by record, leaving out the creation and modification dates.

The library's and each cell's header records (BGNLIB, BGNSTR) carry the dates of writing, so two
writes of the same layout differ in them alone. Every other record must be equal, in order.
Exits 0 when the files are equal so, 1 when they differ, 2 when a file cannot be read.

usage: gds_compare.py A.gds B.gds
"""
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def records(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        print(f"gds_compare: {error}")
        sys.exit(2)
    position, out, ended = 0, [], False
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if kind not in DATED:
            out.append(data[position:position + length])
        if kind == 0x0400:  # ENDLIB
            ended = True
            break
        position += length
    if not ended:
        print(f"gds_compare: {path} has no end of library record")
        sys.exit(2)
    return out


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[-1])
        return 2
    first, second = records(sys.argv[1]), records(sys.argv[2])
    if first == second:
        print(f"equal apart from dates: {len(first)} records")
        return 0
    index = next((i for i, (a, b) in enumerate(zip(first, second)) if a != b), min(len(first), len(second)))
    print(f"differ: {len(first)} and {len(second)} records, first difference at record {index}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
