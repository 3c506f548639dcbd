# Clock wires are estimated on M5, where the tree's long wires run. The
# platform's clock figure is near 51 ohm/um, M5 has 19, and the tree built
# against the higher figure came out deeper than it routes.
set_wire_rc -clock -layer M5
