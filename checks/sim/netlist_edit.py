#!/usr/bin/env python3
"""Copy of a routed netlist with pins of chain flops tied, for the scan check's bad cases."""

import argparse
import re
import sys

from netlist import Netlist, model_outputs
from scan_chains import Tracer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, nargs="+")
    parser.add_argument("--edit", required=True, help="lines 'chain C flop N pin P tie 0|1'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    edits = []
    for line in open(args.edit):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 8 or words[0::2] != ["chain", "flop", "pin", "tie"]:
            sys.exit(f"netlist_edit: cannot read '{line.strip()}'")
        edits.append((int(words[1]), int(words[3]), words[5], words[7]))

    netlist = Netlist(args.netlist)
    tracer = Tracer(netlist, model_outputs(args.models), {})
    text = open(args.netlist).read()
    for chain, position, pin, value in edits:
        _, flops = tracer.trace(chain)
        name = flops[position - 1]
        escaped = "\\" + name + " " if not re.fullmatch(r"\w+", name) else name
        start = text.find(" " + escaped)
        end = text.find(");", start)
        if start < 0 or end < 0:
            sys.exit(f"netlist_edit: {name} not found")
        statement, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(1'b{value})", text[start:end])
        if count != 1:
            sys.exit(f"netlist_edit: {name} has no pin {pin}")
        text = text[:start] + statement + text[end:]
        print(f"netlist_edit: chain {chain} flop {position} ({name}) pin {pin} tied to {value}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
