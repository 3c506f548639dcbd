# Worst slack and failing total of each clock, one line a clock
proc timing_summary {summary check kind} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -path_group $name -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    foreach path [find_timing_paths -path_delay $check -group_path_count 1 -path_group $name] {
      set worst [get_property $path slack]
    }
    if {$worst ne ""} {
      puts $summary [format "%-5s %-12s wns %9.1f ps  tns %10.1f ps" $kind $name $worst $total]
    }
  }
  puts $summary [format "%-5s %-12s wns %9.1f ps  tns %10.1f ps" $kind all \
    [worst_slack -$check] [total_negative_slack -$check]]
}
