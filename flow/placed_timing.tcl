# Placement timing at the slow corner: ideal clocks, placement parasitics.
# Environment: LEVEL, DATABASE, SLOW_LIBS (list), SDC, REPORT_DIR.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)

# wire estimates, clock nets on M5 as the tree will be
set_wire_rc -signal -layer M3
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir $::env(REPORT_DIR)
set summary [open $::env(REPORT_DIR)/summary.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    puts $summary [format "setup %-16s %10.1f ps" $name $worst]
  }
}
puts $summary [format "setup %-16s %10.1f ps" all [worst_slack -max]]
puts $summary [format "tns   %-16s %10.1f ps" all [total_negative_slack -max]]
close $summary

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $::env(REPORT_DIR)/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $::env(REPORT_DIR)/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.rpt
