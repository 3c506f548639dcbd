# Repair of the new logic before routing, on global-route estimates, as the
# flow's global-route stage repairs. Every cell of the start is held, and so
# is every net that the edit did not touch, so only the new cells are sized
# and only the nets of the change get buffers; the routed repair after
# detailed routing then sees the whole layout extracted.
# Environment: ECO_START (placed database), ECO_NEW_CELLS (the placement
# stage's new_cells.txt), ECO_CHANGED_NETS (its changed_nets.txt), ECO_OUT,
# ECO_REPORT_DIR.

source [file join [file dirname [info script]] eco_load.tcl]
eco_load $::env(ECO_START)
set block [ord::get_db_block]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

set new_cells [dict create]
foreach line [eco_read_lines $::env(ECO_NEW_CELLS)] {
  dict set new_cells [lindex [eco_words $line] 0] 1
}
set open_nets [dict create]
foreach name [eco_read_lines $::env(ECO_CHANGED_NETS)] {
  dict set open_nets $name 1
}

# what the repair may not touch
set held_insts {}
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [$inst getLocation]
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[eco_supply_net $net]} {
    continue
  }
  dict set pins_before [$net getName] [eco_net_pins $net]
  if {![dict exists $open_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
# The repair also moves held cells aside along late paths (446 at the top on
# the first patch), even when asked to move none, so every cell of the start
# goes back to its place below before the legalizer runs.
# The new logic aims 20 ps past zero: the routed repair later works on its
# own quicker extraction, and on the first patch of the top a path through the
# new cells that it left at +1.6 ps read -0.2 ps in the final timing. Only the
# new cells can take the margin, since all others are held.
# ECO_REPAIR_TCL, if given, sets the repair's own settings for the level
if {[env_var_exists_and_non_empty ECO_REPAIR_TCL]} {
  source $::env(ECO_REPAIR_TCL)
}
repair_timing_helper -setup -skip_cell_moves -setup_margin 20

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# new repeaters take free sites, every other cell locked
set locked {}
set moved {}
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    lappend added "$name [[$inst getMaster] getName]"
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend resized "$name [dict get $masters_before $name] [[$inst getMaster] getName]"
  } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells $name]} {
    if {[dict get $places_before $name] ne [$inst getLocation]} {
      lappend moved $name
      $inst setLocation {*}[dict get $places_before $name]
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed lose their wires
set changed {}
foreach net [$block getNets] {
  if {[eco_supply_net $net]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
    lappend changed $name
  }
}
eco_destroy_wires $changed
global_route -end_incremental
utl::info FLW 1115 "repair before routing: [llength $added] cells added, [llength $resized] resized, [llength $moved] start cells put back, [llength $changed] nets changed"

eco_write_lines $report_dir/added_cells.txt $added
eco_write_lines $report_dir/resized_cells.txt $resized
eco_write_lines $report_dir/moved_cells.txt $moved
eco_write_lines $report_dir/changed_nets.txt $changed
write_db $::env(ECO_OUT)
