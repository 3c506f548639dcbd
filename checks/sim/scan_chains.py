#!/usr/bin/env python3
"""Scan chains of a routed netlist, traced from each scan_in port to its scan_out port."""

import argparse
import json
import re
import sys

from netlist import Netlist, model_outputs

PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


def bit_of(bits, index):
    """Bit `index` of a connection listed most significant first."""
    return bits[len(bits) - 1 - index]


class Tracer:
    def __init__(self, netlist, outputs, blocks):
        self.netlist = netlist
        self.blocks = blocks
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            if master in blocks:
                inputs = {pin for pin, direction in blocks[master]["ports"].items() if direction == "input"}
                for pin, bits in pins.items():
                    for index in range(len(bits)):
                        if f"{pin}[{index}]" in inputs:
                            self.add_load(bit_of(bits, index), name, f"{pin}[{index}]")
                        elif len(bits) == 1 and pin in inputs:
                            self.add_load(bits[0], name, pin)
                continue
            if master not in outputs:
                raise ChainError(f"no model of {master} ({name})")
            for pin, bits in pins.items():
                if pin not in outputs[master] and bits:
                    self.add_load(bits[0], name, pin)

    def add_load(self, net, inst, pin):
        self.loads.setdefault(self.netlist.resolve(net), []).append((inst, pin))

    def net_of(self, inst, pin):
        master, pins = self.netlist.instances[inst]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if pin in pins:
            bits = pins[pin]
            return self.netlist.resolve(bits[0]) if bits else None
        if match and match.group(1) in pins:
            return self.netlist.resolve(bit_of(pins[match.group(1)], int(match.group(2))))
        return None

    def next_stage(self, net, end_net):
        """The one chain element fed from net, through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end_net:
                found.append(("end", None, None, inversions))
            for inst, pin in self.loads.get(current, []):
                master = self.netlist.instances[inst][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, pin, inversions))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", inst, pin, inversions))
                elif PASS_CELLS.match(master):
                    output = self.net_of(inst, "Y")
                    if output:
                        stack.append((output, inversions + (1 if "INV" in master else 0)))
        if len(found) != 1:
            raise ChainError(f"net {net} feeds {len(found)} chain elements: {found[:4]}")
        return found[0]

    def trace(self, index):
        start = self.netlist.resolve(f"scan_in[{index}]")
        end_net = self.netlist.resolve(f"scan_out[{index}]")
        net = start
        length = 0
        inversions = 0
        flops = []
        parts = []
        while True:
            kind, inst, pin, passed = self.next_stage(net, end_net)
            inversions += passed
            if kind == "end":
                break
            if kind == "flop":
                length += 1
                inversions += 1
                flops.append(inst)
                net = self.net_of(inst, "QN")
            else:
                master = self.netlist.instances[inst][0]
                sub = int(pin[len("scan_in["):-1])
                chain = self.blocks[master]["chains"][str(sub)]
                length += chain["length"]
                inversions += chain["inversions"]
                parts.append(f"{inst}:{sub}")
                net = self.net_of(inst, f"scan_out[{sub}]")
            if net is None:
                raise ChainError(f"chain {index} stops at {inst}")
            if length > 10_000_000:
                raise ChainError(f"chain {index} loops")
        return {"length": length, "inversions": inversions % 2, "flops": len(flops),
                "first": flops[0] if flops else parts[0] if parts else None,
                "last": flops[-1] if flops else parts[-1] if parts else None,
                "blocks": parts}, flops


def chain_ports(netlist):
    ins = sorted(int(m.group(1)) for p in netlist.ports if (m := re.fullmatch(r"scan_in\[(\d+)\]", p)))
    outs = sorted(int(m.group(1)) for p in netlist.ports if (m := re.fullmatch(r"scan_out\[(\d+)\]", p)))
    return ins, outs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, nargs="+", help="cell and macro model files, for pin directions")
    parser.add_argument("--block", action="append", default=[], help="JSON written by this script for a hardened block")
    parser.add_argument("--out", required=True, help="JSON of the chains")
    args = parser.parse_args()

    outputs = model_outputs(args.models)
    blocks = {}
    for path in args.block:
        data = json.load(open(path))
        blocks[data["module"]] = data

    netlist = Netlist(args.netlist)
    ins, outs = chain_ports(netlist)
    errors = []
    if not ins:
        errors.append("no scan_in ports")
    if ins != outs:
        errors.append(f"scan_in ports {ins} and scan_out ports {outs} differ")
    if ins and ins != list(range(len(ins))):
        errors.append(f"scan_in ports are not numbered from 0: {ins}")

    tracer = Tracer(netlist, outputs, blocks)
    chains = {}
    on_chains = {}
    for index in ins:
        try:
            chain, flops = tracer.trace(index)
        except ChainError as error:
            errors.append(f"chain {index}: {error}")
            continue
        chains[str(index)] = chain
        for flop in flops:
            if flop in on_chains:
                errors.append(f"{flop} on chains {on_chains[flop]} and {index}")
            on_chains[flop] = index
        print(f"chain {index}: {chain['length']} flops, {'inverting' if chain['inversions'] else 'non-inverting'}"
              f", {chain['first']} to {chain['last']}")

    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    unchained = [name for name in scan_flops if name not in on_chains]
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, such as {unchained[:3]}")
    print(f"{netlist.name}: {len(chains)} chains, {len(scan_flops)} scan flops of the level, {len(unchained)} on no chain")

    with open(args.out, "w") as handle:
        json.dump({"module": netlist.name, "ports": netlist.ports, "chains": chains, "errors": errors}, handle, indent=1)
    for error in errors:
        print(f"scan_chains: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
