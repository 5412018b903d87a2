#!/usr/bin/env python3

import argparse
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.015
KEEPOUT = 150.0
CHAINS = {index: "core_clk" for index in range(8)}
CHAINS[8] = "fab_clk"
LOW_LAYERS = {"Metal1", "Metal2", "Metal3"}
TOP_LAYER = "Metal5"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# DEF orientations: N is R0, S is R180, FS is MX, FN is MY
TURNED = {"W", "E", "FW", "FE"}
PROGRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CONTEXT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
LANE = "RM_IHPSG13_2P_256x16_c2_bm_bist"

PIN_SIDES = [
    (r"^(vtx_|frag_)", "left"),
    (r"^issue_", "right"),
    (r"^(tex_|cmp_|core_clk$|core_rst_n$)", "bottom"),
    (r"^(ahb_|fab_clk$|fab_rst_n$)", "top"),
    (r"^(scan_|test_mode$)", "top"),
]


class Design:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not units or not die:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.dbu = float(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, y / self.dbu + 3.78))
        self.components = {}
        for entry in section(text, "COMPONENTS").split(";"):
            name = re.match(r"\s*- (\S+) (\S+)", entry)
            if not name:
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if placed:
                x, y, orientation = int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu, placed.group(3)
            else:
                x, y, orientation = None, None, None
            self.components[name.group(1)] = (name.group(2), x, y, orientation)
        self.blockages = []
        for kind, x1, y1, x2, y2 in re.findall(
                r"- (LAYER \S+|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
            self.blockages.append((kind.replace("LAYER ", ""), *(int(value) / self.dbu for value in (x1, y1, x2, y2))))
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            if name and "USE POWER" not in entry and "USE GROUND" not in entry:
                if not placed:
                    raise ValueError(f"{path}: pin {name.group(1)} is not placed")
                self.pins[name.group(1)] = (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu,
                                            layer.group(1) if layer else "")
        self.nets = {}
        self.pin_nets = {}
        self.port_nets = {}
        for entry in section(text, "NETS").split(";"):
            name = re.search(r"^\s*- (\S+)", entry)
            if not name:
                continue
            net = name.group(1)
            connections = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            self.nets[net] = connections
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_nets[pin] = net
                else:
                    self.pin_nets[(instance, pin)] = net
        self.special_wires = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"(Metal\d|TopMetal\d) \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                section(text, "SPECIALNETS")):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            self.special_wires.append((layer, *(int(value) / self.dbu for value in (x1, y1, x2, y2))))
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section(text, "NETS")))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def box_of(design, sizes, name):
    master, x, y, orientation = design.components[name]
    width, height = sizes[master]
    if orientation in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(floorplan, sizes, failures):
    keepout = keepout_box(floorplan, failures)
    used = 0.0
    for name, (master, x, y, orientation) in floorplan.components.items():
        if master not in sizes:
            failures.append(f"utilization: {master} of {name} is in no LEF")
            return
        width, height = sizes[master]
        used += width * height
    rows = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in floorplan.rows)
    macros = [box_of(floorplan, sizes, name) for name, (master, *_) in floorplan.components.items()
              if master.startswith("RM_IHPSG13")]
    core_x1 = min(row[0] for row in floorplan.rows)
    core_y1 = min(row[1] for row in floorplan.rows)
    core_x2 = max(row[2] for row in floorplan.rows)
    core_y2 = max(row[3] for row in floorplan.rows)
    core = (core_x2 - core_x1) * (core_y2 - core_y1)
    if keepout:
        core -= (min(keepout[2], core_x2) - keepout[0]) * (min(keepout[3], core_y2) - keepout[1])
    utilization = used / core
    print(f"utilization at the floorplan: {utilization:.4f} of {core:.0f} um2 ({len(macros)} macros, rows {rows:.0f} um2)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization {utilization:.4f} is not within {UTILIZATION_TOLERANCE} of {UTILIZATION}")


def keepout_box(design, failures):
    placement = [blockage[1:] for blockage in design.blockages if blockage[0] == "PLACEMENT"]
    die_x2, die_y2 = design.die[2], design.die[3]
    for box in placement:
        if box[2] >= die_x2 and box[3] >= die_y2 and box[2] - box[0] >= KEEPOUT and box[3] - box[1] >= KEEPOUT:
            return box
    failures.append("keep-out: no placement blockage of 150 x 150 um at the north-east corner")
    return None


