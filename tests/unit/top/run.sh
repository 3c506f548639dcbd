#!/bin/bash
# Builds and runs the top bench with Verilator; the lookup and the
# partitions are replaced by the bench models in this folder.
set -e
root=${ROOT:-$(cd "$(dirname "$0")/../../.." && pwd)}
build=${BUILD:-$root/build/rtl-b/tb_quad}
cd "$root"
top_units=$(ls rtl/top/ftl_*.sv | grep -v -E "ftl_lookup|ftl_park|ftl_map_bank|ftl_miss|ftl_wthru")
verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-DECLFILENAME -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_quad -Mdir "$build" -j ${JOBS:-4} \
  rtl/common/*.sv tests/unit/top/tb_state.sv $top_units \
  tests/unit/top/model_lookup.sv tests/unit/top/model_channel.sv tb/models/*.sv tests/unit/top/tb_quad.sv \
  > "$build.log" 2>&1 || { tail -30 "$build.log"; exit 1; }
"$build/Vtb_quad" "$@" | tee "$build.run.log"
grep -q "^PASS tb_quad" "$build.run.log"
