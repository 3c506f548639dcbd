# Scan chains in clock-leaf order, after the clock tree
# The chains are stitched by location before the tree exists, so three of
# every four shift paths joined flops of two different leaves, and every hold
# buffer on a shift path sat on such a pair. Here each chain keeps its flops,
# its first flop and its last four, and its middle is regrouped so that the
# flops of one leaf net follow each other. Leaves follow in the order of their
# flops' mean place in the old chain, which keeps the walk by location.

# Scan inputs that a flop's output reaches, through the buffers and the
# inverter pairs that repair has put on the way
proc reorder_next_si {net} {
  set seen {}
  set queue [list [list $net 0]]
  set found {}
  set port 0
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      set port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          utl::error FLW 980 "[$inst getName] takes its scan input through an odd number of inverters"
        }
        lappend found $inst
      } elseif {[string match BUF* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  list $found $port
}

proc reorder_chain {first} {
  set chain [list $first]
  set inst $first
  while {1} {
    lassign [reorder_next_si [[$inst findITerm QN] getNet]] next port
    if {[llength $next] > 1} {
      utl::error FLW 981 "[$inst getName] feeds [llength $next] scan inputs"
    }
    if {[llength $next] == 0} {
      if {!$port} {
        utl::error FLW 982 "the chain after [$inst getName] reaches neither a flop nor a port"
      }
      return $chain
    }
    set inst [lindex $next 0]
    lappend chain $inst
    if {[llength $chain] > 200000} {
      utl::error FLW 983 "a chain through [$first getName] does not end"
    }
  }
}

proc reorder_leaf_groups {middle} {
  set groups {}
  set index 0
  foreach inst $middle {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf [list $index $inst]
    incr index
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set ordered {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      lappend ordered [lindex $member 1]
    }
  }
  return $ordered
}

proc reorder_leaf_changes {chain} {
  set changes 0
  set last ""
  foreach inst $chain {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$last ne "" && $leaf ne $last} {
      incr changes
    }
    set last $leaf
  }
  return $changes
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/scan_chains_cts.rpt w]
puts $report "chain length leaf_changes_before leaf_changes_after first last"

foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  lassign [reorder_next_si [$bterm getNet]] firsts port
  if {[llength $firsts] == 0} {
    # a chain through a hardened partition
    continue
  }
  if {[llength $firsts] > 1} {
    utl::error FLW 984 "scan_in\[$index\] feeds [llength $firsts] scan inputs"
  }
  set chain [reorder_chain [lindex $firsts 0]]
  set length [llength $chain]
  if {$length < 8} {
    continue
  }
  set before [reorder_leaf_changes $chain]
  set middle [lrange $chain 1 end-4]
  set ordered [concat [list [lindex $chain 0]] [reorder_leaf_groups $middle] [lrange $chain end-3 end]]
  if {[llength $ordered] != $length} {
    utl::error FLW 985 "chain $index lost flops in the new order"
  }

  # restitch the scan inputs behind the first flop
  for {set position 1} {$position < $length} {incr position} {
    set si [[lindex $ordered $position] findITerm SI]
    set source [[[lindex $ordered [expr {$position - 1}]] findITerm QN] getNet]
    if {[$si getNet] ne $source} {
      $si disconnect
      $si connect $source
    }
  }
  set after [reorder_leaf_changes $ordered]
  puts $report "$index $length $before $after [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
  utl::info FLW 986 "scan chain $index: $length flops, leaf changes $before before, $after after"
}
close $report

# buffers and inverters that fed only the old scan inputs
set removed 1
set count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match BUF* $master] || [string match INV* $master]) || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr count
    set removed 1
  }
}
utl::info FLW 987 "$count buffers left without loads removed"
