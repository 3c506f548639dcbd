# Timing at global route, judged before detailed route
# Global-route parasitics with both corners loaded: setup is the slow
# corner's, and hold the worse of the two.
source [file join [file dirname [info script]] timing_summary.tcl]
set summary [open $::env(ROUTE_REPORT_DIR)/summary_global.txt w]
timing_summary $summary max setup
timing_summary $summary min hold
close $summary
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(ROUTE_REPORT_DIR)/setup_paths_global.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(ROUTE_REPORT_DIR)/hold_paths_global.rpt
