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

  // The top takes requests into the lookup pipeline, routes commands and
  // program data to the four partitions against the credits it holds for
  // them, merges their codewords onto the decoder port and serves the
  // registers over APB. The lookup, the pin and boundary input stages, the
  // error flags and the core half of the APB bridge run on the ungated core
  // clock, and the rest of the top below the core root gate.

  // clocks and resets
  logic                                   core_rst_sync_n;
  logic                                   core_presetn_n;
  logic                                   pclk_rst_sync_n;
  logic                                   pclk_core_rst_n;
  logic                                   core_gated_clk;
  logic                                   core_clock_on;
  logic                                   pclk_gated_clk;
  logic                                   core_busy;
  logic                                   pclk_busy;
  logic                                   core_bridge_rst_n;
  logic                                   pclk_bridge_rst_n;

  // lookup
  logic                                   ports_enable;
  logic [AXI_ADDR_W-1:4]                  map_base;
  logic                                   sweep_done;
  logic                                   axi_error;
  logic                                   lookup_busy;
  logic                                   upd_valid;
  logic                                   upd_ready;
  logic [LPN_W-1:0]                       upd_lpn;
  logic [PA_W-1:0]                        upd_pa;
  logic                                   update_in_flight;
  logic [CHANNELS*DIES-1:0]               die_load_pending;
  logic [CHANNELS-1:0]                    crd_rd_valid;
  logic [CHANNELS-1:0][2:0]               crd_rd_die;
  logic [CHANNELS-1:0]                    rd_valid;
  logic [CHANNELS-1:0][2:0]               rd_die;
  logic [CHANNELS-1:0][DIE_ADDR_W-1:0]    rd_addr;
  logic [CHANNELS-1:0][TAG_W-1:0]         rd_tag;
  logic                                   ports_open;

  // command router
  logic [CHANNELS-1:0]                    slot_return_valid;
  logic [CHANNELS-1:0][2:0]               slot_return_die;
  logic [CHANNELS-1:0]                    pe_send;
  logic                                   pe_erase;
  logic [2:0]                             pe_die;
  logic [DIE_ADDR_W-1:0]                  pe_addr;
  logic [TAG_W-1:0]                       pe_tag;
  logic                                   order_push;
  logic [1:0]                             order_channel;
  logic                                   order_room;
  logic                                   cmd_error;
  logic                                   cmd_busy;

  // program-data router
  logic [CHANNELS-1:0]                    pd_return;
  logic [CHANNELS-1:0]                    pd_send;
  logic [63:0]                            pd_word_data;
  logic                                   pd_word_last;
  logic                                   pd_busy;

  // codeword merge
  logic [CHANNELS-1:0]                    cw_valid;
  logic [CHANNELS-1:0][63:0]              cw_data;
  logic [CHANNELS-1:0][TAG_W-1:0]         cw_tag;
  logic [CHANNELS-1:0]                    cw_last;
  logic [CHANNELS-1:0][1:0]               cw_status;
  logic [CHANNELS-1:0]                    cw_credit;
  logic                                   cw_busy;

  // completion queue
  logic [CHANNELS-1:0]                    cpl_valid;
  logic [CHANNELS-1:0][TAG_W-1:0]         cpl_tag;
  logic [CHANNELS-1:0]                    cpl_erase;
  logic [CHANNELS-1:0][1:0]               cpl_status;
  logic [CHANNELS-1:0]                    cpl_credit;
  logic                                   cpl_pop;
  logic                                   cpl_head_valid;
  logic [TAG_W-1:0]                       cpl_head_tag;
  logic                                   cpl_head_erase;
  logic [1:0]                             cpl_head_status;
  logic [1:0]                             cpl_head_channel;
  logic [5:0]                             cpl_count;
  logic                                   cpl_busy;

  // registers and bridge
  logic                                   access_valid;
  logic                                   access_write;
  logic [11:0]                            access_addr;
  logic [31:0]                            access_wdata;
  logic [31:0]                            access_rdata;
  logic [TIMER_W-1:0]                     cfg_t_read;
  logic [TIMER_W-1:0]                     cfg_t_prog;
  logic [TIMER_W-1:0]                     cfg_t_erase;
  logic [TIMER_W-1:0]                     cfg_t_suspend;
  logic [XFER_W-1:0]                      cfg_xfer_words;
  logic [3:0]                             cfg_prog_every;
  logic [1:0]                             cfg_suspend_max;
  logic                                   core_irq;
  logic                                   bridge_core_busy;
  logic                                   bridge_start;
  logic                                   bridge_write;
  logic [11:0]                            bridge_addr;
  logic [31:0]                            bridge_wdata;
  logic                                   bridge_done;
  logic [31:0]                            bridge_rdata;

  // partition boundaries
  logic [CHANNELS-1:0]                    boundary_busy;

  logic [CHANNELS-1:0]                    chan_cw_valid;
  logic [CHANNELS-1:0][63:0]               chan_cw_data;
  logic [CHANNELS-1:0][TAG_W-1:0]          chan_cw_tag;
  logic [CHANNELS-1:0]                    chan_cw_last;
  logic [CHANNELS-1:0][1:0]                chan_cw_status;
  logic [CHANNELS-1:0]                    chan_cpl_valid;
  logic [CHANNELS-1:0][TAG_W-1:0]          chan_cpl_tag;
  logic [CHANNELS-1:0]                    chan_cpl_erase;
  logic [CHANNELS-1:0][1:0]                chan_cpl_status;
  logic [CHANNELS-1:0]                    chan_crd_rd_valid;
  logic [CHANNELS-1:0][2:0]                chan_crd_rd_die;
  logic [CHANNELS-1:0]                    chan_crd_pe_valid;
  logic [CHANNELS-1:0][2:0]                chan_crd_pe_die;
  logic [CHANNELS-1:0]                    chan_crd_pd_valid;
  logic [CHANNELS-1:0]                    chan_pe_valid;
  logic [CHANNELS-1:0]                    chan_pe_erase;
  logic [CHANNELS-1:0][2:0]                chan_pe_die;
  logic [CHANNELS-1:0][DIE_ADDR_W-1:0]     chan_pe_addr;
  logic [CHANNELS-1:0][TAG_W-1:0]          chan_pe_tag;
  logic [CHANNELS-1:0]                    chan_pd_valid;
  logic [CHANNELS-1:0][63:0]               chan_pd_data;
  logic [CHANNELS-1:0]                    chan_pd_last;
  logic [CHANNELS-1:0]                    chan_cw_credit;
  logic [CHANNELS-1:0]                    chan_cpl_credit;
  logic [CHANNELS-1:0][TIMER_W-1:0]        chan_cfg_t_read;
  logic [CHANNELS-1:0][TIMER_W-1:0]        chan_cfg_t_prog;
  logic [CHANNELS-1:0][TIMER_W-1:0]        chan_cfg_t_erase;
  logic [CHANNELS-1:0][TIMER_W-1:0]        chan_cfg_t_suspend;
  logic [CHANNELS-1:0][XFER_W-1:0]         chan_cfg_xfer_words;
  logic [CHANNELS-1:0][3:0]                chan_cfg_prog_every;
  logic [CHANNELS-1:0][1:0]                chan_cfg_suspend_max;

  // unused inputs
  logic                                   unused_inputs;
  logic [CHANNELS-1:0][CHAN_CHAINS-1:0]   unused_chan_scan_out;

  assign unused_inputs = ^{cmd_data[9:0], scan_in[TOP_CHAINS-1:CHANNELS*CHAN_CHAINS]};
  // Scan is stitched after placement
  assign scan_out = '0;

  // clocks and resets
  ftl_clkrst u_clkrst (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .core_busy(core_busy),
    .pclk_busy(pclk_busy),
    .core_rst_sync_n(core_rst_sync_n),
    .core_presetn_n(core_presetn_n),
    .pclk_rst_sync_n(pclk_rst_sync_n),
    .pclk_core_rst_n(pclk_core_rst_n),
    .core_gated_clk(core_gated_clk),
    .core_clock_on(core_clock_on),
    .pclk_gated_clk(pclk_gated_clk)
  );

  assign core_busy = lookup_busy
                   | cmd_busy
                   | pd_busy
                   | cw_busy
                   | cpl_busy
                   | bridge_core_busy
                   | (|boundary_busy);

  // unit resets
  // Each unit takes the synchronized core reset through a register of its own,
  // placed with the unit, so that no reset wire crosses the die within a cycle.
  // The lookup holds its own such registers, and all units release on the same
  // edge, one after the synchronizer.
  logic                                   router_rst_n;
  logic                                   pd_rst_n;
  logic                                   merge_rst_n;
  logic                                   cpl_rst_n;
  logic                                   regs_rst_n;
  logic [CHANNELS-1:0]                    bound_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      router_rst_n <= 1'b0;
      pd_rst_n <= 1'b0;
      merge_rst_n <= 1'b0;
      cpl_rst_n <= 1'b0;
      regs_rst_n <= 1'b0;
      bound_rst_n <= '0;
    end else begin
      router_rst_n <= 1'b1;
      pd_rst_n <= 1'b1;
      merge_rst_n <= 1'b1;
      cpl_rst_n <= 1'b1;
      regs_rst_n <= 1'b1;
      bound_rst_n <= '1;
    end
  end

  // Each side of the bridge is held in reset while either domain is
  assign core_bridge_rst_n = core_rst_sync_n & core_presetn_n;
  assign pclk_bridge_rst_n = pclk_rst_sync_n & pclk_core_rst_n;

  // map cache and lookup pipeline
  ftl_lookup u_lookup (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .ports_enable(ports_enable),
    .map_base(map_base),
    .sweep_done(sweep_done),
    .axi_error(axi_error),
    .busy(lookup_busy),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_lpn(upd_lpn),
    .upd_pa(upd_pa),
    .update_in_flight(update_in_flight),
    .die_load_pending(die_load_pending),
    .crd_rd_valid(crd_rd_valid),
    .crd_rd_die(crd_rd_die),
    .rd_valid(rd_valid),
    .rd_die(rd_die),
    .rd_addr(rd_addr),
    .rd_tag(rd_tag),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awid(axi_awid),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp)
  );

  assign ports_open = ports_enable & sweep_done;

  // command router
  ftl_cmd_router u_cmd_router (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(router_rst_n),
    .test_mode(test_mode),
    .clock_on(core_clock_on),
    .ports_open(ports_open),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data[95:10]),
    .slot_return_valid(slot_return_valid),
    .slot_return_die(slot_return_die),
    .pe_send(pe_send),
    .pe_erase(pe_erase),
    .pe_die(pe_die),
    .pe_addr(pe_addr),
    .pe_tag(pe_tag),
    .order_room(order_room),
    .order_push(order_push),
    .order_channel(order_channel),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_lpn(upd_lpn),
    .upd_pa(upd_pa),
    .update_in_flight(update_in_flight),
    .die_load_pending(die_load_pending),
    .cmd_error(cmd_error),
    .busy(cmd_busy)
  );

  // program-data router
  ftl_pd_router u_pd_router (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(pd_rst_n),
    .test_mode(test_mode),
    .ports_open(ports_open),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_data(pd_data),
    .pd_last(pd_last),
    .order_push(order_push),
    .order_channel(order_channel),
    .order_room(order_room),
    .pd_return(pd_return),
    .pd_send(pd_send),
    .pd_word_data(pd_word_data),
    .pd_word_last(pd_word_last),
    .busy(pd_busy)
  );

  // codeword merge
  ftl_cw_merge u_cw_merge (
    .clk(core_gated_clk),
    .rst_n(merge_rst_n),
    .test_mode(test_mode),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_tag(cw_tag),
    .cw_last(cw_last),
    .cw_status(cw_status),
    .cw_credit(cw_credit),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_tag(dec_tag),
    .dec_last(dec_last),
    .dec_status(dec_status),
    .busy(cw_busy)
  );

  // completion queue
  ftl_cpl_queue u_cpl_queue (
    .clk(core_gated_clk),
    .rst_n(cpl_rst_n),
    .test_mode(test_mode),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_erase(cpl_erase),
    .cpl_status(cpl_status),
    .cpl_credit(cpl_credit),
    .pop(cpl_pop),
    .head_valid(cpl_head_valid),
    .head_tag(cpl_head_tag),
    .head_erase(cpl_head_erase),
    .head_status(cpl_head_status),
    .head_channel(cpl_head_channel),
    .count(cpl_count),
    .busy(cpl_busy)
  );

  // registers
  ftl_regs u_regs (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(regs_rst_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .cmd_error_set(cmd_error),
    .axi_error_set(axi_error),
    .sweep_done(sweep_done),
    .cpl_head_valid(cpl_head_valid),
    .cpl_head_tag(cpl_head_tag),
    .cpl_head_erase(cpl_head_erase),
    .cpl_head_status(cpl_head_status),
    .cpl_head_channel(cpl_head_channel),
    .cpl_count(cpl_count),
    .cpl_pop(cpl_pop),
    .ports_enable(ports_enable),
    .map_base(map_base),
    .cfg_t_read(cfg_t_read),
    .cfg_t_prog(cfg_t_prog),
    .cfg_t_erase(cfg_t_erase),
    .cfg_t_suspend(cfg_t_suspend),
    .cfg_xfer_words(cfg_xfer_words),
    .cfg_prog_every(cfg_prog_every),
    .cfg_suspend_max(cfg_suspend_max),
    .core_irq(core_irq)
  );

  // APB bridge and slave
  ftl_apb_bridge u_bridge (
    .pclk(pclk),
    .pclk_gated(pclk_gated_clk),
    .pclk_rst_n(pclk_bridge_rst_n),
    .start(bridge_start),
    .start_write(bridge_write),
    .start_addr(bridge_addr),
    .start_wdata(bridge_wdata),
    .done(bridge_done),
    .done_rdata(bridge_rdata),
    .core_clk(core_clk),
    .core_rst_n(core_bridge_rst_n),
    .core_clock_on(core_clock_on),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .core_busy(bridge_core_busy)
  );

  ftl_apb u_apb (
    .pclk(pclk),
    .pclk_gated(pclk_gated_clk),
    .pclk_rst_n(pclk_rst_sync_n),
    .pclk_core_rst_n(pclk_core_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .bridge_start(bridge_start),
    .bridge_write(bridge_write),
    .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata),
    .bridge_done(bridge_done),
    .bridge_rdata(bridge_rdata),
    .core_irq(core_irq),
    .busy(pclk_busy)
  );

  // partition 0 boundary
  ftl_chan_boundary u_bound0 (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(bound_rst_n[0]),
    .test_mode(test_mode),
    .chan_cw_valid(chan_cw_valid[0]),
    .chan_cw_data(chan_cw_data[0]),
    .chan_cw_tag(chan_cw_tag[0]),
    .chan_cw_last(chan_cw_last[0]),
    .chan_cw_status(chan_cw_status[0]),
    .chan_cpl_valid(chan_cpl_valid[0]),
    .chan_cpl_tag(chan_cpl_tag[0]),
    .chan_cpl_erase(chan_cpl_erase[0]),
    .chan_cpl_status(chan_cpl_status[0]),
    .chan_crd_rd_valid(chan_crd_rd_valid[0]),
    .chan_crd_rd_die(chan_crd_rd_die[0]),
    .chan_crd_pe_valid(chan_crd_pe_valid[0]),
    .chan_crd_pe_die(chan_crd_pe_die[0]),
    .chan_crd_pd_valid(chan_crd_pd_valid[0]),
    .chan_pe_valid(chan_pe_valid[0]),
    .chan_pe_erase(chan_pe_erase[0]),
    .chan_pe_die(chan_pe_die[0]),
    .chan_pe_addr(chan_pe_addr[0]),
    .chan_pe_tag(chan_pe_tag[0]),
    .chan_pd_valid(chan_pd_valid[0]),
    .chan_pd_data(chan_pd_data[0]),
    .chan_pd_last(chan_pd_last[0]),
    .chan_cw_credit(chan_cw_credit[0]),
    .chan_cpl_credit(chan_cpl_credit[0]),
    .chan_cfg_t_read(chan_cfg_t_read[0]),
    .chan_cfg_t_prog(chan_cfg_t_prog[0]),
    .chan_cfg_t_erase(chan_cfg_t_erase[0]),
    .chan_cfg_t_suspend(chan_cfg_t_suspend[0]),
    .chan_cfg_xfer_words(chan_cfg_xfer_words[0]),
    .chan_cfg_prog_every(chan_cfg_prog_every[0]),
    .chan_cfg_suspend_max(chan_cfg_suspend_max[0]),
    .crd_rd_valid(crd_rd_valid[0]),
    .crd_rd_die(crd_rd_die[0]),
    .cw_valid(cw_valid[0]),
    .cw_data(cw_data[0]),
    .cw_tag(cw_tag[0]),
    .cw_last(cw_last[0]),
    .cw_status(cw_status[0]),
    .cw_credit(cw_credit[0]),
    .cpl_valid(cpl_valid[0]),
    .cpl_tag(cpl_tag[0]),
    .cpl_erase(cpl_erase[0]),
    .cpl_status(cpl_status[0]),
    .cpl_credit(cpl_credit[0]),
    .pe_send(pe_send[0]),
    .pe_erase(pe_erase),
    .pe_die(pe_die),
    .pe_addr(pe_addr),
    .pe_tag(pe_tag),
    .slot_return_valid(slot_return_valid[0]),
    .slot_return_die(slot_return_die[0]),
    .pd_send(pd_send[0]),
    .pd_data(pd_word_data),
    .pd_last(pd_word_last),
    .pd_return(pd_return[0]),
    .cfg_t_read(cfg_t_read),
    .cfg_t_prog(cfg_t_prog),
    .cfg_t_erase(cfg_t_erase),
    .cfg_t_suspend(cfg_t_suspend),
    .cfg_xfer_words(cfg_xfer_words),
    .cfg_prog_every(cfg_prog_every),
    .cfg_suspend_max(cfg_suspend_max),
    .busy(boundary_busy[0])
  );

  // partition 1 boundary
  ftl_chan_boundary u_bound1 (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(bound_rst_n[1]),
    .test_mode(test_mode),
    .chan_cw_valid(chan_cw_valid[1]),
    .chan_cw_data(chan_cw_data[1]),
    .chan_cw_tag(chan_cw_tag[1]),
    .chan_cw_last(chan_cw_last[1]),
    .chan_cw_status(chan_cw_status[1]),
    .chan_cpl_valid(chan_cpl_valid[1]),
    .chan_cpl_tag(chan_cpl_tag[1]),
    .chan_cpl_erase(chan_cpl_erase[1]),
    .chan_cpl_status(chan_cpl_status[1]),
    .chan_crd_rd_valid(chan_crd_rd_valid[1]),
    .chan_crd_rd_die(chan_crd_rd_die[1]),
    .chan_crd_pe_valid(chan_crd_pe_valid[1]),
    .chan_crd_pe_die(chan_crd_pe_die[1]),
    .chan_crd_pd_valid(chan_crd_pd_valid[1]),
    .chan_pe_valid(chan_pe_valid[1]),
    .chan_pe_erase(chan_pe_erase[1]),
    .chan_pe_die(chan_pe_die[1]),
    .chan_pe_addr(chan_pe_addr[1]),
    .chan_pe_tag(chan_pe_tag[1]),
    .chan_pd_valid(chan_pd_valid[1]),
    .chan_pd_data(chan_pd_data[1]),
    .chan_pd_last(chan_pd_last[1]),
    .chan_cw_credit(chan_cw_credit[1]),
    .chan_cpl_credit(chan_cpl_credit[1]),
    .chan_cfg_t_read(chan_cfg_t_read[1]),
    .chan_cfg_t_prog(chan_cfg_t_prog[1]),
    .chan_cfg_t_erase(chan_cfg_t_erase[1]),
    .chan_cfg_t_suspend(chan_cfg_t_suspend[1]),
    .chan_cfg_xfer_words(chan_cfg_xfer_words[1]),
    .chan_cfg_prog_every(chan_cfg_prog_every[1]),
    .chan_cfg_suspend_max(chan_cfg_suspend_max[1]),
    .crd_rd_valid(crd_rd_valid[1]),
    .crd_rd_die(crd_rd_die[1]),
    .cw_valid(cw_valid[1]),
    .cw_data(cw_data[1]),
    .cw_tag(cw_tag[1]),
    .cw_last(cw_last[1]),
    .cw_status(cw_status[1]),
    .cw_credit(cw_credit[1]),
    .cpl_valid(cpl_valid[1]),
    .cpl_tag(cpl_tag[1]),
    .cpl_erase(cpl_erase[1]),
    .cpl_status(cpl_status[1]),
    .cpl_credit(cpl_credit[1]),
    .pe_send(pe_send[1]),
    .pe_erase(pe_erase),
    .pe_die(pe_die),
    .pe_addr(pe_addr),
    .pe_tag(pe_tag),
    .slot_return_valid(slot_return_valid[1]),
    .slot_return_die(slot_return_die[1]),
    .pd_send(pd_send[1]),
    .pd_data(pd_word_data),
    .pd_last(pd_word_last),
    .pd_return(pd_return[1]),
    .cfg_t_read(cfg_t_read),
    .cfg_t_prog(cfg_t_prog),
    .cfg_t_erase(cfg_t_erase),
    .cfg_t_suspend(cfg_t_suspend),
    .cfg_xfer_words(cfg_xfer_words),
    .cfg_prog_every(cfg_prog_every),
    .cfg_suspend_max(cfg_suspend_max),
    .busy(boundary_busy[1])
  );

  // partition 2 boundary
  ftl_chan_boundary u_bound2 (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(bound_rst_n[2]),
    .test_mode(test_mode),
    .chan_cw_valid(chan_cw_valid[2]),
    .chan_cw_data(chan_cw_data[2]),
    .chan_cw_tag(chan_cw_tag[2]),
    .chan_cw_last(chan_cw_last[2]),
    .chan_cw_status(chan_cw_status[2]),
    .chan_cpl_valid(chan_cpl_valid[2]),
    .chan_cpl_tag(chan_cpl_tag[2]),
    .chan_cpl_erase(chan_cpl_erase[2]),
    .chan_cpl_status(chan_cpl_status[2]),
    .chan_crd_rd_valid(chan_crd_rd_valid[2]),
    .chan_crd_rd_die(chan_crd_rd_die[2]),
    .chan_crd_pe_valid(chan_crd_pe_valid[2]),
    .chan_crd_pe_die(chan_crd_pe_die[2]),
    .chan_crd_pd_valid(chan_crd_pd_valid[2]),
    .chan_pe_valid(chan_pe_valid[2]),
    .chan_pe_erase(chan_pe_erase[2]),
    .chan_pe_die(chan_pe_die[2]),
    .chan_pe_addr(chan_pe_addr[2]),
    .chan_pe_tag(chan_pe_tag[2]),
    .chan_pd_valid(chan_pd_valid[2]),
    .chan_pd_data(chan_pd_data[2]),
    .chan_pd_last(chan_pd_last[2]),
    .chan_cw_credit(chan_cw_credit[2]),
    .chan_cpl_credit(chan_cpl_credit[2]),
    .chan_cfg_t_read(chan_cfg_t_read[2]),
    .chan_cfg_t_prog(chan_cfg_t_prog[2]),
    .chan_cfg_t_erase(chan_cfg_t_erase[2]),
    .chan_cfg_t_suspend(chan_cfg_t_suspend[2]),
    .chan_cfg_xfer_words(chan_cfg_xfer_words[2]),
    .chan_cfg_prog_every(chan_cfg_prog_every[2]),
    .chan_cfg_suspend_max(chan_cfg_suspend_max[2]),
    .crd_rd_valid(crd_rd_valid[2]),
    .crd_rd_die(crd_rd_die[2]),
    .cw_valid(cw_valid[2]),
    .cw_data(cw_data[2]),
    .cw_tag(cw_tag[2]),
    .cw_last(cw_last[2]),
    .cw_status(cw_status[2]),
    .cw_credit(cw_credit[2]),
    .cpl_valid(cpl_valid[2]),
    .cpl_tag(cpl_tag[2]),
    .cpl_erase(cpl_erase[2]),
    .cpl_status(cpl_status[2]),
    .cpl_credit(cpl_credit[2]),
    .pe_send(pe_send[2]),
    .pe_erase(pe_erase),
    .pe_die(pe_die),
    .pe_addr(pe_addr),
    .pe_tag(pe_tag),
    .slot_return_valid(slot_return_valid[2]),
    .slot_return_die(slot_return_die[2]),
    .pd_send(pd_send[2]),
    .pd_data(pd_word_data),
    .pd_last(pd_word_last),
    .pd_return(pd_return[2]),
    .cfg_t_read(cfg_t_read),
    .cfg_t_prog(cfg_t_prog),
    .cfg_t_erase(cfg_t_erase),
    .cfg_t_suspend(cfg_t_suspend),
    .cfg_xfer_words(cfg_xfer_words),
    .cfg_prog_every(cfg_prog_every),
    .cfg_suspend_max(cfg_suspend_max),
    .busy(boundary_busy[2])
  );

  // partition 3 boundary
  ftl_chan_boundary u_bound3 (
    .clk(core_clk),
    .gated_clk(core_gated_clk),
    .rst_n(bound_rst_n[3]),
    .test_mode(test_mode),
    .chan_cw_valid(chan_cw_valid[3]),
    .chan_cw_data(chan_cw_data[3]),
    .chan_cw_tag(chan_cw_tag[3]),
    .chan_cw_last(chan_cw_last[3]),
    .chan_cw_status(chan_cw_status[3]),
    .chan_cpl_valid(chan_cpl_valid[3]),
    .chan_cpl_tag(chan_cpl_tag[3]),
    .chan_cpl_erase(chan_cpl_erase[3]),
    .chan_cpl_status(chan_cpl_status[3]),
    .chan_crd_rd_valid(chan_crd_rd_valid[3]),
    .chan_crd_rd_die(chan_crd_rd_die[3]),
    .chan_crd_pe_valid(chan_crd_pe_valid[3]),
    .chan_crd_pe_die(chan_crd_pe_die[3]),
    .chan_crd_pd_valid(chan_crd_pd_valid[3]),
    .chan_pe_valid(chan_pe_valid[3]),
    .chan_pe_erase(chan_pe_erase[3]),
    .chan_pe_die(chan_pe_die[3]),
    .chan_pe_addr(chan_pe_addr[3]),
    .chan_pe_tag(chan_pe_tag[3]),
    .chan_pd_valid(chan_pd_valid[3]),
    .chan_pd_data(chan_pd_data[3]),
    .chan_pd_last(chan_pd_last[3]),
    .chan_cw_credit(chan_cw_credit[3]),
    .chan_cpl_credit(chan_cpl_credit[3]),
    .chan_cfg_t_read(chan_cfg_t_read[3]),
    .chan_cfg_t_prog(chan_cfg_t_prog[3]),
    .chan_cfg_t_erase(chan_cfg_t_erase[3]),
    .chan_cfg_t_suspend(chan_cfg_t_suspend[3]),
    .chan_cfg_xfer_words(chan_cfg_xfer_words[3]),
    .chan_cfg_prog_every(chan_cfg_prog_every[3]),
    .chan_cfg_suspend_max(chan_cfg_suspend_max[3]),
    .crd_rd_valid(crd_rd_valid[3]),
    .crd_rd_die(crd_rd_die[3]),
    .cw_valid(cw_valid[3]),
    .cw_data(cw_data[3]),
    .cw_tag(cw_tag[3]),
    .cw_last(cw_last[3]),
    .cw_status(cw_status[3]),
    .cw_credit(cw_credit[3]),
    .cpl_valid(cpl_valid[3]),
    .cpl_tag(cpl_tag[3]),
    .cpl_erase(cpl_erase[3]),
    .cpl_status(cpl_status[3]),
    .cpl_credit(cpl_credit[3]),
    .pe_send(pe_send[3]),
    .pe_erase(pe_erase),
    .pe_die(pe_die),
    .pe_addr(pe_addr),
    .pe_tag(pe_tag),
    .slot_return_valid(slot_return_valid[3]),
    .slot_return_die(slot_return_die[3]),
    .pd_send(pd_send[3]),
    .pd_data(pd_word_data),
    .pd_last(pd_word_last),
    .pd_return(pd_return[3]),
    .cfg_t_read(cfg_t_read),
    .cfg_t_prog(cfg_t_prog),
    .cfg_t_erase(cfg_t_erase),
    .cfg_t_suspend(cfg_t_suspend),
    .cfg_xfer_words(cfg_xfer_words),
    .cfg_prog_every(cfg_prog_every),
    .cfg_suspend_max(cfg_suspend_max),
    .busy(boundary_busy[3])
  );

  // partition 0
  ftl_channel u_chan0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .txclk(fl0_txclk),
    .txrst_n(fl0_txrst_n),
    .tx_dq(fl0_tx_dq),
    .tx_ctrl(fl0_tx_ctrl),
    .txclk_fwd(fl0_txclk_fwd),
    .rclk(fl0_rclk),
    .rxrst_n(fl0_rxrst_n),
    .rx_dq(fl0_rx_dq),
    .rx_dv(fl0_rx_dv),
    .rd_valid(rd_valid[0]),
    .rd_die(rd_die[0]),
    .rd_addr(rd_addr[0]),
    .rd_tag(rd_tag[0]),
    .pe_valid(chan_pe_valid[0]),
    .pe_erase(chan_pe_erase[0]),
    .pe_die(chan_pe_die[0]),
    .pe_addr(chan_pe_addr[0]),
    .pe_tag(chan_pe_tag[0]),
    .pd_valid(chan_pd_valid[0]),
    .pd_data(chan_pd_data[0]),
    .pd_last(chan_pd_last[0]),
    .cw_valid(chan_cw_valid[0]),
    .cw_data(chan_cw_data[0]),
    .cw_tag(chan_cw_tag[0]),
    .cw_last(chan_cw_last[0]),
    .cw_status(chan_cw_status[0]),
    .cw_credit(chan_cw_credit[0]),
    .cpl_valid(chan_cpl_valid[0]),
    .cpl_tag(chan_cpl_tag[0]),
    .cpl_erase(chan_cpl_erase[0]),
    .cpl_status(chan_cpl_status[0]),
    .cpl_credit(chan_cpl_credit[0]),
    .crd_rd_valid(chan_crd_rd_valid[0]),
    .crd_rd_die(chan_crd_rd_die[0]),
    .crd_pe_valid(chan_crd_pe_valid[0]),
    .crd_pe_die(chan_crd_pe_die[0]),
    .crd_pd_valid(chan_crd_pd_valid[0]),
    .cfg_t_read(chan_cfg_t_read[0]),
    .cfg_t_prog(chan_cfg_t_prog[0]),
    .cfg_t_erase(chan_cfg_t_erase[0]),
    .cfg_t_suspend(chan_cfg_t_suspend[0]),
    .cfg_xfer_words(chan_cfg_xfer_words[0]),
    .cfg_prog_every(chan_cfg_prog_every[0]),
    .cfg_suspend_max(chan_cfg_suspend_max[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(unused_chan_scan_out[0])
  );

  // partition 1
  ftl_channel u_chan1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .txclk(fl1_txclk),
    .txrst_n(fl1_txrst_n),
    .tx_dq(fl1_tx_dq),
    .tx_ctrl(fl1_tx_ctrl),
    .txclk_fwd(fl1_txclk_fwd),
    .rclk(fl1_rclk),
    .rxrst_n(fl1_rxrst_n),
    .rx_dq(fl1_rx_dq),
    .rx_dv(fl1_rx_dv),
    .rd_valid(rd_valid[1]),
    .rd_die(rd_die[1]),
    .rd_addr(rd_addr[1]),
    .rd_tag(rd_tag[1]),
    .pe_valid(chan_pe_valid[1]),
    .pe_erase(chan_pe_erase[1]),
    .pe_die(chan_pe_die[1]),
    .pe_addr(chan_pe_addr[1]),
    .pe_tag(chan_pe_tag[1]),
    .pd_valid(chan_pd_valid[1]),
    .pd_data(chan_pd_data[1]),
    .pd_last(chan_pd_last[1]),
    .cw_valid(chan_cw_valid[1]),
    .cw_data(chan_cw_data[1]),
    .cw_tag(chan_cw_tag[1]),
    .cw_last(chan_cw_last[1]),
    .cw_status(chan_cw_status[1]),
    .cw_credit(chan_cw_credit[1]),
    .cpl_valid(chan_cpl_valid[1]),
    .cpl_tag(chan_cpl_tag[1]),
    .cpl_erase(chan_cpl_erase[1]),
    .cpl_status(chan_cpl_status[1]),
    .cpl_credit(chan_cpl_credit[1]),
    .crd_rd_valid(chan_crd_rd_valid[1]),
    .crd_rd_die(chan_crd_rd_die[1]),
    .crd_pe_valid(chan_crd_pe_valid[1]),
    .crd_pe_die(chan_crd_pe_die[1]),
    .crd_pd_valid(chan_crd_pd_valid[1]),
    .cfg_t_read(chan_cfg_t_read[1]),
    .cfg_t_prog(chan_cfg_t_prog[1]),
    .cfg_t_erase(chan_cfg_t_erase[1]),
    .cfg_t_suspend(chan_cfg_t_suspend[1]),
    .cfg_xfer_words(chan_cfg_xfer_words[1]),
    .cfg_prog_every(chan_cfg_prog_every[1]),
    .cfg_suspend_max(chan_cfg_suspend_max[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(unused_chan_scan_out[1])
  );

  // partition 2
  ftl_channel u_chan2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .txclk(fl2_txclk),
    .txrst_n(fl2_txrst_n),
    .tx_dq(fl2_tx_dq),
    .tx_ctrl(fl2_tx_ctrl),
    .txclk_fwd(fl2_txclk_fwd),
    .rclk(fl2_rclk),
    .rxrst_n(fl2_rxrst_n),
    .rx_dq(fl2_rx_dq),
    .rx_dv(fl2_rx_dv),
    .rd_valid(rd_valid[2]),
    .rd_die(rd_die[2]),
    .rd_addr(rd_addr[2]),
    .rd_tag(rd_tag[2]),
    .pe_valid(chan_pe_valid[2]),
    .pe_erase(chan_pe_erase[2]),
    .pe_die(chan_pe_die[2]),
    .pe_addr(chan_pe_addr[2]),
    .pe_tag(chan_pe_tag[2]),
    .pd_valid(chan_pd_valid[2]),
    .pd_data(chan_pd_data[2]),
    .pd_last(chan_pd_last[2]),
    .cw_valid(chan_cw_valid[2]),
    .cw_data(chan_cw_data[2]),
    .cw_tag(chan_cw_tag[2]),
    .cw_last(chan_cw_last[2]),
    .cw_status(chan_cw_status[2]),
    .cw_credit(chan_cw_credit[2]),
    .cpl_valid(chan_cpl_valid[2]),
    .cpl_tag(chan_cpl_tag[2]),
    .cpl_erase(chan_cpl_erase[2]),
    .cpl_status(chan_cpl_status[2]),
    .cpl_credit(chan_cpl_credit[2]),
    .crd_rd_valid(chan_crd_rd_valid[2]),
    .crd_rd_die(chan_crd_rd_die[2]),
    .crd_pe_valid(chan_crd_pe_valid[2]),
    .crd_pe_die(chan_crd_pe_die[2]),
    .crd_pd_valid(chan_crd_pd_valid[2]),
    .cfg_t_read(chan_cfg_t_read[2]),
    .cfg_t_prog(chan_cfg_t_prog[2]),
    .cfg_t_erase(chan_cfg_t_erase[2]),
    .cfg_t_suspend(chan_cfg_t_suspend[2]),
    .cfg_xfer_words(chan_cfg_xfer_words[2]),
    .cfg_prog_every(chan_cfg_prog_every[2]),
    .cfg_suspend_max(chan_cfg_suspend_max[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(unused_chan_scan_out[2])
  );

  // partition 3
  ftl_channel u_chan3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .txclk(fl3_txclk),
    .txrst_n(fl3_txrst_n),
    .tx_dq(fl3_tx_dq),
    .tx_ctrl(fl3_tx_ctrl),
    .txclk_fwd(fl3_txclk_fwd),
    .rclk(fl3_rclk),
    .rxrst_n(fl3_rxrst_n),
    .rx_dq(fl3_rx_dq),
    .rx_dv(fl3_rx_dv),
    .rd_valid(rd_valid[3]),
    .rd_die(rd_die[3]),
    .rd_addr(rd_addr[3]),
    .rd_tag(rd_tag[3]),
    .pe_valid(chan_pe_valid[3]),
    .pe_erase(chan_pe_erase[3]),
    .pe_die(chan_pe_die[3]),
    .pe_addr(chan_pe_addr[3]),
    .pe_tag(chan_pe_tag[3]),
    .pd_valid(chan_pd_valid[3]),
    .pd_data(chan_pd_data[3]),
    .pd_last(chan_pd_last[3]),
    .cw_valid(chan_cw_valid[3]),
    .cw_data(chan_cw_data[3]),
    .cw_tag(chan_cw_tag[3]),
    .cw_last(chan_cw_last[3]),
    .cw_status(chan_cw_status[3]),
    .cw_credit(chan_cw_credit[3]),
    .cpl_valid(chan_cpl_valid[3]),
    .cpl_tag(chan_cpl_tag[3]),
    .cpl_erase(chan_cpl_erase[3]),
    .cpl_status(chan_cpl_status[3]),
    .cpl_credit(chan_cpl_credit[3]),
    .crd_rd_valid(chan_crd_rd_valid[3]),
    .crd_rd_die(chan_crd_rd_die[3]),
    .crd_pe_valid(chan_crd_pe_valid[3]),
    .crd_pe_die(chan_crd_pe_die[3]),
    .crd_pd_valid(chan_crd_pd_valid[3]),
    .cfg_t_read(chan_cfg_t_read[3]),
    .cfg_t_prog(chan_cfg_t_prog[3]),
    .cfg_t_erase(chan_cfg_t_erase[3]),
    .cfg_t_suspend(chan_cfg_t_suspend[3]),
    .cfg_xfer_words(chan_cfg_xfer_words[3]),
    .cfg_prog_every(chan_cfg_prog_every[3]),
    .cfg_suspend_max(chan_cfg_suspend_max[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(unused_chan_scan_out[3])
  );

endmodule
