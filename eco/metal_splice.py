#!/usr/bin/env python3
"""Splice the routed wiring of the changed nets into the patched DEF, whose other nets keep their
wires as they are."""
import argparse
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, flags=re.M | re.S)
    if not match:
        raise CannotRun(f"{path}: no {name} section")
    return match


def statements(body):
    found = {}
    for statement in re.findall(r"^ *- .*?;[ \t]*\n", body, flags=re.M | re.S):
        found[statement.split()[1].replace("\\", "")] = statement
    return found


def connections(statement):
    first = statement.partition("\n")[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", first))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF after the connection edits, changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = [line.split()[0].replace("\\", "") for line in Path(args.nets).read_text().splitlines() if line.strip()]
    if not nets:
        raise CannotRun(f"{args.nets}: no nets")
    patched = Path(args.patched).read_text()
    routed = Path(args.routed).read_text()

    # the route may not bring vias of its own
    patched_vias = statements(section(patched, "VIAS", args.patched).group(2))
    for name, statement in statements(section(routed, "VIAS", args.routed).group(2)).items():
        if " ".join(patched_vias.get(name, "").split()) != " ".join(statement.split()):
            raise CannotRun(f"{args.routed}: via {name} is not defined so in {args.patched}")

    nets_match = section(patched, "NETS", args.patched)
    patched_nets = statements(nets_match.group(2))
    routed_nets = statements(section(routed, "NETS", args.routed).group(2))
    body = nets_match.group(2)
    for name in nets:
        old, new = patched_nets.get(name), routed_nets.get(name)
        if old is None or new is None:
            raise CannotRun(f"net {name} is missing from {args.patched if old is None else args.routed}")
        if "+ ROUTED" in old:
            raise CannotRun(f"{args.patched}: changed net {name} still has wires")
        if connections(old) != connections(new):
            raise CannotRun(f"net {name} connects differently in {args.routed}")
        if len(connections(new)) > 1 and "+ ROUTED" not in new:
            raise CannotRun(f"{args.routed}: net {name} has no wires")
        body = body.replace(old, new, 1)
    spliced = patched[:nets_match.start(2)] + body + patched[nets_match.end(2):]
    Path(args.out).write_text(spliced)
    print(f"metal_splice: {len(nets)} nets spliced into {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (CannotRun, OSError) as error:
        print(f"metal_splice: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
