#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys
from pathlib import Path

FLOW_STAGES = ["1_synth", "2_floorplan", "3_1_global_place", "3_2_scan", "3_3_placed", "4_1_cts_tree", "4_2_cts",
               "5_1_global_route", "5_2_route", "5_3_route_eco", "5_4_filled", "5_5_fill_repair", "6_0_unfilled"]
ECO_STAGES = ["1_eco", "2_eco"]
OPTIONAL_STAGES = {"5_4_filled"}

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")
REGISTER = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"RM_IHPSG13_")
TIE = re.compile(r"sg13g2_tie")
SPARE = re.compile(r"spare_\d+_")
ANONYMOUS = re.compile(r"_\d+_$")
BROADCAST_FANOUT = 32

# name prefixes and the reason each stands for
# A rebuffer name is given both by the timing-driven passes of global placement, which buffer for
# electrical limits, and by setup repair; the stage decides which.
PREFIXES = [
    (r"spare_\d+_", "spare_", "spare"),
    (r"FILLER_", "FILLER_", "fill"),
    (r"ANTENNA_", "ANTENNA_", "antenna"),
    (r"(TAP|PHY|WELLTAP)_", "TAP_", "tap"),
    (r"rebuffer\d+$", "rebuffer", None),
    (r"split\d+$", "split", "setup"),
    (r"clone\d+$", "clone", "setup"),
    (r"remap\d+$", "remap", "setup"),
    (r"fanout\d+$", "fanout", "fanout"),
    (r"load_slew\d+$", "load_slew", "slew"),
    (r"max_cap\d+$", "max_cap", "capacitance"),
    (r"wire\d+$", "wire", "wire length"),
    (r"hold\d+$", "hold", "hold"),
    (r"input\d+$", "input", "port"),
    (r"output\d+$", "output", "port"),
    (r"clkbuf_", "clkbuf_", "clock tree"),
    (r"clkload\d+$", "clkload", "clock tree"),
    (r"cts_", "cts_", "clock tree"),
    (r"sram_clock_(leaf|trunk)\d*$", "sram_clock_", "clock tree"),
    (r"_\d+_$", "_N_", "synthesis"),
]
PREFIXES = [(re.compile(pattern), label, reason) for pattern, label, reason in PREFIXES]

LOG_COUNTS = [(key, re.compile(pattern)) for key, pattern in (
    ("scan swap", r"^scan swap: (\d+) registers"),
    ("electrical", r"\[INFO RSZ-0039\] Resized (\d+)"),
    ("setup", r"\[INFO RSZ-0051\] Resized (\d+)"),
    ("hold", r"\[INFO RSZ-0132\] Resized (\d+)"),
    ("removed", r"\[INFO RSZ-0059\] Removed (\d+)"),
    ("tie removed", r"\[INFO RSZ-9912\] .* removed (\d+)"),
    ("placement", r"\[INFO GPL-0107\] .* delta area: ([1-9]\d*)"))]

EVIDENCE = re.compile(r"\[(INFO|WARNING) (RSZ-\d+|GPL-(0018|0107|1002|1013|9047)|CTS-00(10|17|18)|CTS-01\d\d|CTS-09\d\d"
                      r"|DPL-0001|GRT-0302)\]|^\s*(Iteration|final|0) +\||^scan( swap)?:")


class InputError(Exception):
    pass


# library views

class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]


