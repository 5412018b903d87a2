#!/usr/bin/env python3
"""Nets whose wiring or connections differ between two DEFs of one layout.

Compares the NETS and SPECIALNETS sections entry by entry (connections and routing, with
whitespace evened out) and lists each net that is new, removed or changed.

usage: def_net_diff.py START.def FINAL.def
"""
import re
import sys


def section(text, name, path):
    match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (name, name), text, re.S)
    if not match:
        raise SystemExit(f"def_net_diff: no {name} section in {path}")
    entries = {}
    for block in match.group(1).split(";"):
        block = block.strip()
        if block.startswith("-"):
            entries[block.split()[1]] = re.sub(r"\s+", " ", block)
    return entries


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__.strip().splitlines()[-1])
    texts = []
    for path in sys.argv[1:]:
        with open(path) as handle:
            texts.append(handle.read())
    total = 0
    for name in ("SPECIALNETS", "NETS"):
        start, final = (section(text, name, path) for text, path in zip(texts, sys.argv[1:]))
        changed = sorted(key for key in set(start) | set(final) if start.get(key) != final.get(key))
        print(f"{name}: {len(start)} in start, {len(final)} in final, {len(changed)} differ")
        for key in changed:
            state = "new" if key not in start else "removed" if key not in final else "changed"
            routed = "routed" if "ROUTED" in final.get(key, "") else "unrouted"
            print(f"  {state} {key} ({routed} in final)")
        total += len(changed)
    print(f"nets differing: {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
