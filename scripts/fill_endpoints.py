#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_routed_timing import read_report  # noqa: E402


def table(title, rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    failures = []
    reports = {name: read_report(args.reports, args.stage + suffix, failures)
               for name, suffix in (("none", "_nofill"), ("grounded", ""), ("floating", "_floating"))}
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    for check, corner in (("setup", "slow"), ("hold", "fast")):
        slacks = {name: report[check] for name, report in reports.items()}
        common = [end for end in slacks["grounded"] if end in slacks["floating"] and end in slacks["none"]]
        if len(common) < args.count:
            print(f"FAIL {args.stage} {check}: {len(common)} endpoints in all three reports", file=sys.stderr)
            sys.exit(1)
        worst = sorted(common, key=lambda end: (min(slacks["grounded"][end], slacks["floating"][end]), end))
        rows = [["Endpoint", "No fill (ns)", "Grounded (ns)", "Floating (ns)", "Worse"]]
        for end in worst[:args.count]:
            grounded, floating = slacks["grounded"][end], slacks["floating"][end]
            clock, pin = end
            rows.append([f"``{pin}`` ({clock})", f"{slacks['none'][end]:+.3f}", f"{grounded:+.3f}", f"{floating:+.3f}",
                         "floating" if floating < grounded else "grounded"])
        lower = sum(1 for end in common if slacks["floating"][end] < slacks["grounded"][end])
        print(table(f"{args.stage}, {check} at the {corner} corner ({lower} of {len(common)} endpoints "
                    f"have less slack with the fill floating)", rows))


if __name__ == "__main__":
    main()
