# Flash clock leaves after the tree
# The receive capture flops, and the transmit launch flops with the
# forwarded-clock gate, are taken off the tree and hung on a buffer of their
# own beside their pins. The tree balances the capture flops against the
# gated branches, whose insertion is several times what the receive window
# allows, so their buffer is fed straight from the clock port. The launch
# flops keep the tree's insertion, which the shift-mode port budgets count
# from: their buffer is fed from the net that fed the tree's own leaf for
# most of them. The launch flops and the gate then share one leaf net, as
# the transmit budget asks.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::flash_leaf_master BUFx4_ASAP7_75t_L
set forward_master BUFx2_ASAP7_75t_L

proc odb_inst {cell} {
  [ord::get_db_block] findInst [get_full_name $cell]
}

proc clock_iterm {inst} {
  foreach name {CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 940 "[$inst getName] has no clock pin"
}

# Buffers and inverters left driving nothing, back towards the root
proc remove_idle_drivers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads || $driver eq "NULL"} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match CKINV* $master]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
  return $removed
}

proc flash_leaf {name source insts} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::flash_leaf_master]
  set sum_x 0
  set min_y ""
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$min_y eq "" || [$box yMin] < $min_y} {
      set min_y [$box yMin]
    }
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$min_y + round(0.27 * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set old_nets {}
  foreach inst $insts {
    set pin [clock_iterm $inst]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    if {$old ne "NULL" && $old ne $source} {
      lappend old_nets [$old getName]
    }
  }
  set removed [remove_idle_drivers [lsort -unique $old_nets]]
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets ${name}_clk]
  utl::info FLW 941 "$name: [llength $insts] sinks on [$source getName], $removed tree cells left idle removed"
}

# receive capture flops
set capture {}
foreach pin [get_pins -quiet [get_fanout -from [get_ports {rx_dq* rx_dv}] -endpoints_only]] {
  lappend capture [odb_inst [get_cells -of_objects $pin]]
}
set capture [lsort -unique $capture]
if {[llength $capture] != 17} {
  utl::error FLW 942 "found [llength $capture] receive capture flops, not 17"
}
flash_leaf rx_capture_leaf [[$block findBTerm rclk] getNet] $capture

# transmit launch flops and the forwarded-clock gate
set launch {}
foreach pin [get_pins -quiet [get_fanin -to [get_ports {tx_dq* tx_ctrl*}] -startpoints_only]] {
  set cell [get_cells -of_objects $pin]
  if {[string match *DFF* [get_property $cell ref_name]] || [string match SDF* [get_property $cell ref_name]]} {
    lappend launch [odb_inst $cell]
  }
}
set launch [lsort -unique $launch]
if {[llength $launch] != 20} {
  utl::error FLW 943 "found [llength $launch] transmit launch flops, not 20"
}
set gate NULL
foreach cell [get_cells -quiet [get_fanin -to [get_ports txclk_fwd] -only_cells]] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set gate [odb_inst $cell]
  }
}
if {$gate eq "NULL"} {
  utl::error FLW 944 "no clock gate behind txclk_fwd"
}
lappend launch $gate
# net that fed the tree's leaf driver of most launch flops
set drivers {}
foreach inst $launch {
  set net [[clock_iterm $inst] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict incr drivers [[$iterm getInst] getName]
    }
  }
}
set leaf_driver ""
dict for {driver count} $drivers {
  if {$leaf_driver eq "" || $count > [dict get $drivers $leaf_driver]} {
    set leaf_driver $driver
  }
}
if {$leaf_driver eq ""} {
  set launch_source [[$block findBTerm txclk] getNet]
} else {
  set leaf_driver [$block findInst $leaf_driver]
  set leaf_kind [[$leaf_driver getMaster] getName]
  if {![string match BUF* $leaf_kind]} {
    utl::error FLW 945 "launch flops' tree leaf is driven by $leaf_kind, not a buffer"
  }
  set launch_source [[$leaf_driver findITerm A] getNet]
}
flash_leaf tx_launch_leaf $launch_source $launch

# Forwarded-clock buffers
# The forwarded clock leaves the gate through a short chain that stands for
# the launch flops' clock-to-output less the gate's delay, about 70 ps at the
# slow corner, so each transmit bit sits in the middle of its window.
set forward_count 3
set net [[$gate findITerm GCLK] getNet]
set gate_box [$gate getBBox]
set forward_buffers {}
for {set index 0} {$index < $forward_count} {incr index} {
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $forward_master \
    -buffer_name forward_buffer_$index -net_name forward_clock_$index \
    -location [list [expr {[$gate_box xMin] / double($dbu)}] [expr {[$gate_box yMax] / double($dbu)}]]]
  lappend forward_buffers $buffer
  set net [[[odb_inst $buffer] findITerm Y] getNet]
}
set_dont_touch $forward_buffers

# scan chains in leaf order, ahead of hold repair
source [file join [file dirname [info script]] .. scan_reorder.tcl]

# test-mode nets, which no later repair sees
source [file join [file dirname [info script]] .. test_mode_nets.tcl]

estimate_parasitics -placement
source [file join [file dirname [info script]] .. post_cts.tcl]
