#!/bin/sh
# Builds and runs the flash-side unit bench; exits non-zero unless it passes.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/rtl-d}/tb_flash_if
mkdir -p "$out"
cd "$root"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
  --top-module tb_flash_if --Mdir "$out" -o tb_flash_if \
  rtl/common/ftl_pkg.sv rtl/common/ftl_sync.sv rtl/common/ftl_reset_sync.sv rtl/common/ftl_clock_gate.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv \
  rtl/channel/ch_async_fifo.sv rtl/channel/ch_sequencer.sv rtl/channel/ch_tx_launch.sv \
  rtl/channel/ch_rx_capture.sv rtl/channel/ch_flash_if.sv \
  tests/unit/flash_if/tb_flash_if.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/tb_flash_if" | tee "$out/run.log"
grep -q "^PASS tb_flash_if" "$out/run.log"
