// Smoke bench of the flash channel model
`timescale 1ns/1ps
module flash_smoke;
  import tb_flash_pkg::*;

  localparam logic [1:0] CHANNEL = 2'd2;
  localparam int XFER = 4;

  logic        txclk = 0;
  logic        rclk = 0;
  logic [15:0] tx_dq = '0;
  logic [3:0]  tx_ctrl = 4'b0001;
  logic [15:0] rx_dq;
  logic        rx_dv;
  logic        fail_next_program = 0;
  int          errors;
  int          beats_returned;
  int          array_reads;
  int          programs_done;
  int          erases_done;

  int          failures = 0;
  logic [15:0] captured[$];

  always #0.625ns txclk = ~txclk;

  initial begin
    #0.3ns;
    forever #0.625ns rclk = ~rclk;
  end

  tb_flash_channel u_flash (
    .txclk_fwd         (txclk),
    .tx_dq             (tx_dq),
    .tx_ctrl           (tx_ctrl),
    .rclk              (rclk),
    .rx_dq             (rx_dq),
    .rx_dv             (rx_dv),
    .channel           (CHANNEL),
    .busy_read_ns      (32'd200),
    .busy_prog_ns      (32'd1000),
    .busy_erase_ns     (32'd2000),
    .busy_suspend_ns   (32'd100),
    .xfer_words        (10'(XFER)),
    .phy_latency       (6'd6),
    .fail_next_program (fail_next_program),
    .errors            (errors),
    .beats_returned    (beats_returned),
    .array_reads       (array_reads),
    .programs_done     (programs_done),
    .erases_done       (erases_done)
  );

  always @(posedge rclk) begin
    if (rx_dv) begin
      captured.push_back(rx_dq);
    end
  end

  // bus cycles
  // launched on the rising edge, as the block does
  task automatic drive(input logic [3:0] ctrl, input logic [15:0] value);
    @(posedge txclk);
    tx_ctrl = ctrl;
    tx_dq = value;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(4'b0001, 16'd0);
  endtask

  task automatic held(input int cycles);
    repeat (cycles) drive(4'b0000, 16'd0);
  endtask

  task automatic command(input logic [7:0] value);
    drive(4'b0010, {8'd0, value});
  endtask

  task automatic address(input logic [7:0] value);
    drive(4'b0100, {8'd0, value});
  endtask

  task automatic request();
    drive(4'b1000, 16'd0);
  endtask

  task automatic select(input int die);
    command(8'hE1);
    address(8'(die));
  endtask

  task automatic row_cycles(input logic [26:0] row);
    address(row[7:0]);
    address(row[15:8]);
    address(row[23:16]);
    address({5'd0, row[26:24]});
  endtask

  // operations
  task automatic wait_returns(input int count);
    while (captured.size() < count) begin
      @(posedge rclk);
    end
  endtask

  task automatic status(input int die, output logic [7:0] value);
    captured.delete();
    select(die);
    command(8'h70);
    repeat (4) request();
    idle(1);
    wait_returns(4);
    value = captured[0][7:0];
  endtask

  task automatic poll_ready(input int die, output logic [7:0] value);
    do begin
      status(die, value);
    end while (!value[STATUS_READY]);
  endtask

  task automatic array_read(input int die, input logic [26:0] row);
    select(die);
    command(8'h00);
    address(8'd0);
    address(8'd0);
    row_cycles(row);
    command(8'h30);
    idle(1);
  endtask

  task automatic data_out(input int die, output logic [63:0] words[$]);
    captured.delete();
    select(die);
    command(8'h05);
    address(8'd0);
    address(8'd0);
    command(8'hE0);
    for (int beat = 0; beat < 4 * XFER; beat++) begin
      request();
      if (beat == 5) begin
        held(3);
      end
    end
    idle(1);
    wait_returns(4 * XFER);
    words.delete();
    for (int word = 0; word < XFER; word++) begin
      words.push_back({captured[4 * word + 3], captured[4 * word + 2],
                       captured[4 * word + 1], captured[4 * word]});
    end
  endtask

  task automatic program_page(input int die, input logic [26:0] row, input logic [31:0] seed);
    logic [63:0] word;
    select(die);
    command(8'h80);
    address(8'd0);
    address(8'd0);
    row_cycles(row);
    for (int index = 0; index < XFER; index++) begin
      word = program_word(seed, index);
      for (int beat = 0; beat < 4; beat++) begin
        drive(4'b0110, word[16 * beat +: 16]);
      end
      if (index == 1) begin
        held(2);
      end
    end
    command(8'h10);
    idle(1);
  endtask

  task automatic erase(input int die, input logic [26:0] row);
    select(die);
    command(8'h60);
    row_cycles(row);
    command(8'hD0);
    idle(1);
  endtask

  task automatic single(input int die, input logic [7:0] value);
    select(die);
    command(value);
    idle(1);
  endtask

  // checks
  task automatic expect_status(input string what, input logic [7:0] value, input logic [7:0] wanted);
    if (value !== wanted) begin
      $display("FAIL %s: status 0x%02h, expected 0x%02h", what, value, wanted);
      failures++;
    end
  endtask

  task automatic read_and_compare(input string what, input int die, input logic [26:0] row,
                                  input int kind, input logic [31:0] seed);
    logic [63:0] words[$];
    logic [63:0] wanted;
    logic [7:0]  value;
    array_read(die, row);
    poll_ready(die, value);
    data_out(die, words);
    for (int index = 0; index < XFER; index++) begin
      case (kind)
        0: wanted = page_word(CHANNEL, 3'(die), row, index);
        1: wanted = program_word(seed, index);
        default: wanted = ERASED_WORD;
      endcase
      if (words[index] !== wanted) begin
        $display("FAIL %s: word %0d is %h, expected %h", what, index, words[index], wanted);
        failures++;
      end
    end
  endtask

  task automatic expect_errors(input string what, input int wanted);
    idle(2);
    if (errors != wanted) begin
      $display("FAIL %s: model counted %0d faults, expected %0d", what, errors, wanted);
      failures++;
    end
    else begin
      $display("flagged as expected: %s (%0d faults so far)", what, errors);
    end
  endtask

  // page_word and program_word against vectors written by the reference model
  task automatic check_vectors(input string path);
    logic [127:0] vectors[bit [15:0]];
    logic [63:0]  wanted;
    logic [63:0]  got;
    $readmemh(path, vectors);
    if (vectors.size() == 0) begin
      $display("FAIL no pattern vectors in %s", path);
      failures++;
      return;
    end
    foreach (vectors[index]) begin
      wanted = vectors[index][63:0];
      if (vectors[index][127:124] == 4'h1) begin
        got = page_word(vectors[index][121:120], vectors[index][118:116],
                        vectors[index][106:80], int'(vectors[index][79:64]));
      end
      else begin
        got = program_word(vectors[index][111:80], int'(vectors[index][79:64]));
      end
      if (got !== wanted) begin
        $display("FAIL vector %0d: %h, reference model %h", index, got, wanted);
        failures++;
      end
    end
    $display("pattern vectors checked: %0d", vectors.size());
  endtask

  task automatic legal_run();
    logic [7:0] value;

    status(0, value);
    expect_status("status of an idle die", value, 8'h40);

    read_and_compare("unwritten page", 2, 27'h0012345, 0, 0);

    program_page(3, 27'h0000105, 32'd7);
    status(3, value);
    expect_status("status right after program", value, 8'h00);
    poll_ready(3, value);
    expect_status("program pass", value, 8'h40);
    read_and_compare("programmed page", 3, 27'h0000105, 1, 32'd7);

    erase(3, 27'h0000100);
    poll_ready(3, value);
    read_and_compare("erased programmed page", 3, 27'h0000105, 2, 0);
    read_and_compare("erased page", 3, 27'h00001FF, 2, 0);
    read_and_compare("next block untouched", 3, 27'h0000200, 0, 0);

    // suspend a program, read the die, resume
    program_page(4, 27'h0000200, 32'd9);
    #100ns;
    single(4, 8'hB0);
    status(4, value);
    expect_status("suspend running", value, 8'h00);
    #150ns;
    read_and_compare("read of a suspended die", 4, 27'h0000300, 0, 0);
    single(4, 8'hB1);
    poll_ready(4, value);
    expect_status("program after resume", value, 8'h40);
    read_and_compare("program done after resume", 4, 27'h0000200, 1, 32'd9);

    // suspend an erase and read a page of the same block
    erase(6, 27'h0000400);
    #50ns;
    single(6, 8'hB0);
    #150ns;
    read_and_compare("read of the block a suspended erase removes", 6, 27'h0000405, 0, 0);
    single(6, 8'hB1);
    poll_ready(6, value);
    read_and_compare("erase done after resume", 6, 27'h0000405, 2, 0);

    // the block's timer runs longer than the flash, so a late suspend is taken
    program_page(7, 27'h0000010, 32'd11);
    #1100ns;
    single(7, 8'hB0);
    #150ns;
    single(7, 8'hB1);
    poll_ready(7, value);
    expect_status("late suspend", value, 8'h40);

    // failing program
    fail_next_program = 1;
    #5ns;
    fail_next_program = 0;
    program_page(5, 27'h0000020, 32'd13);
    poll_ready(5, value);
    expect_status("failing program", value, 8'h41);
    read_and_compare("failed program leaves the page", 5, 27'h0000020, 0, 0);
    program_page(5, 27'h0000021, 32'd14);
    poll_ready(5, value);
    expect_status("fail bit cleared by a passing program", value, 8'h40);

    idle(4);
    $display("counters: errors %0d, beats %0d, array reads %0d, programs %0d, erases %0d, late suspends %0d",
             errors, beats_returned, array_reads, programs_done, erases_done, u_flash.late_suspends);
    if (errors != 0 || array_reads != 10 || programs_done != 5 || erases_done != 2 ||
        u_flash.late_suspends != 1 || beats_returned != 4 * u_flash.status_reads + 10 * 4 * XFER) begin
      $display("FAIL counters");
      failures++;
    end
  endtask

  task automatic illegal_run();
    logic [7:0] value;
    int         expected;
    expected = 0;

    single(0, 8'h55);
    expected++;
    expect_errors("unknown command byte", expected);

    request();
    expected++;
    expect_errors("data-out request with nothing pending", expected);

    drive(4'b0110, 16'h1234);
    expected++;
    expect_errors("data-in beat outside a program", expected);

    drive(4'b1001, 16'd0);
    expected++;
    expect_errors("illegal tx_ctrl code", expected);

    command(8'h70);
    expected++;
    expect_errors("status command without a volume select", expected);

    select(1);
    command(8'h00);
    address(8'd0);
    address(8'd0);
    address(8'd1);
    address(8'd2);
    address(8'd3);
    command(8'h30);
    expected++;
    expect_errors("array read with five address cycles", expected);

    array_read(1, 27'h0000040);
    array_read(1, 27'h0000041);
    expected++;
    expect_errors("array read to a busy die", expected);
    poll_ready(1, value);

    single(2, 8'hB0);
    expected++;
    expect_errors("suspend to an idle die", expected);

    single(2, 8'hB1);
    expected++;
    expect_errors("resume to a die that is not suspended", expected);

    single(1, 8'h05);
    expected++;
    expect_errors("data-out setup cut by an idle cycle", expected);

    select(1);
    command(8'h05);
    address(8'd0);
    address(8'd0);
    command(8'hE0);
    repeat (4 * XFER + 1) request();
    expected++;
    expect_errors("one data-out request more than the page", expected);

    select(3);
    command(8'h80);
    repeat (6) address(8'd0);
    repeat (5) drive(4'b0110, 16'hAAAA);
    idle(1);
    expected++;
    expect_errors("program cut by an idle cycle", expected);

    u_flash.cut_allowed = 1;
    select(3);
    command(8'h80);
    repeat (6) address(8'd0);
    repeat (5) drive(4'b0110, 16'hAAAA);
    idle(2);
    u_flash.cut_allowed = 0;
    expect_errors("program cut while cuts are allowed (no fault)", expected);
    if (u_flash.sequences_cut != 1) begin
      $display("FAIL cut count %0d", u_flash.sequences_cut);
      failures++;
    end
  endtask

  initial begin
    string path;
    idle(4);
    if ($value$plusargs("vectors=%s", path)) begin
      check_vectors(path);
    end
    if ($test$plusargs("illegal")) begin
      illegal_run();
    end
    else begin
      legal_run();
    end
    if (failures == 0) begin
      $display("PASS flash_smoke");
    end
    else begin
      $display("FAIL flash_smoke: %0d failures", failures);
    end
    $finish;
  end

endmodule
