# Clock insertion from the clock port to every register and SRAM clock pin, and
# skew per domain, over the whole hierarchy
# Environment: as load_layout.tcl, and CORNER, REPORT_DIR, CLOCK_LIMITS (triples
# of clock pattern, insertion limit and skew limit in ps), and for a top
# BLOCK_INSTANCES with BLOCK_SKEW_LIMIT, the skew limit inside each copy.

source [file join [file dirname [info script]] load_layout.tcl]

set corner [need CORNER]
file mkdir [need REPORT_DIR]
set summary [open $::env(REPORT_DIR)/clock_tree_$corner.txt w]
set table [open $::env(REPORT_DIR)/clock_tree_$corner.tsv w]
puts $table "clock\tgroup\tclock pin\tlate arrival ps"

# The receive capture and transmit launch flops hang on short leaves of their
# own beside the flash pins and are clocked apart from their domain on purpose,
# for the pin windows. They are held to the insertion limit and judged for skew
# among themselves.
set flash_leaves {*u_flash_if.u_rx_capture.capture_* *u_flash_if.u_tx_launch.tx_*}

proc leaf_register {name} {
  foreach pattern $::flash_leaves {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc judge {summary clock group arrivals insertion_limit skew_limit} {
  set arrivals [lsort -real $arrivals]
  set least [lindex $arrivals 0]
  set most [lindex $arrivals end]
  set skew [expr {$most - $least}]
  set passed [expr {$most < $insertion_limit && ($skew_limit eq "" || $skew < $skew_limit)}]
  result $summary $passed [format "%-10s %-16s %6d pins  insertion %6.1f to %6.1f ps (limit %s)  skew %5.1f ps (limit %s)" \
    $clock $group [llength $arrivals] $least $most $insertion_limit $skew [expr {$skew_limit eq "" ? "none" : $skew_limit}]]
}

set instances [expr {[info exists ::env(BLOCK_INSTANCES)] ? $::env(BLOCK_INSTANCES) : ""}]
foreach {pattern insertion_limit skew_limit} [need CLOCK_LIMITS] {
  set clocks [get_clocks -quiet $pattern]
  if {![llength $clocks]} {
    result $summary 0 "$pattern: no such clock"
    continue
  }
  foreach clock $clocks {
    set name [get_name $clock]
    set tree {}
    set leaves {}
    set copies {}
    set unclocked 0
    foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e6} {
        incr unclocked
        continue
      }
      set full [get_full_name $pin]
      set group [expr {[leaf_register $full] ? "flash leaf" : "tree"}]
      puts $table [format "%s\t%s\t%s\t%.1f" $name $group $full $arrival]
      if {$group eq "tree"} {
        lappend tree $arrival
      } else {
        lappend leaves $arrival
      }
      foreach instance $instances {
        if {$group eq "tree" && [string match $instance/* $full]} {
          dict lappend copies $instance $arrival
        }
      }
    }
    if {$unclocked} {
      result $summary 0 "$name $corner: $unclocked clock pins with no arrival"
    }
    if {![llength $tree] && ![llength $leaves]} {
      result $summary 0 "$name $corner: no register on the clock"
      continue
    }
    if {[llength $tree]} {
      judge $summary $name "$corner tree" $tree $insertion_limit $skew_limit
    }
    if {[llength $leaves]} {
      judge $summary $name "$corner flash leaf" $leaves $insertion_limit $skew_limit
    }
    # a clock that reaches more than one copy is judged inside each as well
    if {[dict size $copies] > 1} {
      dict for {instance arrivals} $copies {
        judge $summary $name "$corner $instance" $arrivals $insertion_limit $::env(BLOCK_SKEW_LIMIT)
      }
    }
  }
}
close $table
close $summary
exit [expr {$::failures ? 1 : 0}]
