#!/bin/bash
# Build the top-level bench in Verilator from one tree that holds rtl/ and tb/
# (a patched copy under the build folder), as sign-off builds it (no probe),
# and run each of the bench's runs. The file lists and runs are those of the
# ECO configurations (designs/ftl_channel_eco1.json, designs/ftl_quad_eco1.json),
# with their build/eco1/src/ paths taken from the tree. Writes OUT/summary.txt
# with one line a run (pass or fail, the run, its errors) and exits 1 if a run
# does not end with BENCH PASS, or if the build or a run cannot be made.
# BENCH_ONLY, if set, keeps only the runs whose plusargs match it (grep -E).
# usage: bench_runs.sh TREE OUT [JOBS]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
tree=$(cd "$1" && pwd)
out=$2
jobs=${3:-4}
mkdir -p "$out"
out=$(cd "$out" && pwd)

python3 - "$root" "$tree" "$out" <<'PY'
import json, sys
root, tree, out = sys.argv[1:4]
channel = json.load(open(f"{root}/designs/ftl_channel_eco1.json"))
quad = json.load(open(f"{root}/designs/ftl_quad_eco1.json"))
names = ["build/eco1/src/tb/models/ICGx1_ASAP7_75t_R.sv", "build/eco1/src/tb/models/AO22x1_ASAP7_75t_R.sv"]
names += channel["files"] + quad["files"] + quad["bench"]["files"]
seen, files = set(), []
for name in names:
    if name in seen:
        continue
    seen.add(name)
    if not name.startswith("build/eco1/src/"):
        raise SystemExit(f"bench_runs: {name} is not under build/eco1/src")
    files.append(tree + "/" + name[len("build/eco1/src/"):])
open(f"{out}/files.txt", "w").write("\n".join(files) + "\n")
open(f"{out}/runs.txt", "w").write("\n".join(quad["bench"]["plusargs"]) + "\n")
PY
if [ -n "${BENCH_ONLY:-}" ]; then
  grep -E -- "$BENCH_ONLY" "$out/runs.txt" > "$out/runs.only" || { echo "bench_runs: no run matches $BENCH_ONLY"; exit 1; }
  mv "$out/runs.only" "$out/runs.txt"
fi

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --assert \
  -I"$tree/tb" --Mdir "$out/obj" --top-module ftl_quad_tb -o bench --output-groups 16 --output-split-cfuncs 200 \
  -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE=" $(cat "$out/files.txt") \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "bench_runs: the bench did not build"; exit 1; }

# each run from the project's root, where its case files are, with the
# first clock's period added last as sign-off adds it
rm -f "$out"/run_*.log "$out/summary.txt"
cd "$root"
while IFS= read -r args; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | sed 's/+//g; s/ /,/g; s/=/_/g')
  echo "$args|$name"
done < "$out/runs.txt" | xargs -P "$jobs" -I{} sh -c '
  args=$(echo "{}" | cut -d"|" -f1); name=$(echo "{}" | cut -d"|" -f2)
  timeout 1800 "'"$out"'/obj/bench" $args +period_ns=0.909 > "'"$out"'/run_$name.log" 2>&1 || true'

status=0
while IFS= read -r args; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | sed 's/+//g; s/ /,/g; s/=/_/g')
  log="$out/run_$name.log"
  errors=$(grep -c "BENCH ERROR" "$log" 2>/dev/null || true)
  # the bench's last line, before the simulator's own report lines
  last=$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1 || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass $name ${errors:-0}" >> "$out/summary.txt"
  else
    echo "fail $name ${errors:-0}" >> "$out/summary.txt"
    status=1
  fi
done < "$out/runs.txt"
cat "$out/summary.txt"
exit $status
