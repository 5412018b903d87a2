#!/usr/bin/env python3

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_update

SCALE = Decimal("1.1")


class Findings:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")


def number(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        return None


def lef_targets(lines):
    """{line index: field index} of the capacitance values of Metal1 to Metal5, with the layer."""
    targets, layer = {}, None
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "LAYER":
            layer = fields[1]
        elif len(fields) == 2 and fields[0] == "END" and fields[1] == layer:
            layer = None
        elif layer in kit_update.METALS and fields[:2] == ["CAPACITANCE", "CPERSQDIST"]:
            targets[index] = (2, layer)
        elif layer in kit_update.METALS and fields[:1] == ["EDGECAPACITANCE"]:
            targets[index] = (1, layer)
    return targets


def setrc_targets(lines):
    targets = {}
    for index, line in enumerate(lines):
        fields = line.split()
        if "-capacitance" not in fields:
            continue
        at = fields.index("-capacitance") + 1
        if fields[0] == "set_layer_rc" and "-layer" in fields and fields[fields.index("-layer") + 1] in kit_update.METALS:
            targets[index] = (at, fields[fields.index("-layer") + 1])
        elif fields[0] == "set_wire_rc":
            targets[index] = (at, f"wire {fields[1]}")
    return targets


def rules_targets(lines):
    targets = {}
    for index, layer, kind in kit_update.rule_rows("\n".join(lines)):
        if layer in kit_update.RULE_LAYERS and kind != "RESOVER":
            targets[index] = ((1, 2), kit_update.RULE_LAYERS[layer])
    return targets


def compare(label, kit_text, copy_text, targets, expected, findings):
    """Every field equal, except the targeted ones, which must be exactly 1.1 times the kit's."""
    kit_lines, copy_lines = kit_text.split("\n"), copy_text.split("\n")
    if len(kit_lines) != len(copy_lines):
        findings.fail(f"{label}: {len(copy_lines)} lines, the kit has {len(kit_lines)}")
        return
    scaled, unchanged = {}, {}
    for index, (old, new) in enumerate(zip(kit_lines, copy_lines)):
        old_fields, new_fields = re.split(r"(\s+)", old), re.split(r"(\s+)", new)
        fields, owner = targets.get(index, ((), None))
        fields = {2 * field + (old_fields[0] == "") * 2 for field in ((fields,) if isinstance(fields, int) else fields)}
        if len(old_fields) != len(new_fields):
            findings.fail(f"{label} line {index + 1}: '{new.strip()}' where the kit has '{old.strip()}'")
            continue
        for position, (a, b) in enumerate(zip(old_fields, new_fields)):
            if position not in fields:
                if a != b:
                    findings.fail(f"{label} line {index + 1}: '{b}' where the kit has '{a}', which must not change")
                continue
            before, after = number(a), number(b)
            if before is None or after is None:
                findings.fail(f"{label} line {index + 1}: '{a}' or '{b}' is not a number")
            elif after != before * SCALE:
                findings.fail(f"{label} line {index + 1}: {owner} {b} is not 1.1 times {a}")
            elif before != 0:
                scaled[owner] = scaled.get(owner, 0) + 1
            else:
                unchanged[owner] = unchanged.get(owner, 0) + 1
    missing = [owner for owner in expected if not scaled.get(owner)]
    if missing:
        findings.fail(f"{label}: no capacitance scaled for {' '.join(missing)}")
    summary = ", ".join(f"{owner} {count}" for owner, count in scaled.items())
    print(f"{label}: values times 1.1: {summary}; all other fields as in the kit")


def check_liberty(label, kit_text, copy_text, names, findings):
    """The copy is the kit's file with one 'dont_use : true;' line as the first line of each banned cell."""
    kit_lines, copy_lines = kit_text.split("\n"), copy_text.split("\n")
    marked, position = [], 0
    for index, line in enumerate(copy_lines):
        if position < len(kit_lines) and line == kit_lines[position]:
            position += 1
            continue
        header = re.match(r"^\s*cell\s*\(\s*\"?([^\"\s)]+)", kit_lines[position - 1]) if position else None
        if line.strip() == "dont_use : true;" and header and header.group(1) in names:
            marked.append(header.group(1))
            continue
        findings.fail(f"{label} line {index + 1}: '{line.strip()}' is not in the kit's file")
        return
    if position != len(kit_lines):
        findings.fail(f"{label}: the copy ends at the kit's line {position + 1} of {len(kit_lines)}")
    unmarked = sorted(set(names) - set(marked))
    if unmarked:
        findings.fail(f"{label}: banned cells not marked dont_use: {' '.join(unmarked)}")
    if len(marked) != len(set(marked)):
        findings.fail(f"{label}: a cell is marked twice")
    print(f"{label}: dont_use on {' '.join(sorted(set(marked)))}; no other line differs")


def main():
    parser = argparse.ArgumentParser(description="compare the updated kit with the installed one")
    parser.add_argument("--out", required=True, type=Path, help="folder that kit_update.py wrote")
    parser.add_argument("--liberty", type=Path)
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--setrc", type=Path)
    parser.add_argument("--rules", type=Path)
    args = parser.parse_args()
    sources = kit_update.defaults() | {key: value for key, value in vars(args).items() if key != "out" and value}
    findings = Findings()

    # the banned list against the rules, at each corner
    listed = re.search(r"^set banned_cells \{([^}]*)\}", (args.out / "banned_cells.tcl").read_text(), flags=re.M)
    if not listed:
        raise kit_update.KitError(f"{args.out / 'banned_cells.tcl'} has no 'set banned_cells {{...}}' line")
    names = listed.group(1).split()
    for corner in kit_update.CORNERS:
        name = kit_update.liberty_name(corner)
        kit_text = (sources["liberty"] / name).read_text()
        derived = sorted(kit_update.banned(kit_update.cells(kit_text)))
        if derived != sorted(names):
            findings.fail(f"banned list {' '.join(names)} is not what the rules find at {corner}: {' '.join(derived)}")
        check_liberty(f"Liberty {corner}", kit_text, (args.out / "lib" / name).read_text(), names, findings)

    # layer data
    metals = list(kit_update.METALS)
    for label, source, copy, targets, expected in (
            ("technology LEF", sources["lef"], args.out / "lef" / sources["lef"].name, lef_targets, metals),
            ("layer RC", sources["setrc"], args.out / sources["setrc"].name, setrc_targets,
             metals + ["wire -signal", "wire -clock"]),
            ("extraction rules", sources["rules"], args.out / sources["rules"].name, rules_targets, metals)):
        kit_text = source.read_text()
        compare(label, kit_text, copy.read_text(), targets(kit_text.split("\n")), expected, findings)

    if findings.failures:
        print(f"kit update: FAIL ({len(findings.failures)} findings)")
        sys.exit(1)
    print("kit update: PASS")


if __name__ == "__main__":
    # a check that cannot run exits with 2, apart from the 1 of a failed check
    try:
        main()
    except Exception as error:
        print(f"kit update: cannot check: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
