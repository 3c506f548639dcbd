#!/usr/bin/env python3
"""Names for the [frozen] except list of an ECO configuration.

The clock tree of the start database stays, but for the registers that the
ECO adds or removes (each joins or leaves a clock leaf) and the clock
buffers that the ECO adds for new flops far from every leaf (at levels that
run that stage) or that its repair resizes for the changed load. The lists
come from the ECO's own reports: place/new_cells.txt, place/removed_cells.txt,
clock/added_buffers.txt (with --clock-buffers) and route/repair_changes.txt.
"""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="build/eco1/LEVEL")
    parser.add_argument("--clock-buffers", action="store_true",
                        help="the level runs the leaf buffer stage: read clock/added_buffers.txt")
    args = parser.parse_args()

    groups = set()
    for listing in ("new_cells.txt", "removed_cells.txt"):
        with open(f"{args.eco}/place/{listing}") as handle:
            for line in handle:
                name, master = line.split()[:2]
                if master.startswith(("SDF", "DFF", "ICG")):
                    base = re.sub(r"\\\[.*", "", name)
                    base = re.sub(r"\$.*", "", base)
                    groups.add(base.replace("\\", "") + "*")

    buffers = []
    if args.clock_buffers:
        with open(f"{args.eco}/clock/added_buffers.txt") as handle:
            for line in handle:
                if line.strip():
                    buffers.append(line.split()[0])
    with open(f"{args.eco}/route/repair_changes.txt") as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "resized" and words[1].startswith("clkbuf"):
                buffers.append(words[1])

    names = sorted(groups) + sorted(set(buffers))
    print("except = [")
    for name in names:
        print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
