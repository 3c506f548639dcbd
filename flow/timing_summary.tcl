# Worst slack and failing total of each clock, one line a clock
proc timing_summary {summary check kind} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -path_group $name -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    foreach path [find_timing_paths -path_delay $check -group_path_count 1 -path_group $name] {
      set worst [get_property $path slack]
    }
    if {$worst ne ""} {
      puts $summary [format "%-5s %-12s wns %9.1f ps  tns %10.1f ps" $kind $name $worst $total]
    }
  }
  puts $summary [format "%-5s %-12s wns %9.1f ps  tns %10.1f ps" $kind all \
    [worst_slack -$check] [total_negative_slack -$check]]
}

# Insertion and skew of each clock's register and macro clock pins, from
# late arrivals; registers on the flash leaves and macro pins are counted
# apart, since both are meant to differ from the tree.
proc clock_summary {summary} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups {}
    foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      set net [get_name [get_nets -of_objects $pin]]
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        set group macro
      } elseif {[string match *_leaf_clk $net]} {
        set group leaf
      } else {
        set group tree
      }
      dict lappend groups $group $arrival
    }
    dict for {group arrivals} $groups {
      set arrivals [lsort -real $arrivals]
      set least [lindex $arrivals 0]
      set most [lindex $arrivals end]
      puts $summary [format "clock %-12s %-5s %6d pins  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
        $name $group [llength $arrivals] $least $most [expr {$most - $least}]]
    }
  }
}

# Receive bits: data delay from the pin less the capture flop's insertion, and
# the worst transmit slack against the forwarded clock.
proc flash_summary {summary check} {
  set ports [get_ports -quiet {rx_dq* rx_dv}]
  if {![llength $ports]} {
    return
  }
  set values {}
  foreach port $ports {
    set delay [expr {$check eq "max" ? 1060.0 : 190.0}]
    foreach dpin [get_pins -quiet [get_fanout -from $port -endpoints_only]] {
      set cell [get_cells -of_objects $dpin]
      set cpin [get_pins -of_objects $cell -filter "is_register_clock"]
      set data [expr {max([get_property $dpin arrival_${check}_rise], [get_property $dpin arrival_${check}_fall]) - $delay}]
      set clock [get_property $cpin arrival_${check}_rise]
      lappend values [expr {$data - $clock}]
    }
  }
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts $summary [format "rx    %d bits  data less insertion %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" \
    [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
  set worst ""
  foreach path [find_timing_paths -path_delay $check -to [get_ports {tx_dq* tx_ctrl*}] -group_path_count 1] {
    set worst [get_property $path slack]
  }
  if {$worst ne ""} {
    puts $summary [format "tx    worst %s slack to the forwarded clock %6.1f ps" [expr {$check eq "max" ? "setup" : "hold"}] $worst]
  }
}

# Standard-cell area without fill, taps and end caps, and over the core
proc area_summary {summary} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type] || [$master isFiller]} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } else {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $summary [format "area  %d cells %.0f um2, macros %.0f um2, core %.0f um2" $cells $area $macros $core_area]
}
