#!/usr/bin/env python3
"""Floorplan of one level, written as Tcl and make settings for the layout flow."""

import argparse
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M5_PITCH = 0.048
PROCS = os.path.dirname(os.path.abspath(__file__))

PARTITION = "ftl_channel"
PARTITION_COUNT = 4
PARTITION_CHANNEL = 8.0
PARTITION_ASPECT = 175.0 / 85.0

TOP_EDGE_GAP = 2.16
SRAM_HALO = 2.0
SRAM_PAIR_CHANNEL = 12.0
# the top's core M5 supply straps (flow/ftl_quad/pdn.tcl), and where the first
# of them should fall inside the rows of an SRAM pair's channel
M5_STRAP_PITCH = 4.32
M5_STRAP_OFFSET = 1.08
CHANNEL_STRAP_INSET = 1.9
NORTH_STRIP = 52.0
# The channels between the partitions are blocked, so the top's cells must fit
# into the rows of the north strip at about this density. At 0.75 the strip,
# not the 62% target, set the core's height, and with the taller partition the
# top's utilization read 56.7% at placement, under the lower bound of 57%.
STRIP_DENSITY = 0.80
# A band of rows between the core's south edge and the partitions holds the
# buffers of the flash ports, each below the partition pin it serves. It
# takes half of the top's south core margin, so that the partitions and the
# north strip stay where they were. Four row pairs keep the rails' order;
# the row right under each partition is cut (partition_halo.tcl), so seven
# rows hold cells.
PARTITION_LIFT = 2.16

# Taps, tie and repair buffers grow the cell area of the scan netlist in
# placement: by 3% in the partition and 12% at the top, whose wires are longer,
# in the first placements of both levels.
PLACEMENT_GROWTH = {"ftl_channel": 1.03, "ftl_quad": 1.12}

# After placement the clock trees, the scan-enable tree and hold repair add
# about 7% to the partition's cell area (69.8% placed and 74.7% routed at the
# same core, in the runs of the routed partition before this setting). The
# partition's core is made taller by this much, its width kept, so that the
# routed partition, which the specification's utilization describes, lands
# near its target; its pins and the top's channels stay where they were.
PARTITION_ROUTED_GROWTH = 1.07

# Utilization targets of the specification
UTILIZATION = {"ftl_channel": 0.68, "ftl_quad": 0.62}

# Outlines frozen at RTL freeze (die, then core, in um). The plans below still
# size each level from its netlist, but only to report how the frozen outline
# compares. The partition's die ends 4 nm short of its core's east margin, so
# that its area stays within the frozen 16,697 um2. The top's core reaches
# 2.16 um from the south edge of its die, for the band of flash port buffers
# below the partitions.
FROZEN = {
    "ftl_channel": ([0.0, 0.0, 88.34, 189.0], [2.16, 2.16, 86.184, 186.84]),
    "ftl_quad": ([0.0, 0.0, 391.608, 267.3], [4.32, 2.16, 387.288, 262.98]),
}

TAG_MASTER = "fakeram7_256x34"
DATA_MASTER = "fakeram_256x64"

# Pin sides by port prefix; the first prefix that fits a port decides
PARTITION_SOUTH = ["tx_dq", "tx_ctrl", "txclk_fwd", "txclk", "txrst_n",
                   "rx_dq", "rx_dv", "rclk", "rxrst_n"]
PARTITION_NORTH = ["rd_", "pe_", "pd_", "cw_", "cpl_", "crd_", "cfg_",
                   "core_clk", "core_rst_n", "scan_", "test_mode"]

# North edge of the top in shares of its width: AXI over the miss unit (west),
# request and command over the lookup pipeline (centre), program data beside
# it, and the decoder port over the codeword merge (east).
TOP_NORTH = [
    ("axi_", 0.04, 0.40),
    ("core_clk", 0.40, 0.44),
    ("core_rst_n", 0.40, 0.44),
    ("req_", 0.44, 0.56),
    ("cmd_", 0.56, 0.68),
    ("pd_", 0.68, 0.78),
    ("dec_", 0.78, 0.96),
]
TOP_WEST = ["apb_", "pclk", "presetn", "scan_", "test_mode"]


