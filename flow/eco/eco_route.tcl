# Detailed routing of the nets that the ECO left without wires, then the
# level's own step after detailed routing (its repair on extracted
# parasitics), as the flow's detailed-route stage runs it.
# Environment: ECO_START (repaired database), ECO_OUT, ECO_SDC (constraints
# as read at the end), ECO_REPORT_DIR, ECO_CLOCK_SLEW (a clock slew step to
# run before the level's own, if any).

source [file join [file dirname [info script]] eco_load.tcl]
eco_load $::env(ECO_START)
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir
set drc_report $report_dir/route_drc.rpt

# Nets that a message names, directly or by an instance pin
proc eco_message_nets {message} {
  set block [ord::get_db_block]
  set names {}
  foreach word [split $message " \t\n,;:()'\""] {
    set word [string trim $word "."]
    if {$word eq ""} {
      continue
    }
    set net [$block findNet $word]
    if {$net ne "NULL" && ![eco_supply_net $net]} {
      lappend names $word
      continue
    }
    set cut [string last / $word]
    if {$cut > 0} {
      set inst [$block findInst [string range $word 0 [expr {$cut - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $word [expr {$cut + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![eco_supply_net [$iterm getNet]]} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
  }
  lsort -unique $names
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the edit did not touch, next to one that it did. The wires of the
# nets that it names are removed as well and the route is run again.
set attempts 0
set retried {}
while {1} {
  incr attempts
  if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempts > 3} {
    error $message
  }
  set names [eco_message_nets $message]
  if {[llength $names] == 0} {
    error "DRT-1231 names no net: $message"
  }
  utl::warn FLW 1110 "pin access failed on [llength $names] nets, their wires are removed: $names"
  global_route -start_incremental
  eco_destroy_wires $names
  global_route -end_incremental
  lappend retried {*}$names
}
eco_write_lines $report_dir/access_retries.txt $retried

# Router violations left, read from the router's report, once after the
# route and once after the repair, which routes its own changes.
proc eco_router_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $handle
  }
  return $violations
}
set violations [eco_router_violations $drc_report]
utl::info FLW 1111 "router violations after the route: $violations"

set places_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The partition has no clock slew step of its own after routing, since its
# leaves met the limit as built. The new flops load some leaves more, and on
# the first patch 124 clock pins came out over sign-off's 60 ps at TT, so the
# top's step (leaf drivers sized on their routed slew) runs here first.
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW]} {
  set ::clock_tree_built 1
  source $::env(ECO_CLOCK_SLEW)
}

# Clock tree cells stay where the tree put them. The routed repair may size
# them, and legalization then moves their neighbours: on the first top ECO it
# had moved one leaf buffer by 0.16 um, which the frozen clock tree forbids.
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![env_var_equals ECO_HOLD_CLOCK_CELLS 1] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set drives_clock [string match clkbuf_* [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    $inst setPlacementStatus FIRM
    lappend clock_cells $inst
  }
}
if {[llength $clock_cells]} {
  utl::info FLW 1116 "[llength $clock_cells] clock tree cells held in place"
}

source $::env(POST_DETAIL_ROUTE_TCL)

# The level's routed repair aims at zero setup slack. Where the ECO leaves a
# path a little short (0.4 ps at the top's first ECO), one more round aims a
# few picoseconds above it.
if {[env_var_exists_and_non_empty ECO_CLOSE_TCL]} {
  source $::env(ECO_CLOSE_TCL)
}
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
set moved {}
set changed_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    lappend changed_cells "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $places_before $name] master place
  if {$master ne [[$inst getMaster] getName]} {
    lappend changed_cells "resized $name $master [[$inst getMaster] getName]"
  }
  if {$place ne [$inst getLocation]} {
    lappend moved $name
    lappend changed_cells "moved $name"
  }
}
eco_write_lines $report_dir/repair_changes.txt $changed_cells
utl::info FLW 1113 "routed repair: [llength $changed_cells] changes, [llength $moved] cells moved"

set repair_report $report_dir/repair_drc.rpt
detailed_route -check_only -output_drc $repair_report
set after_repair [eco_router_violations $repair_report]
utl::info FLW 1112 "router violations after the repair: $after_repair"
eco_write_lines $report_dir/violations.txt [list "router violations: [expr {$violations + $after_repair}]"]
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $::env(ECO_OUT)
write_sdc $::env(ECO_SDC)
