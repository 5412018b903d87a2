#!/usr/bin/env python3

import argparse
import math
import re
import sys

UTILIZATION = 0.52
ASPECT = 1.5
# core outline fixed at RTL freeze, where the netlist gave it at UTILIZATION and ASPECT
FROZEN_CORE = (1877.28, 1251.18)
KEEPOUT = 150.0
HALO = 20.0
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 9.6
MARGIN_Y = 7.56
FETCH_CHANNEL = 160.0
LANE_CHANNEL = 60.0

PROGRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CONTEXT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
LANE = "RM_IHPSG13_2P_256x16_c2_bm_bist"

PLAIN_FLOP = "sg13g2_dfrbpq_1"
SCAN_FLOP = "sg13g2_sdfrbpq_1"

# first-cut floorplan at 1,770 x 1,180 um, scaled to the real outline
PLAN_WIDTH = 1770.0
PLAN_HEIGHT = 1180.0
PLAN_CHANNEL_MIDDLE = 601.0
PLAN_LANE_X = 100.0
CONTEXT_BELOW_MIDDLE = 21.0
CONTEXT_GAP = 100.0
LANE_TOP_GAP = 26.0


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


def netlist_instances(path, masters):
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
    found = []
    for line in open(path):
        match = instance.match(line)
        if match and match.group(1) in masters:
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    instances = netlist_instances(args.netlist, sizes)
    if not instances:
        sys.exit("floorplan: no instance of a LEF master found in " + args.netlist)

    # areas
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    macros = {PROGRAM: [], CONTEXT: [], LANE: []}
    for master, name in instances:
        width, height = sizes[master]
        if master in macros:
            macros[master].append(name)
            macro_area += width * height
        else:
            cell_area += width * height
            flops += master == PLAIN_FLOP
    expected = {PROGRAM: 2, CONTEXT: 1, LANE: 4}
    for master, count in expected.items():
        if len(macros[master]) != count:
            sys.exit(f"floorplan: {len(macros[master])} instances of {master}, expected {count}")
    scan_growth = flops * (sizes[SCAN_FLOP][0] - sizes[PLAIN_FLOP][0]) * ROW_HEIGHT
    scan_area = cell_area + scan_growth

    # outline
    # Later netlists of the frozen RTL keep the outline, and the report shows what they would give.
    core_area = (scan_area + macro_area) / UTILIZATION + KEEPOUT * KEEPOUT
    derived_width = snap(math.sqrt(ASPECT * core_area), SITE_WIDTH)
    derived_height = snap(derived_width / ASPECT, ROW_HEIGHT)
    core_width, core_height = FROZEN_CORE
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    # the keep-out takes 150 x 150 um of the core and runs on to the die edge
    keepout = (MARGIN_X + core_width - KEEPOUT, MARGIN_Y + core_height - KEEPOUT, die_width, die_height)
    free_area = core_width * core_height - KEEPOUT * KEEPOUT

    # macros, in core coordinates
    scale_x = core_width / PLAN_WIDTH
    scale_y = core_height / PLAN_HEIGHT
    program_width, program_height = sizes[PROGRAM]
    context_width, context_height = sizes[CONTEXT]
    lane_width, lane_height = sizes[LANE]

    bank_x = core_width - HALO - program_width
    middle = PLAN_CHANNEL_MIDDLE * scale_y
    top_limit = core_height - KEEPOUT - HALO - FETCH_CHANNEL / 2 - program_height
    middle = min(middle, top_limit)
    lower_bank_y = snap_down(middle - FETCH_CHANNEL / 2 - program_height, ROW_HEIGHT)
    upper_bank_y = snap_up(lower_bank_y + program_height + FETCH_CHANNEL, ROW_HEIGHT)

    # The gap between the context SRAM and the banks is the only way north for the wires east of
    # the context SRAM. With the two halos alone it overflowed at global route, so it is widened.
    context_x = bank_x - 2 * HALO - CONTEXT_GAP - context_width
    context_y = middle - CONTEXT_BELOW_MIDDLE

    upper_lane_y = snap_down(core_height - LANE_TOP_GAP - lane_height, ROW_HEIGHT)
    lower_lane_y = snap_down(upper_lane_y - LANE_CHANNEL - lane_height, ROW_HEIGHT)
    first_lane_x = PLAN_LANE_X * scale_x
    second_lane_x = first_lane_x + lane_width + HALO

    lower_bank, upper_bank = sorted(macros[PROGRAM], key=lambda name: ("_hi" in name, name))
    lanes = sorted(macros[LANE])
    places = [
        (lower_bank, bank_x, lower_bank_y, "MX"),
        (upper_bank, bank_x, upper_bank_y, "R0"),
        (macros[CONTEXT][0], context_x, context_y, "R180"),
        (lanes[0], first_lane_x, lower_lane_y, "MX"),
        (lanes[1], first_lane_x, upper_lane_y, "R0"),
        (lanes[2], second_lane_x, lower_lane_y, "MX"),
        (lanes[3], second_lane_x, upper_lane_y, "R0"),
    ]
    boxes = []
    for name, x, y, orientation in places:
        master = next(m for m, names in macros.items() if name in names)
        width, height = sizes[master]
        x = snap_down(x, SITE_WIDTH) + MARGIN_X
        y = snap_down(y, ROW_HEIGHT) + MARGIN_Y
        boxes.append((name, master, x, y, x + width, y + height, orientation))
    for index, first in enumerate(boxes):
        if first[2] < MARGIN_X or first[3] < MARGIN_Y or first[4] > die_width - MARGIN_X or first[5] > die_height - MARGIN_Y:
            sys.exit(f"floorplan: {first[0]} lies outside the core")
        if first[4] > keepout[0] - HALO and first[5] > keepout[1] - HALO:
            sys.exit(f"floorplan: {first[0]} reaches into the keep-out")
        for second in boxes[index + 1:]:
            apart_x = first[2] >= second[4] + HALO or second[2] >= first[4] + HALO
            apart_y = first[3] >= second[5] + HALO or second[3] >= first[5] + HALO
            if not (apart_x or apart_y):
                sys.exit(f"floorplan: {first[0]} and {second[0]} are closer than the halo")

    # pin edges: launch west, issue east within the fetch channel's span, texture, compare and the
    # core clock south, AHB north, and test north but west of AHB
    # Issue pins beside the banks are reached only through the 20 um column east of them.
    issue_low = boxes[0][5]
    issue_high = boxes[1][3]
    half = round(die_width / 2)
    pin_sides = [
        ("vtx_* frag_*", "left:*"),
        ("issue_*", f"right:{issue_low:.0f}-{issue_high:.0f}"),
        ("tex_* cmp_* core_clk core_rst_n", "bottom:*"),
        ("ahb_* fab_clk fab_rst_n", f"top:{half}-{keepout[0] - HALO:.0f}"),
        ("scan_* test_mode", f"top:{HALO:.0f}-{half - HALO:.0f}"),
    ]

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by flow/floorplan.py from " + args.netlist + "\n")
        tcl.write(f"set die_area {{0 0 {die_width:.2f} {die_height:.2f}}}\n")
        tcl.write(f"set core_area {{{MARGIN_X:.2f} {MARGIN_Y:.2f} {die_width - MARGIN_X:.2f} {die_height - MARGIN_Y:.2f}}}\n")
        tcl.write("set keepout {%.2f %.2f %.2f %.2f}\n" % keepout)
        tcl.write(f"set halo {HALO}\n")
        tcl.write("set pin_sides {\n")
        for patterns, side in pin_sides:
            tcl.write(f"    {{{patterns}}} {side}\n")
        tcl.write("}\n")
        tcl.write("set macro_places {\n")
        for name, master, x1, y1, x2, y2, orientation in boxes:
            tcl.write(f"    {{{name}}} {{{x1:.2f} {y1:.2f} {orientation}}}\n")
        tcl.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\n")
        report.write(f"standard cells {len(instances) - 7}, of which {flops} registers\n")
        report.write(f"standard-cell area {cell_area:.0f} um2\n")
        report.write(f"scan growth {flops} x ({sizes[SCAN_FLOP][0]:.2f} - {sizes[PLAIN_FLOP][0]:.2f}) x {ROW_HEIGHT} = {scan_growth:.0f} um2\n")
        report.write(f"standard-cell area after scan {scan_area:.0f} um2\n")
        report.write(f"SRAM area {macro_area:.0f} um2\n")
        report.write(f"core area ({scan_area:.0f} + {macro_area:.0f}) / {UTILIZATION} + {KEEPOUT:.0f} x {KEEPOUT:.0f} = {core_area:.0f} um2\n")
        report.write(f"core from this netlist {derived_width:.2f} x {derived_height:.2f} um, frozen core kept\n")
        report.write(f"core {core_width:.2f} x {core_height:.2f} um ({core_width * core_height:.0f} um2, aspect {core_width / core_height:.3f})\n")
        report.write(f"die {die_width:.2f} x {die_height:.2f} um\n")
        report.write(f"utilization outside the keep-out {(scan_area + macro_area) / free_area:.4f}\n")
        for name, master, x1, y1, x2, y2, orientation in boxes:
            report.write(f"macro {name} {master} {orientation} ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f})\n")
        for patterns, side in pin_sides:
            report.write(f"pins {patterns}: {side}\n")


if __name__ == "__main__":
    main()
