#!/usr/bin/env python3
"""Holds each placed level to the floorplan and scan targets of the specification."""

import argparse
import glob
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
UTILIZATION_TOLERANCE = 0.05
CHANNEL_LIMIT = 12.0
MACRO_HALO = 2.0
ROUTING_LAYER = {"ftl_channel": "M5", "ftl_quad": "M7"}
SUPPLY_PIN_LAYER = {"ftl_channel": "M5"}
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SRAM_ORIENTATIONS = {"R0", "MY"}


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        numbers = [int(value) for value in re.search(r"DIEAREA (.*?);", text).group(1).replace("(", " ").replace(")", " ").split()]
        self.die = [value / self.units for value in (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))]
        self.components = {}
        body = self.section(text, "COMPONENTS")
        for entry in body.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, flags=re.S)
            if found:
                name, master, _, x, y, orient = found.groups()
                self.components[name] = (master, int(x) / self.units, int(y) / self.units, ORIENTATIONS.get(orient, orient))
        self.pins = {}
        body = self.section(text, "PINS")
        for entry in body.split(";"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not found:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            self.pins.setdefault(found.group(1), []).append({
                "net": found.group(2),
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            })
        self.rows = []
        for found in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, flags=re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in found.groups())
            self.rows.append((x / self.units, y / self.units,
                              (x + count_x * step_x) / self.units, (y + max(count_y, 1) * max(step_y, 1)) / self.units))
        self.nets = {}
        body = self.section(text, "NETS")
        for entry in body.split(";"):
            found = re.match(r"\s*-\s+(\S+)", entry)
            if found:
                self.nets[found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, flags=re.M | re.S)
        return found.group(1) if found else ""


def lef_sizes(paths):
    return floorplan.lef_sizes(paths)


def setting(config, name):
    with open(config) as handle:
        for line in handle:
            found = re.match(rf"\s*export\s+{name}\s*\??=\s*(.*)", line)
            if found:
                return found.group(1).strip()
    return None


def chain_table(level):
    path = os.path.join(FLOW_DIR, level, "scan.tcl")
    with open(path) as handle:
        text = handle.read()
    chains = re.search(r"set ::scan_chains \{(.*?)\}", text, flags=re.S).group(1).split()
    own = {int(index): clock for index, clock in zip(chains[0::2], chains[1::2])}
    partitions = re.search(r"set ::scan_partitions \{(.*?)\}", text).group(1).split()
    return own, (partitions[0], int(partitions[1])) if partitions else None


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{self.level:12} {name:22} {'pass' if passed else 'FAIL'}  {detail}")
        if not passed:
            self.failures += 1


def side_of(point, die):
    x, y = point
    distances = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(distances, key=distances.get)


def trace_chain(layout, start_net, end_pin):
    """Scan flops (and partitions) from a scan input net to the scan output port."""
    loads = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            loads.setdefault(net, []).append((inst, pin))
    output_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                output_net[(inst, pin)] = net
    path = []
    net = start_net
    seen = set()
    while net and net not in seen:
        # the next scan element on this net or behind buffers and inverters
        # on it (repair puts inverter pairs on long scan wires)
        frontier = [net]
        step = None
        while frontier and not step:
            current = frontier.pop(0)
            seen.add(current)
            if ("PIN", end_pin) in loads.get(current, []):
                return path, True
            for inst, pin in loads.get(current, []):
                master = layout.components.get(inst, ("",))[0]
                found = re.match(r"scan_in\[(\d+)\]", pin)
                if pin == "SI" and master.startswith("SDFH"):
                    step = (inst, output_net.get((inst, "QN")))
                elif found and master == floorplan.PARTITION:
                    step = (inst, output_net.get((inst, f"scan_out[{found.group(1)}]")))
                elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                    following = output_net.get((inst, "Y"))
                    if following and following not in seen:
                        frontier.append(following)
                if step:
                    break
        if not step:
            return path, False
        path.append(step[0])
        net = step[1]
    return path, False


