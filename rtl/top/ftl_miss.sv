// Miss unit. Each of the MSHRS entries fetches one map line (LPN[33:1]) with a
// single-beat AXI4 read, whose ID is the entry number, keeps up to WAITERS
// loads that wait for it, and records for each half the latest map update
// seen since it was allocated. The read is held while a write of the same
// beat is unanswered. Returned data becomes a fill operation of the lookup
// pipeline, merged with the recorded updates at the fill's edge 3, and after
// the fill the waiters replay one at a time, each with a read credit reserved.
module ftl_miss
  import ftl_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic [AXI_ADDR_W-1:4]                 map_base,

  // line of the operation at edge 2
  input  logic                                  probe_active,
  input  logic [LPN_W-1:1]                      probe_line,
  output logic [MSHRS-1:0]                      probe_match,
  output logic                                  join_found,
  output logic                                  alloc_found,
  output logic                                  any_free,

  // edge-3 actions
  input  logic                                  join_valid,
  input  logic                                  alloc_valid,
  input  logic [TAG_W-1:0]                      waiter_tag,
  input  logic                                  waiter_half,
  input  logic                                  record_valid,
  input  logic                                  record_half,
  input  logic [PA_W-1:0]                       record_pa,
  input  logic [$clog2(MSHRS)-1:0]              fill_read_index,
  output logic [63:0]                           fill_read_data,
  input  logic                                  fill_done_valid,
  input  logic [$clog2(MSHRS)-1:0]              fill_done_index,
  input  logic                                  replay_done_valid,
  input  logic                                  replay_back_valid,
  input  logic                                  replay_refetch,
  input  logic [$clog2(MSHRS)-1:0]              replay_mshr,
  input  logic [$clog2(WAITERS)-1:0]            replay_waiter,

  // fill candidate
  output logic                                  fill_candidate_valid,
  output logic [$clog2(MSHRS)-1:0]              fill_candidate_index,
  output logic [LPN_W-1:1]                      fill_candidate_line,
  input  logic                                  fill_issue,

  // waiter replay candidate
  input  logic [CHANNELS*DIES-1:0]              replay_ok,
  output logic                                  replay_candidate_valid,
  output logic [$clog2(MSHRS)-1:0]              replay_candidate_mshr,
  output logic [$clog2(WAITERS)-1:0]            replay_candidate_waiter,
  output logic [LPN_W-1:0]                      replay_candidate_lpn,
  output logic [TAG_W-1:0]                      replay_candidate_tag,
  output logic [4:0]                            replay_candidate_die,
  input  logic                                  replay_issue,

  // unanswered writes
  input  logic [WRITES-1:0]                     write_valid,
  input  logic [WRITES-1:0][LPN_W-3:0]          write_beat,
  input  logic                                  write_alloc_valid,
  input  logic [$clog2(WRITES)-1:0]             write_alloc_index,
  input  logic [LPN_W-3:0]                      write_alloc_beat,
  input  logic                                  write_answer_valid,
  input  logic [$clog2(WRITES)-1:0]             write_answer_index,

  // AXI4 read address
  output logic                                  axi_arvalid,
  input  logic                                  axi_arready,
  output logic [AXI_ADDR_W-1:0]                 axi_araddr,
  output logic [AXI_ID_W-1:0]                   axi_arid,
  output logic [7:0]                            axi_arlen,
  output logic [2:0]                            axi_arsize,
  output logic [1:0]                            axi_arburst,
  output logic [1:0]                            read_waiting,
  output logic [1:0][LPN_W-3:0]                 read_beat,

  // AXI4 read data
  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  input  logic [AXI_DATA_W-1:0]                 axi_rdata,
  input  logic [AXI_ID_W-1:0]                   axi_rid,
  input  logic [1:0]                            axi_rresp,
  input  logic                                  axi_rlast,

  output logic                                  read_error,
  output logic                                  busy
);

  localparam int MW = $clog2(MSHRS);
  localparam int WW = $clog2(WAITERS);
  localparam int BW = $clog2(WRITES);

  typedef enum logic [2:0] {
    PHASE_READ,
    PHASE_SENT,
    PHASE_DATA,
    PHASE_FILL,
    PHASE_DONE
  } phase_t;

  logic [MSHRS-1:0]                       valid;
  phase_t                                 phase [MSHRS];
  logic [MSHRS-1:0][LPN_W-1:1]            line;
  // a recorded update is written into its half of the buffer at once, and
  // read data then fills only the halves with no recorded update
  logic [MSHRS-1:0][1:0][PA_W-1:0]        buffer;
  logic [MSHRS-1:0][1:0]                  record_present;
  logic [MSHRS-1:0][WRITES-1:0]           blocked;
  logic [MSHRS-1:0][WAITERS-1:0]          waiter_valid;
  logic [MSHRS-1:0][WAITERS-1:0]          waiter_flight;
  logic [MSHRS-1:0][WAITERS-1:0]          waiter_half_bit;
  logic [MSHRS-1:0][WAITERS-1:0][TAG_W-1:0] waiter_tag_value;

  logic [MSHRS-1:0][WAITERS-1:0][4:0]     waiter_die;
  logic [MSHRS-1:0][WAITERS-1:0]          waiter_ready;
  logic [MSHRS-1:0]                       mshr_ready;
  logic [MSHRS-1:0][WW-1:0]               mshr_ready_waiter;
  logic [MSHRS-1:0]                       mshr_has_place;
  logic [MSHRS-1:0][WW-1:0]               mshr_place;
  logic [MSHRS-1:0]                       join_request;
  logic [MSHRS-1:0]                       read_ready;
  logic [MSHRS-1:0]                       data_ready;
  logic [MSHRS-1:0]                       phase_done;
  logic [WRITES-1:0]                      init_blocked;
  logic [MSHRS-1:0]                       alloc_beat_match;

  logic [MW-1:0]                          join_index;
  logic [WW-1:0]                          join_waiter;
  logic [MW-1:0]                          alloc_index;
  logic                                   replay_found;
  logic [MW-1:0]                          replay_select;
  logic                                   fill_found;
  logic [MW-1:0]                          fill_select;
  logic                                   read_found;
  logic [MW-1:0]                          read_select;
  logic                                   pick_load;
  logic                                   address_load;
  logic                                   pick_valid;
  logic [MW-1:0]                          pick_index;
  logic [LPN_W-3:0]                       pick_beat;
  logic [LPN_W-3:0]                       address_beat;

  // waiter tag write, one edge after the edge-3 join or allocation
  logic                                   tag_write_valid;
  logic [MW-1:0]                          tag_write_mshr;
  logic [WW-1:0]                          tag_write_waiter;
  logic [TAG_W-1:0]                       tag_write_value;

  // read data pin register
  logic                                   response_valid;
  logic [AXI_ID_W-1:0]                    response_id;
  logic [AXI_DATA_W-1:0]                  response_data;
  logic [1:0]                             response_code;
  logic [MW-1:0]                          response_mshr;

  // the entries run on their own gate, open while any is in use or the
  // operation at edge 2 may allocate one
  logic entry_clk;

  ftl_clock_gate u_gate (
    .clk(clk),
    .enable(|valid | probe_active | ~rst_n),
    .test_en(test_mode),
    .gated_clk(entry_clk)
  );

  for (genvar m = 0; m < MSHRS; m++) begin : g_mshr
    assign probe_match[m] = valid[m] & (line[m] == probe_line);
    assign join_request[m] = probe_match[m] & mshr_has_place[m];
    assign read_ready[m] = valid[m] & (phase[m] == PHASE_READ) & ~|blocked[m];
    assign data_ready[m] = valid[m] & (phase[m] == PHASE_DATA);
    assign phase_done[m] = valid[m] & (phase[m] == PHASE_DONE);
    assign alloc_beat_match[m] = valid[m] & (line[m][LPN_W-1:2] == write_alloc_beat);

    for (genvar w = 0; w < WAITERS; w++) begin : g_waiter
      assign waiter_die[m][w] = buffer[m][waiter_half_bit[m][w]][31:27];
      assign waiter_ready[m][w] = waiter_valid[m][w] & ~waiter_flight[m][w]
                                & replay_ok[waiter_die[m][w]];
    end

    ftl_lookup_first #(.N(WAITERS)) u_waiter (
      .request(waiter_ready[m]),
      .found(mshr_ready[m]),
      .index(mshr_ready_waiter[m])
    );

    ftl_lookup_first #(.N(WAITERS)) u_place (
      .request(~waiter_valid[m]),
      .found(mshr_has_place[m]),
      .index(mshr_place[m])
    );
  end

  // join and allocation targets
  ftl_lookup_first #(.N(MSHRS)) u_join (
    .request(join_request),
    .found(join_found),
    .index(join_index)
  );
  assign join_waiter = mshr_place[join_index];

  ftl_lookup_first #(.N(MSHRS)) u_alloc (
    .request(~valid),
    .found(alloc_found),
    .index(alloc_index)
  );
  assign any_free = alloc_found;

  // writes that block the line being allocated
  for (genvar b = 0; b < WRITES; b++) begin : g_write
    assign init_blocked[b] = (write_valid[b] & ~(write_answer_valid & (write_answer_index == BW'(b)))
                             & (write_beat[b] == probe_line[LPN_W-1:2]))
                           | (write_alloc_valid & (write_alloc_index == BW'(b))
                             & (write_alloc_beat == probe_line[LPN_W-1:2]));
  end

  assign fill_read_data = buffer[fill_read_index];

  // MSHR state
  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      valid <= '0;
      for (int m = 0; m < MSHRS; m++) begin
        phase[m] <= PHASE_READ;
      end
      line <= '0;
      buffer <= '0;
      record_present <= '0;
      blocked <= '0;
      waiter_valid <= '0;
      waiter_flight <= '0;
      waiter_half_bit <= '0;
    end else begin
      // blocking writes
      for (int m = 0; m < MSHRS; m++) begin
        if (write_answer_valid) begin
          blocked[m][write_answer_index] <= 1'b0;
        end
        if (write_alloc_valid) begin
          blocked[m][write_alloc_index] <= alloc_beat_match[m];
        end
      end

      // read picked for the address channel
      if (pick_load) begin
        phase[read_select] <= PHASE_SENT;
      end

      // read data returned
      if (response_valid && valid[response_mshr] && (phase[response_mshr] == PHASE_SENT)) begin
        phase[response_mshr] <= PHASE_DATA;
        for (int h = 0; h < 2; h++) begin
          if (!record_present[response_mshr][h]) begin
            buffer[response_mshr][h] <= response_data[64 * int'(line[response_mshr][1]) + 32 * h +: 32];
          end
        end
      end

      if (fill_issue) begin
        phase[fill_candidate_index] <= PHASE_FILL;
      end

      if (fill_done_valid) begin
        phase[fill_done_index] <= PHASE_DONE;
      end

      // recorded updates
      if (record_valid) begin
        for (int m = 0; m < MSHRS; m++) begin
          if (probe_match[m]) begin
            record_present[m][record_half] <= 1'b1;
            buffer[m][record_half] <= record_pa;
          end
        end
      end

      // waiters
      if (replay_issue) begin
        waiter_flight[replay_candidate_mshr][replay_candidate_waiter] <= 1'b1;
      end
      if (replay_done_valid) begin
        waiter_valid[replay_mshr][replay_waiter] <= 1'b0;
        waiter_flight[replay_mshr][replay_waiter] <= 1'b0;
      end
      if (replay_back_valid) begin
        waiter_flight[replay_mshr][replay_waiter] <= 1'b0;
        if (replay_refetch && (phase[replay_mshr] == PHASE_DONE)) begin
          phase[replay_mshr] <= PHASE_READ;
        end
      end
      if (join_valid) begin
        waiter_valid[join_index][join_waiter] <= 1'b1;
        waiter_flight[join_index][join_waiter] <= 1'b0;
        waiter_half_bit[join_index][join_waiter] <= waiter_half;
      end

      // free after the last waiter has replayed, unless a miss joins it now
      for (int m = 0; m < MSHRS; m++) begin
        if (phase_done[m] && (waiter_valid[m] == '0) && !(join_valid && (join_index == MW'(m)))) begin
          valid[m] <= 1'b0;
        end
      end

      if (alloc_valid) begin
        valid[alloc_index] <= 1'b1;
        phase[alloc_index] <= PHASE_READ;
        line[alloc_index] <= probe_line;
        record_present[alloc_index] <= '0;
        blocked[alloc_index] <= init_blocked;
        waiter_valid[alloc_index] <= WAITERS'(1);
        waiter_flight[alloc_index] <= '0;
        waiter_half_bit[alloc_index][0] <= waiter_half;
      end
    end
  end

  // The waiter tags are written one edge after the join or allocation, from
  // a register beside the edge-3 logic. A tag is read only by a replay
  // issued from the candidate register, which is loaded on that edge at the
  // earliest, so the replay finds it written.
  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      tag_write_valid <= 1'b0;
      tag_write_mshr <= '0;
      tag_write_waiter <= '0;
      tag_write_value <= '0;
      waiter_tag_value <= '0;
    end else begin
      tag_write_valid <= join_valid | alloc_valid;
      tag_write_mshr <= join_valid ? join_index : alloc_index;
      tag_write_waiter <= join_valid ? join_waiter : '0;
      tag_write_value <= waiter_tag;
      if (tag_write_valid) begin
        waiter_tag_value[tag_write_mshr][tag_write_waiter] <= tag_write_value;
      end
    end
  end

  // fill candidate
  ftl_lookup_first #(.N(MSHRS)) u_fill (
    .request(data_ready),
    .found(fill_found),
    .index(fill_select)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      fill_candidate_valid <= 1'b0;
      fill_candidate_index <= '0;
    end else begin
      fill_candidate_valid <= fill_found & ~fill_issue;
      fill_candidate_index <= fill_select;
    end
  end

  assign fill_candidate_line = line[fill_candidate_index];

  // waiter replay candidate
  // die of each MSHR's first ready waiter, carried through the pick
  logic [MSHRS-1:0][WW+4:0]               replay_payload;
  logic [WW+4:0]                          replay_chosen;

  for (genvar m = 0; m < MSHRS; m++) begin : g_payload
    assign replay_payload[m] = {mshr_ready_waiter[m], waiter_die[m][mshr_ready_waiter[m]]};
  end

  ftl_lookup_pick #(.N(MSHRS), .P(WW + 5)) u_replay (
    .request(mshr_ready & phase_done),
    .payload(replay_payload),
    .found(replay_found),
    .index(replay_select),
    .chosen(replay_chosen)
  );

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      replay_candidate_valid <= 1'b0;
      replay_candidate_mshr <= '0;
      replay_candidate_waiter <= '0;
      replay_candidate_die <= '0;
    end else begin
      replay_candidate_valid <= replay_found & ~replay_issue;
      replay_candidate_mshr <= replay_select;
      replay_candidate_waiter <= replay_chosen[WW+4:5];
      replay_candidate_die <= replay_chosen[4:0];
    end
  end

  assign replay_candidate_lpn = {line[replay_candidate_mshr],
                                 waiter_half_bit[replay_candidate_mshr][replay_candidate_waiter]};
  assign replay_candidate_tag = waiter_tag_value[replay_candidate_mshr][replay_candidate_waiter];

  // AXI4 read address
  ftl_lookup_first #(.N(MSHRS)) u_read (
    .request(read_ready),
    .found(read_found),
    .index(read_select)
  );

  // The pick adds the low half of the address, and the address register the
  // high half. The ready input only clears the address valid, so the AXI
  // input path stays one gate deep.
  localparam int LOW_W = 18;

  logic [LOW_W:0]                         pick_low_sum;

  assign address_load = pick_valid & ~axi_arvalid;
  assign pick_load = read_found & ~pick_valid;

  always_ff @(posedge entry_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_index <= '0;
      pick_beat <= '0;
      pick_low_sum <= '0;
      axi_arvalid <= 1'b0;
      axi_araddr <= '0;
      axi_arid <= '0;
      address_beat <= '0;
    end else begin
      if (address_load) begin
        pick_valid <= 1'b0;
      end
      if (pick_load) begin
        pick_valid <= 1'b1;
        pick_index <= read_select;
        pick_beat <= line[read_select][LPN_W-1:2];
        pick_low_sum <= (LOW_W + 1)'(map_base[LOW_W+3:4]) + (LOW_W + 1)'(line[read_select][LOW_W+1:2]);
      end
      if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      if (address_load) begin
        axi_arvalid <= 1'b1;
        axi_araddr <= {map_base[AXI_ADDR_W-1:LOW_W+4] + (AXI_ADDR_W - 4 - LOW_W)'(pick_beat[LPN_W-3:LOW_W])
                         + (AXI_ADDR_W - 4 - LOW_W)'(pick_low_sum[LOW_W]),
                       pick_low_sum[LOW_W-1:0], 4'b0000};
        axi_arid <= AXI_ID_W'(pick_index);
        address_beat <= pick_beat;
      end
    end
  end

  assign read_waiting = {axi_arvalid, pick_valid};
  assign read_beat = {address_beat, pick_beat};

  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;

  // read data pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      response_valid <= 1'b0;
      response_id <= '0;
      response_data <= '0;
      response_code <= '0;
      read_error <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      response_valid <= axi_rvalid & axi_rready;
      response_id <= axi_rid;
      response_data <= axi_rdata;
      response_code <= axi_rresp;
      read_error <= response_valid & (response_code != 2'b00);
    end
  end

  assign response_mshr = MW'(response_id);

  assign busy = |valid | pick_valid | axi_arvalid | response_valid | tag_write_valid;

  // a replay never reads a tag whose write is pending
  always_ff @(posedge clk) begin
    if (rst_n && replay_issue && tag_write_valid) begin
      assert (!(tag_write_mshr == replay_candidate_mshr && tag_write_waiter == replay_candidate_waiter));
    end
  end

  logic unused;
  assign unused = axi_rlast;

endmodule
