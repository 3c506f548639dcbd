# Scan chains by location, after the first global placement
# ::scan_chains lists {index clock_port} pairs, and ::scan_partitions the
# hardened block whose chain k of instance n is the level's chain 4n+k.

proc scan_clock_port {iterm clock_ports} {
  set seen {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        return [$bterm getName]
      }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return ""
}

proc scan_bterm {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $name"
  }
  return $bterm
}

# Moves an output port off the tie cell that the RTL left on it.
proc scan_drive_port {block bterm net} {
  set old [$bterm getNet]
  if {$old ne "NULL" && $old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  # A chain's last flop may also feed logic; the port then gets a buffer of
  # its own, since sign-off wants one at every digital port.
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    if {$master eq "NULL"} {
      utl::error FLW 926 "no BUFx2_ASAP7_75t_R for the scan output ports"
    }
    set name "[$bterm getName]_buffer"
    regsub -all {[\[\]]} $name _ name
    set buffer [odb::dbInst_create [$bterm getBlock] $master $name]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create [$bterm getBlock] "${name}_net"]
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $port_net
  }
  $bterm connect $net
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cuts the flops of one clock into strips from west to east, one strip a
# chain, and walks each strip in rows from north to south, turning at each end.
proc scan_order {insts count band} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[scan_center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set strips {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set rows {}
    foreach item [lrange $placed $first $last] {
      dict lappend rows [expr {-([lindex $item 2] / $band)}] $item
    }
    set ordered {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
      set items [lsort -integer -index 1 [dict get $rows $row]]
      if {$turn} {
        set items [lreverse $items]
      }
      set turn [expr {!$turn}]
      foreach item $items {
        lappend ordered [lindex $item 0]
      }
    }
    lappend strips $ordered
  }
  return $strips
}

# Keeps flops whose names match ::scan_inner (flops clocked apart from their
# tree, such as the flash capture and launch flops) off the ends of a chain:
# they are taken out of the walk and put back before its last few flops, so
# that every chain begins and ends on a flop of its clock's tree and the
# chain ports are timed against the tree's arrival.
proc scan_keep_inside {strip patterns} {
  set normal {}
  set inner {}
  foreach inst $strip {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
        break
      }
    }
    if {$match} {
      lappend inner $inst
    } else {
      lappend normal $inst
    }
  }
  if {[llength $inner] == 0} {
    return $strip
  }
  if {[llength $normal] < 2} {
    utl::error FLW 925 "a chain holds [llength $inner] flops kept inside and only [llength $normal] others"
  }
  set keep [expr {min(4, [llength $normal] - 1)}]
  set split [expr {[llength $normal] - $keep}]
  return [concat [lrange $normal 0 [expr {$split - 1}]] $inner [lrange $normal $split end]]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_ports {}
foreach {index clock} $::scan_chains {
  lappend clock_ports $clock
}
set clock_ports [lsort -unique $clock_ports]

# scan flops by clock
set by_clock {}
set unclocked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK] $clock_ports]
  if {$clock eq ""} {
    lappend unclocked [$inst getName]
  } else {
    dict lappend by_clock $clock $inst
  }
}
if {[llength $unclocked]} {
  utl::error FLW 921 "[llength $unclocked] scan flops on no chain clock, such as [lrange $unclocked 0 4]"
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock length first last"
foreach clock $clock_ports {
  set indexes {}
  foreach {index chain_clock} $::scan_chains {
    if {$chain_clock eq $clock} {
      lappend indexes $index
    }
  }
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 922 "no scan flops on $clock"
  }
  set strips [scan_order [dict get $by_clock $clock] [llength $indexes] [expr {round(4.32 * $dbu)}]]
  foreach index $indexes strip $strips {
    if {[info exists ::scan_inner] && [llength $::scan_inner]} {
      set strip [scan_keep_inside $strip $::scan_inner]
    }
    set net [[scan_bterm $block "scan_in\[$index\]"] getNet]
    foreach inst $strip {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${index}_[llength [$block getNets]]"]
        [$inst findITerm QN] connect $net
      }
    }
    scan_drive_port $block [scan_bterm $block "scan_out\[$index\]"] $net
    puts $report "$index $clock [llength $strip] [[lindex $strip 0] getName] [[lindex $strip end] getName]"
    utl::info FLW 923 "scan chain $index on $clock: [llength $strip] flops"
  }
}

# chains through the hardened partitions
if {[info exists ::scan_partitions] && [llength $::scan_partitions]} {
  lassign $::scan_partitions master_name chains_each
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
      utl::error FLW 924 "partition [$inst getName] has no number"
    }
    for {set k 0} {$k < $chains_each} {incr k} {
      set index [expr {$number * $chains_each + $k}]
      set pin_in [$inst findITerm "scan_in\[$k\]"]
      set pin_out [$inst findITerm "scan_out\[$k\]"]
      $pin_in disconnect
      $pin_in connect [[scan_bterm $block "scan_in\[$index\]"] getNet]
      set net [$pin_out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_$index"]
        $pin_out connect $net
      }
      scan_drive_port $block [scan_bterm $block "scan_out\[$index\]"] $net
      puts $report "$index [$inst getName] - scan_in\[$k\] scan_out\[$k\]"
    }
  }
}
close $report