def check_keepout(design, sizes, failures):
    keepout = keepout_box(design, failures)
    if not keepout:
        return
    for layer in sorted(LOW_LAYERS):
        if not any(kind == layer and blockage[0] <= keepout[0] and blockage[1] <= keepout[1]
                   and blockage[2] >= keepout[2] and blockage[3] >= keepout[3]
                   for kind, *blockage in design.blockages):
            failures.append(f"keep-out: no routing blockage on {layer}")
    for row in design.rows:
        if overlaps(row, keepout):
            failures.append(f"keep-out: a row reaches into it at y {row[1]:.2f}")
            break
    unplaced = [name for name, (master, x, *_) in design.components.items() if x is None]
    if unplaced:
        failures.append(f"placement: {len(unplaced)} cells unplaced, such as {unplaced[0]}")
    inside = [name for name in design.components if name not in unplaced and overlaps(box_of(design, sizes, name), keepout)]
    for name in inside[:10]:
        failures.append(f"keep-out: cell {name} lies inside it")
    for layer, *wire in design.special_wires:
        if layer in LOW_LAYERS and overlaps(wire, keepout):
            failures.append(f"keep-out: a supply wire on {layer} runs inside it")
            break
    print(f"keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f}): {len(inside)} cells inside")


def check_pins(design, failures):
    die_x1, die_y1, die_x2, die_y2 = design.die
    keepout = keepout_box(design, [])
    for name, (x, y, layer) in design.pins.items():
        distances = {"left": x - die_x1, "right": die_x2 - x, "bottom": y - die_y1, "top": die_y2 - y}
        side = min(distances, key=distances.get)
        if distances[side] > 1.0:
            side = "inside"
        wanted = next((edge for pattern, edge in PIN_SIDES if re.search(pattern, name.replace("\\", ""))), None)
        if wanted is None:
            failures.append(f"pin {name}: no side is set for it")
        elif side != wanted:
            failures.append(f"pin {name} is on the {side} edge, not the {wanted}")
        if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
            failures.append(f"pin {name} is on {layer}, above {TOP_LAYER}")
        if keepout and keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]:
            failures.append(f"pin {name} lies on the keep-out")
    bus = [x for name, (x, y, layer) in design.pins.items() if name.startswith("ahb_")]
    test = [x for name, (x, y, layer) in design.pins.items() if name.startswith(("scan_", "test_mode"))]
    if bus and test and max(test) >= min(bus):
        failures.append("pins: the scan and test pins are not west of the AHB pins")
    print(f"pins: {len(design.pins)} placed")


def check_macros(design, sizes, failures):
    macros = {name: (master, x, y, orientation) for name, (master, x, y, orientation) in design.components.items()
              if master.startswith("RM_IHPSG13")}
    by_master = {}
    for name, (master, x, y, orientation) in macros.items():
        by_master.setdefault(master, []).append((y, name, orientation))
        if orientation in TURNED:
            failures.append(f"macro {name} is turned by 90 degrees ({orientation})")
    expected = {PROGRAM: 2, CONTEXT: 1, LANE: 4}
    for master, count in expected.items():
        if len(by_master.get(master, [])) != count:
            failures.append(f"macros: {len(by_master.get(master, []))} of {master}, expected {count}")
            return
    lower, upper = sorted(by_master[PROGRAM])
    if lower[2] != "FS" or upper[2] != "N":
        failures.append(f"program banks: lower {lower[2]} and upper {upper[2]}, expected FS (MX) and N (R0)")
    if macros[lower[1]][1] != macros[upper[1]][1]:
        failures.append("program banks: bit columns do not line up in x")
    context = by_master[CONTEXT][0]
    if context[2] != "S":
        failures.append(f"context SRAM is {context[2]}, expected S (R180) with its pins north")
    lanes = sorted(by_master[LANE], key=lambda lane: (macros[lane[1]][1], lane[0]))
    for lower_lane, upper_lane in (lanes[0:2], lanes[2:4]):
        if lower_lane[2] != "FS" or upper_lane[2] != "N":
            failures.append(f"lane pair {lower_lane[1]} and {upper_lane[1]}: {lower_lane[2]} and {upper_lane[2]}, expected FS (MX) and N (R0)")
    print(f"macros: {len(macros)} checked")


