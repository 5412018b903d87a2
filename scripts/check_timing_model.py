#!/usr/bin/env python3
"""Compare a block's Liberty timing model with STA figures of its routed layout at the same corner."""
import argparse
import bisect
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# liberty

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise CheckError(f"Liberty: cannot read from offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punctuation:
            yield ("punct", punctuation)
        elif word is not None:
            yield ("word", word)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(stream):
            raise CheckError("Liberty: unexpected end of file")
        position += 1
        return stream[position - 1]

    def values_until(closing):
        values = []
        while True:
            kind, value = take()
            if kind == "punct" and value == closing:
                return values
            if kind == "punct" and value == ",":
                continue
            if kind == "punct":
                raise CheckError(f"Liberty: unexpected {value!r}")
            values.append(value)

    def body(group):
        while True:
            kind, name = take()
            if kind == "punct" and name == "}":
                return group
            if kind != "word":
                raise CheckError(f"Liberty: unexpected {name!r} in {group.kind}")
            kind, punct = take()
            if punct == ":":
                parts = []
                while True:
                    kind, value = take()
                    if kind == "punct" and value == ";":
                        break
                    parts.append(value)
                group.attributes[name] = " ".join(parts)
            elif punct == "(":
                args = values_until(")")
                kind, after = take()
                if after == "{":
                    group.groups.append(body(Group(name, args)))
                elif after == ";":
                    group.attributes[name] = args
                else:
                    raise CheckError(f"Liberty: unexpected {after!r} after {name}(...)")
            else:
                raise CheckError(f"Liberty: unexpected {punct!r} after {name}")

    kind, name = take()
    if name != "library":
        raise CheckError("Liberty: no library group")
    take()
    args = values_until(")")
    if take()[1] != "{":
        raise CheckError("Liberty: library group does not open")
    return body(Group("library", args))


def numbers(rows):
    return [[float(value) for value in row.replace("\\", " ").split(",") if value.strip()] for row in rows]


class Table:
    def __init__(self, group, templates):
        name = group.args[0] if group.args else "scalar"
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise CheckError(f"table template {name} not in the library")
        self.variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)] if template else [None, None]
        self.indices = []
        for index in (1, 2):
            rows = group.attributes.get(f"index_{index}") or (template.attributes.get(f"index_{index}") if template else None)
            if rows:
                self.indices.append(numbers(rows)[0])
        rows = group.attributes.get("values")
        if not rows:
            raise CheckError(f"table {group.kind} has no values")
        self.values = numbers(rows)

    def at(self, point):
        """Bilinear interpolation, extrapolated linearly beyond the last index."""
        if not self.indices:
            return self.values[0][0]
        keys = [point[variable] for variable in self.variables[:len(self.indices)]]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values[0], keys[0])
        column = [interpolate(self.indices[1], row, keys[1]) for row in self.values]
        return interpolate(self.indices[0], column, keys[0])


def interpolate(index, values, key):
    if len(index) != len(values):
        raise CheckError(f"table of {len(values)} values on an index of {len(index)}")
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, key), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (key - low) / (high - low)


def model_arcs(path):
    """{(pin, clock, check, edge): Table} of one cell's port checks and clock-to-output arcs."""
    library = parse_liberty(Path(path).read_text())
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, not one")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins += bus.find("pin")
    arcs, capacitances, unchecked = {}, {}, []
    for pin in pins:
        name = pin.args[0]
        capacitances[name] = float(pin.attributes.get("capacitance", 0))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                # the model's early arcs are the groups with an sdf_cond
                check = "early" if "sdf_cond" in timing.attributes else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                unchecked.append(f"{name} {kind}")
                continue
            for edge, table in tables.items():
                found = timing.find(table)
                if len(found) != 1:
                    raise CheckError(f"{name} {kind} to {clock}: {len(found)} {table} tables")
                key = (name, clock, check, edge)
                if key in arcs:
                    raise CheckError(f"{name}: two {check} {edge} arcs to {clock}")
                arcs[key] = Table(found[0], templates)
    return arcs, capacitances, unchecked


