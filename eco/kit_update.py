#!/usr/bin/env python3

import argparse
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SCALE = Decimal("1.1")

# The extraction rules number the routing layers from 1, so Metal1 to Metal5 are 1 to 5.
RULE_LAYERS = {str(index + 1): name for index, name in enumerate(METALS)}


class KitError(Exception):
    pass


def defaults():
    flow = os.environ.get("FLOW_HOME")
    pdk = os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        raise KitError("FLOW_HOME and PDK_ROOT must be set")
    platform = Path(flow) / "platforms" / "ihp-sg13g2"
    return {
        "liberty": platform / "lib",
        "lef": platform / "lef" / "sg13g2_tech.lef",
        "setrc": platform / "setRC.tcl",
        "rules": Path(pdk) / "ihp-sg13g2" / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules",
    }


def liberty_name(corner):
    return f"sg13g2_stdcell_{corner}.lib"


def scaled(text):
    """The value times 1.1, written in the notation of the original."""
    value = Decimal(text) * SCALE
    if value == 0:
        return text
    if "e" not in text.lower():
        return format(value.normalize(), "f")
    sign, digits, exponent = value.normalize().as_tuple()
    digits = "".join(map(str, digits))
    power = exponent + len(digits) - 1
    mantissa = digits[0] + ("." + digits[1:] if len(digits) > 1 else "")
    letter = "E" if "E" in text else "e"
    return f"{'-' if sign else ''}{mantissa}{letter}{'-' if power < 0 else '+'}{abs(power):02d}"


# liberty

def groups(text, keyword):
    """(name, start, end) of every group 'keyword (name) { ... }' at any depth, end just past its closing brace."""
    found = []
    for match in re.finditer(rf"^[ \t]*{keyword}\s*\(\s*\"?([^\"\s)]+)\"?\s*\)\s*\{{", text, flags=re.M):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                raise KitError(f"unclosed {keyword} group {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        found.append((match.group(1), match.start(), position))
    return found


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text, flags=re.M)
    return match.group(1).strip() if match else None


