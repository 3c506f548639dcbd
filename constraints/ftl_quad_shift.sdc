# ftl_quad, scan shift at 100 MHz on every domain. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
foreach n {0 1 2 3} {
  create_clock -name fl${n}_txclk -period 10000 [get_ports fl${n}_txclk]
  create_clock -name fl${n}_rclk -period 10000 [get_ports fl${n}_rclk]
  create_generated_clock -name fl${n}_txclk_fwd -source [get_ports fl${n}_txclk] -divide_by 1 [get_ports fl${n}_txclk_fwd]
}

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 38 [get_clocks {pclk fl*_txclk fl*_rclk fl*_txclk_fwd}]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so they carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# test controls
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and passes the raw resets.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset released while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n presetn fl*_txrst_n fl*_rxrst_n}]

# drivers and loads
if {![info exists ::env(FTL_ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# ports by domain, 40% of the shift period outside the block
proc shift_budget {clock inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 4000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 4000 $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

set core_in [get_ports {req_valid req_addr* req_tag* cmd_valid cmd_data* pd_valid pd_data* pd_last dec_ready axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set core_out [get_ports {req_ready cmd_ready pd_ready dec_valid dec_data* dec_tag* dec_last dec_status* axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready axi_awvalid axi_awaddr* axi_awid* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set core_chains {0 1 4 5 8 9 12 13 16 17}
foreach chain $core_chains {
  lappend core_in [get_ports "scan_in\[$chain\]"]
  lappend core_out [get_ports "scan_out\[$chain\]"]
}
shift_budget core_clk $core_in $core_out

shift_budget pclk [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[18]}] [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[18]}]

foreach n {0 1 2 3} {
  set tx_chain [expr {4 * $n + 2}]
  set rx_chain [expr {4 * $n + 3}]
  shift_budget fl${n}_txclk [get_ports "scan_in\[$tx_chain\]"] [get_ports "fl${n}_tx_dq* fl${n}_tx_ctrl* scan_out\[$tx_chain\]"]
  shift_budget fl${n}_rclk [get_ports "scan_in\[$rx_chain\]"] [get_ports "scan_out\[$rx_chain\]"]

  # Receive data keeps the interface's own window at the pins while the chains
  # shift, as in functional mode, since the PHY drives it the same way.
  set receive_in [get_ports "fl${n}_rx_dq* fl${n}_rx_dv"]
  set_input_delay -clock fl${n}_rclk -min 200 $receive_in
  set_input_delay -clock fl${n}_rclk -max 4000 $receive_in
}

# clock-domain crossings
# The APB bridge crosses between pclk and core_clk by toggles through synchronizers,
# with the words held stable while a toggle crosses. Each path keeps a bound and has
# no hold relation; each domain shifts its own chains on its own clock.
foreach {from to} {pclk core_clk core_clk pclk} {
  # asynchronous pair, bounded
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # asynchronous pair, no hold relation
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
