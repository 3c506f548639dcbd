#!/usr/bin/env python3
"""Plan the logical patch of a functional ECO on a routed database.

The routed netlist (a dump of the database by flow/eco/dump_netlist.tcl) is
compared with the resynthesized netlist point by point: the data pins of
every register (matched by the RTL name that synthesis gave it), the enables
of clock gates, the input pins of macros and the output ports. Both netlists
go into one and-inverter graph whose inputs are register outputs, input ports
and macro outputs. A point whose two functions differ under random simulation
has changed. Every other point whose two functions are not the same graph node
is proved by SAT sweeping in yosys-abc, and a point that is not proved counts
as changed.

For each changed point the fan-in cone of the new netlist is copied, cut where
a net of the routed netlist is proved to carry the same function (register
outputs, port buffers and macro pins among them), and the nearest such net is
taken. New registers are scan twins of what synthesis gave, clocked and
scan-enabled like a register of the same clock that they connect to, and put
into the scan chain just ahead of it. Removed registers leave their chain
joined. Logic that the change leaves without a load is removed, but never the
clock tree, port buffers, ties that still drive, taps or fill.

The result is an odb Tcl script (edit.tcl) with its lists of new and removed
cells and of the nets whose connections change.
"""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_logic as el

PREFIX = "eco1_"
SCAN_PINS = {"SI", "SE"}
WIDTH = 4096
INVERTER = "INVx1_ASAP7_75t_R"
RECTIFY_POINTS = 200


def log(message):
    print(f"eco-plan: {message}", flush=True)


