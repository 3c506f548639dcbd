// Unit testbench of the map cache. An AXI4 slave model holds the map table,
// a partition model queues the translated reads per die and gives credits
// back, and a scoreboard checks every translation, the hit latency and the
// ordering rules of the AXI traffic.

module tb_lookup;
  import ftl_pkg::*;

  // low bits near all ones, so the address adds carry between their halves
  localparam logic [AXI_ADDR_W-1:4] MAP_BASE = 36'h2_345F_FFF0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = ~clk;

  // DUT ports
  logic req_valid = 1'b0;
  logic req_ready;
  logic [45:0] req_addr = '0;
  logic [TAG_W-1:0] req_tag = '0;
  logic ports_enable = 1'b0;
  logic sweep_done;
  logic axi_error;
  logic busy;
  logic upd_valid = 1'b0;
  logic upd_ready;
  logic [LPN_W-1:0] upd_lpn = '0;
  logic [PA_W-1:0] upd_pa = '0;
  logic update_in_flight;
  // the erase hold's load epoch of release 1.1, never flipped here; the
  // lookup of release 1.0 has none of these ports
  logic epoch_flip = 1'b0;
  logic old_loads;
  logic [4:0] erase_die = '0;
  logic erase_loads_pending;
  logic [CHANNELS*DIES-1:0] die_load_pending;
  logic [CHANNELS-1:0] crd_rd_valid = '0;
  logic [CHANNELS-1:0][2:0] crd_rd_die = '0;
  logic [CHANNELS-1:0] rd_valid;
  logic [CHANNELS-1:0][2:0] rd_die;
  logic [CHANNELS-1:0][DIE_ADDR_W-1:0] rd_addr;
  logic [CHANNELS-1:0][TAG_W-1:0] rd_tag;
  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic [AXI_ID_W-1:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [AXI_DATA_W-1:0] axi_rdata = '0;
  logic [AXI_ID_W-1:0] axi_rid = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic axi_awvalid;
  logic axi_awready = 1'b0;
  logic [AXI_ADDR_W-1:0] axi_awaddr;
  logic [AXI_ID_W-1:0] axi_awid;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready = 1'b0;
  logic [AXI_DATA_W-1:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [AXI_ID_W-1:0] axi_bid = '0;
  logic [1:0] axi_bresp = '0;

  logic [AXI_ADDR_W-1:4] map_base;
  assign map_base = MAP_BASE;

  ftl_lookup dut (.*, .test_mode(1'b0));

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  //--------------------------------------------------------------------------
  // map table in DRAM

  logic [31:0] dram [logic [LPN_W-1:0]];

  function automatic logic [31:0] initial_pa(logic [LPN_W-1:0] lpn);
    logic [31:0] h;
    h = 32'(lpn) * 32'h9E37_79B1;
    return {h[31:27], h[26:0] ^ 27'(lpn)};
  endfunction

  function automatic logic [31:0] dram_read(logic [LPN_W-1:0] lpn);
    if (dram.exists(lpn)) return dram[lpn];
    return initial_pa(lpn);
  endfunction

  // the translations a load may legally get: values of its LPN from its
  // acceptance on, since a load that parks or waits on a fill replays and sees
  // the updates accepted meanwhile
  logic [31:0] cache_truth [logic [LPN_W-1:0]];
  logic [31:0] history [logic [LPN_W-1:0]][$];
  int accept_history [logic [TAG_W-1:0]];

  function automatic bit allowed(logic [LPN_W-1:0] lpn, int from, logic [31:0] pa);
    if (from == 0 && pa == initial_pa(lpn)) return 1;
    if (!history.exists(lpn)) return 0;
    for (int i = (from > 0 ? from - 1 : 0); i < history[lpn].size(); i++) begin
      if (history[lpn][i] == pa) return 1;
    end
    return 0;
  endfunction
  function automatic logic [31:0] truth(logic [LPN_W-1:0] lpn);
    if (cache_truth.exists(lpn)) return cache_truth[lpn];
    return initial_pa(lpn);
  endfunction

  //--------------------------------------------------------------------------
  // AXI4 slave

  int read_delay_min = 3;
  int read_delay_span = 20;
  int hold_writes = 0;
  int hold_line_lpn = -1;     // reads of this beat wait while set
  int ar_count = 0;
  int aw_count = 0;
  int bad_reads = 0;        // reads still to answer with SLVERR
  int error_pulses = 0;

  always @(posedge clk) begin
    if (rst_n && axi_error) error_pulses <= error_pulses + 1;
  end

  typedef struct { logic [3:0] id; logic [AXI_ADDR_W-1:0] addr; int due; } read_t;
  read_t reads[$];
  typedef struct { logic [3:0] id; logic [AXI_ADDR_W-1:0] addr; } aw_t;
  aw_t aws[$];
  logic [AXI_DATA_W-1:0] ws_data[$];
  logic [15:0] ws_strb[$];
  typedef struct { logic [3:0] id; int due; logic [AXI_ADDR_W-1:0] addr; logic [LPN_W-1:0] lpn; logic [31:0] value; } b_t;
  b_t bs[$];
  logic [3:0] ids_out[$];

  function automatic logic [LPN_W-1:0] beat_of(logic [AXI_ADDR_W-1:0] addr);
    return LPN_W'((addr - {MAP_BASE, 4'h0}) >> 4);
  endfunction

  int ar_valid_since = 0;
  always @(posedge clk) begin
    if (!axi_arvalid || axi_arready) ar_valid_since <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // read address
      if (axi_arvalid && axi_arready) begin
        read_t r;
        ar_count <= ar_count + 1;
        if (axi_arlen != 0 || axi_arsize != 4 || axi_arburst != 1 || axi_araddr[3:0] != 0) begin
          $display("ERROR %0d: bad AR fields", cycle);
          errors++;
        end
        foreach (ids_out[i]) begin
          if (ids_out[i] == axi_arid) begin
            $display("ERROR %0d: AR ID %0d reused while outstanding", cycle, axi_arid);
            errors++;
          end
        end
        foreach (aws[i]) begin
          if (aws[i].addr[AXI_ADDR_W-1:4] == axi_araddr[AXI_ADDR_W-1:4]) begin
            $display("ERROR %0d: read of beat %h while its write is unanswered (AR valid since %0d)", cycle, axi_araddr, ar_valid_since);
            errors++;
          end
        end
        foreach (bs[i]) begin
          if (bs[i].addr[AXI_ADDR_W-1:4] == axi_araddr[AXI_ADDR_W-1:4]) begin
            $display("ERROR %0d: read of beat %h while its write is unanswered (AR valid since %0d)", cycle, axi_araddr, ar_valid_since);
            errors++;
          end
        end
        ids_out.push_back(axi_arid);
        r.id = axi_arid;
        r.addr = axi_araddr;
        r.due = cycle + read_delay_min + ($urandom % read_delay_span);
        reads.push_back(r);
      end
      axi_arready <= ($urandom % 4) != 0;

      // read data, any order
      axi_rvalid <= 1'b0;
      if (reads.size() > 0) begin
        int pick;
        pick = $urandom % reads.size();
        if (reads[pick].due <= cycle && (hold_line_lpn < 0 || beat_of(reads[pick].addr) != LPN_W'(hold_line_lpn >> 2))) begin
          logic [LPN_W-1:0] base;
          base = beat_of(reads[pick].addr) << 2;
          axi_rvalid <= 1'b1;
          axi_rid <= reads[pick].id;
          axi_rlast <= 1'b1;
          axi_rresp <= 2'b00;
          if (bad_reads > 0) begin
            axi_rresp <= 2'b10;
            bad_reads--;
          end
          for (int e = 0; e < 4; e++) begin
            axi_rdata[32 * e +: 32] <= dram_read(base + LPN_W'(e));
          end
          foreach (ids_out[i]) begin
            if (ids_out[i] == reads[pick].id) begin
              ids_out.delete(i);
              break;
            end
          end
          reads.delete(pick);
        end
      end

      // write address and data, in either order
      if (axi_awvalid && axi_awready) begin
        aw_t a;
        a.id = axi_awid;
        a.addr = axi_awaddr;
        aws.push_back(a);
        aw_count <= aw_count + 1;
        if (axi_awlen != 0 || axi_awsize != 2 || axi_awburst != 1) begin
          $display("ERROR %0d: bad AW fields", cycle);
          errors++;
        end
      end
      if (axi_wvalid && axi_wready) begin
        ws_data.push_back(axi_wdata);
        ws_strb.push_back(axi_wstrb);
        if (!axi_wlast) begin
          $display("ERROR %0d: WLAST low", cycle);
          errors++;
        end
      end
      axi_awready <= !hold_writes && (($urandom % 3) != 0);
      axi_wready <= !hold_writes && (($urandom % 3) != 0);
      if (aws.size() > 0 && ws_data.size() > 0) begin
        aw_t a;
        logic [1:0] lane;
        logic [LPN_W-1:0] lpn;
        b_t b;
        a = aws.pop_front();
        lane = a.addr[3:2];
        lpn = LPN_W'((a.addr - {MAP_BASE, 4'h0}) >> 2);
        if (ws_strb[0] != (16'h000F << (4 * lane))) begin
          $display("ERROR %0d: strobe %h for address %h", cycle, ws_strb[0], a.addr);
          errors++;
        end
        b.lpn = lpn;
        b.value = ws_data[0][32 * lane +: 32];
        void'(ws_data.pop_front());
        void'(ws_strb.pop_front());
        b.id = a.id;
        b.due = cycle + 2 + ($urandom % 10);
        b.addr = a.addr;
        bs.push_back(b);
      end
      // writes of different IDs take effect and are answered in any order
      axi_bvalid <= 1'b0;
      if (bs.size() > 0) begin
        int pick;
        pick = $urandom % bs.size();
        if (bs[pick].due <= cycle) begin
          dram[bs[pick].lpn] = bs[pick].value;
          axi_bvalid <= 1'b1;
          axi_bid <= bs[pick].id;
          axi_bresp <= 2'b00;
          bs.delete(pick);
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // partitions: die queues and credit returns

  typedef struct { logic [TAG_W-1:0] tag; logic [26:0] addr; } queued_t;
  queued_t die_queue [CHANNELS*DIES][$];
  int drain_rate = 2;   // percent chance a channel frees one entry each cycle

  // edge 5 and 6 of the partition
  logic [CHANNELS-1:0] edge5_valid;
  logic [CHANNELS-1:0][2:0] edge5_die;
  logic [CHANNELS-1:0][DIE_ADDR_W-1:0] edge5_addr;
  logic [CHANNELS-1:0][TAG_W-1:0] edge5_tag;

  // scoreboard of accepted loads
  int accept_cycle [logic [TAG_W-1:0]];
  logic [LPN_W-1:0] accept_lpn [logic [TAG_W-1:0]];
  logic [31:0] accept_truth [logic [TAG_W-1:0]];
  int translations = 0;
  int latency_max = 0;
  int latency_checked = 0;
  int expect_fast = 0;
  // loads that hit at their first pass and found a credit
  bit direct_hit [logic [TAG_W-1:0]];
  int direct_checked = 0;
  int direct_max = 0;

  always @(posedge clk) begin
    if (rst_n && dut.go && !dut.stage2.from_park && !dut.stage2.from_mshr) begin
      direct_hit[dut.stage2.tag] = 1'b1;
    end
  end

  int strict_values = 1;

  always @(posedge clk) begin
    edge5_valid <= rd_valid;
    edge5_die <= rd_die;
    edge5_addr <= rd_addr;
    edge5_tag <= rd_tag;
    crd_rd_valid <= '0;
    if (rst_n) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        // edge 6: die queue write
        if (edge5_valid[ch]) begin
          int d;
          queued_t q;
          logic [31:0] pa;
          d = ch * DIES + int'(edge5_die[ch]);
          q.tag = edge5_tag[ch];
          q.addr = edge5_addr[ch];
          die_queue[d].push_back(q);
          if (die_queue[d].size() > RQ_DEPTH) begin
            $display("ERROR %0d: die %0d queue overflow", cycle, d);
            errors++;
          end
          pa = {2'(ch), edge5_die[ch], edge5_addr[ch]};
          if (!accept_cycle.exists(edge5_tag[ch])) begin
            $display("ERROR %0d: read with unknown tag %h", cycle, edge5_tag[ch]);
            errors++;
          end else begin
            int latency;
            latency = cycle - accept_cycle[edge5_tag[ch]];
            if (strict_values && pa != accept_truth[edge5_tag[ch]]) begin
              $display("ERROR %0d: tag %h lpn %h got pa %h expected %h", cycle, edge5_tag[ch],
                       accept_lpn[edge5_tag[ch]], pa, accept_truth[edge5_tag[ch]]);
              errors++;
            end
            if (!strict_values && !allowed(accept_lpn[edge5_tag[ch]], accept_history[edge5_tag[ch]], pa)) begin
              $display("ERROR %0d: tag %h lpn %h got pa %h, never held since its acceptance", cycle,
                       edge5_tag[ch], accept_lpn[edge5_tag[ch]], pa);
              errors++;
            end
            if (direct_hit.exists(edge5_tag[ch])) begin
              direct_checked++;
              if (latency > direct_max) direct_max = latency;
              if (latency > 7) begin
                $display("ERROR %0d: hit tag %h with a credit took %0d cycles to its die queue", cycle, edge5_tag[ch], latency);
                errors++;
              end
              direct_hit.delete(edge5_tag[ch]);
            end
            if (expect_fast) begin
              latency_checked++;
              if (latency > latency_max) latency_max = latency;
              if (latency > 7) begin
                $display("ERROR %0d: hit tag %h took %0d cycles to its die queue", cycle, edge5_tag[ch], latency);
                errors++;
              end
            end
            accept_cycle.delete(edge5_tag[ch]);
            translations++;
          end
        end
        // drain
        if (($urandom % 100) < drain_rate) begin
          int d;
          d = ch * DIES + int'($urandom % DIES);
          if (die_queue[d].size() > 0) begin
            void'(die_queue[d].pop_front());
            crd_rd_valid[ch] <= 1'b1;
            crd_rd_die[ch] <= 3'(d % DIES);
          end
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // request and update drivers

  logic [LPN_W-1:0] req_queue_lpn[$];
  logic [LPN_W-1:0] upd_queue_lpn[$];
  logic [31:0] upd_queue_pa[$];
  logic [TAG_W-1:0] next_tag = 16'h0001;

  always @(posedge clk) begin
    if (rst_n) begin
      if (req_valid && req_ready) begin
        accept_cycle[req_tag] = cycle;
        accept_lpn[req_tag] = req_addr[45:12];
        accept_truth[req_tag] = truth(req_addr[45:12]);
        accept_history[req_tag] = history.exists(req_addr[45:12]) ? history[req_addr[45:12]].size() : 0;
        void'(req_queue_lpn.pop_front());
      end
      // An update counts from the edge that takes it into the pipeline, which
      // is the edge that accepts its command; loads accepted later must see
      // it. An update that waits for a write entry holds back no load.
      if (upd_valid && upd_ready) begin
        cache_truth[upd_lpn] = upd_pa;
        history[upd_lpn].push_back(upd_pa);
        void'(upd_queue_lpn.pop_front());
        void'(upd_queue_pa.pop_front());
      end
      // updates are accepted after loads of the same edge
      if (req_valid && req_ready) begin
        req_tag <= next_tag;
        next_tag <= next_tag + 1;
      end
      if (req_queue_lpn.size() > 0 && !(req_valid && !req_ready)) begin
        req_valid <= 1'b1;
        req_addr <= {req_queue_lpn[0], 12'h000};
      end else if (req_queue_lpn.size() == 0) begin
        req_valid <= 1'b0;
      end
      if (upd_queue_lpn.size() > 0) begin
        upd_valid <= 1'b1;
        upd_lpn <= upd_queue_lpn[0];
        upd_pa <= upd_queue_pa[0];
      end else begin
        upd_valid <= 1'b0;
      end
    end
  end

  // the tag of the request on the pins advances after each acceptance
  initial req_tag = 16'h0000;

  task automatic request(logic [LPN_W-1:0] lpn);
    req_queue_lpn.push_back(lpn);
  endtask

  task automatic update(logic [LPN_W-1:0] lpn, logic [31:0] pa);
    upd_queue_lpn.push_back(lpn);
    upd_queue_pa.push_back(pa);
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while ((req_queue_lpn.size() > 0 || upd_queue_lpn.size() > 0 || accept_cycle.size() > 0
            || dut.stage0.valid || dut.stage1.valid || dut.stage2.valid || dut.u_miss.busy
            || dut.u_wthru.busy || dut.u_park.busy) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      $display("ERROR %0d: not idle after %0d cycles (%0d loads open)", cycle, limit, accept_cycle.size());
      errors++;
    end
  endtask

  // flips the parity bit of the tag word that holds lpn, if cached
  function automatic int corrupt_parity(logic [LPN_W-1:0] lpn);
    logic [7:0] set;
    logic [23:0] tag;
    int flipped;
    set = lpn[9:2];
    tag = lpn[33:10];
    flipped = 0;
    if (lpn[1] == 1'b0) begin
      if (dut.u_bank0.u_tag0.u_ram.mem[set][23:0] == tag && |dut.u_bank0.u_tag0.u_ram.mem[set][25:24]) begin dut.u_bank0.u_tag0.u_ram.mem[set][26] ^= 1'b1; flipped++; end
      if (dut.u_bank0.u_tag1.u_ram.mem[set][23:0] == tag && |dut.u_bank0.u_tag1.u_ram.mem[set][25:24]) begin dut.u_bank0.u_tag1.u_ram.mem[set][26] ^= 1'b1; flipped++; end
      if (dut.u_bank0.u_tag2.u_ram.mem[set][23:0] == tag && |dut.u_bank0.u_tag2.u_ram.mem[set][25:24]) begin dut.u_bank0.u_tag2.u_ram.mem[set][26] ^= 1'b1; flipped++; end
      if (dut.u_bank0.u_tag3.u_ram.mem[set][23:0] == tag && |dut.u_bank0.u_tag3.u_ram.mem[set][25:24]) begin dut.u_bank0.u_tag3.u_ram.mem[set][26] ^= 1'b1; flipped++; end
    end else begin
      if (dut.u_bank1.u_tag0.u_ram.mem[set][23:0] == tag && |dut.u_bank1.u_tag0.u_ram.mem[set][25:24]) begin dut.u_bank1.u_tag0.u_ram.mem[set][26] ^= 1'b1; flipped++; end
      if (dut.u_bank1.u_tag1.u_ram.mem[set][23:0] == tag && |dut.u_bank1.u_tag1.u_ram.mem[set][25:24]) begin dut.u_bank1.u_tag1.u_ram.mem[set][26] ^= 1'b1; flipped++; end
      if (dut.u_bank1.u_tag2.u_ram.mem[set][23:0] == tag && |dut.u_bank1.u_tag2.u_ram.mem[set][25:24]) begin dut.u_bank1.u_tag2.u_ram.mem[set][26] ^= 1'b1; flipped++; end
      if (dut.u_bank1.u_tag3.u_ram.mem[set][23:0] == tag && |dut.u_bank1.u_tag3.u_ram.mem[set][25:24]) begin dut.u_bank1.u_tag3.u_ram.mem[set][26] ^= 1'b1; flipped++; end
    end
    return flipped;
  endfunction

  task automatic check_pa(logic [LPN_W-1:0] lpn, logic [31:0] pa, string what);
    if (truth(lpn) != pa) begin
      $display("ERROR: %s: lpn %h truth %h expected %h", what, lpn, truth(lpn), pa);
      errors++;
    end
  endtask

  //--------------------------------------------------------------------------
  // coverage of the internal cases

  int seen_park = 0;
  int seen_park_miss = 0;
  int seen_join = 0;
  int seen_record = 0;
  int seen_bypass_edge4 = 0;
  int seen_bypass_held = 0;
  int seen_bypass_edge1 = 0;
  int seen_held = 0;
  int seen_fallback = 0;
  int seen_back = 0;
  int seen_refetch = 0;
  int seen_waited = 0;
  int seen_two_owed = 0;
  int fill_waiting = 0;
  int fill_wait_max = 0;
  int seen_owed_after_lookup = 0;
  int seen_owed_after_request = 0;
  logic [1:0] moved_for_lookup = '0;
  logic moved_for_request = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.park_now) seen_park++;
      if (dut.park_on_miss) seen_park_miss++;
      if (dut.join_miss) seen_join++;
      if (dut.is_update && |dut.probe_match) seen_record++;
      if (dut.stage2.valid && dut.stage3_same) seen_bypass_edge4++;
      if (dut.stage2.valid && dut.held_same) seen_bypass_held++;
      if (dut.stage2.valid && dut.override.valid) seen_bypass_edge1++;
      for (int b = 0; b < 2; b++) begin
        if (dut.stage3_write_here[b] && !dut.write_now[b]) seen_held++;
        if (dut.read_pending[b] && dut.stage0_waited && !dut.hold_room[b]) seen_fallback++;
        if (dut.held_write[b].valid && dut.stage3_write_here[b]) seen_two_owed++;
        if (moved_for_lookup[b] && dut.held_write[b].valid && dut.stage3_write_here[b]) begin
          seen_owed_after_lookup++;
          if (moved_for_request) seen_owed_after_request++;
        end
        moved_for_lookup[b] <= dut.read_wins[b] && dut.stage0_waited && dut.stage0.kind == 0 && dut.stage3_write_here[b];
      end
      moved_for_request <= dut.stage0.kind == 0 && !dut.stage0.from_mshr && !dut.stage0.from_park;
      // An MSHR waiter's replay holds a credit reservation and no park
      // entry, so it leaves at edge 3 even when a later hit of its die has
      // parked since the replay issued.
      if (dut.park_now && dut.stage2.from_mshr) begin
        $display("ERROR %0d: MSHR waiter tag %h parked", cycle, dut.stage2.tag);
        errors++;
      end
      // cycles a fill waits for edge 0 while a stream of loads takes its turns
      if (dut.fill_candidate_valid && !dut.take_fill) begin
        fill_waiting++;
        if (fill_waiting > fill_wait_max) fill_wait_max = fill_waiting;
      end else begin
        fill_waiting = 0;
      end
      if (dut.back_on_hit) seen_back++;
      if (dut.back_on_miss) seen_refetch++;
      if (dut.stage0.valid && dut.stage0_waited) seen_waited++;
    end
  end

  logic [TAG_W-1:0] debug_tag = 16'hffff;
  initial void'($value$plusargs("debug_tag=%h", debug_tag));
  always @(posedge clk) begin
    if (rst_n && dut.stage2.valid && dut.stage2.kind == 0 && dut.stage2.tag == debug_tag) begin
      $display("debug %0d: tag %h lpn %h edge3 hit %b go %b park %b join %b alloc %b from_mshr %b from_park %b reserved %b die %0d",
               cycle, debug_tag, dut.stage2.lpn, dut.hit_any, dut.go, dut.park_now, dut.join_miss, dut.alloc_miss,
               dut.stage2.from_mshr, dut.stage2.from_park, dut.stage2.reserved, dut.hit_pa[31:27]);
    end
    if (rst_n && req_valid && req_ready && req_tag == debug_tag) $display("debug %0d: accepted lpn %h", cycle, req_addr[45:12]);
  end

  final begin
    $display("coverage: park %0d (miss %0d), join %0d, record %0d, bypass edge4 %0d held %0d edge1 %0d",
             seen_park, seen_park_miss, seen_join, seen_record, seen_bypass_edge4, seen_bypass_held, seen_bypass_edge1);
    $display("coverage: held writes %0d, second wait %0d, waited %0d, waiter back %0d, refetch %0d",
             seen_held, seen_fallback, seen_waited, seen_back, seen_refetch);
    $display("coverage: longest wait of a fill for edge 0 %0d cycles", fill_wait_max);
    $display("coverage: two writes owed to one bank %0d, after a lookup that waited went first %0d (a port request %0d)",
             seen_two_owed, seen_owed_after_lookup, seen_owed_after_request);
  end

  //--------------------------------------------------------------------------
  // tests

  initial begin
    int ar_before;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (req_ready) begin
      $display("ERROR: req_ready during the sweep");
      errors++;
    end
    wait (sweep_done);
    $display("sweep done at cycle %0d", cycle);
    @(posedge clk);
    if (req_ready) begin
      $display("ERROR: req_ready while ENABLE is 0");
      errors++;
    end
    ports_enable <= 1'b1;

    // misses, then a scan that costs one read per two LPNs
    ar_before = ar_count;
    for (int i = 0; i < 32; i++) request(34'h100 + 34'(i));
    wait_idle(2000);
    $display("test miss: %0d translations, %0d AXI reads for 32 sequential LPNs", translations, ar_count - ar_before);
    if (ar_count - ar_before != 16) begin
      $display("ERROR: expected 16 AXI reads, saw %0d", ar_count - ar_before);
      errors++;
    end

    // hits: every one reaches its die queue within 7 cycles
    expect_fast = 1;
    drain_rate = 100;
    for (int i = 0; i < 32; i++) request(34'h100 + 34'(i));
    wait_idle(2000);
    expect_fast = 0;
    $display("test hit: %0d hits checked, worst accept-to-queue latency %0d cycles", latency_checked, latency_max);
    if (latency_checked != 32) begin
      $display("ERROR: %0d of 32 hits checked", latency_checked);
      errors++;
    end

    // an update that hits, then loads of it
    update(34'h105, 32'h4123_4567);
    wait_idle(2000);
    request(34'h105);
    request(34'h104);
    wait_idle(2000);
    $display("test update hit: dram %h", dram_read(34'h105));
    if (dram_read(34'h105) != 32'h4123_4567) begin
      $display("ERROR: DRAM entry not written");
      errors++;
    end

    // a tag word with bad parity misses and its line is fetched again
    begin
      int flipped;
      ar_before = ar_count;
      flipped = corrupt_parity(34'h104);
      request(34'h104);
      request(34'h105);
      wait_idle(2000);
      $display("test parity: %0d tag word corrupted, %0d AXI reads after it", flipped, ar_count - ar_before);
      if (flipped != 1 || ar_count - ar_before != 1) begin
        $display("ERROR: parity error not refetched");
        errors++;
      end
    end

    // a read answered with SLVERR still fills, and raises one error pulse
    bad_reads = 1;
    request(34'h3000);
    wait_idle(2000);
    request(34'h3000);
    wait_idle(2000);
    $display("test read error: %0d error pulses", error_pulses);
    if (error_pulses != 1) begin
      $display("ERROR: expected one error pulse, saw %0d", error_pulses);
      errors++;
    end

    // an update that waits for a write entry: loads of its LPN go on with the
    // old PA until the update is taken, and later ones see it
    hold_writes = 1;
    for (int i = 0; i < WRITES; i++) update(34'h5000 + 34'(i * 64), 32'h1000_0000 + 32'(i));
    repeat (40) @(posedge clk);
    update(34'h105, 32'h2222_3333);
    repeat (5) @(posedge clk);
    for (int i = 0; i < 6; i++) request(34'h105);
    repeat (60) @(posedge clk);
    hold_writes = 0;
    wait_idle(4000);
    $display("test update waiting for a write entry: done");

    // an update during the fill of its line: the read returns first with the
    // old entry while the slave holds the write back
    hold_writes = 1;
    hold_line_lpn = 34'h2000;
    request(34'h2000);
    repeat (30) @(posedge clk);
    update(34'h2001, 32'h8765_4321);
    repeat (30) @(posedge clk);
    hold_line_lpn = -1;
    repeat (60) @(posedge clk);
    hold_writes = 0;
    wait_idle(2000);
    request(34'h2001);
    request(34'h2000);
    wait_idle(2000);
    $display("test update during fill: done");

    // credits run out: 40 hits to one die, 16 of them park and leave in order
    begin
      logic [LPN_W-1:0] lpn;
      logic [LPN_W-1:0] picked[$];
      int order_errors;
      logic [TAG_W-1:0] first_hit_tag;
      logic [TAG_W-1:0] last_tag;
      lpn = 34'h4000;
      while (picked.size() < 40) begin
        if (initial_pa(lpn)[31:27] == 5'd9) begin
          picked.push_back(lpn);
        end
        lpn++;
      end
      foreach (picked[i]) request(picked[i]);
      wait_idle(5000);
      drain_rate = 0;
      first_hit_tag = next_tag - 1;
      foreach (picked[i]) request(picked[i]);
      repeat (400) @(posedge clk);
      $display("test credits: die 9 queue holds %0d, parks so far %0d", die_queue[9].size(), seen_park);
      if (die_queue[9].size() != RQ_DEPTH) begin
        $display("ERROR: die 9 queue holds %0d, expected %0d", die_queue[9].size(), RQ_DEPTH);
        errors++;
      end
      // queue order must be acceptance order
      // the hits (tags from first_hit_tag on) reach the queue in acceptance order
      order_errors = 0;
      last_tag = first_hit_tag;
      drain_rate = 30;
      while (accept_cycle.size() > 0 || die_queue[9].size() > 0) begin
        @(posedge clk);
        if (die_queue[9].size() > 0 && die_queue[9][$].tag >= first_hit_tag) begin
          if (die_queue[9][$].tag < last_tag) order_errors++;
          last_tag = die_queue[9][$].tag;
        end
      end
      wait_idle(20000);
      if (order_errors != 0) begin
        $display("ERROR: %0d reads of die 9 out of order", order_errors);
        errors++;
      end
    end

    // random traffic under credit pressure
    drain_rate = 3;
    strict_values = 0;
    for (int i = 0; i < 1500; i++) begin
      logic [LPN_W-1:0] lpn;
      lpn = 34'(($urandom % 4) << 10) | 34'($urandom % 32);
      if (($urandom % 10) == 0) begin
        update(lpn, $urandom);
      end else begin
        request(lpn);
      end
      if (($urandom % 2) == 0) @(posedge clk);
    end
    drain_rate = 30;
    wait_idle(50000);

    // back-to-back updates and loads of one set in each bank, so writes wait
    // in the write registers while lookups of that set pass them
    drain_rate = 40;
    strict_values = 0;
    for (int i = 0; i < 3000; i++) begin
      logic [LPN_W-1:0] lpn;
      lpn = 34'(($urandom % 6) << 10) | 34'(10'h40) | 34'($urandom % 4);
      if (($urandom % 3) == 0) begin
        update(lpn, $urandom);
      end else begin
        request(lpn);
      end
    end
    wait_idle(50000);

    // Map updates and loads of two sets of bank 0 on back-to-back edges, with
    // the updates' PAs on four dies that drain slowly, so that parked hits
    // hold the reservations and fills, updates and replays take edge 0 in a
    // row. The edge-4 register and the write register of the bank then both
    // hold a write, and every write must still reach the cache: each LPN
    // reads back its last update.
    begin
      int owed_before;
      int trace_before;
      int request_before;
      logic [LPN_W-1:0] lpns[$];
      owed_before = seen_two_owed;
      trace_before = seen_owed_after_lookup;
      request_before = seen_owed_after_request;
      drain_rate = 1;
      strict_values = 0;
      for (int t = 0; t < 4; t++) begin
        for (int set = 0; set < 2; set++) begin
          for (int half = 0; half < 2; half++) begin
            lpns.push_back(34'(((t + 16) << 10) | ((set + 8'h30) << 2) | half));
          end
        end
      end
      for (int i = 0; i < 4000; i++) begin
        logic [LPN_W-1:0] lpn;
        lpn = lpns[$urandom % lpns.size()];
        if (($urandom % 5) < 2) begin
          update(lpn, {5'($urandom % 4), 27'($urandom)});
        end else begin
          request(lpn);
        end
      end
      while (req_queue_lpn.size() > 0 || upd_queue_lpn.size() > 0) begin
        @(posedge clk);
      end
      drain_rate = 30;
      wait_idle(50000);
      strict_values = 1;
      foreach (lpns[i]) request(lpns[i]);
      wait_idle(20000);
      foreach (lpns[i]) begin
        if (dram_read(lpns[i]) != truth(lpns[i])) begin
          $display("ERROR: DRAM lpn %h holds %h, last update %h", lpns[i], dram_read(lpns[i]), truth(lpns[i]));
          errors++;
        end
      end
      $display("test two writes owed to one bank: %0d cycles with both write places of a bank taken, %0d of them right after a lookup that waited went first (%0d a port request)",
               seen_two_owed - owed_before, seen_owed_after_lookup - trace_before, seen_owed_after_request - request_before);
      if (seen_two_owed == owed_before) begin
        $display("ERROR: no cycle with two writes owed to one bank");
        errors++;
      end
    end

    // random traffic over a few sets with updates
    strict_values = 0;
    drain_rate = 20;
    for (int i = 0; i < 3000; i++) begin
      logic [LPN_W-1:0] lpn;
      lpn = 34'(($urandom % 8) << 10) | 34'($urandom % 16);
      if (($urandom % 6) == 0) begin
        update(lpn, $urandom);
      end else begin
        request(lpn);
      end
      if (($urandom % 4) == 0) @(posedge clk);
    end
    wait_idle(50000);
    strict_values = 1;
    // after the traffic every entry reads back its last update, from the
    // cache and from DRAM
    for (int s = 0; s < 8; s++) begin
      for (int e = 0; e < 16; e++) begin
        request(34'(s << 10) | 34'(e));
      end
    end
    wait_idle(20000);
    foreach (cache_truth[lpn]) begin
      if (dram_read(lpn) != cache_truth[lpn]) begin
        $display("ERROR: DRAM lpn %h holds %h, last update %h", lpn, dram_read(lpn), cache_truth[lpn]);
        errors++;
      end
    end
    $display("test random: %0d translations, %0d AXI reads, %0d AXI writes", translations, ar_count, aw_count);
    $display("hit latency: %0d hits with a credit, worst %0d cycles from acceptance to the die queue", direct_checked, direct_max);

    // core reset in mid traffic: nothing is accepted until the sweep and
    // ENABLE, and afterwards the cache starts empty with full credits
    for (int i = 0; i < 200; i++) request(34'h8000 + 34'(i * 7));
    repeat (60) @(posedge clk);
    rst_n <= 1'b0;
    ports_enable <= 1'b0;
    repeat (3) @(posedge clk);
    req_queue_lpn.delete();
    upd_queue_lpn.delete();
    upd_queue_pa.delete();
    accept_cycle.delete();
    direct_hit.delete();
    reads.delete();
    aws.delete();
    ws_data.delete();
    ws_strb.delete();
    bs.delete();
    ids_out.delete();
    for (int d = 0; d < CHANNELS * DIES; d++) die_queue[d].delete();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (sweep_done || req_ready || upd_ready || axi_arvalid || axi_awvalid || axi_wvalid || |rd_valid) begin
      $display("ERROR: outputs active right after reset");
      errors++;
    end
    wait (sweep_done);
    repeat (3) @(posedge clk);
    if (req_ready) begin
      $display("ERROR: req_ready before ENABLE after reset");
      errors++;
    end
    ports_enable <= 1'b1;
    ar_before = ar_count;
    strict_values = 1;
    for (int i = 0; i < WAITERS; i++) request(34'h105);
    wait_idle(2000);
    $display("test reset: %0d AXI reads for %0d loads of one cached LPN after reset", ar_count - ar_before, WAITERS);
    if (ar_count - ar_before != 1) begin
      $display("ERROR: the cache was not swept");
      errors++;
    end

    // the order of the write slot's trace: a lookup that waited goes first,
    // its write moves to the write register, and the next write arrives
    if (seen_owed_after_lookup == 0 || seen_owed_after_request == 0) begin
      $display("ERROR: two writes owed to one bank right after a waiting lookup went first: %0d times, %0d with a port request",
               seen_owed_after_lookup, seen_owed_after_request);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $finish;
  end

endmodule
