#!/bin/bash
# Run the top-level bench on one mutant put into a copy of the patched tree by
# hand: a sed script, with its own line addresses, applied to one file, which
# it must change. Only the runs whose plusargs match RUNS (grep -E) are made,
# so a step can be tried on its mutant without the whole list.
# usage: bench_mutant.sh TREE OUT FILE SED_SCRIPT RUNS [JOBS]
#   e.g. bench_mutant.sh build/eco1/src build/m107 rtl/top/ftl_clkrst.sv \
#          '61s/| !core_rst_sync_n/| 1'"'"'b1/' 'reset_core' 4
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
tree=$(cd "$1" && pwd)
out=$2
file=$3
script=$4
runs=$5
jobs=${6:-4}

rm -rf "$out/src"
mkdir -p "$out/src"
cp -r "$tree/rtl" "$tree/tb" "$out/src/"
sed -i -e "$script" "$out/src/$file"
if cmp -s "$tree/$file" "$out/src/$file"; then
  echo "bench_mutant: '$script' changes nothing in $file"
  exit 2
fi
diff "$tree/$file" "$out/src/$file" || true

status=0
BENCH_ONLY="$runs" "$root/checks/sim/bench_runs.sh" "$out/src" "$out/bench" "$jobs" || status=$?
for log in "$out"/bench/run_*.log; do
  grep -m3 "BENCH ERROR" "$log" | sed "s|^|$(basename "$log"): |" || true
done
exit $status
