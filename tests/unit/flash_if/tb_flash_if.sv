// Unit bench of ch_flash_if against a small flash and PHY model. The model
// decodes the bus cycles, checks each sequence against the interface tables
// and answers every data-out request with one beat after 1 to 32 rclk cycles.
`timescale 1ps / 1ps

module tb_flash_if;
  import ftl_pkg::*;

  localparam int CORE_PERIOD = 909;
  localparam int TX_PERIOD = 1250;

  logic core_clk = 1'b0;
  logic txclk = 1'b0;
  logic rclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic txrst_n = 1'b0;
  logic rxrst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(TX_PERIOD / 2) txclk = ~txclk;
  initial begin
    #437;
    forever #(TX_PERIOD / 2) rclk = ~rclk;
  end

  // core reset as the partition gives it: synchronized, used synchronously
  logic core_rst_sync_n;
  ftl_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_sync_n)
  );

  logic                  op_valid = 1'b0;
  logic                  op_ready;
  logic [2:0]            op_kind = '0;
  logic [2:0]            op_die = '0;
  logic [DIE_ADDR_W-1:0] op_addr = '0;
  logic [XFER_W-1:0]     op_words = '0;
  logic                  ev_valid;
  logic [1:0]            ev_kind;
  logic [2:0]            ev_die;
  logic                  pdf_valid = 1'b0;
  logic                  pdf_ready;
  logic [63:0]           pdf_data = '0;
  logic                  pdf_last = 1'b0;
  logic                  pdf_pop;
  logic                  pdf_active;
  logic                  pdf_flush = 1'b0;
  logic                  cwf_valid;
  logic                  cwf_ready;
  logic [63:0]           cwf_data;
  logic                  tx_in_reset;
  logic                  rx_in_reset;
  logic [15:0]           tx_dq;
  logic [3:0]            tx_ctrl;
  logic                  txclk_fwd;
  logic [15:0]           rx_dq = '0;
  logic                  rx_dv = 1'b0;
  logic                  busy;

  ch_flash_if dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .txclk(txclk),
    .txrst_n(txrst_n),
    .rclk(rclk),
    .rxrst_n(rxrst_n),
    .test_mode(1'b0),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_die(op_die),
    .op_addr(op_addr),
    .op_words(op_words),
    .ev_valid(ev_valid),
    .ev_kind(ev_kind),
    .ev_die(ev_die),
    .pdf_valid(pdf_valid),
    .pdf_ready(pdf_ready),
    .pdf_data(pdf_data),
    .pdf_last(pdf_last),
    .pdf_pop(pdf_pop),
    .pdf_active(pdf_active),
    .pdf_flush(pdf_flush),
    .cwf_valid(cwf_valid),
    .cwf_ready(cwf_ready),
    .cwf_data(cwf_data),
    .tx_in_reset(tx_in_reset),
    .rx_in_reset(rx_in_reset),
    .tx_dq(tx_dq),
    .tx_ctrl(tx_ctrl),
    .txclk_fwd(txclk_fwd),
    .rx_dq(rx_dq),
    .rx_dv(rx_dv),
    .busy(busy)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // beat pattern of a page register
  function automatic logic [15:0] beat_value(input logic [2:0] die, input logic [DIE_ADDR_W-1:0] page,
                                             input int index);
    return page[15:0] ^ {die, 13'(index)} ^ 16'(page[26:16] * 7);
  endfunction

  function automatic logic [63:0] word_value(input logic [2:0] die, input logic [DIE_ADDR_W-1:0] page,
                                             input int index);
    return {beat_value(die, page, 4 * index + 3), beat_value(die, page, 4 * index + 2),
            beat_value(die, page, 4 * index + 1), beat_value(die, page, 4 * index)};
  endfunction

  // flash and PHY model
  typedef enum int {BUS_COMMAND, BUS_ADDRESS, BUS_DATA_IN, BUS_DATA_OUT} bus_kind_t;

  bus_kind_t             sequence_kinds[$];
  logic [15:0]           sequence_values[$];
  logic [DIE_ADDR_W-1:0] page_register[8];
  int                    max_latency = 32;
  int                    fixed_latency = 0;
  longint                rclk_count = 0;
  longint                tx_count = 0;
  longint                return_times[$];
  logic [15:0]           return_beats[$];
  longint                last_return_time = 0;
  int                    sequences_seen = 0;
  string                 sequence_log[$];
  logic [15:0]           data_in_beats[$];
  int                    request_index = 0;
  longint                first_request_cycle = 0;
  longint                last_request_cycle = 0;
  int                    reset_at_request = -1;
  logic                  held_inside_word = 1'b0;
  int                    word_request_phase = 0;

  function automatic string describe_sequence();
    string text = "";
    for (int index = 0; index < sequence_kinds.size(); index++) begin
      text = {text, $sformatf("%0d:%h ", sequence_kinds[index], sequence_values[index])};
    end
    return text;
  endfunction

  // Checks a whole sequence at its closing idle cycle. A data-out or status
  // read may end early (receive or transmit reset), other kinds may end
  // early only at a transmit reset.
  task automatic close_sequence();
    int count = sequence_kinds.size();
    logic [2:0] die;
    logic [7:0] command;
    logic [DIE_ADDR_W-1:0] row;
    string name;
    if (count == 0) begin
      return;
    end
    sequences_seen++;
    if (count < 3 || sequence_kinds[0] != BUS_COMMAND || sequence_values[0] != 16'h00E1
        || sequence_kinds[1] != BUS_ADDRESS || sequence_values[1] > 7 || sequence_kinds[2] != BUS_COMMAND) begin
      if (txrst_n) begin
        fail($sformatf("sequence without volume select: %s", describe_sequence()));
      end
      sequence_kinds.delete();
      sequence_values.delete();
      return;
    end
    die = sequence_values[1][2:0];
    command = sequence_values[2][7:0];
    name = "";
    case (command)
      8'h70: begin
        name = $sformatf("status %0d requests %0d", die, count - 3);
      end
      8'h00: begin
        row = {sequence_values[8][2:0], sequence_values[7][7:0], sequence_values[6][7:0], sequence_values[5][7:0]};
        if (count != 10 || sequence_values[3] != 0 || sequence_values[4] != 0 || sequence_values[9] != 16'h0030
            || sequence_values[8][7:3] != 0) begin
          fail($sformatf("bad array read: %s", describe_sequence()));
        end
        page_register[die] = row;
        name = $sformatf("read %0d %h", die, row);
      end
      8'h05: begin
        if (sequence_values[3] != 0 || sequence_values[4] != 0 || sequence_values[5] != 16'h00E0) begin
          fail($sformatf("bad data-out: %s", describe_sequence()));
        end
        name = $sformatf("dataout %0d requests %0d", die, count - 6);
      end
      8'h80: begin
        row = {sequence_values[8][2:0], sequence_values[7][7:0], sequence_values[6][7:0], sequence_values[5][7:0]};
        if (sequence_values[count - 1] != 16'h0010 || sequence_kinds[count - 1] != BUS_COMMAND) begin
          fail($sformatf("bad program end: %s", describe_sequence()));
        end
        name = $sformatf("program %0d %h beats %0d", die, row, count - 10);
      end
      8'h60: begin
        row = {sequence_values[6][2:0], sequence_values[5][7:0], sequence_values[4][7:0], sequence_values[3][7:0]};
        if (count != 8 || sequence_values[7] != 16'h00D0) begin
          fail($sformatf("bad erase: %s", describe_sequence()));
        end
        name = $sformatf("erase %0d %h", die, row);
      end
      8'hB0: name = $sformatf("suspend %0d", die);
      8'hB1: name = $sformatf("resume %0d", die);
      default: fail($sformatf("unknown command: %s", describe_sequence()));
    endcase
    sequence_log.push_back(name);
    sequence_kinds.delete();
    sequence_values.delete();
  endtask

  // bus sampled in the middle of each txclk cycle
  always @(negedge txclk) begin
    tx_count++;
    if (!txrst_n || !core_rst_n) begin
      sequence_kinds.delete();
      sequence_values.delete();
    end
    case (tx_ctrl)
      4'b0001: begin
        if (tx_dq != 0) fail("data on an idle cycle");
        close_sequence();
        word_request_phase = 0;
      end
      4'b0000: begin
        if (tx_dq != 0) fail("data on a held cycle");
        if (word_request_phase != 0) held_inside_word = 1'b1;
      end
      4'b0010: begin
        if (tx_dq[15:8] != 0) fail("upper byte on a command cycle");
        sequence_kinds.push_back(BUS_COMMAND);
        sequence_values.push_back(tx_dq);
      end
      4'b0100: begin
        if (tx_dq[15:8] != 0) fail("upper byte on an address cycle");
        sequence_kinds.push_back(BUS_ADDRESS);
        sequence_values.push_back(tx_dq);
      end
      4'b0110: begin
        sequence_kinds.push_back(BUS_DATA_IN);
        sequence_values.push_back(tx_dq);
        data_in_beats.push_back(tx_dq);
      end
      4'b1000: begin
        logic [2:0] die;
        longint due;
        int beat_index;
        if (tx_dq != 0) fail("data on a data-out request");
        sequence_kinds.push_back(BUS_DATA_OUT);
        sequence_values.push_back(16'h0000);
        die = sequence_values[1][2:0];
        if (request_index == 0) first_request_cycle = tx_count;
        last_request_cycle = tx_count;
        word_request_phase = (word_request_phase + 1) % 4;
        if (sequence_values[2][7:0] == 8'h70) begin
          beat_index = sequence_kinds.size() - 4;
        end else begin
          beat_index = sequence_kinds.size() - 7;
        end
        due = rclk_count + (fixed_latency != 0 ? fixed_latency : $urandom_range(max_latency, 1));
        if (due <= last_return_time) due = last_return_time + 1;
        last_return_time = due;
        return_times.push_back(due);
        if (sequence_values[2][7:0] == 8'h70) begin
          return_beats.push_back(beat_index == 0 ? 16'h0040 : 16'h0000);
        end else begin
          return_beats.push_back(beat_value(die, page_register[die], beat_index));
        end
        if (request_index == reset_at_request) begin
          fork
            begin
              #300;
              txrst_n = 1'b0;
              #40000;
              txrst_n = 1'b1;
            end
          join_none
        end
        request_index++;
      end
      default: fail($sformatf("illegal bus code %b", tx_ctrl));
    endcase
  end

  // returned beats, driven away from the rclk edge
  always @(negedge rclk) begin
    rclk_count++;
    rx_dv <= 1'b0;
    rx_dq <= $urandom();
    if (return_times.size() != 0 && return_times[0] <= rclk_count) begin
      void'(return_times.pop_front());
      rx_dv <= 1'b1;
      rx_dq <= return_beats.pop_front();
    end
  end

  int tx_gated_edges = 0;
  int rx_gated_edges = 0;

  always @(posedge dut.tx_gated_clk) tx_gated_edges++;
  always @(posedge dut.rx_gated_clk) rx_gated_edges++;

  // core-side monitors
  int          pop_every = 1;
  int          pop_phase = 0;
  logic [63:0] words_received[$];
  int          events_issued[8];
  int          events_done[8];
  int          pdf_pops = 0;

  assign cwf_ready = (pop_phase == 0);

  // bench inputs change away from the core clock edge
  always @(posedge core_clk) begin
    #100;
    pop_phase = (pop_phase + 1) % pop_every;
  end

  always @(negedge core_clk) begin
    if (cwf_valid && cwf_ready) words_received.push_back(cwf_data);
    if (ev_valid) begin
      if (ev_kind == 2'd0) events_issued[ev_die]++;
      else if (ev_kind == 2'd1) events_done[ev_die]++;
      else fail("unknown event kind");
    end
    if (pdf_pop) pdf_pops++;
  end

  // no valid or ready on a FIFO side while the other side is in reset
  always @(negedge core_clk) begin
    if (!dut.tx_rst_n && (op_ready || pdf_ready || ev_valid)) fail("core side open while txclk side in reset");
    if (pdf_ready && !pdf_active) fail("program-data FIFO ready while its write side is down");
    if (!dut.rx_rst_n && cwf_valid) fail("core side open while rclk side in reset");
  end

  always @(negedge txclk) begin
    if (!dut.core_tx_rst_n && (dut.op_read_valid || dut.pd_read_valid || dut.ev_write_ready)) begin
      fail("txclk side open while core side in reset");
    end
  end

  always @(negedge rclk) begin
    if (!dut.core_rx_rst_n && dut.cw_write_ready) fail("rclk side open while core side in reset");
  end

  // core-side drivers
  task automatic push_op(input logic [2:0] kind, input logic [2:0] die, input logic [DIE_ADDR_W-1:0] addr,
                         input int words);
    @(negedge core_clk);
    op_valid = 1'b1;
    op_kind = kind;
    op_die = die;
    op_addr = addr;
    op_words = XFER_W'(words);
    while (!op_ready) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    #100;
    op_valid = 1'b0;
  endtask

  task automatic push_data(input logic [63:0] data, input logic last);
    @(negedge core_clk);
    pdf_valid = 1'b1;
    pdf_data = data;
    pdf_last = last;
    while (!pdf_ready) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    #100;
    pdf_valid = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_words(input int count, input int limit);
    int waited = 0;
    while (words_received.size() < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (words_received.size() < count) fail($sformatf("only %0d of %0d words", words_received.size(), count));
  endtask

  task automatic wait_events(input int die, input int issued, input int done, input int limit);
    int waited = 0;
    while ((events_issued[die] < issued || events_done[die] < done) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (events_issued[die] != issued || events_done[die] != done) begin
      fail($sformatf("die %0d events issued %0d done %0d, expected %0d %0d", die, events_issued[die],
                     events_done[die], issued, done));
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (waited < limit && (busy || tx_in_reset || rx_in_reset)) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(50);
  endtask

  task automatic check_words(input logic [2:0] die, input logic [DIE_ADDR_W-1:0] page, input int count,
                             input string name);
    int mismatches = 0;
    for (int index = 0; index < count; index++) begin
      if (words_received[index] != word_value(die, page, index)) mismatches++;
    end
    if (mismatches != 0) fail($sformatf("%s: %0d of %0d words wrong", name, mismatches, count));
  endtask

  task automatic check_log(input string expected);
    if (sequence_log.size() == 0) begin
      fail($sformatf("no sequence, expected %s", expected));
    end else begin
      string seen = sequence_log.pop_front();
      if (seen != expected) fail($sformatf("sequence '%s', expected '%s'", seen, expected));
    end
  endtask

  task automatic report(input string name);
    $display("%-36s errors so far %0d  (t = %0d ns)", name, errors, $time / 1000);
  endtask

  localparam logic [DIE_ADDR_W-1:0] PAGE_A = 27'h5ABCDEF;
  localparam logic [DIE_ADDR_W-1:0] PAGE_B = 27'h0123456;

  initial begin
    logic [63:0] program_words[4];
    int count;

    // reset, all three together
    #250000;
    core_rst_n = 1'b1;
    txrst_n = 1'b1;
    rxrst_n = 1'b1;
    wait_idle(2000);
    if (tx_in_reset || rx_in_reset) fail("still in reset");
    if (tx_ctrl != 4'b0001) fail("bus not idle after reset");
    report("reset");

    // status read
    push_op(3'd0, 3'd3, '0, 0);
    wait_words(1, 500);
    wait_events(3, 0, 1, 200);
    if (words_received.size() != 1 || words_received[0][15:0] != 16'h0040) fail("status word");
    check_log("status 3 requests 4");
    words_received.delete();
    report("status read");

    // array read
    push_op(3'd1, 3'd2, PAGE_A, 0);
    wait_events(2, 1, 0, 200);
    wait_idle(200);
    check_log($sformatf("read 2 %h", PAGE_A));
    report("array read");

    // data-out with the core side popping one word in 23 cycles
    pop_every = 23;
    push_op(3'd2, 3'd2, '0, 64);
    wait_words(64, 20000);
    wait_events(2, 1, 1, 200);
    check_words(3'd2, PAGE_A, 64, "slow data-out");
    check_log("dataout 2 requests 256");
    words_received.delete();
    pop_every = 1;
    report("data-out, slow pop");

    // long data-out at the worst latency, popped at once: no held cycle
    fixed_latency = 32;
    push_op(3'd1, 3'd4, PAGE_B, 0);
    wait_events(4, 1, 0, 200);
    request_index = 0;
    held_inside_word = 1'b0;
    push_op(3'd2, 3'd4, '0, 128);
    wait_words(128, 20000);
    wait_events(4, 1, 1, 200);
    check_words(3'd4, PAGE_B, 128, "streaming data-out");
    if (last_request_cycle - first_request_cycle != 4 * 128 - 1) begin
      fail($sformatf("streaming data-out took %0d cycles for %0d requests",
                     last_request_cycle - first_request_cycle + 1, 4 * 128));
    end
    $display("  streaming: %0d requests in %0d txclk cycles", 4 * 128,
             last_request_cycle - first_request_cycle + 1);
    check_log($sformatf("read 4 %h", PAGE_B));
    check_log("dataout 4 requests 512");
    words_received.delete();
    fixed_latency = 0;
    report("data-out, streaming");

    // program with data arriving slowly
    for (int index = 0; index < 4; index++) begin
      program_words[index] = {$urandom(), $urandom()};
    end
    data_in_beats.delete();
    pdf_pops = 0;
    fork
      push_op(3'd3, 3'd5, PAGE_B, 4);
      begin
        for (int index = 0; index < 4; index++) begin
          wait_core(15);
          push_data(program_words[index], index == 3);
        end
      end
    join
    wait_events(5, 1, 1, 500);
    wait_idle(500);
    if (data_in_beats.size() != 16) begin
      fail($sformatf("%0d data-in beats", data_in_beats.size()));
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (data_in_beats[index] != program_words[index / 4][16 * (index % 4) +: 16]) fail("data-in beat");
      end
    end
    if (pdf_pops != 4) fail($sformatf("%0d program-data pops", pdf_pops));
    check_log($sformatf("program 5 %h beats 16", PAGE_B));
    report("program");

    // erase, suspend, resume
    push_op(3'd4, 3'd1, PAGE_A, 0);
    push_op(3'd5, 3'd1, '0, 0);
    push_op(3'd6, 3'd1, '0, 0);
    wait_events(1, 3, 0, 500);
    wait_idle(500);
    check_log($sformatf("erase 1 %h", PAGE_A));
    check_log("suspend 1");
    check_log("resume 1");
    report("erase, suspend, resume");

    // flush of program data with no program
    pdf_pops = 0;
    for (int index = 0; index < 3; index++) begin
      push_data(64'(index), 1'b0);
    end
    wait_core(100);
    if (pdf_pops != 0) fail("program data left before a program");
    @(negedge core_clk);
    pdf_flush = 1'b1;
    wait_core(100);
    @(negedge core_clk);
    pdf_flush = 1'b0;
    wait_idle(500);
    if (pdf_pops != 3) fail($sformatf("flush popped %0d words", pdf_pops));

    // program data offered as the flush ends, ahead of its program, is kept
    @(negedge core_clk);
    pdf_flush = 1'b1;
    wait_core(40);
    data_in_beats.delete();
    pdf_pops = 0;
    fork
      begin
        @(negedge core_clk);
        pdf_flush = 1'b0;
      end
      for (int index = 0; index < 4; index++) begin
        push_data(program_words[index] ^ 64'h1111, index == 3);
      end
    join
    wait_core(100);
    push_op(3'd3, 3'd7, PAGE_A, 4);
    wait_events(7, 1, 1, 500);
    wait_idle(500);
    if (data_in_beats.size() != 16 || pdf_pops != 4) begin
      fail($sformatf("program after a flush: %0d beats, %0d pops", data_in_beats.size(), pdf_pops));
    end else begin
      for (int index = 0; index < 16; index++) begin
        logic [63:0] expected_word;
        expected_word = program_words[index / 4] ^ 64'h1111;
        if (data_in_beats[index] != expected_word[16 * (index % 4) +: 16]) begin
          fail($sformatf("data-in beat %0d after a flush: %h, expected %h", index, data_in_beats[index], expected_word[16 * (index % 4) +: 16]));
        end
      end
    end
    check_log($sformatf("program 7 %h beats 16", PAGE_A));
    report("program-data flush");

    // receive reset in a data-out, with a second data-out queued behind it
    pop_every = 4;
    push_op(3'd1, 3'd6, PAGE_A ^ 27'h111, 0);
    wait_events(6, 1, 0, 200);
    wait_core(10);
    check_log($sformatf("read 6 %h", PAGE_A ^ 27'h111));
    push_op(3'd2, 3'd6, '0, 64);
    push_op(3'd2, 3'd6, '0, 8);
    wait_words(6, 5000);
    rxrst_n = 1'b0;
    #40000;
    rxrst_n = 1'b1;
    wait_events(6, 1, 2, 2000);
    wait_idle(2000);
    count = words_received.size();
    check_words(3'd6, PAGE_A ^ 27'h111, count, "words before the receive reset");
    $display("  receive reset after %0d good words", count);
    if (sequence_log.size() != 1) begin
      fail($sformatf("%0d sequences after the receive reset, expected one cut short", sequence_log.size()));
    end else if (sequence_log[0] == "dataout 6 requests 256") begin
      fail("data-out not stopped by the receive reset");
    end
    sequence_log.delete();
    words_received.delete();
    push_op(3'd2, 3'd6, '0, 8);
    wait_words(8, 5000);
    wait_events(6, 1, 3, 200);
    check_words(3'd6, PAGE_A ^ 27'h111, 8, "data-out after the receive reset");
    check_log("dataout 6 requests 32");
    words_received.delete();
    pop_every = 1;
    report("receive reset in a data-out");

    // transmit reset between two requests of a word in a data-out; the
    // next status read is offered at once and must come back aligned
    request_index = 0;
    reset_at_request = 4 * 10 + 1;
    push_op(3'd2, 3'd6, '0, 64);
    wait (txrst_n == 1'b0);
    reset_at_request = -1;
    push_op(3'd0, 3'd0, '0, 0);
    wait_events(0, 0, 1, 2000);
    wait_idle(2000);
    count = words_received.size();
    $display("  transmit reset: %0d words before the status word", count - 1);
    // words 0 to 9 are whole; the filler closing word 10 must not show
    if (count != 11) fail($sformatf("%0d words reached the core side", count));
    check_words(3'd6, PAGE_A ^ 27'h111, 10, "words before the transmit reset");
    if (words_received[count - 1][15:0] != 16'h0040) fail("status word after the transmit reset");
    if (sequence_log.size() != 1 || sequence_log[0] != "status 0 requests 4") begin
      fail($sformatf("%0d sequences after the transmit reset", sequence_log.size()));
    end
    sequence_log.delete();
    words_received.delete();
    report("transmit reset in a data-out");

    // transmit reset at each request of a word; a word whose requests never
    // reach the pins must not be counted, or tx_in_reset never falls
    for (int phase = 0; phase < 4; phase++) begin
      int done_before;
      done_before = events_done[0];
      request_index = 0;
      reset_at_request = 4 * 11 + phase;
      push_op(3'd2, 3'd6, '0, 64);
      wait (txrst_n == 1'b0);
      reset_at_request = -1;
      push_op(3'd0, 3'd0, '0, 0);
      wait_events(0, 0, done_before + 1, 2000);
      wait_idle(2000);
      count = words_received.size();
      $display("  transmit reset at request %0d: %0d words before the status word", 4 * 11 + phase, count - 1);
      if (count < 11 || count > 14) begin
        fail($sformatf("%0d words reached the core side", count));
      end else begin
        check_words(3'd6, PAGE_A ^ 27'h111, count - 1, "words before the transmit reset");
        if (words_received[count - 1][15:0] != 16'h0040) fail("status word after the transmit reset");
      end
      if (sequence_log.size() != 1 || sequence_log[0] != "status 0 requests 4") begin
        fail($sformatf("%0d sequences after the transmit reset", sequence_log.size()));
      end
      sequence_log.delete();
      words_received.delete();
    end
    report("transmit reset at each request");

    // core reset in a data-out with a program waiting for its data
    push_op(3'd2, 3'd6, '0, 64);
    push_op(3'd3, 3'd5, PAGE_B, 4);
    wait_words(5, 5000);
    core_rst_n = 1'b0;
    #200000;
    core_rst_n = 1'b1;
    wait_idle(5000);
    sequence_log.delete();
    words_received.delete();
    push_op(3'd0, 3'd2, '0, 0);
    push_op(3'd2, 3'd6, '0, 8);
    wait_words(3, 5000);
    wait_idle(5000);
    if (words_received.size() != 9 || words_received[0][15:0] != 16'h0040) begin
      fail($sformatf("%0d words after the core reset", words_received.size()));
    end else begin
      void'(words_received.pop_front());
      check_words(3'd6, PAGE_A ^ 27'h111, 8, "data-out after the core reset");
    end
    check_log("status 2 requests 4");
    check_log("dataout 6 requests 32");
    words_received.delete();
    report("core reset in a data-out");

    // root gates closed once idle
    tx_gated_edges = 0;
    rx_gated_edges = 0;
    wait_core(300);
    if (tx_gated_edges != 0 || rx_gated_edges != 0) begin
      fail($sformatf("idle gated edges: txclk %0d, rclk %0d", tx_gated_edges, rx_gated_edges));
    end
    report("root gates closed when idle");

    if (held_inside_word) fail("a word's requests were split");
    if (errors == 0) begin
      $display("PASS tb_flash_if, %0d sequences", sequences_seen);
    end else begin
      $display("FAIL tb_flash_if, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL tb_flash_if, time limit");
    $finish;
  end

endmodule
