# ECO edit and placement on the routed database
# Environment: ECO_START (routed database), ECO_EDIT (edit script),
# ECO_NEW_CELLS (its list of new cells), ECO_OUT (database written),
# ECO_REPORT_DIR.

source [file join [file dirname [info script]] eco_load.tcl]
eco_load $::env(ECO_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

# Fill goes first, so that the new cells find free sites. The final stage
# puts back every filler that no cell of the ECO covers, so it is recorded
# here with the place of every other cell.
proc eco_place_line {inst} {
  lassign [$inst getLocation] x y
  format "%s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]
}
set all_before [dict create]
foreach inst [$block getInsts] {
  dict set all_before [$inst getName] [eco_place_line $inst]
}
remove_fillers
set cell_lines {}
foreach inst [$block getInsts] {
  dict unset all_before [$inst getName]
  lappend cell_lines [eco_place_line $inst]
}
eco_write_lines $report_dir/fill.txt [dict values $all_before]
eco_write_lines $report_dir/start_cells.txt $cell_lines
unset all_before

# connections before the edit
set pins_before [dict create]
foreach net [$block getNets] {
  if {![eco_supply_net $net]} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getId] [list [$inst getName] [[$inst getMaster] getName]]
}

# Edits are made inside one incremental session of the global router, so
# that it routes again every net that they touch.
global_route -start_incremental

# The flow keeps some nets and cells from its repairs (the test-mode cone,
# the port buffers), and the database then refuses any edit of them. The edit
# may connect new pins there, so the hold is lifted for it and put back.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets [$net getName]
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts [$inst getName]
  }
}
source $::env(ECO_EDIT)
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}
foreach name $held_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

# New, removed and renamed cells, by instance id, against the edit's own
# list of new cells. A register that the patch renames keeps its flop. The
# database gives the ids of removed cells to new ones, so a kept cell must
# also keep its master and stay placed.
set new_insts {}
set new_ids [dict create]
set renamed {}
set kept_ids [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $insts_before $id] || ![$inst isPlaced]
      || [lindex [dict get $insts_before $id] 1] ne [[$inst getMaster] getName]} {
    lappend new_insts $inst
    dict set new_ids $id 1
  } else {
    dict set kept_ids $id 1
    set old_name [lindex [dict get $insts_before $id] 0]
    if {$old_name ne [$inst getName]} {
      lappend renamed "$old_name [$inst getName]"
    }
  }
}
set listed {}
foreach line [eco_read_lines $::env(ECO_NEW_CELLS)] {
  lappend listed [lindex [eco_words $line] 0]
}
set created [lsort [lmap inst $new_insts {$inst getName}]]
if {$created ne [lsort $listed]} {
  utl::error FLW 1100 "the edit made [llength $created] cells, its list names [llength $listed]"
}
set removed {}
dict for {id entry} $insts_before {
  if {![dict exists $kept_ids $id]} {
    lappend removed [join $entry " "]
  }
}
utl::info FLW 1101 "edit: [llength $new_insts] cells added, [llength $removed] removed, [llength $renamed] renamed"

# Nets that lost every pin go with their wires.
foreach net [$block getNets] {
  if {![eco_supply_net $net] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Every new scan flop must be in a chain already.
foreach inst $new_insts {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} {
    continue
  }
  foreach pin {SI SE} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      utl::error FLW 1102 "new scan flop [$inst getName] has no net on $pin"
    }
  }
}

# Placement beside the connections
# Each new cell goes to the mean place of its connections: for an input the
# driver of its net, for an output the loads of its net. Every net counts
# once, so a wide input net does not pull the cell away from the rest.
# Clock, supply and wide nets (the scan enable) are left out. Cells that
# meet only new cells wait until those are placed.
set wide_net 32

proc eco_pin_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm $iterms {
    if {![[$iterm getInst] isPlaced]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc eco_connection_places {inst wide_net {clocks 0}} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [eco_supply_net $net] || (!$clocks && [$net getSigType] eq "CLOCK")} {
      continue
    }
    if {[llength [$net getITerms]] > $wide_net} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} {
        lappend others $other
      }
    }
    set place [eco_pin_centre $others]
    if {$place eq "" && [$iterm isInputSignal]} {
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    if {$place ne ""} {
      lappend places $place
    }
  }
  return $places
}

