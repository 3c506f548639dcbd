# ftl_quad, functional mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name pclk -period 10000 [get_ports pclk]
foreach n {0 1 2 3} {
  create_clock -name fl${n}_txclk -period 1250 [get_ports fl${n}_txclk]
  create_clock -name fl${n}_rclk -period 1250 [get_ports fl${n}_rclk]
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
# Functional mode holds scan shift off. The layout flow reads these
# constraints with FTL_SCAN_FREE set and leaves scan_en free, since a constant
# net has no slew: its repair then builds the scan-enable tree to the slew
# limit and repairs hold on the scan paths. Sign-off and the hand-off views
# read the case analysis.
if {![info exists ::env(FTL_SCAN_FREE)] || [info exists ::env(FTL_ABSTRACT_VIEW)]} {
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode keeps the clock gates and reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# Hand-off timing views are written without the driving cell, which would
# otherwise be counted into every arc of the view.
if {![info exists ::env(FTL_ABSTRACT_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 4 [all_outputs]

# request port
set outside [at_mean_arrival core_clk]
set request_in [get_ports {req_valid req_addr* req_tag*}]
set_input_delay {*}$outside -max 410 $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max 410 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# command and program-data ports
set command_in [get_ports {cmd_valid cmd_data* pd_valid pd_data* pd_last}]
set_input_delay {*}$outside -max 365 $command_in
set_input_delay {*}$outside -min 0 $command_in
set_output_delay {*}$outside -max 365 [get_ports {cmd_ready pd_ready}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_ready pd_ready}]

# decoder port
set_input_delay {*}$outside -max 455 [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]
set decoder_out [get_ports {dec_valid dec_data* dec_tag* dec_last dec_status*}]
set_output_delay {*}$outside -max 455 $decoder_out
set_output_delay {*}$outside -min 0 $decoder_out

# AXI4 master
set axi_in [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast axi_awready axi_wready axi_bvalid axi_bid* axi_bresp*}]
set axi_out [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_arsize* axi_arburst* axi_rready axi_awvalid axi_awaddr* axi_awid* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wdata* axi_wstrb* axi_wlast axi_bready}]
set_input_delay {*}$outside -max 500 $axi_in
set_input_delay {*}$outside -min 0 $axi_in
set_output_delay {*}$outside -max 500 $axi_out
set_output_delay {*}$outside -min 0 $axi_out

# APB
set apb_outside [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 4000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# flash channels
foreach n {0 1 2 3} {
  # Receive data is centre-aligned: stable 200 ps either side of the rclk edge at the pins.
  set receive_in [get_ports "fl${n}_rx_dq* fl${n}_rx_dv"]
  set_input_delay -clock fl${n}_rclk -min 200 $receive_in
  set_input_delay -clock fl${n}_rclk -max 1050 $receive_in

  # Transmit outputs must change within 100 ps of the forwarded edge at the pins, so
  # data and forwarded clock are compared on the same edge: setup multicycle 0, hold -1.
  set transmit_out [get_ports "fl${n}_tx_dq* fl${n}_tx_ctrl*"]
  set_output_delay -clock fl${n}_txclk_fwd -max -100 $transmit_out
  set_output_delay -clock fl${n}_txclk_fwd -min 100 $transmit_out
  # Same-edge launch and forwarded clock, by the pin budget's definition.
  set_multicycle_path 0 -setup -to $transmit_out
  # Hold checked on the same edge as setup.
  set_multicycle_path -1 -hold -to $transmit_out
}

# scan ports
# In functional mode nothing outside samples or drives the chains' ends, so they
# get a token 100 ps outside the block on their own domain's clock. The east
# partition's chain ends cross the die to the west pins and could not meet more.
proc scan_budget {clock budget chains} {
  set outside [at_mean_arrival $clock]
  foreach chain $chains {
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
scan_budget core_clk 100 {0 1 4 5 8 9 12 13 16 17}
scan_budget pclk 100 {18}
foreach n {0 1 2 3} {
  scan_budget fl${n}_txclk 100 [expr {4 * $n + 2}]
  scan_budget fl${n}_rclk 100 [expr {4 * $n + 3}]
}

# asynchronous resets
# Each reset is released through synchronizers; the bound, under one core period,
# keeps its wire and the reset gating in front of the synchronizers short.
set_max_delay 900 -from [get_ports {core_rst_n presetn fl*_txrst_n fl*_rxrst_n}]
# Assertion is asynchronous, so no hold relation exists.
set_false_path -hold -from [get_ports {core_rst_n presetn fl*_txrst_n fl*_rxrst_n}]
# Assertion is asynchronous and held for the minimum reset length, so its passage
# through a synchronizer's asynchronous clear is no single-cycle path: what the
# registers behind a cleared synchronizer take on the first edge after the fall is
# discarded, since the same reset holds them from the next edge on or gives its
# own outcome first on that edge. The APB bridge's core-side request synchronizer
# takes only the core reset, which also resets the register file and completion
# queue behind it; its pclk-side acknowledge synchronizer feeds the APB slave,
# which answers a core reset with PSLVERR first. Release 1.0's bridge also clears
# its request synchronizer under presetn alone, which this does not cover (design
# review, row X2). Release is timed from the synchronizer's own clock edge.
set_disable_timing -from RESETN -to QN [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]

# clock-domain crossings
# The APB bridge crosses between pclk and core_clk by toggles through synchronizers,
# with the request and response words held stable while a toggle crosses. Each path
# keeps a bound of one core period and has no hold relation.
foreach {from to} {pclk core_clk core_clk pclk} {
  # asynchronous pair, bounded
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
  # asynchronous pair, no hold relation
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
