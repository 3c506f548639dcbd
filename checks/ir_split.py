#!/usr/bin/env python3
"""Static IR drop of each level against its share of the limit, and of the levels together."""

import argparse
import re
import sys


def read_drops(path):
    """{net: percent} from an ir_drop.txt of ir_drop.tcl."""
    drops = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"drop\s+\S+\s+(\S+)\s+\S+ mV of \S+ V\s+([0-9.]+)%", line)
            if found:
                drops[found.group(1)] = float(found.group(2))
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME:SHARE:REPORT",
                        help="a level, its share of the limit in percent and its ir_drop.txt")
    parser.add_argument("--total", type=float, required=True, help="limit of the levels' drops together, in percent")
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()

    nets = args.nets.split(",")
    failures = 0
    sums = {net: 0.0 for net in nets}
    for entry in args.level:
        name, share, path = entry.split(":", 2)
        try:
            drops = read_drops(path)
        except OSError as error:
            print(f"FAIL  {name}: {error}")
            failures += 1
            continue
        for net in nets:
            if net not in drops:
                print(f"FAIL  {name} {net}: no drop in {path}")
                failures += 1
                continue
            passed = drops[net] <= float(share)
            failures += 0 if passed else 1
            sums[net] += drops[net]
            print(f"{'pass' if passed else 'FAIL'}  {name:12} {net}  {drops[net]:.3f}% (share {share}%)")
    for net in nets:
        passed = sums[net] <= args.total
        failures += 0 if passed else 1
        print(f"{'pass' if passed else 'FAIL'}  {'levels':12} {net}  {sums[net]:.3f}% together (limit {args.total:g}%)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
