# ftl_channel, scan shift at 100 MHz on every domain. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name txclk -period 10000 [get_ports txclk]
create_clock -name rclk -period 10000 [get_ports rclk]
create_generated_clock -name txclk_fwd -source [get_ports txclk] -divide_by 1 [get_ports txclk_fwd]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks {txclk rclk txclk_fwd}]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and passes the raw resets.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset released while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n txrst_n rxrst_n}]

# drivers and loads
if {![info exists ::env(FTL_ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# ports by domain, 40% of the shift period outside the block
proc shift_budget {clock inputs outputs} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 4000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 4000 $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

shift_budget core_clk [get_ports {rd_* pe_* pd_* cw_credit cpl_credit cfg_* scan_in[0] scan_in[1]}] [get_ports {cw_valid cw_data* cw_tag* cw_last cw_status* cpl_valid cpl_tag* cpl_erase cpl_status* crd_* scan_out[0] scan_out[1]}]
shift_budget txclk [get_ports {scan_in[2]}] [get_ports {tx_dq* tx_ctrl* scan_out[2]}]
shift_budget rclk [get_ports {rx_dq* rx_dv scan_in[3]}] [get_ports {scan_out[3]}]

# clock-domain crossings
# FIFOs with Gray pointers and held words, and resets through synchronizers. Each
# path keeps a bound and has no hold relation; each domain shifts its own chain.
foreach {from to} {core_clk txclk txclk core_clk core_clk rclk rclk core_clk} {
  # asynchronous pair, bounded
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # asynchronous pair, no hold relation
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
