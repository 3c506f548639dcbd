# Transmit outputs of each channel against the forwarded clock at the pins
# Environment: as load_layout.tcl, and CORNER, REPORT_DIR, TX_OUTPUTS,
# TX_SKEW_LIMIT (ps) and CHANNELS (port prefixes; unset for the partition).

source [file join [file dirname [info script]] load_layout.tcl]

set corner [need CORNER]
set outputs [need TX_OUTPUTS]
set limit [need TX_SKEW_LIMIT]
file mkdir [need REPORT_DIR]
set summary [open $::env(REPORT_DIR)/tx_skew_$corner.txt w]
set table [open $::env(REPORT_DIR)/tx_skew_$corner.tsv w]
puts $table "channel\tport\tearliest ps\tlatest ps\tclock early ps\tclock late ps\tfrom ps\tto ps"

proc arrival {pin side} {
  tcl::mathfunc::$side [get_property $pin arrival_${side}_rise] [get_property $pin arrival_${side}_fall]
}

# Early data is measured against the early forwarded edge and late data against
# the late one, so the clock path shared up to the launch leaf is not derated
# against itself.
set prefixes [expr {[info exists ::env(CHANNELS)] ? $::env(CHANNELS) : ""}]
if {![llength $prefixes]} {
  set prefixes [list ""]
}
foreach prefix $prefixes {
  set channel [expr {$prefix eq "" ? "partition" : [string trimright $prefix _]}]
  set forwarded [get_ports -quiet ${prefix}txclk_fwd]
  if {![llength $forwarded]} {
    result $summary 0 "$channel $corner: no port ${prefix}txclk_fwd"
    continue
  }
  set clock_early [get_property $forwarded arrival_min_rise]
  set clock_late [get_property $forwarded arrival_max_rise]
  if {$clock_early eq "" || $clock_late eq "" || abs($clock_late) > 1e6} {
    result $summary 0 "$channel $corner: the forwarded clock reaches ${prefix}txclk_fwd with no arrival"
    continue
  }
  set low ""
  set high ""
  set count 0
  foreach port [get_ports -quiet "${prefix}tx_dq* ${prefix}tx_ctrl*"] {
    set earliest [arrival $port min]
    set latest [arrival $port max]
    set from [expr {$earliest - $clock_early}]
    set to [expr {$latest - $clock_late}]
    puts $table [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $channel [get_full_name $port] \
      $earliest $latest $clock_early $clock_late $from $to]
    set low [expr {$low eq "" ? $from : min($low, $from)}]
    set high [expr {$high eq "" ? $to : max($high, $to)}]
    incr count
  }
  if {$count != $outputs} {
    result $summary 0 "$channel $corner: $count transmit outputs found, $outputs expected"
    continue
  }
  result $summary [expr {$low > -$limit && $high < $limit}] \
    [format "%s %s: %d outputs change from %.1f to %.1f ps of the forwarded edge (clock at the pin %.1f to %.1f ps, limit %s)" \
      $channel $corner $count $low $high $clock_early $clock_late $limit]
}
close $table
close $summary
exit [expr {$::failures ? 1 : 0}]
