# Picture of the ECO's cells in their neighbourhood, drawn from the final DEF
# Environment: LEFS (technology LEF first), DEF, IMAGE, WIDTH, CELLS (the
# placement stage's new_cells.txt), MARGIN (um around them). Picking cells
# out needs the GUI, so this runs under -gui and exits itself.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the box around the new cells, and the cells picked out
set box {}
set handle [open $::env(CELLS)]
foreach line [split [read $handle] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 2} {
    continue
  }
  set inst [$block findInst [lindex $words 0]]
  if {$inst eq "NULL"} {
    continue
  }
  set cell [$inst getBBox]
  if {$box eq ""} {
    set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
      [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
  }
  select -type Inst -name [$inst getName] -highlight 0
}
close $handle
if {$box eq ""} {
  error "none of the new cells is in the DEF"
}
set margin [expr {$::env(MARGIN) * $dbu}]
lassign $box x0 y0 x1 y1
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]

# cells alone, the new ones picked out
save_image -area $area -width $::env(WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(IMAGE)
exit
