// Lookup pipeline of the map cache. Edge 0 takes one operation a cycle (fill,
// map update, MSHR replay, park replay or request, in that order) into the
// request pin register, which addresses the bank's SRAMs for the read at edge
// 1. A request taken at the pins while edge 0 holds waits in a one-entry skid,
// so req_ready comes from a flop. Edge 2 registers the way compares, edge 3
// decides hit, park, miss, fill and update writes, and edge 4 drives the
// partition read ports and the SRAM write. One write register per bank lets a
// lookup that already waited a cycle go ahead of a write, and a bypass from
// that register and from edge 4 keeps every operation at edges 1 to 3 on the
// newest line.
module ftl_lookup
  import ftl_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // request pins
  input  logic                               req_valid,
  output logic                               req_ready,
  input  logic [45:0]                        req_addr,
  input  logic [TAG_W-1:0]                   req_tag,

  // control from registers
  input  logic                               ports_enable,
  input  logic [AXI_ADDR_W-1:4]              map_base,
  output logic                               sweep_done,
  output logic                               axi_error,
  output logic                               busy,

  // map updates from the command router
  input  logic                               upd_valid,
  output logic                               upd_ready,
  input  logic [LPN_W-1:0]                   upd_lpn,
  input  logic [PA_W-1:0]                    upd_pa,
  output logic                               update_in_flight,
  output logic [CHANNELS*DIES-1:0]           die_load_pending,

  // read credits returned by the partitions
  input  logic [CHANNELS-1:0]                crd_rd_valid,
  input  logic [CHANNELS-1:0][2:0]           crd_rd_die,

  // translated reads, edge-4 registers
  output logic [CHANNELS-1:0]                rd_valid,
  output logic [CHANNELS-1:0][2:0]           rd_die,
  output logic [CHANNELS-1:0][DIE_ADDR_W-1:0] rd_addr,
  output logic [CHANNELS-1:0][TAG_W-1:0]     rd_tag,

  // AXI4 read address
  output logic                               axi_arvalid,
  input  logic                               axi_arready,
  output logic [AXI_ADDR_W-1:0]              axi_araddr,
  output logic [AXI_ID_W-1:0]                axi_arid,
  output logic [7:0]                         axi_arlen,
  output logic [2:0]                         axi_arsize,
  output logic [1:0]                         axi_arburst,

  // AXI4 read data
  input  logic                               axi_rvalid,
  output logic                               axi_rready,
  input  logic [AXI_DATA_W-1:0]              axi_rdata,
  input  logic [AXI_ID_W-1:0]                axi_rid,
  input  logic [1:0]                         axi_rresp,
  input  logic                               axi_rlast,

  // AXI4 write address
  output logic                               axi_awvalid,
  input  logic                               axi_awready,
  output logic [AXI_ADDR_W-1:0]              axi_awaddr,
  output logic [AXI_ID_W-1:0]                axi_awid,
  output logic [7:0]                         axi_awlen,
  output logic [2:0]                         axi_awsize,
  output logic [1:0]                         axi_awburst,

  // AXI4 write data
  output logic                               axi_wvalid,
  input  logic                               axi_wready,
  output logic [AXI_DATA_W-1:0]              axi_wdata,
  output logic [15:0]                        axi_wstrb,
  output logic                               axi_wlast,

  // AXI4 write response
  input  logic                               axi_bvalid,
  output logic                               axi_bready,
  input  logic [AXI_ID_W-1:0]                axi_bid,
  input  logic [1:0]                         axi_bresp
);

  localparam int MW = $clog2(MSHRS);
  localparam int WW = $clog2(WAITERS);
  localparam int PW = $clog2(PARK);
  localparam int DC = CHANNELS * DIES;

  localparam logic [1:0] KIND_LOOKUP = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_FILL = 2'd2;

  typedef struct packed {
    logic              valid;
    logic [1:0]        kind;
    logic [LPN_W-1:0]  lpn;
    logic [TAG_W-1:0]  tag;
    logic [PA_W-1:0]   pa;
    logic [MW-1:0]     mshr;
    logic [WW-1:0]     waiter;
    logic              from_mshr;
    logic              from_park;
    logic [PW-1:0]     park_index;
    logic              holds_reservation;
    logic              reserved;
    logic [4:0]        reserved_die;
  } operation_t;

  typedef struct packed {
    logic              valid;
    logic              bank;
    logic [SET_W-1:0]  set;
    logic [1:0]        way;
    logic [33:0]       word;
    logic [63:0]       data;
    logic              is_update;
  } cache_write_t;

  // pipeline registers
  operation_t               stage0;
  logic                     stage0_waited;
  operation_t               stage1;
  operation_t               stage2;
  cache_write_t             override;
  logic                     override_tag_equal;
  cache_write_t             stage3_write;
  cache_write_t [1:0]       held_write;

  // edge-3 results
  logic                     stage3_go;
  logic [4:0]               stage3_die;
  logic [DIE_ADDR_W-1:0]    stage3_addr;
  logic [TAG_W-1:0]         stage3_tag;
  logic                     stage3_spend;
  logic                     stage3_unreserve;
  logic [4:0]               stage3_unreserve_die;
  logic                     stage3_release;

  // edge-5 shadow of the read ports
  logic [CHANNELS-1:0]      shadow_valid;
  logic [CHANNELS-1:0][2:0] shadow_die;

  // sweep and reservations
  logic [SET_W-1:0]         sweep_set;
  logic [PW:0]              reservations;
  logic [PW:0]              reservations_next;
  logic                     reservation_free;
  logic                     reserve_valid;
  logic [4:0]               reserve_die;
  logic [1:0]               round_robin [2];

  //--------------------------------------------------------------------------
  // unit connections

  logic                     wthru_free;
  logic [$clog2(WRITES)-1:0] write_alloc_index;
  logic [WRITES-1:0]        write_valid;
  logic [WRITES-1:0][LPN_W-3:0] write_beat;
  logic                     write_answer_valid;
  logic [$clog2(WRITES)-1:0] write_answer_index;
  logic                     write_error;
  logic                     wthru_busy;

  logic [MSHRS-1:0]         probe_match;
  logic                     join_found;
  logic                     alloc_found;
  logic                     mshr_free;
  logic [63:0]              fill_read_data;
  logic                     fill_candidate_valid;
  logic [MW-1:0]            fill_candidate_index;
  logic [LPN_W-1:1]         fill_candidate_line;
  logic                     replay_candidate_valid;
  logic [MW-1:0]            replay_candidate_mshr;
  logic [WW-1:0]            replay_candidate_waiter;
  logic [LPN_W-1:0]         replay_candidate_lpn;
  logic [TAG_W-1:0]         replay_candidate_tag;
  logic [4:0]               replay_candidate_die;
  logic                     read_error;
  logic [1:0]               read_waiting;
  logic [1:0][LPN_W-3:0]    read_beat;
  logic                     miss_busy;

  logic                     park_full;
  logic                     park_candidate_valid;
  logic [PW-1:0]            park_candidate_index;
  logic                     park_candidate_credit_wait;
  logic [4:0]               park_candidate_die;
  logic [LPN_W-1:0]         park_candidate_lpn;
  logic [TAG_W-1:0]         park_candidate_tag;
  logic [DC-1:0]            die_parked;
  logic                     park_busy;

  logic [DC-1:0]            spend_ok;
  logic [DC-1:0]            replay_ok;
  logic                     credits_outstanding;
  logic [1:0]               lookups_ahead;

  //--------------------------------------------------------------------------
  // unit resets

  // Each part of the lookup takes the synchronized reset through a register
  // of its own, placed with that part, so that no reset wire crosses the
  // strip within a cycle. The units of the top release on the same edge.
  logic                     pipe_rst_n;
  logic [1:0]               bank_rst_n;
  logic                     credit_rst_n;
  logic                     park_rst_n;
  logic                     miss_rst_n;
  logic                     wthru_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_rst_n <= 1'b0;
      bank_rst_n <= '0;
      credit_rst_n <= 1'b0;
      park_rst_n <= 1'b0;
      miss_rst_n <= 1'b0;
      wthru_rst_n <= 1'b0;
    end else begin
      pipe_rst_n <= 1'b1;
      bank_rst_n <= '1;
      credit_rst_n <= 1'b1;
      park_rst_n <= 1'b1;
      miss_rst_n <= 1'b1;
      wthru_rst_n <= 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // bank ports: write slot against the edge-1 read

  logic [1:0]               stage3_write_here;
  logic [1:0]               write_pending;
  logic [1:0]               read_pending;
  logic [1:0]               hold_room;
  logic [1:0]               read_wins;
  logic [1:0]               write_now;
  cache_write_t [1:0]       performed;
  logic                     stage0_advance;
  logic                     slot_free;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign stage3_write_here[b] = stage3_write.valid & (stage3_write.bank == 1'(b));
    assign write_pending[b] = held_write[b].valid | stage3_write_here[b];
    assign read_pending[b] = stage0.valid & (stage0.lpn[1] == 1'(b));
    // a lookup that waited goes first, unless the write register is taken
    assign hold_room[b] = ~(held_write[b].valid & stage3_write_here[b]);
    assign read_wins[b] = read_pending[b] & (~write_pending[b] | (stage0_waited & hold_room[b]));
    assign write_now[b] = write_pending[b] & ~read_wins[b];
    assign performed[b] = held_write[b].valid ? held_write[b] : stage3_write;
  end

  assign stage0_advance = stage0.valid & read_wins[stage0.lpn[1]];
  assign slot_free = ~stage0.valid | stage0_advance;

  //--------------------------------------------------------------------------
  // edge 0: input order

  logic                     take_fill;
  logic                     take_update;
  logic                     take_replay;
  logic                     take_park;
  logic                     take_request;
  logic                     update_offered;
  operation_t               incoming;
  (* keep *) operation_t    stage0_kept;
  operation_t               pin_request;

  // request skid entry and the ready register
  logic                     request_ready;
  logic                     request_turn;
  (* keep *) logic          pin_select;
  (* keep *) logic          skid_select;
  (* keep *) logic          skid_load;
  logic                     skid_valid;
  logic [LPN_W-1:0]         skid_lpn;
  logic [TAG_W-1:0]         skid_tag;

  assign update_offered = upd_valid & wthru_free;
  assign take_fill = sweep_done & slot_free & fill_candidate_valid;
  assign upd_ready = sweep_done & slot_free & ~fill_candidate_valid & wthru_free;
  assign take_update = upd_valid & upd_ready;
  assign take_replay = sweep_done & slot_free & ~fill_candidate_valid & ~update_offered
                     & replay_candidate_valid;
  assign take_park = sweep_done & slot_free & ~fill_candidate_valid & ~update_offered
                   & ~replay_candidate_valid & park_candidate_valid;

  // A request waits behind any update offered, also one that waits for a
  // write entry, so that loads accepted after an update see it. The skid
  // entry has the request's place in this order, and the pins come in only
  // while it is empty.
  assign request_turn = sweep_done & slot_free & ~fill_candidate_valid & ~upd_valid
                      & ~replay_candidate_valid & ~park_candidate_valid & reservation_free;
  assign skid_select = request_turn & skid_valid;
  assign pin_select = request_turn & ~skid_valid & request_ready;
  assign skid_load = request_ready & ~pin_select;
  assign take_request = skid_select | (pin_select & req_valid);

  // The request pins meet only the last select of each edge-0 register, so
  // that every request input reaches a flop through one or two gates. The
  // selects are kept as nets, or synthesis folds them into the pin paths.
  // The two flags take req_valid through one gate each: what each would be
  // without a pin request, and whether a pin request fills the skid entry,
  // are kept as nets, the reset folded in.
  assign req_ready = request_ready;

  (* keep *) logic          skid_stays;
  (* keep *) logic          skid_fills;
  (* keep *) logic          ready_without_pins;

  assign skid_stays = pipe_rst_n & skid_valid & ~skid_select;
  assign skid_fills = pipe_rst_n & skid_load;
  assign ready_without_pins = pipe_rst_n & sweep_done & ports_enable & ~(skid_valid & ~skid_select);

  always_ff @(posedge clk) begin
    request_ready <= ready_without_pins & ~(skid_fills & req_valid);
    skid_valid <= skid_stays | (skid_fills & req_valid);
  end

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      skid_lpn <= '0;
      skid_tag <= '0;
    end else begin
      if (skid_load) begin
        skid_lpn <= req_addr[45:12];
        skid_tag <= req_tag;
      end
    end
  end

  always_comb begin
    incoming = '0;
    if (fill_candidate_valid) begin
      incoming.kind = KIND_FILL;
      incoming.lpn = {fill_candidate_line, 1'b0};
      incoming.mshr = fill_candidate_index;
    end else if (update_offered) begin
      incoming.kind = KIND_UPDATE;
      incoming.lpn = upd_lpn;
      incoming.pa = upd_pa;
    end else if (replay_candidate_valid) begin
      incoming.kind = KIND_LOOKUP;
      incoming.lpn = replay_candidate_lpn;
      incoming.tag = replay_candidate_tag;
      incoming.mshr = replay_candidate_mshr;
      incoming.waiter = replay_candidate_waiter;
      incoming.from_mshr = 1'b1;
      incoming.reserved = 1'b1;
      incoming.reserved_die = replay_candidate_die;
    end else if (park_candidate_valid) begin
      incoming.kind = KIND_LOOKUP;
      incoming.lpn = park_candidate_lpn;
      incoming.tag = park_candidate_tag;
      incoming.from_park = 1'b1;
      incoming.park_index = park_candidate_index;
      incoming.holds_reservation = 1'b1;
      incoming.reserved = park_candidate_credit_wait;
      incoming.reserved_die = park_candidate_die;
    end else begin
      incoming.kind = KIND_LOOKUP;
      incoming.lpn = skid_lpn;
      incoming.tag = skid_tag;
      incoming.holds_reservation = 1'b1;
    end
    incoming.valid = take_fill | take_update | take_replay | take_park | skid_select;
  end

  always_comb begin
    pin_request = '0;
    pin_request.valid = req_valid;
    pin_request.kind = KIND_LOOKUP;
    pin_request.lpn = req_addr[45:12];
    pin_request.tag = req_tag;
    pin_request.holds_reservation = 1'b1;
  end

  assign stage0_kept = slot_free ? incoming : stage0;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      stage0 <= '0;
      stage0_waited <= 1'b0;
      reserve_valid <= 1'b0;
      reserve_die <= '0;
    end else begin
      stage0 <= pin_select ? pin_request : stage0_kept;
      stage0_waited <= ~slot_free;
      reserve_valid <= take_replay | (take_park & park_candidate_credit_wait);
      reserve_die <= take_replay ? replay_candidate_die : park_candidate_die;
    end
  end

  //--------------------------------------------------------------------------
  // local copy of the map base, so the address adds start at a flop

  logic [AXI_ADDR_W-1:4]    map_base_copy;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      map_base_copy <= '0;
    end else begin
      map_base_copy <= map_base;
    end
  end

  //--------------------------------------------------------------------------
  // sweep after reset

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == '1) begin
        sweep_done <= 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // SRAM banks

  logic [1:0][3:0]          bank_hit;
  logic [1:0][3:0]          bank_tag_match;
  logic [1:0][3:0]          bank_valid_low;
  logic [1:0][3:0]          bank_valid_high;
  logic [1:0][3:0]          bank_parity_good;
  logic [1:0][3:0][63:0]    bank_data;

  logic [1:0][3:0]          chip_enable;
  logic [1:0][3:0]          write_enable;
  logic [1:0][SET_W-1:0]    address;
  logic [1:0][33:0]         tag_write_data;
  logic [1:0][63:0]         data_write_data;
  logic [1:0]               capture;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int way = 0; way < 4; way++) begin
        write_enable[b][way] = ~sweep_done | (write_now[b] & (performed[b].way == 2'(way)));
        chip_enable[b][way] = write_enable[b][way] | read_wins[b];
      end
      address[b] = ~sweep_done ? sweep_set : (write_now[b] ? performed[b].set : stage0.lpn[9:2]);
      tag_write_data[b] = sweep_done ? performed[b].word : '0;
      data_write_data[b] = sweep_done ? performed[b].data : '0;
      capture[b] = stage1.valid & (stage1.lpn[1] == 1'(b));
    end
  end

  ftl_map_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .test_mode(test_mode),
    .chip_enable(chip_enable[0]),
    .write_enable(write_enable[0]),
    .address(address[0]),
    .tag_write_data(tag_write_data[0]),
    .data_write_data(data_write_data[0]),
    .capture(capture[0]),
    .next_tag(stage0.lpn[33:10]),
    .next_half(stage0.lpn[0]),
    .hit(bank_hit[0]),
    .tag_match(bank_tag_match[0]),
    .valid_low(bank_valid_low[0]),
    .valid_high(bank_valid_high[0]),
    .parity_good(bank_parity_good[0]),
    .data(bank_data[0])
  );

  ftl_map_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .test_mode(test_mode),
    .chip_enable(chip_enable[1]),
    .write_enable(write_enable[1]),
    .address(address[1]),
    .tag_write_data(tag_write_data[1]),
    .data_write_data(data_write_data[1]),
    .capture(capture[1]),
    .next_tag(stage0.lpn[33:10]),
    .next_half(stage0.lpn[0]),
    .hit(bank_hit[1]),
    .tag_match(bank_tag_match[1]),
    .valid_low(bank_valid_low[1]),
    .valid_high(bank_valid_high[1]),
    .parity_good(bank_parity_good[1]),
    .data(bank_data[1])
  );

  //--------------------------------------------------------------------------
  // edges 1 to 3 and the write registers run on their own gate

  logic pipe_clk;
  logic pipe_active;

  assign pipe_active = stage0.valid | stage1.valid | stage2.valid | stage3_write.valid | stage3_go
                     | stage3_spend | stage3_unreserve | stage3_release
                     | held_write[0].valid | held_write[1].valid;

  ftl_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pipe_active | ~pipe_rst_n),
    .test_en(test_mode),
    .gated_clk(pipe_clk)
  );

  //--------------------------------------------------------------------------
  // edges 1 and 2, with the write done during edge 1 kept for the bypass

  cache_write_t             stage1_seen;
  cache_write_t             held_source;
  logic                     ahead_line_equal;
  logic                     ahead_tag_equal;
  logic                     held_line_equal;
  logic                     held_tag_equal_early;

  always_comb begin
    stage1_seen = performed[stage1.lpn[1]];
    stage1_seen.valid = stage1.valid & write_now[stage1.lpn[1]]
                      & (performed[stage1.lpn[1]].set == stage1.lpn[9:2]);
  end

  // The bypass compares of edge 3 are taken one edge early. The operation at
  // edge 2 writes the next edge-4 register, and the write register of the
  // bank takes that register or keeps its own, as in its update below.
  always_comb begin
    if (stage3_write_here[stage1.lpn[1]]
        && !(write_now[stage1.lpn[1]] && !held_write[stage1.lpn[1]].valid)) begin
      held_source = stage3_write;
    end else begin
      held_source = held_write[stage1.lpn[1]];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      override <= '0;
      override_tag_equal <= 1'b0;
      ahead_line_equal <= 1'b0;
      ahead_tag_equal <= 1'b0;
      held_line_equal <= 1'b0;
      held_tag_equal_early <= 1'b0;
    end else begin
      stage1 <= stage0_advance ? stage0 : '0;
      stage2 <= stage1;
      override <= stage1_seen;
      override_tag_equal <= stage1_seen.word[CACHE_TAG_W-1:0] == stage1.lpn[33:10];
      ahead_line_equal <= stage2.lpn[9:1] == stage1.lpn[9:1];
      ahead_tag_equal <= stage2.lpn[33:10] == stage1.lpn[33:10];
      held_line_equal <= held_source.set == stage1.lpn[9:2];
      held_tag_equal_early <= held_source.word[CACHE_TAG_W-1:0] == stage1.lpn[33:10];
    end
  end

  //--------------------------------------------------------------------------
  // edge 3: bypass

  logic                     bank2;
  logic [CACHE_TAG_W-1:0]   tag2;
  logic                     half2;
  cache_write_t             held2;
  logic                     stage3_same;
  logic                     held_same;
  logic                     stage3_tag_equal;
  logic                     held_tag_equal;
  logic [3:0]               way_tag_match;
  logic [3:0]               way_valid_low;
  logic [3:0]               way_valid_high;
  logic [3:0]               way_invalid;
  logic [3:0]               way_hit;
  logic [3:0][63:0]         way_data;

  assign bank2 = stage2.lpn[1];
  assign tag2 = stage2.lpn[33:10];
  assign half2 = stage2.lpn[0];
  assign held2 = held_write[bank2];
  assign stage3_same = stage3_write.valid & ahead_line_equal;
  assign held_same = held2.valid & held_line_equal;
  assign stage3_tag_equal = ahead_tag_equal;
  assign held_tag_equal = held_tag_equal_early;

  // newest first: edge 4, write register, write seen during edge 1, SRAM
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (stage3_same && (stage3_write.way == 2'(way))) begin
        way_tag_match[way] = stage3_tag_equal;
        way_valid_low[way] = stage3_write.word[24];
        way_valid_high[way] = stage3_write.word[25];
        way_invalid[way] = ~stage3_write.word[24] & ~stage3_write.word[25];
        way_data[way] = stage3_write.data;
        way_hit[way] = stage3_tag_equal & (half2 ? stage3_write.word[25] : stage3_write.word[24]);
      end else if (held_same && (held2.way == 2'(way))) begin
        way_tag_match[way] = held_tag_equal;
        way_valid_low[way] = held2.word[24];
        way_valid_high[way] = held2.word[25];
        way_invalid[way] = ~held2.word[24] & ~held2.word[25];
        way_data[way] = held2.data;
        way_hit[way] = held_tag_equal & (half2 ? held2.word[25] : held2.word[24]);
      end else if (override.valid && (override.way == 2'(way))) begin
        way_tag_match[way] = override_tag_equal;
        way_valid_low[way] = override.word[24];
        way_valid_high[way] = override.word[25];
        way_invalid[way] = ~override.word[24] & ~override.word[25];
        way_data[way] = override.data;
        way_hit[way] = override_tag_equal & (half2 ? override.word[25] : override.word[24]);
      end else begin
        way_tag_match[way] = bank_tag_match[bank2][way];
        way_valid_low[way] = bank_valid_low[bank2][way];
        way_valid_high[way] = bank_valid_high[bank2][way];
        way_invalid[way] = ~bank_parity_good[bank2][way]
                         | (~bank_valid_low[bank2][way] & ~bank_valid_high[bank2][way]);
        way_data[way] = bank_data[bank2][way];
        way_hit[way] = bank_hit[bank2][way];
      end
    end
  end

  //--------------------------------------------------------------------------
  // edge 3: translation, per way before the way select

  logic [3:0][PA_W-1:0]     way_pa;
  logic [3:0]               way_spend_ok;
  logic [3:0]               way_parked;
  logic [3:0]               way_reserve_match;
  logic [3:0]               hit_select;
  logic                     hit_any;
  logic [PA_W-1:0]          hit_pa;
  logic                     hit_spend_ok;
  logic                     hit_parked;
  logic                     hit_reserve_match;

  for (genvar way = 0; way < 4; way++) begin : g_translate
    assign way_pa[way] = half2 ? way_data[way][63:32] : way_data[way][31:0];
    assign way_spend_ok[way] = spend_ok[way_pa[way][31:27]];
    assign way_parked[way] = die_parked[way_pa[way][31:27]];
    assign way_reserve_match[way] = way_pa[way][31:27] == stage2.reserved_die;
  end

  // one tag lives in one way, so at most one way hits
  assign hit_select[0] = way_hit[0];
  assign hit_select[1] = way_hit[1] & ~way_hit[0];
  assign hit_select[2] = way_hit[2] & ~way_hit[1] & ~way_hit[0];
  assign hit_select[3] = way_hit[3] & ~way_hit[2] & ~way_hit[1] & ~way_hit[0];
  assign hit_any = |way_hit;

  always_comb begin
    hit_pa = '0;
    hit_spend_ok = 1'b0;
    hit_parked = 1'b0;
    hit_reserve_match = 1'b0;
    for (int way = 0; way < 4; way++) begin
      hit_pa = hit_pa | (way_pa[way] & {PA_W{hit_select[way]}});
      hit_spend_ok = hit_spend_ok | (way_spend_ok[way] & hit_select[way]);
      hit_parked = hit_parked | (way_parked[way] & hit_select[way]);
      hit_reserve_match = hit_reserve_match | (way_reserve_match[way] & hit_select[way]);
    end
  end

  //--------------------------------------------------------------------------
  // edge 3: replacement

  logic                     tag_way_found;
  logic [1:0]               tag_way;
  logic                     invalid_way_found;
  logic [1:0]               invalid_way;
  logic [1:0]               victim_way;

  ftl_lookup_first #(.N(4)) u_tag_way (
    .request(way_tag_match),
    .found(tag_way_found),
    .index(tag_way)
  );

  ftl_lookup_first #(.N(4)) u_invalid_way (
    .request(way_invalid),
    .found(invalid_way_found),
    .index(invalid_way)
  );

  always_comb begin
    if (tag_way_found) begin
      victim_way = tag_way;
    end else if (invalid_way_found) begin
      victim_way = invalid_way;
    end else begin
      victim_way = round_robin[bank2];
    end
  end

  //--------------------------------------------------------------------------
  // edge 3: decision

  logic                     is_lookup;
  logic                     is_update;
  logic                     is_fill;
  logic                     reserved_ok;
  logic                     open_path;
  logic                     lookup_hit;
  logic                     lookup_miss;
  logic                     go;
  logic                     spend;
  logic                     park_on_hit;
  logic                     back_on_hit;
  logic                     back_on_miss;
  logic                     join_miss;
  logic                     alloc_miss;
  logic                     park_on_miss;
  logic                     park_now;
  logic                     unreserve;
  logic                     leave;
  logic                     update_hit;
  logic                     update_alloc;
  logic                     cache_write;
  logic [1:0]               write_way;
  logic                     write_valid_low;
  logic                     write_valid_high;
  logic [63:0]              write_data;
  logic [33:0]              write_word;

  assign is_lookup = stage2.valid & (stage2.kind == KIND_LOOKUP);
  assign is_update = stage2.valid & (stage2.kind == KIND_UPDATE);
  assign is_fill = stage2.valid & (stage2.kind == KIND_FILL);

  assign lookup_hit = is_lookup & hit_any;
  assign lookup_miss = is_lookup & ~hit_any;
  assign reserved_ok = stage2.reserved & hit_reserve_match;
  // an MSHR waiter never parks; a park replay whose die changed checks again
  assign open_path = ~reserved_ok & ~stage2.from_mshr;
  assign spend = lookup_hit & open_path & ~hit_parked & hit_spend_ok;
  assign go = lookup_hit & (reserved_ok | (open_path & ~hit_parked & hit_spend_ok));
  assign park_on_hit = lookup_hit & open_path & ~spend;
  assign back_on_hit = lookup_hit & stage2.from_mshr & ~reserved_ok;
  assign back_on_miss = lookup_miss & stage2.from_mshr;
  assign join_miss = lookup_miss & ~stage2.from_mshr & join_found;
  assign alloc_miss = lookup_miss & ~stage2.from_mshr & ~join_found & alloc_found;
  assign park_on_miss = lookup_miss & ~stage2.from_mshr & ~join_found & ~alloc_found;
  assign park_now = park_on_hit | park_on_miss;
  assign unreserve = is_lookup & stage2.reserved & ~(hit_any & hit_reserve_match);
  assign leave = go | join_miss | alloc_miss;

  assign update_hit = is_update & tag_way_found;
  assign update_alloc = is_update & ~tag_way_found & ~|probe_match;
  assign cache_write = update_hit | update_alloc | is_fill;

  assign write_way = update_hit ? tag_way : victim_way;

  always_comb begin
    if (is_fill) begin
      write_valid_low = 1'b1;
      write_valid_high = 1'b1;
      write_data = fill_read_data;
    end else if (update_hit) begin
      write_valid_low = way_valid_low[tag_way] | ~half2;
      write_valid_high = way_valid_high[tag_way] | half2;
      write_data = half2 ? {stage2.pa, way_data[tag_way][31:0]} : {way_data[tag_way][63:32], stage2.pa};
    end else begin
      write_valid_low = ~half2;
      write_valid_high = half2;
      write_data = half2 ? {stage2.pa, 32'd0} : {32'd0, stage2.pa};
    end
    write_word = {7'd0, ^{write_valid_high, write_valid_low, tag2}, write_valid_high, write_valid_low, tag2};
  end

  always_ff @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      stage3_write <= '0;
      stage3_go <= 1'b0;
      stage3_die <= '0;
      stage3_addr <= '0;
      stage3_tag <= '0;
      stage3_spend <= 1'b0;
      stage3_unreserve <= 1'b0;
      stage3_unreserve_die <= '0;
      stage3_release <= 1'b0;
      round_robin[0] <= '0;
      round_robin[1] <= '0;
    end else begin
      stage3_write.valid <= cache_write;
      stage3_write.bank <= bank2;
      stage3_write.set <= stage2.lpn[9:2];
      stage3_write.way <= write_way;
      stage3_write.word <= write_word;
      stage3_write.data <= write_data;
      stage3_write.is_update <= is_update;
      stage3_go <= go;
      stage3_die <= hit_pa[31:27];
      stage3_addr <= hit_pa[DIE_ADDR_W-1:0];
      stage3_tag <= stage2.tag;
      stage3_spend <= spend;
      stage3_unreserve <= unreserve;
      stage3_unreserve_die <= stage2.reserved_die;
      stage3_release <= stage2.holds_reservation & leave;
      if (is_fill | update_alloc) begin
        round_robin[bank2] <= round_robin[bank2] + 1'b1;
      end
    end
  end

  // write registers
  always_ff @(posedge pipe_clk) begin
    if (!pipe_rst_n) begin
      held_write <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_now[b] && !held_write[b].valid) begin
          held_write[b].valid <= 1'b0;
        end else if (stage3_write_here[b]) begin
          held_write[b] <= stage3_write;
        end else if (write_now[b]) begin
          held_write[b].valid <= 1'b0;
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // edge 4: read ports

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      rd_valid <= '0;
      rd_die <= '0;
      rd_addr <= '0;
      rd_tag <= '0;
      shadow_valid <= '0;
      shadow_die <= '0;
    end else begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        rd_valid[ch] <= stage3_go & (stage3_die[4:3] == 2'(ch));
        if (stage3_go && (stage3_die[4:3] == 2'(ch))) begin
          rd_die[ch] <= stage3_die[2:0];
          rd_addr[ch] <= stage3_addr;
          rd_tag[ch] <= stage3_tag;
        end
      end
      shadow_valid <= rd_valid;
      shadow_die <= rd_die;
    end
  end

  always_comb begin
    die_load_pending = die_parked;
    if (stage3_go) begin
      die_load_pending[stage3_die] = 1'b1;
    end
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (rd_valid[ch]) begin
        die_load_pending[ch * DIES + int'(rd_die[ch])] = 1'b1;
      end
      if (shadow_valid[ch]) begin
        die_load_pending[ch * DIES + int'(shadow_die[ch])] = 1'b1;
      end
    end
  end

  //--------------------------------------------------------------------------
  // reservations and credits

  // The count takes a new request one edge late, from a flop, so that the
  // request valid meets only the last gate of the free flag. A pin request
  // is taken only while the skid entry is empty, and a count under PARK - 1
  // is also under PARK, so the flag is the one without a pin request, cleared
  // by a pin request when the count would reach PARK.
  logic                     request_counted;
  (* keep *) logic          free_without_pins;
  (* keep *) logic          pin_fills_park;

  assign reservations_next = reservations + (PW + 1)'(request_counted) - (PW + 1)'(stage3_release);
  assign free_without_pins = skid_select ? (reservations_next < (PW + 1)'(PARK - 1))
                                         : (reservations_next < (PW + 1)'(PARK));
  assign pin_fills_park = pin_select & ~(reservations_next < (PW + 1)'(PARK - 1));

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      reservations <= '0;
      request_counted <= 1'b0;
      reservation_free <= 1'b0;
    end else begin
      reservations <= reservations_next;
      request_counted <= take_request;
      reservation_free <= free_without_pins & ~(pin_fills_park & req_valid);
    end
  end

  assign lookups_ahead = 2'(stage0.valid && (stage0.kind == KIND_LOOKUP) && !stage0.reserved)
                       + 2'(stage1.valid && (stage1.kind == KIND_LOOKUP) && !stage1.reserved)
                       + 2'(stage2.valid && (stage2.kind == KIND_LOOKUP) && !stage2.reserved);

  ftl_lookup_credit u_credit (
    .clk(clk),
    .rst_n(credit_rst_n),
    .test_mode(test_mode),
    .spend_valid(stage3_spend),
    .spend_die(stage3_die),
    .reserve_valid(reserve_valid),
    .reserve_die(reserve_die),
    .unreserve_valid(stage3_unreserve),
    .unreserve_die(stage3_unreserve_die),
    .return_valid(crd_rd_valid),
    .return_die(crd_rd_die),
    .lookups_ahead(lookups_ahead),
    .spend_ok(spend_ok),
    .replay_ok(replay_ok),
    .outstanding(credits_outstanding)
  );

  // A new write reaches the miss unit's blocking bits one cycle after its
  // allocation, which keeps the update pins off the MSHR compares. A read of
  // its beat picked in that cycle is accepted before the write issues.
  logic                      write_taken;
  logic [$clog2(WRITES)-1:0] write_taken_index;
  logic [LPN_W-3:0]          write_taken_beat;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      write_taken <= 1'b0;
      write_taken_index <= '0;
      write_taken_beat <= '0;
    end else begin
      write_taken <= take_update;
      write_taken_index <= write_alloc_index;
      write_taken_beat <= upd_lpn[LPN_W-1:2];
    end
  end

  //--------------------------------------------------------------------------
  // units

  ftl_park u_park (
    .clk(clk),
    .rst_n(park_rst_n),
    .test_mode(test_mode),
    .park_possible(is_lookup),
    .park_valid(park_now),
    .park_reuse(stage2.from_park),
    .park_reuse_index(stage2.park_index),
    .park_credit_wait(park_on_hit),
    .park_die(hit_pa[31:27]),
    .park_lpn(stage2.lpn),
    .park_tag(stage2.tag),
    .park_full(park_full),
    .release_valid(stage2.from_park & leave),
    .release_index(stage2.park_index),
    .credit_ok(replay_ok),
    .mshr_free(mshr_free),
    .candidate_valid(park_candidate_valid),
    .candidate_index(park_candidate_index),
    .candidate_credit_wait(park_candidate_credit_wait),
    .candidate_die(park_candidate_die),
    .candidate_lpn(park_candidate_lpn),
    .candidate_tag(park_candidate_tag),
    .issue(take_park),
    .die_parked(die_parked),
    .busy(park_busy)
  );

  ftl_miss u_miss (
    .clk(clk),
    .rst_n(miss_rst_n),
    .test_mode(test_mode),
    .map_base(map_base_copy),
    .probe_active(is_lookup),
    .probe_line(stage2.lpn[LPN_W-1:1]),
    .probe_match(probe_match),
    .join_found(join_found),
    .alloc_found(alloc_found),
    .any_free(mshr_free),
    .join_valid(join_miss),
    .alloc_valid(alloc_miss),
    .waiter_tag(stage2.tag),
    .waiter_half(half2),
    .record_valid(is_update),
    .record_half(half2),
    .record_pa(stage2.pa),
    .fill_read_index(stage2.mshr),
    .fill_read_data(fill_read_data),
    .fill_done_valid(is_fill),
    .fill_done_index(stage2.mshr),
    .replay_done_valid(go & stage2.from_mshr),
    .replay_back_valid(back_on_hit | back_on_miss),
    .replay_refetch(back_on_miss),
    .replay_mshr(stage2.mshr),
    .replay_waiter(stage2.waiter),
    .fill_candidate_valid(fill_candidate_valid),
    .fill_candidate_index(fill_candidate_index),
    .fill_candidate_line(fill_candidate_line),
    .fill_issue(take_fill),
    .replay_ok(replay_ok & ~die_parked),
    .replay_candidate_valid(replay_candidate_valid),
    .replay_candidate_mshr(replay_candidate_mshr),
    .replay_candidate_waiter(replay_candidate_waiter),
    .replay_candidate_lpn(replay_candidate_lpn),
    .replay_candidate_tag(replay_candidate_tag),
    .replay_candidate_die(replay_candidate_die),
    .replay_issue(take_replay),
    .write_valid(write_valid),
    .write_beat(write_beat),
    .write_alloc_valid(write_taken),
    .write_alloc_index(write_taken_index),
    .write_alloc_beat(write_taken_beat),
    .write_answer_valid(write_answer_valid),
    .write_answer_index(write_answer_index),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .read_waiting(read_waiting),
    .read_beat(read_beat),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .read_error(read_error),
    .busy(miss_busy)
  );

  ftl_wthru u_wthru (
    .clk(clk),
    .rst_n(wthru_rst_n),
    .test_mode(test_mode),
    .map_base(map_base_copy),
    .entry_free(wthru_free),
    .alloc_valid(take_update),
    .alloc_lpn(upd_lpn),
    .alloc_pa(upd_pa),
    .alloc_index(write_alloc_index),
    .entry_valid(write_valid),
    .entry_beat(write_beat),
    .answer_valid(write_answer_valid),
    .answer_index(write_answer_index),
    .read_waiting(read_waiting),
    .read_beat(read_beat),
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
    .axi_bresp(axi_bresp),
    .write_error(write_error),
    .busy(wthru_busy)
  );

  //--------------------------------------------------------------------------
  // status

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= read_error | write_error;
    end
  end

  assign update_in_flight = (stage0.valid & (stage0.kind == KIND_UPDATE))
                          | (stage1.valid & (stage1.kind == KIND_UPDATE))
                          | (stage2.valid & (stage2.kind == KIND_UPDATE))
                          | (stage3_write.valid & stage3_write.is_update)
                          | (held_write[0].valid & held_write[0].is_update)
                          | (held_write[1].valid & held_write[1].is_update);

  assign busy = ~sweep_done | stage0.valid | stage1.valid | stage2.valid | stage3_write.valid
              | stage3_go | held_write[0].valid | held_write[1].valid | (reservations != '0) | request_counted
              | skid_valid
              | |rd_valid | |shadow_valid | park_busy | miss_busy | wthru_busy
              | credits_outstanding | axi_error;

  // checks
  always_ff @(posedge clk) begin
    if (pipe_rst_n && stage2.valid) begin
      // the early bypass compares match the registers they stand for
      assert (stage3_same == (stage3_write.valid && stage3_write.bank == bank2
                              && stage3_write.set == stage2.lpn[9:2]));
      assert (stage3_tag_equal == (stage3_write.word[CACHE_TAG_W-1:0] == tag2));
      assert (held_same == (held2.valid && held2.set == stage2.lpn[9:2]));
      assert (held_tag_equal == (held2.word[CACHE_TAG_W-1:0] == tag2));
    end
    if (pipe_rst_n) begin
      // a lookup that holds a reservation finds a park entry
      assert (!(park_now && !stage2.from_park && park_full));
      // only a lookup with a reservation parks
      assert (!(park_now && !stage2.holds_reservation));
    end
  end

  logic unused;
  assign unused = (|req_addr[11:0]) | override.is_update | override.bank | (|override.word[33:25])
                | held2.valid | held2.is_update | held2.bank | (|override.set)
                | held_source.valid | (|held_source.way) | held_source.is_update | held_source.bank
                | (|held_source.word[33:24]) | (|held_source.data);

endmodule
