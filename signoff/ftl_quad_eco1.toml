# Functional ECO 1 of ftl_quad on the routed database of release 1.0 (doc/flow.rst,
# section Functional ECO 1). The patched RTL and bench are built under the
# build folder by make eco1-src from eco/eco1/.
include = "signoff/ftl_quad_eco1.limits.toml"
design = "designs/ftl_quad_eco1.json"

# the partition's views: build/ftl_channel/views from the routed partition, or
# build/ftl_channel/abstract from the placed one in an early run
[vars]
build = "build"
views = "build/eco1/ftl_channel/views"

[files]
synth = "$build/eco1/ftl_quad/synth/ftl_quad.v"
def = "$build/eco1/ftl_quad/final/ftl_quad.def"
gds = "$build/eco1/ftl_quad/final/ftl_quad.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftl_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ftl_quad_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "ftl_channel"
lef = "$views/ftl_channel.lef"
gds = "$build/eco1/ftl_channel/final/ftl_channel.gds"
lib = { slow = "$views/ftl_channel_slow.lib", fast = "$views/ftl_channel_fast.lib", typical = "$views/ftl_channel_typical.lib" }
report = "build/signoff/ftl_channel_eco1/report.json"

# scan ports in functional mode, where nothing outside uses them: a token budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# Clock-domain crossings of the top (doc/specification.rst, section Clocks and
# resets); those inside the partitions are listed in the partition's own
# configuration.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge_toggle", "u_bridge.request_toggle", "u_regs.core_irq"]
reason = "APB bridge request and acknowledge toggles, and the interrupt level into the pclk domain, each through a two-stage ftl_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fl*_txrst_n", "fl*_rxrst_n"]
to = ["u_chan*.core_rst_n", "u_chan*.txrst_n", "u_chan*.rxrst_n"]
reason = "raw resets pass to the partitions, which assert them at once and release them through reset synchronizers in each of their domains (the partition's own crossing entries)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
reason = "resets assert at once and release through two-stage reset synchronizers (ftl_reset_sync): core_rst_n in the core and pclk domains, presetn in the pclk domain alone"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response", "u_bridge.held_addr", "u_bridge.held_wdata", "u_bridge.held_write"]
reason = "APB bridge: the held request and response words are taken on the other clock only after the request or acknowledge toggle has passed its two-stage synchronizer, and are held until the toggle returns; presetn resets neither toggle nor the held words. A core reset clears both toggle synchronizers at once: what the core side takes on the first edge after its fall goes into the register file and completion queue, which that reset clears on the next edge, and the pclk side answers the access in flight with PSLVERR on its first edge"

# Ports that the interface fixes or leaves unread (doc/interface.rst, sections
# Request, Command and AXI4)
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "every map read is one 16-byte INCR beat (ARLEN 0, ARSIZE 4) and every map write one 4-byte INCR beat (AWLEN 0, AWSIZE 2, WLAST 1), as the interface fixes them"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]", "req_addr[6]", "req_addr[7]", "req_addr[8]", "req_addr[9]", "req_addr[10]", "req_addr[11]", "cmd_data[0]", "cmd_data[1]", "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "axi_rlast", "axi_bid[3]"]
reason = "req_addr[11:0] is the offset inside a 4 KiB page and cmd_data[9:0] is reserved, both ignored by the interface; every map read is a single beat, so RLAST carries nothing; the write-tracking unit has eight entries, so AWID[3] is always 0 and BID[3] is not read"

