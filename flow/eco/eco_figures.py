#!/usr/bin/env python3
"""Figures of an ECO against its start: cells, nets and timing."""

import argparse
import collections
import hashlib
import pathlib
import re
import sys

FILL_PREFIXES = ("FILLER_", "eco1_fill_")


def statements(path, section):
    """Yield the statements of one DEF section, each as one string."""
    inside = False
    parts = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if text.startswith(section + " "):
                    inside = True
                continue
            if text.startswith("END " + section):
                return
            parts.append(text)
            if text.endswith(";"):
                yield " ".join(parts)
                parts = []


def components(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        words = text.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        cells[name] = (master, location)
    return cells


def nets(path):
    """Each net's pins and a digest of its routing, segments in any order."""
    found = {}
    for text in statements(path, "NETS"):
        name = text.split()[1]
        head, _, routing = text.partition("+ ROUTED")
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])))
        routing = routing.rsplit(";", 1)[0]
        routing = re.split(r"\+ (?:SHAPE|USE|WEIGHT|PROPERTY)\b", routing)[0]
        segments = sorted(segment.strip() for segment in routing.split(" NEW "))
        digest = hashlib.sha1("\n".join(segments).encode()).hexdigest() if routing.strip() else ""
        found[name] = (pins, digest)
    return found


def is_fill(name):
    return name.startswith(FILL_PREFIXES)


def timing(folder):
    """Worst slack of each clock and of all, and the clock-tree lines."""
    slack = {}
    trees = {}
    for corner in ("slow", "fast"):
        path = pathlib.Path(folder) / f"summary_{corner}.txt"
        for line in path.read_text().splitlines():
            words = line.split()
            if words[0] in ("setup", "hold") and "wns" in words:
                slack[(words[0], corner, words[1])] = (float(words[words.index("wns") + 1]),
                                                       float(words[words.index("tns") + 1]))
            elif words[0] == "clock":
                trees[(corner, words[1], words[2])] = line
    return slack, trees


def read_lines(path):
    path = pathlib.Path(path)
    if not path.exists():
        return []
    return [line for line in path.read_text().splitlines() if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the run that made the figures")
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--place", required=True, help="the placement stage's reports")
    parser.add_argument("--fill", required=True, help="the fill stage's reports")
    parser.add_argument("--before", required=True, help="stage timing of the start")
    parser.add_argument("--after", required=True, help="stage timing of the ECO")
    parser.add_argument("--leaves", nargs="*", default=[], help="clock arrivals on the new flops' leaves")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_cells = components(args.start)
    eco_cells = components(args.eco)
    start_nets = nets(args.start)
    eco_nets = nets(args.eco)

    added = sorted(name for name in eco_cells if name not in start_cells and not is_fill(name))
    removed = sorted(name for name in start_cells if name not in eco_cells and not is_fill(name))
    resized = sorted(name for name in eco_cells if name in start_cells and not is_fill(name)
                     and eco_cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in eco_cells if name in start_cells and not is_fill(name)
                   and eco_cells[name][1] != start_cells[name][1])
    fill_start = sum(1 for name in start_cells if is_fill(name))
    fill_kept = sum(1 for name in eco_cells if is_fill(name) and eco_cells[name] == start_cells.get(name))
    fill_new = sum(1 for name in eco_cells if is_fill(name) and eco_cells[name] != start_cells.get(name))

    rerouted = sorted(name for name in eco_nets if name in start_nets and eco_nets[name][1] != start_nets[name][1])
    new_nets = sorted(name for name in eco_nets if name not in start_nets)
    gone_nets = sorted(name for name in start_nets if name not in eco_nets)
    repinned = sorted(name for name in eco_nets if name in start_nets and eco_nets[name][0] != start_nets[name][0])
    untouched_rerouted = sorted(set(rerouted) - set(repinned))

    before_slack, before_trees = timing(args.before)
    after_slack, after_trees = timing(args.after)

    lines = [f"ECO figures of {args.level}: {args.run}",
             f"start {args.start}",
             f"ECO   {args.eco}",
             "",
             "cells (fill apart)",
             f"  added    {len(added)}",
             f"  removed  {len(removed)}",
             f"  resized  {len(resized)}",
             f"  moved    {len(moved)}",
             f"fill: {fill_start} cells at the start, {fill_kept} kept in place, {fill_new} new or moved",
             "nets",
             f"  rerouted {len(rerouted)} of {len(start_nets)} ({len(rerouted) - len(untouched_rerouted)} with changed pins, "
             f"{len(untouched_rerouted)} with the same pins)",
             f"  new      {len(new_nets)}",
             f"  removed  {len(gone_nets)}",
             "",
             "timing, worst slack and failing total (ps): before (release 1.0) and after"]
    for kind, corner in (("setup", "slow"), ("hold", "fast"), ("hold", "slow")):
        keys = sorted(key for key in set(before_slack) | set(after_slack) if key[0] == kind and key[1] == corner)
        for key in keys:
            before = before_slack.get(key)
            after = after_slack.get(key)
            text = lambda value: "absent" if value is None else f"{value[0]:8.1f} {value[1]:8.1f}"
            lines.append(f"  {kind:5} {corner:4} {key[2]:14} {text(before)}   {text(after)}")
    lines.append("")
    lines.append("clock trees, before and after")
    for key in sorted(set(before_trees) | set(after_trees)):
        lines.append(f"  {key[0]:4} before: {before_trees.get(key, 'absent')}")
        lines.append(f"  {key[0]:4} after:  {after_trees.get(key, 'absent')}")
    lines.append("")
    lines.append("new flops on clock leaves (placement stage)")
    lines.extend("  " + line for line in read_lines(pathlib.Path(args.place) / "clock_leaves.txt"))
    for path in args.leaves:
        lines.append(f"  arrivals, {pathlib.Path(path).stem}:")
        lines.extend("    " + line for line in read_lines(path))
    lines.append("")
    by_master = collections.Counter(eco_cells[name][0] for name in added)
    lines.append("added cells by master: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    for title, names, cells in (("added", added, eco_cells), ("removed", removed, start_cells),
                                ("resized", resized, eco_cells), ("moved", moved, eco_cells)):
        lines.append(f"{title}:")
        for name in names:
            detail = cells[name][0]
            if title == "resized":
                detail = f"{start_cells[name][0]} -> {eco_cells[name][0]}"
            elif title == "moved":
                detail = f"{start_cells[name][1]} -> {eco_cells[name][1]}"
            lines.append(f"  {name} {detail}")
    lines.append("rerouted nets with the same pins:")
    lines.extend(f"  {name}" for name in untouched_rerouted)
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:16]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
