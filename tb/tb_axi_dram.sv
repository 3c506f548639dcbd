// AXI4 slave holding the DRAM map table, with a checker of the block's AXI promises
`timescale 1ns/1ps
module tb_axi_dram #(
  parameter int unsigned SEED = 1,
  parameter int unsigned READ_LATENCY_MIN = 4,
  parameter int unsigned READ_LATENCY_MAX = 40,
  parameter int unsigned WRITE_LATENCY_MIN = 4,
  parameter int unsigned WRITE_LATENCY_MAX = 40,
  parameter int unsigned READY_STALL_PERCENT = 10,
  parameter int unsigned MAX_READS = 16,
  parameter int unsigned MAX_WRITES = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  // read address
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [39:0]   axi_araddr,
  input  logic [3:0]    axi_arid,
  input  logic [7:0]    axi_arlen,
  input  logic [2:0]    axi_arsize,
  input  logic [1:0]    axi_arburst,

  // read data
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [127:0]  axi_rdata,
  output logic [3:0]    axi_rid,
  output logic [1:0]    axi_rresp,
  output logic          axi_rlast,

  // write address
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [39:0]   axi_awaddr,
  input  logic [3:0]    axi_awid,
  input  logic [7:0]    axi_awlen,
  input  logic [2:0]    axi_awsize,
  input  logic [1:0]    axi_awburst,

  // write data
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [127:0]  axi_wdata,
  input  logic [15:0]   axi_wstrb,
  input  logic          axi_wlast,

  // write response
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [3:0]    axi_bid,
  output logic [1:0]    axi_bresp,

  // knobs
  input  logic          read_before_write,
  input  logic [31:0]   stall_aw,

  // counters
  output int            errors,
  output int            reads_issued,
  output int            writes_issued,
  output int            unwritten_reads
);

  // bench knobs, set by hierarchical reference
  int slverr_reads = 0;
  int slverr_writes = 0;
  int message_limit = 50;

  // While hold_reads is 1 no read is answered, and while hold_writes is 1 no
  // write. While apply_at_response is 1 a write reaches memory when its
  // response is sent, and responses of different IDs are picked at random,
  // so writes may land out of order.
  bit hold_reads = 0;
  bit hold_writes = 0;
  bit apply_at_response = 0;

  // cycles in which a due read waited for an earlier write
  int read_wait_cycles = 0;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] BURST_INCR = 2'b01;

  typedef struct {
    logic [3:0]  id;
    logic [35:0] beat;
    longint      due;
    int          writes_ahead_address;
    int          writes_ahead_data;
    bit          sent;
  } read_t;

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    bit          has_data;
    logic [31:0] data;
    logic [15:0] strobe;
    longint      due;
    bit          sent;
  } write_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
  } write_data_t;

  // memory of 32-bit words, keyed by byte address / 4
  logic [31:0] words[bit [37:0]];

  read_t       reads[$];
  write_t      writes[$];
  write_data_t early_data[$];

  longint      cycle = 0;
  int unsigned random_state;
  int          address_accepted = 0;
  int          data_accepted = 0;
  int unsigned aw_waited = 0;

  // previous cycle's offers, for the hold rules
  bit          ar_held = 0;
  logic [56:0] ar_payload;
  bit          aw_held = 0;
  logic [56:0] aw_payload;
  bit          w_held = 0;
  logic [144:0] w_payload;

  initial begin
    int unsigned seed;
    seed = SEED;
    void'($value$plusargs("axi_seed=%d", seed));
    random_state = (seed == 0) ? 32'h1234_5678 : seed;
    errors = 0;
    reads_issued = 0;
    writes_issued = 0;
    unwritten_reads = 0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic longint latency(input int unsigned low, input int unsigned high);
    int unsigned value;
    value = low + next_random() % (high - low + 1);
    return longint'(value);
  endfunction

  function automatic bit stall();
    return (next_random() % 100) < READY_STALL_PERCENT;
  endfunction

  function automatic void fault(input string message);
    errors++;
    if (errors <= message_limit) begin
      $error("AXI memory at cycle %0d: %s", cycle, message);
    end
    else if (errors == message_limit + 1) begin
      $display("AXI memory: further faults are counted, not printed");
    end
  endfunction

  // memory access for the bench
  function automatic logic [31:0] unwritten_entry(input logic [37:0] word_address);
    return {8'hBA, word_address[23:0]};
  endfunction

  function automatic logic [31:0] read_word(input logic [37:0] word_address);
    if (words.exists(word_address)) begin
      return words[word_address];
    end
    return unwritten_entry(word_address);
  endfunction

  function automatic void write_map_entry(input logic [39:0] base, input logic [33:0] lpn,
                                          input logic [31:0] pa);
    words[base[39:2] + 38'(lpn)] = pa;
  endfunction

  function automatic logic [31:0] read_map_entry(input logic [39:0] base, input logic [33:0] lpn);
    return read_word(base[39:2] + 38'(lpn));
  endfunction

  // The file holds one 32-bit PA a line, with @LPN address records, as
  // written by the reference model; entry LPN goes to base + 4 * LPN.
  task automatic load_map_table(input string path, input logic [39:0] base);
    logic [31:0] table_file[bit [35:0]];
    $readmemh(path, table_file);
    if (table_file.size() == 0) begin
      fault($sformatf("map table %s holds no entries", path));
    end
    foreach (table_file[lpn]) begin
      write_map_entry(base, lpn[33:0], table_file[lpn]);
    end
    $display("AXI memory: %0d map entries from %s at 0x%010h", table_file.size(), path, base);
  endtask

  function automatic logic [127:0] read_beat(input logic [35:0] beat);
    logic [127:0] data;
    bit           unwritten;
    unwritten = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!words.exists({beat, 2'(lane)})) begin
        unwritten = 1;
      end
      data[32 * lane +: 32] = read_word({beat, 2'(lane)});
    end
    if (unwritten) begin
      unwritten_reads++;
    end
    return data;
  endfunction

  function automatic bit lane_strobe(input logic [15:0] strobe);
    return strobe == 16'h000F || strobe == 16'h00F0 || strobe == 16'h0F00 || strobe == 16'hF000;
  endfunction

  // request checks
  function automatic void check_read_offer();
    logic [35:0] beat;
    beat = axi_araddr[39:4];
    if (axi_arlen != 8'd0 || axi_arsize != 3'd4 || axi_arburst != BURST_INCR) begin
      fault($sformatf("AR with ARLEN %0d ARSIZE %0d ARBURST %0d, expected 0, 4, INCR",
                      axi_arlen, axi_arsize, axi_arburst));
    end
    if (axi_araddr[3:0] != 4'd0) begin
      fault($sformatf("ARADDR 0x%010h not 16-byte aligned", axi_araddr));
    end
    // a write offered in an earlier cycle and not yet answered
    foreach (writes[index]) begin
      if (writes[index].address[39:4] == beat) begin
        fault($sformatf("AR to beat 0x%010h while write ID %0d to it is unanswered",
                        axi_araddr, writes[index].id));
      end
    end
    if (aw_held && aw_payload[56:21] == beat) begin
      fault($sformatf("AR to beat 0x%010h while a write to it waits for AWREADY", axi_araddr));
    end
  endfunction

  function automatic void check_write_offer();
    if (axi_awlen != 8'd0 || axi_awsize != 3'd2 || axi_awburst != BURST_INCR) begin
      fault($sformatf("AW with AWLEN %0d AWSIZE %0d AWBURST %0d, expected 0, 2, INCR",
                      axi_awlen, axi_awsize, axi_awburst));
    end
    if (axi_awaddr[1:0] != 2'd0) begin
      fault($sformatf("AWADDR 0x%010h not 4-byte aligned", axi_awaddr));
    end
  endfunction

  function automatic void check_data_offer();
    if (!lane_strobe(axi_wstrb)) begin
      fault($sformatf("WSTRB 0x%04h is not one 4-byte lane", axi_wstrb));
    end
    if (!axi_wlast) begin
      fault("WLAST 0 on a single-beat write");
    end
  endfunction

  // writes not yet answered, for a bench that checks the DRAM table
  function automatic int pending_writes();
    return writes.size() + early_data.size();
  endfunction

  function automatic int outstanding_writes();
    return writes.size() + early_data.size();
  endfunction

  // pair data with address, apply to memory
  function automatic void complete_write(input int index, input write_data_t beat_data);
    int lane;
    lane = int'(writes[index].address[3:2]);
    if (beat_data.strobe != (16'h000F << (4 * lane))) begin
      fault($sformatf("WSTRB 0x%04h does not match AWADDR 0x%010h", beat_data.strobe,
                      writes[index].address));
    end
    writes[index].has_data = 1;
    writes[index].data = beat_data.data[32 * lane +: 32];
    writes[index].strobe = beat_data.strobe;
    writes[index].due = cycle + latency(WRITE_LATENCY_MIN, WRITE_LATENCY_MAX);
    if (!apply_at_response) begin
      words[writes[index].address[39:2]] = writes[index].data;
    end
    writes_issued++;
  endfunction

  function automatic void accept_read();
    read_t entry;
    foreach (reads[index]) begin
      if (reads[index].id == axi_arid) begin
        fault($sformatf("ARID %0d reused while outstanding", axi_arid));
      end
    end
    if (reads.size() >= MAX_READS) begin
      fault($sformatf("more than %0d reads outstanding", MAX_READS));
    end
    entry.id = axi_arid;
    entry.beat = axi_araddr[39:4];
    entry.due = cycle + latency(READ_LATENCY_MIN, READ_LATENCY_MAX);
    entry.writes_ahead_address = address_accepted + (axi_awvalid ? 1 : 0);
    entry.writes_ahead_data = data_accepted + (axi_wvalid ? 1 : 0);
    entry.sent = 0;
    reads.push_back(entry);
    reads_issued++;
  endfunction

  function automatic void accept_address();
    write_t entry;
    foreach (writes[index]) begin
      if (writes[index].id == axi_awid) begin
        fault($sformatf("AWID %0d reused while outstanding", axi_awid));
      end
    end
    if (early_data.size() == 0 && outstanding_writes() >= MAX_WRITES) begin
      fault($sformatf("more than %0d writes outstanding", MAX_WRITES));
    end
    entry.id = axi_awid;
    entry.address = axi_awaddr;
    entry.has_data = 0;
    entry.data = '0;
    entry.strobe = '0;
    entry.due = 0;
    entry.sent = 0;
    writes.push_back(entry);
    address_accepted++;
    if (early_data.size() != 0) begin
      complete_write(writes.size() - 1, early_data.pop_front());
    end
  endfunction

  function automatic void accept_data();
    write_data_t beat_data;
    beat_data.data = axi_wdata;
    beat_data.strobe = axi_wstrb;
    data_accepted++;
    foreach (writes[index]) begin
      if (!writes[index].has_data) begin
        complete_write(index, beat_data);
        return;
      end
    end
    if (outstanding_writes() >= MAX_WRITES) begin
      fault($sformatf("more than %0d writes outstanding", MAX_WRITES));
    end
    early_data.push_back(beat_data);
  endfunction

  // responses
  function automatic bit read_may_answer(input int index);
    if (reads[index].sent || reads[index].due > cycle || hold_reads) begin
      return 0;
    end
    if (read_before_write) begin
      return 1;
    end
    if (address_accepted >= reads[index].writes_ahead_address &&
        data_accepted >= reads[index].writes_ahead_data) begin
      return 1;
    end
    read_wait_cycles++;
    return 0;
  endfunction

  function automatic int pick_read();
    int candidates[$];
    foreach (reads[index]) begin
      if (read_may_answer(index)) begin
        candidates.push_back(index);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[next_random() % candidates.size()];
  endfunction

  function automatic int pick_write();
    int candidates[$];
    foreach (writes[index]) begin
      if (writes[index].has_data && !writes[index].sent && writes[index].due <= cycle && !hold_writes) begin
        candidates.push_back(index);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    return candidates[next_random() % candidates.size()];
  endfunction

  function automatic void remove_read(input logic [3:0] id);
    foreach (reads[index]) begin
      if (reads[index].sent && reads[index].id == id) begin
        reads.delete(index);
        return;
      end
    end
  endfunction

  function automatic void remove_write(input logic [3:0] id);
    foreach (writes[index]) begin
      if (writes[index].sent && writes[index].id == id) begin
        writes.delete(index);
        return;
      end
    end
  endfunction

  always @(posedge clk) begin
    int chosen;
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      early_data.delete();
      address_accepted = 0;
      data_accepted = 0;
      aw_waited = 0;
      ar_held = 0;
      aw_held = 0;
      w_held = 0;
      axi_arready <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rid <= '0;
      axi_rresp <= RESP_OKAY;
      axi_rlast <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bid <= '0;
      axi_bresp <= RESP_OKAY;
    end
    else begin
      cycle++;

      // hold rules of the block's valids
      if (ar_held && (!axi_arvalid || {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst} != ar_payload)) begin
        fault("AR valid dropped or payload changed before ARREADY");
      end
      if (aw_held && (!axi_awvalid || {axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst} != aw_payload)) begin
        fault("AW valid dropped or payload changed before AWREADY");
      end
      if (w_held && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_payload)) begin
        fault("W valid dropped or payload changed before WREADY");
      end

      // read address
      if (axi_arvalid && !ar_held) begin
        check_read_offer();
      end
      if (axi_arvalid && axi_arready) begin
        accept_read();
      end
      ar_held = axi_arvalid && !axi_arready;
      ar_payload = {axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst};

      // write data before address, since a W of this edge may pair with an older AW
      if (axi_wvalid && !w_held) begin
        check_data_offer();
      end
      if (axi_wvalid && axi_wready) begin
        accept_data();
      end
      w_held = axi_wvalid && !axi_wready;
      w_payload = {axi_wdata, axi_wstrb, axi_wlast};

      // write address
      if (axi_awvalid && !aw_held) begin
        check_write_offer();
      end
      if (axi_awvalid && axi_awready) begin
        accept_address();
        aw_waited = 0;
      end
      else if (axi_awvalid) begin
        aw_waited++;
      end
      aw_held = axi_awvalid && !axi_awready;
      aw_payload = {axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst};

      // read data
      if (axi_rvalid && !axi_rready) begin
        fault("RREADY low while RVALID is up");
      end
      if (axi_rvalid && axi_rready) begin
        remove_read(axi_rid);
      end
      if (!axi_rvalid || axi_rready) begin
        chosen = pick_read();
        if (chosen >= 0) begin
          reads[chosen].sent = 1;
          axi_rvalid <= 1'b1;
          axi_rid <= reads[chosen].id;
          axi_rdata <= read_beat(reads[chosen].beat);
          axi_rlast <= 1'b1;
          if (slverr_reads > 0) begin
            slverr_reads--;
            axi_rresp <= RESP_SLVERR;
          end
          else begin
            axi_rresp <= RESP_OKAY;
          end
        end
        else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
        end
      end

      // write response
      if (axi_bvalid && !axi_bready) begin
        fault("BREADY low while BVALID is up");
      end
      if (axi_bvalid && axi_bready) begin
        remove_write(axi_bid);
      end
      if (!axi_bvalid || axi_bready) begin
        chosen = pick_write();
        if (chosen >= 0) begin
          writes[chosen].sent = 1;
          if (apply_at_response) begin
            words[writes[chosen].address[39:2]] = writes[chosen].data;
          end
          axi_bvalid <= 1'b1;
          axi_bid <= writes[chosen].id;
          if (slverr_writes > 0) begin
            slverr_writes--;
            axi_bresp <= RESP_SLVERR;
          end
          else begin
            axi_bresp <= RESP_OKAY;
          end
        end
        else begin
          axi_bvalid <= 1'b0;
        end
      end

      // readies for the next edge
      axi_arready <= !stall();
      axi_wready <= !stall();
      axi_awready <= aw_waited >= stall_aw && !stall();
    end
  end

endmodule
