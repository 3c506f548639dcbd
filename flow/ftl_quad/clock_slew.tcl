# Clock leaf drivers sized on the routed slew
# The tree builder sizes its leaf buffers on placement estimates, with the
# clock wire taken as M5. Some leaf nets then route with detours: on the
# build of b46c154, clknet_leaf_7__015475_ (a BUFx3 whose five registers span
# 43 x 7 um) climbed to M6 and M7 around a crowded stretch and came out 118 um
# long, and its registers saw 94.7 ps at the slow corner and 67.9 ps at
# sign-off's typical corner, over the 60 ps clock slew limit.
#
# So, once routed and extracted, every register clock pin over the target
# gets its leaf buffer sized up, to the smallest buffer of the same threshold
# voltage that meets the target on the same wires. The slow corner's slew on
# these nets is about 1.38 times the typical one, so 70 ps here is about 51 ps
# at sign-off, which leaves room for the differences between the two
# extractions and for the routed repair that follows. The buffers grow in
# place, the neighbours that the legalizer moves aside are routed again with
# them, and the routed repair after this sees the new arrivals.

set clock_slew_target 70.0
set clock_slew_report [open [file join $::env(REPORTS_DIR) 5_2_clock_slew.txt] w]

set eco_spef [file join $::env(RESULTS_DIR) 5_2_clock_slew.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_spef
read_spef $eco_spef
file delete $eco_spef
set_propagated_clock [all_clocks]

# leaf buffers over the target
set slow_drivers {}
set slow_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_target} {
    continue
  }
  incr slow_pins
  puts $clock_slew_report [format "over %6.1f ps  %s" $slew [get_full_name $pin]]
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    dict set slow_drivers [get_full_name [get_property $driver instance]] 1
  }
}
utl::info FLW 980 "$slow_pins register clock pins over $clock_slew_target ps, [dict size $slow_drivers] leaf drivers"

# size up in place
if {[dict size $slow_drivers] > 0} {
  global_route -start_incremental
  foreach name [dict keys $slow_drivers] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(.*)$} $master -> flavor]} {
      utl::warn FLW 981 "clock driver $name is a $master, not sized"
      puts $clock_slew_report "not sized: $name $master"
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
    set chosen $master
    foreach size {4f 5 6f 8 10 12f 16f} {
      set candidate BUFx${size}_ASAP7_75t_$flavor
      if {[get_lib_cells -quiet */$candidate] eq ""} {
        continue
      }
      replace_cell $inst $candidate
      set chosen $candidate
      set worst 0.0
      foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
      if {$worst <= $clock_slew_target} {
        break
      }
    }
    puts $clock_slew_report [format "sized: %s %s -> %s, %d loads, worst %.1f ps" $name $master $chosen [llength $loads] $worst]
    if {$worst > $clock_slew_target} {
      utl::warn FLW 982 "clock driver $name still drives [format %.1f $worst] ps as $chosen"
    }
  }

  # legalize and route again
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_2_clock_slew_drc.rpt] -verbose 1
}
close $clock_slew_report
