#!/bin/sh
# Builds and runs the map-cache unit testbench with Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/rtl-a}/unit_lookup
mkdir -p "$out"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module tb_lookup -Mdir "$out" \
  rtl/common/ftl_pkg.sv rtl/common/ftl_sram_tag.sv rtl/common/ftl_sram_data.sv rtl/common/ftl_clock_gate.sv \
  tb/models/fakeram7_256x34.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  rtl/top/ftl_lookup_first.sv rtl/top/ftl_lookup_pick.sv rtl/top/ftl_lookup_credit.sv rtl/top/ftl_map_bank.sv \
  rtl/top/ftl_park.sv rtl/top/ftl_miss.sv rtl/top/ftl_wthru.sv rtl/top/ftl_lookup.sv \
  tests/unit/lookup/tb_lookup.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/Vtb_lookup" "$@" | tee "$out/run.log"
grep -q '^PASS' "$out/run.log"
