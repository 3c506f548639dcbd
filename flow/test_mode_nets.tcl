# Drivers of the test-mode nets
# Both modes hold test_mode by case analysis (0 in func, 1 in shift), so no
# repair step ever sees the nets behind it: the port's net, the inverted copy
# that feeds the reset synchronizers' bypass cells, and the buffers that carry
# it to the clock gates' test enables (and, at the top, to the partitions).
# Sign-off measures slew on them all the same. At the top it found the
# inverted copy, one INVx1 driving four bypass cells and a gate 100 um away,
# at 383 ps against 320; in the partition, the forwarded-clock gate's test
# enable beside the south pins at 340 ps. Both levels source this script.
#
# Here, after the tree, the case analysis is lifted and the design repair is
# run with every net outside that cone (through buffers and inverters, delay cells too) kept
# from it, so that it buffers and sizes the test-mode nets alone, against
# ::test_mode_slew_margin percent of the slew limit. The cone's drivers and
# nets are then kept from later repair, and the case analysis comes back with
# the constraints that post_cts.tcl reads next. The margin leaves room for
# routed wires against the placement estimate used here: the inverted copy
# read 315 ps at this estimate and 383 ps at sign-off, and on 579cc96 one
# branch of the top to two clock gates and a partition, 154 ps here, routed
# 176 um long and read 336 ps at sign-off at a margin of 45%. A level may set
# the margin before sourcing this script: the top takes 60, the partition,
# whose test-mode wires are short, the default of 45.

if {![info exists ::test_mode_slew_margin]} {
  set ::test_mode_slew_margin 45
}
set ::test_mode_slew_ps 200.0

proc tm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc tm_worst_load {net} {
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [get_pins [tm_pin_name $iterm]] slew_max]
    if {$slew eq ""} {
      utl::error FLW 970 "no slew at [tm_pin_name $iterm]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [tm_pin_name $iterm]
    }
  }
  list $worst $worst_pin
}

proc tm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the cone of test_mode through buffers and inverters, nets in order from the port
proc tm_cone {} {
  set block [ord::get_db_block]
  set port_net [$block findNet test_mode]
  if {$port_net eq "NULL"} {
    utl::error FLW 971 "no net test_mode"
  }
  set nets {}
  set queue [list $port_net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc tm_report {label} {
  set over 0
  set worst_all 0.0
  foreach net [tm_cone] {
    lassign [tm_worst_load $net] worst pin
    set worst_all [expr {max($worst_all, $worst)}]
    if {$worst > $::test_mode_slew_ps} {
      incr over
      utl::info FLW 972 "$label: [$net getName] [format %.1f $worst] ps at $pin"
    }
  }
  utl::info FLW 973 "$label: [llength [tm_cone]] test-mode nets, $over over $::test_mode_slew_ps ps, worst [format %.1f $worst_all] ps"
  return $over
}

unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
tm_report "before"

# every other net is kept from the repair while it runs
set block [ord::get_db_block]
set cone {}
foreach net [tm_cone] {
  dict set cone [$net getName] 1
}
set held {}
foreach net [$block getNets] {
  if {![dict exists $cone [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design -slew_margin $::test_mode_slew_margin -cap_margin 20
foreach net $held {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
if {[tm_report "after"]} {
  utl::error FLW 974 "test-mode nets still over $::test_mode_slew_ps ps after repair"
}
foreach net [tm_cone] {
  set driver [tm_driver $net]
  if {$driver ne ""} {
    set_dont_touch [get_cells [[$driver getInst] getName]]
  }
  set_dont_touch [get_nets [$net getName]]
}
