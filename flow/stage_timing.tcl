# Timing of a layout stage at one corner, in a session of its own
# Environment: DATABASE, LIBS (list), SDC, REPORT_DIR, CORNER (slow or fast),
# PARASITICS (placement, or the SPEF of an extracted layout), SET_RC_TCL.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source $::env(SET_RC_TCL)
if {[string match *.spef $::env(PARASITICS)]} {
  read_spef $::env(PARASITICS)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set corner $::env(CORNER)
set check [expr {$corner eq "slow" ? "max" : "min"}]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
file mkdir $::env(REPORT_DIR)
set summary [open $::env(REPORT_DIR)/summary_$corner.txt w]

source [file join [file dirname [info script]] timing_summary.tcl]
timing_summary $summary $check $kind
clock_summary $summary
flash_summary $summary $check
if {$corner eq "slow"} {
  area_summary $summary
}
close $summary

report_checks -path_delay $check -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(REPORT_DIR)/${kind}_paths_$corner.rpt
report_checks -path_delay $check -group_path_count 200 -format end > $::env(REPORT_DIR)/${kind}_ends_$corner.rpt
report_clock_skew -digits 1 > $::env(REPORT_DIR)/skew_$corner.rpt
report_clock_latency -digits 1 > $::env(REPORT_DIR)/latency_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical_$corner.rpt
