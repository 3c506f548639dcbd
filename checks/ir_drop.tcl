# Static IR drop of each supply net of one level's final layout
# Environment: LIBS (typical corner), SUPPLY (volts), DATABASE, SDC, SPEF,
# SET_RC_TCL and LAYER_RC_TCL (the level's own layer values, optional), ACTIVITY
# (transitions a cycle on data nets), SOURCES (straps, or bumps with BUMP_PITCH
# in um), MACRO_POWER (pairs of master and watts) and BLOCK_REPORTS (pairs of
# master and the ir_drop.txt of that block, whose power each copy draws),
# REPORT_DIR. The report gives the figures; ir_split.py judges them.

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

foreach lib [need LIBS] {
  read_liberty $lib
}
read_db [need DATABASE]
set ::clock_tree_built 1
read_sdc [need SDC]
set_propagated_clock [all_clocks]
source [need SET_RC_TCL]
if {[info exists ::env(LAYER_RC_TCL)] && $::env(LAYER_RC_TCL) ne ""} {
  source $::env(LAYER_RC_TCL)
}
read_spef [need SPEF]

set block [ord::get_db_block]
set level [$block getName]
set_power_activity -global -activity [need ACTIVITY]

# power of the macros and hardened copies
set fixed {}
if {[info exists ::env(MACRO_POWER)]} {
  set fixed $::env(MACRO_POWER)
}
if {[info exists ::env(BLOCK_REPORTS)]} {
  foreach {master report} $::env(BLOCK_REPORTS) {
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {![regexp -line {^power\s+\S+\s+([0-9.eE+-]+) W} $text -> watts]} {
      error "$report gives no power"
    }
    lappend fixed $master $watts
  }
}
set drawn {}
set macros 0.0
foreach {master watts} $fixed {
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      incr copies
    }
  }
  if {!$copies} {
    error "no instance of $master"
  }
  lappend drawn "$copies x $master at [format %.2f [expr {$watts * 1000}]] mW"
  set macros [expr {$macros + $copies * $watts}]
}

# standard cells alone, since the macros' power is set above
with_output_to_variable power_text { report_power }
puts $power_text
set cells 0.0
foreach group {Sequential Combinational Clock} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $power_text -> watts]} {
    error "report_power gave no $group power"
  }
  set cells [expr {$cells + $watts}]
}

# Sources: the top's bumps stand on a square pitch, one for each net and pitch
# square, at the crossing of that net's M9 and M8 straps nearest the square's
# middle; a partition is fed over its M5 supply pins.
proc bump_file {net pitch path} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set columns {}
  set rows {}
  set width 0.0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
      } elseif {$layer eq "M8"} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set columns [lsort -real -unique $columns]
  set rows [lsort -real -unique $rows]
  if {![llength $columns] || ![llength $rows]} {
    error "$net has no M8 and M9 straps for bumps"
  }
  set die [[ord::get_db_block] getDieArea]
  set handle [open $path w]
  set count 0
  for {set x [expr {[$die xMin] / double($dbu)}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
    for {set y [expr {[$die yMin] / double($dbu)}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
      set middle_x [expr {$x + $pitch / 2.0}]
      set middle_y [expr {$y + $pitch / 2.0}]
      set best_x [lindex [lsort -real -command [list nearer $middle_x] $columns] 0]
      set best_y [lindex [lsort -real -command [list nearer $middle_y] $rows] 0]
      puts $handle [format "%.3f, %.3f, %.3f, %.3f" $best_x $best_y $width [expr {$net eq "VSS" ? 0.0 : $::env(SUPPLY)}]]
      incr count
    }
  }
  close $handle
  return $count
}

proc nearer {middle a b} {
  expr {abs($a - $middle) < abs($b - $middle) ? -1 : (abs($a - $middle) > abs($b - $middle) ? 1 : 0)}
}

file mkdir [need REPORT_DIR]
set summary [open $::env(REPORT_DIR)/ir_drop.txt w]
puts $summary [format "power  %s %.6g W  cells %.6g W, activity %s, %s" $level [expr {$cells + $macros}] $cells \
  $::env(ACTIVITY) [expr {[llength $drawn] ? [join $drawn ", "] : "no macros"}]]
set supply [need SUPPLY]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  set options [list -net $net -voltage_file $::env(REPORT_DIR)/ir_$net.csv -error_file $::env(REPORT_DIR)/ir_${net}_errors.txt]
  if {[need SOURCES] eq "bumps"} {
    set points [bump_file $net [need BUMP_PITCH] $::env(REPORT_DIR)/bumps_$net.txt]
    lappend options -vsrc $::env(REPORT_DIR)/bumps_$net.txt
    puts $summary "sources $level $net $points bumps on a $::env(BUMP_PITCH) um pitch"
  } else {
    lappend options -source_type STRAPS
    puts $summary "sources $level $net top-layer straps"
  }
  with_output_to_variable text { analyze_power_grid {*}$options }
  puts $text
  if {![regexp -line {Worstcase IR drop\s*:\s*(\S+) V} $text -> drop]} {
    error "analyze_power_grid gave no drop for $net"
  }
  puts $summary [format "drop   %s %s %.3f mV of %.3f V  %.3f%%" $level $net [expr {$drop * 1000}] $supply \
    [expr {100.0 * $drop / $supply}]]
}
close $summary