def read_lef(paths, masters):
    for path in paths:
        text = read_text(path)
        master = None
        pin = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "SIZE":
                try:
                    master.area = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: cannot read the size: {line.strip()}")
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                master.pins.setdefault(pin, None)
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1].upper()
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    if master.area is None:
                        raise InputError(f"{path}:{number}: {master.name} has no SIZE")
                    master = None
    return masters


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# structural netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.aliases = {}
        self.parse(read_text(path))

    def fail(self, text, index, message):
        position = 0
        for count, match in enumerate(TOKEN.finditer(text)):
            position = match.start()
            if count >= index:
                break
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{self.path}:{line}: {message}: {text.splitlines()[line - 1].strip()[:120]}")

    def parse(self, raw):
        text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group()), raw)
        tokens = TOKEN.findall(text)
        count = len(tokens)
        index = 0

        def peek():
            if index >= count:
                self.fail(text, count - 1, "netlist ends before endmodule")
            return tokens[index]

        def take(expected=None):
            nonlocal index
            if index >= count:
                self.fail(text, count - 1, "netlist ends before endmodule")
            token = tokens[index]
            if expected is not None and token != expected:
                self.fail(text, index, f"expected '{expected}', found '{token}'")
            index += 1
            return token

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def number():
            token = take()
            if not token.isdigit():
                self.fail(text, index - 1, f"expected a number, found '{token}'")
            return int(token)

        def bits(base):
            if index < count and tokens[index] == "[":
                take("[")
                high = number()
                low = high
                if peek() == ":":
                    take(":")
                    low = number()
                take("]")
                step = 1 if low >= high else -1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            if base in self.buses:
                high, low = self.buses[base]
                step = 1 if low >= high else -1
                return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
            return [base]

        def expression():
            token = take()
            if token == "{":
                nets = []
                while True:
                    nets.extend(expression())
                    separator = take()
                    if separator == "}":
                        return nets
                    if separator != ",":
                        self.fail(text, index - 1, f"expected ',' or '}}' in a concatenation, found '{separator}'")
            if token[0].isdigit():
                return [None]
            if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
                self.fail(text, index - 1, f"expected a net, found '{token}'")
            return bits(name(token))

        take("module")
        take()
        if peek() == "(":
            take("(")
            while peek() != ")":
                take()
            take(")")
        take(";")

        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = None
                if peek() == "[":
                    take("[")
                    high = number()
                    take(":")
                    low = number()
                    take("]")
                    width = (high, low)
                while True:
                    net = name(take())
                    if width:
                        self.buses[net] = width
                    if token != "wire":
                        for bit in bits(net) if width else [net]:
                            self.ports[bit] = token
                    separator = take()
                    if separator == ";":
                        break
                    if separator != ",":
                        self.fail(text, index - 1, f"expected ',' or ';' in a declaration, found '{separator}'")
                continue
            if token == "assign":
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    self.fail(text, index - 1, "the sides of the assignment differ in width")
                for target, source in zip(left, right):
                    self.aliases[target] = source
                continue
            if not (token[0].isalpha() or token[0] == "\\"):
                self.fail(text, index - 1, f"unexpected '{token}'")
            if token in ("module", "always", "initial", "reg"):
                self.fail(text, index - 1, f"'{token}' is not a flat cell netlist")
            master = token
            instance = name(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
                elif peek() != ")":
                    self.fail(text, index, f"expected ',' or ')' after pin {pin}")
            take(")")
            take(";")
            if instance in self.instances:
                self.fail(text, index - 1, f"instance {instance} is declared twice")
            self.instances[instance] = (master, pins)
        if index != count:
            self.fail(text, index, "text after endmodule")
        if not self.instances:
            raise InputError(f"{self.path}: no cells")

    def connect(self, masters):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.bit_nets = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[self.aliases.get(port, port)].append(("", port))
        missing = set()
        for instance, (master, pins) in self.instances.items():
            view = masters.get(master)
            if view is None:
                missing.add(master)
                continue
            for pin, nets in pins.items():
                if pin in view.pins:
                    bits = [pin] * len(nets)
                else:
                    bits = bus_bits(view, pin)
                    if len(bits) != len(nets):
                        raise InputError(f"{self.path}: {instance} connects {len(nets)} nets to pin {pin}, "
                                         f"which {master} lacks or has {len(bits)} bits of")
                for bit, net in zip(bits, nets):
                    if net is None:
                        continue
                    if len(bits) > 1 or bit != pin:
                        self.bit_nets[(instance, bit)] = net
                    if view.pins[bit] == "OUTPUT":
                        self.driver[net] = (instance, bit)
                    else:
                        self.loads[net].append((instance, bit))
        if missing:
            raise InputError(f"{self.path}: cells missing from the LEF: {' '.join(sorted(missing)[:5])}")

    def input_net(self, instance, masters):
        master, pins = self.instances[instance]
        for pin in masters[master].inputs():
            for net in pins.get(pin, []):
                if net is not None:
                    return net
        return None

    def output_net(self, instance, masters):
        master, pins = self.instances[instance]
        for pin, direction in masters[master].pins.items():
            if direction == "OUTPUT":
                for net in pins.get(pin, []):
                    if net is not None:
                        return pin, net
        return None, None


def bus_bits(view, pin):
    pattern = re.compile(re.escape(pin) + r"\[(\d+)\]$")
    found = [(int(match.group(1)), name) for name in view.pins for match in [pattern.match(name)] if match]
    return [name for _, name in sorted(found, reverse=True)]


def pin_net(netlist, instance, pin):
    if (instance, pin) in netlist.bit_nets:
        return netlist.bit_nets[(instance, pin)]
    nets = netlist.instances[instance][1].get(pin) or [None]
    return nets[0]


def prefix_of(instance, master, synth):
    leaf = instance
    if TIE.match(master) and instance not in synth:
        return "<load>_N", "tie"
    for pattern, label, reason in PREFIXES:
        if pattern.match(leaf):
            return label, reason
    if instance in synth:
        return "RTL name", "synthesis"
    return "unknown", None


# stage differences

class Change:
    def __init__(self, before, after, masters):
        self.added = [name for name in after.instances if name not in before.instances]
        self.removed = [name for name in before.instances if name not in after.instances]
        self.resized = [name for name, (master, _) in after.instances.items()
                        if name in before.instances and before.instances[name][0] != master]
        self.before = before
        self.after = after
        self.masters = masters

    def area(self, netlist, names):
        return sum(self.masters[netlist.instances[name][0]].area for name in names)

    def split(self, netlist, names):
        logic = [name for name in names if not PHYSICAL.match(netlist.instances[name][0])]
        physical = [name for name in names if PHYSICAL.match(netlist.instances[name][0])]
        return logic, physical


def total_area(netlist, masters, physical=False):
    return sum(masters[master].area for master, _ in netlist.instances.values()
               if bool(PHYSICAL.match(master)) == physical and not MACRO.match(master))


# net classes on the synthesized netlist

class SynthClasses:
    def __init__(self, synth, masters, loop_pattern):
        self.synth = synth
        self.masters = masters
        self.logical = {}
        self.sinks = {}
        self.loop = set()
        self.ready = set()
        self.find_loop(re.compile(loop_pattern))
        self.clock_nets = self.find_clock_nets()

    def is_buffer(self, instance):
        master = self.synth.instances[instance][0]
        return master.startswith("sg13g2_buf") or master.startswith("sg13g2_dlygate")

    def root(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            instance, _ = self.synth.driver.get(net, ("", None))
            if not instance or not self.is_buffer(instance):
                return net
            upstream = self.synth.input_net(instance, self.masters)
            if upstream is None:
                return net
            net = upstream
        return net

    def sink_pins(self, root):
        if root in self.sinks:
            return self.sinks[root]
        pins = []
        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.synth.loads.get(net, []):
                if instance and self.is_buffer(instance):
                    _, out = self.synth.output_net(instance, self.masters)
                    if out is not None:
                        stack.append(out)
                else:
                    pins.append((instance, pin))
        self.sinks[root] = pins
        return pins

    def find_clock_nets(self):
        clocks = set()
        stack = [net for net, (instance, pin) in self.synth.driver.items() if not instance]
        stack = [net for net in stack if any(self.is_clock_pin(i, p) for i, p in self.sink_pins(self.root(net)))]
        while stack:
            net = stack.pop()
            if net in clocks:
                continue
            clocks.add(net)
            for instance, pin in self.synth.loads.get(net, []):
                if not instance:
                    continue
                master = self.synth.instances[instance][0]
                if BUFFER.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                    _, out = self.synth.output_net(instance, self.masters)
                    if out is not None:
                        stack.append(out)
        return clocks

    def is_clock_pin(self, instance, pin):
        if not instance:
            return False
        master = self.synth.instances[instance][0]
        return pin in ("CLK", "A_CLK", "B_CLK", "GATE_N", "GATE") and (
            REGISTER.match(master) or CLOCK_GATE.match(master) and pin == "CLK" or MACRO.match(master)
            or LATCH.match(master))

    def sequential(self, instance):
        master = self.synth.instances[instance][0]
        return bool(REGISTER.match(master) or LATCH.match(master) or CLOCK_GATE.match(master) or MACRO.match(master))

    def find_loop(self, pattern):
        registers = [name for name in self.synth.instances if pattern.search(name)]
        if not registers:
            raise InputError(f"{self.synth.path}: no register matches the select loop pattern {pattern.pattern}")
        forward = set()
        stack = []
        for register in registers:
            pin, net = self.synth.output_net(register, self.masters)
            if net is not None:
                self.ready.add(net)
                stack.append(net)
        while stack:
            net = stack.pop()
            if net in forward:
                continue
            forward.add(net)
            for instance, pin in self.synth.loads.get(net, []):
                if instance and not self.sequential(instance):
                    _, out = self.synth.output_net(instance, self.masters)
                    if out is not None:
                        stack.append(out)
        backward = set()
        stack = [net for register in registers for pin, nets in self.synth.instances[register][1].items()
                 if pin in ("D",) for net in nets if net is not None]
        while stack:
            net = stack.pop()
            if net in backward:
                continue
            backward.add(net)
            instance, _ = self.synth.driver.get(net, ("", None))
            if instance and not self.sequential(instance):
                for pin in self.masters[self.synth.instances[instance][0]].inputs():
                    stack.extend(net for net in self.synth.instances[instance][1].get(pin, []) if net is not None)
        self.loop = forward & backward

    def classify(self, root):
        if root in self.logical:
            return self.logical[root]
        sinks = self.sink_pins(root)
        instance, _ = self.synth.driver.get(root, ("", None))
        port = root in self.synth.ports
        if instance and TIE.match(self.synth.instances[instance][0]):
            label = "constant"
        elif root in self.clock_nets or any(self.is_clock_pin(i, p) for i, p in sinks):
            label = "clock"
        elif root in ("scan_en", "test_mode") or sinks and all(p in ("SCE", "SE") for _, p in sinks):
            label = "control: scan and test"
        elif any(p in ("RESET_B", "SET_B") for i, p in sinks if i) or root in ("core_rst_n", "fab_rst_n"):
            label = "control: reset"
        elif root in self.ready:
            label = "select loop: ready"
        elif root in self.loop and len(sinks) >= BROADCAST_FANOUT:
            label = "control: pick broadcast"
        elif root in self.loop:
            label = "select loop: grant"
        elif instance and MACRO.match(self.synth.instances[instance][0]) or \
                any(i and MACRO.match(self.synth.instances[i][0]) for i, _ in sinks):
            label = "SRAM pins"
        elif port or any(not i for i, _ in sinks):
            label = "port"
        elif len(sinks) >= BROADCAST_FANOUT:
            label = "control: other broadcast"
        else:
            label = "other"
        self.logical[root] = label
        return label

    def scope(self, root):
        scopes = collections.Counter(".".join(re.sub(r"\[\d+\]", "[*]", instance).split(".")[:2])
                                     for instance, _ in self.sink_pins(root) if instance and "." in instance)
        return ", ".join(f"{scope} {count}" for scope, count in scopes.most_common(2))

    def display(self, root):
        if not ANONYMOUS.match(root):
            return root
        instance, pin = self.synth.driver.get(root, ("", None))
        return f"{root} ({instance}/{pin})" if instance else root


def trace_root(netlist, instance, masters, synth, classes):
    master = netlist.instances[instance][0]
    if instance in synth.instances and not BUFFER.match(master):
        pin, net = synth.output_net(instance, masters)
        return (classes.root(net), None) if net else (None, "undriven")
    if TIE.match(master):
        return None, "tie"
    if not BUFFER.match(master):
        return None, "rebuilt logic"
    seen = set()
    current = instance
    while current not in seen:
        seen.add(current)
        net = netlist.input_net(current, masters)
        if net is None:
            return None, "undriven"
        driver, pin = netlist.driver.get(net, (None, None))
        if driver is None:
            return None, "undriven"
        if driver == "":
            return pin, None
        driver_master = netlist.instances[driver][0]
        inserted = driver not in synth.instances
        if BUFFER.match(driver_master) and (inserted or driver_master.startswith("sg13g2_buf")):
            current = driver
            continue
        if inserted:
            return None, "tie" if TIE.match(driver_master) else "rebuilt logic"
        net = pin_net(synth, driver, pin)
        if net is None:
            return None, "undriven"
        return classes.root(net), None
    return None, "loop of buffers"


# logs

def evidence(path):
    if not path.exists():
        raise InputError(f"missing log {path}")
    return [line.rstrip() for line in path.read_text(errors="replace").splitlines() if EVIDENCE.search(line)]


# reStructuredText

def table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def heading(text, mark):
    return f"\n{text}\n{mark * len(text)}\n\n"


def literal(lines):
    if not lines:
        return "No matching lines.\n\n"
    return "::\n\n" + "\n".join("    " + line for line in lines) + "\n\n"


def um2(value):
    return f"{value:,.1f}"


def signed(value):
    return f"{value:+,.1f}"


# sections

def log_counts(lines):
    counts = collections.Counter()
    for line in lines:
        for key, pattern in LOG_COUNTS:
            match = pattern.search(line)
            if match:
                counts[key] += int(match.group(1))
    return counts


def resize_reason(counts):
    parts = [f"{key} {counts[key]}" for key in ("scan swap", "electrical", "setup", "hold") if counts.get(key)]
    if counts.get("placement"):
        parts.insert(0, "timing-driven placement")
    return "resize: " + ", ".join(parts) if parts else "resize: no sizing in the log"


def removal_reason(counts):
    parts = []
    if counts.get("placement"):
        parts.append("timing-driven placement")
    if counts.get("removed"):
        parts.append(f"setup {counts['removed']}")
    if counts.get("tie removed"):
        parts.append(f"ties {counts['tie removed']}")
    return "removed: " + ", ".join(parts) if parts else "removed: no removal in the log"


def stage_sections(stages, masters, synth, classes, logs, out):
    out.append(heading("Cells by stage", "-"))
    out.append("Each row compares a netlist with the one before it. Resized cells keep their instance name and "
               "change master. Area is standard-cell area from the LEF, without the SRAMs. Physical-only cells "
               "(fill, decap, antenna, tap) are counted in their own columns.\n\n")
    rows = []
    reasons = collections.OrderedDict()
    unknown = collections.Counter()
    classes_by_stage = collections.OrderedDict()
    buffer_roots = collections.defaultdict(lambda: collections.defaultdict(float))
    previous_label, previous = stages[0][0], synth
    rows.append([previous_label, sum(1 for master, _ in synth.instances.values()
                                     if not PHYSICAL.match(master) and not MACRO.match(master)),
                 "", "", "", um2(total_area(synth, masters)), "", "", ""])
    for label, path in stages[1:]:
        netlist = Netlist(path)
        change = Change(previous, netlist, masters)
        added, added_physical = change.split(netlist, change.added)
        removed, removed_physical = change.split(previous, change.removed)
        resized, resized_physical = change.split(netlist, change.resized)
        resize_area = sum(masters[netlist.instances[name][0]].area - masters[previous.instances[name][0]].area
                          for name in resized)
        logic_count = sum(1 for master, _ in netlist.instances.values()
                          if not PHYSICAL.match(master) and not MACRO.match(master))
        area_change = total_area(netlist, masters) - total_area(previous, masters)
        rows.append([label, logic_count, f"+{len(added)} -{len(removed)}", len(resized), um2(change.area(netlist, added)),
                     um2(total_area(netlist, masters)), signed(area_change),
                     f"+{len(added_physical)} -{len(removed_physical)} ~{len(resized_physical)}",
                     signed(total_area(netlist, masters, True) - total_area(previous, masters, True))])
        check = change.area(netlist, added) - change.area(previous, removed) + resize_area - area_change
        if abs(check) > 0.01:
            raise InputError(f"{label}: area change does not add up ({check:+.3f} um2)")

        stage = reasons.setdefault(label, collections.OrderedDict())
        for kind, names, netlist_of in (("added", added, netlist), ("removed", removed, previous)):
            for name in names:
                master = netlist_of.instances[name][0]
                prefix, reason = prefix_of(name, master, synth.instances)
                if prefix == "rebuffer":
                    reason = "placement repair (slew, capacitance, fanout)" if label.startswith("3_1") else "setup"
                if reason is None:
                    unknown[(label, name)] += 1
                    reason = "unknown prefix"
                if kind == "removed":
                    reason = removal_reason(log_counts(logs.get(label, [])))
                entry = stage.setdefault((prefix, reason), {"added": 0, "removed": 0, "area": 0.0})
                entry[kind] += 1
                entry["area"] += masters[master].area * (1 if kind == "added" else -1)
        if resized:
            reason = resize_reason(log_counts(logs.get(label, [])))
            entry = stage.setdefault(("(same name)", reason), {"added": 0, "removed": 0, "area": 0.0})
            entry["resized"] = len(resized)
            entry["area"] += resize_area

        if label.startswith(("2_", "5_2", "5_4", "6_")) and not added and not resized:
            previous = netlist
            continue
        netlist.connect(masters)
        per_class = classes_by_stage.setdefault(label, collections.defaultdict(lambda: [0, 0.0, 0, 0.0]))
        for kind, names in (("added", added), ("resized", resized)):
            for name in names:
                master = netlist.instances[name][0]
                root, special = trace_root(netlist, name, masters, synth, classes)
                net_class = special if special else classes.classify(root)
                if SPARE.match(name):
                    root, net_class = None, "spare cells"
                area = masters[master].area
                if kind == "resized":
                    area -= masters[previous.instances[name][0]].area
                cell = per_class[net_class]
                if kind == "added":
                    cell[0] += 1
                    cell[1] += area
                    if BUFFER.match(master) and root:
                        buffer_roots[label][root] += area
                else:
                    cell[2] += 1
                    cell[3] += area
        removed_by_class = collections.defaultdict(float)
        for name in removed:
            master = previous.instances[name][0]
            if name in synth.instances and BUFFER.match(master):
                net = synth.input_net(name, masters) if master.startswith("sg13g2_buf") else \
                    synth.output_net(name, masters)[1]
                if net is not None:
                    root = classes.root(net)
                    buffer_roots[label][root] -= masters[master].area
                    removed_by_class[classes.classify(root)] += masters[master].area
        classes_by_stage[label + " removed"] = removed_by_class
        previous = netlist
    out.append(table(["Stage", "Cells", "Added, removed", "Resized", "Added area", "Area", "Change",
                      "Physical", "Physical area"], rows))
    return reasons, unknown, classes_by_stage, buffer_roots


def reason_section(reasons, unknown, logs, out):
    out.append(heading("Cells by reason", "-"))
    out.append("The reason of an added or removed cell follows from the prefix of its instance name. Ties are "
               "named after the pin they feed. A rebuffer name comes from the timing-driven passes of global "
               "placement and from setup repair, so the stage decides its reason. Removed cells named by "
               "synthesis are the buffers and inverters that repair took out. Resized cells keep their name, so "
               "their reason comes from the stage log.\n\n")
    rows = []
    for stage, entries in reasons.items():
        for (prefix, reason), entry in entries.items():
            if not (entry["added"] or entry["removed"] or entry.get("resized")):
                continue
            rows.append([stage, prefix, reason, entry["added"], entry["removed"], entry.get("resized", ""),
                         signed(entry["area"])])
    out.append(table(["Stage", "Prefix", "Reason", "Added", "Removed", "Resized", "Area"], rows))
    if unknown:
        out.append("Unknown prefixes:\n\n")
        out.append(table(["Stage", "Instance"], [[stage, name] for (stage, name) in sorted(unknown)]))
    else:
        out.append("Every name prefix is classified.\n\n")
    out.append(heading("Supporting log lines", "~"))
    for stage, lines in logs.items():
        out.append(f"{stage}\n\n")
        out.append(literal(lines))


def class_section(classes_by_stage, buffer_roots, classes, out, top):
    out.append(heading("Cells by net class", "-"))
    out.append("Each added buffer or inverter is traced upstream through inserted buffers and inverters, and "
               "through the buffers of synthesis, to the root net that synthesis wrote. A resized cell of "
               "synthesis takes the net it drives. The select loop holds the nets on combinational paths from "
               "the ready registers of the scoreboard back to their D pins (ready, win and grant). Loop nets with "
               f"{BROADCAST_FANOUT} or more sinks are counted as the pick broadcast. Ties, cells of rebuilt logic "
               "and undriven inputs have no root net. Removed area counts the buffers of synthesis that a stage "
               "took out, by the class of the net they buffered.\n\n")
    ready = len(classes.ready)
    out.append(f"The select loop holds {len(classes.loop):,} nets of the synthesized netlist, {ready} of them "
               f"driven by ready registers.\n\n")
    labels = sorted({net_class for stage, per_class in classes_by_stage.items() if not stage.endswith(" removed")
                     for net_class in per_class})
    rows = []
    for stage, per_class in classes_by_stage.items():
        if stage.endswith(" removed"):
            continue
        removed = classes_by_stage.get(stage + " removed", {})
        for net_class in labels:
            if net_class not in per_class and net_class not in removed:
                continue
            added, added_area, resized, resize_area = per_class.get(net_class, [0, 0.0, 0, 0.0])
            if not (added or resized or removed.get(net_class)):
                continue
            rows.append([stage, net_class, added, um2(added_area), resized, signed(resize_area),
                         um2(-removed.get(net_class, 0.0)) if removed.get(net_class) else ""])
    out.append(table(["Stage", "Class", "Added", "Added area", "Resized", "Resize area", "Removed buffers"], rows))

    totals = collections.defaultdict(float)
    for stage, roots in buffer_roots.items():
        for root, area in roots.items():
            totals[root] += area
    for title, roots in [("all stages", totals)] + [(stage, roots) for stage, roots in buffer_roots.items()
                                                     if stage.startswith("3_1")]:
        out.append(heading(f"Root nets with most buffer area, {title}", "~"))
        out.append("Area is that of the buffers and inverters added on the net, less the buffers of synthesis "
                   "removed from it.\n\n")
        ranked = sorted(roots.items(), key=lambda item: (-item[1], item[0]))[:top]
        out.append(table(["Root net (driver)", "Class", "Sinks", "Named sinks", "Area"],
                         [[classes.display(root), classes.classify(root), len(classes.sink_pins(root)),
                           classes.scope(root), um2(area)] for root, area in ranked]))


def final_section(final, masters, synth, out):
    out.append(heading("Cells of the final netlist", "-"))
    groups = collections.OrderedDict((name, [0, 0.0]) for name in (
        "registers", "latches", "clock gates", "logic", "buffers buf_1", "buffers buf_2", "buffers buf_4",
        "buffers buf_8", "buffers buf_16", "inverters", "ties", "clock-tree buffers", "hold buffers", "spare cells", "antenna",
        "fill", "decap", "SRAM macros"))
    for name, (master, _) in final.instances.items():
        group = cell_group(name, master)
        groups.setdefault(group, [0, 0.0])
        groups[group][0] += 1
        groups[group][1] += masters[master].area
    rows = [[group, count, um2(area)] for group, (count, area) in groups.items()]
    core = [(count, area) for group, (count, area) in groups.items()
            if group not in ("fill", "decap", "antenna", "SRAM macros")]
    rows.append(["standard cells without fill, decap, antenna", sum(c for c, _ in core), um2(sum(a for _, a in core))])
    out.append("Clock-tree buffers are the tree's own names (clkbuf, clkload, cts, sram_clock), hold buffers are "
               "named hold, spare cells (spare names, their flops included) are a class of their own, and the other "
               "buffers and inverters are counted by drive whatever placed them.\n\n")
    out.append(table(["Class", "Cells", "Area"], rows))
    return groups


def cell_group(name, master):
    if SPARE.match(name):
        return "spare cells"
    if MACRO.match(master):
        return "SRAM macros"
    if master.startswith("sg13g2_fill"):
        return "fill"
    if master.startswith("sg13g2_decap"):
        return "decap"
    if master.startswith("sg13g2_antenna"):
        return "antenna"
    if REGISTER.match(master):
        return "registers"
    if LATCH.match(master):
        return "latches"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if TIE.match(master):
        return "ties"
    if re.match(r"(clkbuf_|clkload|cts_|sram_clock_)", name):
        return "clock-tree buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if master.startswith("sg13g2_inv"):
        return "inverters"
    drive = re.match(r"sg13g2_buf_(\d+)$", master)
    if drive:
        return f"buffers buf_{drive.group(1)}"
    return "logic"


def power_section(path, report, final, out):
    out.append(heading("Power by group", "-"))
    text = read_text(path).splitlines()
    if not text or text[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}:1: unexpected header")
    sums = collections.OrderedDict((group, [0, 0.0, 0.0, 0.0]) for group in (
        "clock network: tree buffers", "clock network: clock gates", "sequential: registers", "sequential: latches",
        "combinational: logic", "combinational: added buffers and inverters", "combinational: hold buffers",
        "combinational: ties", "sequential: spare flops", "combinational: spare gates", "macros", "physical"))
    seen = set()
    for number, line in enumerate(text[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: expected 6 fields: {line[:120]}")
        name, master = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: not a number: {line[:120]}")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise InputError(f"{path}:{number}: the parts do not add up to the total")
        if name not in final.instances or final.instances[name][0] != master:
            raise InputError(f"{path}:{number}: {name} ({master}) is not in the final netlist")
        seen.add(name)
        group = power_group(name, master)
        entry = sums[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    if len(seen) != len(final.instances):
        raise InputError(f"{path}: {len(final.instances) - len(seen)} instances of the final netlist have no row")
    rows = []
    for group, (count, internal, switching, leakage) in sums.items():
        rows.append([group, count, f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.4f}",
                     f"{(internal + switching + leakage) * 1e3:.3f}"])
    total = sum(sum(entry[1:]) for entry in sums.values())
    rows.append(["total", sum(entry[0] for entry in sums.values()), "", "", "", f"{total * 1e3:.3f}"])
    out.append("Power is at the workload and the typical corner, in mW. The clock network holds the clock-tree "
               "buffers (clkbuf, clkload, cts and sram_clock names) and the clock gates. The internal power of "
               "the registers' clock pins cannot be split out of the per-instance table, so it stays with the "
               "sequential group. Added buffers and inverters are the others that the layout placed (repair and "
               "port buffers), hold buffers apart. Ties and the cells of synthesis that are not registers, latches or "
               "clock gates count as combinational, and the spare flops and gates go to the sequential and "
               "combinational groups as spares.\n\n")
    out.append(table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total"], rows))
    if report is not None:
        figures = report.get("figures", {})
        compare = [("total", total * 1e3, "power_mw"),
                   ("clock network", sum(sum(sums[g][1:]) for g in sums if g.startswith("clock")) * 1e3,
                    "clock_power_mw"),
                   ("sequential", sum(sum(sums[g][1:]) for g in sums if g.startswith("sequential")) * 1e3,
                    "sequential_power_mw"),
                   ("combinational and physical", sum(sum(sums[g][1:]) for g in sums
                                                      if g.startswith("combinational") or g == "physical") * 1e3,
                    "combinational_power_mw"),
                   ("macros", sum(sums["macros"][1:]) * 1e3, "macro_power_mw")]
        rows = []
        for group, value, key in compare:
            if key not in figures:
                raise InputError(f"the sign-off report has no {key}")
            rows.append([group, f"{value:.3f}", key, f"{figures[key]:.3f}", f"{value - figures[key]:+.3f}"])
        out.append(table(["Group", "Table", "Report figure", "Report", "Difference"], rows))


def power_group(name, master):
    group = cell_group(name, master)
    if group == "spare cells":
        return "sequential: spare flops" if REGISTER.match(master) else "combinational: spare gates"
    if group == "SRAM macros":
        return "macros"
    if group in ("fill", "decap", "antenna"):
        return "physical"
    if group == "clock-tree buffers":
        return "clock network: tree buffers"
    if group == "clock gates":
        return "clock network: clock gates"
    if group == "registers":
        return "sequential: registers"
    if group == "latches":
        return "sequential: latches"
    if group == "hold buffers":
        return "combinational: hold buffers"
    if group == "ties":
        return "combinational: ties"
    if group.startswith(("buffers", "inverters")) and not ANONYMOUS.match(name) and "." not in name:
        return "combinational: added buffers and inverters"
    return "combinational: logic"


def clock_section(final, masters, latency_path, out):
    out.append(heading("Clock tree", "-"))
    final.connect(masters)
    tree = collections.Counter()
    for name, (master, _) in final.instances.items():
        if cell_group(name, master) == "clock-tree buffers":
            tree[master] += 1
    out.append(table(["Cell", "Tree buffers"], [[master, count] for master, count in sorted(tree.items())] +
                     [["total", sum(tree.values())]]))
    rows = []
    for clock in ("core_clk", "fab_clk"):
        if clock not in final.ports:
            raise InputError(f"{final.path}: no clock port {clock}")
        depths = collections.Counter()
        sram = collections.Counter()
        gated = collections.Counter()
        stack = [(clock, 0, 0)]
        seen = set()
        while stack:
            net, depth, gates = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in final.loads.get(net, []):
                if not instance:
                    continue
                master = final.instances[instance][0]
                if BUFFER.match(master):
                    stack.append((final.output_net(instance, masters)[1], depth + 1, gates))
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    stack.append((final.output_net(instance, masters)[1], depth, gates + 1))
                elif REGISTER.match(master) and pin == "CLK":
                    depths[depth] += 1
                    gated[gates] += 1
                elif MACRO.match(master):
                    sram[depth] += 1
        if not depths:
            raise InputError(f"{final.path}: {clock} reaches no register clock pin")
        rows.append([clock, sum(depths.values()), min(depths), max(depths),
                     " ".join(f"{depth}:{count}" for depth, count in sorted(depths.items())),
                     " ".join(f"{gates}:{count}" for gates, count in sorted(gated.items())),
                     " ".join(f"{depth}:{count}" for depth, count in sorted(sram.items())) or "none"])
    out.append("Depth counts the buffers and inverters from the clock port to a register clock pin, clock gates "
               "not included.\n\n")
    out.append(table(["Clock", "Registers", "Min depth", "Max depth", "Depth:registers", "Gates:registers",
                      "Depth:SRAM pins"], rows))
    if latency_path:
        lines = read_text(latency_path).splitlines()
        rows = []
        for line in lines:
            words = line.split()
            if not words or words[0] != "latency":
                continue
            if len(words) != 9:
                raise InputError(f"{latency_path}: cannot read: {line}")
            rows.append(words[1:])
        if not rows:
            raise InputError(f"{latency_path}: no latency lines")
        out.append("Register clock latency at the slow corner with extracted wires, midway between early and late "
                   "arrival, in ns. Spread is the largest less the smallest latency of the group. The clock gates are left "
                   "out, and the SRAM clock pins, on their own early branch, are shown apart.\n\n")
        out.append(table(["Clock", "Sinks", "Corner", "Pins", "Min", "Max", "Mean", "Spread"], rows))


def figures_section(figures, report, out):
    out.append(heading("Figures against the sign-off report", "-"))
    rows = []
    for label, value, key in figures:
        reported = "" if report is None or key is None else report.get("figures", {}).get(key, "")
        rows.append([label, value, key or "", reported])
    out.append(table(["Figure", "Netlists", "Report figure", "Report"], rows))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, type=Path)
    parser.add_argument("--eco", type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--power", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--latency", type=Path)
    parser.add_argument("--loop", default=r"^u_scoreboard\.g_slot\[\d+\]\.is_ready_")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef, {})
        synth = Netlist(args.flow / "1_synth.v")
        out = []
        out.append(f"Cell accounting of {args.flow}\n{'=' * (len('Cell accounting of ') + len(str(args.flow)))}\n\n")
        stages = [("1_synth", args.flow / "1_synth.v")]
        logs = collections.OrderedDict()
        for stage in FLOW_STAGES[1:]:
            path = args.flow / f"{stage}.v"
            if stage in OPTIONAL_STAGES and not path.exists():
                continue
            if not path.exists():
                raise InputError(f"missing netlist {path}")
            stages.append((stage, path))
            logs[stage] = evidence(args.flow / f"{stage}.log") if stage not in OPTIONAL_STAGES else []
        final_path = args.flow / "6_final.v"
        final = Netlist(final_path)
        if args.eco:
            stages.append(("6_final", final_path))
            for stage in ECO_STAGES:
                if not (args.eco / f"{stage}.v").exists():
                    raise InputError(f"missing netlist {args.eco / stage}.v")
                stages.append((stage, args.eco / f"{stage}.v"))
                logs[stage] = evidence(args.eco / f"{stage}.log")
        synth.connect(masters)
        classes = SynthClasses(synth, masters, args.loop)
        report = json.loads(read_text(args.report)) if args.report else None

        out.append("The synthesized netlist holds {:,} cells and {:,} SRAMs. ".format(
            sum(1 for m, _ in synth.instances.values() if not MACRO.match(m)),
            sum(1 for m, _ in synth.instances.values() if MACRO.match(m))))
        out.append("The final netlist is {} and the ECO rounds start from it.\n\n".format(final_path.name))

        reasons, unknown, classes_by_stage, buffer_roots = stage_sections(stages, masters, synth, classes, logs, out)
        reason_section(reasons, unknown, logs, out)
        class_section(classes_by_stage, buffer_roots, classes, out, args.top)
        groups = final_section(final, masters, synth, out)
        if args.power:
            power_section(args.power, report, final, out)
        clock_section(final, masters, args.latency, out)

        placed = sum(count for group, (count, _) in groups.items() if group not in ("fill", "decap", "SRAM macros"))
        area = sum(area for group, (_, area) in groups.items() if group not in ("fill", "decap", "SRAM macros"))
        rebuffers = sum(1 for name in final.instances if name.startswith("rebuffer"))
        figures = [("synthesized cells", sum(1 for m, _ in synth.instances.values() if not MACRO.match(m)), "synth_cells"),
                   ("final cells with antenna, without fill and SRAMs", placed, "placed_cells"),
                   ("final standard-cell area with antenna, um2", f"{area:.1f}", "cell_area_um2"),
                   ("rebuffer cells in the final netlist", rebuffers, None),
                   ("sg13g2_buf_1 in the final netlist", groups.get("buffers buf_1", [0])[0] + sum(
                       1 for name, (m, _) in final.instances.items()
                       if m == "sg13g2_buf_1" and cell_group(name, m) != "buffers buf_1"), None),
                   ("sg13g2_buf_1 by drive class (no tree or hold names)", groups.get("buffers buf_1", [0])[0], None)]
        figures_section(figures, report, out)
        unknown_count = len(unknown)
    except InputError as error:
        print(f"cell_accounting: FAIL {error}", file=sys.stderr)
        return 1
    sys.stdout.write("".join(out))
    if unknown_count:
        print(f"cell_accounting: {unknown_count} instances with unknown name prefixes", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