def check_chains(design, failures):
    masters = {name: master for name, (master, *_) in design.components.items()}

    def driver_input(net):
        # the input of the buffer, inverter or clock gate that drives the net, if any
        for instance, pin in design.nets.get(net, []):
            master = masters.get(instance, "")
            if pin in ("X", "Y") and re.match(r"sg13g2_(buf|inv)_", master):
                return design.pin_nets.get((instance, "A"))
            if pin == "GCLK" and master.startswith("sg13g2_slgcp"):
                return design.pin_nets.get((instance, "CLK"))
        return None

    def clock_of(flop):
        net = design.pin_nets.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for instance, pin in design.nets.get(net, []) if instance == "PIN"]
            if ports:
                return ports[0]
            net = driver_input(net)
        return None

    def through_repeaters(net, seen):
        # the nets that a net reaches through buffers and inverters that repair may have put on it
        reached = [net]
        for instance, pin in design.nets.get(net, []):
            if pin == "A" and re.match(r"sg13g2_(buf|inv)_", masters.get(instance, "")) and instance not in seen:
                seen.add(instance)
                output = design.pin_nets.get((instance, "X")) or design.pin_nets.get((instance, "Y"))
                if output:
                    reached += through_repeaters(output, seen)
        return reached

    def scan_loads(net):
        return [instance for reached in through_repeaters(net, set())
                for instance, pin in design.nets.get(reached, []) if pin == "SCD"]

    def reaches_port(net, port):
        return any(instance == "PIN" and pin == port
                   for reached in through_repeaters(net, set()) for instance, pin in design.nets.get(reached, []))

    flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdf")}
    chained = set()
    for index, clock in CHAINS.items():
        net = design.port_nets.get(f"scan_in\\[{index}\\]") or design.port_nets.get(f"scan_in[{index}]")
        port = f"scan_out\\[{index}\\]" if f"scan_out\\[{index}\\]" in design.port_nets else f"scan_out[{index}]"
        chain = []
        while net is not None and not reaches_port(net, port):
            loads = scan_loads(net)
            if len(loads) != 1:
                failures.append(f"chain {index}: {len(loads)} scan inputs after {chain[-1] if chain else 'scan_in'}")
                break
            flop = loads[0]
            if flop in chained:
                failures.append(f"chain {index}: {flop} is reached twice")
                break
            chain.append(flop)
            chained.add(flop)
            net = design.pin_nets.get((flop, "Q"))
        else:
            if net is None:
                failures.append(f"chain {index}: broken after {chain[-1] if chain else 'scan_in'}")
        clocks = {clock_of(flop) for flop in chain}
        if clocks != {clock}:
            failures.append(f"chain {index}: clocks {sorted(str(c) for c in clocks)}, expected {clock} alone")
        if chain and re.search(r"\.stage1\b", chain[-1]):
            failures.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        spares = sum(1 for flop in chain if flop.startswith("spare_"))
        print(f"chain {index}: {len(chain)} registers on {','.join(sorted(str(c) for c in clocks))}, {spares} of them spare")
    unchained = flops - chained
    if unchained:
        failures.append(f"scan: {len(unchained)} scan registers on no chain, such as {sorted(unchained)[0]}")
    spare_flops = {name for name in flops if name.startswith("spare_")}
    print(f"spare flops: {len(spare_flops)}, {len(spare_flops & chained)} on chains")
    plain = [name for name, master in masters.items() if re.match(r"sg13g2_df", master)]
    if plain:
        failures.append(f"scan: {len(plain)} registers without scan, such as {plain[0]}")


def check_layers(settings, design, failures):
    ranges = []
    for path in settings:
        ranges += re.findall(r"set_routing_layers[^\n]*-signal (\S+)-(\S+)", open(path).read())
    if not ranges:
        failures.append("settings: no set_routing_layers -signal")
    for low, high in ranges:
        if high != TOP_LAYER or low != "Metal2":
            failures.append(f"settings: signal layers {low} to {high}, expected Metal2 to {TOP_LAYER}")
    for layer in design.signal_layers:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER):
            failures.append(f"routing: a signal wire on {layer}")
    print(f"settings: signal layers {', '.join(f'{low}-{high}' for low, high in ranges)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed design")
    parser.add_argument("--floorplan", required=True, help="design at the floorplan, after the scan swap")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    args = parser.parse_args()

    try:
        sizes = lef_sizes(args.lef)
        design = Design(args.placed)
        floorplan = Design(args.floorplan)
    except (OSError, ValueError) as error:
        print(f"check_floorplan: cannot run: {error}")
        sys.exit(2)
    if not design.components or not design.nets:
        print("check_floorplan: cannot run: the design has no components or nets")
        sys.exit(2)

    failures = []
    check_utilization(floorplan, sizes, failures)
    check_keepout(design, sizes, failures)
    check_pins(design, failures)
    check_macros(design, sizes, failures)
    check_chains(design, failures)
    check_layers(args.settings, design, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"floorplan and scan checks: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
