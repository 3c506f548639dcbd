// Smoke bench of the AXI4 memory model
`timescale 1ns/1ps
module axi_smoke;

  localparam logic [39:0] BASE = 40'h10_0000_0000;
  localparam int REGION_BEATS = 64;
  localparam int READS = 300;
  localparam int WRITES = 60;

  logic         clk = 0;
  logic         rst_n = 0;

  logic         axi_arvalid = 0;
  logic         axi_arready;
  logic [39:0]  axi_araddr = '0;
  logic [3:0]   axi_arid = '0;
  logic [7:0]   axi_arlen = '0;
  logic [2:0]   axi_arsize = 3'd4;
  logic [1:0]   axi_arburst = 2'b01;
  logic         axi_rvalid;
  logic         axi_rready = 1;
  logic [127:0] axi_rdata;
  logic [3:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid = 0;
  logic         axi_awready;
  logic [39:0]  axi_awaddr = '0;
  logic [3:0]   axi_awid = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = 3'd2;
  logic [1:0]   axi_awburst = 2'b01;
  logic         axi_wvalid = 0;
  logic         axi_wready;
  logic [127:0] axi_wdata = '0;
  logic [15:0]  axi_wstrb = '0;
  logic         axi_wlast = 1;
  logic         axi_bvalid;
  logic         axi_bready = 1;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         read_before_write = 0;
  logic [31:0]  stall_aw = '0;
  int           errors;
  int           reads_issued;
  int           writes_issued;
  int           unwritten_reads;

  int           failures = 0;
  bit           check_read_data = 1;

  always #0.5ns clk = ~clk;

  tb_axi_dram #(
    .SEED             (7),
    .READ_LATENCY_MIN (8),
    .READ_LATENCY_MAX (40)
  ) u_dram (.*);

  // master state
  logic [35:0]  read_beat_of[16];
  bit           read_busy[16];
  bit           write_busy[8];
  logic [31:0]  expected[bit [37:0]];
  int           responses = 0;
  int           out_of_order = 0;
  int           last_read_order[16];
  int           read_order = 0;
  int           lowest_outstanding_order = 0;

  // writes in flight: address, data, id, and whether W goes first
  logic [39:0]  write_address[WRITES];
  logic [31:0]  write_data[WRITES];
  int           write_id[WRITES];
  bit           write_data_first[WRITES];
  int           writes_allocated = 0;
  int           data_sent = 0;

  function automatic logic [31:0] initial_entry(input int lpn);
    return 32'h4000_0000 + 32'(lpn * 3);
  endfunction

  // monitors
  always @(posedge clk) begin
    if (rst_n && axi_rvalid && axi_rready) begin
      responses++;
      for (int lane = 0; lane < 4; lane++) begin
        logic [37:0] word;
        word = {read_beat_of[axi_rid], 2'(lane)};
        if (check_read_data && expected.exists(word) && axi_rdata[32 * lane +: 32] !== expected[word]) begin
          $display("FAIL read ID %0d word 0x%010h: %h, expected %h", axi_rid, {word, 2'b00},
                   axi_rdata[32 * lane +: 32], expected[word]);
          failures++;
        end
      end
      foreach (read_busy[id]) begin
        if (read_busy[id] && id != int'(axi_rid) && last_read_order[id] < last_read_order[axi_rid]) begin
          out_of_order++;
          break;
        end
      end
      read_busy[axi_rid] = 0;
    end
    if (rst_n && axi_bvalid && axi_bready) begin
      write_busy[axi_bid[2:0]] = 0;
    end
  end

  // channel drivers
  // The master drives and samples ready on the falling edge, half a cycle
  // away from the model's rising edge, so neither side races the other.
  realtime last_fall = -1.0;

  always @(negedge clk) begin
    last_fall = $realtime;
  end

  task automatic align();
    if ($realtime != last_fall) begin
      @(negedge clk);
    end
  endtask

  task automatic send_read(input logic [35:0] beat, input int id, input logic [7:0] length);
    align();
    read_beat_of[id] = beat;
    read_busy[id] = 1;
    last_read_order[id] = read_order++;
    axi_arvalid = 1;
    axi_araddr = {beat, 4'd0};
    axi_arid = 4'(id);
    axi_arlen = length;
    while (!axi_arready) @(negedge clk);
    @(negedge clk);
    axi_arvalid = 0;
  endtask

  task automatic send_address(input logic [39:0] address, input int id);
    align();
    axi_awvalid = 1;
    axi_awaddr = address;
    axi_awid = 4'(id);
    while (!axi_awready) @(negedge clk);
    @(negedge clk);
    axi_awvalid = 0;
  endtask

  task automatic send_data(input logic [39:0] address, input logic [31:0] value, input logic [15:0] strobe);
    align();
    axi_wvalid = 1;
    axi_wdata = {4{value}};
    axi_wstrb = strobe;
    while (!axi_wready) @(negedge clk);
    @(negedge clk);
    axi_wvalid = 0;
  endtask

  function automatic logic [15:0] strobe_of(input logic [39:0] address);
    return 16'h000F << (4 * address[3:2]);
  endfunction

  task automatic free_read_id(output int id);
    id = -1;
    while (id < 0) begin
      for (int candidate = 0; candidate < 16; candidate++) begin
        if (!read_busy[candidate]) begin
          id = candidate;
          break;
        end
      end
      if (id < 0) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic free_write_id(output int id);
    id = -1;
    while (id < 0) begin
      for (int candidate = 0; candidate < 8; candidate++) begin
        if (!write_busy[candidate]) begin
          id = candidate;
          break;
        end
      end
      if (id < 0) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic wait_idle();
    bit busy;
    do begin
      @(posedge clk);
      busy = 0;
      foreach (read_busy[id]) busy |= read_busy[id];
      foreach (write_busy[id]) busy |= write_busy[id];
    end while (busy);
  endtask

  // reads of region A while writes go to region B
  task automatic mixed_traffic();
    int unsigned random_state;
    random_state = 32'h2545_F491;
    for (int index = 0; index < WRITES; index++) begin
      write_address[index] = BASE + 40'h1000 + 40'(index * 4);
      write_data[index] = 32'hC000_0000 + 32'(index);
      write_data_first[index] = (index % 3 == 0);
    end
    fork
      begin
        int id;
        for (int count = 0; count < READS; count++) begin
          random_state ^= random_state << 13;
          random_state ^= random_state >> 17;
          random_state ^= random_state << 5;
          free_read_id(id);
          send_read(BASE[39:4] + 36'(random_state % REGION_BEATS), id, 8'd0);
        end
      end
      begin
        int id;
        for (int index = 0; index < WRITES; index++) begin
          free_write_id(id);
          write_busy[id] = 1;
          write_id[index] = id;
          writes_allocated = index + 1;
          if (write_data_first[index]) begin
            wait (data_sent > index);
          end
          send_address(write_address[index], id);
          expected[write_address[index][39:2]] = write_data[index];
          wait (data_sent > index);
        end
      end
      begin
        for (int index = 0; index < WRITES; index++) begin
          wait (writes_allocated > index);
          send_data(write_address[index], write_data[index], strobe_of(write_address[index]));
          data_sent = index + 1;
        end
      end
    join
    wait_idle();

    // read region B back
    for (int index = 0; index < WRITES; index += 4) begin
      int id;
      free_read_id(id);
      send_read(write_address[index][39:4], id, 8'd0);
    end
    wait_idle();
  endtask

  task automatic expect_errors(input string what, input int wanted);
    repeat (3) @(posedge clk);
    if (errors != wanted) begin
      $display("FAIL %s: model counted %0d faults, expected %0d", what, errors, wanted);
      failures++;
    end
    else begin
      $display("flagged as expected: %s (%0d faults so far)", what, errors);
    end
  endtask

  task automatic illegal_run();
    int expected_faults;
    expected_faults = 0;

    send_read(BASE[39:4], 1, 8'd1);
    expected_faults++;
    expect_errors("ARLEN 1", expected_faults);
    wait_idle();

    // the reused ID confuses the bench's own data check, so it is off from here
    check_read_data = 0;
    send_read(BASE[39:4] + 1, 5, 8'd0);
    send_read(BASE[39:4] + 2, 5, 8'd0);
    expected_faults++;
    expect_errors("ARID reused while outstanding", expected_faults);
    wait_idle();

    write_busy[0] = 1;
    fork
      send_address(BASE + 40'h2000, 0);
      send_data(BASE + 40'h2000, 32'h1111_2222, 16'h0F00);
    join
    expected_faults++;
    expect_errors("WSTRB lane not matching AWADDR", expected_faults);
    wait_idle();

    write_busy[1] = 1;
    fork
      send_address(BASE + 40'h2010, 1);
      send_data(BASE + 40'h2010, 32'h3333_4444, 16'h000F);
    join
    send_read(BASE[39:4] + 36'h201, 2, 8'd0);
    expected_faults++;
    expect_errors("AR to a beat with an unanswered write", expected_faults);
    wait_idle();

    stall_aw = 6;
    write_busy[2] = 1;
    align();
    axi_awvalid = 1;
    axi_awaddr = BASE + 40'h2020;
    axi_awid = 4'd2;
    repeat (2) @(negedge clk);
    axi_awaddr = BASE + 40'h2024;
    while (!axi_awready) @(negedge clk);
    @(negedge clk);
    axi_awvalid = 0;
    send_data(BASE + 40'h2024, 32'h5555_6666, 16'h00F0);
    stall_aw = 0;
    expected_faults++;
    expect_errors("AWADDR changed while AWREADY is held low", expected_faults);
    wait_idle();

    write_busy[3] = 1;
    fork
      send_address(BASE + 40'h2030, 3);
      send_data(BASE + 40'h2030, 32'h7777_8888, 16'h00FF);
    join
    expected_faults += 2;
    expect_errors("WSTRB of two lanes (also not matching AWADDR)", expected_faults);
    wait_idle();
  endtask

  initial begin
    string path;
    logic [33:0] lpn;
    logic [31:0] pa;

    for (int lpn = 0; lpn < 4 * REGION_BEATS; lpn++) begin
      u_dram.write_map_entry(BASE, 34'(lpn), initial_entry(lpn));
      expected[BASE[39:2] + 38'(lpn)] = initial_entry(lpn);
    end
    if ($value$plusargs("map=%s", path)) begin
      u_dram.load_map_table(path, 40'h20_0000_0000);
      void'($value$plusargs("map_lpn=%h", lpn));
      void'($value$plusargs("map_pa=%h", pa));
      if (u_dram.read_map_entry(40'h20_0000_0000, lpn) !== pa) begin
        $display("FAIL map entry of LPN 0x%h: %h, expected %h", lpn,
                 u_dram.read_map_entry(40'h20_0000_0000, lpn), pa);
        failures++;
      end
    end
    if ($test$plusargs("read_before_write")) begin
      read_before_write = 1;
    end
    if ($value$plusargs("stall_aw=%d", stall_aw)) begin
      $display("stall_aw %0d", stall_aw);
    end

    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (2) @(posedge clk);

    if ($test$plusargs("illegal")) begin
      illegal_run();
    end
    else begin
      mixed_traffic();
      $display("counters: errors %0d, reads %0d, writes %0d, responses %0d, out of order %0d, unwritten %0d, read wait cycles %0d",
               errors, reads_issued, writes_issued, responses, out_of_order, unwritten_reads,
               u_dram.read_wait_cycles);
      if (read_before_write ? u_dram.read_wait_cycles != 0 : stall_aw != 0 && u_dram.read_wait_cycles == 0) begin
        $display("FAIL read_before_write %0d with stall_aw %0d gave %0d read wait cycles",
                 read_before_write, stall_aw, u_dram.read_wait_cycles);
        failures++;
      end
      if (errors != 0 || reads_issued != READS + WRITES / 4 || writes_issued != WRITES ||
          responses != reads_issued || out_of_order == 0 || unwritten_reads != 0) begin
        $display("FAIL counters");
        failures++;
      end
    end
    if (failures == 0) begin
      $display("PASS axi_smoke");
    end
    else begin
      $display("FAIL axi_smoke: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL axi_smoke: timeout");
    $finish;
  end

endmodule
