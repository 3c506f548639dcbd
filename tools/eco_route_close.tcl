# Last setup round of the ECO's route stage, on extracted parasitics, with
# the level's constraints as they stand after its own routed repair. It calls
# the place and route tool's routed-repair command, so it lives in the tool
# layer. Hold keeps the 4 ps of tools/route_repair.tcl, and setup aims 3 ps
# above zero.
repair_routed_timing -setup_margin 3 -hold_margin 4 \
  -design_args {-slew_margin 20 -cap_margin 20} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
