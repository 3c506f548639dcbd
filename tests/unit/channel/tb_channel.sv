// Unit bench of one channel partition against the channel's flash model:
// polls after reset, reads, a program read back, an erase behind a read,
// suspend and resume, failed and aborted programs, transmit and receive
// resets, and a random mix against the credits.
`timescale 1ns/1ps
module tb_channel;
  import ftl_pkg::*;
  import tb_flash_pkg::*;

  localparam int XFER = 4;
  localparam logic [1:0] CHANNEL = 2'd1;

  logic core_clk = 0;
  logic txclk = 0;
  logic rclk = 0;
  logic core_rst_n = 0;
  logic txrst_n = 0;
  logic rxrst_n = 0;

  always #0.4545ns core_clk = ~core_clk;
  always #0.625ns txclk = ~txclk;
  initial begin
    #0.3ns;
    forever #0.625ns rclk = ~rclk;
  end

  // partition pins
  logic [15:0] tx_dq;
  logic [3:0]  tx_ctrl;
  logic        txclk_fwd;
  logic [15:0] rx_dq;
  logic        rx_dv;
  logic        rd_valid = 0;
  logic [2:0]  rd_die = 0;
  logic [DIE_ADDR_W-1:0] rd_addr = 0;
  logic [TAG_W-1:0] rd_tag = 0;
  logic        pe_valid = 0;
  logic        pe_erase = 0;
  logic [2:0]  pe_die = 0;
  logic [DIE_ADDR_W-1:0] pe_addr = 0;
  logic [TAG_W-1:0] pe_tag = 0;
  logic        pd_valid = 0;
  logic [63:0] pd_data = 0;
  logic        pd_last = 0;
  logic        cw_valid;
  logic [63:0] cw_data;
  logic [TAG_W-1:0] cw_tag;
  logic        cw_last;
  logic [1:0]  cw_status;
  logic        cw_credit = 0;
  logic        cpl_valid;
  logic [TAG_W-1:0] cpl_tag;
  logic        cpl_erase;
  logic [1:0]  cpl_status;
  logic        cpl_credit = 0;
  logic        crd_rd_valid;
  logic [2:0]  crd_rd_die;
  logic        crd_pe_valid;
  logic [2:0]  crd_pe_die;
  logic        crd_pd_valid;
  logic [CHAN_CHAINS-1:0] scan_out;

  ftl_channel u_dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .txclk(txclk),
    .txrst_n(txrst_n),
    .tx_dq(tx_dq),
    .tx_ctrl(tx_ctrl),
    .txclk_fwd(txclk_fwd),
    .rclk(rclk),
    .rxrst_n(rxrst_n),
    .rx_dq(rx_dq),
    .rx_dv(rx_dv),
    .rd_valid(rd_valid),
    .rd_die(rd_die),
    .rd_addr(rd_addr),
    .rd_tag(rd_tag),
    .pe_valid(pe_valid),
    .pe_erase(pe_erase),
    .pe_die(pe_die),
    .pe_addr(pe_addr),
    .pe_tag(pe_tag),
    .pd_valid(pd_valid),
    .pd_data(pd_data),
    .pd_last(pd_last),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_tag(cw_tag),
    .cw_last(cw_last),
    .cw_status(cw_status),
    .cw_credit(cw_credit),
    .cpl_valid(cpl_valid),
    .cpl_tag(cpl_tag),
    .cpl_erase(cpl_erase),
    .cpl_status(cpl_status),
    .cpl_credit(cpl_credit),
    .crd_rd_valid(crd_rd_valid),
    .crd_rd_die(crd_rd_die),
    .crd_pe_valid(crd_pe_valid),
    .crd_pe_die(crd_pe_die),
    .crd_pd_valid(crd_pd_valid),
    .cfg_t_read(16'd2),
    .cfg_t_prog(16'd6),
    .cfg_t_erase(16'd10),
    .cfg_t_suspend(16'd1),
    .cfg_xfer_words(10'(XFER)),
    .cfg_prog_every(4'd4),
    .cfg_suspend_max(2'd2),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  logic fail_next_program = 0;
  int flash_errors;
  int beats_returned;
  int array_reads;
  int programs_done;
  int erases_done;

  tb_flash_channel u_flash (
    .txclk_fwd(txclk_fwd),
    .tx_dq(tx_dq),
    .tx_ctrl(tx_ctrl),
    .rclk(rclk),
    .rx_dq(rx_dq),
    .rx_dv(rx_dv),
    .channel(CHANNEL),
    .busy_read_ns(32'd100),
    .busy_prog_ns(32'd300),
    .busy_erase_ns(32'd500),
    .busy_suspend_ns(32'd50),
    .xfer_words(10'(XFER)),
    .phy_latency(6'd6),
    .fail_next_program(fail_next_program),
    .errors(flash_errors),
    .beats_returned(beats_returned),
    .array_reads(array_reads),
    .programs_done(programs_done),
    .erases_done(erases_done)
  );

  // expectations
  int failures = 0;
  int words_seen = 0;
  int aborted_words = 0;
  int truncated_words = 0;
  int crd_rd_count = 0;
  int crd_pe_count = 0;
  int crd_pd_count = 0;
  int completions = 0;
  int suspends = 0;
  int reads_sent = 0;
  int work_sent = 0;
  int words_sent = 0;
  int reads_open [8];
  int work_open [8];
  int words_open = 0;
  int reads_while_work = 0;
  int max_reads_while_work = 0;
  int resumes = 0;
  int recover_resumes = 0;
  logic [63:0] expected [int][$];
  int word_index [int];
  int cpl_expected [int];
  logic [2:0] programmed_die [$];
  logic [26:0] programmed_row [$];

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // Stimulus changes on the falling edge, away from the sampling edge.
  int cw_credits_owed = 0;
  bit hold_credits = 0;
  bit cpl_credit_due = 0;

  always @(negedge core_clk) begin
    if (!hold_credits && cw_credits_owed != 0) begin
      cw_credit <= 1;
      cw_credits_owed--;
    end else begin
      cw_credit <= 0;
    end
    cpl_credit <= cpl_credit_due;
  end

  // codeword words, credits returned one cycle later
  always @(posedge core_clk) begin
    if (cw_valid) begin
      cw_credits_owed++;
      words_seen++;
      if (cw_status == CW_ABORTED) begin
        aborted_words++;
        check(cw_last, "aborted word without cw_last");
        expected.delete(int'(cw_tag));
      end else if (cw_status == CW_TRUNCATED) begin
        truncated_words++;
        check(cw_last, "truncated word without cw_last");
        expected.delete(int'(cw_tag));
      end else begin
        check(cw_status == CW_GOOD, $sformatf("tag %0h status %0d", cw_tag, cw_status));
        check(expected.exists(int'(cw_tag)) && expected[int'(cw_tag)].size() != 0,
              $sformatf("unexpected word with tag %0h", cw_tag));
        if (expected.exists(int'(cw_tag)) && expected[int'(cw_tag)].size() != 0) begin
          check(cw_data == expected[int'(cw_tag)][0],
                $sformatf("tag %0h word data %0h, expected %0h", cw_tag, cw_data, expected[int'(cw_tag)][0]));
          void'(expected[int'(cw_tag)].pop_front());
          check(cw_last == (expected[int'(cw_tag)].size() == 0), $sformatf("tag %0h cw_last", cw_tag));
          if (expected[int'(cw_tag)].size() == 0) begin
            expected.delete(int'(cw_tag));
          end
        end
      end
    end
  end

  always @(posedge core_clk) begin
    cpl_credit_due = cpl_valid;
    if (cpl_valid) begin
      completions++;
      check(cpl_expected.exists(int'(cpl_tag)), $sformatf("unexpected completion tag %0h", cpl_tag));
      if (cpl_expected.exists(int'(cpl_tag))) begin
        check(int'(cpl_status) == cpl_expected[int'(cpl_tag)],
              $sformatf("completion tag %0h status %0d, expected %0d", cpl_tag, cpl_status,
                        cpl_expected[int'(cpl_tag)]));
        cpl_expected.delete(int'(cpl_tag));
      end
    end
    // program work waits for at most PROG_EVERY - 1 read grants
    if (u_dut.u_arbiter.work_waiting && u_dut.u_arbiter.any_grant) begin
      if (u_dut.u_arbiter.pick_work) begin
        reads_while_work = 0;
      end else begin
        reads_while_work++;
        max_reads_while_work = (reads_while_work > max_reads_while_work) ? reads_while_work
                                                                         : max_reads_while_work;
        check(reads_while_work <= 3, $sformatf("%0d read grants while program work waited", reads_while_work));
      end
    end else if (!u_dut.u_arbiter.work_waiting) begin
      reads_while_work = 0;
    end
    if (u_dut.u_arbiter.grant_suspend) suspends++;
    if (u_dut.u_arbiter.pick_work && (u_dut.u_die_ctrl.state[u_dut.u_arbiter.grant_die] == u_dut.u_die_ctrl.SUSPENDED)) resumes++;
    if (u_dut.u_arbiter.pick_urgent && (u_dut.u_die_ctrl.state[u_dut.u_arbiter.grant_die] == u_dut.u_die_ctrl.RECOVER)) recover_resumes++;
    if (crd_rd_valid) begin
      crd_rd_count++;
      reads_open[crd_rd_die]--;
    end
    if (crd_pe_valid) begin
      crd_pe_count++;
      work_open[crd_pe_die]--;
    end
    if (crd_pd_valid) begin
      crd_pd_count++;
      words_open--;
    end
  end

  // stimulus
  task automatic send_read(input logic [2:0] die, input logic [26:0] row, input logic [15:0] tag,
                           input bit programmed, input logic [31:0] seed);
    for (int i = 0; i < XFER; i++) begin
      expected[int'(tag)].push_back(programmed ? program_word(seed, i) : page_word(CHANNEL, die, row, i));
    end
    while (reads_open[die] >= RQ_DEPTH) @(negedge core_clk);
    reads_sent++;
    reads_open[die]++;
    @(negedge core_clk);
    rd_valid <= 1;
    rd_die <= die;
    rd_addr <= row;
    rd_tag <= tag;
    @(negedge core_clk);
    rd_valid <= 0;
  endtask

  task automatic send_work(input bit erase, input logic [2:0] die, input logic [26:0] row,
                           input logic [15:0] tag, input int status);
    cpl_expected[int'(tag)] = status;
    while (work_open[die] >= SLOTS) @(negedge core_clk);
    work_sent++;
    work_open[die]++;
    @(negedge core_clk);
    pe_valid <= 1;
    pe_erase <= erase;
    pe_die <= die;
    pe_addr <= row;
    pe_tag <= tag;
    @(negedge core_clk);
    pe_valid <= 0;
  endtask

  task automatic send_page(input logic [31:0] seed);
    for (int i = 0; i < XFER; i++) begin
      while (words_open >= PD_DEPTH) begin
        @(negedge core_clk);
        pd_valid <= 0;
      end
      words_sent++;
      words_open++;
      @(negedge core_clk);
      pd_valid <= 1;
      pd_data <= program_word(seed, i);
      pd_last <= (i == XFER - 1);
    end
    @(negedge core_clk);
    pd_valid <= 0;
    pd_last <= 0;
  endtask

  task automatic wait_quiet(input int limit);
    int waited = 0;
    while ((expected.size() != 0 || cpl_expected.size() != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    check(expected.size() == 0, $sformatf("%0d codewords still open", expected.size()));
    check(cpl_expected.size() == 0, $sformatf("%0d completions still open", cpl_expected.size()));
  endtask

  initial begin
    repeat (300) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n <= 1;
    txrst_n <= 1;
    rxrst_n <= 1;
    repeat (200) @(posedge core_clk);

    // reads on four dies, two on die 1
    send_read(3'd0, 27'h000100, 16'h1000, 0, 0);
    send_read(3'd1, 27'h000200, 16'h1001, 0, 0);
    send_read(3'd1, 27'h000201, 16'h1002, 0, 0);
    send_read(3'd5, 27'h123456, 16'h1003, 0, 0);
    send_read(3'd7, 27'h7FFFFFF, 16'h1004, 0, 0);
    wait_quiet(20000);
    $display("reads done at %0t", $time);

    // program, data after the command, then read it back
    send_work(0, 3'd2, 27'h000305, 16'h2000, CPL_PASS);
    send_page(32'hCAFE0001);
    wait_quiet(20000);
    send_read(3'd2, 27'h000305, 16'h1005, 1, 32'hCAFE0001);
    wait_quiet(20000);
    $display("program read back at %0t", $time);

    // erase behind a read of its die, then the erased page
    send_read(3'd3, 27'h000410, 16'h1006, 0, 0);
    send_work(1, 3'd3, 27'h000400, 16'h2001, CPL_PASS);
    wait_quiet(40000);
    for (int i = 0; i < XFER; i++) begin
      expected[int'(16'h1007)].push_back(ERASED_WORD);
    end
    reads_sent++;
    reads_open[3]++;
    @(negedge core_clk);
    rd_valid <= 1;
    rd_die <= 3'd3;
    rd_addr <= 27'h000410;
    rd_tag <= 16'h1007;
    @(negedge core_clk);
    rd_valid <= 0;
    wait_quiet(20000);
    $display("erase done at %0t", $time);

    // a long program with reads to its die behind it: suspends
    send_work(0, 3'd4, 27'h000500, 16'h2002, CPL_PASS);
    send_page(32'hCAFE0002);
    repeat (150) @(posedge core_clk);
    send_read(3'd4, 27'h000600, 16'h1008, 0, 0);
    wait_quiet(40000);
    $display("suspend case done at %0t", $time);

    // transmit reset while a read waits for its array-read time
    send_read(3'd6, 27'h000700, 16'h1009, 0, 0);
    repeat (30) @(posedge core_clk);
    u_flash.cut_allowed = 1;
    @(negedge core_clk);
    txrst_n <= 0;
    repeat (60) @(posedge core_clk);
    @(negedge core_clk);
    txrst_n <= 1;
    wait_quiet(40000);
    u_flash.cut_allowed = 0;
    check(aborted_words == 1, $sformatf("%0d aborted words, expected 1", aborted_words));
    send_read(3'd6, 27'h000701, 16'h100A, 0, 0);
    wait_quiet(20000);
    $display("transmit reset case done at %0t", $time);

    // Transmit reset while a program is suspended: the die stays suspended in
    // the flash, so the polls after the reset must resume it before the next
    // program, which the flash model would refuse.
    send_work(0, 3'd4, 27'h000F00, 16'h2010, CPL_ABORTED);
    send_page(32'hCAFE0010);
    repeat (150) @(posedge core_clk);
    send_read(3'd4, 27'h000F10, 16'h1012, 0, 0);
    wait (u_flash.suspended[4]);
    u_flash.cut_allowed = 1;
    @(negedge core_clk);
    txrst_n <= 0;
    repeat (60) @(posedge core_clk);
    @(negedge core_clk);
    txrst_n <= 1;
    wait_quiet(40000);
    u_flash.cut_allowed = 0;
    check(recover_resumes == 1, $sformatf("%0d resumes after the reset, expected 1", recover_resumes));
    send_work(0, 3'd4, 27'h000F01, 16'h2011, CPL_PASS);
    send_page(32'hCAFE0011);
    wait_quiet(40000);
    send_read(3'd4, 27'h000F01, 16'h1013, 1, 32'hCAFE0011);
    wait_quiet(20000);
    check(!u_flash.suspended[4], "die 4 still suspended");
    $display("transmit reset of a suspended program done at %0t", $time);

    // a read load on four dies with a program waiting
    send_work(0, 3'd4, 27'h000C40, 16'h2008, CPL_PASS);
    for (int i = 0; i < 2; i++) begin
      for (int d = 0; d < 8; d++) begin
        if (d != 4) begin
          send_read(3'(d), 27'(24'h000C00 + 8 * i + d), 16'(16'h3000 + 8 * i + d), 0, 0);
        end
      end
    end
    repeat (140) @(posedge core_clk);
    send_page(32'hCAFE0008);
    wait_quiet(40000);
    $display("read load with program work done at %0t, most reads while work waited %0d",
             $time, max_reads_while_work);

    // a program that the flash reports as failed
    fail_next_program = 1;
    send_work(0, 3'd1, 27'h000D00, 16'h2009, CPL_FAIL);
    send_page(32'hCAFE0009);
    fail_next_program = 0;
    wait_quiet(40000);
    $display("failed program done at %0t", $time);

    // receive reset while data-outs wait for codeword credits
    hold_credits = 1;
    send_read(3'd0, 27'h000800, 16'h100B, 0, 0);
    send_read(3'd1, 27'h000801, 16'h100C, 0, 0);
    send_read(3'd2, 27'h000802, 16'h100D, 0, 0);
    send_read(3'd3, 27'h000803, 16'h100E, 0, 0);
    repeat (400) @(posedge core_clk);
    @(negedge core_clk);
    rxrst_n <= 0;
    repeat (60) @(posedge core_clk);
    @(negedge core_clk);
    rxrst_n <= 1;
    hold_credits = 0;
    wait_quiet(40000);
    check(truncated_words >= 1, "no truncated word after the receive reset");
    send_read(3'd0, 27'h000900, 16'h100F, 0, 0);
    wait_quiet(20000);
    $display("receive reset case done at %0t: %0d truncated", $time, truncated_words);

    // receive reset with data-outs stalled on the bus and held in the operation FIFO
    hold_credits = 1;
    for (int d = 0; d < 8; d++) begin
      send_read(3'(d), 27'(24'h000E00 + d), 16'(16'h3100 + d), 0, 0);
    end
    repeat (600) @(posedge core_clk);
    u_flash.cut_allowed = 1;
    @(negedge core_clk);
    rxrst_n <= 0;
    repeat (60) @(posedge core_clk);
    @(negedge core_clk);
    rxrst_n <= 1;
    hold_credits = 0;
    wait_quiet(40000);
    u_flash.cut_allowed = 0;
    send_read(3'd2, 27'h000E10, 16'h3110, 0, 0);
    wait_quiet(20000);
    $display("receive reset with held data-outs done at %0t: %0d truncated", $time, truncated_words);

    // transmit reset in the middle of a program's page
    send_work(0, 3'd5, 27'h000A00, 16'h2003, CPL_ABORTED);
    for (int i = 0; i < 2; i++) begin
      words_sent++;
      words_open++;
      @(negedge core_clk);
      pd_valid <= 1;
      pd_data <= program_word(32'hCAFE0003, i);
      pd_last <= 0;
    end
    @(negedge core_clk);
    pd_valid <= 0;
    repeat (100) @(posedge core_clk);
    u_flash.cut_allowed = 1;
    @(negedge core_clk);
    txrst_n <= 0;
    repeat (60) @(posedge core_clk);
    @(negedge core_clk);
    txrst_n <= 1;
    for (int i = 2; i < XFER; i++) begin
      words_sent++;
      words_open++;
      @(negedge core_clk);
      pd_valid <= 1;
      pd_data <= program_word(32'hCAFE0003, i);
      pd_last <= (i == XFER - 1);
    end
    @(negedge core_clk);
    pd_valid <= 0;
    pd_last <= 0;
    wait_quiet(40000);
    u_flash.cut_allowed = 0;
    send_work(0, 3'd5, 27'h000A00, 16'h2004, CPL_PASS);
    send_page(32'hCAFE0004);
    wait_quiet(40000);
    send_read(3'd5, 27'h000A00, 16'h1010, 1, 32'hCAFE0004);
    wait_quiet(20000);
    $display("program cut by a transmit reset done at %0t", $time);

    // transmit reset with one program busy and the next one's page queued behind it
    send_work(0, 3'd6, 27'h000B00, 16'h2005, CPL_ABORTED);
    send_page(32'hCAFE0005);
    send_work(0, 3'd6, 27'h000B01, 16'h2006, CPL_ABORTED);
    send_page(32'hCAFE0006);
    send_work(0, 3'd7, 27'h000B02, 16'h2007, CPL_PASS);
    repeat (150) @(posedge core_clk);
    u_flash.cut_allowed = 1;
    @(negedge core_clk);
    txrst_n <= 0;
    repeat (60) @(posedge core_clk);
    @(negedge core_clk);
    txrst_n <= 1;
    repeat (100) @(posedge core_clk);
    send_page(32'hCAFE0007);
    wait_quiet(40000);
    u_flash.cut_allowed = 0;
    send_read(3'd7, 27'h000B02, 16'h1011, 1, 32'hCAFE0007);
    wait_quiet(20000);
    $display("queued program aborted by a transmit reset done at %0t", $time);

    // random mix against the credits: reads of pages never written, programs
    // of fresh pages, erases of blocks never read
    for (int i = 0; i < 400; i++) begin
      int pick;
      logic [2:0] die;
      pick = $urandom_range(99);
      die = 3'($urandom_range(7));
      if (pick < 75) begin
        send_read(die, 27'(32'h0100000 + $urandom_range(16'hFFFF)), 16'(16'h4000 + i), 0, 0);
      end else if (pick < 92) begin
        programmed_die.push_back(die);
        programmed_row.push_back(27'(32'h0200000 + i));
        send_work(0, die, 27'(32'h0200000 + i), 16'(16'h5000 + i), CPL_PASS);
        send_page(32'(32'h10000 + i));
      end else begin
        send_work(1, die, 27'(32'h0400000 + (i << 8)), 16'(16'h6000 + i), CPL_PASS);
      end
      repeat ($urandom_range(4)) @(negedge core_clk);
    end
    wait_quiet(400000);
    for (int k = 0; k < programmed_row.size(); k++) begin
      send_read(programmed_die[k], programmed_row[k], 16'(16'h7000 + k), 1,
                32'(32'h10000 + (programmed_row[k] - 27'h0200000)));
    end
    wait_quiet(100000);
    $display("random mix done at %0t: %0d programs read back, most reads while work waited %0d",
             $time, programmed_row.size(), max_reads_while_work);

    repeat (200) @(posedge core_clk);
    check(crd_rd_count == reads_sent, $sformatf("%0d read credits, expected %0d", crd_rd_count, reads_sent));
    check(suspends >= 1, "no suspend granted");
    check(crd_pe_count == work_sent, $sformatf("%0d slot credits, expected %0d", crd_pe_count, work_sent));
    check(crd_pd_count == words_sent, $sformatf("%0d data credits, expected %0d", crd_pd_count, words_sent));
    check(flash_errors == 0, $sformatf("%0d flash model errors", flash_errors));
    $display("words %0d completions %0d array reads %0d programs %0d erases %0d suspends %0d resumes %0d",
             words_seen, completions, array_reads, programs_done, erases_done, suspends, resumes);
    if (failures == 0) begin
      $display("PASS tb_channel");
    end else begin
      $display("FAIL tb_channel: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_channel: timeout");
    $finish;
  end

endmodule
