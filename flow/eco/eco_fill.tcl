# Fill of the ECO: every filler of the start goes back where no cell of the
# ECO covers it, and new fill takes the gaps that are left.
# Environment: ECO_START (repaired database), ECO_FILL (fillers of the
# start), ECO_CELLS (other cells of the start), ECO_OUT, ECO_REPORT_DIR.

source [file join [file dirname [info script]] eco_load.tcl]
eco_load $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# cells that stand where no cell of the start stood, by the y of each row
set start_places [dict create]
foreach line [eco_read_lines $::env(ECO_CELLS)] {
  lassign [eco_words $line] name master x y
  dict set start_places $name [list $master $x $y]
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set covers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] eq [list [$master getName] $x $y]} {
    continue
  }
  set box [$inst getBBox]
  for {set row [$box yMin]} {$row < [$box yMax]} {incr row $row_height} {
    dict lappend covers $row [list [$box xMin] [$box xMax]]
  }
}

# fillers of the start that nothing covers
set restored 0
set dropped 0
set dropped_names {}
foreach line [eco_read_lines $::env(ECO_FILL)] {
  lassign [eco_words $line] name master_name x y orient status
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set free 1
  set row $y
  if {[dict exists $covers $row]} {
    foreach span [dict get $covers $row] {
      if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr dropped
    lappend dropped_names $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr restored
}
utl::info FLW 1120 "fill of the start: $restored fillers kept, $dropped under cells of the ECO"

filler_placement -prefix eco1_fill_ $::env(FILL_CELLS)
check_placement
set added 0
foreach inst [$block getInsts] {
  if {[string match eco1_fill_* [$inst getName]]} {
    incr added
  }
}
utl::info FLW 1121 "new fill: $added cells"
eco_write_lines $report_dir/dropped.txt $dropped_names
eco_write_lines $report_dir/fill_summary.txt [list "kept $restored" "dropped $dropped" "added $added"]
write_db $::env(ECO_OUT)
