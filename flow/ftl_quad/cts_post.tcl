# SRAM clock pins onto the register tree
# Each SRAM gets a driver of its own beside its clock pin, fed from the same
# net as the leaf driver of its clock's tree that lies nearest, so that the
# SRAM is clocked with the registers of that leaf. Hung on the leaf net itself,
# the SRAM's 25 fF clock pin and the wire to it slowed the whole leaf, and a
# copy of the leaf's own small driver reached the pin 50 ps late with 160 ps
# of slew, so the driver is a strong cell of the same kind and threshold.
# Leaves behind an odd number of inverters, and branches behind clock gates,
# are passed over.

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
          lappend leaves [list [[$iterm getInst] getName] {*}[pin_center $iterm]]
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
  set driver [$block findInst $best]
  set source [[$driver findITerm A] getNet]
  set leaf_master [[$driver getMaster] getName]
  regexp {_ASAP7_75t_(\w+)$} $leaf_master -> threshold
  set kind [expr {[string match *INV* $leaf_master] ? "CKINVDCx8" : "BUFx6f"}]
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$threshold]
  set buffer_name ${inst_name}_clock_buffer
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set net [odb::dbNet_create $block ${buffer_name}_clk]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set_dont_touch [get_cells $buffer_name]
  set_dont_touch [get_nets ${buffer_name}_clk]
  utl::info FLW 953 "$inst_name clock from [$master getName] beside it, fed as $best, whose output is [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# Partitions against the top's registers
# The tree builder lines up each partition's latest register with the top's
# latest, while the top's registers may spread well below that. The
# partitions' registers, four fifths of all, once sat 26 ps after the top's
# on average, and timed flat, as sign-off times the top, the mean clock
# arrival that the port budgets count from moved 21 ps later than the top
# alone sees (inputs missed setup by 12.7 ps, outputs hold by 6.3 ps). In
# that case the top's branch gets delay cells where the two branches part,
# as many as bring the two means closest. Partitions that come out early are
# left so: with them 23 ps early, flat timing passed, and delaying them would
# move the mean later and take output hold. A partition's mean comes from its
# slow view: midway between its earliest and latest clock tree paths at 40 ps
# of slew, taken without the constraints' 5% derates and given the late one
# back, as the top's registers are timed late.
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

proc arrival {pin} {
  get_property $pin arrival_max_rise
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

proc mean_gap {partition_pins top_pins inside} {
  set partition 0.0
  foreach iterm $partition_pins {
    set partition [expr {$partition + [arrival [get_pins [[$iterm getInst] getName]/core_clk]] + $inside}]
  }
  set top 0.0
  foreach pin $top_pins {
    set top [expr {$top + [arrival $pin]}]
  }
  expr {$partition / [llength $partition_pins] - $top / [llength $top_pins]}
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
# Delay cells in series in front of each load of the later side, beside it,
# so that the long wires stay on the tree's own drivers
proc insert_delays {block parting loads count} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set made {}
  foreach iterm $loads {
    lassign [pin_center $iterm] x y
    set source $parting
    for {set index 0} {$index < $count} {incr index} {
      set name branch_delay_[llength $made]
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

if {$parting ne "" && $gap > 6.0} {
  set later_partitions 0
  set later {}
  foreach iterm [$parting getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    set to_partition [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [dict exists $partition_nets [[$output getNet] getName]]}]
    if {$to_partition == $later_partitions} {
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
  utl::info FLW 962 "kept $best_count delay cells in front of each load: partitions' registers [format %.1f $best_gap] ps after the top's"
}

# scan chains in leaf order, ahead of hold repair
source [file join [file dirname [info script]] .. scan_reorder.tcl]

# test-mode nets, which no later repair sees
source [file join [file dirname [info script]] test_mode_nets.tcl]

estimate_parasitics -placement
source [file join [file dirname [info script]] .. post_cts.tcl]

# Output hold against the hierarchy's mean clock arrival
# Output budgets count from the register nearest the mean clock arrival. Timed
# flat, as sign-off times the top, the partitions' registers count in that
# mean, which then lies about 15 ps later at the fast corner than the top
# alone sees, and core-clock outputs launched from early port registers missed
# hold by up to 11.6 ps. These outputs are repaired here against 30 ps more
# hold, and the constraints are read again after; at 20 ps the flat margin
# came out at 0.1 ps.
set core_outputs {}
foreach port [all_outputs] {
  set name [get_name $port]
  foreach pattern {req_ready cmd_ready pd_ready dec_* axi_*} {
    if {[string match $pattern $name]} {
      lappend core_outputs $port
      break
    }
  }
}
set reference [at_mean_arrival core_clk]
set_output_delay {*}$reference -min -30 $core_outputs
repair_timing -hold -verbose
set_output_delay {*}$reference -min 0 $core_outputs
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
