# Functional ECO 1 of ftl_channel on the routed database of release 1.0: the same limits as the frozen level.
# Port budgets of this level are derived by the project from the top's.
kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "txclk*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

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

# outline fixed at RTL freeze, sized for 68% utilization (88.34 x 189.00 um)
[[goal]]
figure = "die_area_um2"
max = 16697
