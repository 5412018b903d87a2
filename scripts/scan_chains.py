#!/usr/bin/env python3

import argparse
import re
import sys

# scan flop outputs and their polarity
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
SCAN_OUTPUTS = {"Q": 0, "Q_N": 1}
REGISTER = re.compile(r"^sg13g2_s?df\w+$")

# cells that pass a scan or clock signal from input to output, with the inversion
PASS_CELLS = [
    (re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", 0),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", 1),
]
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")


class Netlist:
    def __init__(self, path, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        modules = dict(re.findall(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, flags=re.S))
        if top not in modules:
            raise ValueError(f"{path}: no module {top}")
        statements = split_statements(modules[top])
        self.parent = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        # the first statement is the port list
        for statement in statements[1:]:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout"):
                for name in declared(statement):
                    (self.inputs if keyword == "input" else self.outputs).update(name)
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.join(net_name(left), net_name(right))
            else:
                self.instance(statement)
        self.loads = {}
        self.drivers = {}
        for instance, pins in self.pins.items():
            cell = self.cells[instance]
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                if pin in output_pins(cell):
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for name in self.outputs:
            self.loads.setdefault(self.find(name), []).append(("PORT", name))
        self.input_nets = {self.find(name): name for name in self.inputs}

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        cell, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        self.cells[name] = cell
        if not (SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell) or any(rule[0].match(cell) for rule in PASS_CELLS)):
            return
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            pins[pin] = net_name(net) if net.strip() else None
        self.pins[name] = pins

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        return None if net is None else self.find(net)

    def reach(self, net):
        # scan inputs and output ports that a net reaches through buffers and inverters
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, polarity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance == "PORT":
                    found.append(("PORT", pin, polarity))
                    continue
                cell = self.cells[instance]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append((instance, pin, polarity))
                for pattern, input_pin, output_pin, inversion in PASS_CELLS:
                    if pattern.match(cell) and pin == input_pin:
                        output = self.net(instance, output_pin)
                        if output is not None:
                            stack.append((output, polarity ^ inversion))
        return found

    def clock_port(self, instance):
        net = self.net(instance, "CLK")
        for _ in range(100):
            if net is None:
                return None
            if net in self.input_nets:
                return self.input_nets[net]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver, pin = drivers[0]
            cell = self.cells[driver]
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.net(driver, "CLK")
                continue
            following = [rule for rule in PASS_CELLS if rule[0].match(cell) and pin == rule[2]]
            if not following:
                return None
            net = self.net(driver, following[0][1])
        return None


def split_statements(body):
    # escaped names end at white space and may hold any other character
    statements = []
    current = []
    index = 0
    while index < len(body):
        character = body[index]
        if character == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


def declared(statement):
    words = statement.split(None, 1)[1]
    width = re.match(r"\s*(?:wire\s+|logic\s+|reg\s+)?\[(\d+):(\d+)\]\s*(.*)", words, flags=re.S)
    names = []
    if width:
        high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
        for name in re.split(r"\s*,\s*", rest.strip()):
            step = 1 if high >= low else -1
            names.append({f"{unescape(name)}[{bit}]" for bit in range(low, high + step, step)})
    else:
        words = re.sub(r"^\s*(wire|logic|reg)\s+", "", words)
        for name in re.split(r"\s*,\s*", words.strip()):
            names.append({unescape(name)})
    return names


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def net_name(text):
    text = text.strip()
    if text.startswith("{"):
        raise ValueError(f"concatenation on a scan or clock pin: {text[:80]}")
    if re.match(r"^\d*'[bhdo]", text):
        return "CONSTANT " + text
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def output_pins(cell):
    if SCAN_FLOP.match(cell):
        return set(SCAN_OUTPUTS)
    if CLOCK_GATE.match(cell):
        return {"GCLK"}
    for pattern, _, output_pin, _ in PASS_CELLS:
        if pattern.match(cell):
            return {output_pin}
    return set()


