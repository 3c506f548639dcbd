module ftl_channel
  import ftl_pkg::*;
(
  // core clock and raw reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // flash transmit
  input  logic                   txclk,
  input  logic                   txrst_n,
  output logic [15:0]            tx_dq,
  output logic [3:0]             tx_ctrl,
  output logic                   txclk_fwd,

  // flash receive
  input  logic                   rclk,
  input  logic                   rxrst_n,
  input  logic [15:0]            rx_dq,
  input  logic                   rx_dv,

  // reads in
  input  logic                   rd_valid,
  input  logic [2:0]             rd_die,
  input  logic [DIE_ADDR_W-1:0]  rd_addr,
  input  logic [TAG_W-1:0]       rd_tag,

  // program and erase in
  input  logic                   pe_valid,
  input  logic                   pe_erase,
  input  logic [2:0]             pe_die,
  input  logic [DIE_ADDR_W-1:0]  pe_addr,
  input  logic [TAG_W-1:0]       pe_tag,

  // program data in
  input  logic                   pd_valid,
  input  logic [63:0]            pd_data,
  input  logic                   pd_last,

  // codewords out
  output logic                   cw_valid,
  output logic [63:0]            cw_data,
  output logic [TAG_W-1:0]       cw_tag,
  output logic                   cw_last,
  output logic [1:0]             cw_status,
  input  logic                   cw_credit,

  // completions out
  output logic                   cpl_valid,
  output logic [TAG_W-1:0]       cpl_tag,
  output logic                   cpl_erase,
  output logic [1:0]             cpl_status,
  input  logic                   cpl_credit,

  // credits out
  output logic                   crd_rd_valid,
  output logic [2:0]             crd_rd_die,
  output logic                   crd_pe_valid,
  output logic [2:0]             crd_pe_die,
  output logic                   crd_pd_valid,

  // configuration
  input  logic [TIMER_W-1:0]     cfg_t_read,
  input  logic [TIMER_W-1:0]     cfg_t_prog,
  input  logic [TIMER_W-1:0]     cfg_t_erase,
  input  logic [TIMER_W-1:0]     cfg_t_suspend,
  input  logic [XFER_W-1:0]      cfg_xfer_words,
  input  logic [3:0]             cfg_prog_every,
  input  logic [1:0]             cfg_suspend_max,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [CHAN_CHAINS-1:0] scan_in,
  output logic [CHAN_CHAINS-1:0] scan_out
);

endmodule
