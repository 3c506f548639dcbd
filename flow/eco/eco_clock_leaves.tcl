# Leaf buffers for new flops that are far from every leaf with room
# The placement stage gives each new flop the nearest leaf net of its clock
# root that has room for it (two new flops a leaf). Where the edit puts many
# new flops together, away from the registers of their root, the nearest
# leaves fill up and the rest go to leaves further off. On the top's
# functional fixes, the 64 epoch flops of the miss unit's waiters lie in
# about 20 x 20 um beside the logic that reads them, and 62 of them took
# leaves whose registers' centre is 25 to 72 um away; the longest of those
# leaf wires gave 74.1 ps of clock slew at TT on the routed layout, over the
# 60 ps limit (runs record 25).
#
# So the new flops that lie further than ECO_LEAF_REACH um from the centre of
# their leaf's registers are gathered in groups of at most ECO_LEAF_LOADS
# around one another, and each group of at least ECO_LEAF_MIN flops gets a
# leaf buffer of its own at its centre: a copy of the nearest leaf driver of
# the same root, driven from that driver's input net, so that the group sits
# at the same depth of the tree as its neighbours. Fewer flops than that stay
# on the leaf that they have. Only the new buffers are legalized; the nets
# that lose or gain pins lose their wires and are routed again.
#
# Environment: ECO_START (placed database), ECO_LEAVES (the placement stage's
# clock_leaves.txt), ECO_LEAF_REACH, ECO_LEAF_LOADS, ECO_LEAF_MIN, ECO_OUT,
# ECO_REPORT_DIR.

source [file join [file dirname [info script]] eco_load.tcl]
eco_load $::env(ECO_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir
set reach [expr {$::env(ECO_LEAF_REACH) * $dbu}]
set group_loads $::env(ECO_LEAF_LOADS)
set group_min $::env(ECO_LEAF_MIN)

proc leaf_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]] \
    && [$master getType] eq "CORE"}
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the new flops and their roots, as the placement stage gave them leaves
set new_flops [dict create]
set lines {}
foreach line [eco_read_lines $::env(ECO_LEAVES)] {
  set words [eco_words $line]
  if {[lindex $words 1] ne "root" || [lindex $words 3] ne "leaf"} {
    error "unparsed line in $::env(ECO_LEAVES): $line"
  }
  set inst [$block findInst [string map {\\ ""} [lindex $words 0]]]
  if {$inst eq "NULL"} {
    error "no instance [lindex $words 0]"
  }
  dict set new_flops [$inst getName] [lindex $words 2]
  lappend lines $line
}
if {[dict size $new_flops] == 0} {
  error "$::env(ECO_LEAVES) names no new flop"
}

proc flop_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[leaf_register_pin $iterm]} {
      return $iterm
    }
  }
  error "[$inst getName] has no register clock pin"
}

# centre of a leaf's registers of the start
proc leaf_centre {net new_flops} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![leaf_register_pin $iterm] || [dict exists $new_flops [[$iterm getInst] getName]]} {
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

# far flops by root
set far [dict create]
set far_count 0
dict for {name root} $new_flops {
  set inst [$block findInst $name]
  set pin [flop_clock_pin $inst]
  set centre [leaf_centre [$pin getNet] $new_flops]
  lassign [$pin getAvgXY] found x y
  if {$centre eq ""} {
    continue
  }
  lassign $centre cx cy
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$distance > $reach} {
    dict lappend far $root [list $inst $x $y $distance]
    incr far_count
  }
}
utl::info FLW 1130 "$far_count new flops further than $::env(ECO_LEAF_REACH) um from their leaf's registers, below [dict size $far] roots"

# the start's leaf drivers of a root: buffers whose output net clocks
# registers of the start, found below the root net
proc root_leaf_drivers {root_name new_flops} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "no clock root net $root_name"
  }
  set drivers {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        if {![string match *_leaf [$inst getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      } elseif {[leaf_register_pin $iterm] && ![dict exists $new_flops [$inst getName]]} {
        incr registers
      }
    }
    set driver [leaf_driver $net]
    if {$registers && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend drivers [$driver getInst]
    }
  }
  return $drivers
}

proc manhattan {ax ay bx by} {
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Groups: the first flop left in order of y, then x, with the flops nearest
# to it, then the same count nearest to their centre.
proc far_groups {flops group_loads} {
  set left [lsort -real -index 2 [lsort -real -index 1 $flops]]
  set groups {}
  while {[llength $left]} {
    set seed [lindex $left 0]
    set size [expr {min($group_loads, [llength $left])}]
    set by_seed [lsort -real -index end [lmap flop $left {
      list {*}$flop [manhattan [lindex $flop 1] [lindex $flop 2] [lindex $seed 1] [lindex $seed 2]]
    }]]
    set group [lrange $by_seed 0 [expr {$size - 1}]]
    set cx [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / double($size)}]
    set cy [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / double($size)}]
    set by_centre [lsort -real -index end [lmap flop $left {
      list {*}[lrange $flop 0 3] [manhattan [lindex $flop 1] [lindex $flop 2] $cx $cy]
    }]]
    set group [lmap flop [lrange $by_centre 0 [expr {$size - 1}]] {lrange $flop 0 3}]
    lappend groups $group
    set taken [lmap flop $group {[lindex $flop 0] getName}]
    set left [lmap flop $left {
      if {[[lindex $flop 0] getName] in $taken} {
        continue
      }
      set flop
    }]
  }
  return $groups
}

