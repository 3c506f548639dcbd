include = "signoff/ftl_channel.limits.toml"
design = "designs/ftl_channel.json"

# the build folder, which a trial may point elsewhere
[vars]
build = "build"

[files]
synth = "$build/ftl_channel/synth/ftl_channel.v"
def = "$build/ftl_channel/final/ftl_channel.def"
gds = "$build/ftl_channel/final/ftl_channel.gds"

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
