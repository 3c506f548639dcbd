// Write-through unit. Each accepted map update takes one of WRITES entries,
// whose number is the AWID, and leaves as one single-beat AXI4 write of its
// 32-bit entry. Writes issue in allocation order, and a write waits while an
// older write of the same entry is unanswered, so the later update wins in
// DRAM. The table of unanswered beats goes to the miss unit, which holds back
// any read of such a beat, and a write in turn waits for a read of its beat
// that is already offered on the read address channel.
module ftl_wthru
  import ftl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic [AXI_ADDR_W-1:4]                 map_base,

  // allocation at edge 0
  output logic                                  entry_free,
  input  logic                                  alloc_valid,
  input  logic [LPN_W-1:0]                      alloc_lpn,
  input  logic [PA_W-1:0]                       alloc_pa,
  output logic [$clog2(WRITES)-1:0]             alloc_index,

  // table for the miss unit
  output logic [WRITES-1:0]                     entry_valid,
  output logic [WRITES-1:0][LPN_W-3:0]          entry_beat,
  output logic                                  answer_valid,
  output logic [$clog2(WRITES)-1:0]             answer_index,

  // read waiting on the read address channel
  input  logic [1:0]                            read_waiting,
  input  logic [1:0][LPN_W-3:0]                 read_beat,

  // AXI4 write address
  output logic                                  axi_awvalid,
  input  logic                                  axi_awready,
  output logic [AXI_ADDR_W-1:0]                 axi_awaddr,
  output logic [AXI_ID_W-1:0]                   axi_awid,
  output logic [7:0]                            axi_awlen,
  output logic [2:0]                            axi_awsize,
  output logic [1:0]                            axi_awburst,

  // AXI4 write data
  output logic                                  axi_wvalid,
  input  logic                                  axi_wready,
  output logic [AXI_DATA_W-1:0]                 axi_wdata,
  output logic [15:0]                           axi_wstrb,
  output logic                                  axi_wlast,

  // AXI4 write response
  input  logic                                  axi_bvalid,
  output logic                                  axi_bready,
  input  logic [AXI_ID_W-1:0]                   axi_bid,
  input  logic [1:0]                            axi_bresp,

  output logic                                  write_error,
  output logic                                  busy
);

  localparam int IW = $clog2(WRITES);
  // the word address is added in two halves, the low one after allocation
  localparam int LOW_W = 19;

  logic [WRITES-1:0]              valid;
  logic [WRITES-1:0][LPN_W-1:0]   lpn;
  logic [WRITES-1:0][PA_W-1:0]    pa;
  logic [WRITES-1:0][LOW_W:0]     low_sum;
  logic [WRITES-1:0][WRITES-1:0]  depend;
  logic [WRITES-1:0]              fresh;
  logic [IW-1:0]                  fresh_index;

  // issue order
  logic [WRITES-1:0][IW-1:0]      order;
  logic [IW-1:0]                  order_head;
  logic [IW-1:0]                  order_tail;
  logic [IW:0]                    order_count;

  // response pin register
  logic                           response_valid;
  logic [AXI_ID_W-1:0]            response_id;
  logic [1:0]                     response_code;

  logic                           free_found;
  logic [IW-1:0]                  free_index;
  logic [IW-1:0]                  head_index;
  logic                           head_ready;
  logic                           channels_free;
  logic                           issue;
  logic [WRITES-1:0]              alloc_depend;

  logic entry_clk;

  ftl_clock_gate u_gate (
    .clk(clk),
    .enable(|valid | alloc_valid | ~rst_n),
    .test_en(test_mode),
    .gated_clk(entry_clk)
  );

  ftl_lookup_first #(.N(WRITES)) u_free (
    .request(~valid),
    .found(free_found),
    .index(free_index)
  );

  // The free flag is registered for the entries as they stand after the
  // edge, so that the update input of the lookup starts at a flop. An
  // allocation of this cycle only decides between one free entry and more.
  logic [$clog2(WRITES + 1)-1:0]  free_count;

  always_comb begin
    free_count = '0;
    for (int entry = 0; entry < WRITES; entry++) begin
      free_count = free_count + ($clog2(WRITES + 1))'(~valid[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= 1'b1;
    end else begin
      entry_free <= response_valid
                  || free_count > ($clog2(WRITES + 1))'(1)
                  || (free_found && !alloc_valid);
    end
  end

  assign alloc_index = free_index;
  assign entry_valid = valid;
  assign answer_valid = response_valid;
  assign answer_index = response_id[IW-1:0];

  for (genvar entry = 0; entry < WRITES; entry++) begin : g_entry
    assign entry_beat[entry] = lpn[entry][LPN_W-1:2];
    assign alloc_depend[entry] = valid[entry] & (lpn[entry] == alloc_lpn)
                               & ~(response_valid & (answer_index == IW'(entry)));
  end

  // issue of the oldest write
  assign head_index = order[order_head];
  // A write waits for a read of its beat that is already offered, so that
  // the read is never accepted while the write is unanswered. It also skips
  // the cycle after its allocation, in which the miss unit may still pick a
  // read of its beat before the new entry blocks it.
  assign head_ready = (order_count != '0) & ~fresh[head_index] & ~|(depend[head_index]
                    & ~(response_valid ? (WRITES'(1) << answer_index) : '0))
                    & ~(read_waiting[0] & (lpn[head_index][LPN_W-1:2] == read_beat[0]))
                    & ~(read_waiting[1] & (lpn[head_index][LPN_W-1:2] == read_beat[1]));
  // the ready inputs only clear the valids, so the AXI input paths stay one
  // gate deep, and a write issues into empty registers
  assign channels_free = ~axi_awvalid & ~axi_wvalid;
  assign issue = head_ready & channels_free;

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      valid <= '0;
      lpn <= '0;
      pa <= '0;
      low_sum <= '0;
      depend <= '0;
      fresh <= '0;
      fresh_index <= '0;
      order <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      // answered writes
      if (response_valid) begin
        valid[answer_index] <= 1'b0;
        for (int entry = 0; entry < WRITES; entry++) begin
          depend[entry][answer_index] <= 1'b0;
        end
      end

      // low half of the address, in the cycle after allocation
      if (|fresh) begin
        low_sum[fresh_index] <= (LOW_W + 1)'({map_base[LOW_W+1:4], 2'b00}) + (LOW_W + 1)'(lpn[fresh_index][LOW_W-1:0]);
      end

      // allocation
      fresh <= '0;
      if (alloc_valid) begin
        fresh[free_index] <= 1'b1;
        fresh_index <= free_index;
        valid[free_index] <= 1'b1;
        lpn[free_index] <= alloc_lpn;
        pa[free_index] <= alloc_pa;
        depend[free_index] <= alloc_depend;
        order[order_tail] <= free_index;
        order_tail <= order_tail + 1'b1;
      end

      if (issue) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + (IW + 1)'(alloc_valid) - (IW + 1)'(issue);
    end
  end

  // AXI4 write address and data registers
  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awaddr <= '0;
      axi_awid <= '0;
      axi_wvalid <= 1'b0;
      axi_wdata <= '0;
      axi_wstrb <= '0;
    end else begin
      if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      if (axi_wready) begin
        axi_wvalid <= 1'b0;
      end
      if (issue) begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= {map_base[AXI_ADDR_W-1:LOW_W+2] + (AXI_ADDR_W - 2 - LOW_W)'(lpn[head_index][LPN_W-1:LOW_W])
                         + (AXI_ADDR_W - 2 - LOW_W)'(low_sum[head_index][LOW_W]),
                       low_sum[head_index][LOW_W-1:0], 2'b00};
        axi_awid <= AXI_ID_W'(head_index);
        axi_wvalid <= 1'b1;
        axi_wdata <= AXI_DATA_W'(pa[head_index]) << (32 * lpn[head_index][1:0]);
        axi_wstrb <= 16'h000F << (4 * lpn[head_index][1:0]);
      end
    end
  end

  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd2;
  assign axi_awburst = 2'b01;
  assign axi_wlast = 1'b1;

  // response pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
      response_id <= '0;
      response_code <= '0;
      write_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_valid <= axi_bvalid & axi_bready;
      response_id <= axi_bid;
      response_code <= axi_bresp;
      write_error <= response_valid & (response_code != 2'b00);
    end
  end

  logic unused;
  assign unused = ^response_id[AXI_ID_W-1:IW];

  assign busy = |valid | axi_awvalid | axi_wvalid | response_valid;

  // the registered flag follows the entries
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (entry_free == free_found);
    end
  end

endmodule
