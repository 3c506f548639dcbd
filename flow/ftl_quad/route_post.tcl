# Port budgets again on the routed clock tree, ahead of the routed repair
# The constraints pick their reference register, the one nearest the mean
# clock arrival, when they are read, and the flow last read them after the
# tree, on placement estimates. Routing then stretched the top's long clock
# nets well past those estimates: on the build of bfa49fc the gated branch of
# u_lookup.u_park came out 50 ps later at the fast corner than the tree had
# built it, and the top's own registers spread from 46 to 92 ps. Sign-off,
# which reads the constraints on the routed layout, then took another
# reference (u_cmd_router.queue[286] where the flow had u_lookup.u_park.tag[0])
# and found 6 axi_rdata inputs short of hold by up to 15.4 ps at SS, which the
# flow's routed repair had passed; flat timing missed them by 30.7 ps and the
# AXI write outputs' setup by 16.8 ps.
#
# So the routed layout is extracted, the constraints are read again on it,
# and the core-clock ports get the margins that the post-tree repair gives
# them (30 ps more hold at the outputs, 25 ps at the inputs), with 35 ps more
# setup at the outputs, since timed flat the reference register lies inside a
# partition and leaves these outputs less reconvergence credit than the top
# alone sees. The gap was 20.9 ps at axi_wstrb[14] on the build of bfa49fc
# (+4.1 ps at sign-off, -16.8 ps flat), and 27.4 ps at axi_wdata[60] once the
# clock leaf drivers were sized (+23.6 ps alone, -3.8 ps flat, repaired with
# 25 ps here); the rest covers the repair's quicker extraction. The routed repair (tools/route_repair.tcl) runs
# against that, and the constraints are read once more after it.

set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_slew.tcl]

set routed_spef [file join $::env(RESULTS_DIR) 5_2_route_budgets.spef]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $routed_spef
read_spef $routed_spef
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc ports_matching {ports patterns} {
  set found {}
  foreach port $ports {
    set name [get_name $port]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $port
        break
      }
    }
  }
  return $found
}
# the same ports as after the tree (cts_post.tcl)
set core_outputs [ports_matching [all_outputs] {req_ready cmd_ready pd_ready dec_* axi_*}]
set core_inputs [ports_matching [all_inputs] {req_valid req_addr* req_tag* cmd_valid cmd_data* pd_valid pd_data* pd_last dec_ready axi_*}]
set reference [at_mean_arrival core_clk]
utl::info FLW 995 "routed port budgets from [get_full_name [lindex $reference 3]]: [llength $core_outputs] outputs, [llength $core_inputs] inputs"

# each output's setup budget as read
set sdc_copy [file join $::env(RESULTS_DIR) 5_2_route_budgets.sdc]
write_sdc $sdc_copy
set handle [open $sdc_copy]
set budgets {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_output_delay (\S+) -clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{(.*)\}\]$} $line -> value port]} {
    dict set budgets $port $value
  }
}
close $handle
file delete $sdc_copy
set route_setup_margin 35.0
foreach port $core_outputs {
  set name [get_name $port]
  if {![dict exists $budgets $name]} {
    utl::error FLW 996 "no core_clk setup budget read for output $name"
  }
  set_output_delay {*}$reference -max [expr {[dict get $budgets $name] + $route_setup_margin}] $port
}
set_output_delay {*}$reference -min -30 $core_outputs
set_input_delay {*}$reference -min -25 $core_inputs

source [file join [file dirname [info script]] .. .. tools route_repair.tcl]

set_output_delay {*}$reference -min 0 $core_outputs
set_input_delay {*}$reference -min 0 $core_inputs
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
file delete $routed_spef
