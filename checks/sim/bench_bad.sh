#!/bin/bash
# Each bad RTL of tests/cases/bench_bad, applied to a copy of rtl/, must make
# its bench run fail with its expected message.
# usage: bench_bad.sh PROJECT_ROOT OUT_DIR [JOBS]
set -uo pipefail
root=$(cd "$1" && pwd)
out=$2
jobs=${3:-2}
cases=$root/tests/cases/bench_bad
status=0
mkdir -p "$out"

while read -r name run pattern; do
  case "$name" in ''|'#'*) continue ;; esac
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/"
  if ! (cd "$work" && patch -s -p1 < "$cases/$name.patch"); then
    echo "bench-bad: $name: the patch does not apply"
    status=1
    continue
  fi
  if ! "$root/checks/sim/bench_build.sh" "$work" "$root" "$work/bench" "$jobs"; then
    echo "bench-bad: $name: the bench does not build"
    status=1
    continue
  fi
  (cd "$root" && "$work/bench/obj/bench" "+test=$run" +period_ns=0.909) > "$work/run.log" 2>&1
  if ! grep -q "^BENCH FAIL" "$work/run.log"; then
    echo "bench-bad: $name passed +test=$run, but it must fail"
    status=1
  elif ! grep -E -q -- "$pattern" "$work/run.log"; then
    echo "bench-bad: $name failed without '$pattern'"
    grep -m5 "error\|fail" "$work/run.log"
    status=1
  else
    echo "bench-bad: $name fails as it must: $(grep -E -m1 -- "$pattern" "$work/run.log")"
  fi
done < "$cases/cases.txt"
exit $status
