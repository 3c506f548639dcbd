#!/bin/bash
# Build the top-level bench in Verilator from an RTL tree and a bench tree,
# with the partition-pin probe bound into ftl_quad for the arbiter checks.
# Sign-off builds the bench without the probe, since it refuses any bind
# into the design.
# usage: bench_build.sh RTL_ROOT BENCH_ROOT OUT_DIR [JOBS]
set -euo pipefail
rtl=$(cd "$1" && pwd)
bench=$(cd "$2" && pwd)
out=$3
jobs=${4:-2}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# the design's own file lists, read from the level descriptions
files=$(python3 - "$bench" "$rtl" <<'PY'
import json, sys
bench, rtl = sys.argv[1], sys.argv[2]
channel = json.load(open(f"{bench}/designs/ftl_channel.json"))
cells = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/AO22x1_ASAP7_75t_R.sv"]
bench_files = channel["bench"]["files"]
bench_files.insert(bench_files.index("tb/ftl_quad_tb.sv"), "tb/tb_channel_probe.sv")
names = cells + channel["files"] + bench_files
print(" ".join((f"{rtl}/{n}" if n.startswith("rtl/") else f"{bench}/{n}") for n in names))
PY
)

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --assert \
  --Mdir "$out/obj" --top-module ftl_quad_tb -o bench --output-groups 16 --output-split-cfuncs 200 \
  -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE=" $files > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
