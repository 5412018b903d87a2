#!/usr/bin/env python3
"""Timing of a level's final stage with its metal fill, counted as grounded and as floating.

Sign-off's extraction reads no fill shapes from the database. The flow's final report counts the
fill as grounded wiring, and a second report counts it as floating metal in the router's
extraction. The two extractions differ beyond the fill, so neither report bounds the other at every
endpoint, and this check holds the worse of the two to the targets: setup and hold slack of at
least zero at every endpoint and in both modes, and no slew, capacitance or fanout violator.

Each report is read from the reports folder as flow/report_routed.tcl and eco/report.tcl write it:
STAGE_timing.txt and STAGE_shift.txt, and the endpoints of functional mode in
STAGE_setup_slow.end and STAGE_hold_fast.end. A missing file, figure or unreadable line fails.
"""
import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^worst slack (max|min) (-?\d+(?:\.\d+)?)\s*$")
VIOLATOR = re.compile(r"\(VIOLATED\)|^\s*(max slew|max capacitance|max fanout)\b", re.IGNORECASE)
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
HEADER = re.compile(r"^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
CHECKS = (("setup", "max", "setup_slow"), ("hold", "min", "hold_fast"))

# The worst slack is printed to 3 digits and the endpoints to 4.
ROUNDING = 6e-4


class ReportError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from None


def read_summary(path, failures):
    """worst slacks and violator lines of a _timing.txt or _shift.txt report"""
    worst = {}
    violators = []
    for line in read_text(path).splitlines():
        match = SLACK.match(line)
        if match:
            if match.group(1) in worst:
                raise ReportError(f"{path}: two lines give the worst {match.group(1)} slack")
            worst[match.group(1)] = float(match.group(2))
        elif VIOLATOR.search(line):
            violators.append(line.strip())
    for delay in ("max", "min"):
        if delay not in worst:
            failures.append(f"{path}: no 'worst slack {delay}' line")
    return worst, violators


def read_endpoints(path, worst):
    """{(group, endpoint): slack} of a report_checks -format end file"""
    slacks = {}
    group = None
    in_table = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.strip()
        match = GROUP.match(line)
        if match:
            group = match.group(2)
            in_table = False
        elif not line:
            in_table = False
        elif HEADER.match(line):
            in_table = line.startswith("-")
        elif in_table and group is not None:
            match = ENDPOINT.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: cannot read '{line}'")
            key = (group, match.group(1))
            if key in slacks:
                raise ReportError(f"{path}:{number}: {match.group(1)} twice in group {group}")
            slacks[key] = float(match.group(5))
        else:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
    if not slacks:
        raise ReportError(f"{path}: no endpoint lines")
    lowest = min(slacks.values())
    if worst is not None and abs(lowest - worst) > ROUNDING:
        raise ReportError(f"{path}: lowest endpoint slack {lowest:.4f} is not the worst slack {worst:.3f}, "
                          "so the report is incomplete")
    return slacks


def read_report(folder, stage, failures):
    """the figures of one report, each None where its file cannot be read"""
    report = {"stage": stage, "func": None, "shift": None, "violators": []}
    for mode, suffix in (("func", "timing"), ("shift", "shift")):
        try:
            report[mode], violators = read_summary(folder / f"{stage}_{suffix}.txt", failures)
            report["violators"] += violators
        except ReportError as error:
            failures.append(str(error))
    for check, delay, suffix in CHECKS:
        report[check] = None
        try:
            worst = report["func"].get(delay) if report["func"] else None
            report[check] = read_endpoints(folder / f"{stage}_{suffix}.end", worst)
        except ReportError as error:
            failures.append(str(error))
    return report


def judge(reports, show):
    failures = []
    names = [report["stage"] for report in reports]

    # worst slack by mode
    for mode, label in (("func", "functional"), ("shift", "shift")):
        for check, delay, _ in CHECKS:
            values = [report[mode].get(delay) if report[mode] else None for report in reports]
            if None in values:
                continue
            worse = min(values)
            figures = ", ".join(f"{name} {value:.3f}" for name, value in zip(names, values))
            print(f"{label} {check}: worst slack {worse:.3f} ns ({figures}) {'ok' if worse >= 0 else 'FAIL'}")
            if worse < 0:
                failures.append(f"{label} {check} slack {worse:.3f} ns is below zero ({figures})")

    # the worse of the reports at each endpoint
    # A group lists at most 2000 endpoints, so the last ones of a large group can differ between the
    # reports. Those are counted, and the worst slack by mode above covers them.
    for check, _, _ in CHECKS:
        if any(report[check] is None for report in reports):
            continue
        endpoints = set().union(*(report[check] for report in reports))
        rows = []
        for endpoint in endpoints:
            values = [report[check].get(endpoint) for report in reports]
            rows.append((min(value for value in values if value is not None), endpoint, values))
        rows.sort()
        both = [values for _, _, values in rows if None not in values]
        lower = [values[1] - values[0] for values in both if values[1] < values[0]]
        deepest = f", by up to {-min(lower):.4f} ns" if lower else ""
        print(f"{check} endpoints: {len(both)} in both reports, {names[1]} lower at {len(lower)}{deepest}, "
              f"{len(rows) - len(both)} listed in one report only")
        print(f"{check} endpoints, worst {show} by the worse report (ns): {'  '.join(names)}")
        for worse, (group, endpoint), values in rows[:show]:
            figures = "  ".join("-" if value is None else f"{value:.4f}" for value in values)
            print(f"  {endpoint} ({group})  {figures}")
        for worse, (group, endpoint), values in rows:
            if worse >= 0:
                break
            which = ", ".join(name for name, value in zip(names, values) if value is not None and value < 0)
            failures.append(f"{endpoint} ({group}): {check} slack {worse:.4f} ns is below zero ({which})")

    # slew, capacitance and fanout
    for report in reports:
        for line in report["violators"]:
            failures.append(f"{report['stage']}: violator: {line}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reports", required=True, type=Path, help="folder of the level's reports")
    parser.add_argument("--stage", required=True, help="report with the fill grounded, such as 6_final")
    parser.add_argument("--floating", required=True, help="report with the fill floating, such as 6_final_floating")
    parser.add_argument("--show", type=int, default=5, help="endpoints listed for each check")
    args = parser.parse_args()

    failures = []
    reports = [read_report(args.reports, stage, failures) for stage in (args.stage, args.floating)]
    failures += judge(reports, args.show)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"{args.stage}, {args.floating}: the worse of the grounded and floating fill meets setup and hold "
          "in both modes, with no violator")


if __name__ == "__main__":
    main()
