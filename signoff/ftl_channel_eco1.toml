# Functional ECO 1 of ftl_channel on the routed database of release 1.0 (doc/flow.rst,
# section Functional ECO 1). The patched RTL and bench are built under the
# build folder by make eco1-src from eco/eco1/.
include = "signoff/ftl_channel_eco1.limits.toml"
design = "designs/ftl_channel_eco1.json"

# the build folder, which a trial may point elsewhere
[vars]
build = "build"

[files]
synth = "$build/eco1/ftl_channel/synth/ftl_channel.v"
def = "$build/eco1/ftl_channel/final/ftl_channel.def"
gds = "$build/eco1/ftl_channel/final/ftl_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftl_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftl_channel_shift.sdc"]

# port budgets derived from the top's: 40% of the period on each side of a registered boundary
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rd_*", "pe_*", "pd_*", "cw_*", "cpl_*", "crd_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.19, 1.06]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.09, -0.09]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports in functional mode, where nothing outside uses them: a token budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The 17 receive capture flops and the 20 transmit launch flops sit on short leaves
# of their own beside the pins, so that the pin windows of the flash interface hold;
# the rest of each domain is clocked later.
[[timing.offset]]
name = ["u_flash_if.u_rx_capture.capture_*", "u_flash_if.u_tx_launch.tx_*"]
reason = "source-synchronous capture and launch flops clocked apart for pin timing"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Clock-domain crossings (doc/specification.rst, section Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_flash_if.core_epoch", "u_flash_if.rx_ready", "u_flash_if.tx_wake", "u_flash_if.u_cw_fifo.rd_pointer_gray", "u_flash_if.u_cw_fifo.write_pointer_gray", "u_flash_if.u_ev_fifo.rd_pointer_gray", "u_flash_if.u_ev_fifo.write_pointer_gray", "u_flash_if.u_op_fifo.rd_pointer_gray", "u_flash_if.u_op_fifo.write_pointer_gray", "u_flash_if.u_pd_fifo.rd_pointer_gray", "u_flash_if.u_pd_fifo.write_pointer_gray", "u_flash_if.u_sequencer.requested_gray"]
reason = "Gray-coded pointers of the four dual-clock FIFOs and the sequencer's count of requested words, and the single-bit levels core_epoch, rx_ready and tx_wake, each through a two-stage ftl_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxrst_n", "txrst_n", "u_clkrst.u_core_reset.stage2", "u_flash_if.flush_core", "u_flash_if.u_core_rx_reset_sync.stage2", "u_flash_if.u_core_tx_reset_sync.stage2", "u_flash_if.u_rx_reset_sync.stage2", "u_flash_if.u_tx_control_sync.stage2[1]", "u_flash_if.u_tx_reset_sync.stage2"]
reason = "resets assert at once and release through two-stage reset synchronizers (ftl_reset_sync) in every domain they reach"

[[crossing]]
scheme = "qualified"
from = ["u_flash_if.u_pd_fifo.entries", "u_flash_if.u_op_fifo.entries", "u_flash_if.u_ev_fifo.entries", "u_flash_if.u_cw_fifo.entries"]
reason = "dual-clock FIFO words, written on the write clock and read through a mux whose select is the read pointer, with the read valid from the synchronized Gray write pointer"

# The ECO starts from the frozen level's routed database as make rebuilds it.
# Kept: ports, pins, their order, the outline and the clock tree. The tree's
# exceptions are the 176 registers that the ECO adds, each on an existing
# leaf, and the leaf buffers that its repair upsizes for their load (the list
# is written by flow/eco/frozen_except.py from the ECO's reports). Placement
# is not kept: the ECO removes the 1,232 cells of the logic that it replaces,
# and legalization moves start cells beside the new ones; the goals below
# bound both counts instead.
[frozen]
start = "$build/ftl_channel/final/ftl_channel.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_age_matrix.front_turns*",
  "u_read_queue.early_turn_count*",
  "u_read_queue.past_turn_count*",
  "u_read_queue.popped_turns*",
  "u_slots.early_turn_count*",
  "u_slots.past_turn_count*",
  "u_work_age_matrix.front_turns*",
  "clkbuf_leaf_102__019433_",
  "clkbuf_leaf_104__019433_",
  "clkbuf_leaf_106__019433_",
  "clkbuf_leaf_110__019433_",
  "clkbuf_leaf_111__019433_",
  "clkbuf_leaf_112__019433_",
  "clkbuf_leaf_113__019433_",
  "clkbuf_leaf_115__019433_",
  "clkbuf_leaf_116__019433_",
  "clkbuf_leaf_117__019433_",
  "clkbuf_leaf_118__019433_",
  "clkbuf_leaf_119__019433_",
  "clkbuf_leaf_120__019433_",
  "clkbuf_leaf_122__019433_",
  "clkbuf_leaf_123__019433_",
  "clkbuf_leaf_124__019433_",
  "clkbuf_leaf_125__019433_",
  "clkbuf_leaf_154__019433_",
  "clkbuf_leaf_157__019433_",
  "clkbuf_leaf_158__019433_",
  "clkbuf_leaf_162__019433_",
  "clkbuf_leaf_163__019433_",
  "clkbuf_leaf_164__019433_",
  "clkbuf_leaf_1__019666_",
  "clkbuf_leaf_40__019433_",
  "clkbuf_leaf_42__019433_",
  "clkbuf_leaf_43__019433_",
  "clkbuf_leaf_44__019433_",
  "clkbuf_leaf_46__019433_",
  "clkbuf_leaf_47__019433_",
  "clkbuf_leaf_50__019433_",
  "clkbuf_leaf_51__019433_",
  "clkbuf_leaf_54__019433_",
  "clkbuf_leaf_56__019433_",
  "clkbuf_leaf_57__019433_",
  "clkbuf_leaf_59__019433_",
  "clkbuf_leaf_60__019433_",
  "clkbuf_leaf_61__019433_",
  "clkbuf_leaf_62__019433_",
  "clkbuf_leaf_66__019433_",
  "clkbuf_leaf_68__019433_",
  "clkbuf_leaf_71__019433_",
  "clkbuf_leaf_72__019433_",
  "clkbuf_leaf_73__019433_",
  "clkbuf_leaf_74__019433_",
  "clkbuf_leaf_75__019433_",
  "clkbuf_leaf_79__019433_",
  "clkbuf_leaf_80__019433_",
  "clkbuf_leaf_81__019433_",
  "clkbuf_leaf_82__019433_",
  "clkbuf_leaf_83__019433_",
  "clkbuf_leaf_90__019433_",
  "clkbuf_leaf_91__019433_",
  "clkbuf_leaf_92__019433_",
  "clkbuf_leaf_93__019433_",
  "clkbuf_leaf_94__019433_",
  "clkbuf_leaf_95__019433_",
  "clkbuf_leaf_96__019433_",
  "clkbuf_leaf_99__019433_",
]
reason = "the clock tree takes the ECO's new registers and upsizes the leaf buffers that drive them; placement loses the replaced logic's cells"

# Bounds of the ECO from its plan (make eco1-plan-ftl_channel: 1,552 cells
# added, 1,232 removed, 2,172 nets changed), with room for the repair's
# buffers and the nets that the router moves beside the changed ones.
[[goal]]
figure = "cells_added"
max = 1950

[[goal]]
figure = "cells_removed"
max = 1232

[[goal]]
figure = "cells_moved"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 6000
