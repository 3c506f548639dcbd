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

# the two branches' clock arrivals lined up
source [file join [file dirname [info script]] clock_align.tcl]

# scan chains in leaf order, ahead of hold repair
source [file join [file dirname [info script]] .. scan_reorder.tcl]

# test-mode nets, which no later repair sees
source [file join [file dirname [info script]] .. test_mode_nets.tcl]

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

# Core-clock inputs get the same treatment against 25 ps more hold. Timed flat,
# the reference register lies inside a partition and shares no clock path with
# the top's capture flops, so the top alone takes about 16 ps (FF) to 30 ps (SS)
# of reconvergence credit that sign-off and flat timing do not; dec_ready into
# the decoder output stage missed hold flat by 22 ps at SS without this.
set core_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  foreach pattern {req_valid req_addr* req_tag* cmd_valid cmd_data* pd_valid pd_data* pd_last dec_ready axi_*} {
    if {[string match $pattern $name]} {
      lappend core_inputs $port
      break
    }
  }
}
set reference [at_mean_arrival core_clk]
set_output_delay {*}$reference -min -30 $core_outputs
set_input_delay {*}$reference -min -25 $core_inputs
repair_timing -hold -verbose
set_output_delay {*}$reference -min 0 $core_outputs
set_input_delay {*}$reference -min 0 $core_inputs
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
