#!/bin/sh
# Builds and runs the smoke benches of the flash and AXI4 models, and the reference model's self-test.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/v2}
failed=0

run() {
  name=$1
  shift
  if "$@" > "$build/$name.log" 2>&1 && grep -q "^PASS" "$build/$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name (see $build/$name.log)"
    failed=1
  fi
}

mkdir -p "$build"
python3 "$root/model/ftl_ref.py" --write-cases "$build/cases" > /dev/null || failed=1

for bench in flash axi; do
  case $bench in
    flash) sources="$root/tb/tb_flash_pkg.sv $root/tb/tb_flash_channel.sv" ;;
    axi) sources="$root/tb/tb_axi_dram.sv" ;;
  esac
  if ! verilator --binary --timing -j 4 --top-module ${bench}_smoke \
       -Mdir "$build/$bench" -o ${bench}_smoke $sources "$root/tests/unit/models/${bench}_smoke.sv" \
       > "$build/$bench.build.log" 2>&1; then
    echo "FAIL  build of ${bench}_smoke (see $build/$bench.build.log)"
    failed=1
  fi
done

first_lpn=$(grep -m1 '^@' "$build/cases/map_table.hex" | tr -d '@')
first_pa=$(grep -A1 -m1 '^@' "$build/cases/map_table.hex" | tail -1)

run flash_legal "$build/flash/flash_smoke" +vectors="$build/cases/pattern_vectors.hex"
run flash_illegal "$build/flash/flash_smoke" +illegal +verilator+error+limit+1000
run axi_legal "$build/axi/axi_smoke" +map="$build/cases/map_table.hex" +map_lpn="$first_lpn" +map_pa="$first_pa"
run axi_stall_aw "$build/axi/axi_smoke" +stall_aw=30 +axi_seed=99
run axi_read_before_write "$build/axi/axi_smoke" +read_before_write +stall_aw=30 +axi_seed=99
run axi_illegal "$build/axi/axi_smoke" +illegal +verilator+error+limit+1000

if python3 "$root/model/ftl_ref.py" --self-test > "$build/self_test.log" 2>&1; then
  echo "pass  reference self-test"
else
  echo "FAIL  reference self-test (see $build/self_test.log)"
  failed=1
fi
if python3 "$root/model/ftl_ref.py" --self-test --wrong > "$build/self_test_wrong.log" 2>&1; then
  echo "FAIL  reference self-test passed a deliberately wrong expectation"
  failed=1
else
  echo "pass  reference self-test fails on a wrong expectation"
fi

exit $failed
