# A level's hand-off LEF and Liberty read in a session of their own, pins counted
# Environment: TECH_LEF, LEF, LIBS, TOP, SUMMARY.

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set summary [open $::env(SUMMARY) w]

set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
  error "no macro $::env(TOP) in $::env(LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
set signal_pins [lsort [lmap term [$master getMTerms] {
  expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
}]]
puts $summary [format "lef      %s %.3f x %.3f um, %d pins, %d of them signals" $::env(TOP) \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength $lef_pins] [llength $signal_pins]]

foreach lib $::env(LIBS) {
  set before [llength [get_lib_cells -quiet */$::env(TOP)]]
  read_liberty $lib
  set cells [get_lib_cells -quiet */$::env(TOP)]
  if {[llength $cells] != $before + 1} {
    error "no cell $::env(TOP) in $lib"
  }
  set cell [lindex $cells end]
  set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]]
  set missing [lmap pin $signal_pins { expr {$pin in $lib_pins ? [continue] : $pin} }]
  set extra [lmap pin $lib_pins { expr {$pin in $lef_pins ? [continue] : $pin} }]
  puts $summary [format "liberty  %s %d pins, %d LEF signal pins missing %s, %d not in the LEF %s" \
    [file tail $lib] [llength $lib_pins] [llength $missing] [lrange $missing 0 4] [llength $extra] [lrange $extra 0 4]]
}
close $summary
