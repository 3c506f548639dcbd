# Clock arrival on the leaf nets that took new flops, at one corner
# Environment: DATABASE, LIBS, SDC, CORNER, PARASITICS (SPEF), SET_RC_TCL,
# LEAVES (the placement's clock_leaves.txt), OUT.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $::env(PARASITICS)

set check [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
set out [open $::env(OUT) w]
set handle [open $::env(LEAVES)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 5} {
    continue
  }
  set flop [lindex $words 0]
  set leaf [lindex $words 4]
  set net [get_nets -quiet $leaf]
  if {$net eq ""} {
    puts $out "$leaf absent"
    continue
  }
  set arrivals {}
  set own ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_${check}_rise]
    if {[string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] eq [string map {\\ ""} $flop]} {
      set own $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  puts $out [format "%s %s %d other registers %.1f to %.1f ps%s" $leaf $::env(CORNER) [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {$own eq "" ? "" : [format ", %s %.1f ps" $flop $own]}]]
}
close $handle
close $out
