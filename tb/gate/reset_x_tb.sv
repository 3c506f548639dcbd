`timescale 1ns/1ps

// Four-state power-up of ftl_quad, then each reset alone: every control
// output must be 0 or 1 from the end of the power-up reset on. Runs on the RTL
// and on netlists alike.
module reset_x_tb;

  // reset lengths and clocks as the interface gives them
  localparam real CORE_RESET_NS = 200.0;
  localparam real CHANNEL_RESET_NS = 40.0;
  localparam real CORE_HALF_NS = 0.4545;
  localparam real TXCLK_HALF_NS = 0.625;
  localparam real PCLK_HALF_NS = 5.0;

  real window_ns = 2000.0;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic [3:0] txclk = '0;
  logic [3:0] rclk = '0;

  // Resets start unknown and fall 10 ps later, before any clock edge, so
  // that the synchronizers see the asynchronous assertion.
  logic core_rst_n;
  logic presetn;
  logic [3:0] txrst_n;
  logic [3:0] rxrst_n;

  // outputs
  logic req_ready;
  logic cmd_ready;
  logic pd_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic [15:0] dec_tag;
  logic dec_last;
  logic [1:0] dec_status;
  logic axi_arvalid;
  logic [39:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rready;
  logic axi_awvalid;
  logic [39:0] axi_awaddr;
  logic [3:0] axi_awid;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bready;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [3:0] txclk_fwd;
  logic [15:0] tx_dq [4];
  logic [3:0] tx_ctrl [4];
  logic [18:0] scan_out;

  // Every valid and the outside's readies are 0. Data, tags and the scan
  // inputs are unknown, so that none of them can make a control output known.
  ftl_quad dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_addr(46'hx),
    .req_tag(16'hx),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(96'hx),
    .pd_valid(1'b0),
    .pd_ready(pd_ready),
    .pd_data(64'hx),
    .pd_last(1'bx),
    .dec_valid(dec_valid),
    .dec_ready(1'b0),
    .dec_data(dec_data),
    .dec_tag(dec_tag),
    .dec_last(dec_last),
    .dec_status(dec_status),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b0),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata(128'hx),
    .axi_rid(4'hx),
    .axi_rresp(2'hx),
    .axi_rlast(1'bx),
    .axi_awvalid(axi_awvalid),
    .axi_awready(1'b0),
    .axi_awaddr(axi_awaddr),
    .axi_awid(axi_awid),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(1'b0),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0),
    .axi_bready(axi_bready),
    .axi_bid(4'hx),
    .axi_bresp(2'hx),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'bx),
    .apb_paddr(12'hx),
    .apb_pwdata(32'hx),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .fl0_txclk(txclk[0]),
    .fl0_txrst_n(txrst_n[0]),
    .fl0_tx_dq(tx_dq[0]),
    .fl0_tx_ctrl(tx_ctrl[0]),
    .fl0_txclk_fwd(txclk_fwd[0]),
    .fl0_rclk(rclk[0]),
    .fl0_rxrst_n(rxrst_n[0]),
    .fl0_rx_dq(16'hx),
    .fl0_rx_dv(1'b0),
    .fl1_txclk(txclk[1]),
    .fl1_txrst_n(txrst_n[1]),
    .fl1_tx_dq(tx_dq[1]),
    .fl1_tx_ctrl(tx_ctrl[1]),
    .fl1_txclk_fwd(txclk_fwd[1]),
    .fl1_rclk(rclk[1]),
    .fl1_rxrst_n(rxrst_n[1]),
    .fl1_rx_dq(16'hx),
    .fl1_rx_dv(1'b0),
    .fl2_txclk(txclk[2]),
    .fl2_txrst_n(txrst_n[2]),
    .fl2_tx_dq(tx_dq[2]),
    .fl2_tx_ctrl(tx_ctrl[2]),
    .fl2_txclk_fwd(txclk_fwd[2]),
    .fl2_rclk(rclk[2]),
    .fl2_rxrst_n(rxrst_n[2]),
    .fl2_rx_dq(16'hx),
    .fl2_rx_dv(1'b0),
    .fl3_txclk(txclk[3]),
    .fl3_txrst_n(txrst_n[3]),
    .fl3_tx_dq(tx_dq[3]),
    .fl3_tx_ctrl(tx_ctrl[3]),
    .fl3_txclk_fwd(txclk_fwd[3]),
    .fl3_rclk(rclk[3]),
    .fl3_rxrst_n(rxrst_n[3]),
    .fl3_rx_dq(16'hx),
    .fl3_rx_dv(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(19'hx),
    .scan_out(scan_out)
  );

  // clocks, all running through reset
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;
  always #(TXCLK_HALF_NS) txclk = ~txclk;
  for (genvar n = 0; n < 4; n++) begin : g_rclk
    initial begin
      #(0.15625 + 0.3125 * n);
      forever #(TXCLK_HALF_NS) rclk[n] = ~rclk[n];
    end
  end

  // control outputs by the clock that launches them
  localparam int CORE_OUTPUTS = 9;
  localparam int APB_OUTPUTS = 3;
  localparam int FLASH_OUTPUTS = 21;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"req_ready", "cmd_ready", "pd_ready", "dec_valid", "axi_arvalid",
                                                  "axi_rready", "axi_awvalid", "axi_wvalid", "axi_bready"};
  localparam string APB_NAMES [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr", "apb_irq"};

  function automatic logic [CORE_OUTPUTS-1:0] core_outputs();
    return {axi_bready, axi_wvalid, axi_awvalid, axi_rready, axi_arvalid, dec_valid, pd_ready, cmd_ready, req_ready};
  endfunction

  function automatic logic [APB_OUTPUTS-1:0] apb_outputs();
    return {apb_irq, apb_pslverr, apb_pready};
  endfunction

  // bit 0 txclk_fwd, bits 4:1 tx_ctrl (ce_n, cle, ale, re_req), bits 20:5
  // tx_dq, which the interface holds at 0 in cycles that carry nothing
  function automatic logic [FLASH_OUTPUTS-1:0] flash_outputs(int n);
    return {tx_dq[n], tx_ctrl[n], txclk_fwd[n]};
  endfunction

  function automatic string flash_name(int n, int bit_index);
    if (bit_index == 0) begin
      return $sformatf("fl%0d_txclk_fwd", n);
    end
    if (bit_index <= 4) begin
      return $sformatf("fl%0d_tx_ctrl[%0d]", n, bit_index - 1);
    end
    return $sformatf("fl%0d_tx_dq[%0d]", n, bit_index - 5);
  endfunction

  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  int unknown_core [CORE_OUTPUTS];
  int unknown_apb [APB_OUTPUTS];
  int unknown_flash [4][FLASH_OUTPUTS];
  realtime first_unknown [string];

  function automatic void note(string name, logic value, ref int count);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      count++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = $realtime;
      end
    end
  endfunction

  // Each output is sampled between the edges of its clock; txclk_fwd is
  // sampled while txclk is high, where a gate with an unknown enable shows.
  always @(negedge core_clk) begin
    if (checking) begin
      logic [CORE_OUTPUTS-1:0] values;
      values = core_outputs();
      for (int k = 0; k < CORE_OUTPUTS; k++) begin
        note(CORE_NAMES[k], values[k], unknown_core[k]);
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      logic [APB_OUTPUTS-1:0] values;
      values = apb_outputs();
      for (int k = 0; k < APB_OUTPUTS; k++) begin
        note(APB_NAMES[k], values[k], unknown_apb[k]);
      end
    end
  end

  always @(posedge txclk[0]) begin
    #(TXCLK_HALF_NS / 2.0);
    if (checking) begin
      for (int n = 0; n < 4; n++) begin
        logic [FLASH_OUTPUTS-1:0] values;
        values = flash_outputs(n);
        for (int k = 0; k < FLASH_OUTPUTS; k++) begin
          note(flash_name(n, k), values[k], unknown_flash[n][k]);
        end
      end
    end
  end

  // power-up: every reset asserted together, channel resets released after
  // 40 ns, core_rst_n and presetn after 200 ns
  initial begin
    void'($value$plusargs("window_ns=%f", window_ns));
    #(0.01);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    txrst_n = '0;
    rxrst_n = '0;
    #(CHANNEL_RESET_NS - 0.01);
    txrst_n = '1;
    rxrst_n = '1;
    #(CORE_RESET_NS - CHANNEL_RESET_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %0.1f ns", $realtime);
    checking = 1'b1;
    #(window_ns);

    // then each reset alone at its minimum length, the outputs still sampled
    // through the reset and after it
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    #(window_ns / 2.0);
    presetn = 1'b0;
    #(CORE_RESET_NS);
    presetn = 1'b1;
    #(window_ns / 2.0);
    for (int n = 0; n < 4; n++) begin
      txrst_n[n] = 1'b0;
      #(CHANNEL_RESET_NS);
      txrst_n[n] = 1'b1;
      #(window_ns / 2.0);
      rxrst_n[n] = 1'b0;
      #(CHANNEL_RESET_NS);
      rxrst_n[n] = 1'b1;
      #(window_ns / 2.0);
    end
    $display("outputs checked until %0.1f ns", $realtime);
    checking = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    int outputs_unknown = 0;
    for (int k = 0; k < CORE_OUTPUTS; k++) begin
      outputs_unknown += show(CORE_NAMES[k], unknown_core[k]);
    end
    for (int k = 0; k < APB_OUTPUTS; k++) begin
      outputs_unknown += show(APB_NAMES[k], unknown_apb[k]);
    end
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < FLASH_OUTPUTS; k++) begin
        outputs_unknown += show(flash_name(n, k), unknown_flash[n][k]);
      end
    end
    $display("FIGURE reset_x_outputs %0d", CORE_OUTPUTS + APB_OUTPUTS + 4 * FLASH_OUTPUTS);
    $display("FIGURE reset_x_samples %0d", samples);
    $display("FIGURE reset_x_unknown_outputs %0d", outputs_unknown);
    $display("FIGURE reset_x_unknown_samples %0d", unknown_samples);
    if (samples == 0) begin
      $error("no output was sampled");
      $display("RESET X FAIL");
    end else if (outputs_unknown != 0) begin
      $error("%0d control outputs unknown after reset", outputs_unknown);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
  endtask

  function automatic int show(string name, int count);
    if (count == 0) begin
      return 0;
    end
    $display("unknown: %s in %0d samples, first at %0.3f ns", name, count, first_unknown[name]);
    return 1;
  endfunction

endmodule
