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
[frozen]
start = "$build/ftl_channel/final/ftl_channel.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "FILLED LATER"
