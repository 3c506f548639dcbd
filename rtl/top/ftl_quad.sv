module ftl_quad
  import ftl_pkg::*;
(
  // core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // request
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [45:0]            req_addr,
  input  logic [TAG_W-1:0]       req_tag,

  // command
  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [95:0]            cmd_data,

  // program data
  input  logic                   pd_valid,
  output logic                   pd_ready,
  input  logic [63:0]            pd_data,
  input  logic                   pd_last,

  // decoder
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [63:0]            dec_data,
  output logic [TAG_W-1:0]       dec_tag,
  output logic                   dec_last,
  output logic [1:0]             dec_status,

  // AXI4 read address
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [AXI_ADDR_W-1:0]  axi_araddr,
  output logic [AXI_ID_W-1:0]    axi_arid,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,

  // AXI4 read data
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [AXI_DATA_W-1:0]  axi_rdata,
  input  logic [AXI_ID_W-1:0]    axi_rid,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // AXI4 write address
  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [AXI_ADDR_W-1:0]  axi_awaddr,
  output logic [AXI_ID_W-1:0]    axi_awid,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,

  // AXI4 write data
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [AXI_DATA_W-1:0]  axi_wdata,
  output logic [15:0]            axi_wstrb,
  output logic                   axi_wlast,

  // AXI4 write response
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [AXI_ID_W-1:0]    axi_bid,
  input  logic [1:0]             axi_bresp,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  // flash channel 0
  input  logic                   fl0_txclk,
  input  logic                   fl0_txrst_n,
  output logic [15:0]            fl0_tx_dq,
  output logic [3:0]             fl0_tx_ctrl,
  output logic                   fl0_txclk_fwd,
  input  logic                   fl0_rclk,
  input  logic                   fl0_rxrst_n,
  input  logic [15:0]            fl0_rx_dq,
  input  logic                   fl0_rx_dv,

  // flash channel 1
  input  logic                   fl1_txclk,
  input  logic                   fl1_txrst_n,
  output logic [15:0]            fl1_tx_dq,
  output logic [3:0]             fl1_tx_ctrl,
  output logic                   fl1_txclk_fwd,
  input  logic                   fl1_rclk,
  input  logic                   fl1_rxrst_n,
  input  logic [15:0]            fl1_rx_dq,
  input  logic                   fl1_rx_dv,

  // flash channel 2
  input  logic                   fl2_txclk,
  input  logic                   fl2_txrst_n,
  output logic [15:0]            fl2_tx_dq,
  output logic [3:0]             fl2_tx_ctrl,
  output logic                   fl2_txclk_fwd,
  input  logic                   fl2_rclk,
  input  logic                   fl2_rxrst_n,
  input  logic [15:0]            fl2_rx_dq,
  input  logic                   fl2_rx_dv,

  // flash channel 3
  input  logic                   fl3_txclk,
  input  logic                   fl3_txrst_n,
  output logic [15:0]            fl3_tx_dq,
  output logic [3:0]             fl3_tx_ctrl,
  output logic                   fl3_txclk_fwd,
  input  logic                   fl3_rclk,
  input  logic                   fl3_rxrst_n,
  input  logic [15:0]            fl3_rx_dq,
  input  logic                   fl3_rx_dv,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

endmodule
