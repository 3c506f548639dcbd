"""Netlists, cell functions and an and-inverter graph for the logical ECO.

Used by eco_plan.py. The routed netlist comes from the database dump of
flow/eco/dump_netlist.tcl, the new one from the synthesized Verilog. Both are
flat. Cell functions come from the kit's Liberty files.
"""

import gzip
import random
import re

# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        parse_liberty(text, cells)
    return cells


def parse_liberty(text, cells):
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    for raw in text.split("\n"):
        line = raw.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
        if match and cell is None:
            cell = {"name": match.group(1), "pins": {}, "function": {}, "kind": "comb", "clocks": set()}
            cells[cell["name"]] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", line)
            if match and pin is None:
                pin = match.group(1)
                pin_depth = depth
            elif pin is not None:
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match:
                    cell["pins"][pin] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match:
                    cell["function"][pin] = match.group(1)
                if re.match(r"clock\s*:\s*true", line):
                    cell["clocks"].add(pin)
            if re.match(r"(ff|latch|statetable)\s*\(", line):
                if cell["kind"] != "icg":
                    cell["kind"] = "seq"
            if line.startswith("clock_gating_integrated_cell"):
                cell["kind"] = "icg"
            match = re.match(r"clocked_on\s*:\s*\"([^\"]*)\"", line)
            if match:
                cell["clocks"].update(re.findall(r"\w+", match.group(1)))
        depth += raw.count("{") - raw.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            for name, direction in list(cell["pins"].items()):
                if direction == "internal":
                    del cell["pins"][name]
            if cell["kind"] == "comb":
                outputs = [p for p, d in cell["pins"].items() if d == "output"]
                if outputs and all(cell["function"].get(p) in ("0", "1") for p in outputs):
                    cell["kind"] = "tie"
                elif not outputs:
                    cell["kind"] = "phys"
            cell = None


TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!'()*&+|^])")