global_route -start_incremental

set pins_before [dict create]
foreach net [$block getNets] {
  if {![eco_supply_net $net]} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

set added {}
set added_insts {}
set moved_flops [dict create]
set kept {}
set index 0
foreach root [lsort [dict keys $far]] {
  set drivers [root_leaf_drivers $root $new_flops]
  if {[llength $drivers] == 0} {
    error "no leaf driver below $root"
  }
  foreach group [far_groups [dict get $far $root] $group_loads] {
    if {[llength $group] < $group_min} {
      foreach flop $group {
        lappend kept "[[lindex $flop 0] getName] stays, [llength $group] far flops near it"
      }
      continue
    }
    set size [llength $group]
    set cx [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / double($size)}]
    set cy [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / double($size)}]
    set nearest ""
    foreach driver $drivers {
      lassign [[$driver findITerm Y] getAvgXY] found dx dy
      set distance [manhattan $dx $dy $cx $cy]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
    }
    set master [$nearest getMaster]
    set parent [[$nearest findITerm A] getNet]
    set name "clkbuf_eco1_leaf_${index}_$root"
    set net_name "clknet_eco1_leaf_${index}_$root"
    incr index
    if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
      error "$name or $net_name exists already"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach flop $group {
      lassign $flop inst x y distance
      set pin [flop_clock_pin $inst]
      dict set moved_flops [$inst getName] [list [[$pin getNet] getName] $net_name [expr {$distance / double($dbu)}]]
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    lappend added_insts $buffer
    lappend added [list $name [$master getName] $size [$parent getName] [$nearest getName] \
      [format %.1f [expr {$nearest_distance / double($dbu)}]] [format %.3f [expr {$cx / double($dbu)}]] \
      [format %.3f [expr {$cy / double($dbu)}]]]
  }
}
global_connect

# only the new buffers take sites
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $added_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set buffer_lines {}
foreach entry $added {
  lassign $entry name master size parent nearest nearest_um cx cy
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lappend buffer_lines [format "%s %s %.3f %.3f loads %d from %s beside %s (%s um) group centre %s %s" \
    $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $size $parent $nearest $nearest_um $cx $cy]
}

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

# clock slew and arrival of each new leaf against the leaf of the driver that
# it copies, on global-route estimates at the session's corner
estimate_parasitics -global_routing
proc leaf_timing {net_name} {
  set slews {}
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    lappend slews [get_property $pin slew_max]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $slews] == 0} {
    return "no register"
  }
  format "slew up to %.1f ps, arrival %.1f to %.1f ps" [tcl::mathfunc::max {*}$slews] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}
set timing_lines {}
foreach entry $added {
  lassign $entry name master size parent nearest
  set own_net [[[$block findInst $name] findITerm Y] getNet]
  set beside_net [[[$block findInst $nearest] findITerm Y] getNet]
  lappend timing_lines "[$own_net getName]: [leaf_timing [$own_net getName]]; [$beside_net getName]: [leaf_timing [$beside_net getName]]"
}

# the placement stage's leaf lines, with the new leaf of each moved flop
set leaf_lines {}
foreach line $lines {
  set words [eco_words $line]
  set name [string map {\\ ""} [lindex $words 0]]
  if {[dict exists $moved_flops $name]} {
    lassign [dict get $moved_flops $name] old new distance
    set words [lreplace $words 4 4 $new]
    set line "[join $words " "] (was $old at [format %.2f $distance] um)"
  }
  lappend leaf_lines $line
}

utl::info FLW 1131 "[llength $added] leaf buffers added for [dict size $moved_flops] flops, [llength $kept] far flops kept, [llength $changed] nets changed"
foreach line $buffer_lines {
  utl::info FLW 1132 "clock: $line"
}
foreach line $timing_lines {
  utl::info FLW 1133 "estimate: $line"
}
eco_write_lines $report_dir/added_buffers.txt $buffer_lines
eco_write_lines $report_dir/leaf_estimates.txt $timing_lines
eco_write_lines $report_dir/kept_flops.txt $kept
eco_write_lines $report_dir/clock_leaves.txt $leaf_lines
eco_write_lines $report_dir/changed_nets.txt $changed
write_db $::env(ECO_OUT)
