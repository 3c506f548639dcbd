# Repair on extracted parasitics after detailed route (POST_DETAIL_ROUTE_TCL
# of both levels). It calls the place and route tool's own routed-repair
# command, so it lives in the tool layer.
# The flow's repairs before this point see placement and global-route
# estimates, and a few hold paths from the scan ports came out 5 ps short once
# extracted and timed one corner at a time, so hold aims 4 ps above zero.
# Sign-off's extraction read the scan-enable tree's slew about 20% above the
# flow's, so slew and capacitance repair aim 20% under the limits.
repair_routed_timing -hold_margin 4 \
  -design_args {-slew_margin 20 -cap_margin 20} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