def trace(netlist, index, errors):
    start = netlist.find(f"scan_in[{index}]")
    chain = []
    polarity = 0
    net = start
    on_chain = set()
    while True:
        found = netlist.reach(net)
        flops = [entry for entry in found if entry[0] != "PORT"]
        ports = [entry for entry in found if entry[0] == "PORT" and entry[1].startswith("scan_out[")]
        where = f"after {chain[-1]}" if chain else "at its scan input"
        if len(flops) > 1:
            errors.append(f"chain {index}: forks {where} into {len(flops)} scan inputs")
            return chain, polarity
        if flops and ports:
            errors.append(f"chain {index}: {ports[0][1]} taps the chain {where}")
            return chain, polarity
        if not flops:
            if not ports:
                errors.append(f"chain {index}: broken {where}, no scan input or scan_out follows")
            elif ports[0][1] != f"scan_out[{index}]" or len(ports) > 1:
                errors.append(f"chain {index}: ends at {', '.join(port[1] for port in ports)}")
            else:
                polarity ^= ports[0][2]
            return chain, polarity
        instance, _, inversion = flops[0]
        if instance in on_chain:
            errors.append(f"chain {index}: loops back to {instance}")
            return chain, polarity
        on_chain.add(instance)
        chain.append(instance)
        polarity ^= inversion
        outputs = [(pin, netlist.net(instance, pin)) for pin in SCAN_OUTPUTS if netlist.net(instance, pin)]
        following = [(pin, output) for pin, output in outputs if netlist.reach(output)]
        if not following:
            errors.append(f"chain {index}: broken after {instance}, its output reaches no scan input or scan_out")
            return chain, polarity
        pin, net = following[0]
        polarity ^= SCAN_OUTPUTS[pin]


def stop(message):
    # a check that cannot run exits with 2, apart from the 1 of a failed check
    print(message, file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="tsq")
    parser.add_argument("--plusargs", help="write the chain lengths, clocks and inversions for the shift testbench")
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.top)
    except (OSError, ValueError) as error:
        stop(f"scan chains: {error}")

    count = len([name for name in netlist.inputs if re.match(r"^scan_in\[\d+\]$", name)])
    if count == 0:
        stop(f"scan chains: {args.netlist} has no scan_in port")

    errors = []
    chains = []
    for index in range(count):
        chain, polarity = trace(netlist, index, errors)
        clocks = sorted({netlist.clock_port(instance) or "unknown" for instance in chain})
        if len(clocks) > 1:
            errors.append(f"chain {index}: mixes clocks {' '.join(clocks)}")
        if "unknown" in clocks:
            errors.append(f"chain {index}: a register clock does not trace back to a clock port")
        chains.append((index, chain, polarity, clocks[0] if clocks else "none"))

    # every register must be on exactly one chain
    chained = {instance for _, chain, _, _ in chains for instance in chain}
    registers = [name for name, cell in netlist.cells.items() if REGISTER.match(cell)]
    unchained = [name for name in registers if name not in chained]
    if unchained:
        errors.append(f"{len(unchained)} registers are on no chain, first {unchained[0]}")

    for index, chain, polarity, clock in chains:
        first = chain[0] if chain else "-"
        last = chain[-1] if chain else "-"
        spares = sum(1 for instance in chain if instance.startswith("spare_"))
        print(f"chain {index} clock {clock} length {len(chain)} spare {spares} inverted {polarity} first {first} last {last}")
    spares = [name for name in registers if name.startswith("spare_")]
    print(f"registers {len(registers)} chained {len(chained)}, of them spare {len(spares)}")

    if errors:
        for error in errors:
            print(f"FAIL {error}")
        print("scan chains: FAIL")
        sys.exit(1)

    if args.plusargs:
        with open(args.plusargs, "w") as output:
            output.write(f"+chains={count}\n")
            for index, chain, polarity, clock in chains:
                output.write(f"+length{index}={len(chain)} +inverted{index}={polarity} +fabric{index}={int(clock == 'fab_clk')}\n")
    print("scan chains: PASS")


if __name__ == "__main__":
    main()
