# SRAM clock pins onto the register tree
# Each SRAM takes the leaf net of its own clock's tree whose driver lies
# nearest its clock pin. Leaves behind an odd number of inverters, and
# branches behind clock gates, are passed over.

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register_clock {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[[$iterm getMTerm] getName] eq "CLK" && ([string match *DFF* $master] || [string match SDF* $master])}
}

# leaf nets of a tree, each with its driver
proc tree_leaves {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [list $root_name 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] name inverted
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set net [$block findNet $name]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register_clock $iterm]} {
        incr registers
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set flip [expr {[string match *INV* $master] ? 1 : 0}]
      if {![string match BUF* $master] && !$flip} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [[$output getNet] getName] [expr {$inverted ^ $flip}]]
      }
    }
    if {$registers && !$inverted} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $name {*}[pin_center $iterm]]
        }
      }
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set leaves_of {}
foreach {inst_name net_name} $::sram_clocks {
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [tree_leaves $net_name]
  }
  set leaves [dict get $leaves_of $net_name]
  if {![llength $leaves]} {
    utl::error FLW 952 "no register leaf on the tree of $net_name for $inst_name"
  }
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [pin_center $pin] x y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf name leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $pin connect [$block findNet $best]
  utl::info FLW 953 "$inst_name clock on $best, driver [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

estimate_parasitics -placement
source [file join [file dirname [info script]] .. post_cts.tcl]
