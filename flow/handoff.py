#!/usr/bin/env python3
"""Collect the hand-off views into one folder and write their manifest."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys


def git(root, *words):
    return subprocess.run(["git", "-C", root, *words], check=True, capture_output=True, text=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="hand-off folder, replaced as a whole")
    parser.add_argument("--root", required=True, help="the project's checkout")
    parser.add_argument("--build", required=True, help="the build folder the views come from")
    parser.add_argument("--release", required=True, help="the release that the views belong to")
    parser.add_argument("--stamp", nargs=2, action="append", default=[], metavar=("STAGE", "FILE"),
                        help="content stamp of a stage that made views")
    parser.add_argument("--view", nargs=5, action="append", default=[],
                        metavar=("SET", "LEVEL", "KIND", "CORNER_OR_MODE", "FILE"))
    args = parser.parse_args()

    # every view present and non-empty, or nothing is written
    faults = []
    for view_set, level, kind, condition, path in args.view:
        if not os.path.isfile(path):
            faults.append(f"missing: {view_set} {level} {kind} {condition}: {path}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty: {view_set} {level} {kind} {condition}: {path}")
    stamps = []
    for stage, path in args.stamp:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"missing: stamp of {stage}: {path}")
        else:
            stamps.append((stage, open(path).read().strip()))
    if not args.view:
        faults.append("no views named")
    if faults:
        for fault in faults:
            print(f"handoff: {fault}")
        print(f"handoff: {len(faults)} faults, nothing written to {args.out}")
        return 1

    commit = git(args.root, "rev-parse", "HEAD").strip()
    changes = git(args.root, "status", "--porcelain").splitlines()
    tree = "clean" if not changes else f"not clean ({len(changes)} paths differ from the commit)"

    # Build in a side folder, then put it in place, so that a failed run leaves no half set.
    staging = args.out.rstrip("/") + ".partial"
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for view_set, level, kind, condition, path in args.view:
        folder = os.path.join(staging, view_set)
        os.makedirs(folder, exist_ok=True)
        target = os.path.join(folder, os.path.basename(path))
        if os.path.exists(target):
            print(f"handoff: two views of set {view_set} are named {os.path.basename(path)}")
            return 1
        shutil.copyfile(path, target)
        rows.append((os.path.join(view_set, os.path.basename(path)), level, kind, condition,
                     os.path.getsize(target), sha256(target)))

    with open(os.path.join(staging, "MANIFEST.txt"), "w") as manifest:
        manifest.write("# Mimulus-FTL hand-off views, written by flow/handoff.py\n")
        manifest.write(f"release {args.release}\n")
        manifest.write(f"commit  {commit}\n")
        manifest.write(f"tree    {tree}\n")
        manifest.write(f"build   {os.path.realpath(args.build)}\n")
        for stage, value in stamps:
            manifest.write(f"stamp   {stage:<22} {value}\n")
        manifest.write("\n")
        manifest.write(f"{'file':<40} {'level':<12} {'view':<8} {'corner/mode':<12} {'bytes':>12}  sha256\n")
        for name, level, kind, condition, size, digest in rows:
            manifest.write(f"{name:<40} {level:<12} {kind:<8} {condition:<12} {size:>12}  {digest}\n")

    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)
    print(f"handoff: {len(rows)} views of commit {commit[:12]} ({tree}) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