class Functions:
    """Literal of each net of one netlist, built on demand."""

    def __init__(self, netlist, aig, constants):
        self.netlist = netlist
        self.aig = aig
        self.constants = constants
        self.memo = {}
        self.trees = {}
        self.alias = {}

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            self.trees[key] = el.parse_function(self.netlist.cells[master]["function"][pin])
        return self.trees[key]

    def leaf(self, net):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            return self.aig.input(f"undriven:{netlist.side}:{net}")
        inst, pin = driver
        if inst == "port":
            name = el.plain_name(pin)
            if name in self.constants:
                return self.constants[name]
            return self.aig.input(f"port:{name}")
        kind = netlist.kind(inst)
        if kind == "seq":
            key = el.register_key(inst)
            return self.aig.input(f"reg:{self.alias.get(key, key)}/{pin}")
        if kind == "icg":
            return self.aig.input(f"icg:{el.plain_name(inst)}/{pin}")
        if kind == "macro":
            return self.aig.input(f"macro:{el.plain_name(inst)}/{pin}")
        if kind == "tie":
            return 1 if netlist.cells[netlist.masters[inst]]["function"][pin] == "1" else 0
        return None

    def literal(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value = self.leaf(current)
            if value is not None:
                self.memo[current] = value
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            master = netlist.masters[inst]
            cell = netlist.cells[master]
            outputs = [p for p in cell["function"] if cell["pins"].get(p) == "output"]
            names = set()
            for output in outputs:
                names |= set(re.findall(r"[A-Za-z_]\w*", cell["function"][output]))
            pins = netlist.insts[inst]
            missing = [pins.get(name) for name in sorted(names) if pins.get(name) is not None
                       and pins.get(name) not in self.memo]
            if missing:
                if current in active:
                    self.memo[current] = self.aig.input(f"loop:{netlist.side}:{current}")
                    stack.pop()
                    continue
                active.add(current)
                stack.extend(missing)
                continue
            literals = {}
            for name in sorted(names):
                net_in = pins.get(name)
                literals[name] = self.aig.input(f"open:{netlist.side}:{inst}/{name}") if net_in is None \
                    else self.memo[net_in]
            for output in outputs:
                out_net = pins.get(output)
                if out_net is not None:
                    self.memo[out_net] = self.aig.build(self.tree(master, output), literals)
            if current not in self.memo:
                self.memo[current] = self.aig.input(f"loop:{netlist.side}:{current}")
            stack.pop()
        return self.memo[net]


def points_of(netlist, alias=None):
    """Compared points: key -> (instance or 'port', pin) and the net on it."""
    points = {}
    for inst, pins in netlist.insts.items():
        kind = netlist.kind(inst)
        master = netlist.masters[inst]
        if kind == "seq":
            cell = netlist.cells[master]
            for pin, direction in cell["pins"].items():
                if direction == "input" and pin not in cell["clocks"] and pin not in SCAN_PINS:
                    key = el.register_key(inst)
                    key = alias.get(key, key) if alias else key
                    points[f"reg:{key}/{pin}"] = ((inst, pin), pins.get(pin))
        elif kind == "icg":
            cell = netlist.cells[master]
            for pin, direction in cell["pins"].items():
                if direction == "input" and pin not in cell["clocks"]:
                    points[f"icg:{el.plain_name(inst)}/{pin}"] = ((inst, pin), pins.get(pin))
        elif kind == "macro":
            for pin, net in pins.items():
                if netlist.pin_direction(master, pin) == "input":
                    points[f"macro:{el.plain_name(inst)}/{pin}"] = ((inst, pin), net)
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not name.startswith("scan_out"):
            points[f"port:{el.plain_name(name)}"] = (("port", name), net)
    return points


def run_abc(aig, outputs, work, tag, abc):
    """Indices of the outputs (literals) that SAT sweeping proves constant 0."""
    if not outputs:
        return set()
    source = os.path.join(work, f"{tag}.aig")
    result = os.path.join(work, f"{tag}_swept.aig")
    aig.write_aiger(source, outputs)
    script = f"&r {source}; &fraig -C 100000; &w {result}"
    with open(os.path.join(work, f"{tag}_abc.log"), "w") as handle:
        code = subprocess.run([abc, "-q", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if code or not os.path.isfile(result):
        raise SystemExit(f"eco-plan: yosys-abc failed on {source} ({tag}_abc.log)")
    swept = el.read_aiger_outputs(result)
    if len(swept) != len(outputs):
        raise SystemExit(f"eco-plan: yosys-abc returned {len(swept)} outputs for {len(outputs)}")
    return {index for index, literal in enumerate(swept) if literal == 0}


def substitute(aig, values, mask, routed, new, r_func, n_func, routed_points, new_points, changed, work, abc,
               removed_outputs, limit=80, tries=6, cone_limit=4000):
    """Routed nets whose function the patch replaces, each moved to a net of the new netlist.

    A net of a changed point's routed cone whose function the new netlist
    lacks, while all its inputs keep theirs, is where the patch enters. It is
    tried against the new nets closest to it in simulation; a replacement is
    kept when every point that the net reaches then equals the new netlist,
    proved by sweeping. Returns (routed net, new net) pairs, the points they
    settle, the nets whose function they change and the simulation values.
    """
    def signature(literal):
        return aig.value(values, literal, mask)

    new_signatures = set()
    for literal in n_func.memo.values():
        word = signature(literal)
        new_signatures.add(word)
        new_signatures.add(word ^ mask)
    routed_signatures = set()
    for literal in r_func.memo.values():
        word = signature(literal)
        routed_signatures.add(word)
        routed_signatures.add(word ^ mask)
    point_of_pin = {owner_pin: key for key, (owner_pin, _) in routed_points.items()}

    def inputs_of(netlist, net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.kind(driver[0]) != "comb":
            return []
        inst = driver[0]
        return [n for p, n in netlist.insts[inst].items()
                if n is not None and netlist.pin_direction(netlist.masters[inst], p) == "input"]

    def walk(netlist, roots, cap):
        seen = []
        marked = set()
        stack = list(roots)
        while stack and len(seen) < cap:
            net = stack.pop()
            if net is None or net in marked:
                continue
            marked.add(net)
            seen.append(net)
            stack.extend(inputs_of(netlist, net))
        return seen

    stale = set()
    for net in walk(routed, [routed_points[k][1] for k in changed], 200000):
        if signature(r_func.memo[net]) not in new_signatures:
            stale.add(net)
    entries = sorted(net for net in stale if not any(n in stale for n in inputs_of(routed, net)))
    fresh = [net for net in walk(new, [new_points[k][1] for k in changed], 50000)
             if signature(n_func.memo[net]) not in routed_signatures]

    def fanout(start):
        cone = []
        marked = {start}
        stack = [start]
        while stack:
            net = stack.pop()
            for inst, pin in routed.loads.get(net, []):
                if inst == "port" or routed.kind(inst) != "comb":
                    continue
                for out_pin, out_net in routed.insts[inst].items():
                    if out_net is not None and out_net not in marked and \
                            routed.pin_direction(routed.masters[inst], out_pin) == "output":
                        marked.add(out_net)
                        cone.append(out_net)
                        stack.append(out_net)
                        if len(cone) > cone_limit:
                            return None
        return cone

    def relit(start, literal, cone):
        over = {start: literal}
        members = set(cone)
        for root in cone:
            stack = [root]
            while stack:
                net = stack[-1]
                if net in over:
                    stack.pop()
                    continue
                inst, _ = routed.driver[net]
                master = routed.masters[inst]
                cell = routed.cells[master]
                pins = routed.insts[inst]
                missing = [n for p, n in pins.items() if n in members and n not in over
                           and routed.pin_direction(master, p) == "input"]
                if missing:
                    stack.extend(missing)
                    continue
                literals = {}
                for name in re.findall(r"[A-Za-z_]\w*", " ".join(cell["function"].values())):
                    net_in = pins.get(name)
                    if net_in is None:
                        literals[name] = aig.input(f"open:routed:{inst}/{name}")
                    else:
                        literals[name] = over[net_in] if net_in in over else r_func.memo[net_in]
                for out_pin, out_net in pins.items():
                    if out_net is not None and out_pin in cell["function"] and \
                            routed.pin_direction(master, out_pin) == "output":
                        over[out_net] = aig.build(el.parse_function(cell["function"][out_pin]), literals)
                stack.pop()
        return over

    def reads_removed(blocked):
        """Nets that a removed register still reaches through gates once `blocked` has no loads."""
        reached = set()
        stack = [net for net in removed_outputs if net != blocked]
        while stack:
            net = stack.pop()
            for inst, pin in routed.loads.get(net, []):
                if inst == "port" or routed.kind(inst) != "comb" or pin == "SI":
                    continue
                for out_pin, out_net in routed.insts[inst].items():
                    if out_net is not None and out_net != blocked and out_net not in reached and \
                            routed.pin_direction(routed.masters[inst], out_pin) == "output":
                        reached.add(out_net)
                        stack.append(out_net)
        return reached

    substitutions = []
    fixed = set()
    frozen = set()
    changed_set = set(changed)
    attempt = 0
    for start in entries[:limit]:
        if start in frozen:
            continue
        cone = fanout(start)
        if cone is None:
            continue
        if removed_outputs and reads_removed(start) & set(cone):
            continue
        word = signature(r_func.memo[start])
        ranked = sorted(fresh, key=lambda n: (bin(word ^ signature(n_func.memo[n])).count("1"), n))[:tries]
        for candidate in ranked:
            over = relit(start, n_func.memo[candidate], cone)
            values = aig.extend(values, WIDTH)
            affected = {}
            for net in [start] + cone:
                for inst, pin in routed.loads.get(net, []):
                    key = point_of_pin.get((inst, pin)) if inst != "port" else point_of_pin.get(("port", pin))
                    if key is not None:
                        affected[key] = over[net]
            if not any(k in changed_set for k in affected):
                continue
            pending = []
            good = True
            for key, literal in affected.items():
                if key not in new_points:
                    continue
                target = n_func.memo[new_points[key][1]]
                if literal == target:
                    continue
                if signature(literal) != signature(target):
                    good = False
                    break
                pending.append(aig.xor2(literal, target))
            if not good:
                continue
            attempt += 1
            proved = run_abc(aig, pending, work, f"substitute{attempt}", abc)
            values = aig.extend(values, WIDTH)
            if len(proved) != len(pending):
                continue
            substitutions.append((start, candidate))
            fixed |= {k for k in affected if k in changed_set}
            frozen |= set(cone) | {start}
            for net in cone:
                r_func.memo[net] = over[net]
            break
    return substitutions, fixed, frozen, values


def clock_root(netlist, net):
    """Clock gate instance or port that a clock pin's net comes from, through buffers and inverters."""
    seen = 0
    while net is not None and seen < 200:
        seen += 1
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven {net}"
        inst, pin = driver
        if inst == "port":
            return f"port {el.plain_name(pin)}"
        kind = netlist.kind(inst)
        if kind == "icg":
            return f"icg {el.plain_name(inst)}"
        if kind != "comb":
            return f"{kind} {el.plain_name(inst)}"
        cell = netlist.cells[netlist.masters[inst]]
        inputs = [p for p, d in cell["pins"].items() if d == "input"]
        if len(inputs) != 1:
            return f"gate {el.plain_name(inst)}"
        net = netlist.insts[inst].get(inputs[0])
    return "unknown"


def clock_port(netlist, net, memo={}):
    """The port at the root of a clock pin's net, through clock gates."""
    key = (netlist.side, net)
    if key in memo:
        return memo[key]
    if "icg_names" not in memo:
        memo["icg_names"] = {}
    names = memo["icg_names"].setdefault(netlist.side, {el.plain_name(i): i for i in netlist.insts
                                                        if netlist.kind(i) == "icg"})
    current = net
    root = "unknown"
    for _ in range(20):
        root = clock_root(netlist, current)
        if not root.startswith("icg ") or root[4:] not in names:
            break
        current = netlist.insts[names[root[4:]]].get("CLK")
    memo[key] = root
    return root


def read_sync_names(path):
    if not path or not os.path.isfile(path):
        return set()
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def is_sync(name, sync_names):
    for part in re.split(r"[./]", el.plain_name(name))[:-1]:
        if re.sub(r"\[\d+\]$", "", part) in sync_names:
            return True
    return False


def tcl_word(name):
    return "{" + name + "}"


def odb_name(plain):
    """Database form of a new register's name: brackets escaped, as the flow's instances hold them."""
    return plain.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--routed", required=True, help="dump of the routed database (dump_netlist.tcl)")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--sync", help="synchronizer instances of the level (floorplan/sync_instances.txt)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--skip-point", action="append", default=[],
                        help="leave this changed point as it is (for the bad case); 'first' takes the first")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)

    cells = el.read_liberty(args.lib)
    routed = el.read_dump(args.routed)
    new = el.read_verilog(args.new, args.level)
    new.directions = routed.directions
    for netlist in (routed, new):
        netlist.index(cells)
        unknown = sorted({netlist.masters[i] for i in netlist.insts
                          if netlist.masters[i] not in cells and not any(
                              (netlist.masters[i], p) in routed.directions for p in netlist.insts[i])})
        if unknown and netlist is new:
            raise SystemExit(f"eco-plan: masters of the new netlist without Liberty or database pins: {unknown[:5]}")
    log(f"routed {len(routed.insts)} instances, new {len(new.insts)} instances ({time.time() - start:.0f} s)")

    # physical cells and their nets stay out of it
    for netlist in (routed, new):
        for inst in list(netlist.insts):
            if netlist.masters[inst] not in cells and getattr(netlist, "mtype", {}).get(inst, "BLOCK") != "BLOCK":
                netlist.cells.setdefault(netlist.masters[inst], {"pins": {}, "function": {}, "kind": "phys",
                                                                 "clocks": set()})

    # registers by RTL name
    routed_regs = {}
    for inst in routed.insts:
        if routed.kind(inst) == "seq":
            routed_regs.setdefault(el.register_key(inst), []).append(inst)
    new_regs = {}
    for inst in new.insts:
        if new.kind(inst) == "seq":
            new_regs.setdefault(el.register_key(inst), []).append(inst)
    for key, insts in list(routed_regs.items()) + list(new_regs.items()):
        if len(insts) > 1:
            raise SystemExit(f"eco-plan: register name {key} is held by {len(insts)} instances")

    # A register that the patch renames keeps its flop under the new name: a
    # removed and an added register of one module and one clock pair up by
    # the longest shared start and end of their names. Any pairing is sound,
    # since the paired flop's data cone is compared and rebuilt like any
    # other; a good one only keeps the change small.
    alias = {}
    renamed = []
    added = sorted(set(new_regs) - set(routed_regs))
    removed = sorted(set(routed_regs) - set(new_regs))
    if added and removed:
        def module(key):
            return key.rsplit(".", 1)[0] if "." in key else ""

        def likeness(one, two):
            start = 0
            while start < min(len(one), len(two)) and one[start] == two[start]:
                start += 1
            end = 0
            while end < min(len(one), len(two)) - start and one[-1 - end] == two[-1 - end]:
                end += 1
            return start + end

        new_clock = {k: clock_root(new, new.insts[new_regs[k][0]].get("CLK")) for k in added}
        routed_clock = {k: clock_root(routed, routed.insts[routed_regs[k][0]].get("CLK")) for k in removed}
        options = []
        for old in removed:
            for key in added:
                if module(old) == module(key) and routed_clock[old] == new_clock[key] and \
                        routed.kind(routed_regs[old][0]) == new.kind(new_regs[key][0]):
                    options.append((-likeness(old, key), old, key))
        taken = set()
        for _, old, key in sorted(options):
            if old in alias or key in taken:
                continue
            alias[old] = key
            taken.add(key)
            renamed.append((routed_regs[old][0], odb_name(el.plain_name(new_regs[key][0]))))
        for old, key in alias.items():
            routed_regs[key] = routed_regs.pop(old)
        if alias:
            log(f"{len(alias)} removed registers take the names of added ones, such as {sorted(alias.items())[:3]}")

    aig = el.Aig()
    constants = {"scan_en": 0}
    functions = {"routed": Functions(routed, aig, constants), "new": Functions(new, aig, constants)}
    functions["routed"].alias = alias
    routed_points = points_of(routed, alias)
    new_points = points_of(new)
    added_regs = sorted(set(new_regs) - set(routed_regs))
    removed_regs = sorted(set(routed_regs) - set(new_regs))

    # clock gates, and the clock of every register that stays
    routed_icgs = {el.plain_name(i): i for i in routed.insts if routed.kind(i) == "icg"}
    new_icgs = {el.plain_name(i): i for i in new.insts if new.kind(i) == "icg"}
    added_icgs = sorted(set(new_icgs) - set(routed_icgs))
    removed_icgs = sorted(set(routed_icgs) - set(new_icgs))
    routed_roots = {}
    for inst in routed.insts:
        if routed.kind(inst) in ("seq", "icg") and routed.insts[inst].get("CLK"):
            routed_roots.setdefault(clock_root(routed, routed.insts[inst]["CLK"]), []).append(inst)
    clock_changes = []
    for key in sorted(set(new_regs) & set(routed_regs)):
        r_inst = routed_regs[key][0]
        n_inst = new_regs[key][0]
        r_clock = clock_root(routed, routed.insts[r_inst].get("CLK"))
        n_clock = clock_root(new, new.insts[n_inst].get("CLK"))
        if r_clock != n_clock:
            clock_changes.append((key, r_clock, n_clock))

    # functions of every point
    compared = sorted(set(routed_points) & set(new_points))
    pairs = []
    for key in compared:
        r_net = routed_points[key][1]
        n_net = new_points[key][1]
        r_lit = functions["routed"].literal(r_net) if r_net else aig.input(f"open:routed:{key}")
        n_lit = functions["new"].literal(n_net) if n_net else aig.input(f"open:new:{key}")
        pairs.append((key, r_lit, n_lit))
    log(f"{len(compared)} points in both, graph of {len(aig.fanins)} nodes ({time.time() - start:.0f} s)")

    mask = (1 << WIDTH) - 1
    values = aig.simulate(WIDTH, args.seed)
    differ = []
    pending = []
    for key, r_lit, n_lit in pairs:
        if r_lit == n_lit:
            continue
        if aig.value(values, r_lit, mask) != aig.value(values, n_lit, mask):
            differ.append(key)
        else:
            pending.append((key, r_lit, n_lit))
    proved = run_abc(aig, [aig.xor2(r, n) for _, r, n in pending], work, "points", args.abc)
    unproved = [pending[i][0] for i in range(len(pending)) if i not in proved]
    changed = sorted(differ + unproved)
    log(f"points: {len(differ)} differ in simulation, {len(pending)} proved by sweeping of which "
        f"{len(proved)} equal, {len(unproved)} not proved ({time.time() - start:.0f} s)")

    # A point that still reads a removed register through its routed gates
    # is rebuilt even where its function no longer depends on it (a rotate
    # that only reorders, say), or the register could not go.
    point_of_pin = {owner_pin: key for key, (owner_pin, _) in routed_points.items()}
    reading = set()
    stack = [routed.insts[routed_regs[k][0]].get(pin) for k in removed_regs
             for pin in ("QN", "Q") if routed.insts[routed_regs[k][0]].get(pin)]
    seen = set(stack)
    while stack:
        net = stack.pop()
        for load, pin in routed.loads.get(net, []):
            key = point_of_pin.get(("port", pin) if load == "port" else (load, pin))
            if key is not None and key in new_points:
                reading.add(key)
            if load != "port" and routed.kind(load) == "comb" and pin != "SI":
                for out_pin, out_net in routed.insts[load].items():
                    if out_net is not None and out_net not in seen and \
                            routed.pin_direction(routed.masters[load], out_pin) == "output":
                        seen.add(out_net)
                        stack.append(out_net)
    gate_only = reading - set(changed)
    changed = sorted(set(changed) | reading)
    reads_removed = seen
    if gate_only:
        log(f"{len(gate_only)} points read a removed register only through gates and are rebuilt")

    skipped = []
    for skip in args.skip_point:
        target = changed[0] if skip == "first" and changed else skip
        if target in changed:
            changed.remove(target)
            skipped.append(target)

    only_new = sorted(k for k in set(new_points) - set(routed_points)
                      if not k.startswith("reg:") and k.split("/")[0][4:] not in added_icgs)
    only_routed = sorted(k for k in set(routed_points) - set(new_points) if not k.startswith("reg:"))
    problems = []
    if removed_icgs:
        problems.append(f"clock gates that the new netlist lacks: {removed_icgs[:5]}")
    if only_new:
        problems.append(f"points of the new netlist with no place in the routed one: {only_new[:5]}")
    if only_routed:
        problems.append(f"points of the routed netlist that the new one lacks: {only_routed[:5]}")

    # nets of the routed netlist that a cone may end on, by function
    r_func = functions["routed"]
    for net in routed.driver:
        r_func.literal(net)
    for net in new.driver:
        functions["new"].literal(net)
    values = aig.simulate(WIDTH, args.seed)
    port_nets = {net for _, net in routed.ports.values() if net is not None}
    removed_reg_insts = {routed_regs[k][0] for k in removed_regs}

    def usable(net):
        if net in port_nets:
            # an input port without a buffer (scan_en, test_mode) may be taken as it is
            direction = None
            for name, (d, n) in routed.ports.items():
                if n == net:
                    direction = d
            if direction != "INPUT":
                return False
            loads = routed.loads.get(net, [])
            return not any(inst != "port" and routed.kind(inst) == "comb" and routed.dont_touch.get(inst)
                           for inst, _ in loads)
        if routed.net_type.get(net) in ("CLOCK", "POWER", "GROUND", "RESET_NOT_USED"):
            return False
        driver = routed.driver.get(net)
        if driver is None:
            return False
        inst, pin = driver
        if inst in removed_reg_insts:
            return False
        kind = routed.kind(inst)
        literal = r_func.memo.get(net)
        if literal in (0, 1) and kind != "tie":
            return False
        if kind in ("icg",):
            return False
        return True

    n_func = functions["new"]
    removed_outputs = [routed.insts[routed_regs[k][0]].get(pin) for k in removed_regs
                       for pin in ("QN", "Q") if routed.insts[routed_regs[k][0]].get(pin)]
    substitutions, fixed, frozen_nets, values = substitute(
        aig, values, mask, routed, new, r_func, n_func, routed_points, new_points,
        [k for k in changed if k in routed_points and k not in reading], work, args.abc, removed_outputs)
    changed = [k for k in changed if k not in fixed]
    log(f"{len(substitutions)} routed nets take a new function in place, which settles {len(fixed)} points; "
        f"{len(changed)} points left for cones ({time.time() - start:.0f} s)")

    by_literal = {}
    by_signature = {}
    for net, literal in r_func.memo.items():
        if net in frozen_nets or net in reads_removed or not usable(net):
            continue
        by_literal.setdefault(literal, []).append(net)
        by_signature.setdefault(aig.value(values, literal, mask), []).append(net)

    def distance(net, target):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or target is None:
            return 0
        x, y = routed.location.get(driver[0], (0, 0))
        return abs(x - target[0]) + abs(y - target[1])

    # One gate at the point: where the new function is the old one ANDed,
    # ORed or XORed with a net that the routed netlist has, or that a small
    # cone of the new netlist gives, the point keeps its old cone behind
    # that gate. Candidates come from simulation, and sweeping proves each.
    def copy_cost(net, limit=12):
        count = 0
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            literal = n_func.literal(current)
            if literal in by_literal or (literal ^ 1) in by_literal:
                continue
            driver = new.driver.get(current)
            if driver is not None and driver[0] != "port" and new.kind(driver[0]) == "seq" and \
                    el.register_key(driver[0]) in added_set:
                continue
            if driver is None or driver[0] == "port" or new.kind(driver[0]) not in ("comb", "tie"):
                return limit + 1
            count += 1
            if count > limit:
                return count
            stack.extend(n for p, n in new.insts[driver[0]].items()
                         if new.pin_direction(new.masters[driver[0]], p) == "input")
        return count

    added_set = set(added_regs)
    new_by_signature = {}
    for net, literal in n_func.memo.items():
        new_by_signature.setdefault(aig.value(values, literal, mask), []).append(net)
    rectify_tries = []
    # a point that reads a removed register keeps nothing of its old cone
    for key in [k for k in changed if k not in reading][:RECTIFY_POINTS]:
        (owner, pin), old_net = routed_points[key]
        if owner == "port" or old_net is None or old_net not in r_func.memo:
            continue
        old_word = aig.value(values, r_func.memo[old_net], mask)
        new_word = aig.value(values, n_func.literal(new_points[key][1]), mask)
        options = []
        if old_word & ~new_word & mask == 0:
            options.append(("or", new_word & ~old_word & mask, ~new_word & mask))
        if ~old_word & new_word & mask == 0:
            options.append(("and", new_word, old_word & ~new_word & mask))
        options.append(("xor", old_word ^ new_word, ~(old_word ^ new_word) & mask))
        found = []
        for kind, ones, zeros in options:
            for table, side in ((by_signature, "routed"), (new_by_signature, "new")):
                for word, nets in table.items():
                    for invert, value in ((False, word), (True, word ^ mask)):
                        if value & zeros == 0 and ~value & ones & mask == 0:
                            for net in nets[:2]:
                                if side == "routed":
                                    cost = 1 + invert
                                else:
                                    cost = 1 + invert + copy_cost(net)
                                found.append((cost, kind, side, net, invert))
        found.sort()
        for cost, kind, side, net, invert in found[:3]:
            if cost > 6:
                break
            rectify_tries.append((key, kind, side, net, invert))

    def gate_literal(kind, a, b):
        if kind == "or":
            return aig.or2(a, b)
        if kind == "and":
            return aig.and2(a, b)
        return aig.xor2(a, b)

    rectify_miters = []
    for key, kind, side, net, invert in rectify_tries:
        y = (r_func.memo[net] if side == "routed" else n_func.literal(net)) ^ (1 if invert else 0)
        a = r_func.memo[routed_points[key][1]]
        rectify_miters.append(aig.xor2(gate_literal(kind, a, y), n_func.literal(new_points[key][1])))
    rectify_proved = run_abc(aig, rectify_miters, work, "rectify", args.abc)
    rectify = {}
    for index, (key, kind, side, net, invert) in enumerate(rectify_tries):
        if index in rectify_proved and key not in rectify:
            rectify[key] = (kind, side, net, invert)

    # Where simulation cannot tell (a wide enable is 1 under almost every
    # pattern), the nets just behind the new point and the new registers
    # in its cone are tried as the second input, by proof alone.
    def near_nets(root, depth_limit=4, leaf_depth=12):
        leaves = []
        found = []
        frontier = [root]
        seen = {root}
        for depth in range(leaf_depth):
            following = []
            for net in frontier:
                driver = new.driver.get(net)
                if driver is None or driver[0] == "port":
                    continue
                if new.kind(driver[0]) == "seq":
                    if el.register_key(driver[0]) in added_set:
                        leaves.append(net)
                    continue
                if new.kind(driver[0]) != "comb":
                    continue
                for p, n in new.insts[driver[0]].items():
                    if n is not None and n not in seen and new.pin_direction(new.masters[driver[0]], p) == "input":
                        seen.add(n)
                        following.append(n)
                        if depth < depth_limit and n_func.literal(n) not in by_literal:
                            found.append(n)
            frontier = following
        return leaves + found

    second_tries = []
    for key in [k for k in changed if k not in reading][:RECTIFY_POINTS]:
        (owner, pin), old_net = routed_points[key]
        if key in rectify or owner == "port" or old_net is None or old_net not in r_func.memo:
            continue
        for net in near_nets(new_points[key][1])[:12]:
            if copy_cost(net) > 4:
                continue
            for kind in ("or", "and", "xor"):
                for invert in (False, True):
                    second_tries.append((key, kind, "new", net, invert))
    second_miters = []
    for key, kind, side, net, invert in second_tries:
        y = n_func.literal(net) ^ (1 if invert else 0)
        a = r_func.memo[routed_points[key][1]]
        second_miters.append(aig.xor2(gate_literal(kind, a, y), n_func.literal(new_points[key][1])))
    second_proved = run_abc(aig, second_miters, work, "rectify_proof", args.abc)
    for index, (key, kind, side, net, invert) in enumerate(second_tries):
        if index in second_proved and key not in rectify:
            rectify[key] = (kind, side, net, invert)
    rectify_tries += second_tries
    rectify_proved |= {index + len(rectify_tries) - len(second_tries) for index in second_proved}
    log(f"{len(rectify)} of {len(changed)} points keep their cone behind one gate "
        f"({len(rectify_tries)} tried, {time.time() - start:.0f} s)")

    # cone walk of the new netlist, first to find candidates to prove
    def cone_nets(root):
        seen = set()
        stack = [root]
        order = []
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            order.append(net)
            literal = n_func.literal(net)
            if literal in by_literal or (literal ^ 1) in by_literal:
                continue
            driver = new.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            inst, _ = driver
            if new.kind(inst) != "comb":
                continue
            for pin, net_in in new.insts[inst].items():
                if new.pin_direction(new.masters[inst], pin) == "input":
                    stack.append(net_in)
        return order

    roots = [new_points[k][1] for k in changed if k not in rectify] + [target for _, target in substitutions] + \
        [net for kind, side, net, invert in rectify.values() if side == "new"]
    for key in added_regs:
        inst = new_regs[key][0]
        cell = cells[new.masters[inst]]
        for pin, direction in cell["pins"].items():
            if direction == "input" and pin not in cell["clocks"]:
                roots.append(new.insts[inst].get(pin))
    candidate_pairs = []
    seen_nets = set()
    for root in roots:
        for net in cone_nets(root):
            if net in seen_nets:
                continue
            seen_nets.add(net)
            literal = n_func.literal(net)
            if literal in by_literal or (literal ^ 1) in by_literal or literal in (0, 1):
                continue
            signature = aig.value(values, literal, mask)
            for candidate in by_signature.get(signature, [])[:4]:
                candidate_pairs.append((net, candidate, literal, r_func.memo[candidate]))
            for candidate in by_signature.get(signature ^ mask, [])[:4]:
                candidate_pairs.append((net, candidate, literal, r_func.memo[candidate] ^ 1))
    proved_pairs = run_abc(aig, [aig.xor2(a, b) for _, _, a, b in candidate_pairs], work, "matches", args.abc)
    # a routed net that carries the complement serves through one inverter
    matches = {}
    complement_matches = {}
    for index, (net, candidate, _, routed_literal) in enumerate(candidate_pairs):
        if index in proved_pairs:
            if routed_literal == r_func.memo[candidate]:
                matches.setdefault(net, []).append(candidate)
            else:
                complement_matches.setdefault(net, []).append(candidate)
    log(f"cone nets {len(seen_nets)}, {len(candidate_pairs)} candidate matches, {len(proved_pairs)} proved "
        f"({time.time() - start:.0f} s)")

    # the edit, kept as operations on the routed netlist
    new_nets = []
    new_insts = []
    moves = []
    counter = {"net": 0, "inst": 0}
    implemented = {}
    inverted = {}
    serving = ["-"]

    def new_net_name():
        counter["net"] += 1
        name = f"{PREFIX}n{counter['net']}"
        new_nets.append(name)
        return name

    def new_inst_name():
        counter["inst"] += 1
        return f"{PREFIX}g{counter['inst']}"

    # new registers first, so that cones can end on their outputs
    sync_names = read_sync_names(args.sync)
    register_plan = {}
    for key in added_regs:
        inst = new_regs[key][0]
        master = new.masters[inst]
        synchronizer = is_sync(inst, sync_names)
        match = re.match(r"DFFHQNx([123])_ASAP7_75t_(\w+)$", master)
        if match and not synchronizer:
            master = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        outputs = {}
        for pin, net in new.insts[inst].items():
            if new.pin_direction(new.masters[inst], pin) == "output" and net is not None:
                outputs[pin] = new_net_name()
                implemented[net] = outputs[pin]
        register_plan[key] = {"new_inst": inst, "name": odb_name(el.plain_name(inst)), "master": master,
                              "outputs": outputs, "scan": master.startswith("SDFH"), "pins": {}}

    def implement(root, target):
        """Routed net carrying the new netlist's net `root`, copying gates where none exists."""
        stack = [root]
        while stack:
            net = stack[-1]
            if net in implemented:
                stack.pop()
                continue
            literal = n_func.literal(net)
            choices = list(by_literal.get(literal, [])) + matches.get(net, [])
            if choices:
                implemented[net] = min(choices, key=lambda n: (distance(n, target), n))
                stack.pop()
                continue
            choices = [] if literal in (0, 1) else \
                list(by_literal.get(literal ^ 1, [])) + complement_matches.get(net, [])
            if choices:
                source = min(choices, key=lambda n: (distance(n, target), n))
                if source not in inverted:
                    inverted[source] = new_net_name()
                    new_insts.append({"name": new_inst_name(), "master": INVERTER,
                                      "pins": {"A": source, "Y": inverted[source]}, "from": None, "near": target})
                implemented[net] = inverted[source]
                stack.pop()
                continue
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco-plan: net {net} of the new netlist has no driver and no routed twin")
            inst, pin = driver
            if inst == "port":
                raise SystemExit(f"eco-plan: port {pin} has no usable net in the routed netlist")
            kind = new.kind(inst)
            if kind not in ("comb", "tie"):
                raise SystemExit(f"eco-plan: {kind} {inst} of the new netlist has no routed twin")
            inputs = [n for p, n in new.insts[inst].items()
                      if new.pin_direction(new.masters[inst], p) == "input" and n is not None]
            missing = [n for n in inputs if n not in implemented]
            if missing:
                stack.extend(missing)
                continue
            name = new_inst_name()
            pins = {}
            for pin_name, pin_net in new.insts[inst].items():
                if pin_net is None:
                    continue
                if new.pin_direction(new.masters[inst], pin_name) == "output":
                    if pin_net not in implemented:
                        implemented[pin_net] = new_net_name()
                    pins[pin_name] = implemented[pin_net]
                else:
                    pins[pin_name] = implemented[pin_net]
            new_insts.append({"name": name, "master": new.masters[inst], "pins": pins, "from": inst,
                              "near": target, "for": serving[0]})
            stack.pop()
        return implemented[root]

    def point_location(key):
        owner = routed_points[key][0][0]
        if owner == "port":
            net = routed_points[key][1]
            driver = routed.driver.get(net)
            return routed.location.get(driver[0]) if driver and driver[0] != "port" else None
        return routed.location.get(owner)

    # New clock gates take their clock from a leaf of the tree that their
    # own clock comes from; registers behind them are clocked by them.
    icg_plan = {}
    for name in added_icgs:
        inst = new_icgs[name]
        outputs = {}
        for pin, net in new.insts[inst].items():
            if new.pin_direction(new.masters[inst], pin) == "output" and net is not None:
                outputs[pin] = new_net_name()
        icg_plan[name] = {"new_inst": inst, "name": odb_name(name), "master": new.masters[inst],
                          "outputs": outputs, "pins": {}, "root": clock_root(new, new.insts[inst].get("CLK"))}

    def clock_net(root, like):
        """A routed clock net of the tree behind `root`, taken from the register named most like `like`."""
        if root.startswith("icg ") and root[4:] in icg_plan:
            return icg_plan[root[4:]]["outputs"]["GCLK"]
        sinks = [i for i in routed_roots.get(root, []) if i not in removed_reg_insts]
        if not sinks:
            raise SystemExit(f"eco-plan: no routed register or clock gate is clocked from {root}")

        def likeness(inst):
            name = el.plain_name(inst)
            count = 0
            while count < min(len(name), len(like)) and name[count] == like[count]:
                count += 1
            return count

        return routed.insts[max(sorted(sinks), key=likeness)]["CLK"]

    for name, plan in icg_plan.items():
        plan["pins"]["CLK"] = clock_net(plan["root"], name)
        plan["pins"].update(plan["outputs"])
        inst = plan["new_inst"]
        cell = cells[new.masters[inst]]
        for pin, direction in cell["pins"].items():
            if direction == "input" and pin not in cell["clocks"] and new.insts[inst].get(pin):
                plan["pins"][pin] = implement(new.insts[inst][pin], None)

    for key, r_clock, n_clock in clock_changes:
        inst = routed_regs[key][0]
        moves.append((inst, "CLK", routed.insts[inst]["CLK"], clock_net(n_clock, key)))

    # changed points
    gate_masters = {"or": "OR2x2_ASAP7_75t_R", "and": "AND2x2_ASAP7_75t_R", "xor": "XOR2x1_ASAP7_75t_R"}
    for key in changed:
        (owner, pin), old_net = routed_points[key]
        target = point_location(key)
        serving[0] = key
        if key in rectify:
            kind, side, source, invert = rectify[key]
            other = source if side == "routed" else implement(source, target)
            if invert:
                inverted_net = new_net_name()
                new_insts.append({"name": new_inst_name(), "master": INVERTER,
                                  "pins": {"A": other, "Y": inverted_net}, "from": None, "near": target})
                other = inverted_net
            net = new_net_name()
            new_insts.append({"name": new_inst_name(), "master": gate_masters[kind],
                              "pins": {"A": old_net, "B": other, "Y": net}, "from": None, "near": target})
            moves.append((owner, pin, old_net, net))
            continue
        net = implement(new_points[key][1], target)
        if net == old_net:
            continue
        if owner == "port":
            driver = routed.driver.get(old_net)
            # the port keeps its buffer: the buffer's input moves
            if driver and driver[0] != "port" and routed.kind(driver[0]) == "comb" and \
                    len(routed.loads.get(old_net, [])) == 1:
                buffer_inst, _ = driver
                cell = cells[routed.masters[buffer_inst]]
                inputs = [p for p, d in cell["pins"].items() if d == "input"]
                if len(inputs) == 1 and cell["function"].get([p for p, d in cell["pins"].items()
                                                              if d == "output"][0]) == inputs[0]:
                    buffer_in = routed.insts[buffer_inst][inputs[0]]
                    moves.append((buffer_inst, inputs[0], buffer_in, implement(new_points[key][1], target)))
                    continue
            moves.append(("port", pin, old_net, net))
        else:
            moves.append((owner, pin, old_net, net))

    # routed nets that take their new function in place: their loads move
    point_pins = {routed_points[k][0] for k in changed}
    for replaced, candidate in substitutions:
        driver = routed.driver.get(replaced)
        target = routed.location.get(driver[0]) if driver and driver[0] != "port" else None
        net = implement(candidate, target)
        for inst, pin in list(routed.loads.get(replaced, [])):
            if (inst, pin) not in point_pins:
                moves.append((inst, pin, replaced, net))

    # new registers: data, clock and scan enable, and a place in a chain
    def neighbour(key):
        """A chained register of the same clock gate that the new one connects to, of its own module if any."""
        inst = new_regs[key][0]
        gate_net = new.insts[inst].get("CLK")
        chained = set()
        for other_key, (other,) in new_regs.items():
            if other_key in routed_regs and other_key not in removed_regs and \
                    new.insts[other].get("CLK") == gate_net and \
                    routed.masters[routed_regs[other_key][0]].startswith("SDFH"):
                chained.add(other_key)
        if not chained:
            # behind a new clock gate: any chained register of the same clock port
            port = clock_port(new, gate_net)
            for other_key, (other,) in new_regs.items():
                if other_key in routed_regs and other_key not in removed_regs and \
                        routed.masters[routed_regs[other_key][0]].startswith("SDFH") and \
                        clock_port(new, new.insts[other].get("CLK")) == port:
                    chained.add(other_key)
        found = {}

        def note(other_key, depth):
            if other_key in chained and other_key not in found:
                found[other_key] = depth

        # registers in the cone of its data, then those that it feeds
        frontier = [n for p, n in new.insts[inst].items()
                    if new.pin_direction(new.masters[inst], p) == "input" and p != "CLK"]
        seen = set()
        for depth in range(8):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                driver = new.driver.get(net)
                if driver is None or driver[0] == "port":
                    continue
                if new.kind(driver[0]) == "seq":
                    note(el.register_key(driver[0]), depth)
                elif new.kind(driver[0]) == "comb":
                    following += [n for p, n in new.insts[driver[0]].items()
                                  if new.pin_direction(new.masters[driver[0]], p) == "input"]
            frontier = following
        frontier = [n for p, n in new.insts[inst].items() if new.pin_direction(new.masters[inst], p) == "output"]
        seen = set()
        for depth in range(8):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                for load, pin in new.loads.get(net, []):
                    if load == "port":
                        continue
                    if new.kind(load) == "seq":
                        note(el.register_key(load), depth)
                    elif new.kind(load) == "comb":
                        following += [n for p, n in new.insts[load].items()
                                      if new.pin_direction(new.masters[load], p) == "output"]
            frontier = following

        def shared(other_key):
            mine = key.split(".")
            theirs = other_key.split(".")
            count = 0
            while count < min(len(mine), len(theirs)) - 1 and mine[count] == theirs[count]:
                count += 1
            return count

        if found:
            return min(found, key=lambda k: (-shared(k), found[k], k))
        if chained:
            return min(chained, key=lambda k: (-shared(k), k))
        return None

    # Scan chains. A shift path may pass buffers and inverters (hold repair),
    # so a flop's successor is the scan input that its output reaches through
    # them, and a scan_out port or its buffer ends a chain. Each such pin gets
    # the net it holds once the edit is done.
    removal = [routed_regs[k][0] for k in removed_regs]
    removed_set = set(removal)
    scan_out_nets = {net for name, (direction, net) in routed.ports.items()
                     if direction == "OUTPUT" and name.startswith("scan_out")}

    def pass_cell(inst):
        if inst == "port" or routed.kind(inst) != "comb":
            return False
        return bool(re.match(r"(BUF|HB|INV|CKINV)", routed.masters[inst]))

    def source_flop(net):
        for _ in range(1000):
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "port":
                return None
            inst = driver[0]
            if routed.masters[inst].startswith("SDFH"):
                return inst
            if not pass_cell(inst):
                return None
            net = [n for p, n in routed.insts[inst].items()
                   if routed.pin_direction(routed.masters[inst], p) == "input"][0]
        return None

    def successors(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in routed.loads.get(current, []):
                if load == "port":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                    continue
                if pin == "SI" and routed.masters[load].startswith("SDFH"):
                    found.append((load, pin))
                elif pass_cell(load):
                    outputs = [n for p, n in routed.insts[load].items()
                               if routed.pin_direction(routed.masters[load], p) == "output"]
                    if any(n in scan_out_nets for n in outputs):
                        found.append((load, pin))
                    else:
                        stack.extend(outputs)
        return found

    final_chain = {}
    for inst in removal:
        pins = routed.insts[inst]
        if not (pins.get("SI") and pins.get("QN")):
            continue
        for load, pin in successors(pins["QN"]):
            if load in removed_set:
                continue
            current = routed.ports[pin][1] if load == "port" else routed.insts[load][pin]
            final_chain.setdefault((load, pin), current)
            final_chain[(load, pin)] = pins["SI"]

    def chain_net(inst):
        return final_chain.get((inst, "SI"), routed.insts[inst]["SI"])

    for key in added_regs:
        plan = register_plan[key]
        serving[0] = f"reg:{key}"
        friend = neighbour(key)
        if friend is None:
            raise SystemExit(f"eco-plan: new register {key} has no register of its clock in the routed netlist")
        friend_inst = routed_regs[friend][0]
        plan["neighbour"] = friend_inst
        plan["near"] = routed.location.get(friend_inst)
        inst = plan["new_inst"]
        cell = cells[new.masters[inst]]
        for pin, direction in cell["pins"].items():
            if direction == "input" and pin not in cell["clocks"]:
                plan["pins"][pin] = implement(new.insts[inst][pin], plan["near"])
        plan["pins"]["CLK"] = clock_net(clock_root(new, new.insts[inst].get("CLK")), key)
        if plan["pins"]["CLK"] != routed.insts[friend_inst]["CLK"] and \
                clock_root(new, new.insts[inst].get("CLK")) == clock_root(routed, routed.insts[friend_inst]["CLK"]):
            plan["pins"]["CLK"] = routed.insts[friend_inst]["CLK"]
        plan["pins"].update(plan["outputs"])
        if plan["scan"]:
            plan["pins"]["SE"] = routed.insts[friend_inst]["SE"]
            # ahead of its neighbour: SI from the neighbour's predecessor, the neighbour's SI from it
            plan["pins"]["SI"] = chain_net(friend_inst)
            final_chain[(friend_inst, "SI")] = plan["outputs"]["QN"]

    def resolve(net):
        for _ in range(len(removal) + 1):
            flop = source_flop(net)
            if flop not in removed_set:
                return net
            net = routed.insts[flop]["SI"]
        raise SystemExit("eco-plan: the removed flops form a loop of scan chain")

    for plan in register_plan.values():
        if plan["scan"]:
            plan["pins"]["SI"] = resolve(plan["pins"]["SI"])
    scan_edits = []
    for (inst, pin), net in sorted(final_chain.items()):
        net = resolve(net)
        current = routed.ports[pin][1] if inst == "port" else routed.insts[inst][pin]
        if net != current:
            scan_edits.append((inst, pin, current, net))

    # apply to the model and sweep
    loads = {net: list(items) for net, items in routed.loads.items()}
    touched = set()

    def move(inst, pin, old, net):
        if old is not None and (inst, pin) in loads.get(old, []):
            loads[old].remove((inst, pin))
        if old is not None:
            touched.add(old)
        loads.setdefault(net, []).append((inst, pin))
        touched.add(net)

    for inst, pin, old, net in moves + scan_edits:
        move(inst, pin, old, net)
    for item in new_insts:
        for pin, net in item["pins"].items():
            if new.pin_direction(item["master"], pin) == "input":
                loads.setdefault(net, []).append((item["name"], pin))
                touched.add(net)
    for plan in list(register_plan.values()) + list(icg_plan.values()):
        for pin, net in plan["pins"].items():
            if pin not in plan["outputs"]:
                loads.setdefault(net, []).append((plan["name"], pin))
                touched.add(net)

    removed = set()
    lost = []

    def drop_inst(inst):
        removed.add(inst)
        for pin, net in routed.insts[inst].items():
            if net is None:
                continue
            if routed.pin_direction(routed.masters[inst], pin) == "input":
                if (inst, pin) in loads.get(net, []):
                    loads[net].remove((inst, pin))
                lost.append(net)
            touched.add(net)

    for inst in removal:
        drop_inst(inst)
    for inst, pin, old, net in moves + scan_edits:
        lost.append(old)

    # Port buffers stay: a cell that drives a port, or a one-input cell on
    # an input port. A gate that reads an unbuffered input port (test_mode)
    # among others goes like any other once nothing reads it.
    def removable(inst):
        if inst in removed or inst == "port":
            return False
        kind = routed.kind(inst)
        if kind not in ("comb", "tie"):
            return False
        if routed.dont_touch.get(inst):
            return False
        inputs = [p for p, n in routed.insts[inst].items()
                  if n is not None and routed.pin_direction(routed.masters[inst], p) == "input"]
        for pin, net in routed.insts[inst].items():
            if net is None:
                continue
            if routed.net_type.get(net) == "CLOCK":
                return False
            if net in port_nets and (pin not in inputs or len(inputs) == 1):
                return False
        return True

    while lost:
        net = lost.pop()
        if net is None or loads.get(net):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        inst = driver[0]
        if not removable(inst):
            continue
        outputs = [n for p, n in routed.insts[inst].items()
                   if n is not None and routed.pin_direction(routed.masters[inst], p) == "output"]
        if any(loads.get(n) for n in outputs):
            continue
        drop_inst(inst)

    # every net that keeps a load keeps its driver
    for net in sorted(touched):
        driver = routed.driver.get(net)
        if driver is not None and driver[0] != "port" and driver[0] in removed and loads.get(net):
            problems.append(f"net {net} keeps {len(loads[net])} loads, such as {loads[net][:2]}, "
                            f"after its driver {driver[0]} is removed")

    # nets left with no pin at all
    removed_nets = []
    kept_touched = []
    for net in sorted(touched):
        if net in new_nets:
            continue
        driver = routed.driver.get(net)
        driver_alive = driver is not None and (driver[0] == "port" or driver[0] not in removed)
        if not loads.get(net) and not driver_alive:
            removed_nets.append(net)
        else:
            kept_touched.append(net)

    # outputs
    edit = os.path.join(args.out, "edit.tcl")
    with open(edit, "w") as handle:
        handle.write(f"# Logical patch of {args.level}, written by tools/eco_plan.py from the routed database\n")
        handle.write(f"# and {os.path.basename(args.new)}; source it on the loaded routed database.\n")
        if skipped:
            handle.write(f"# Bad case: changed points left as they are: {', '.join(skipped)}\n")
        handle.write(EDIT_PROCS)
        handle.write("\n# new nets\n")
        for net in new_nets:
            handle.write(f"eco1_new_net {tcl_word(net)}\n")
        handle.write("\n# new registers\n")
        for key in added_regs:
            plan = register_plan[key]
            handle.write(f"eco1_new_inst {plan['master']} {tcl_word(plan['name'])}\n")
            for pin in sorted(plan["pins"]):
                handle.write(f"eco1_connect {tcl_word(plan['name'])} {pin} {tcl_word(plan['pins'][pin])}\n")
        if icg_plan:
            handle.write("\n# new clock gates\n")
        for name in added_icgs:
            plan = icg_plan[name]
            handle.write(f"eco1_new_inst {plan['master']} {tcl_word(plan['name'])}\n")
            for pin in sorted(plan["pins"]):
                handle.write(f"eco1_connect {tcl_word(plan['name'])} {pin} {tcl_word(plan['pins'][pin])}\n")
        handle.write("\n# new logic\n")
        for item in new_insts:
            handle.write(f"eco1_new_inst {item['master']} {tcl_word(item['name'])}\n")
            for pin in sorted(item["pins"]):
                handle.write(f"eco1_connect {tcl_word(item['name'])} {pin} {tcl_word(item['pins'][pin])}\n")
        handle.write("\n# changed points\n")
        for inst, pin, old, net in moves:
            if inst == "port":
                handle.write(f"eco1_move_port {tcl_word(pin)} {tcl_word(old)} {tcl_word(net)}\n")
            else:
                handle.write(f"eco1_move {tcl_word(inst)} {pin} {tcl_word(old)} {tcl_word(net)}\n")
        handle.write("\n# scan chains\n")
        for inst, pin, old, net in scan_edits:
            if inst == "port":
                handle.write(f"eco1_move_port {tcl_word(pin)} {tcl_word(old)} {tcl_word(net)}\n")
            else:
                handle.write(f"eco1_move {tcl_word(inst)} {pin} {tcl_word(old)} {tcl_word(net)}\n")
        handle.write("\n# removed registers and the logic left without a load\n")
        for inst in sorted(removed):
            handle.write(f"eco1_remove_inst {tcl_word(inst)}\n")
        for net in removed_nets:
            handle.write(f"eco1_remove_net {tcl_word(net)}\n")
        if renamed:
            handle.write("\n# registers that the patch renames\n")
            for inst, name in renamed:
                handle.write(f"eco1_rename_inst {tcl_word(inst)} {tcl_word(name)}\n")
        handle.write(f"\nutl::info FLW 950 \"eco1 edit: {len(new_insts) + len(added_regs) + len(added_icgs)} cells added, "
                     f"{len(removed)} removed, {len(new_nets)} nets added, {len(removed_nets)} removed\"\n")

    with open(os.path.join(args.out, "new_cells.txt"), "w") as handle:
        for key in added_regs:
            plan = register_plan[key]
            handle.write(f"{plan['name']} {plan['master']}\n")
        for name in added_icgs:
            handle.write(f"{icg_plan[name]['name']} {icg_plan[name]['master']}\n")
        for item in new_insts:
            handle.write(f"{item['name']} {item['master']}\n")
    with open(os.path.join(args.out, "removed_cells.txt"), "w") as handle:
        for inst in sorted(removed):
            handle.write(f"{inst} {routed.masters[inst]}\n")
    with open(os.path.join(args.out, "touched_nets.txt"), "w") as handle:
        for net in new_nets + kept_touched:
            handle.write(f"{net}\n")
    with open(os.path.join(args.out, "removed_nets.txt"), "w") as handle:
        for net in removed_nets:
            handle.write(f"{net}\n")

    added_by_master = {}
    for item in new_insts:
        added_by_master[item["master"]] = added_by_master.get(item["master"], 0) + 1
    with open(os.path.join(args.out, "plan.txt"), "w") as handle:
        handle.write(f"level {args.level}\n")
        handle.write(f"points_compared {len(compared)}\n")
        handle.write(f"points_differ_in_simulation {len(differ)}\n")
        handle.write(f"points_proved_equal {len(proved)}\n")
        handle.write(f"points_not_proved {len(unproved)}\n")
        handle.write(f"points_changed {len(changed)}\n")
        handle.write(f"points_skipped {len(skipped)}\n")
        handle.write(f"registers_added {len(added_regs)}\n")
        handle.write(f"registers_removed {len(removed_regs)}\n")
        handle.write(f"registers_renamed {len(renamed)}\n")
        handle.write(f"cells_added {len(new_insts) + len(added_regs) + len(added_icgs)}\n")
        handle.write(f"clock_gates_added {len(added_icgs)}\n")
        handle.write(f"registers_reclocked {len(clock_changes)}\n")
        handle.write(f"cells_removed {len(removed)}\n")
        handle.write(f"nets_added {len(new_nets)}\n")
        handle.write(f"nets_removed {len(removed_nets)}\n")
        handle.write(f"nets_touched {len(kept_touched)}\n")
        handle.write(f"matches_proved {len(proved_pairs)} of {len(candidate_pairs)}\n")
        handle.write(f"nets_substituted {len(substitutions)}\n")
        handle.write(f"points_behind_one_gate {len(rectify)}\n")
        for index, (key, kind, side, source, invert) in enumerate(rectify_tries):
            handle.write(f"one_gate_tried {key} {kind} {'not ' if invert else ''}{side} {source} "
                         f"{'proved' if index in rectify_proved else 'not proved'}\n")
        for key, (kind, side, source, invert) in sorted(rectify.items()):
            handle.write(f"behind_one_gate {key} {kind} {'not ' if invert else ''}{side} {source}\n")
        handle.write(f"points_settled_by_substitution {len(fixed)}\n")
        for replaced, candidate in substitutions:
            handle.write(f"substituted {replaced} by {candidate}\n")
        for problem in problems:
            handle.write(f"problem {problem}\n")
        for key in changed:
            handle.write(f"changed {key}\n")
        for key in skipped:
            handle.write(f"skipped {key}\n")
        for key in unproved:
            handle.write(f"not_proved {key}\n")
        for key in added_regs:
            plan = register_plan[key]
            handle.write(f"register_added {key} {plan['master']} beside {plan['neighbour']}\n")
        for key in removed_regs:
            handle.write(f"register_removed {key}\n")
        for inst, name in renamed:
            handle.write(f"register_renamed {inst} {name}\n")
        served = {}
        for item in new_insts:
            served[item.get("for", "-")] = served.get(item.get("for", "-"), 0) + 1
        for key in sorted(served):
            handle.write(f"cells_for {key} {served[key]}\n")
        for master in sorted(added_by_master):
            handle.write(f"added_master {master} {added_by_master[master]}\n")
    log(f"{len(changed)} changed points, {len(added_regs)} registers added, {len(removed_regs)} removed; "
        f"{len(new_insts) + len(added_regs) + len(added_icgs)} cells added, {len(removed)} removed "
        f"({time.time() - start:.0f} s)")
    for problem in problems:
        log(f"problem: {problem}")
    return 1 if problems else 0


EDIT_PROCS = r"""
set eco1_block [ord::get_db_block]

proc eco1_inst {name} {
  set inst [$::eco1_block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc eco1_net {name} {
  set net [$::eco1_block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc eco1_new_net {name} {
  if {[$::eco1_block findNet $name] ne "NULL"} {
    error "eco1: net $name exists already"
  }
  odb::dbNet_create $::eco1_block $name
}

proc eco1_new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco1: no master $master"
  }
  if {[$::eco1_block findInst $name] ne "NULL"} {
    error "eco1: instance $name exists already"
  }
  odb::dbInst_create $::eco1_block $cell $name
}

# The flow keeps some nets and cells from its repairs (port buffers, the
# test-mode tree); the edit lifts that for the one connection and puts it back.
proc eco1_join {iterm net} {
  set inst [$iterm getInst]
  set held_net [$net isDoNotTouch]
  set held_inst [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

proc eco1_connect {inst pin net} {
  set iterm [[eco1_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $inst has no pin $pin"
  }
  eco1_join $iterm [eco1_net $net]
}

# Moves a pin from the net that the plan found on it to another.
proc eco1_move {inst pin old net} {
  set iterm [[eco1_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: $inst has no pin $pin"
  }
  set current [$iterm getNet]
  if {$current eq "NULL" || [$current getName] ne $old} {
    error "eco1: $inst/$pin is not on $old"
  }
  set held_net [$current isDoNotTouch]
  set held_inst [[$iterm getInst] isDoNotTouch]
  $current setDoNotTouch 0
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $current setDoNotTouch $held_net
  [$iterm getInst] setDoNotTouch $held_inst
  eco1_join $iterm [eco1_net $net]
}

proc eco1_move_port {name old net} {
  set bterm [$::eco1_block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $old} {
    error "eco1: port $name is not on $old"
  }
  $bterm disconnect
  $bterm connect [eco1_net $net]
}

proc eco1_remove_inst {name} {
  odb::dbInst_destroy [eco1_inst $name]
}

proc eco1_rename_inst {name new_name} {
  if {[$::eco1_block findInst $new_name] ne "NULL"} {
    error "eco1: instance $new_name exists already"
  }
  [eco1_inst $name] rename $new_name
}

proc eco1_remove_net {name} {
  set net [eco1_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    error "eco1: net $name still has pins"
  }
  odb::dbNet_destroy $net
}
"""


if __name__ == "__main__":
    sys.exit(main())
