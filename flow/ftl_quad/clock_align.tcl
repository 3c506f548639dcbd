# Partitions against the top's registers
# The tree builder lines up each partition's latest register with the top's
# latest, while the two sides' means can lie well apart. Timed flat, as
# sign-off times the top, the partitions' registers, four fifths of all, set
# the mean clock arrival that the port budgets count from, while the top
# alone counts them from its own registers. With the partitions 26 ps late,
# inputs missed setup by 12.7 ps and outputs hold by 6.3 ps flat; with the
# top's registers 22.5 ps late, inputs missed hold by 4.7 ps. So whichever
# side comes out later gets delay cells in front of its loads on the net
# where the two branches part, as many as bring the two means closest.
# A partition's mean comes from its slow view: midway between its earliest
# and latest clock tree paths at 40 ps of slew, taken without the
# constraints' 5% derates and given the late one back, as the top's
# registers are timed late. Sourced from cts_post.tcl, which provides
# pin_center and is_register_clock.

proc view_tree_paths {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first {pin("core_clk")} $text]
  set paths {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    regexp -start $at {values\("([^"]*)"\)} $text -> values
    lappend paths [lindex [split $values ,] 4]
  }
  return $paths
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# nets from a clock pin up to the port, through buffers and clock gates
proc nets_above {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $nets
}

# partitions' mean less the top's, in ps
proc mean_gap {partition_pins top_pins inside} {
  set partition 0.0
  foreach iterm $partition_pins {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    set partition [expr {$partition + [get_property $pin arrival_max_rise] + $inside}]
  }
  set top 0.0
  foreach pin $top_pins {
    set top [expr {$top + [get_property $pin arrival_max_rise]}]
  }
  expr {$partition / [llength $partition_pins] - $top / [llength $top_pins]}
}

# Delay cells in series in front of each load of the later side, beside it,
# so that the long wires stay on the tree's own drivers
set ::branch_delays 0
proc insert_delays {block parting loads count} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set made {}
  foreach iterm $loads {
    lassign [pin_center $iterm] x y
    set source $parting
    for {set index 0} {$index < $count} {incr index} {
      set name branch_delay_[incr ::branch_delays]
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      lappend made $name
      set source $net
    }
    $iterm disconnect
    $iterm connect $source
  }
  return $made
}

proc remove_delays {block parting loads made} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $parting
  }
  foreach name $made {
    set net [$block findNet ${name}_clk]
    odb::dbInst_destroy [$block findInst $name]
    odb::dbNet_destroy $net
  }
}

set block [ord::get_db_block]
set view [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *ftl_channel_slow.lib]
lassign [view_tree_paths $view] earliest latest
set inside [expr {1.05 * ($latest + $earliest / 0.95) / 2}]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ftl_channel"} {
    lappend partition_pins [$inst findITerm core_clk]
  }
}
set top_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    lappend top_pins $pin
  }
}

# the net where the top's branch parts from the partitions'
set partition_nets {}
foreach iterm $partition_pins {
  foreach net [nets_above $iterm] {
    dict set partition_nets [$net getName] 1
  }
}
set parting ""
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![is_register_clock $clock] || [$clock getNet] eq "NULL"} {
    continue
  }
  foreach net [nets_above $clock] {
    if {[dict exists $partition_nets [$net getName]]} {
      set parting $net
      break
    }
  }
  if {$parting ne ""} {
    break
  }
}

estimate_parasitics -placement
set gap [mean_gap $partition_pins $top_pins $inside]
utl::info FLW 960 "partitions' registers [format %.1f $gap] ps after the top's on average (partition tree [format %.1f $inside] ps inside)"

# Within 4 ps the two sides are left as built. When the top's registers
# come out late, the partitions are delayed one at a time, the earliest
# first, with a delay cell in front of each one's clock pin, so that the
# mean moves in steps of a quarter cell (about 4 ps) and the partitions come
# closer to each other. When the partitions come out late, the top's
# loads on the parting net get the cells, as many as bring the means closest.
if {$parting ne "" && $gap < -4.0} {
  set order [lsort -real -index 1 [lmap iterm $partition_pins {
    list $iterm [get_property [get_pins [[$iterm getInst] getName]/core_clk] arrival_max_rise]
  }]]
  set best_units 0
  set best_gap $gap
  for {set units 1} {$units <= 3 * [llength $order]} {incr units} {
    set made {}
    set loads {}
    foreach entry $order {
      set count [expr {$units / [llength $order] + ([lsearch -exact $order $entry] < $units % [llength $order])}]
      if {$count} {
        set iterm [lindex $entry 0]
        set net [$iterm getNet]
        lappend loads [list $iterm $net [insert_delays $block $net [list $iterm] $count]]
      }
    }
    estimate_parasitics -placement
    set trial [mean_gap $partition_pins $top_pins $inside]
    foreach load $loads {
      lassign $load iterm net cells
      remove_delays $block $net [list $iterm] $cells
    }
    if {abs($trial) < abs($best_gap)} {
      set best_units $units
      set best_gap $trial
    }
    utl::info FLW 961 "$units delay cells on the partitions' clock pins: partitions' registers [format %.1f $trial] ps after the top's"
    if {$trial > 0} {
      break
    }
  }
  foreach entry $order {
    set count [expr {$best_units / [llength $order] + ([lsearch -exact $order $entry] < $best_units % [llength $order])}]
    if {$count} {
      set iterm [lindex $entry 0]
      foreach name [insert_delays $block [$iterm getNet] [list $iterm] $count] {
        set_dont_touch [get_cells $name]
        set_dont_touch [get_nets ${name}_clk]
      }
    }
  }
  utl::info FLW 962 "kept $best_units delay cells on the partitions' clock pins: partitions' registers [format %.1f $best_gap] ps after the top's"
} elseif {$parting ne "" && $gap > 4.0} {
  set later {}
  foreach iterm [$parting getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    set to_partition [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $partition_nets [[$output getNet] getName]]}]
    if {!$to_partition && [$iterm getInst] ni [lmap pin $partition_pins {$pin getInst}]} {
      lappend later $iterm
    }
  }
  set best_count 0
  set best_gap $gap
  foreach count {1 2 3} {
    set made [insert_delays $block $parting $later $count]
    estimate_parasitics -placement
    set trial [mean_gap $partition_pins $top_pins $inside]
    utl::info FLW 961 "[llength $made] delay cells on the top's branch: partitions' registers [format %.1f $trial] ps after the top's"
    remove_delays $block $parting $later $made
    if {abs($trial) < abs($best_gap)} {
      set best_count $count
      set best_gap $trial
    }
  }
  if {$best_count} {
    foreach name [insert_delays $block $parting $later $best_count] {
      set_dont_touch [get_cells $name]
      set_dont_touch [get_nets ${name}_clk]
    }
  }
  utl::info FLW 962 "kept $best_count delay cells in front of each of [llength $later] loads on the top's branch: partitions' registers [format %.1f $best_gap] ps after the top's"
}
