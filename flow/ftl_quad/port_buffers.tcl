# Port buffers of the top
# Sign-off wants a buffer between every port that switches and its logic, so
# each such port gets one of its own, fixed on the free site nearest its pin
# and kept from repair. A flash port's buffer stands in the band of rows
# below the partition pin that it serves, straight above the port, so the 17
# receive bits and the 21 transmit outputs of a channel each pass through
# the same cell over the same short wires. The flash clocks get the same
# cell, so that the receive bits keep their window against rclk. Output
# buffers drive only the port's 4 fF. An input buffer drives the wire to its
# loads, so it is sized once global placement has put them
# (port_buffers_size), on a slot kept wide enough for the largest size.
# core_clk and pclk feed their trees, scan_en and test_mode are constant in
# both modes, and the scan ports get their buffers once the chains are
# joined (port_buffers_scan, from scan.tcl).

set ::port_buffer_skip {core_clk pclk scan_en test_mode scan_in* scan_out*}
set ::port_buffer_output BUFx2_ASAP7_75t_R
set ::port_buffer_sizes {6.0 BUFx2_ASAP7_75t_R 10.0 BUFx3_ASAP7_75t_R 16.0 BUFx4_ASAP7_75t_R 1e9 BUFx6f_ASAP7_75t_R}
set ::port_buffer_slot BUFx6f_ASAP7_75t_R
# load estimate of an input buffer: per load pin, and per um of wire (M2 to M4)
set ::port_buffer_pin_ff 0.6
set ::port_buffer_wire_ff 0.17

proc pb_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "no $name for the port buffers"
  }
  return $master
}

