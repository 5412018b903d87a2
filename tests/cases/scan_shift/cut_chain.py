#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=300)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    netlist = scan_chains.Netlist(args.netlist, "tsq")
    errors = []
    chain, _ = scan_chains.trace(netlist, args.chain, errors)
    if errors or len(chain) <= args.position:
        sys.exit(f"cut chain: chain {args.chain} cannot be cut at {args.position}: {errors}")
    victim = chain[args.position]

    # tie the register's scan input low
    text = open(args.netlist).read()
    start = re.search(r"\bsg13g2_sdf\w+\s+\\?" + re.escape(victim) + r"\s*\(", text)
    if not start:
        sys.exit(f"cut chain: {victim} not found in the text")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\.SCD\s*\((\\\S+\s|[^()]*?)\s*\)", ".SCD(1'b0)", text[start.start():end])
    if count != 1:
        sys.exit(f"cut chain: {victim} has {count} SCD pins")
    open(args.output, "w").write(text[:start.start()] + statement + text[end:])
    print(f"cut chain {args.chain} at register {args.position} ({victim})")


if __name__ == "__main__":
    main()
