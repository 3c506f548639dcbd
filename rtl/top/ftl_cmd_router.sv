// Command router. Commands pass the pin register and a second ungated stage
// into a four-entry queue on the gated clock, and leave it in order: a
// program or erase when its die has a slot credit, a map update when the
// lookup takes it, an illegal opcode at once with CMD_ERROR. An erase also
// waits until no earlier update or translated load of its die is still in
// the lookup, seen as clear for ERASE_QUIET gated cycles in a row.
module ftl_cmd_router
  import ftl_pkg::*;
(
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             clock_on,
  input  logic                             ports_open,

  // command port
  input  logic                             cmd_valid,
  output logic                             cmd_ready,
  input  logic [95:10]                     cmd_data,

  // programs and erases to the partition boundaries
  input  logic [CHANNELS-1:0]              slot_return_valid,
  input  logic [CHANNELS-1:0][2:0]         slot_return_die,
  output logic [CHANNELS-1:0]              pe_send,
  output logic                             pe_erase,
  output logic [2:0]                       pe_die,
  output logic [DIE_ADDR_W-1:0]            pe_addr,
  output logic [TAG_W-1:0]                 pe_tag,

  // program order to the program-data router
  input  logic                             order_room,
  output logic                             order_push,
  output logic [1:0]                       order_channel,

  // map updates to the lookup
  output logic                             upd_valid,
  input  logic                             upd_ready,
  output logic [LPN_W-1:0]                 upd_lpn,
  output logic [PA_W-1:0]                  upd_pa,
  input  logic                             update_in_flight,
  input  logic [CHANNELS*DIES-1:0]         die_load_pending,

  output logic                             cmd_error,
  output logic                             busy
);

  localparam int DEPTH = 4;
  localparam int ENTRY_W = 86;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int SLOT_COUNT_W = $clog2(SLOTS + 1);
  // The lookup's flags arrive a cycle late through their registers here, so
  // an erase needs them clear for three cycles in a row: one for that lag,
  // and two so that a load accepted on the erase's own edge, whose flag
  // rises at edge 3, is seen before the erase leaves.
  localparam int ERASE_QUIET = 3;

  logic                     first_valid;
  logic [ENTRY_W-1:0]       first_entry;
  logic                     first_clk;
  logic                     second_valid;
  logic [ENTRY_W-1:0]       second_entry;
  logic                     second_clk;

  logic [DEPTH-1:0][ENTRY_W-1:0] queue;
  logic                     queue_clk;
  logic [INDEX_W-1:0]       write_index;
  logic [INDEX_W-1:0]       read_index;
  logic [COUNT_W-1:0]       queue_count;
  logic [COUNT_W+1:0]       committed;

  logic [ENTRY_W-1:0]       head;
  logic                     head_valid;
  logic [3:0]               head_opcode;
  logic [TAG_W-1:0]         head_tag;
  logic [PA_W-1:0]          head_pa;
  logic [LPN_W-1:0]         head_lpn;
  logic [1:0]               head_channel;
  logic [2:0]               head_die;
  logic                     is_program;
  logic                     is_erase;
  logic                     is_update;
  logic                     is_illegal;
  logic                     has_slot;
  logic [CHANNELS-1:0][DIES-1:0][SLOT_COUNT_W-1:0] slot_credit;
  logic [CHANNELS-1:0][DIES-1:0][SLOT_COUNT_W-1:0] slot_next;
  logic [DEPTH-1:0][4:0]    entry_die;
  logic [DEPTH-1:0]         entry_slot_next;
  logic [DEPTH-1:0]         entry_slot;
  logic                     update_in_flight_q;
  logic [CHANNELS*DIES-1:0] die_load_pending_q;
  logic                     erase_clear;
  logic [1:0]               erase_quiet;
  logic                     program_fire;
  logic                     erase_fire;
  logic                     update_fire;
  logic                     illegal_fire;
  logic                     pop;

  // pin register
  ftl_clock_gate u_first_gate (
    .clk(clk),
    .enable((cmd_valid & cmd_ready) | !rst_n),
    .test_en(test_mode),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      first_entry <= '0;
    end else begin
      first_entry <= cmd_data;
    end
  end

  // second stage, taken by the gated queue on the next edge
  ftl_clock_gate u_second_gate (
    .clk(clk),
    .enable(first_valid | !rst_n),
    .test_en(test_mode),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      second_entry <= '0;
    end else begin
      second_entry <= first_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= cmd_valid & cmd_ready;
      second_valid <= first_valid;
    end
  end

  // Ready counts every command that may still reach the queue, with no pop
  assign committed = (COUNT_W+2)'(queue_count)
                   + (COUNT_W+2)'(second_valid)
                   + (COUNT_W+2)'(first_valid)
                   + (COUNT_W+2)'(cmd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ports_open && committed < (COUNT_W+2)'(DEPTH);
    end
  end

  // queue
  ftl_clock_gate u_queue_gate (
    .clk(gated_clk),
    .enable(second_valid | !rst_n),
    .test_en(test_mode),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      queue <= '0;
    end else begin
      queue[write_index] <= second_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (second_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (second_valid && !pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (!second_valid && pop) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // head decode
  assign head = queue[read_index];
  assign head_valid = queue_count != '0;
  assign head_opcode = head[85:82];
  assign head_tag = head[81:66];
  assign head_pa = head[65:34];
  assign head_lpn = head[33:0];
  assign head_channel = head_pa[31:30];
  assign head_die = head_pa[29:27];

  assign is_program = head_valid && head_opcode == OP_PROGRAM;
  assign is_erase = head_valid && head_opcode == OP_ERASE;
  assign is_update = head_valid && head_opcode == OP_MAP_UPDATE;
  assign is_illegal = head_valid && !(head_opcode == OP_PROGRAM || head_opcode == OP_ERASE || head_opcode == OP_MAP_UPDATE);

  assign has_slot = entry_slot[read_index];

  // Slot credits of every die are counted here, beside the dispatch that
  // spends them, and come back from the partition boundaries.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int die = 0; die < DIES; die++) begin
        slot_next[channel][die] = slot_credit[channel][die];
        if ((pe_send[channel] && pe_die == 3'(die))
            && !(slot_return_valid[channel] && slot_return_die[channel] == 3'(die))) begin
          slot_next[channel][die] = slot_credit[channel][die] - 1'b1;
        end else if (!(pe_send[channel] && pe_die == 3'(die))
                     && (slot_return_valid[channel] && slot_return_die[channel] == 3'(die))) begin
          slot_next[channel][die] = slot_credit[channel][die] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int die = 0; die < DIES; die++) begin
          slot_credit[channel][die] <= SLOT_COUNT_W'(SLOTS);
        end
      end
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int die = 0; die < DIES; die++) begin
          slot_credit[channel][die] <= slot_next[channel][die];
        end
      end
    end
  end

  // A slot bit for each queue entry, registered for the entry as it stands
  // after the edge, so that a dispatch reads a flop. The die of an entry is
  // known early, and the dispatch of this cycle only decides between a count
  // of one and more.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (second_valid && write_index == INDEX_W'(entry)) begin
        entry_die[entry] = second_entry[65:61];
      end else begin
        entry_die[entry] = queue[entry][65:61];
      end
      entry_slot_next[entry] = (slot_return_valid[entry_die[entry][4:3]]
                                && slot_return_die[entry_die[entry][4:3]] == entry_die[entry][2:0])
                             || slot_credit[entry_die[entry][4:3]][entry_die[entry][2:0]] > SLOT_COUNT_W'(1)
                             || (slot_credit[entry_die[entry][4:3]][entry_die[entry][2:0]] == SLOT_COUNT_W'(1)
                                 && !(pe_send[entry_die[entry][4:3]] && pe_die == entry_die[entry][2:0]));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      entry_slot <= '1;
    end else begin
      entry_slot <= entry_slot_next;
    end
  end

  // erase hold; the lookup's flags come from deep edge-3 logic, so they are
  // registered here and the quiet count absorbs the extra cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_in_flight_q <= 1'b0;
      die_load_pending_q <= '0;
    end else begin
      update_in_flight_q <= update_in_flight;
      die_load_pending_q <= die_load_pending;
    end
  end

  assign erase_clear = !update_in_flight_q && !die_load_pending_q[{head_channel, head_die}];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      erase_quiet <= '0;
    end else if (pop || !is_erase || !erase_clear) begin
      erase_quiet <= '0;
    end else if (erase_quiet != 2'(ERASE_QUIET)) begin
      erase_quiet <= erase_quiet + 1'b1;
    end
  end

  // dispatch; events count only on edges that reach the gated clock
  assign program_fire = clock_on && is_program && has_slot && order_room;
  assign erase_fire = clock_on && is_erase && has_slot && erase_clear && erase_quiet == 2'(ERASE_QUIET);
  assign update_fire = upd_valid && upd_ready;
  assign illegal_fire = clock_on && is_illegal;
  assign pop = program_fire || erase_fire || update_fire || illegal_fire;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pe_send[channel] = (program_fire || erase_fire) && head_channel == 2'(channel);
    end
  end

  assign pe_erase = is_erase;
  assign pe_die = head_die;
  assign pe_addr = is_erase ? {head_pa[26:8], 8'h00} : head_pa[26:0];
  assign pe_tag = head_tag;

  assign order_push = program_fire;
  assign order_channel = head_channel;

  assign upd_valid = clock_on && is_update;
  assign upd_lpn = head_lpn;
  assign upd_pa = head_pa;

  assign cmd_error = illegal_fire;

  assign busy = first_valid | second_valid | head_valid;

  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(second_valid && !pop && queue_count == COUNT_W'(DEPTH)));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        assert (!(pe_send[channel] && slot_credit[channel][pe_die] == '0));
      end
      assert (!head_valid || has_slot == (slot_credit[head_channel][head_die] != '0));
    end
  end

endmodule