def parse_function(text):
    """Liberty function string to a nested tuple: ('and', a, b), ('or', ..), ('xor', ..), ('not', a), name, 0, 1."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"function {text!r}: cannot read at {position}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expr_or()
            if take() != ")":
                raise ValueError(f"function {text!r}: no closing parenthesis")
        elif token == "0":
            node = 0
        elif token == "1":
            node = 1
        elif token and re.match(r"[A-Za-z_]", token):
            node = token
        else:
            raise ValueError(f"function {text!r}: unexpected {token!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def expr_and():
        node = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                node = ("and", node, primary())
            else:
                return node

    def expr_xor():
        node = expr_and()
        while peek() == "^":
            take()
            node = ("xor", node, expr_and())
        return node

    def expr_or():
        node = expr_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expr_xor())
        return node

    tree = expr_or()
    if peek() is not None:
        raise ValueError(f"function {text!r}: left over {peek()!r}")
    return tree


# And-inverter graph. A literal is 2 * node + complement; node 0 is constant 0.

class Aig:
    def __init__(self):
        self.fanins = [None]
        self.inputs = {}
        self.input_names = {}
        self.table = {}

    def input(self, name):
        node = self.inputs.get(name)
        if node is None:
            node = len(self.fanins)
            self.fanins.append(None)
            self.inputs[name] = node
            self.input_names[node] = name
        return 2 * node

    def and2(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0:
            return 0
        if a == 1:
            return b
        if a == b:
            return a
        if a ^ b == 1:
            return 0
        key = (a, b)
        node = self.table.get(key)
        if node is None:
            node = len(self.fanins)
            self.fanins.append(key)
            self.table[key] = node
        return 2 * node

    def or2(self, a, b):
        return self.and2(a ^ 1, b ^ 1) ^ 1

    def xor2(self, a, b):
        return self.or2(self.and2(a, b ^ 1), self.and2(a ^ 1, b))

    def build(self, tree, pins):
        if tree == 0:
            return 0
        if tree == 1:
            return 1
        if isinstance(tree, str):
            return pins[tree]
        kind = tree[0]
        if kind == "not":
            return self.build(tree[1], pins) ^ 1
        left = self.build(tree[1], pins)
        right = self.build(tree[2], pins)
        if kind == "and":
            return self.and2(left, right)
        if kind == "or":
            return self.or2(left, right)
        return self.xor2(left, right)

    @staticmethod
    def random_word(generator, width):
        """Random bits, a quarter of them even and the rest in blocks that lean to 0 or to 1.

        Wide ANDs and ORs, as in enables and compares, are nearly constant
        under even bits; the leaning blocks let them change.
        """
        block = width // 8
        word = generator.getrandbits(2 * block)
        shift = 2 * block
        for ands in (3, 5, 8):
            low = generator.getrandbits(block)
            for _ in range(ands - 1):
                low &= generator.getrandbits(block)
            high = generator.getrandbits(block)
            for _ in range(ands - 1):
                high |= generator.getrandbits(block)
            word |= (low << shift) | (high << (shift + block))
            shift += 2 * block
        return word & ((1 << width) - 1)

    def simulate(self, width, seed):
        """Random words of `width` bits for every input; returns the value of every node."""
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = [0] * len(self.fanins)
        for node in range(1, len(self.fanins)):
            pair = self.fanins[node]
            if pair is None:
                values[node] = self.random_word(generator, width)
                continue
            a, b = pair
            va = values[a >> 1]
            if a & 1:
                va ^= mask
            vb = values[b >> 1]
            if b & 1:
                vb ^= mask
            values[node] = va & vb
        return values

    def extend(self, values, width, seed=0):
        """Values of the nodes made since `values` was computed."""
        generator = random.Random(seed + len(values))
        mask = (1 << width) - 1
        for node in range(len(values), len(self.fanins)):
            pair = self.fanins[node]
            if pair is None:
                values.append(self.random_word(generator, width))
                continue
            a, b = pair
            va = values[a >> 1]
            if a & 1:
                va ^= mask
            vb = values[b >> 1]
            if b & 1:
                vb ^= mask
            values.append(va & vb)
        return values

    def value(self, values, literal, mask):
        word = values[literal >> 1]
        return word ^ mask if literal & 1 else word

    def write_aiger(self, path, outputs):
        """Binary AIGER of the cones of `outputs` (literals)."""
        needed = set()
        stack = [lit >> 1 for lit in outputs]
        while stack:
            node = stack.pop()
            if node == 0 or node in needed:
                continue
            needed.add(node)
            pair = self.fanins[node]
            if pair is not None:
                stack.append(pair[0] >> 1)
                stack.append(pair[1] >> 1)
        inputs = sorted(n for n in needed if self.fanins[n] is None)
        ands = sorted(n for n in needed if self.fanins[n] is not None)
        number = {0: 0}
        for index, node in enumerate(inputs + ands):
            number[node] = index + 1

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        body = bytearray()

        def encode(value):
            while value & ~0x7F:
                body.append((value & 0x7F) | 0x80)
                value >>= 7
            body.append(value)

        for node in ands:
            lhs = 2 * number[node]
            a, b = (renumber(lit) for lit in self.fanins[node])
            if a < b:
                a, b = b, a
            encode(lhs - a)
            encode(a - b)
        total = len(inputs) + len(ands)
        with open(path, "wb") as handle:
            handle.write(f"aig {total} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
            for literal in outputs:
                handle.write(f"{renumber(literal)}\n".encode())
            handle.write(bytes(body))
        return [self.input_names[n] for n in inputs]


def read_aiger_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        count_outputs = int(header[4])
        count_latches = int(header[3])
        for _ in range(count_latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(count_outputs)]


# Netlists

def plain_name(name):
    """Database and Verilog names in one form: no escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "").strip()


REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")


def register_key(name):
    return REGISTER_SUFFIX.sub("", plain_name(name))


class Netlist:
    """Flat netlist: instances with master and pin to net, nets with driver and loads."""

    def __init__(self, side):
        self.side = side
        self.insts = {}
        self.masters = {}
        self.location = {}
        self.status = {}
        self.source = {}
        self.dont_touch = {}
        self.ports = {}
        self.net_type = {}
        self.directions = {}

    def add_pin(self, inst, pin, net):
        self.insts.setdefault(inst, {})[pin] = net

    def index(self, cells):
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, direction_net in self.ports.items():
            direction, net = direction_net
            if net is None:
                continue
            if direction == "INPUT":
                self.driver[net] = ("port", name)
            else:
                self.loads.setdefault(net, []).append(("port", name))
        for inst, pins in self.insts.items():
            master = self.masters[inst]
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.pin_direction(master, pin)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((inst, pin))

    def pin_direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is not None and pin in cell["pins"]:
            return cell["pins"][pin]
        direction = self.directions.get((master, pin))
        if direction is None:
            return "unknown"
        return {"INPUT": "input", "OUTPUT": "output"}.get(direction, "inout")

    def kind(self, inst):
        cell = self.cells.get(self.masters[inst])
        if cell is None:
            return "macro"
        return cell["kind"]


