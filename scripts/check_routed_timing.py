#!/usr/bin/env python3
"""Timing of a routed stage whose extraction counted the metal fill.

Sign-off's extraction reads no fill shapes from the database, so its slack leaves the fill out. The
flow's report of the final stage of each level counts the same fill as grounded wiring (a bound on
floating fill), and this check holds that report to the targets: worst setup and hold slack of at
least zero in functional and shift mode, and no slew, capacitance or fanout violator.

It reads STAGE_timing.txt (functional mode) and STAGE_shift.txt (shift mode) from the reports
folder, as flow/report_routed.tcl and eco/report.tcl write them. A missing file or figure fails.
"""
import argparse
import re
import sys

SLACK = re.compile(r"^worst slack (max|min) (-?\d+(?:\.\d+)?)\s*$")
VIOLATOR = re.compile(r"\(VIOLATED\)|^\s*(max slew|max capacitance|max fanout)\b", re.IGNORECASE)


def slacks(path, failures):
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f"cannot read {path}: {error}")
        return {}
    found = {}
    for line in text.splitlines():
        match = SLACK.match(line)
        if match:
            if match.group(1) in found:
                failures.append(f"{path}: two lines give the worst {match.group(1)} slack")
            found[match.group(1)] = float(match.group(2))
        elif VIOLATOR.search(line):
            failures.append(f"{path}: violator: {line.strip()}")
    for kind in ("max", "min"):
        if kind not in found:
            failures.append(f"{path}: no 'worst slack {kind}' line")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reports", required=True, help="folder of the stage's reports")
    parser.add_argument("--stage", required=True, help="name of the stage's report, such as 6_final")
    args = parser.parse_args()

    failures = []
    for mode, suffix in (("functional", "timing"), ("shift", "shift")):
        path = f"{args.reports}/{args.stage}_{suffix}.txt"
        found = slacks(path, failures)
        for kind, check in (("max", "setup"), ("min", "hold")):
            if kind in found:
                verdict = "ok" if found[kind] >= 0 else "FAIL"
                print(f"{args.stage} {mode} {check}: worst slack {found[kind]:.3f} ns {verdict}")
                if found[kind] < 0:
                    failures.append(f"{args.stage}: {mode} {check} slack {found[kind]:.3f} ns is below zero")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"{args.stage}: timing with metal fill meets setup and hold in both modes, with no violator")


if __name__ == "__main__":
    main()
