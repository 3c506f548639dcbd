#!/usr/bin/env python3
"""Prove the last netlist of a level's flow equal to its RTL with eqcheck.

The netlist is the one of the latest stage that the flow finished in the build
folder, in stage order and with each stamp no older than the one before it, or
the stage given with --stage. A stage that leaves a database is written out as
Verilog by laypnr first. The reference comes from `gatesyn ref`, with the
partition as a black box at the top. The scan outputs are taken off both the
reference and a copy of the netlist, and the job holds scan_en at 0.

Only eqcheck's exit 0 passes. Any other end (a difference, no answer within
the budget, a refused input, a crash) fails, and summary.txt says which.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

import eq_netlist

STAGES = ["synth", "place", "cts", "route", "final"]

# kinds of gatesyn ref findings that change what the proof means
FINDING_KINDS = {"x", "z", "undriven", "init", "latch", "full_case", "parallel_case", "case_equality", "stop"}


def stage_files(build, level, stage):
    base = os.path.join(build, level)
    return {
        "synth": (os.path.join(base, "synth", level + ".v"), os.path.join(base, "synth", ".stamp")),
        "place": (os.path.join(base, "placed.odb"), os.path.join(base, "place", ".stamp")),
        "cts": (os.path.join(base, "cts.odb"), os.path.join(base, "cts", ".stamp")),
        "route": (os.path.join(base, "routed.odb"), os.path.join(base, "route", ".stamp")),
        "final": (os.path.join(base, "final", level + ".v"), os.path.join(base, "final", ".stamp")),
    }[stage]


def last_stage(build, level):
    reached = None
    previous = 0.0
    for stage in STAGES:
        result, stamp = stage_files(build, level, stage)
        if not (os.path.isfile(stamp) and os.path.isfile(result)):
            break
        when = os.path.getmtime(stamp)
        if when < previous:
            break
        reached = stage
        previous = when
    return reached


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def link_tree(source, target):
    def link(src, dst):
        try:
            os.link(src, dst)
        except OSError:
            shutil.copy2(src, dst)
    shutil.copytree(source, target, copy_function=link)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", default="last", choices=["last"] + STAGES)
    parser.add_argument("--root", default=".", help="the project's root, where the RTL paths start")
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--job", required=True, help="job file without libraries and budgets")
    parser.add_argument("--findings", required=True, help="reference findings that the job allows for")
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", help="compare this netlist in place of the flow's last one")
    parser.add_argument("--golden-netlist",
                        help="compare against this netlist (ports as the RTL's) in place of the RTL")
    parser.add_argument("--rtl-patch", help="a bad case: the reference is built from the RTL with this patch")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only when eqcheck finds the designs different (exit 1)")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--gatesyn", default="gatesyn")
    parser.add_argument("--laypnr", default="laypnr")
    parser.add_argument("--eqcheck", default="eqcheck")
    args = parser.parse_args()

    # eqcheck refuses paths through symbolic links
    build = os.path.realpath(args.build)
    work = os.path.realpath(args.out)
    level = args.level
    summary = os.path.join(work, "summary.txt")

    def finish(verdict, code, netlist="-", stage="-", wall=0.0):
        with open(summary, "w") as handle:
            handle.write(f"level {level}\nstage {stage}\nnetlist {netlist}\n")
            handle.write(f"verdict {verdict}\nexit {code}\nwall_s {wall:.1f}\n")
        print(f"equivalence {level} ({stage}): {verdict}, eqcheck exit {code}, {wall:.1f} s")
        if args.expect_difference:
            return 0 if code == 1 and wall > 0 else 1
        return 0 if code == 0 else 1

    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    if args.netlist:
        stage = "given"
        source = os.path.realpath(args.netlist)
    else:
        stage = last_stage(build, level) if args.stage == "last" else args.stage
        if stage is None:
            return finish(f"no netlist: {level} has no finished stage in {build}", 5)
        source, stamp = stage_files(build, level, stage)
    if not os.path.isfile(source):
        return finish(f"no netlist: {source} is missing", 5, source, stage)
    print(f"equivalence {level}: the last stage is {stage}, {source}")

    # netlist, written from the database where the stage leaves one
    raw = os.path.join(inputs, "netlist.v")
    if source.endswith(".odb"):
        script = os.path.join(inputs, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {source}\nwrite_verilog {raw}\n")
        if run([args.laypnr, "-exit", "-no_init", "-threads", "1", script], os.path.join(work, "write_netlist.log")) \
                or not os.path.isfile(raw):
            return finish("no netlist: writing it from the database failed (write_netlist.log)", 5, source, stage)
    else:
        shutil.copyfile(source, raw)
    with open(raw) as handle:
        text = handle.read()
    try:
        text = eq_netlist.strip_ports(text, level, args.remove_port)
    except SystemExit as error:
        return finish(f"netlist refused: {error}", 3, source, stage)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    os.remove(raw)

    # reference from the RTL, or from a patched copy of it
    with open(os.path.join(args.root, args.design)) as handle:
        files = json.load(handle)["files"]
    rtl_root = os.path.realpath(args.root)
    if args.rtl_patch:
        rtl_root = os.path.join(work, "rtl")
        for name in files:
            os.makedirs(os.path.dirname(os.path.join(rtl_root, name)), exist_ok=True)
            shutil.copyfile(os.path.join(args.root, name), os.path.join(rtl_root, name))
        with open(args.rtl_patch) as handle:
            if subprocess.run(["patch", "-s", "-p1", "-d", rtl_root], stdin=handle).returncode:
                return finish(f"the patch {args.rtl_patch} does not apply", 4)
    command = [args.gatesyn, "ref", "--top", level]
    for lib in args.lib:
        command += ["--lib", lib]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["--findings", os.path.join(inputs, "ref.findings"), "--threads", str(args.threads),
                "--unit-per-file", "--ignore-assertions", "-o", os.path.join(inputs, "ref.v")] + files
    if run(command, os.path.join(work, "ref.log"), cwd=rtl_root):
        return finish("no reference: gatesyn ref failed (ref.log)", 4, source, stage)

    # Against a netlist, the reference keeps only its boxes from the RTL.
    if args.golden_netlist:
        with open(args.golden_netlist) as handle:
            golden = handle.read()
        try:
            golden = eq_netlist.strip_ports(golden, level, args.remove_port)
        except SystemExit as error:
            return finish(f"golden netlist refused: {error}", 4, source, stage)
        with open(os.path.join(inputs, "ref.v"), "w") as handle:
            handle.write(golden)

    # The job lets x of the reference take any value only for the findings
    # listed beside it, so a new one stops the check.
    with open(os.path.join(inputs, "ref.findings")) as handle:
        found = sorted({line.strip() for line in handle if line.split(" ", 1)[0] in FINDING_KINDS})
    with open(args.findings) as handle:
        allowed = sorted({line.strip() for line in handle if line.strip() and not line.startswith("#")})
    if found != allowed:
        new = [line for line in found if line not in allowed]
        gone = [line for line in allowed if line not in found]
        return finish(f"reference findings differ from {os.path.basename(args.findings)}: new {new}, gone {gone}",
                      4, source, stage)

    # The synthesis stages guide the search. They hold no black box, so where
    # the level has one its module goes into a copy of each stage.
    stages = os.path.join(build, level, "synth", "stages")
    hints = os.path.isdir(stages) and not args.golden_netlist
    if hints and args.blackbox:
        shutil.copytree(stages, os.path.join(inputs, "stages"))
        with open(os.path.join(inputs, "ref.v.boxes")) as handle:
            boxes = handle.read()
        for name in os.listdir(os.path.join(inputs, "stages")):
            if name.endswith(".v"):
                with open(os.path.join(inputs, "stages", name), "a") as handle:
                    handle.write("\n" + boxes)
    elif hints:
        link_tree(stages, os.path.join(inputs, "stages"))

    with open(args.job) as handle:
        job = handle.read()
    if not hints:
        job = re.sub(r"^hints:.*\n", "", job, flags=re.M)
    libs = ", ".join(f"'{lib}'" for lib in args.lib)
    job += f"liberty_files: [{libs}]\nthreads: {args.threads}\nbudget_wall_s: {args.wall}\n"
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    start = time.time()
    code = run([args.eqcheck, "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), cwd=work)
    wall = time.time() - start
    verdict = "no verdict line"
    with open(os.path.join(work, "eqcheck.out")) as handle:
        for line in handle:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    return finish(verdict, code, source, stage, wall)


if __name__ == "__main__":
    sys.exit(main())