def check_level(level, build, lefs):
    check = Check(level)
    def_path = os.path.join(build, level, "placed.def")
    plan_path = os.path.join(build, level, "floorplan", "floorplan.json")
    for path in (def_path, plan_path):
        if not os.path.exists(path):
            check.result("inputs", False, f"missing {path}")
            return check.failures
    layout = Def(def_path)
    with open(plan_path) as handle:
        plan = json.load(handle)
    sizes = lef_sizes(lefs)

    # utilization
    # The core is the floorplan's, since rows are cut under macros and in the
    # blocked channels.
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    partition_area = 0.0
    unknown = set()
    for name, (master, x, y, orient) in layout.components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master == floorplan.PARTITION:
            width, height = plan["partition_size"]
            partition_area += width * height
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
        else:
            cell_area += width * height
    if unknown:
        check.result("lef sizes", False, f"no size for {sorted(unknown)[:5]}")
    target = floorplan.UTILIZATION[level]
    utilization = (cell_area + macro_area) / (core_area - partition_area)
    check.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.3f} against {target:.2f} +- {UTILIZATION_TOLERANCE:.2f} "
                 f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2, partitions {partition_area:.0f} um2)")

    # partitions and channels
    partitions = sorted((x, name, orient) for name, (master, x, y, orient) in layout.components.items()
                        if master == floorplan.PARTITION)
    if level == "ftl_quad":
        width = plan["partition_size"][0]
        gaps = [right[0] - (left[0] + width) for left, right in zip(partitions, partitions[1:])]
        check.result("partition count", len(partitions) == floorplan.PARTITION_COUNT, f"{len(partitions)} placed")
        check.result("channel width", bool(gaps) and all(0 < gap < CHANNEL_LIMIT for gap in gaps),
                     "gaps " + " ".join(f"{gap:.2f}" for gap in gaps) + f" um, limit {CHANNEL_LIMIT}")
        check.result("partition orientation", all(orient == "R0" for _, _, orient in partitions),
                     " ".join(f"{name}:{orient}" for _, name, orient in partitions))

    # pin sides
    wrong = []
    expected = plan["pins"]
    for name, shapes in layout.pins.items():
        if shapes[0]["use"] in ("POWER", "GROUND"):
            continue
        place = shapes[0]["at"]
        if place is None:
            wrong.append(f"{name}:unplaced")
            continue
        side = side_of(place, layout.die)
        wanted = None
        for edge, prefixes in expected.items():
            for prefix in prefixes:
                if name.startswith(prefix) and wanted is None:
                    wanted = edge
        if wanted is None or side != wanted:
            wrong.append(f"{name}:{side}")
            continue
        found = re.match(r"fl(\d+)_", name)
        if found and level == "ftl_quad":
            left, right = plan["partition_spans"][int(found.group(1))]
            if not left <= place[0] <= right:
                wrong.append(f"{name}:outside u_chan{found.group(1)}")
    check.result("pin sides", not wrong, f"{len(layout.pins)} pins" + (f", wrong: {wrong[:6]}" if wrong else ""))

    # macros: orientation and keep-out
    macros = {name: value for name, value in layout.components.items()
              if value[0].startswith("fakeram")}
    bad = [f"{name}:{value[3]}" for name, value in macros.items() if value[3] not in SRAM_ORIENTATIONS]
    check.result("macro orientation", not bad, f"{len(macros)} SRAMs" + (f", wrong: {bad[:4]}" if bad else ""))
    intruders = []
    blocks = [(name, value) for name, value in layout.components.items()
              if value[0].startswith("fakeram") or value[0] == floorplan.PARTITION]
    for name, (master, x, y, orient) in blocks:
        width, height = sizes.get(master) or plan["partition_size"]
        if orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        halo = MACRO_HALO if master.startswith("fakeram") else 0.0
        box = (x - halo + 0.01, y - halo + 0.01, x + width + halo - 0.01, y + height + halo - 0.01)
        for other, (other_master, ox, oy, _) in layout.components.items():
            if other == name or other_master.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            other_width, other_height = sizes.get(other_master, (0.0, 0.0))
            if other_master == floorplan.PARTITION:
                other_width, other_height = plan["partition_size"]
            if ox < box[2] and ox + other_width > box[0] and oy < box[3] and oy + other_height > box[1]:
                intruders.append(f"{other}@{name}")
    check.result("halos and keep-outs", not intruders,
                 f"{len(blocks)} blocks, halo {MACRO_HALO} um around SRAMs"
                 + (f", inside: {intruders[:4]}" if intruders else ""))

    # routing layers
    config = os.path.join(FLOW_DIR, level, "config.mk")
    top_layer = setting(config, "MAX_ROUTING_LAYER")
    layer_number = int(ROUTING_LAYER[level][1:])
    high_pins = [name for name, shapes in layout.pins.items()
                 if shapes[0]["use"] not in ("POWER", "GROUND") and shapes[0]["layer"]
                 and int(shapes[0]["layer"][1:]) > layer_number]
    check.result("routing layers", top_layer == ROUTING_LAYER[level] and not high_pins,
                 f"MAX_ROUTING_LAYER {top_layer}, wanted {ROUTING_LAYER[level]}"
                 + (f", pins above: {high_pins[:4]}" if high_pins else ""))
    if level in SUPPLY_PIN_LAYER:
        supply = {shape["layer"] for name, shapes in layout.pins.items() for shape in shapes
                  if shape["use"] in ("POWER", "GROUND")}
        check.result("supply pins", supply == {SUPPLY_PIN_LAYER[level]}, f"layers {sorted(supply)}")

    # scan chains
    own, through = chain_table(level)
    indexes = sorted(own)
    if through:
        indexes = list(range(floorplan.PARTITION_COUNT * through[1])) + indexes
    lengths = []
    broken = []
    for index in indexes:
        start = layout.pins.get(f"scan_in[{index}]")
        if not start:
            broken.append(f"{index}:no port")
            continue
        path, closed = trace_chain(layout, start[0]["net"], f"scan_out[{index}]")
        lengths.append(len(path))
        if not closed or not path:
            broken.append(f"{index}:open after {len(path)}")
    check.result("scan chains", not broken,
                 f"{len(indexes)} chains, lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}"
                 + (f", broken: {broken[:6]}" if broken else ""))
    return check.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    lefs = list(args.lef)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs += glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, f"{master}.lef") for master in (floorplan.TAG_MASTER, floorplan.DATA_MASTER)]
    failures = 0
    for level in args.levels:
        failures += check_level(level, args.build, lefs)
    print(f"floorplan check: {failures} failure(s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
