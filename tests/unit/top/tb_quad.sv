// Bench of the top's own units inside the real ftl_quad, with bench models
// in place of the lookup and the partitions. It runs registers over APB,
// reads, programs, erases, map updates and an illegal command at once, then
// the root gate's idle, an AXI error, a core reset in mid-traffic and a
// presetn alone.

module tb_quad;
  import ftl_pkg::*;
  import tb_state::*;

  localparam int XFER = 8;
  localparam int READS = 300;
  localparam int COMMANDS = 80;

  logic                   core_clk;
  logic                   core_rst_n;
  logic                   req_valid;
  logic                   req_ready;
  logic [45:0]            req_addr;
  logic [TAG_W-1:0]       req_tag;
  logic                   cmd_valid;
  logic                   cmd_ready;
  logic [95:0]            cmd_data;
  logic                   pd_valid;
  logic                   pd_ready;
  logic [63:0]            pd_data;
  logic                   pd_last;
  logic                   dec_valid;
  logic                   dec_ready;
  logic [63:0]            dec_data;
  logic [TAG_W-1:0]       dec_tag;
  logic                   dec_last;
  logic [1:0]             dec_status;
  logic                   axi_arvalid;
  logic                   axi_arready;
  logic [AXI_ADDR_W-1:0]  axi_araddr;
  logic [AXI_ID_W-1:0]    axi_arid;
  logic [7:0]             axi_arlen;
  logic [2:0]             axi_arsize;
  logic [1:0]             axi_arburst;
  logic                   axi_rvalid;
  logic                   axi_rready;
  logic [AXI_DATA_W-1:0]  axi_rdata;
  logic [AXI_ID_W-1:0]    axi_rid;
  logic [1:0]             axi_rresp;
  logic                   axi_rlast;
  logic                   axi_awvalid;
  logic                   axi_awready;
  logic [AXI_ADDR_W-1:0]  axi_awaddr;
  logic [AXI_ID_W-1:0]    axi_awid;
  logic [7:0]             axi_awlen;
  logic [2:0]             axi_awsize;
  logic [1:0]             axi_awburst;
  logic                   axi_wvalid;
  logic                   axi_wready;
  logic [AXI_DATA_W-1:0]  axi_wdata;
  logic [15:0]            axi_wstrb;
  logic                   axi_wlast;
  logic                   axi_bvalid;
  logic                   axi_bready;
  logic [AXI_ID_W-1:0]    axi_bid;
  logic [1:0]             axi_bresp;
  logic                   pclk;
  logic                   presetn;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   apb_irq;
  logic                   fl0_txclk;
  logic                   fl0_txrst_n;
  logic [15:0]            fl0_tx_dq;
  logic [3:0]             fl0_tx_ctrl;
  logic                   fl0_txclk_fwd;
  logic                   fl0_rclk;
  logic                   fl0_rxrst_n;
  logic [15:0]            fl0_rx_dq;
  logic                   fl0_rx_dv;
  logic                   fl1_txclk;
  logic                   fl1_txrst_n;
  logic [15:0]            fl1_tx_dq;
  logic [3:0]             fl1_tx_ctrl;
  logic                   fl1_txclk_fwd;
  logic                   fl1_rclk;
  logic                   fl1_rxrst_n;
  logic [15:0]            fl1_rx_dq;
  logic                   fl1_rx_dv;
  logic                   fl2_txclk;
  logic                   fl2_txrst_n;
  logic [15:0]            fl2_tx_dq;
  logic [3:0]             fl2_tx_ctrl;
  logic                   fl2_txclk_fwd;
  logic                   fl2_rclk;
  logic                   fl2_rxrst_n;
  logic [15:0]            fl2_rx_dq;
  logic                   fl2_rx_dv;
  logic                   fl3_txclk;
  logic                   fl3_txrst_n;
  logic [15:0]            fl3_tx_dq;
  logic [3:0]             fl3_tx_ctrl;
  logic                   fl3_txclk_fwd;
  logic                   fl3_rclk;
  logic                   fl3_rxrst_n;
  logic [15:0]            fl3_rx_dq;
  logic                   fl3_rx_dv;
  logic                   scan_en;
  logic                   test_mode;
  logic [TOP_CHAINS-1:0]  scan_in;
  logic [TOP_CHAINS-1:0]  scan_out;

  ftl_quad u_dut (.*);

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #455 core_clk = !core_clk;
  end

  initial begin
    pclk = 1'b0;
    forever #5000 pclk = !pclk;
  end

  initial begin
    fl0_txclk = 1'b0;
    forever #625 fl0_txclk = !fl0_txclk;
  end

  assign fl1_txclk = fl0_txclk;
  assign fl2_txclk = fl0_txclk;
  assign fl3_txclk = fl0_txclk;
  assign fl0_rclk = fl0_txclk;
  assign fl1_rclk = fl0_txclk;
  assign fl2_rclk = fl0_txclk;
  assign fl3_rclk = fl0_txclk;
  assign fl0_txrst_n = core_rst_n;
  assign fl1_txrst_n = core_rst_n;
  assign fl2_txrst_n = core_rst_n;
  assign fl3_txrst_n = core_rst_n;
  assign fl0_rxrst_n = core_rst_n;
  assign fl1_rxrst_n = core_rst_n;
  assign fl2_rxrst_n = core_rst_n;
  assign fl3_rxrst_n = core_rst_n;
  assign fl0_rx_dq = '0;
  assign fl1_rx_dq = '0;
  assign fl2_rx_dq = '0;
  assign fl3_rx_dq = '0;
  assign fl0_rx_dv = 1'b0;
  assign fl1_rx_dv = 1'b0;
  assign fl2_rx_dv = 1'b0;
  assign fl3_rx_dv = 1'b0;
  assign axi_arready = 1'b0;
  assign axi_rvalid = 1'b0;
  assign axi_rdata = '0;
  assign axi_rid = '0;
  assign axi_rresp = '0;
  assign axi_rlast = 1'b0;
  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bvalid = 1'b0;
  assign axi_bid = '0;
  assign axi_bresp = '0;
  assign scan_en = 1'b0;
  assign test_mode = 1'b0;
  assign scan_in = '0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // expectations
  typedef struct {
    int unsigned channel;
    bit          erase;
  } expect_t;

  expect_t     completion_expected[int unsigned];
  int unsigned completions_seen;
  int unsigned words_seen[int unsigned];
  int unsigned codewords_seen;
  int unsigned program_tags[$];
  logic [65:0] updates_sent[$];
  bit          traffic_done;
  int unsigned dec_mode;

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int unsigned wait_cycles;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    wait_cycles = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        break;
      end
      wait_cycles++;
      if (wait_cycles > 200) begin
        fail($sformatf("APB access to %h never completes", addr));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("APB write %h: pslverr %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, input bit expect_error);
    bit error;
    apb_access(1'b0, addr, 32'h0, rdata, error);
    if (error != expect_error) begin
      fail($sformatf("APB read %h: pslverr %0d, expected %0d", addr, error, expect_error));
    end
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] rdata;
    apb_read(addr, rdata, 1'b0);
    if ((rdata & mask) != value) begin
      fail($sformatf("APB read %h: %h under mask %h, expected %h", addr, rdata, mask, value));
    end
  endtask

  // single transfers, offered at a falling edge
  task automatic send_request(input logic [45:0] addr, input int unsigned tag);
    req_valid = 1'b1;
    req_addr = addr;
    req_tag = TAG_W'(tag);
    while (!req_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    req_valid = 1'b0;
  endtask

  task automatic send_command(input logic [3:0] opcode, input int unsigned tag, input logic [31:0] pa,
                              input logic [33:0] lpn);
    cmd_valid = 1'b1;
    cmd_data = {opcode, 16'(tag), pa, lpn, 10'h3FF};
    while (!cmd_ready) begin
      @(negedge core_clk);
    end
    if (opcode == OP_ERASE) begin
      erase_accept_cycle[tag] = cycle;
    end
    if (opcode == OP_PROGRAM || opcode == OP_ERASE) begin
      completion_expected[tag] = '{channel: int'(pa[31:30]), erase: opcode == OP_ERASE};
    end
    if (opcode == OP_PROGRAM) begin
      program_tags.push_back(tag);
    end
    if (opcode == OP_MAP_UPDATE) begin
      updates_sent.push_back({lpn, pa});
      update_accept_cycle.push_back(cycle);
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
  endtask

  // request driver
  task automatic drive_requests(input int unsigned count, input int unsigned first_tag);
    for (int unsigned index = 0; index < count; index++) begin
      @(negedge core_clk);
      while (($urandom % 4) == 0) begin
        @(negedge core_clk);
      end
      send_request({12'(index), 17'($urandom), 5'($urandom), 12'h0}, first_tag + index);
    end
  endtask

  // command driver: programs, erases, updates and one illegal command
  task automatic drive_commands();
    for (int unsigned index = 0; index < COMMANDS; index++) begin
      int unsigned choice;
      int unsigned tag;
      logic [3:0]  opcode;
      logic [31:0] pa;
      choice = $urandom % 20;
      tag = 32'h8000 + index;
      pa = $urandom;
      if (index == COMMANDS / 2) begin
        opcode = 4'hF;
      end else if (choice < 10) begin
        opcode = OP_PROGRAM;
      end else if (choice < 14) begin
        opcode = OP_ERASE;
      end else begin
        opcode = OP_MAP_UPDATE;
      end
      @(negedge core_clk);
      while (($urandom % 3) == 0) begin
        @(negedge core_clk);
      end
      send_command(opcode, tag, pa, 34'($urandom));
    end
  endtask

  // program data in program order, sometimes ahead of its command
  task automatic drive_program_data(input int unsigned programs);
    for (int unsigned page = 0; page < programs; page++) begin
      int unsigned tag;
      while (program_tags.size() == 0) begin
        @(negedge core_clk);
        if (traffic_done) begin
          return;
        end
      end
      tag = program_tags.pop_front();
      for (int unsigned word = 0; word < XFER; word++) begin
        @(negedge core_clk);
        while (($urandom % 3) == 0) begin
          @(negedge core_clk);
        end
        pd_valid = 1'b1;
        pd_data = {32'(tag), 32'(word)};
        pd_last = word == XFER - 1;
        while (!pd_ready) begin
          @(negedge core_clk);
        end
        @(negedge core_clk);
        pd_valid = 1'b0;
      end
    end
  endtask

  // decoder, ready at random
  always @(negedge core_clk) begin
    bit ready;
    case (dec_mode)
      0: ready = ($urandom % 3) != 0;
      1: ready = 1'b0;
      default: ready = (cycle % 30) == 0;
    endcase
    dec_ready <= ready;
    if (dec_valid && ready) begin
      int unsigned tag;
      tag = int'(dec_tag);
      if (!words_seen.exists(tag)) begin
        words_seen[tag] = 0;
      end
      if (dec_data != {32'(tag), 32'(words_seen[tag])}) begin
        fail($sformatf("codeword %0h word %0d carries %h", tag, words_seen[tag], dec_data));
      end
      if (dec_last != (words_seen[tag] == XFER - 1) || dec_status != 2'b00) begin
        fail($sformatf("codeword %0h word %0d: last %0d status %0d", tag, words_seen[tag], dec_last, dec_status));
      end
      words_seen[tag]++;
      if (dec_last) begin
        codewords_seen++;
      end
    end
  end

  // completion poller
  task automatic poll_completions(input int unsigned expected);
    logic [31:0] rdata;
    int unsigned idle_polls;
    idle_polls = 0;
    while (completions_seen < expected && idle_polls < 400) begin
      apb_read(12'h030, rdata, 1'b0);
      if (rdata[31]) begin
        int unsigned tag;
        idle_polls = 0;
        tag = int'(rdata[15:0]);
        completions_seen++;
        if (!completion_expected.exists(tag)) begin
          fail($sformatf("completion of unknown or repeated tag %0h", tag));
        end else begin
          if (int'(rdata[17:16]) != completion_expected[tag].channel || rdata[20] != completion_expected[tag].erase) begin
            fail($sformatf("completion %0h: channel %0d kind %0d", tag, rdata[17:16], rdata[20]));
          end
          if (rdata[25:24] != (completion_expected[tag].erase ? 2'd0 : 2'(tag % 2))) begin
            fail($sformatf("completion %0h: status %0d", tag, rdata[25:24]));
          end
          completion_expected.delete(tag);
        end
      end else begin
        idle_polls++;
      end
    end
  endtask

  // root gate activity
  int unsigned gated_edges;
  always @(posedge u_dut.core_gated_clk) begin
    gated_edges++;
  end

  task automatic reset_all(input bit core, input bit apb);
    @(negedge core_clk);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #300000;
    core_rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  logic [31:0] value;
  bit          error_flag;
  int unsigned programs_expected;
  int unsigned erases_expected;

  initial begin
    req_valid = 1'b0;
    cmd_valid = 1'b0;
    pd_valid = 1'b0;
    req_addr = '0;
    req_tag = '0;
    cmd_data = '0;
    pd_data = '0;
    pd_last = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    traffic_done = 1'b0;
    dec_mode = 0;
    #300000;
    core_rst_n = 1'b1;
    presetn = 1'b1;

    // registers after reset
    repeat (4) @(negedge pclk);
    if (!apb_irq) begin
      fail("apb_irq low with CORE_RESET set");
    end
    repeat (10) begin
      apb_read(12'h004, value, 1'b0);
    end
    if (value != 32'h0000_0101) begin
      fail($sformatf("STATUS after reset and sweep is %h", value));
    end
    apb_expect(12'h000, 32'hFFFF_FFFF, 32'h0);
    apb_expect(12'h010, 32'hFFFF_FFFF, 32'h0100);
    apb_expect(12'h014, 32'hFFFF_FFFF, 32'h1000);
    apb_expect(12'h018, 32'hFFFF_FFFF, 32'h8000);
    apb_expect(12'h01C, 32'hFFFF_FFFF, 32'h0010);
    apb_expect(12'h020, 32'hFFFF_FFFF, 32'd512);
    apb_expect(12'h024, 32'hFFFF_FFFF, 32'd8);
    apb_expect(12'h028, 32'hFFFF_FFFF, 32'd2);
    apb_expect(12'h030, 32'hFFFF_FFFF, 32'h0);
    apb_expect(12'h034, 32'hFFFF_FFFF, 32'h0);

    // unlisted addresses
    apb_read(12'h02C, value, 1'b1);
    if (value != 0) begin
      fail("unlisted read returns data");
    end
    apb_read(12'h001, value, 1'b1);
    apb_write(12'h038, 32'h1, 1'b1);
    apb_write(12'hFFC, 32'h1, 1'b1);

    // clear CORE_RESET
    apb_write(12'h004, 32'h1, 1'b0);
    apb_expect(12'h004, 32'h1, 32'h0);
    repeat (4) @(negedge pclk);
    if (apb_irq) begin
      fail("apb_irq high after CORE_RESET cleared");
    end

    // ports closed while ENABLE is 0
    if (req_ready || cmd_ready || pd_ready) begin
      fail("a ready is high while ENABLE is 0");
    end

    // clamps and configuration
    apb_write(12'h020, 32'd2, 1'b0);
    apb_expect(12'h020, 32'hFFFF_FFFF, 32'd4);
    apb_write(12'h020, 32'd1000, 1'b0);
    apb_expect(12'h020, 32'hFFFF_FFFF, 32'd512);
    apb_write(12'h024, 32'd0, 1'b0);
    apb_expect(12'h024, 32'hFFFF_FFFF, 32'd2);
    apb_write(12'h024, 32'd15, 1'b0);
    apb_write(12'h028, 32'd3, 1'b0);
    apb_write(12'h008, 32'h1234_5678, 1'b0);
    apb_expect(12'h008, 32'hFFFF_FFFF, 32'h1234_5670);
    apb_write(12'h00C, 32'hFFFF_FFAB, 1'b0);
    apb_expect(12'h00C, 32'hFFFF_FFFF, 32'h0000_00AB);
    if (u_dut.map_base != 36'hAB_1234_567) begin
      fail($sformatf("map base %h", u_dut.map_base));
    end
    apb_write(12'h020, XFER, 1'b0);
    repeat (8) @(negedge core_clk);
    if (u_dut.u_chan3.cfg_xfer_words != 10'(XFER) || u_dut.u_chan0.cfg_prog_every != 4'd15
        || u_dut.u_chan2.cfg_suspend_max != 2'd3) begin
      fail("configuration has not reached the partitions 8 cycles after the write");
    end
    apb_write(12'h000, 32'h3, 1'b0);
    apb_expect(12'h000, 32'hFFFF_FFFF, 32'h3);

    // traffic
    fork
      drive_requests(READS, 0);
      drive_commands();
      drive_program_data(COMMANDS);
      begin
        wait (cycle > 2000);
        poll_completions(1000);
      end
    join_any
    wait (completion_expected.size() == 0 && codewords_seen == READS);
    traffic_done = 1'b1;
    disable fork;
    traffic_done = 1'b0;
    $display("traffic: %0d codewords, %0d completions, cycle %0d", codewords_seen, completions_seen, cycle);
    for (int channel = 0; channel < 4; channel++) begin
      $display("channel %0d: %0d reads, %0d programs, %0d erases, %0d data words", channel,
               reads_to_channel[channel], programs_to_channel[channel], erases_to_channel[channel],
               words_to_channel[channel]);
    end

    // map updates reach the lookup once each, in order
    if (updates_sent.size() != updates_taken.size()) begin
      fail($sformatf("%0d map updates sent, %0d taken by the lookup", updates_sent.size(), updates_taken.size()));
    end else begin
      foreach (updates_sent[index]) begin
        if (updates_sent[index] != updates_taken[index]) begin
          fail($sformatf("map update %0d: sent %h, lookup took %h", index, updates_sent[index], updates_taken[index]));
        end
      end
    end
    $display("map updates: %0d", updates_taken.size());

    // CMD_ERROR from the illegal command
    apb_expect(12'h004, 32'h0000_0307, 32'h0000_0102);
    if (!apb_irq) begin
      fail("apb_irq low with CMD_ERROR set");
    end
    apb_write(12'h004, 32'h2, 1'b0);
    apb_expect(12'h004, 32'h0000_0007, 32'h0);
    apb_expect(12'h034, 32'hFFFF_FFFF, 32'h0);

    // the root gate closes when idle
    repeat (50) @(negedge core_clk);
    gated_edges = 0;
    repeat (200) @(negedge core_clk);
    if (gated_edges != 0) begin
      fail($sformatf("root gate open while idle: %0d edges in 200 cycles", gated_edges));
    end
    $display("idle: %0d gated edges in 200 cycles", gated_edges);

    // Work arriving at an idle top: a codeword drained one word in 30
    // cycles, and a program and an erase completing long after their data.
    dec_mode = 1;
    @(negedge core_clk);
    send_request({12'h0, 17'h0, 5'h0, 12'h0} | (46'h1 << 12), 2000);
    fork
      begin
        @(negedge core_clk);
        send_command(OP_PROGRAM, 16'h7000, {2'd2, 3'd5, 27'h123}, 34'h0);
        send_command(OP_ERASE, 16'h7001, {2'd3, 3'd6, 27'h456}, 34'h0);
      end
      drive_program_data(1);
    join
    repeat (200) @(negedge core_clk);
    dec_mode = 2;
    wait (codewords_seen == READS + 1);
    dec_mode = 0;
    poll_completions(completions_seen + 2);
    if (completion_expected.size() != 0) begin
      fail("wake test: completions missing");
      foreach (completion_expected[tag]) begin
        $display("missing completion %0h channel %0d erase %0d", tag, completion_expected[tag].channel,
                 completion_expected[tag].erase);
      end
    end

    // Erase hold: a load of the erased die accepted on the erase's own edge,
    // and one a cycle before, must reach the die queue ahead of it, parked
    // in every other round.
    for (int unsigned round = 0; round < 8; round++) begin
      logic [1:0] channel;
      logic [2:0] die;
      channel = 2'(round);
      die = 3'(round);
      repeat (30) @(negedge core_clk);
      park_every_load = round[0];
      fork
        begin
          send_request({29'h0, die, channel, 12'h0}, 3000 + 2 * round);
          send_request({29'h0, die, channel, 12'h0}, 3001 + 2 * round);
        end
        begin
          @(negedge core_clk);
          send_command(OP_ERASE, 16'h7100 + round, {channel, die, 27'h0}, 34'h0);
        end
      join
    end
    park_every_load = 1'b0;

    // and an update just ahead of an erase takes effect first
    for (int unsigned round = 0; round < 4; round++) begin
      repeat (30) @(negedge core_clk);
      send_command(OP_MAP_UPDATE, 0, 32'h1234_0000 + round, 34'h3_0000_0000 + round);
      send_command(OP_ERASE, 16'h7200 + round, {2'(round), 3'd1, 27'h0}, 34'h0);
    end
    wait (codewords_seen == READS + 17);
    poll_completions(completions_seen + 12);
    if (completion_expected.size() != 0) begin
      fail("erase hold test: completions missing");
    end
    $display("wake and erase hold: %0d codewords, %0d completions", codewords_seen, completions_seen);

    // AXI error
    @(negedge core_clk);
    u_dut.u_lookup.inject_axi_error = 1'b1;
    @(negedge core_clk);
    u_dut.u_lookup.inject_axi_error = 1'b0;
    repeat (4) @(negedge core_clk);
    apb_expect(12'h004, 32'h0000_0007, 32'h4);
    apb_write(12'h004, 32'h4, 1'b0);
    apb_expect(12'h004, 32'h0000_0007, 32'h0);

    // core reset in mid-traffic, with an APB access inside it
    fork
      drive_requests(40, 1000);
      begin
        repeat (60) @(negedge core_clk);
        fork
          reset_all(1'b1, 1'b0);
          begin
            repeat (3) @(negedge pclk);
            apb_read(12'h000, value, 1'b1);
            if (value != 0) begin
              fail("read during core reset returns data");
            end
          end
        join
      end
    join_any
    disable fork;
    req_valid = 1'b0;
    if (cmd_ready || pd_ready || req_ready) begin
      fail("a ready is high after core reset");
    end
    repeat (10) @(negedge pclk);
    apb_expect(12'h004, 32'h0000_0007, 32'h1);
    apb_expect(12'h000, 32'hFFFF_FFFF, 32'h0);
    apb_expect(12'h020, 32'hFFFF_FFFF, 32'd512);

    // presetn alone keeps the registers
    apb_write(12'h004, 32'h1, 1'b0);
    apb_write(12'h000, 32'h1, 1'b0);
    apb_write(12'h010, 32'h55, 1'b0);
    fork
      reset_all(1'b0, 1'b1);
      begin
        repeat (5) @(negedge pclk);
        apb_psel = 1'b1;
        apb_paddr = 12'h000;
        apb_pwrite = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
        repeat (10) begin
          @(negedge pclk);
          if (apb_pready) begin
            fail("pready high while presetn is asserted");
          end
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    repeat (4) @(negedge pclk);
    apb_expect(12'h004, 32'h0000_0001, 32'h1);
    apb_expect(12'h000, 32'hFFFF_FFFF, 32'h1);
    apb_expect(12'h010, 32'hFFFF_FFFF, 32'h55);

    // core reset while an access waits on the core side
    fork
      begin
        apb_access(1'b0, 12'h034, 32'h0, value, error_flag);
        if (!error_flag || value != 0) begin
          fail($sformatf("access cut by core reset: pslverr %0d data %h", error_flag, value));
        end
      end
      begin
        wait (u_dut.u_apb.waiting);
        core_rst_n = 1'b0;
        #300000;
        core_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge pclk);
    if (!apb_irq) begin
      fail("apb_irq low after core reset");
    end
    apb_expect(12'h004, 32'h0000_0001, 32'h1);
    apb_expect(12'h010, 32'hFFFF_FFFF, 32'h0100);

    if (errors == 0) begin
      $display("PASS tb_quad");
    end else begin
      $display("FAIL tb_quad: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000000;
    fail("timeout");
    $display("FAIL tb_quad: timeout with %0d codewords and %0d completions", codewords_seen, completions_seen);
    $finish;
  end

endmodule
