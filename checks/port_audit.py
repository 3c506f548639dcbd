#!/usr/bin/env python3
"""Port audit of a flat synthesized netlist: every output from a flop, every
input into flops through a small cone."""

import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Liberty: pin directions, sequential cells, buffers and inverters
def read_liberty(path, cells):
    text = open_text(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            brace = text.find("{", position)
            close = text.find("}", position)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        body = text[start:position]
        pins = {}
        functions = {}
        for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
            if direction and pin.group(1) not in pins:
                pins[pin.group(1)] = direction.group(1)
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", chunk)
                if function:
                    functions[pin.group(1)] = function.group(1).replace(" ", "")
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body)) \
            or "clock_gating_integrated_cell" in body or "is_macro_cell" in body
        inputs = [p for p, d in pins.items() if d == "input"]
        outputs = [p for p, d in pins.items() if d == "output"]
        kind = "sequential" if sequential else "logic"
        if not sequential and len(inputs) == 1 and len(outputs) == 1:
            function = functions.get(outputs[0], "")
            if function in (inputs[0], "(" + inputs[0] + ")"):
                kind = "buffer"
            elif function in ("!" + inputs[0], "(!" + inputs[0] + ")"):
                kind = "inverter"
        if not sequential and not inputs and outputs:
            kind = "tie"
        cells[name] = {"pins": pins, "kind": kind}


# Verilog: one flat module, ports and instances
def split_connection(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    nets = []
    current = ""
    escaped = False
    for character in text:
        if escaped:
            if character.isspace():
                escaped = False
                current += " "
            else:
                current += character
            continue
        if character == "\\":
            escaped = True
            current += character
        elif character == ",":
            nets.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        nets.append(current.strip())
    return [normalize(net) for net in nets if net]


def normalize(net):
    net = net.strip()
    if net.startswith("\\"):
        parts = net.split(" ")
        net = parts[0] + ("".join(parts[1:]) if len(parts) > 1 else "")
    return net


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, flags=re.S)
    if not module:
        sys.exit(f"port_audit: module {top} not found in {path}")
    body = module.group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body, flags=re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    assigns = []
    for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, flags=re.M):
        assigns.append((normalize(match.group(1)), normalize(match.group(2))))
    instances = []
    instance_pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", flags=re.M | re.S)
    for match in instance_pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        position = 0
        while True:
            dot = connections.find(".", position)
            if dot == -1:
                break
            open_paren = connections.find("(", dot)
            pin = connections[dot + 1:open_paren].strip()
            depth = 1
            index = open_paren + 1
            escaped = False
            while depth and index < len(connections):
                character = connections[index]
                if escaped:
                    if character.isspace():
                        escaped = False
                elif character == "\\":
                    escaped = True
                elif character == "(":
                    depth += 1
                elif character == ")":
                    depth -= 1
                index += 1
            pins[pin] = split_connection(connections[open_paren + 1:index - 1])
            position = index
        instances.append((master, normalize(name), pins))
    return ports, assigns, instances