def snap(value, step, up=True):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 3)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def lef_pins(paths, macro_name):
    """Centre and layer of each pin of one macro, from the first rectangle of its port."""
    pins = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro != macro_name:
                    continue
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif pin and len(words) >= 2 and words[0] == "LAYER":
                    layer = words[1]
                elif pin and len(words) >= 5 and words[0] == "RECT" and pin not in pins:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    pins[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2, x1 - x0, y1 - y0)
                elif pin and words[:2] == ["END", pin]:
                    pin = None
    return pins


def netlist_masters(path):
    """Instance count per master in a flat structural netlist."""
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "inout"):
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def top_ports(path, prefix):
    """Port bits of a flat netlist's module whose names begin with prefix."""
    ports = set()
    pattern = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if not found or not found.group(5).startswith(prefix):
                continue
            name = found.group(5)
            if found.group(2):
                high, low = int(found.group(3)), int(found.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def frozen_outline(level, width, height):
    """The frozen die and core, after a report of the core that the netlist asks for."""
    die, core = FROZEN[level]
    frozen_width = core[2] - core[0]
    frozen_height = core[3] - core[1]
    print(f"{level}: netlist asks for a core of {width:.2f} x {height:.2f} um, "
          f"frozen core {frozen_width:.2f} x {frozen_height:.2f} um", file=sys.stderr)
    if width * height > frozen_width * frozen_height * 1.05:
        sys.exit(f"floorplan: {level} needs more than 5% over its frozen core")
    return list(die), list(core)


def area_of(counts, sizes, growth, skip=()):
    """Cell area as placed: flops as their scan twins, with taps and repair buffers."""
    cells = 0.0
    macros = {}
    for master, count in counts.items():
        if master in skip:
            continue
        if master.startswith("DFFHQNx"):
            master = master.replace("DFFHQNx", "SDFHx")
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        width, height = sizes[master]
        if height > 2 * ROW_HEIGHT:
            macros[master] = (count, width, height)
        else:
            cells += count * width * height
    return cells * growth, macros


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def partition_plan(args, sizes):
    counts = netlist_masters(args.netlist)
    cells, macros = area_of(counts, sizes, PLACEMENT_GROWTH[args.level])
    macro_area = sum(count * width * height for count, width, height in macros.values())
    core_area = (cells + macro_area) / args.utilization
    width = snap(math.sqrt(core_area / PARTITION_ASPECT), SITE_WIDTH * 4)
    height = snap(core_area * PARTITION_ROUTED_GROWTH / width, ROW_HEIGHT * 2)
    die, core = frozen_outline(args.level, width, height)
    plan = {
        "level": args.level,
        "die": die,
        "core": core,
        "cell_area": round(cells, 1),
        "macro_area": round(macro_area, 1),
        "utilization": args.utilization,
        "pins": {"south": PARTITION_SOUTH, "north": PARTITION_NORTH},
    }

    pins = [
        "# Generated by flow/floorplan.py; edit the generator, not this file",
        f"source {PROCS}/pin_procs.tcl",
        "",
        "# flash side",
    ]
    pins += [f"add_side {{{prefix}*}} bottom" for prefix in PARTITION_SOUTH]
    pins += ["", "# core side, scan and test"]
    pins += [f"add_side {{{prefix}*}} top" for prefix in PARTITION_NORTH]
    pins += ["", "check_sides_complete",
             "place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192 -corner_avoidance 2"]
    write(os.path.join(args.out, "pins.tcl"), "\n".join(pins) + "\n")

    if macros:
        sys.exit(f"floorplan: the partition holds no macros, found {sorted(macros)}")
    macro_lines = ["# Generated by flow/floorplan.py; edit the generator, not this file"]
    write_macro_script(args.out, macro_lines)
    return plan


def top_plan(args, sizes):
    with open(args.partition_plan) as handle:
        partition = json.load(handle)
    part_width = partition["die"][2]
    part_height = partition["die"][3]

    counts = netlist_masters(args.netlist)
    cells, macros = area_of(counts, sizes, PLACEMENT_GROWTH[args.level], skip=(PARTITION,))
    if counts.get(PARTITION, 0) != PARTITION_COUNT:
        sys.exit(f"floorplan: expected {PARTITION_COUNT} instances of {PARTITION}, "
                 f"found {counts.get(PARTITION, 0)}")
    for master in (TAG_MASTER, DATA_MASTER):
        if macros.get(master, (0,))[0] != 8:
            sys.exit(f"floorplan: expected 8 instances of {master}")
    sram_area = sum(count * width * height for count, width, height in macros.values())

    # Each partition's origin lies on the site grid and on the M5 track grid,
    # so that its M5 pins lie on the top's tracks. Off those tracks the router
    # reached the pins of three partitions only through some 300 spacing
    # violations each along their north edges.
    partition_step = math.lcm(round(SITE_WIDTH * 4 * 1000), round(M5_PITCH * 1000)) / 1000
    partition_pitch = snap(part_width + PARTITION_CHANNEL, partition_step)
    channel = round(partition_pitch - part_width, 3)
    row_width = PARTITION_COUNT * part_width + (PARTITION_COUNT - 1) * channel
    core_width = snap(row_width + 2 * TOP_EDGE_GAP, SITE_WIDTH * 4)
    # The partitions and their channels are not the top's to fill, so the
    # utilization counts top cells and SRAMs over the core less the partitions.
    partition_area = PARTITION_COUNT * part_width * part_height
    core_area = partition_area + (cells + sram_area) / args.utilization
    # The strip holds the SRAM row with its halos and, below it, a band of rows
    # for the logic that the rows beside the SRAMs cannot take.
    tag_width, tag_height = sizes[TAG_MASTER]
    data_width, data_height = sizes[DATA_MASTER]
    sram_row_height = max(tag_height, data_height) + 2 * SRAM_HALO
    sram_row_free = (core_width - 8 * (tag_width + data_width + 4 * SRAM_HALO)) * sram_row_height
    band = max(0.0, (cells / STRIP_DENSITY - sram_row_free) / core_width)
    strip = max(NORTH_STRIP, SRAM_HALO + band + sram_row_height)
    core_height = max(core_area / core_width, PARTITION_LIFT + part_height + strip)
    core_height = snap(core_height, ROW_HEIGHT * 2)
    die, core = frozen_outline(args.level, core_width, core_height)
    core_width = round(core[2] - core[0], 3)
    x0 = core[0]
    y0 = core[1]

    macro_lines = ["# Generated by flow/floorplan.py; edit the generator, not this file"]

    # partitions in a row above the band of flash port buffers
    spans = []
    partition_y = round(y0 + PARTITION_LIFT, 3)
    x = snap(x0 + (core_width - row_width) / 2, partition_step, up=False)
    for index in range(PARTITION_COUNT):
        macro_lines.append(f"place_partition u_chan{index} {x:.3f} {partition_y:.3f}")
        spans.append((x, x + part_width))
        x = round(x + partition_pitch, 3)

    # SRAMs in one row along the north edge, in facing pairs per bank and way:
    # tag mirrored (pins east), data unmirrored (pins west), compare between.
    # The rows in each pair's channel are fed only by the core's M5 supply
    # straps that fall inside them, on a 4.32 um pitch, so every pair stands
    # at the same phase of that pitch, with a strap about 1.9 um inside each
    # end of the rows. With one strap in the middle, the rows' far ends read
    # 2.6% of static drop at the top against its 2% share.
    pair_width = tag_width + SRAM_PAIR_CHANNEL + data_width
    pair_pitch = snap(pair_width + 2 * SRAM_HALO, M5_STRAP_PITCH)
    bank_width = 3 * pair_pitch + pair_width
    centre = (core[0] + core[2]) / 2
    sram_top = core[3] - SRAM_HALO
    # The SRAM pins lie on M4 at 0.048 um steps from the macro's origin, so the
    # origin goes on that track grid, or the router finds no access to them.
    sram_y = snap(sram_top - max(tag_height, data_height), M4_PITCH, up=False)
    slots = []
    for bank in range(2):
        if bank == 0:
            start = centre - SRAM_PAIR_CHANNEL / 2 - bank_width
        else:
            start = centre + SRAM_PAIR_CHANNEL / 2
        rows_start = start + tag_width + SRAM_HALO
        phase = (rows_start + CHANNEL_STRAP_INSET - core[0] - M5_STRAP_OFFSET) % M5_STRAP_PITCH
        start -= phase if phase < M5_STRAP_PITCH / 2 else phase - M5_STRAP_PITCH
        for way in range(4):
            left = start + way * pair_pitch
            tag_x = snap(left, SITE_WIDTH * 4)
            data_x = snap(left + tag_width + SRAM_PAIR_CHANNEL, SITE_WIDTH * 4)
            slots.append((bank, way, tag_x, data_x))
            macro_lines.append(f"place_sram {TAG_MASTER} {bank} {way} {tag_x:.3f} {sram_y:.3f} MY")
            macro_lines.append(f"place_sram {DATA_MASTER} {bank} {way} {data_x:.3f} {sram_y:.3f} R0")
    if slots[0][2] < core[0] or slots[-1][3] + data_width > core[2]:
        sys.exit("floorplan: the SRAM row does not fit the core width")
    write_macro_script(args.out, macro_lines)

    pins = [
        "# Generated by flow/floorplan.py; edit the generator, not this file",
        f"source {PROCS}/pin_procs.tcl",
        "",
        "# flash pins inside each partition's span",
    ]
    # Each flash pin stands straight below the partition pin that it feeds,
    # on the same M5 track, so that its wire crosses the core margin without
    # a jog; the partition's flash pins lie 0.096 um apart.
    partition_pins = lef_pins(args.lef, PARTITION)
    for index, (left, right) in enumerate(spans):
        for port in sorted(top_ports(args.netlist, f"fl{index}_")):
            name = port[len(f"fl{index}_"):]
            base = name.split("[")[0]
            if name not in partition_pins or base not in PARTITION_SOUTH:
                continue
            layer, pin_x, _, width, height = partition_pins[name]
            pins.append(f"fix_pin {{{port}}} bottom {layer} {left + pin_x:.3f} {width:.3f} {height:.3f}")
        pins.append(f"add_side {{fl{index}_*}} bottom {left + 1:.3f} {right - 1:.3f}")
    pins += ["", "# core-clock interfaces"]
    for prefix, start, end in TOP_NORTH:
        left = core[0] + start * core_width
        right = core[0] + end * core_width
        pins.append(f"add_side {{{prefix}*}} top {left:.3f} {right:.3f}")
    # West pins stand beside the north strip, whose rows hold their buffers;
    # beside the partitions the nearest row lies far away.
    pins += ["", "# APB, scan and test"]
    west_low = partition_y + part_height + SRAM_HALO
    pins += [f"add_side {{{prefix}*}} left {west_low:.3f} {core[3]:.3f}" for prefix in TOP_WEST]
    pins += ["", "check_sides_complete",
             "place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.256 -corner_avoidance 4"]
    write(os.path.join(args.out, "pins.tcl"), "\n".join(pins) + "\n")

    return {
        "level": args.level,
        "die": die,
        "core": core,
        "cell_area": round(cells, 1),
        "macro_area": round(sram_area, 1),
        "partition_area": round(partition_area, 1),
        "partition_size": [part_width, part_height],
        "partition_spans": [[round(left, 3), round(right, 3)] for left, right in spans],
        "channel": channel,
        "utilization": args.utilization,
        "pins": {"south": [f"fl{index}_" for index in range(PARTITION_COUNT)],
                 "north": [prefix for prefix, _, _ in TOP_NORTH],
                 "west": TOP_WEST},
        "sram_row_y": sram_y,
        "partition_y": partition_y,
        "band": [core[0], core[1], core[2], partition_y],
    }


def write_macro_script(out, lines):
    header = [lines[0], f"source {PROCS}/macro_procs.tcl", ""]
    write(os.path.join(out, "macros.tcl"), "\n".join(header + lines[1:]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilization", type=float)
    parser.add_argument("--partition-plan")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    if args.utilization is None:
        args.utilization = UTILIZATION[args.level]

    sizes = lef_sizes(args.lef)
    if args.level == PARTITION:
        plan = partition_plan(args, sizes)
    else:
        plan = top_plan(args, sizes)

    die = plan["die"]
    core = plan["core"]
    write(os.path.join(args.out, "floorplan.mk"),
          "# Generated by flow/floorplan.py; edit the generator, not this file\n"
          f"export DIE_AREA = {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n"
          f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
    with open(os.path.join(args.out, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=2)
    print(f"{args.level}: die {die[2]:.2f} x {die[3]:.2f} um, cells {plan['cell_area']:.0f} um2, "
          f"macros {plan['macro_area']:.0f} um2")


if __name__ == "__main__":
    main()