# A cell that meets only wide nets, or only clocks, goes by those.
proc eco_cell_places {inst wide_net} {
  set places [eco_connection_places $inst $wide_net]
  if {[llength $places] == 0} {
    set places [eco_connection_places $inst 1000000]
  }
  if {[llength $places] == 0} {
    set places [eco_connection_places $inst 1000000 1]
  }
  return $places
}

set unplaced {}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    lappend unplaced $inst
  }
}
set placement_lines {}
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set places [eco_cell_places $inst $wide_net]
    if {[llength $places] == 0} {
      lappend waiting $inst
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set master [$inst getMaster]
    set x [expr {round($sum_x / [llength $places] - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / [llength $places] - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set centroid [$inst getName] [list $x $y]
  }
  if {[llength $waiting] == [llength $unplaced]} {
    utl::error FLW 1103 "new cells with no placed connection: [lmap inst $waiting {$inst getName}]"
  }
  set unplaced $waiting
}

# The first places count only the cells placed before each one, so a chain
# of new gates could zigzag between its two ends. Each new cell goes again to
# the mean place of its connections, all of them placed now, until the
# places settle (the frozen cells hold the ends).
set relax_moves {}
for {set round 0} {$round < 30} {incr round} {
  set largest 0
  foreach inst [dict keys $centroid] {
    set inst [$block findInst $inst]
    set places [eco_cell_places $inst $wide_net]
    if {[llength $places] == 0} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach place $places {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set master [$inst getMaster]
    set x [expr {round($sum_x / [llength $places] - [$master getWidth] / 2.0)}]
    set y [expr {round($sum_y / [llength $places] - [$master getHeight] / 2.0)}]
    lassign [$inst getLocation] old_x old_y
    set largest [expr {max($largest, abs($x - $old_x) + abs($y - $old_y))}]
    $inst setLocation $x $y
    dict set centroid [$inst getName] [list $x $y]
  }
  lappend relax_moves [expr {$largest / double($dbu)}]
  if {$largest < $dbu} {
    break
  }
}
utl::info FLW 1109 "placement settled in [llength $relax_moves] rounds, the last moved a cell by [format %.2f [lindex $relax_moves end]] um"

# With ECO_STRIP (its lower and upper edge in um, as LOW:HIGH), the start's logic cells in
# that band (not registers, clock-tree cells, cells on a clock net or held
# cells) are placed again with the new cells by an incremental global
# placement at ECO_STRIP_DENSITY, every other cell held. At the top the edit
# of the functional fixes has no room in the lookup's strip otherwise (runs
# record 24); the moved cells' nets are routed again.
if {[env_var_exists_and_non_empty ECO_STRIP]} {
  lassign [split $::env(ECO_STRIP) :] strip_lo strip_hi
  set strip_held {}
  set strip_free 0
  foreach inst [$block getInsts] {
    if {[dict exists $new_ids [$inst getId]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] ix iy
    set y_um [expr {$iy / double($dbu)}]
    set free [expr {$y_um >= $strip_lo && $y_um <= $strip_hi && ![$master isSequential]
                    && ![$inst isDoNotTouch] && ![string match clkbuf_* [$inst getName]]
                    && [$master getType] eq "CORE"}]
    if {$free} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set free 0
        }
      }
    }
    if {$free} {
      incr strip_free
    } else {
      $inst setPlacementStatus LOCKED
      lappend strip_held $inst
    }
  }
  utl::info FLW 1119 "strip $strip_lo to $strip_hi um: $strip_free cells of the start placed again with the new ones"
  set strip_before [dict create]
  foreach inst [$block getInsts] {
    dict set strip_before [$inst getName] [$inst getLocation]
  }
  global_placement -incremental -skip_io -density $::env(ECO_STRIP_DENSITY) -routability_driven
  foreach inst $strip_held {
    $inst setPlacementStatus PLACED
  }
  # the start's cells that moved are legalized with the new ones below
  set strip_ids [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_ids [$inst getId]]
        && [dict get $strip_before [$inst getName]] ne [$inst getLocation]} {
      dict set new_ids [$inst getId] 1
      dict set strip_ids [$inst getId] 1
    }
  }
}

