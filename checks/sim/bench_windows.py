#!/usr/bin/env python3
"""Load and idle windows of a workload run, from its transcript, as shell variables."""

import argparse
import re
import sys

WINDOWS = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")

# the power-up resets of the bench end here; see the gate checks document
RESET_END_PS = 200000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.log).read()
    errors = []
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
    for name in WINDOWS:
        if name not in figures:
            errors.append(f"no FIGURE {name}: the run has no such window")
    if not re.search(r"^BENCH PASS$", text, re.M):
        errors.append("the workload run did not end with BENCH PASS")

    # Assertions of the RTL that fire while the power-up reset is still on
    # are counted; one after it fails the run.
    failures = [int(t) for t in re.findall(r"immediate assertion failed\s+Time: (\d+)", text)]
    late = [t for t in failures if t >= RESET_END_PS]
    if late:
        errors.append(f"{len(late)} assertion failures after the power-up reset, first at {late[0]} ps")
    other = [line for line in text.splitlines() if line.startswith("ERROR:") and "assertion failed" not in line]
    if other:
        errors.append(f"simulator errors: {other[0]}")

    if not errors:
        load = (float(figures["load_start_ns"]), float(figures["load_end_ns"]))
        idle = (float(figures["idle_start_ns"]), float(figures["idle_end_ns"]))
        if not (load[0] < load[1] and idle[0] < idle[1]):
            errors.append(f"empty window: load {load}, idle {idle}")
        if load[0] < idle[1] and idle[0] < load[1]:
            errors.append(f"the windows overlap: load {load}, idle {idle}")

    if errors:
        for error in errors:
            print(f"bench_windows: {error}")
        sys.exit(1)
    with open(args.out, "w") as handle:
        for name in WINDOWS:
            handle.write(f"{name.upper().replace('_NS', '_PS')}={round(float(figures[name]) * 1000)}\n")
        handle.write(f"RESET_ASSERTIONS={len(failures)}\n")
    print(f"bench_windows: load {figures['load_start_ns']} to {figures['load_end_ns']} ns, "
          f"idle {figures['idle_start_ns']} to {figures['idle_end_ns']} ns, "
          f"{len(failures)} assertion failures inside the power-up reset")


if __name__ == "__main__":
    main()
