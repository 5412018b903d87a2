#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def masters(paths):
    """{master: "block" | "cell" | "physical"} from LEF files. A core cell without a signal pin is physical (fill, decap)."""
    found = {}
    for path in paths:
        text = re.sub(r"#.*", "", Path(path).read_text())
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, flags=re.M)
            if not kind:
                raise CannotRun(f"{path}: macro {name} has no CLASS")
            pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.M | re.S)
            signals = [pin for pin, pin_body in pins if not re.search(r"^\s*USE\s+(POWER|GROUND)\b", pin_body, flags=re.M)]
            if kind.group(1) == "BLOCK":
                found[name] = "block"
            elif kind.group(1) == "CORE" and signals:
                found[name] = "cell"
            else:
                found[name] = "physical"
    if not found:
        raise CannotRun("the LEF files hold no macro")
    return found


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, flags=re.M | re.S)
    if not match:
        raise CannotRun(f"{path}: no {name} section")
    return [" ".join(statement.split()) for statement in match.group(1).split(";") if statement.strip()]


def design(path):
    text = Path(path).read_text()
    components = {}
    for statement in section(text, "COMPONENTS", path):
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 3:
            raise CannotRun(f"{path}: cannot read component '{statement[:80]}'")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        components[fields[1]] = (fields[2], place.group(2, 3, 4) if place else None)
    pins = {}
    for statement in section(text, "PINS", path):
        fields = statement.split()
        if fields[0] != "-" or len(fields) < 2:
            raise CannotRun(f"{path}: cannot read pin '{statement[:80]}'")
        pins[fields[1]] = " ".join(fields[2:])
    die = re.search(r"^DIEAREA (.*?) ;$", text, flags=re.M)
    if not die:
        raise CannotRun(f"{path}: no DIEAREA")
    rows = sorted(" ".join(row.split()[2:]) for row in re.findall(r"^ROW .*? ;$", text, flags=re.M))
    if not components or not rows:
        raise CannotRun(f"{path}: no components or no rows")
    return {"components": components, "pins": pins, "die": die.group(1), "rows": rows}


def banned_list(path):
    match = re.search(r"^\s*set\s+banned_cells\s+\{([^}]*)\}", Path(path).read_text(), flags=re.M)
    if not match or not match.group(1).split():
        raise CannotRun(f"{path}: no 'set banned_cells {{...}}' line")
    return set(match.group(1).split())


def where(components, name):
    if name not in components:
        return "none"
    master, place = components[name]
    return f"{master} at {' '.join(place) if place else 'no place'}"


def some(names, count=5):
    names = sorted(names)
    return " ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description="instance changes between the signed-off and the ECO layout")
    parser.add_argument("--start", required=True, help="DEF of the signed-off layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--banned", required=True, help="Tcl file that sets banned_cells")
    parser.add_argument("--limit-pct", type=float, default=10.0)
    args = parser.parse_args()

    kinds = masters(args.lef)
    banned = banned_list(args.banned)
    start, eco = design(args.start), design(args.eco)
    unknown = {master for side in (start, eco) for master, _ in side["components"].values()} - kinds.keys()
    if unknown:
        raise CannotRun(f"masters in no LEF: {some(unknown)}")

    def of_kind(side, kind):
        return {name: entry for name, entry in side["components"].items() if kinds[entry[0]] == kind}

    before, after = of_kind(start, "cell"), of_kind(eco, "cell")
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    kept = before.keys() & after.keys()
    resized = {name for name in kept if before[name][0] != after[name][0]}
    moved = {name for name in kept if before[name][1] != after[name][1]}
    changed = len(added) + len(removed) + len(resized)
    share = 100.0 * changed / len(before) if before else 100.0
    failures = []

    print(f"{'':28}{'signed off':>12}{'ECO':>12}")
    print(f"{'standard-cell instances':28}{len(before):12}{len(after):12}")
    print(f"{'physical-only instances':28}{len(of_kind(start, 'physical')):12}{len(of_kind(eco, 'physical')):12}")
    print(f"{'macros':28}{len(of_kind(start, 'block')):12}{len(of_kind(eco, 'block')):12}")
    print()
    print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}: {changed} of {len(before)} "
          f"standard-cell instances ({share:.2f}%, limit under {args.limit_pct:g}%)")
    print(f"moved, not counted as changes: {len(moved - resized)} kept cells, {len(moved & resized)} of them resized")
    for label, names in (("added", added), ("removed", removed),
                         ("resized", [f"{name}({before[name][0]}->{after[name][0]})" for name in resized])):
        if names:
            print(f"  {label}: {some(names)}")
    if share >= args.limit_pct:
        failures.append(f"{share:.2f}% of standard-cell instances changed, not under {args.limit_pct:g}%")

    # banned cells
    for label, side in (("signed off", start), ("ECO", eco)):
        found = {name for name, (master, _) in side["components"].items() if master in banned}
        print(f"banned-cell instances, {label}: {len(found)}" + (f" ({some(found)})" if found else ""))
        if label == "ECO" and found:
            failures.append(f"{len(found)} instances of banned cells remain: {some(found)}")

    # macros, pins and outline
    macros_before, macros_after = of_kind(start, "block"), of_kind(eco, "block")
    shifted = {name for name in macros_before.keys() | macros_after.keys() if macros_before.get(name) != macros_after.get(name)}
    print(f"macros moved, changed, added or removed: {len(shifted)}")
    if shifted:
        failures.append(f"macros moved or changed: {some(f'{name} {where(macros_before, name)} -> {where(macros_after, name)}' for name in shifted)}")
    pins = {name for name in start["pins"].keys() | eco["pins"].keys() if start["pins"].get(name) != eco["pins"].get(name)}
    print(f"pins changed, added or removed: {len(pins)}")
    if pins:
        failures.append(f"pins changed: {some(pins)}")
    outline = [what for what in ("die", "rows") if start[what] != eco[what]]
    print(f"outline: die area {'differs' if 'die' in outline else 'same'}, rows {'differ' if 'rows' in outline else 'same'}")
    if outline:
        failures.append(f"outline changed: {' and '.join(outline)}")
    print("metal and active fill: not counted, since the ECO level's database and GDS are filled again after the ECO")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("change report: FAIL")
        sys.exit(1)
    print("change report: PASS")


if __name__ == "__main__":
    # a report that cannot be made exits with 2, apart from the 1 of a failed check
    try:
        main()
    except Exception as error:
        print(f"change report: cannot run: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
