#!/usr/bin/env python3
"""Share of SLVT cells in the final layout of each level, and of the whole quad."""

import argparse
import re
import sys

THRESHOLDS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def read_components(path):
    """Design name and the master of every component of a DEF file."""
    design = None
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if design is None:
                found = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
                if found:
                    design = found.group(1)
            if re.match(r"\s*COMPONENTS\s+\d+\s*;", line):
                inside = True
                continue
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    masters.append(found.group(2))
    if design is None or not inside:
        raise ValueError(f"{path}: no DESIGN or COMPONENTS section")
    return design, masters


def count(masters, blocks):
    """Cells by threshold, instances of hardened blocks, and masters of neither kind."""
    cells = {"SLVT": 0, "RVT": 0, "LVT": 0}
    instances = {}
    unknown = set()
    for master in masters:
        if master in blocks:
            instances[master] = instances.get(master, 0) + 1
            continue
        if master.startswith(PHYSICAL) or master.startswith("fakeram"):
            continue
        for suffix, threshold in THRESHOLDS.items():
            if master.endswith(suffix):
                cells[threshold] += 1
                break
        else:
            unknown.add(master)
    return cells, instances, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("defs", nargs="+", help="final DEF of each level, partition first")
    args = parser.parse_args()

    levels = {}
    failures = 0
    for path in args.defs:
        try:
            design, masters = read_components(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            failures += 1
            continue
        levels[design] = masters

    totals = {}
    for design, masters in levels.items():
        cells, instances, unknown = count(masters, set(levels) - {design})
        if unknown:
            print(f"FAIL  {design}: masters of no known threshold: {sorted(unknown)[:5]}")
            failures += 1
        totals[design] = (cells, instances)

    def report(name, cells):
        nonlocal failures
        total = sum(cells.values())
        if not total:
            print(f"FAIL  {name}: no cells")
            failures += 1
            return
        share = 100.0 * cells["SLVT"] / total
        passed = share < args.limit
        failures += 0 if passed else 1
        print(f"{'pass' if passed else 'FAIL'}  {name:12} {total:7d} cells  SLVT {cells['SLVT']:6d} ({share:.1f}%), "
              f"RVT {cells['RVT']}, LVT {cells['LVT']}  (limit {args.limit:g}%)")

    for design, (cells, instances) in totals.items():
        report(design, cells)
    for design, (cells, instances) in totals.items():
        if not instances:
            continue
        whole = dict(cells)
        for block, copies in instances.items():
            for threshold, number in totals[block][0].items():
                whole[threshold] += copies * number
        copies = ", ".join(f"{number} x {block}" for block, number in instances.items())
        report(f"{design} with {copies}", whole)

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
