# Receive bits of each channel: data delay from the pin less the capture flop's
# clock insertion, and its spread over the channel's capture flops
# Environment: as load_layout.tcl, and CORNER, REPORT_DIR, RX_BITS,
# RX_SPREAD_LIMIT (ps) and CHANNELS (port prefixes; unset for the partition).

source [file join [file dirname [info script]] load_layout.tcl]

set corner [need CORNER]
set bits [need RX_BITS]
set limit [need RX_SPREAD_LIMIT]
file mkdir [need REPORT_DIR]
set summary [open $::env(REPORT_DIR)/rx_window_$corner.txt w]
set table [open $::env(REPORT_DIR)/rx_window_$corner.tsv w]
puts $table "channel\tport\tcapture pin\tdata delay ps\tinsertion ps\tdifference ps"

# Late arrivals at the slow corner and early ones at the fast corner, since
# those bound the setup and the hold side of the window.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set pick [expr {$corner eq "slow" ? "max" : "min"}]

# The walk starts from a net, since from a port, or from a cell's output, it
# stops at the first level of hierarchy. The top's port buffers are passed
# one at a time, up to the net that enters the partition.
proc past_buffers {net} {
  set seen {}
  while {[lsearch -exact $seen [get_full_name $net]] < 0} {
    lappend seen [get_full_name $net]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
      break
    }
    set cell [get_cells -quiet -of_objects $loads]
    if {![llength $cell] || [get_property $cell is_hierarchical]
        || ![regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
      break
    }
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set following [get_nets -quiet -of_objects $output]
    if {![llength $following]} {
      break
    }
    set net $following
  }
  return $net
}

set prefixes [expr {[info exists ::env(CHANNELS)] ? $::env(CHANNELS) : ""}]
if {![llength $prefixes]} {
  set prefixes [list ""]
}
foreach prefix $prefixes {
  set channel [expr {$prefix eq "" ? "partition" : [string trimright $prefix _]}]
  set values {}
  foreach port [get_ports -quiet "${prefix}rx_dq* ${prefix}rx_dv"] {
    set start [tcl::mathfunc::$pick [get_property $port arrival_${side}_rise] [get_property $port arrival_${side}_fall]]
    set net [past_buffers [get_nets -of_objects $port]]
    foreach data [get_pins -quiet [get_fanout -from $net -endpoints_only]] {
      set cell [get_cells -of_objects $data]
      set clock [get_pins -of_objects $cell -filter "is_register_clock"]
      set arrival [tcl::mathfunc::$pick [get_property $data arrival_${side}_rise] [get_property $data arrival_${side}_fall]]
      set delay [expr {$arrival - $start}]
      set insertion [get_property $clock arrival_${side}_rise]
      lappend values [expr {$delay - $insertion}]
      puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $channel [get_full_name $port] [get_full_name $data] $delay $insertion [expr {$delay - $insertion}]]
    }
  }
  if {[llength $values] != $bits} {
    result $summary 0 "$channel $corner: [llength $values] capture flops found, $bits expected"
    continue
  }
  set values [lsort -real $values]
  set least [lindex $values 0]
  set most [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  result $summary [expr {$most - $least < $limit}] \
    [format "%s %s: %d bits, data delay less insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps (limit %s)" \
      $channel $corner [llength $values] $least $most $mean [expr {$most - $least}] $limit]
}
close $table
close $summary
exit [expr {$::failures ? 1 : 0}]
