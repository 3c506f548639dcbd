# Setup and hold over the whole hierarchy, one corner and mode a session
# Environment: as load_layout.tcl, and CORNER (slow or fast), MODE, REPORT_DIR.

source [file join [file dirname [info script]] load_layout.tcl]

set corner [need CORNER]
set mode [need MODE]
file mkdir [need REPORT_DIR]
set summary [open $::env(REPORT_DIR)/flat_${mode}_${corner}.txt w]

# Setup is judged at the slow corner, hold at both.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]

set missing [unannotated_drivers]
result $summary [expr {![llength $missing]}] \
  "$mode $corner parasitics: [llength $missing] loaded drivers without parasitics [lrange $missing 0 4]"

foreach check $checks {
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    result $summary 0 "$mode $corner $kind: no timed path"
    continue
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    foreach path [find_timing_paths -path_delay $check -path_group $name -group_path_count 1] {
      set worst [get_property $path slack]
    }
    if {$worst ne ""} {
      puts $summary [format "      %s %s %s %-14s wns %8.1f ps" $mode $corner $kind $name $worst]
    }
  }
  # The flash receive inputs, one line a channel: sign-off reads the partitions
  # by their views and counts these inputs' shift budget from the ideal clock
  # edge, so this flat figure is the one that stands for them (README).
  foreach n {0 1 2 3} {
    set rx_paths [find_timing_paths -from [get_ports "fl${n}_rx_*"] -path_delay $check -group_path_count 1]
    if {![llength $rx_paths]} {
      result $summary 0 "$mode $corner $kind: no timed path from fl${n}_rx_*"
      continue
    }
    set rx_worst [get_property [lindex $rx_paths 0] slack]
    result $summary [expr {$rx_worst >= 0}] [format "%s %s %s from fl%d_rx_* wns %.1f ps, to %s" \
      $mode $corner $kind $n $rx_worst [get_full_name [get_property [lindex $rx_paths 0] endpoint]]]
  }
  set failing [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [worst_slack -$check]
  result $summary [expr {$worst >= 0}] \
    [format "%s %s %s wns %.1f ps, tns %.1f ps, %d failing endpoints" $mode $corner $kind $worst $total [llength $failing]]
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1 \
    > $::env(REPORT_DIR)/flat_${mode}_${corner}_${kind}.rpt
}
close $summary
exit [expr {$::failures ? 1 : 0}]
