include = "signoff/ftl_quad.limits.toml"
design = "designs/ftl_quad.json"

# the partition's views: build/ftl_channel/views from the routed partition, or
# build/ftl_channel/abstract from the placed one in an early run
[vars]
build = "build"
views = "build/ftl_channel/views"

[files]
synth = "$build/ftl_quad/synth/ftl_quad.v"
def = "$build/ftl_quad/final/ftl_quad.def"
gds = "$build/ftl_quad/final/ftl_quad.gds"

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
gds = "$build/ftl_channel/final/ftl_channel.gds"
lib = { slow = "$views/ftl_channel_slow.lib", fast = "$views/ftl_channel_fast.lib", typical = "$views/ftl_channel_typical.lib" }
report = "build/signoff/ftl_channel/report.json"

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
