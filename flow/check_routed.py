#!/usr/bin/env python3
"""Holds each routed level to no router violation and no negative slack.

Reads, for each level named, the violation count of the detailed route
(LEVEL/route/violations.txt) and the setup and hold summaries of the final
stage at the slow and fast corners (LEVEL/timing_final/summary_slow.txt and
summary_fast.txt), all under the build folder. A miss passes only where
signoff/pending lists it under the key LEVEL:ci-route:setup, LEVEL:ci-route:hold
or LEVEL:ci-route:violations. A missing file, a missing line or a line that
cannot be read fails.

    check_routed.py --build build [--pending signoff/pending] ftl_channel ftl_quad
"""

import argparse
import os
import re
import sys

SUMMARY = re.compile(r"^(setup|hold)\s+(\S+)\s+wns\s+(-?[0-9.]+) ps\s+tns\s+(-?[0-9.]+) ps$")
VIOLATIONS = re.compile(r"^router violations: ([0-9]+)$")


def pending_keys(path):
    keys = set()
    if not path or not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_lines(path, errors):
    if not os.path.exists(path):
        errors.append(f"{path}: missing")
        return []
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


def check_level(build, level, listed, out):
    errors = []
    misses = []
    level_dir = os.path.join(build, level)

    lines = read_lines(os.path.join(level_dir, "route", "violations.txt"), errors)
    if lines:
        match = VIOLATIONS.match(lines[-1])
        if not match:
            errors.append(f"{level}: unreadable violation line '{lines[-1]}'")
        else:
            count = int(match.group(1))
            out.append(f"{level}: router violations {count}")
            if count:
                misses.append(("violations", f"{count} router violations"))

    for corner, kind in (("slow", "setup"), ("fast", "hold")):
        path = os.path.join(level_dir, "timing_final", f"summary_{corner}.txt")
        found = False
        for line in read_lines(path, errors):
            if not line.startswith(("setup", "hold")):
                continue
            match = SUMMARY.match(line)
            if not match:
                errors.append(f"{path}: unreadable line '{line}'")
                continue
            if match.group(1) != kind or match.group(2) != "all":
                continue
            found = True
            wns = float(match.group(3))
            out.append(f"{level}: {kind} WNS {wns:+.1f} ps at the {corner} corner, TNS {match.group(4)} ps")
            if wns < 0:
                misses.append((kind, f"{kind} WNS {wns:+.1f} ps at the {corner} corner"))
        if os.path.exists(path) and not found:
            errors.append(f"{path}: no '{kind} all' line")

    failed = list(errors)
    for key, text in misses:
        full_key = f"{level}:ci-route:{key}"
        if full_key in listed:
            out.append(f"{level}: {text}, listed as {full_key}")
        else:
            failed.append(f"{level}: {text}, not listed in the pending file")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    listed = pending_keys(args.pending)
    out = []
    failed = []
    for level in args.levels:
        failed += check_level(args.build, level, listed, out)
    for line in out:
        print(f"check-routed: {line}")
    for line in failed:
        print(f"check-routed: FAIL {line}")
    if failed:
        sys.exit(1)
    print(f"check-routed: pass, {len(args.levels)} levels")


if __name__ == "__main__":
    main()
