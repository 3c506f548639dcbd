#!/usr/bin/env python3
"""Utilization and channel widths of each level's final layout, by the floorplan check's rules."""

import argparse
import os
import sys

sys.dont_write_bytecode = True
FLOW_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow")
sys.path.insert(0, FLOW_DIR)
import check_floorplan  # noqa: E402

# The floorplan check judges a placed level in full. On the final layout only
# its utilization and channel rules are kept, since the others (pin sides,
# layers, chains) belong to placement, and its chain trace does not follow the
# inverter pairs that timing repair puts into a chain.
KEPT = ("utilization", "lef sizes", "inputs", "partition count", "channel width")


class Recorder(check_floorplan.Check):
    def result(self, name, passed, detail):
        if name in KEPT:
            print(f"{'pass' if passed else 'FAIL'}  {self.level:12} {name:16} {detail}")
            if not passed:
                self.failures += 1


def stage(build, out, level):
    """A folder in the floorplan check's layout whose placed DEF is the final one."""
    final = os.path.join(build, level, "final", f"{level}.def")
    plan = os.path.join(build, level, "floorplan", "floorplan.json")
    for path in (final, plan):
        if not os.path.exists(path):
            print(f"FAIL  {level:12} inputs           missing {path}")
            return False
    folder = os.path.join(out, level)
    os.makedirs(os.path.join(folder, "floorplan"), exist_ok=True)
    for link, target in ((os.path.join(folder, "placed.def"), final),
                         (os.path.join(folder, "floorplan", "floorplan.json"), plan)):
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(target), link)
    return True


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += [f"{master}.lef" for master in (check_floorplan.floorplan.TAG_MASTER, check_floorplan.floorplan.DATA_MASTER)]
    return [os.path.join(platform, name) for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="build folder with LEVEL/final and LEVEL/floorplan")
    parser.add_argument("--out", required=True, help="folder for the staged layouts")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    check_floorplan.Check = Recorder
    lefs = kit_lefs()
    failures = 0
    for level in args.levels:
        if not stage(args.build, args.out, level):
            failures += 1
            continue
        failures += check_floorplan.check_level(level, args.out, lefs)
    print(f"final floorplan check: {failures} failure(s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
