# Functional ECO 1 of ftl_quad on the routed database of release 1.0: the same limits as the frozen level.
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.909

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fl*_txclk*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fl*_rclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# scan shift at 100 MHz on every domain
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# core-clock interfaces, counted from the mean clock arrival
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["cmd_*", "pd_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# flash receive: stable 200 ps either side of the rclk edge at the pins
[[timing.port]]
name = "fl*_rx_*"
modes = ["func"]
input_ns = [0.2, 1.05]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# flash transmit: changes within 100 ps of the forwarded clock edge at the pins
[[timing.port]]
name = "fl*_tx_*"
modes = ["func"]
output_ns = [0.1, -0.1]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# flash receive in scan shift: the interface's window at the pins, as in
# functional mode; the capture flops take their scan inputs while shifting
[[timing.port]]
name = "fl*_rx_*"
modes = ["shift"]
input_ns = [0.2, 4.0]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan shift: 40% of the shift period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[power]
macro_mw = { fakeram7_256x34 = 2.0, fakeram_256x64 = 2.0 }

# one lookup per core cycle while all four channels move 16 bits per channel clock
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_rx_beats_per_kcycle"
min = 1000

# outline fixed at RTL freeze, sized for 62% utilization (391.61 x 267.30 um)
[[goal]]
figure = "die_area_um2"
max = 104678