# The ECO starts from the frozen level's routed database as make rebuilds it.
# Kept: ports, pins, their order, the outline and the clock tree. The tree's
# exceptions are the registers that the ECO adds, removes or renames (the
# request skid entry, the router's load-pending flags, the load epochs and the
# starved-waiter turn), the four leaf buffers that it adds for the miss unit's
# new epoch flops, and the clock leaf buffers that its repair sizes for the
# changed loads; the lists come from flow/eco/frozen_except.py --clock-buffers
# on the ECO's reports, with the renamed registers of place/renamed_cells.txt. Placement is
# not kept: the ECO removes the cells of the logic that it replaces, and places
# the start's logic of the lookup's strip again with the new cells; the goals
# below bound these counts instead.
[frozen]
start = "$build/ftl_quad/final/ftl_quad.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_clkrst.u_core_presetn.stage1*",
  "u_clkrst.u_core_presetn.stage2*",
  "u_cmd_router.die_load_pending_q*",
  "u_cmd_router.epoch_flip*",
  "u_cmd_router.erase_die*",
  "u_cmd_router.erase_flipped*",
  "u_cmd_router.erase_loads_q*",
  "u_cmd_router.old_loads_q*",
  "u_lookup.load_epoch*",
  "u_lookup.pipe_any_old_q*",
  "u_lookup.pipe_erase_die_old_q*",
  "u_lookup.pipe_old_q*",
  "u_lookup.rd_epoch*",
  "u_lookup.reservation_free*",
  "u_lookup.shadow_epoch*",
  "u_lookup.skid_lpn*",
  "u_lookup.skid_tag*",
  "u_lookup.skid_valid*",
  "u_lookup.stage0*",
  "u_lookup.stage1*",
  "u_lookup.stage2*",
  "u_lookup.stage3_epoch*",
  "u_lookup.u_miss.mark_mshr*",
  "u_lookup.u_miss.mark_turn*",
  "u_lookup.u_miss.mark_valid*",
  "u_lookup.u_miss.mark_waiter*",
  "u_lookup.u_miss.old_loads*",
  "u_lookup.u_miss.turn_die_q*",
  "u_lookup.u_miss.turn_q*",
  "u_lookup.u_miss.turn_ready_q*",
  "u_lookup.u_miss.waiter_epoch_value*",
  "u_lookup.u_park.candidate_epoch*",
  "u_lookup.u_park.epoch*",
  "u_lookup.u_park.old_erase_die*",
  "u_lookup.u_park.old_translated*",
  "u_lookup.u_park.old_untranslated*",
  "u_lookup.u_park.write_epoch*",
  "clkbuf_eco1_leaf_0__015483_",
  "clkbuf_eco1_leaf_1__015483_",
  "clkbuf_eco1_leaf_2__015483_",
  "clkbuf_eco1_leaf_3__015483_",
  "clkbuf_leaf_28__015483_",
  "clkbuf_leaf_29__015483_",
  "clkbuf_leaf_32__015483_",
  "clkbuf_leaf_34__015483_",
  "clkbuf_leaf_37__015483_",
  "clkbuf_leaf_41__015483_",
]
reason = "the clock tree gains and loses the registers that the ECO adds, removes or renames, gains leaf buffers for new flops far from every leaf, and the repair sizes leaf buffers for their loads; placement loses the replaced logic's cells and moves the strip's logic"

# Bounds of the ECO from its plan (make eco1-plan-ftl_quad: 4,583 cells added,
# 3,894 removed), and from its placement, which places the 36,429 start cells
# of the lookup's strip again with the new ones and changes 53,101 nets:
# cells added at about one and a half times the plan, for the repairs' buffers
# (2,234 before routing on the first build); removed at the plan's count and
# the few buffers that the repairs take out; moved at the strip's count with
# room for legalization; nets rerouted at the placement's count, with room for
# those that sign-off counts beside them (it counted about 15% more on ECO 1).
[[goal]]
figure = "cells_added"
max = 7000

[[goal]]
figure = "cells_removed"
max = 3950

[[goal]]
figure = "cells_moved"
max = 37000

# Lookups while map updates stream in faster than the write-through unit drains
# them (bench run workload): the command router passes at most one update in
# four cycles and each takes at most two request edges, so at least
# 1000 - 2 x 250 lookups per 1000 cycles (specification, section Throughput).
[[goal]]
figure = "bench_lookups_under_updates_per_kcycle"
min = 500

[[goal]]
figure = "nets_rerouted"
max = 65000