# figures of the layout

def sta_figures(path):
    clocks, figures = {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if fields[0] == "clock" and len(fields) == 6:
                clocks[fields[1]] = {"port": fields[2], "period": float(fields[3]), "slew": float(fields[5])}
            elif fields[0] in ("input", "output") and len(fields) == 8:
                _, port, clock, check, edge, value, what, amount = fields
                key = (port, clock, check, edge)
                value = float(value)
                if key in figures:
                    # several path groups end on one clock: keep the worst
                    keep_max = check in ("setup", "hold", "late")
                    old = figures[key][0]
                    value = max(old, value) if keep_max else min(old, value)
                figures[key] = (value, what, float(amount))
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path} line {number}: cannot read {line!r}")
    if not clocks or not figures:
        raise CheckError(f"{path}: no clocks or no port figures")
    return clocks, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty timing model of the block")
    parser.add_argument("--figures", required=True, help="port figures from STA of the routed block")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference, ns")
    parser.add_argument("--show", type=int, default=5, help="differences listed per kind")
    args = parser.parse_args()

    arcs, capacitances, unchecked = model_arcs(args.model)
    clocks, figures = sta_figures(args.figures)
    failures = []
    rows = []
    for key, (value, what, amount) in sorted(figures.items()):
        port, clock, check, edge = key
        table = arcs.get(key)
        if table is None:
            failures.append(f"{port}: STA has {check} {edge} against {clock}, the model has no such arc")
            continue
        if clock not in clocks:
            raise CheckError(f"{port}: clock {clock} not among the figures' clocks")
        # An output's load axis counts the block's own wire on the pin, which the model gives as the
        # pin's capacitance, and a timer adds it to the load outside.
        point = {"related_pin_transition": clocks[clock]["slew"], "input_net_transition": clocks[clock]["slew"],
                 "constrained_pin_transition": amount if what == "slew" else None,
                 "total_output_net_capacitance": amount + capacitances[port] if what == "load" else None}
        if None in [point.get(variable) for variable in table.variables[:len(table.indices)]]:
            raise CheckError(f"{port} {check}: table on {table.variables}, figure gives {what}")
        model = table.at(point)
        rows.append((abs(model - value), model - value, port, clock, check, edge, model, value))
    for key in sorted(set(arcs) - set(figures)):
        port, clock, check, edge = key
        failures.append(f"{port}: the model has {check} {edge} against {clock}, STA found no such path")

    print(f"model {args.model}, figures {args.figures}")
    print(f"{len(rows)} arcs compared, tolerance {args.tolerance:.3f} ns; not compared: {len(unchecked)} clock-pin arcs "
          f"({', '.join(sorted(set(item.split()[1] for item in unchecked)))})")
    for check in ("setup", "hold", "late", "early"):
        kind = [row for row in rows if row[4] == check]
        if not kind:
            continue
        worst = max(kind)
        over = [row for row in kind if row[0] > args.tolerance]
        mean = sum(row[1] for row in kind) / len(kind)
        print(f"  {check:6} {len(kind):4} arcs, model - STA mean {mean:+.4f} ns, largest {worst[1]:+.4f} ns "
              f"({worst[2]} {worst[5]} against {worst[3]}), {len(over)} over")
        for row in sorted(over, reverse=True)[:args.show]:
            failures.append(f"{row[2]} {row[4]} {row[5]} against {row[3]}: model {row[6]:.4f} ns, STA {row[7]:.4f} ns, "
                            f"difference {row[1]:+.4f} ns")
        if len(over) > args.show:
            failures.append(f"{check}: {len(over) - args.show} more arcs over the tolerance")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"timing model: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"timing model: cannot check: {error}")
        sys.exit(2)