# Every other cell is locked while the legalizer runs, so that only the new
# cells take sites; each gets its own status back afterwards.
set held {}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getId] [$inst getLocation]
  if {![dict exists $new_ids [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_ids [$inst getId]]} {
    if {![dict exists $centroid $name]} {
      continue
    }
    lassign [dict get $centroid $name] x y
    lassign [$inst getLocation] place_x place_y
    set distance [expr {(abs($place_x - $x) + abs($place_y - $y)) / double($dbu)}]
    lappend placement_lines [format "%s %s %.3f %.3f %.3f" $name [[$inst getMaster] getName] \
      [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}] $distance]
  } elseif {[dict get $places_before [$inst getId]] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[info exists strip_ids]} {
  foreach inst [$block getInsts] {
    if {[dict exists $strip_ids [$inst getId]]} {
      lappend moved [$inst getName]
    }
  }
}
utl::info FLW 1104 "placement: [llength $new_insts] new cells placed, [llength $moved] other cells moved"

# Clock leaves
# A new flop takes the nearest leaf net of its own clock domain: the nets
# below the same root (the first driver above its clock net that is not a
# buffer) that clock registers of the start. The flash leaves are kept for
# their flops.
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc eco_clock_root {net} {
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc eco_register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]] \
    && [$master getType] eq "CORE"}
}

proc eco_clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      if {[eco_is_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
        if {![string match *_leaf [$inst getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      } elseif {[eco_register_clock_pin $iterm]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc eco_sink_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[eco_register_clock_pin $iterm]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Each leaf takes at most two new flops, so that no leaf buffer sees much
# more load than the tree builder sized it for; a flop whose nearest leaf is
# full takes the nearest one with room. On the first patch of the partition,
# 176 new flops taken by the nearest leaf alone put up to 26 on one leaf of
# 18 registers, and the partition's core_clk skew rose from 46.3 to 70.6 ps
# at SS against its 60 ps.
set leaf_room 2
set leaf_cache [dict create]
set leaf_taken [dict create]
set leaf_start [dict create]
set assigned {}
foreach inst $new_insts {
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[eco_register_clock_pin $iterm]} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set given [$clock_pin getNet]
  if {$given eq "NULL"} {
    utl::error FLW 1105 "new flop [$inst getName] has no clock net"
  }
  set root [eco_clock_root $given]
  set root_name [$root getName]
  if {![dict exists $leaf_cache $root_name]} {
    set leaves {}
    foreach leaf [eco_clock_leaves $root] {
      set registers 0
      foreach iterm [$leaf getITerms] {
        if {[eco_register_clock_pin $iterm] && ![dict exists $new_ids [[$iterm getInst] getId]]} {
          incr registers
        }
      }
      if {$registers == 0} {
        continue
      }
      lappend leaves [list $leaf {*}[eco_sink_centre $leaf]]
      dict set leaf_start [$leaf getName] $registers
      dict set leaf_taken [$leaf getName] 0
    }
    dict set leaf_cache $root_name $leaves
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  foreach entry [dict get $leaf_cache $root_name] {
    lassign $entry leaf x y
    if {[dict get $leaf_taken [$leaf getName]] >= $leaf_room} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1106 "no leaf net with room below $root_name for [$inst getName]"
  }
  dict incr leaf_taken [$best getName]
  if {$best ne $given} {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  lappend assigned [list $inst $root $best $best_distance $given]
}
set clock_lines {}
foreach entry $assigned {
  lassign $entry inst root best best_distance given
  set name [$best getName]
  set driver [eco_driver $best]
  lappend clock_lines [format "%s root %s leaf %s driver %s %s fanout %d to %d distance %.2f um given %s" \
    [$inst getName] [$root getName] $name [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] [dict get $leaf_start $name] \
    [expr {[dict get $leaf_start $name] + [dict get $leaf_taken $name]}] \
    [expr {$best_distance / double($dbu)}] [$given getName]]
}
foreach line $clock_lines {
  utl::info FLW 1107 "clock: $line"
}

# nets whose pins changed or moved lose their wires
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
foreach name $moved {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![eco_supply_net $net]} {
      lappend changed [$net getName]
    }
  }
}
set changed [lsort -unique $changed]
set destroyed [eco_destroy_wires $changed]
utl::info FLW 1108 "[llength $changed] nets changed, [expr {[llength $changed] - $destroyed}] of them new or unrouted"
global_route -end_incremental

eco_write_lines $report_dir/new_cells.txt $placement_lines
eco_write_lines $report_dir/removed_cells.txt $removed
eco_write_lines $report_dir/renamed_cells.txt $renamed
eco_write_lines $report_dir/moved_cells.txt $moved
eco_write_lines $report_dir/changed_nets.txt $changed
eco_write_lines $report_dir/clock_leaves.txt $clock_lines
write_db $::env(ECO_OUT)
