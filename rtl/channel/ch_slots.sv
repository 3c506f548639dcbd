// Program and erase slots, four per die. The slots of a die form a ring in
// arrival order: new slots are taken at the allocation pointer, operations
// are granted at the grant pointer and slots are freed at the free pointer
// once their completion has gone out, so both grants and completions of a
// die follow arrival order. A channel-wide program-order FIFO lets only the
// channel's next program be granted, which keeps data-in in the order of the
// program-data stream. After a transmit reset the programs whose data has
// begun to arrive and that were not granted are popped and aborted here.
// Each slot keeps the arrival stamp of its command, and the front stamp of a
// die (its oldest open slot) goes to the program-work age matrix.
module ch_slots
  import ftl_pkg::*;
#(
  parameter int STAMP_W = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,

  // edge-5 input register
  input  logic                              pe_valid,
  input  logic [DIES-1:0]                   pe_onehot,
  input  logic                              pe_erase,
  input  logic [2:0]                        pe_die,
  input  logic [DIE_ADDR_W-1:0]             pe_addr,
  input  logic [TAG_W-1:0]                  pe_tag,

  // read queues
  input  logic [DIES-1:0][4:0]              queued_next,
  input  logic                              read_pop_valid,
  input  logic [DIES-1:0]                   read_pop_onehot,

  // program data
  input  logic [5:0]                        begun_next,
  input  logic                              tx_in_reset,
  input  logic [1:0]                        cfg_suspend_max,

  // grants
  input  logic                              grant_program,
  input  logic                              grant_erase,
  input  logic                              grant_suspend,
  input  logic [DIES-1:0]                   grant_onehot,

  // completions of the active slot
  input  logic [DIES-1:0]                   complete_valid,
  input  logic [DIES-1:0][1:0]              complete_status,

  // completion sent
  input  logic                              free_valid,
  input  logic [2:0]                        free_die,

  // to the arbiter
  output logic [DIES-1:0]                   program_ready,
  output logic [DIES-1:0]                   erase_ready,
  output logic [DIES-1:0]                   suspend_allowed,
  output logic [DIES-1:0][DIE_ADDR_W-1:0]   active_addr,
  output logic [DIES-1:0][STAMP_W-1:0]      front_stamp_next,
  output logic                              aborting,

  // to the completion path
  output logic [DIES-1:0]                   head_done,
  output logic [DIES-1:0][TAG_W-1:0]        head_tag,
  output logic [DIES-1:0]                   head_erase,
  output logic [DIES-1:0][1:0]              head_status,

  output logic                              busy
);

  localparam int TOTAL = DIES * SLOTS;
  localparam int PAYLOAD_W = 1 + DIE_ADDR_W + TAG_W;
  localparam int ORDER_DEPTH = TOTAL;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAIT = 2'd1;
  localparam logic [1:0] SLOT_GRANTED = 2'd2;
  localparam logic [1:0] SLOT_DONE = 2'd3;

  // slot fields
  logic [TOTAL-1:0][1:0]          slot_state;
  logic [TOTAL-1:0][1:0]          slot_suspends;
  logic [TOTAL-1:0][1:0]          slot_status;
  logic [TOTAL-1:0][4:0]          slot_reads_ahead;
  logic [PAYLOAD_W-1:0]           slot_payload [TOTAL];
  logic [STAMP_W-1:0]             slot_stamp [TOTAL];
  logic [STAMP_W-1:0]             arrival_stamp;
  logic [STAMP_W-1:0]             stamp_masked;
  logic                           slot_clk [TOTAL];

  // per-die ring
  logic [DIES-1:0][1:0]           alloc_ptr;
  logic [DIES-1:0][1:0]           grant_ptr;
  logic [DIES-1:0][1:0]           free_ptr;
  logic [DIES-1:0][2:0]           pending_count;

  // program order
  logic [4:0]                     order_die_slot [ORDER_DEPTH];
  logic [4:0]                     order_shifted [ORDER_DEPTH];
  logic [5:0]                     order_count;
  logic [4:0]                     order_first;
  logic                           order_push;
  logic                           order_pop;

  logic [5:0]                     granted_count;
  logic [5:0]                     granted_next;
  logic [5:0]                     begun_q;
  logic [5:0]                     abort_left;
  logic                           abort_pop;

  logic [PAYLOAD_W-1:0]           payload_masked;
  logic [4:0]                     alloc_index;
  logic [4:0]                     abort_index;
  logic [DIES-1:0][4:0]           active_index;
  logic [DIES-1:0][4:0]           oldest_index;
  logic [DIES-1:0]                skip_done;

  // slot indices
  assign alloc_index = {pe_die, alloc_ptr[pe_die]};
  assign abort_index = order_first;

  for (genvar d = 0; d < DIES; d++) begin : g_index
    assign active_index[d] = {3'(d), grant_ptr[d]};
    assign oldest_index[d] = {3'(d), free_ptr[d]};
  end

  // arrival stamp, one count per command at the pe_ pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_stamp <= '0;
    end else if (pe_valid) begin
      arrival_stamp <= arrival_stamp + 1'b1;
    end
  end

  // payload written once per allocation; reset through the shared mask
  assign payload_masked = rst_n ? {pe_erase, pe_addr, pe_tag} : '0;
  assign stamp_masked = rst_n ? arrival_stamp : '0;

  for (genvar s = 0; s < TOTAL; s++) begin : g_payload
    ftl_clock_gate u_slot_gate (
      .clk(clk),
      .enable((pe_onehot[s / SLOTS] && (alloc_ptr[s / SLOTS] == 2'(s % SLOTS))) || !rst_n),
      .test_en(test_mode),
      .gated_clk(slot_clk[s])
    );

    logic [PAYLOAD_W-1:0] stored;
    logic [STAMP_W-1:0]   stored_stamp;

    always_ff @(posedge slot_clk[s]) begin
      stored <= payload_masked;
      stored_stamp <= stamp_masked;
    end

    assign slot_payload[s] = stored;
    assign slot_stamp[s] = stored_stamp;
  end

  // program order FIFO
  // The oldest program stays in entry 0, so the next program's slot comes
  // straight from flops; a pop moves every entry down by one.
  assign order_first = order_die_slot[0];
  assign order_push = pe_valid && !pe_erase;
  assign abort_pop = (abort_left != '0) && (order_count != '0) && !grant_program;
  assign order_pop = (grant_program || abort_pop) && (order_count != '0);
  assign granted_next = granted_count + 6'(order_pop);

  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    if (i < ORDER_DEPTH - 1) begin : g_shift
      assign order_shifted[i] = order_die_slot[i + 1];
    end else begin : g_last
      assign order_shifted[i] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        order_die_slot[i] <= '0;
      end
    end else begin
      // the push lands behind the last entry, one lower when a pop shifts
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        if (order_push && (order_pop ? (order_count == 6'(i + 1)) : (order_count == 6'(i)))) begin
          order_die_slot[i] <= alloc_index;
        end else if (order_pop) begin
          order_die_slot[i] <= order_shifted[i];
        end
      end
      order_count <= order_count + 6'(order_push) - 6'(order_pop);
    end
  end

  // programs granted against programs whose data has begun
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_count <= '0;
      begun_q <= '0;
      abort_left <= '0;
    end else begin
      granted_count <= granted_next;
      begun_q <= begun_next;
      if (tx_in_reset) begin
        abort_left <= begun_next - granted_next;
      end else if (abort_pop) begin
        abort_left <= abort_left - 1'b1;
      end
    end
  end

  assign aborting = abort_left != '0;

  // per-die pointers
  for (genvar d = 0; d < DIES; d++) begin : g_ring
    logic allocate;
    logic advance;
    logic [1:0] front_ptr;

    assign allocate = pe_onehot[d];
    assign skip_done[d] = (pending_count[d] != '0) && (slot_state[active_index[d]] == SLOT_DONE);
    assign advance = complete_valid[d] || skip_done[d];

    // The front after this edge, so that the age matrix registers it in the
    // same edge as the slot state that the readiness flops follow. A command
    // written into the front slot at this edge has the arrival count's stamp.
    assign front_ptr = advance ? grant_ptr[d] + 1'b1 : grant_ptr[d];
    assign front_stamp_next[d] = (allocate && (alloc_ptr[d] == front_ptr)) ? arrival_stamp
                                                                           : slot_stamp[{3'(d), front_ptr}];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        alloc_ptr[d] <= '0;
        grant_ptr[d] <= '0;
        free_ptr[d] <= '0;
        pending_count[d] <= '0;
      end else begin
        if (allocate) begin
          alloc_ptr[d] <= alloc_ptr[d] + 1'b1;
        end
        if (advance) begin
          grant_ptr[d] <= grant_ptr[d] + 1'b1;
        end
        if (free_valid && (free_die == 3'(d))) begin
          free_ptr[d] <= free_ptr[d] + 1'b1;
        end
        pending_count[d] <= pending_count[d] + 3'(allocate) - 3'(advance);
      end
    end
  end

  // slot control fields
  for (genvar s = 0; s < TOTAL; s++) begin : g_slot
    localparam int D = s / SLOTS;
    logic allocate;
    logic grant;
    logic complete;
    logic abort;
    logic free;
    logic suspend;
    logic read_pop;

    assign allocate = pe_onehot[D] && (alloc_ptr[D] == 2'(s % SLOTS));
    assign grant = (grant_program || grant_erase) && grant_onehot[D] && (grant_ptr[D] == 2'(s % SLOTS));
    assign complete = complete_valid[D] && (active_index[D] == 5'(s));
    assign abort = abort_pop && (abort_index == 5'(s));
    assign free = free_valid && (oldest_index[free_die] == 5'(s));
    assign suspend = grant_suspend && grant_onehot[D] && (grant_ptr[D] == 2'(s % SLOTS));
    assign read_pop = read_pop_valid && read_pop_onehot[D];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[s] <= SLOT_FREE;
        slot_suspends[s] <= '0;
        slot_status[s] <= '0;
        slot_reads_ahead[s] <= '0;
      end else begin
        if (allocate) begin
          slot_state[s] <= SLOT_WAIT;
          slot_suspends[s] <= '0;
          slot_status[s] <= CPL_PASS;
          slot_reads_ahead[s] <= queued_next[D];
        end else begin
          // The grant arrives a cycle after the die state moved, so a
          // transmit reset can complete the slot at the same edge.
          if (complete) begin
            slot_state[s] <= SLOT_DONE;
            slot_status[s] <= complete_status[D];
          end else if (grant) begin
            slot_state[s] <= SLOT_GRANTED;
          end else if (abort) begin
            slot_state[s] <= SLOT_DONE;
            slot_status[s] <= CPL_ABORTED;
          end else if (free) begin
            slot_state[s] <= SLOT_FREE;
          end
          if (suspend) begin
            slot_suspends[s] <= slot_suspends[s] + 1'b1;
          end
          if (read_pop && (slot_reads_ahead[s] != '0)) begin
            slot_reads_ahead[s] <= slot_reads_ahead[s] - 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && allocate) begin
        allocate_busy : assert (slot_state[s] == SLOT_FREE);
      end
      if (rst_n && complete) begin
        complete_idle : assert ((slot_state[s] == SLOT_GRANTED) || grant);
      end
    end
  end

  // registered readiness; one cycle late is always the safe side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_ready <= '0;
      erase_ready <= '0;
      suspend_allowed <= '0;
    end else begin
      for (int d = 0; d < DIES; d++) begin
        logic waiting;
        logic is_erase;
        waiting = (pending_count[d] != '0) && (slot_state[active_index[d]] == SLOT_WAIT);
        is_erase = slot_payload[active_index[d]][PAYLOAD_W-1];
        program_ready[d] <= waiting && !is_erase && (order_count != '0)
                            && (order_first == active_index[d])
                            && (begun_q != granted_count) && !aborting;
        erase_ready[d] <= waiting && is_erase && (slot_reads_ahead[active_index[d]] == '0);
        suspend_allowed[d] <= slot_suspends[active_index[d]] < cfg_suspend_max;
      end
    end
  end

  // outputs
  for (genvar d = 0; d < DIES; d++) begin : g_out
    assign active_addr[d] = slot_payload[active_index[d]][TAG_W +: DIE_ADDR_W];
    assign head_done[d] = slot_state[oldest_index[d]] == SLOT_DONE;
    assign head_tag[d] = slot_payload[oldest_index[d]][TAG_W-1:0];
    assign head_erase[d] = slot_payload[oldest_index[d]][PAYLOAD_W-1];
    assign head_status[d] = slot_status[oldest_index[d]];
  end

  always_comb begin
    busy = aborting;
    for (int s = 0; s < TOTAL; s++) begin
      busy = busy || (slot_state[s] != SLOT_FREE);
    end
  end

endmodule
