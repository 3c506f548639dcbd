"""Reader of the flat gate netlists that the layout flow writes."""

import re

TOKEN = re.compile(r"\\\S+|\w+(?:\[\d+\])?|\S")
PORT_DECL = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def clean(name):
    """Net name without the escape and its closing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    """Bits of a connection, most significant first: a net, a bit or {a, b}."""
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in re.findall(r"\\\S+|[^,\s{}]+", text[1:-1])]
    return [clean(text)] if text else []


class Netlist:
    def __init__(self, path, module=None):
        text = open(path).read()
        modules = list(re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S))
        if not modules:
            raise ValueError(f"{path}: no module")
        chosen = [m for m in modules if module is None or m.group(1) == module]
        if not chosen:
            raise ValueError(f"{path}: no module {module}")
        self.name = chosen[-1].group(1)
        body = chosen[-1].group(2)

        self.ports = {}
        for direction, msb, lsb, name in PORT_DECL.findall(body):
            name = clean(name)
            if msb:
                high, low = int(msb), int(lsb)
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        # aliases from assign statements
        self.alias = {}
        for left, right in re.findall(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", body, re.M):
            self.alias[clean(left)] = clean(right)

        # instances: master, name and pin connections (bit lists)
        self.instances = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for master, name, pins in statement.findall(body):
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", pins):
                connections[pin] = split_bits(net)
            self.instances[clean(name)] = (master, connections)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def model_outputs(paths):
    """Output pins of every module in model files, in either port style."""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
            header, _, body = match.group(2).partition(");")
            pins = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)\s*[,)]", header + ")"))
            for line in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(part.strip() for part in line.split(","))
            outputs[match.group(1)] = pins
    return outputs
