# Repair on extracted parasitics after detailed route
# The flow's repairs before this point see placement and global-route
# estimates, and a few hold paths from the scan ports came out 5 ps short once
# extracted and timed one corner at a time, so hold aims 4 ps above zero.
repair_routed_timing -hold_margin 4 -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