# free sites: row records by y, and the busy stretches of each row
proc pb_rows_init {} {
  set block [ord::get_db_block]
  set ::pb_rows {}
  set ::pb_busy {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::pb_rows [$box yMin] [list [$row getName] [$box xMin] [$box xMax] \
      [[$row getSite] getWidth] [$box yMax] [$row getOrient]]
    dict set ::pb_busy [$row getName] {}
  }
  set ::pb_ys [lsort -integer [dict keys $::pb_rows]]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      pb_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    pb_mark [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc pb_mark {x0 y0 x1 y1} {
  set index [expr {max(0, [lsearch -sorted -integer -bisect $::pb_ys [expr {$y0 - 540}]])}]
  foreach y [lrange $::pb_ys $index end] {
    if {$y >= $y1} {
      break
    }
    foreach row [dict get $::pb_rows $y] {
      lassign $row name row_x0 row_x1 site top
      if {$top > $y0 && $row_x1 > $x0 && $row_x0 < $x1} {
        dict set ::pb_busy $name [lsort -integer -index 0 [concat [dict get $::pb_busy $name] [list [list $x0 $x1]]]]
      }
    }
  }
}

# nearest site of a row to x for a cell of the given width, and its distance
proc pb_slot {row x width} {
  lassign $row name row_x0 row_x1 site
  set best ""
  set best_distance ""
  set start $row_x0
  foreach stretch [concat [dict get $::pb_busy $name] [list [list $row_x1 $row_x1]]] {
    lassign $stretch busy_x0 busy_x1
    set low [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
    set high [expr {$row_x0 + (($busy_x0 - $width - $row_x0) / $site) * $site}]
    if {$busy_x0 - $width >= $row_x0 && $high >= $low} {
      set want [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
      set at [expr {min(max($want, $low), $high)}]
      set distance [expr {abs($at + $width / 2 - $x)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $at
        set best_distance $distance
      }
    }
    set start [expr {max($start, $busy_x1)}]
  }
  list $best $best_distance
}

# Fixes inst on the free site nearest (x, y) whose row lies inside
# [low, high), keeping width free from its origin.
proc pb_place {inst x y width {low ""} {high ""}} {
  set best ""
  set best_cost ""
  set count [llength $::pb_ys]
  set start [lsearch -sorted -integer -bisect $::pb_ys $y]
  foreach step {-1 1} {
    set index [expr {$step < 0 ? max($start, 0) : $start + 1}]
    while {$index >= 0 && $index < $count} {
      set row_y [lindex $::pb_ys $index]
      incr index $step
      set rows [dict get $::pb_rows $row_y]
      set top [lindex $rows 0 4]
      set dy [expr {abs(($row_y + $top) / 2 - $y)}]
      if {$best_cost ne "" && $dy > $best_cost} {
        break
      }
      if {($low ne "" && $row_y < $low) || ($high ne "" && $top > $high)} {
        continue
      }
      foreach row $rows {
        lassign [pb_slot $row $x $width] at distance
        if {$at ne "" && ($best_cost eq "" || $distance + $dy < $best_cost)} {
          set best [list $at $row_y $top [lindex $row 5]]
          set best_cost [expr {$distance + $dy}]
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 981 "no free site for [$inst getName]"
  }
  lassign $best at row_y top orient
  $inst setOrient $orient
  $inst setLocation $at $row_y
  $inst setPlacementStatus FIRM
  pb_mark $at $row_y [expr {$at + $width}] $top
  return $best_cost
}

proc pb_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer between the port and what its net reached, the port's side kept
# from repair. Returns the buffer and the net on the logic's side.
proc pb_insert {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name [$bterm getName]
  regsub -all {[\[\]]} $name _ name
  set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_buffer_${name}_net"]
  $inner setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  return [list $buffer $inner]
}

proc pb_skipped {name} {
  foreach pattern $::port_buffer_skip {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Inputs that nothing reads and outputs tied to a constant do not switch.
proc pb_switches {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [$net getITerms] {
    if {$input && [$iterm isInputSignal]} {
      return 1
    }
    if {!$input && [$iterm isOutputSignal]} {
      return [expr {![string match TIE* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 0
}

proc pb_partition_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

proc port_buffers_insert {} {
  set block [ord::get_db_block]
  set output_master [pb_master $::port_buffer_output]
  set small_master [pb_master [lindex $::port_buffer_sizes 1]]
  set slot_width [[pb_master $::port_buffer_slot] getWidth]
  pb_rows_init
  set ::port_buffer_inputs {}
  set flash 0
  set core 0
  set worst_flash 0
  set worst_core 0
  # flash ports first, since their band has no room to spare
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[pb_skipped [$bterm getName]] || ![pb_switches $bterm]} {
      continue
    }
    lappend ports [list [expr {[string match fl* [$bterm getName]] ? 0 : 1}] [$bterm getName] $bterm]
  }
  foreach entry [lsort -index 1 [lsort -integer -index 0 $ports]] {
    set bterm [lindex $entry 2]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set master [expr {$input ? $small_master : $output_master}]
    lassign [pb_insert $bterm $master] buffer inner
    set pin [pb_partition_pin $inner]
    if {[lindex $entry 0] == 0} {
      if {$pin eq ""} {
        utl::error FLW 982 "flash port [$bterm getName] reaches no partition pin"
      }
      # below the partition pin, in the band under its partition
      $inner setDoNotTouch 1
      set box [[$pin getInst] getBBox]
      lassign [pb_center [$pin getBBox]] x
      set low [[$block getCoreArea] yMin]
      set cost [pb_place $buffer $x [expr {($low + [$box yMin]) / 2}] [$master getWidth] $low [$box yMin]]
      set worst_flash [expr {max($worst_flash, abs([lindex [pb_center [$buffer getBBox]] 0] - $x))}]
      incr flash
    } else {
      lassign [pb_center [$bterm getBBox]] x y
      set width [expr {$input ? $slot_width : [$master getWidth]}]
      set cost [pb_place $buffer $x $y $width]
      set worst_core [expr {max($worst_core, $cost)}]
      incr core
      if {$input} {
        lappend ::port_buffer_inputs [$buffer getName]
      }
    }
  }
  utl::info FLW 983 "port buffers: $flash flash ports (worst [format %.2f [expr {$worst_flash / 1000.0}]] um off the pin's track), $core others (worst [format %.2f [expr {$worst_core / 1000.0}]] um from the pin)"
}

# size of an input buffer for the wire to its loads, from their placement
proc pb_size_of {buffer} {
  set output [$buffer findITerm Y]
  set net [$output getNet]
  lassign [pb_center [$output getBBox]] x0 y0
  set x1 $x0
  set y1 $y0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    lassign [pb_center [$iterm getBBox]] x y
    set x0 [expr {min($x0, $x)}]
    set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]
    set y1 [expr {max($y1, $y)}]
  }
  set wire [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}]
  set load [expr {$loads * $::port_buffer_pin_ff + $wire * $::port_buffer_wire_ff}]
  foreach {limit name} $::port_buffer_sizes {
    if {$load <= $limit} {
      return $name
    }
  }
}

proc pb_swap {buffer name} {
  $buffer setDoNotTouch 0
  $buffer swapMaster [pb_master $name]
  $buffer setDoNotTouch 1
}

proc port_buffers_size {} {
  set block [ord::get_db_block]
  set sized {}
  foreach name $::port_buffer_inputs {
    set buffer [$block findInst $name]
    set master [pb_size_of $buffer]
    if {$master ne [[$buffer getMaster] getName]} {
      pb_swap $buffer $master
    }
    dict incr sized $master
  }
  utl::info FLW 984 "input port buffers by size: $sized"
}

# Scan ports, once the chains are joined; a port already driven by a buffer
# of the stitching keeps it.
proc port_buffers_scan {} {
  set block [ord::get_db_block]
  pb_rows_init
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] && ![string match scan_out* $name]} {
      continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set master [pb_master [expr {$input ? [lindex $::port_buffer_sizes 1] : $::port_buffer_output}]]
    lassign [pb_insert $bterm $master] buffer inner
    lassign [pb_center [$bterm getBBox]] x y
    if {$input} {
      pb_place $buffer $x $y [[pb_master $::port_buffer_slot] getWidth]
      pb_swap $buffer [pb_size_of $buffer]
    } else {
      pb_place $buffer $x $y [$master getWidth]
    }
    incr count
  }
  utl::info FLW 985 "port buffers: $count scan ports"
}