def read_dump(path):
    netlist = Netlist("routed")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "inst":
                name = fields[1]
                netlist.insts.setdefault(name, {})
                netlist.masters[name] = fields[2]
                netlist.location[name] = (int(fields[4]), int(fields[5]))
                netlist.status[name] = fields[6]
                netlist.source[name] = fields[7]
                netlist.dont_touch[name] = fields[8] == "1"
                netlist.mtype = getattr(netlist, "mtype", {})
                netlist.mtype[name] = fields[3]
            elif kind == "pin":
                net = None if fields[4] == "-" else fields[4]
                netlist.add_pin(fields[1], fields[2], net)
                netlist.directions[(netlist.masters[fields[1]], fields[2])] = fields[3]
            elif kind == "port":
                netlist.ports[fields[1]] = (fields[2], None if fields[3] == "-" else fields[3])
            elif kind == "net":
                netlist.net_type[fields[1]] = fields[2]
    return netlist


def read_verilog(path, top):
    """A flat gate-level module as gatesyn writes it."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[text.find(";", start.end()) + 1:end]
    netlist = Netlist("new")
    buses = {}
    statement = re.compile(r"((?:\\\S+\s)|[^;\\])*;", re.S)
    position = 0
    instance = re.compile(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)")
    while True:
        match = statement.match(body, position)
        if not match or match.end() == position:
            break
        position = match.end()
        text_statement = match.group(0).strip()
        head = text_statement.split(None, 1)[0] if text_statement else ""
        if head in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*);", text_statement, re.S)
            direction = declaration.group(1).upper()
            for name in declaration.group(4).split(","):
                name = plain_name(name.strip())
                if declaration.group(2) is not None:
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    buses[name] = (max(high, low), min(high, low))
                    for bit in range(min(high, low), max(high, low) + 1):
                        netlist.ports[f"{name}[{bit}]"] = (direction, f"{name}[{bit}]")
                else:
                    netlist.ports[name] = (direction, name)
            continue
        if head in ("wire", "reg", "supply0", "supply1", ""):
            declaration = re.match(r"\w+\s*\[(\d+):(\d+)\]\s*(.*);", text_statement, re.S)
            if declaration:
                high, low = int(declaration.group(1)), int(declaration.group(2))
                for name in declaration.group(3).split(","):
                    buses[plain_name(name.strip())] = (max(high, low), min(high, low))
            continue
        if head == "assign":
            raise SystemExit(f"{path}: assign statements are not read: {text_statement[:80]}")
        parts = instance.match(text_statement)
        if not parts:
            raise SystemExit(f"{path}: cannot read {text_statement[:80]!r}")
        master = parts.group(1)
        name = plain_name(parts.group(2))
        netlist.masters[name] = master
        netlist.insts[name] = {}
        for pin, net in connection.findall(parts.group(3)):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                # a bus pin: the concatenation lists its bits from the highest
                bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pin_bit = f"{pin}[{len(bits) - 1 - index}]"
                    if re.fullmatch(r"1'b[01]", bit) or ":" in bit:
                        raise SystemExit(f"{path}: {bit} on {name}/{pin_bit} is not read")
                    netlist.add_pin(name, pin_bit, plain_name(bit))
                continue
            if re.fullmatch(r"1'b[01]", net):
                raise SystemExit(f"{path}: constant {net} on {name}/{pin} is not read")
            if net in buses:
                high, low = buses[net]
                for bit in range(low, high + 1):
                    netlist.add_pin(name, f"{pin}[{bit}]", f"{net}[{bit}]")
                continue
            netlist.add_pin(name, pin, plain_name(net))
    return netlist
