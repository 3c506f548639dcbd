#!/usr/bin/env python3
"""Judge the read-back of the hand-off views against the final stage's own timing."""

import argparse
import os
import re
import sys

SLACK = re.compile(r"^(?:(\w+)\s+(\w+)\s+)?(setup|hold)\s+(\S+)\s+wns\s+(-?[\d.]+) ps\s+tns\s+(-?[\d.]+) ps")


def slacks(path, mode=None, corner=None):
    """{(kind, clock): (wns, tns)} of a summary, optionally of one mode and corner."""
    found = {}
    for line in open(path):
        match = SLACK.match(line.strip())
        if not match:
            continue
        line_mode, line_corner, kind, clock, wns, tns = match.groups()
        if mode and (line_mode, line_corner) != (mode, corner):
            continue
        found[(kind, clock)] = (float(wns), float(tns))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--read", required=True, help="folder of the read-back summaries")
    parser.add_argument("--build", required=True, help="build folder that holds LEVEL/timing_final")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--also", nargs=3, action="append", default=[], metavar=("LEVEL", "MODE", "CORNER"),
                        help="a further session, reported but not compared")
    parser.add_argument("--summary", help="where the judgement goes; READ/summary.txt by default")
    parser.add_argument("--tolerance", type=float, default=0.05, help="ps")
    args = parser.parse_args()

    lines = []
    failures = 0

    def result(passed, text):
        nonlocal failures
        lines.append(f"{'pass' if passed else 'FAIL'}  {text}")
        failures += 0 if passed else 1

    # "source" sessions read the project's own functional constraints, the
    # others the hand-off SDC of their mode and corner. In the functional mode
    # both must give the final stage's slack.
    sessions = [(level, "source", corner) for level in args.levels for corner in args.corners]
    sessions += [(level, mode, corner) for level in args.levels for mode in args.modes for corner in args.corners]
    for level, mode, corner in sessions + [tuple(also) for also in args.also]:
        path = os.path.join(args.read, f"timing_{level}_{mode}_{corner}.txt")
        log = path[:-4] + ".log"
        if not os.path.isfile(path):
            result(False, f"{level} {mode} {corner}: no read-back summary {path}")
            continue
        errors = [line.strip() for line in open(log) if "ERROR" in line] if os.path.isfile(log) else ["no log"]
        result(not errors, f"{level} {mode} {corner}: {len(errors)} errors in the session {' '.join(errors[:2])}")
        text = open(path).read()
        parasitics = re.search(r"parasitics (\d+) loaded drivers unannotated", text)
        result(bool(parasitics) and parasitics.group(1) == "0",
               f"{level} {mode} {corner}: loaded drivers without parasitics: "
               f"{parasitics.group(1) if parasitics else 'not reported'}")
        found = slacks(path, mode, corner)
        for kind in ("setup", "hold"):
            if (kind, "all") not in found:
                result(False, f"{level} {mode} {corner} {kind}: not reported")
                continue
            wns, tns = found[(kind, "all")]
            judged = kind == "hold" or corner == "slow"
            if judged and mode != "source":
                result(wns >= 0, f"{level} {mode} {corner} {kind} wns {wns:.1f} ps, tns {tns:.1f} ps")
            else:
                lines.append(f"      {level} {mode} {corner} {kind} wns {wns:.1f} ps, tns {tns:.1f} ps")

        # The final stage times functional setup at the slow corner and hold at the fast one.
        kind = {"slow": "setup", "fast": "hold"}.get(corner)
        if mode not in ("source", "func") or kind is None:
            continue
        reference = os.path.join(args.build, level, "timing_final", f"summary_{corner}.txt")
        if not os.path.isfile(reference):
            result(False, f"{level} {mode} {corner}: no final-stage summary {reference}")
            continue
        final = {key: value for key, value in slacks(reference).items() if key[0] == kind}
        if not final:
            result(False, f"{level} {mode} {corner}: no {kind} lines in {reference}")
            continue
        worst = 0.0
        worst_clock = "none"
        for key, (wns, tns) in sorted(final.items()):
            if key not in found:
                result(False, f"{level} {mode} {corner} {kind} {key[1]}: not in the read-back")
                continue
            gap = max(abs(found[key][0] - wns), abs(found[key][1] - tns))
            if gap > worst:
                worst, worst_clock = gap, key[1]
        text = (f"{level} {mode} {corner} {kind}: {len(final)} clock groups against the final stage "
                f"(wns {final[(kind, 'all')][0]:.1f} ps), largest difference {worst:.1f} ps ({worst_clock})")
        result(worst <= args.tolerance, text)

    for name in sorted(os.listdir(args.read)):
        if name.startswith(("views_", "gds_")) and name.endswith(".txt"):
            for line in open(os.path.join(args.read, name)):
                line = line.rstrip()
                lines.append(line if line.startswith(("pass", "FAIL", "      ")) else f"      {line}")
                if line.startswith("FAIL"):
                    failures += 1
                match = re.search(r"(\d+) LEF signal pins missing .*?, (\d+) not in the LEF", line)
                if match and (match.group(1) != "0" or match.group(2) != "0"):
                    lines.append(f"FAIL  {name}: Liberty and LEF pins differ")
                    failures += 1

    with open(args.summary or os.path.join(args.read, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff-read: {'FAIL, ' + str(failures) + ' faults' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
