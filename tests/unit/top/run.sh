#!/bin/bash
# Builds and runs the top benches with Verilator. tb_quad replaces the
# lookup and the partitions by the bench models in this folder; tb_rates
# drives the merge and the routers alone.
set -e
root=${ROOT:-$(cd "$(dirname "$0")/../../.." && pwd)}
build=${BUILD:-$root/build/rtl-b}
cd "$root"
mkdir -p "$build"
top_units=$(ls rtl/top/ftl_*.sv | grep -v -E "ftl_lookup|ftl_park|ftl_map_bank|ftl_miss|ftl_wthru")
options="--binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-DECLFILENAME -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -j ${JOBS:-4}"

verilator $options --top-module tb_quad -Mdir "$build/tb_quad" \
  rtl/common/*.sv tests/unit/top/tb_state.sv $top_units \
  tests/unit/top/model_lookup.sv tests/unit/top/model_channel.sv tb/models/*.sv tests/unit/top/tb_quad.sv \
  > "$build/tb_quad.build.log" 2>&1 || { tail -30 "$build/tb_quad.build.log"; exit 1; }
verilator $options --top-module tb_rates -Mdir "$build/tb_rates" \
  rtl/common/*.sv tb/models/*.sv rtl/top/ftl_cw_merge.sv rtl/top/ftl_pd_router.sv rtl/top/ftl_cmd_router.sv \
  tests/unit/top/tb_rates.sv \
  > "$build/tb_rates.build.log" 2>&1 || { tail -30 "$build/tb_rates.build.log"; exit 1; }

"$build/tb_quad/Vtb_quad" | tee "$build/tb_quad.run.log"
"$build/tb_rates/Vtb_rates" | tee "$build/tb_rates.run.log"
grep -q "^PASS tb_quad" "$build/tb_quad.run.log"
grep -q "^PASS tb_rates" "$build/tb_rates.run.log"
