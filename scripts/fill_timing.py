#!/usr/bin/env python3
"""Compare a level's endpoint slacks and net capacitance with and without its metal fill."""
import argparse
import re
import sys
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
HEADER = re.compile(r"^(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
WORST = re.compile(r"^worst slack (max|min) (-?\d+\.\d+)$")
INDEX = re.compile(r"^\*\d+$")
UNITS = {"PF": 1000.0, "FF": 1.0}
MODES = ("func", "shift")
SIDES = {"setup": "max", "hold": "min"}


class ReportError(Exception):
    pass


# timing reports

def read_endpoints(path):
    """{group: {endpoint: slack}} of a report_checks -format end file"""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    groups = {}
    group = None
    in_table = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        match = GROUP.match(line)
        if match:
            group = match.group(2)
            if group in groups:
                raise ReportError(f"{path}:{number}: group {group} twice")
            groups[group] = {}
            in_table = False
        elif not line:
            in_table = False
        elif HEADER.match(line):
            in_table = line.startswith("-")
        elif in_table and group is not None:
            match = ENDPOINT.match(line)
            if not match:
                raise ReportError(f"{path}:{number}: cannot read '{line}'")
            name, slack = match.group(1), float(match.group(5))
            groups[group][name] = min(slack, groups[group].get(name, slack))
        else:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
    if not groups or not any(groups.values()):
        raise ReportError(f"{path}: no endpoint lines")
    for group, endpoints in groups.items():
        if not endpoints:
            raise ReportError(f"{path}: group {group} has no endpoint lines")
    return groups


def read_worst(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    worst = {}
    for line in path.read_text().splitlines():
        match = WORST.match(line.strip())
        if match:
            if match.group(1) in worst:
                raise ReportError(f"{path}: two 'worst slack {match.group(1)}' lines")
            worst[match.group(1)] = float(match.group(2))
    for delay in SIDES.values():
        if delay not in worst:
            raise ReportError(f"{path}: no 'worst slack {delay}' line")
    return worst


def read_run(prefix):
    """endpoint slacks by mode and side, with the worst slacks they must agree with"""
    run = {}
    for mode in MODES:
        worst = read_worst(Path(f"{prefix}_{mode}.txt"))
        for side, delay in SIDES.items():
            path = Path(f"{prefix}_{mode}_{side}.end")
            groups = read_endpoints(path)
            slacks = {}
            for endpoints in groups.values():
                for name, slack in endpoints.items():
                    slacks[name] = min(slack, slacks.get(name, slack))
            lowest = min(slacks.values())
            if abs(lowest - worst[delay]) > 1.5e-4:
                raise ReportError(f"{path}: lowest endpoint slack {lowest:.4f} is not the worst slack "
                                  f"{worst[delay]:.4f}, so the report is incomplete")
            run[mode, side] = {"groups": {group: len(endpoints) for group, endpoints in groups.items()},
                               "slacks": slacks, "worst": worst[delay]}
    return run


def read_path_nets(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    nets = {"setup": [], "hold": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in nets:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        nets[words[0]].append(words[1].replace("\\", ""))
    for side, names in nets.items():
        if not names:
            raise ReportError(f"{path}: no nets of the worst {side} path")
    return nets


# parasitics

def number_of(path, number, word):
    try:
        return float(word)
    except ValueError:
        raise ReportError(f"{path}:{number}: cannot read the number '{word}'") from None


def read_spef(path, split=False):
    """{net: total fF}, or {net: (total, ground, coupling)} in fF with split"""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    scale = None
    names = {}
    nets = {}
    ends = 0
    net = None
    section = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
                if scale is None:
                    raise ReportError(f"{path}:{number}: no *C_UNIT line before the first *D_NET")
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [number_of(path, number, words[2]) * scale, 0.0, 0.0]
                section = None
            elif line.startswith("*END"):
                ends += 1
                net = None
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
                section = line.split()[0]
            elif line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
                scale = number_of(path, number, words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "*NAME_MAP"
            elif section == "*NAME_MAP" and line.startswith("*"):
                words = line.split()
                if INDEX.match(words[0]) and len(words) == 2:
                    names[words[0]] = words[1]
                else:
                    section = words[0]
            elif split and section == "*CAP" and net is not None and line.strip():
                words = line.split()
                if len(words) == 3:
                    nets[net][1] += number_of(path, number, words[2]) * scale
                elif len(words) == 4:
                    nets[net][2] += number_of(path, number, words[3]) * scale
                else:
                    raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not nets:
        raise ReportError(f"{path}: no *D_NET lines")
    if ends != len(nets):
        raise ReportError(f"{path}: {len(nets)} *D_NET lines but {ends} *END lines, so the file is cut short")
    if split:
        return {name: tuple(values) for name, values in nets.items()}
    return {name: values[0] for name, values in nets.items()}


# tables

def endpoint_table(without, with_fill, count):
    """rows of the worst endpoints with fill, and the change over every endpoint in both runs"""
    missing = sorted(set(without) ^ set(with_fill))
    worst = sorted(with_fill.items(), key=lambda item: item[1])[:count]
    rows = []
    for name, slack in worst:
        if name not in without:
            raise ReportError(f"{name}: among the worst with fill but not reported without it")
        rows.append((name, without[name], slack, slack - without[name]))
    changes = {name: with_fill[name] - without[name] for name in with_fill if name in without}
    return rows, changes, missing


def print_endpoints(title, rows):
    print(title)
    print(f"{'endpoint':72} {'without':>9} {'with':>9} {'change':>9}")
    for name, before, after, change in rows:
        print(f"{name:72} {before:9.4f} {after:9.4f} {change:+9.4f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--without", required=True, help="report prefix of the session without fill")
    parser.add_argument("--with", dest="with_fill", required=True, help="report prefix of the session with fill")
    parser.add_argument("--spef-without", type=Path, required=True, help="nominal SPEF without fill")
    parser.add_argument("--spef-with", type=Path, required=True, help="nominal SPEF with every layer's fill")
    parser.add_argument("--spef-layer", nargs=2, action="append", default=[], metavar=("LAYER", "SPEF"),
                        help="nominal SPEF with one layer's fill")
    parser.add_argument("--setup-margin", type=float, required=True, help="ns")
    parser.add_argument("--hold-margin", type=float, required=True, help="ns")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    try:
        without = read_run(args.without)
        with_fill = read_run(args.with_fill)
        path_nets = read_path_nets(Path(f"{args.with_fill}_path_nets.txt"))
        path_nets_before = read_path_nets(Path(f"{args.without}_path_nets.txt"))
        before = read_spef(args.spef_without, split=True)
        after = read_spef(args.spef_with, split=True)
        layers = {layer: read_spef(Path(path)) for layer, path in args.spef_layer}
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    failed = False
    print(f"Metal fill against timing, {args.level} level")
    print()

    # same endpoints in both runs
    for key in without:
        if without[key]["groups"] != with_fill[key]["groups"]:
            print(f"FAIL {key[0]} {key[1]}: path groups or endpoint counts differ between the runs "
                  f"({without[key]['groups']} against {with_fill[key]['groups']})")
            failed = True

    # capacitance over all nets
    if set(before) != set(after) or any(set(before) != set(spef) for spef in layers.values()):
        print("FAIL the SPEFs do not hold the same nets")
        return 1
    total_before = sum(values[0] for values in before.values())
    total_after = sum(values[0] for values in after.values())
    ground_before = sum(values[1] for values in before.values())
    ground_after = sum(values[1] for values in after.values())
    risen = sum(1 for name in before if after[name][0] > before[name][0] + 1e-6)
    fallen = sum(1 for name in before if after[name][0] < before[name][0] - 1e-6)
    print("capacitance over all nets, nominal")
    print(f"{'':24} {'without fF':>12} {'with fF':>12} {'change':>9}")
    print(f"{'total':24} {total_before:12.1f} {total_after:12.1f} {100 * (total_after / total_before - 1):+8.2f}%")
    print(f"{'to ground':24} {ground_before:12.1f} {ground_after:12.1f} {100 * (ground_after / ground_before - 1):+8.2f}%")
    print(f"{'coupling':24} {total_before - ground_before:12.1f} {total_after - ground_after:12.1f} "
          f"{100 * ((total_after - ground_after) / (total_before - ground_before) - 1):+8.2f}%")
    print(f"{len(before)} nets, {risen} rose, {fallen} fell")
    if total_after <= total_before:
        print("FAIL the fill raised no capacitance, so the extractor did not count it")
        failed = True
    for layer, spef in layers.items():
        total = sum(spef.values())
        print(f"{layer + ' fill alone':24} {total_before:12.1f} {total:12.1f} {100 * (total / total_before - 1):+8.2f}%")
        if total <= total_before:
            print(f"FAIL the fill on {layer} raised no capacitance, so the extractor did not count it")
            failed = True
    print()

    # nets of the worst paths and those that gained most
    largest = sorted(before, key=lambda name: after[name][0] - before[name][0], reverse=True)[:args.count]
    listed = []
    for title, names in (("worst setup path with fill", path_nets["setup"]),
                         ("worst setup path without fill", path_nets_before["setup"]),
                         ("worst hold path with fill", path_nets["hold"]),
                         ("worst hold path without fill", path_nets_before["hold"]),
                         (f"{args.count} largest rises", largest)):
        print(f"nets of the {title}, fF, with the change to ground, in coupling and from each layer's fill alone")
        print(f"{'net':40} {'without':>8} {'with':>8} {'change':>8} {'ground':>8} {'coupling':>8}"
              + "".join(f" {layer:>9}" for layer in layers))
        for name in names:
            if name not in before:
                print(f"{name:40} not in the SPEF (no routed wire)")
                continue
            total, ground, coupling = before[name]
            filled, filled_ground, filled_coupling = after[name]
            print(f"{name:40} {total:8.2f} {filled:8.2f} {filled - total:+8.2f} {filled_ground - ground:+8.2f} "
                  f"{filled_coupling - coupling:+8.2f}" + "".join(f" {spef[name] - total:+9.2f}" for spef in layers.values()))
            if names is not largest:
                listed.append(name)
        print()
    if not listed:
        print("FAIL no net of the worst paths is in the SPEF")
        failed = True

    # endpoints
    verdicts = []
    for mode in MODES:
        for side in SIDES:
            try:
                rows, changes, missing = endpoint_table(without[mode, side]["slacks"], with_fill[mode, side]["slacks"],
                                                        args.count)
            except ReportError as error:
                print(f"FAIL {mode} {side}: {error}")
                failed = True
                continue
            corner = "slow" if side == "setup" else "fast"
            print_endpoints(f"{side}, {mode} mode, {corner} corner: the {len(rows)} worst endpoints with fill, ns", rows)
            worst_change = min(changes.items(), key=lambda item: item[1])
            largest_change = max(changes.items(), key=lambda item: abs(item[1]))
            table_change = min(row[3] for row in rows)
            print(f"worst slack {without[mode, side]['worst']:.4f} without fill, {with_fill[mode, side]['worst']:.4f} with, "
                  f"{with_fill[mode, side]['worst'] - without[mode, side]['worst']:+.4f}")
            name = worst_change[0]
            print(f"over {len(changes)} endpoints: largest loss {worst_change[1]:+.4f} at {name} "
                  f"({without[mode, side]['slacks'][name]:.4f} to {with_fill[mode, side]['slacks'][name]:.4f}), "
                  f"largest change {largest_change[1]:+.4f}, largest loss among the {len(rows)} worst {table_change:+.4f}")
            if missing:
                print(f"{len(missing)} endpoints reported in one run only")
            margin = args.setup_margin if side == "setup" else args.hold_margin
            loss = max(0.0, -worst_change[1])
            verdicts.append((mode, side, loss, margin, with_fill[mode, side]["worst"]))
            print()

    for mode, side, loss, margin, worst in verdicts:
        verdict = "PASS" if loss <= margin and worst >= 0 else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {side} in {mode} mode: largest loss {loss:.4f} ns against a margin of {margin:.2f} ns, "
              f"worst slack with fill {worst:+.4f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
