# Timing of one level from its hand-off views alone, one corner and mode a session
# Environment: LEFS, LIBS, NETLIST, TOP, SPEF, SDC, CORNER, MODE (a label), SUMMARY.

foreach name {LEFS LIBS NETLIST TOP SPEF SDC CORNER MODE SUMMARY} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
}
foreach path [concat $::env(LEFS) $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    error "missing or empty view $path"
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Constraints before parasitics, as the final stage reads them, so that a
# budget that refers to the mean clock arrival finds the same register.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set summary [open $::env(SUMMARY) w]
set corner $::env(CORNER)
set mode $::env(MODE)

# loaded drivers without parasitics; unloaded outputs (spare SRAM bits) are left out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found} $line]} {
    set section ""
    continue
  }
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  }
}
puts $summary [format "%-5s %-5s parasitics %d loaded drivers unannotated %s" $mode $corner \
  [llength $unannotated] [lrange $unannotated 0 4]]
puts $summary [format "%-5s %-5s cells %d, ports %d, clocks %d" $mode $corner \
  [llength [get_cells *]] [llength [get_ports *]] [llength [all_clocks]]]

# worst slack and failing total of each clock, both checks
foreach check {max min} kind {setup hold} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    foreach path [find_timing_paths -path_delay $check -group_path_count 1 -path_group $name] {
      set worst [get_property $path slack]
    }
    set total 0.0
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -path_group $name -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    if {$worst ne ""} {
      puts $summary [format "%-5s %-5s %-5s %-14s wns %9.1f ps  tns %10.1f ps" $mode $corner $kind $name $worst $total]
    }
  }
  puts $summary [format "%-5s %-5s %-5s %-14s wns %9.1f ps  tns %10.1f ps" $mode $corner $kind all \
    [worst_slack -$check] [total_negative_slack -$check]]
}
close $summary
