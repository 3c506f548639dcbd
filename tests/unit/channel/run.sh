#!/bin/sh
# Builds and runs the channel partition's unit bench; exits non-zero unless it passes.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/rtl-c}/tb_channel
mkdir -p "$out"
cd "$root"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-DECLFILENAME \
  --top-module tb_channel --Mdir "$out" -o tb_channel \
  rtl/common/ftl_pkg.sv rtl/common/ftl_sync.sv rtl/common/ftl_reset_sync.sv rtl/common/ftl_clock_gate.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv \
  rtl/channel/ch_async_fifo.sv rtl/channel/ch_sequencer.sv rtl/channel/ch_tx_launch.sv \
  rtl/channel/ch_rx_capture.sv rtl/channel/ch_flash_if.sv \
  rtl/channel/ch_clkrst.sv rtl/channel/ch_read_queue.sv rtl/channel/ch_age_matrix.sv \
  rtl/channel/ch_slots.sv rtl/channel/ch_prog_data.sv rtl/channel/ch_die_ctrl.sv \
  rtl/channel/ch_arbiter.sv rtl/channel/ch_cw_tagger.sv rtl/channel/ch_cpl.sv \
  rtl/channel/ftl_channel.sv \
  tb/tb_flash_pkg.sv tb/tb_flash_channel.sv \
  tests/unit/channel/tb_channel.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/tb_channel" | tee "$out/run.log"
grep -q "^PASS tb_channel" "$out/run.log"