def cells(text):
    """{cell: {"inputs": [...], "outputs": {pin: function}, "sequential": bool, "footprint": str}}"""
    found = {}
    for name, start, end in groups(text, "cell"):
        body = text[start:end]
        inputs, outputs = [], {}
        for pin, pin_start, pin_end in groups(body, "pin"):
            pin_body = body[pin_start:pin_end]
            direction = attribute(pin_body, "direction")
            if direction == "input":
                inputs.append(pin)
            elif direction == "output":
                outputs[pin] = attribute(pin_body, "function")
        sequential = bool(re.search(r"^\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body, flags=re.M))
        found[name] = {"inputs": inputs, "outputs": outputs, "sequential": sequential,
                       "footprint": attribute(body, "cell_footprint") or ""}
    return found


def strip(expression):
    expression = expression.strip()
    while expression.startswith("(") and closing(expression, 0) == len(expression) - 1:
        expression = expression[1:-1].strip()
    return expression


def closing(expression, start):
    depth = 0
    for position in range(start, len(expression)):
        depth += {"(": 1, ")": -1}.get(expression[position], 0)
        if depth == 0:
            return position
    raise KitError(f"unbalanced function {expression}")


def split(expression, operators):
    """Operands of the top-level operator in operators, or the expression alone."""
    parts, depth, last = [], 0, 0
    for position, character in enumerate(expression):
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth == 0 and character in operators:
            parts.append(expression[last:position])
            last = position + 1
    return [strip(part) for part in parts + [expression[last:]]]


def literal(expression):
    return re.fullmatch(r"!?\w+", expression) is not None


def inverted_two_level(function, outer, inner):
    """True for !(t1 outer t2 ...) where each t is a literal or a group of literals joined by inner, one group at least."""
    function = strip(function or "")
    if not function.startswith("!"):
        return False
    body = function[1:].strip()
    if not body.startswith("(") or closing(body, 0) != len(body) - 1:
        return False
    terms = split(strip(body), outer)
    if len(terms) < 2:
        return False
    grouped = 0
    for term in terms:
        factors = split(term, inner)
        if not all(literal(factor) for factor in factors):
            return False
        grouped += len(factors) > 1
    return grouped > 0


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else None


def banned(library):
    """{cell: reason} for the cells that the release bans, found by rule."""
    found = {}
    for name, cell in sorted(library.items()):
        if cell["sequential"] or len(cell["outputs"]) != 1 or drive(name) != 1:
            continue
        function = next(iter(cell["outputs"].values()))
        if function is None:
            continue
        delay_named = "dly" in name.lower() or cell["footprint"].upper().startswith("DLY")
        if delay_named and len(cell["inputs"]) == 1 and strip(function) == cell["inputs"][0]:
            found[name] = f"delay cell, drive 1 (function {function}, footprint {cell['footprint']})"
        elif len(cell["inputs"]) == 4 and inverted_two_level(function, "+|", "*&"):
            found[name] = f"four-input AOI, drive 1 (function {function})"
        elif len(cell["inputs"]) == 4 and inverted_two_level(function, "*&", "+|"):
            found[name] = f"four-input OAI, drive 1 (function {function})"
    return found


def mark_dont_use(text, names):
    """The Liberty text with 'dont_use : true;' as the first attribute of each named cell."""
    places = {name: (start, end) for name, start, end in groups(text, "cell")}
    missing = [name for name in names if name not in places]
    if missing:
        raise KitError(f"cells not in the library: {' '.join(missing)}")
    for name in sorted(names, key=places.get, reverse=True):
        start, end = places[name]
        if re.search(r"^\s*dont_use\s*:", text[start:end], flags=re.M):
            raise KitError(f"{name} already carries dont_use in the kit")
        line_end = text.index("\n", start) + 1
        indent = re.match(r"[ \t]*", text[start:]).group() + "  "
        text = text[:line_end] + f"{indent}dont_use : true;\n" + text[line_end:]
    return text


# layer data

def lef_layers(text):
    """(layer, start, end) of every LAYER block."""
    return [(match.group(1), match.start(), match.end())
            for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$.*?^\s*END\s+\1\s*$", text, flags=re.M | re.S)]


LEF_CAPACITANCE = re.compile(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)(\S+)(\s*;)", flags=re.M)


def update_lef(text):
    changes = []
    for layer, start, end in reversed(lef_layers(text)):
        if layer not in METALS:
            continue
        block = text[start:end]

        def replace(match):
            new = scaled(match.group(2))
            changes.append((layer, match.group(1).split()[-1], match.group(2), new))
            return match.group(1) + new + match.group(3)

        block, count = LEF_CAPACITANCE.subn(replace, block)
        if count != 2:
            raise KitError(f"technology LEF layer {layer}: {count} capacitance values, not CPERSQDIST and EDGECAPACITANCE")
        text = text[:start] + block + text[end:]
    found = {layer for layer, *_ in changes}
    if found != set(METALS):
        raise KitError(f"technology LEF lacks {' '.join(sorted(set(METALS) - found))}")
    return text, sorted(changes)


SETRC_CAPACITANCE = re.compile(r"^(\s*(set_layer_rc\s+-layer\s+(\S+)|set_wire_rc\s+(-\w+))\b.*?-capacitance\s+)(\S+)", flags=re.M)


def update_setrc(text):
    changes = []

    def replace(match):
        what = match.group(3) or f"wire {match.group(4)}"
        if match.group(3) and match.group(3) not in METALS:
            return match.group(0)
        new = scaled(match.group(5))
        changes.append((what, "capacitance", match.group(5), new))
        return match.group(1) + new

    text = SETRC_CAPACITANCE.sub(replace, text)
    layers = {what for what, *_ in changes if not what.startswith("wire")}
    wires = [what for what, *_ in changes if what.startswith("wire")]
    if layers != set(METALS) or sorted(wires) != ["wire -clock", "wire -signal"]:
        raise KitError(f"layer RC script: capacitance found for {' '.join(sorted(layers))} and {' '.join(wires)}")
    return text, changes


RULE_TABLE = re.compile(r"^Metal\s+(\d+)\s+(\w+)")
RULE_ROW = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s*)$")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")


def rule_rows(text):
    """(line index, layer or None, table kind) of every numeric row of the rules, in the table that it belongs to."""
    layer = kind = None
    rows = []
    for index, line in enumerate(text.split("\n")):
        table = RULE_TABLE.match(line)
        if table:
            layer, kind = table.group(1), table.group(2)
            continue
        if line.startswith("END DIST"):
            continue
        fields = line.split()
        if len(fields) == 4 and all(NUMBER.fullmatch(field) for field in fields):
            if kind is None:
                raise KitError(f"extraction rules line {index + 1}: a row outside a table")
            rows.append((index, layer, kind))
    return rows


def update_rules(text):
    """Coupling and fringe capacitance of every table of Metal1 to Metal5, resistance tables left alone."""
    lines = text.split("\n")
    counts = {name: 0 for name in METALS}
    samples = {}
    for index, layer, kind in rule_rows(text):
        if layer not in RULE_LAYERS or kind == "RESOVER":
            continue
        match = RULE_ROW.match(lines[index])
        parts = list(match.groups())
        parts[3], parts[5] = scaled(parts[3]), scaled(parts[5])
        samples.setdefault(RULE_LAYERS[layer], (kind, match.group(6), parts[5]))
        lines[index] = "".join(parts)
        counts[RULE_LAYERS[layer]] += 1
    empty = [name for name, count in counts.items() if not count]
    if empty:
        raise KitError(f"extraction rules: no capacitance rows for {' '.join(empty)}")
    return "\n".join(lines), counts, samples


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.with_name(path.name + ".new").write_text(text)
    path.with_name(path.name + ".new").replace(path)


def main():
    parser = argparse.ArgumentParser(description="write the updated kit's cell lists and layer data")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--liberty", type=Path, help="folder of the kit's cell Liberty")
    parser.add_argument("--lef", type=Path, help="technology LEF")
    parser.add_argument("--setrc", type=Path, help="layer RC script")
    parser.add_argument("--rules", type=Path, help="extraction rules")
    args = parser.parse_args()
    sources = defaults() | {key: value for key, value in vars(args).items() if key != "out" and value}
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    # banned cells, from the slow corner's Liberty
    libraries = {corner: (sources["liberty"] / liberty_name(corner)).read_text() for corner in CORNERS}
    found = banned(cells(libraries[CORNERS[0]]))
    if not found:
        raise KitError("no cell of the library matches the banned kinds")
    say(f"banned cells, found in {sources['liberty'] / liberty_name(CORNERS[0])}:")
    for name, reason in found.items():
        say(f"  {name:24} {reason}")
    for corner in CORNERS[1:]:
        other = banned(cells(libraries[corner]))
        if other.keys() != found.keys():
            raise KitError(f"{corner}: the rules find {' '.join(other)}")

    # Liberty copies
    # The cells are marked dont_use and kept, so that a leftover instance is still timed and reported by name.
    for corner in CORNERS:
        write(args.out / "lib" / liberty_name(corner), mark_dont_use(libraries[corner], found))
    write(args.out / "banned_cells.tcl", "# written by eco/kit_update.py from the kit's Liberty\n"
          f"set banned_cells {{{' '.join(found)}}}\n")
    say(f"marked dont_use in {len(CORNERS)} Liberty copies under {args.out / 'lib'}")

    # technology LEF
    text, changes = update_lef(sources["lef"].read_text())
    write(args.out / "lef" / sources["lef"].name, text)
    say()
    say(f"technology LEF {sources['lef']}:")
    for layer, key, old, new in changes:
        say(f"  {layer:8} {key:12} {old:>12} -> {new}")

    # layer RC for estimation
    text, changes = update_setrc(sources["setrc"].read_text())
    write(args.out / sources["setrc"].name, text)
    say()
    say(f"layer RC {sources['setrc']}:")
    for what, key, old, new in changes:
        say(f"  {what:12} {key:12} {old:>12} -> {new}")

    # extraction rules
    # The copy keeps the file's name: sign-off spreads these nominal rules to its max and min RC by that name.
    text, counts, samples = update_rules(sources["rules"].read_text())
    write(args.out / sources["rules"].name, text)
    say()
    say(f"extraction rules {sources['rules']}:")
    for layer, count in counts.items():
        kind, old, new = samples[layer]
        say(f"  {layer:8} {count:4} rows, coupling and fringe times 1.1 (first {kind} fringe {old} -> {new})")

    write(args.out / "kit_update.txt", "\n".join(report) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print(f"kit update: {error}", file=sys.stderr)
        sys.exit(1)
