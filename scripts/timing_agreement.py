#!/usr/bin/env python3
"""Compare the flow's endpoint slacks of a routed stage with those of a sign-off timing run."""
import argparse
import re
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SIDES = {"setup": ("max", "slow"), "hold": ("min", "fast")}


def flow_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        match = ENDPOINT.match(line.strip())
        if match:
            name, slack = match.group(1), float(match.group(2))
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise SystemExit(f"FAIL {path}: no endpoint lines")
    return slacks


def signoff_slacks(path, delay):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != delay or fields[2] not in ("setup", "hold"):
            continue
        if len(fields) < 6:
            raise SystemExit(f"FAIL {path}: short slack line: {line}")
        name, slack = fields[5], float(fields[4])
        slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise SystemExit(f"FAIL {path}: no {delay} slack lines")
    return slacks


def corner_folder(timing, mode, role):
    found = sorted(path for path in (timing / mode).glob(f"{role}_*") if path.is_dir())
    if len(found) != 1:
        raise SystemExit(f"FAIL {timing / mode}: expected one {role} corner folder, found {len(found)}")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True, help="flow reports folder")
    parser.add_argument("--stage", required=True, help="stage name, such as 6_final")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder of a slack run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, default=0.05, help="largest difference allowed, ns")
    args = parser.parse_args()

    failed = False
    for side, (delay, role) in SIDES.items():
        suffix = "setup_slow" if side == "setup" else "hold_fast"
        flow = flow_slacks(args.reports / f"{args.stage}_{suffix}.end")
        signoff = signoff_slacks(corner_folder(args.signoff / "timing", args.mode, role) / "sta.tsv", delay)
        worst = sorted(signoff.items(), key=lambda item: item[1])[:args.count]
        print(f"{side} at the {role} corner, the {len(worst)} worst endpoints of sign-off")
        print(f"{'endpoint':64} {'sign-off':>9} {'flow':>9} {'flow - sign-off':>16}")
        differences = []
        for name, slack in worst:
            if name not in flow:
                print(f"FAIL {name}: not among the flow's reported endpoints")
                failed = True
                continue
            difference = flow[name] - slack
            differences.append(difference)
            print(f"{name:64} {slack:9.4f} {flow[name]:9.4f} {difference:16.4f}")
        if differences:
            largest = max(differences, key=abs)
            mean = sum(differences) / len(differences)
            verdict = "PASS" if abs(largest) <= args.tolerance else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {side}: mean difference {mean:+.4f} ns, largest {largest:+.4f} ns, tolerance {args.tolerance} ns")
        print()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
