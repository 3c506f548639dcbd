`timescale 1ns/1ps

// Scan shift through the chains of the routed ftl_channel netlist
module scan_shift_channel_tb #(
  parameter int CHAINS = 4
);

  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scan_driver #(.CHAINS(CHAINS)) u_driver (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift mode: every domain on the shift clock, test_mode and scan_en at 1,
  // resets held released, functional inputs at 0, and the flash receive
  // inputs unknown: every capture flop must take its scan input, so an
  // unknown there may reach no chain (the shift constraints rest on this).
  ftl_channel dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .txclk(clock),
    .txrst_n(1'b1),
    .tx_dq(),
    .tx_ctrl(),
    .txclk_fwd(),
    .rclk(clock),
    .rxrst_n(1'b1),
    .rx_dq(16'hx),
    .rx_dv(1'bx),
    .rd_valid(1'b0),
    .rd_die(3'h0),
    .rd_addr(27'h0),
    .rd_tag(16'h0),
    .pe_valid(1'b0),
    .pe_erase(1'b0),
    .pe_die(3'h0),
    .pe_addr(27'h0),
    .pe_tag(16'h0),
    .pd_valid(1'b0),
    .pd_data(64'h0),
    .pd_last(1'b0),
    .cw_valid(),
    .cw_data(),
    .cw_tag(),
    .cw_last(),
    .cw_status(),
    .cw_credit(1'b0),
    .cpl_valid(),
    .cpl_tag(),
    .cpl_erase(),
    .cpl_status(),
    .cpl_credit(1'b0),
    .crd_rd_valid(),
    .crd_rd_die(),
    .crd_pe_valid(),
    .crd_pe_die(),
    .crd_pd_valid(),
    .cfg_t_read(16'h0),
    .cfg_t_prog(16'h0),
    .cfg_t_erase(16'h0),
    .cfg_t_suspend(16'h0),
    .cfg_xfer_words(10'h0),
    .cfg_prog_every(4'h0),
    .cfg_suspend_max(2'h0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