def port_base(name):
    return name.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, cells and macros")
    parser.add_argument("--ports", action="append", default=[], help="glob of port names to audit")
    parser.add_argument("--static", action="append", default=[],
                        help="glob of mode inputs, constant in each mode, reported but not judged")
    parser.add_argument("--stitched", action="append", default=[],
                        help="glob of scan ports, tied or open until the chains are stitched after placement")
    parser.add_argument("--constant", action="append", default=[],
                        help="glob of outputs that the interface fixes to a constant")
    parser.add_argument("--unread", action="append", default=[],
                        help="glob of inputs that the interface leaves unread")
    parser.add_argument("--max-levels", type=int, default=2, help="logic levels allowed before the first flop")
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", help="one line a port: its worst bit")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    ports, assigns, instances = read_netlist(arguments.netlist, arguments.top)
    if not ports:
        sys.exit("port_audit: no ports read")

    drivers = {}
    loads = defaultdict(list)
    unknown = set()
    for index, (master, name, pins) in enumerate(instances):
        cell = cells.get(master)
        if cell is None:
            unknown.add(master)
            continue
        for pin, nets in pins.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                sys.exit(f"port_audit: pin {pin} of {master} not in its Liberty")
            for net in nets:
                if direction == "output":
                    drivers[net] = (index, pin)
                else:
                    loads[net].append((index, pin))
    if unknown:
        sys.exit("port_audit: no Liberty for " + ", ".join(sorted(unknown)))
    alias = {}
    for left, right in assigns:
        alias[left] = right
        loads[right].append(("port", left))

    def kind(index):
        return cells[instances[index][0]]["kind"]

    def input_nets(index):
        master, _, pins = instances[index]
        return [net for pin, nets in pins.items() if cells[master]["pins"][pin] == "input" for net in nets]

    def output_nets(index):
        master, _, pins = instances[index]
        return [net for pin, nets in pins.items() if cells[master]["pins"][pin] == "output" for net in nets]

    def selected(name, patterns):
        return any(fnmatch.fnmatchcase(port_base(name), pattern) or fnmatch.fnmatchcase(name, pattern)
                   for pattern in patterns)

    def constant_output(name):
        if selected(name, arguments.stitched):
            return "tied until the chains are stitched", True
        if selected(name, arguments.constant):
            return "constant, as the interface gives it", True
        return "constant", False

    rows = []
    failures = 0

    # outputs: walk back through buffers and inverters to the first real driver
    for name, direction in ports.items():
        if direction != "output" or not selected(name, arguments.ports):
            continue
        net = alias.get(name, name)
        stages = 0
        while True:
            if net in ports and ports[net] == "input":
                source = "input port " + net
                good = False
                break
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net) or net not in drivers:
                source, good = constant_output(name)
                break
            index, pin = drivers[net]
            cell_kind = kind(index)
            if cell_kind in ("buffer", "inverter"):
                stages += 1
                net = input_nets(index)[0]
                continue
            master = instances[index][0]
            if cell_kind == "sequential":
                source = f"from a flop ({master}.{pin})"
                good = True
            elif cell_kind == "tie":
                source, good = constant_output(name)
            else:
                source = f"from logic ({master})"
                good = False
            break
        if stages:
            source += f", {stages} buffer or inverter"
        rows.append((name, "out", source, good))
        failures += 0 if good else 1

    # inputs: forward cone to the first sequential pins, longest path in cells
    for name, direction in ports.items():
        if direction != "input" or not selected(name, arguments.ports):
            continue
        depth = {}
        logic_depth = {}
        cone = set()
        feedthrough = False
        reached = 0
        frontier = [(name, 0, 0)]
        while frontier:
            net, cells_before, logic_before = frontier.pop()
            for index, pin in loads.get(net, []):
                if index == "port":
                    feedthrough = True
                    continue
                cell_kind = kind(index)
                if cell_kind == "sequential":
                    reached += 1
                    continue
                levels = cells_before + 1
                logic_levels = logic_before + (0 if cell_kind in ("buffer", "inverter") else 1)
                if depth.get(index, -1) >= levels and logic_depth.get(index, -1) >= logic_levels:
                    continue
                depth[index] = max(depth.get(index, 0), levels)
                logic_depth[index] = max(logic_depth.get(index, 0), logic_levels)
                cone.add(index)
                for out in output_nets(index):
                    if out in ports and ports[out] == "output":
                        feedthrough = True
                    frontier.append((out, depth[index], logic_depth[index]))
        cells_levels = max(depth.values(), default=0)
        logic_levels = max(logic_depth.values(), default=0)
        if selected(name, arguments.static):
            good = True
            source = f"mode input, {logic_levels} logic levels and {len(cone)} cells (not judged)"
        elif reached == 0 and not feedthrough:
            if selected(name, arguments.stitched):
                good, source = True, "open until the chains are stitched"
            elif selected(name, arguments.unread):
                good, source = True, "unread, as the interface gives it"
            else:
                good, source = False, "reaches no flop"
        else:
            good = logic_levels <= arguments.max_levels and not feedthrough
            plural = "" if logic_levels == 1 else "s"
            source = f"to flops through {logic_levels} logic level{plural} ({cells_levels} cells deep, {len(cone)} cells)"
            if feedthrough:
                source += ", reaches an output port"
        rows.append((name, "in", source, good))
        failures += 0 if good else 1

    if not rows:
        sys.exit("port_audit: no port matched " + " ".join(arguments.ports))
    with open(arguments.report, "w") as handle:
        handle.write(f"# port audit of {arguments.top}, {arguments.netlist}, at most {arguments.max_levels} logic levels\n")
        for port, direction, source, good in rows:
            handle.write(f"{'pass' if good else 'FAIL'}\t{port}\t{direction}\t{source}\n")
        handle.write(f"# {len(rows)} port bits, {failures} fail\n")
    if arguments.summary:
        ports_seen = {}
        for port, direction, source, good in rows:
            base = port_base(port)
            levels = re.search(r"through (\d+) logic level", source)
            rank = (0 if good else 1, int(levels.group(1)) if levels else -1)
            if base not in ports_seen or rank > ports_seen[base][0]:
                ports_seen[base] = (rank, direction, source, good)
        with open(arguments.summary, "w") as handle:
            handle.write(f"# worst bit of each port of {arguments.top}, {arguments.netlist}\n")
            for base, (_, direction, source, good) in ports_seen.items():
                short = re.sub(r" \(.*?\)", "", source)
                short = re.sub(r", \d+ buffer or inverter", "", short)
                handle.write(f"{'pass' if good else 'FAIL'}\t{base}\t{direction}\t{short}\n")
    print(f"port_audit {arguments.top}: {len(rows)} port bits, {failures} fail ({arguments.report})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
