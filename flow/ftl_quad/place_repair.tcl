# Setup repair at placement, with the wire estimate of the placement timing
# report, so that long wires get sized repeaters before legalization. Clocks
# are ideal here; the repair after the clock tree works on the built tree.
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup -verbose
