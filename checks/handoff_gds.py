#!/usr/bin/env python3
"""Read a hand-off GDS in KLayout and hold its top cell and extent to the LEF outline."""

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    block = re.search(rf"MACRO\s+{macro}\b(.*?)END\s+{macro}\b", text, re.S)
    if not block:
        return None
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return (float(size.group(1)), float(size.group(2))) if size else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True, help="the level's own hand-off LEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], nargs=2, metavar=("CELL", "COUNT"),
                        help="a hardened block that the top cell must place COUNT times")
    parser.add_argument("--abstract", action="append", default=[],
                        help="a macro whose layout the kit does not give, left as an empty cell")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0

    def result(passed, text):
        nonlocal failures
        lines.append(f"{'pass' if passed else 'FAIL'}  {text}")
        failures += 0 if passed else 1

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    result(tops == [args.top], f"{args.top} gds top cells {' '.join(tops) or 'none'}")

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    lines.append(f"      {args.top} gds {layout.cells()} cells, {len(layout.layer_indexes())} layers, "
                 f"database unit {layout.dbu} um")
    unexpected = sorted(set(empty) - set(args.abstract))
    result(not unexpected, f"{args.top} gds cells without shapes: {' '.join(sorted(empty)) or 'none'}"
                           f"{'' if not unexpected else ', not named as abstract: ' + ' '.join(unexpected)}")

    size = lef_size(args.lef, args.top)
    top = layout.cell(args.top) if args.top in tops else None
    if size is None:
        result(False, f"{args.top} gds: no SIZE of MACRO {args.top} in {args.lef}")
    elif top is None:
        result(False, f"{args.top} gds: no cell {args.top} to measure")
    else:
        box = top.dbbox()
        # The outline is the LEF's SIZE from the origin; the GDS must fill it exactly.
        width, height = size
        fits = (abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
                and abs(box.right - width) < 1e-3 and abs(box.top - height) < 1e-3)
        result(fits, f"{args.top} gds extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um "
                     f"against the outline {width:.3f} x {height:.3f} um")

    for block, count in args.block:
        placed = 0
        if top is not None:
            for instance in top.each_inst():
                if layout.cell(instance.cell_index).name == block:
                    placed += instance.size()
        result(placed == int(count), f"{args.top} gds places {block} {placed} times, {count} expected")
        if block in [cell.name for cell in layout.each_cell()]:
            inner = layout.cell(block)
            lines.append(f"      {args.top} gds {block} cell extent {inner.dbbox()}")

    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
