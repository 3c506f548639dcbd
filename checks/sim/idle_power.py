#!/usr/bin/env python3
"""Idle over full-load standard-cell power, from the power reports of each window."""

import argparse
import json
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")


def standard_cells(path):
    """Standard-cell power of one report in watts, and the share of pins without activity."""
    report = json.load(open(path))
    power = sum(report[group]["total"] for group in CELL_GROUPS)
    annotation = open(path.replace(".rpt.json", ".rpt.annotation")).read()
    counts = {name: int(value) for name, value in re.findall(r"^(\w+)\s+(\d+)$", annotation, re.M)}
    if not counts:
        raise ValueError(f"{path}: no activity annotation counts")
    unannotated = counts.get("unannotated", 0)
    total = sum(counts.values())
    return power, unannotated / total if total else 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", action="append", required=True,
                        help="NAME:LOAD_REPORT:IDLE_REPORT, the JSON power reports of one instance")
    parser.add_argument("--limit", type=float, required=True, help="largest idle share of full load")
    parser.add_argument("--what", required=True, help="what the figure covers, for the report")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    errors = []
    lines = [f"idle and full-load standard-cell power, {args.what}",
             "instance load_mw idle_mw idle_share unannotated_load unannotated_idle"]
    load_total = 0.0
    idle_total = 0.0
    for part in args.part:
        name, load_path, idle_path = part.split(":")
        try:
            load, load_missing = standard_cells(load_path)
            idle, idle_missing = standard_cells(idle_path)
        except (OSError, ValueError, KeyError) as error:
            errors.append(f"{name}: {error}")
            continue
        for window, share in (("load", load_missing), ("idle", idle_missing)):
            if share > 0.01:
                errors.append(f"{name}: {share:.1%} of pins have no activity from the dump in the {window} window")
        if load <= 0.0:
            errors.append(f"{name}: no full-load power")
            continue
        load_total += load
        idle_total += idle
        lines.append(f"{name} {load * 1e3:.3f} {idle * 1e3:.3f} {idle / load:.1%} {load_missing:.2%} {idle_missing:.2%}")

    if not errors:
        ratio = idle_total / load_total
        lines.append(f"total {load_total * 1e3:.3f} {idle_total * 1e3:.3f} {ratio:.1%}")
        lines.append(f"FIGURE idle_power_share {ratio * 100:.1f}")
        if ratio >= args.limit:
            errors.append(f"idle power is {ratio:.1%} of full load, the specification allows under {args.limit:.0%}")

    lines += [f"error: {error}" for error in errors]
    lines.append("IDLE POWER FAIL" if errors else "IDLE POWER PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
