#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires.

The equivalence check compares the netlist against a reference from which the
same ports were removed (the scan outputs, which the RTL ties to 0 and the
layout joins to the chains). Every named port must be found, or the copy stops.
"""

import argparse
import re
import sys


def strip_ports(text, top, ports):
    head = re.search(r"\bmodule\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S)
    while head and head.group(1).strip() != top:
        head = re.compile(r"\bmodule\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S).search(text, head.end())
    if not head:
        raise SystemExit(f"eq_netlist: no module {top}")
    end = text.find("endmodule", head.end())
    body = text[head.end():end]

    names = [name.strip() for name in head.group(2).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"eq_netlist: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = f"module {head.group(1).strip()}({', '.join(kept)});"

    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            raise SystemExit(f"eq_netlist: no output declaration of {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body, count=1)
        else:
            body = declaration.sub(lambda m: f"{m.group(1)}wire {m.group(2)}{port};", body, count=1)

    return text[:head.start()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    text = strip_ports(text, args.top, args.remove_port)
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
