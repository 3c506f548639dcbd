#!/bin/sh
# Builds and runs the map-cache unit testbench with Verilator. RTL_ROOT names
# the folder that holds rtl/ and tb/ (the released ones by default, or a
# patched copy such as build/eco1/src), and JOBS the build threads.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/rtl-a}/unit_lookup
src=${RTL_ROOT:-$root}
mkdir -p "$out"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_lookup -Mdir "$out" \
  "$src"/rtl/common/ftl_pkg.sv "$src"/rtl/common/ftl_sram_tag.sv "$src"/rtl/common/ftl_sram_data.sv \
  "$src"/rtl/common/ftl_clock_gate.sv \
  "$src"/tb/models/fakeram7_256x34.sv "$src"/tb/models/fakeram_256x64.sv "$src"/tb/models/ICGx1_ASAP7_75t_R.sv \
  "$src"/rtl/top/ftl_lookup_first.sv "$src"/rtl/top/ftl_lookup_pick.sv "$src"/rtl/top/ftl_lookup_credit.sv \
  "$src"/rtl/top/ftl_map_bank.sv "$src"/rtl/top/ftl_park.sv "$src"/rtl/top/ftl_miss.sv "$src"/rtl/top/ftl_wthru.sv \
  "$src"/rtl/top/ftl_lookup.sv \
  tests/unit/lookup/tb_lookup.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/Vtb_lookup" "$@" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
