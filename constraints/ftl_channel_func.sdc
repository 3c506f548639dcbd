# ftl_channel, functional mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name txclk -period 1250 [get_ports txclk]
create_clock -name rclk -period 1250 [get_ports rclk]
create_generated_clock -name txclk_fwd -source [get_ports txclk] -divide_by 1 [get_ports txclk_fwd]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks {txclk rclk txclk_fwd}]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Functional mode holds scan shift off. The layout flow reads these
# constraints with FTL_SCAN_FREE set and leaves scan_en free, since a constant
# net has no slew: its repair then builds the scan-enable tree to the slew
# limit and repairs hold on the scan paths. Sign-off and the timing views
# read the case analysis.
if {![info exists ::env(FTL_SCAN_FREE)] || [info exists ::env(FTL_ABSTRACT_VIEW)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode keeps the clock gates and reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Timing views for the top are written without the driving cell, which would
# otherwise be counted into every arc of the view.
if {![info exists ::env(FTL_ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# core-side pins
# Both sides of the boundary are registered. Each side gets 40% of the period from
# or to the pin, and the rest is left for skew across the hierarchy.
set outside [at_mean_arrival core_clk]
set core_in [get_ports {rd_* pe_* pd_* cw_credit cpl_credit cfg_*}]
set core_out [get_ports {cw_valid cw_data* cw_tag* cw_last cw_status* cpl_valid cpl_tag* cpl_erase cpl_status* crd_*}]
set_input_delay {*}$outside -max 364 $core_in
set_input_delay {*}$outside -min 0 $core_in
set_output_delay {*}$outside -max 364 $core_out
set_output_delay {*}$outside -min 0 $core_out

# scan ports
# In functional mode nothing outside samples or drives the chains' ends, so they
# get a token 100 ps outside the block on their own domain's clock.
proc scan_budget {clock budget chains} {
  set outside [at_mean_arrival $clock]
  foreach chain $chains {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
scan_budget core_clk 100 {0 1}
scan_budget txclk 100 {2}
scan_budget rclk 100 {3}

# flash receive
# The top adds up to 10 ps of wire between its pins and ours, taken from the pin window.
set receive_in [get_ports {rx_dq* rx_dv}]
set_input_delay -clock rclk -min 190 $receive_in
set_input_delay -clock rclk -max 1060 $receive_in

# flash transmit
# Data and forwarded clock are compared on the same edge, as at the top, with 10 ps
# of the window left for the top's wires.
set transmit_out [get_ports {tx_dq* tx_ctrl*}]
set_output_delay -clock txclk_fwd -max -90 $transmit_out
set_output_delay -clock txclk_fwd -min 90 $transmit_out
# Same-edge launch and forwarded clock, by the pin budget's definition.
set_multicycle_path 0 -setup -to $transmit_out
# Hold checked on the same edge as setup.
set_multicycle_path -1 -hold -to $transmit_out

# asynchronous resets
# Each reset is released through synchronizers. The top bounds a reset at 900 ps
# from its port, and its wire to the east partition takes about 200 ps of that, so
# the partition keeps 500 ps for its own reset gating in front of the synchronizers.
set_max_delay 500 -from [get_ports {core_rst_n txrst_n rxrst_n}]
# Assertion is asynchronous, so no hold relation exists.
set_false_path -hold -from [get_ports {core_rst_n txrst_n rxrst_n}]
# Assertion is asynchronous and held for the minimum reset length, so its passage
# through a synchronizer's asynchronous clear is no single-cycle path. Release is
# timed from the synchronizer's own clock edge.
set_disable_timing -from RESETN -to QN [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]

# clock-domain crossings
# Operation, event, program-data and codeword FIFOs cross with Gray pointers through
# two-flop synchronizers and words held in flops until the pointer has crossed; the
# resets of each domain reach the others through synchronizers. Each path keeps a
# bound of one core period and has no hold relation.
foreach {from to} {core_clk txclk txclk core_clk core_clk rclk rclk core_clk} {
  # asynchronous pair, bounded
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # asynchronous pair, no hold relation
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
