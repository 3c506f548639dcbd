# Port budgets count from the mean clock arrival, which the constraints read
# only once the tree exists, so they are read again here and timing is
# repaired against them. The flow's SDC_FILE is unset in this step.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
check_placement -verbose
