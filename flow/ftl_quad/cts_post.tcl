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

# test-mode nets, which no later repair sees; the top's branches run up to
# 176 um, so they aim at 60% under the limit (see the script)
set ::test_mode_slew_margin 60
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
set reference_pin [lindex $reference 3]

# Port setup as flat timing sees it
# Timed flat, the register nearest the mean clock arrival lies inside a
# partition, and its clock path leaves the top's tree where the partitions'
# branch parts from the top's. A port register then gets only the credit for
# the tree above that point (9 ps at SS), where the top alone, timed against a
# top register on the same branch, took up to 30 ps: axi_wdata[17] passed here
# at +12.9 ps and missed flat by 13.9 ps. So for setup these ports are timed
# from a partition's clock pin, which gives flat timing's credit, and each
# budget is moved by that pin's slow-corner distance from the top's reference
# register, which keeps the mean's latency. The 15 ps on top cover the flat
# reference's own place among the partitions' registers (8.5 ps earlier there).
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 990 "no slow-corner core_clk arrival at [get_full_name $pin]"
  }
  list $early $late
}

# the partition pin whose clock path shares least with the reference's
set reference_iterm [[$block findInst [get_full_name [get_cells -of_objects $reference_pin]]] findITerm CLK]
set reference_nets [lmap net [nets_above $reference_iterm] {$net getName}]
set partition_pin ""
foreach iterm $partition_pins {
  set shared 0
  foreach net [nets_above $iterm] {
    incr shared [expr {[$net getName] in $reference_nets}]
  }
  if {$partition_pin eq "" || $shared < $fewest} {
    set partition_pin [get_pins [[$iterm getInst] getName]/core_clk]
    set fewest $shared
  }
}
lassign [slow_arrival $reference_pin] reference_early reference_late
lassign [slow_arrival $partition_pin] partition_early partition_late
set flat_margin 15.0
set output_shift [expr {$flat_margin - ($reference_early - $partition_early)}]
set input_shift [expr {$flat_margin + ($reference_late - $partition_late)}]
utl::info FLW 991 "port setup from [get_full_name $partition_pin]: outputs [format %+.1f $output_shift] ps, inputs [format %+.1f $input_shift] ps on their budgets"

# each port's budget as read
set sdc_copy [file join $::env(RESULTS_DIR) 4_1_cts_budgets.sdc]
write_sdc $sdc_copy
set handle [open $sdc_copy]
set budgets {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{(.*)\}\]$} $line -> kind value port]} {
    dict set budgets $port $value
  }
}
close $handle
file delete $sdc_copy
foreach port $core_outputs {
  set value [expr {[dict get $budgets [get_name $port]] + $output_shift}]
  set_output_delay -clock core_clk -reference_pin $partition_pin -max $value $port
}
foreach port $core_inputs {
  set value [expr {[dict get $budgets [get_name $port]] + $input_shift}]
  set_input_delay -clock core_clk -reference_pin $partition_pin -max $value $port
}

# port hold with its margins, and setup again, in one repair
set_output_delay {*}$reference -min -30 $core_outputs
set_input_delay {*}$reference -min -25 $core_inputs
repair_timing -verbose
set_output_delay {*}$reference -min 0 $core_outputs
set_input_delay {*}$reference -min 0 $core_inputs
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose
