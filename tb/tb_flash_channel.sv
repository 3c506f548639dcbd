// PHY and eight NV-DDR3 dies of one flash channel, with a protocol checker
`timescale 1ns/1ps
module tb_flash_channel
  import tb_flash_pkg::*;
(
  input  logic        txclk_fwd,
  input  logic [15:0] tx_dq,
  input  logic [3:0]  tx_ctrl,
  input  logic        rclk,
  output logic [15:0] rx_dq,
  output logic        rx_dv,
  input  logic [1:0]  channel,
  input  logic [31:0] busy_read_ns,
  input  logic [31:0] busy_prog_ns,
  input  logic [31:0] busy_erase_ns,
  input  logic [31:0] busy_suspend_ns,
  input  logic [9:0]  xfer_words,
  input  logic [5:0]  phy_latency,
  input  logic        fail_next_program,
  output int          errors,
  output int          beats_returned,
  output int          array_reads,
  output int          programs_done,
  output int          erases_done
);

  // bench knobs, set by hierarchical reference
  // A reset of the block's transmit or receive side cuts the sequence on the
  // bus short. While cut_allowed is 1 an idle cycle or a volume select inside
  // a sequence ends it quietly instead of counting as a fault.
  bit cut_allowed = 0;
  int message_limit = 50;

  // latency jitter
  // The PHY's latency is not fixed, so while latency_jitter is above 0 each
  // beat waits up to that many rclk cycles more (32 at most in all), from a
  // hash of the beat count (mix64) rather than $urandom, so the bench's own random
  // sequence stays as it was. Beats keep their order, so a longer wait
  // leaves a gap between two beats of one word.
  int latency_jitter = 0;
  longint unsigned jitter_count = 0;

  // extra counters
  int sequences_cut = 0;
  int status_reads = 0;
  // Status reads that find a die busy after a poll had found it ready. The
  // bench clears die_known at each reset, after which the block polls blind.
  int busy_status_reads = 0;
  bit die_known [8] = '{8{1'b1}};
  int late_suspends = 0;
  int resumes = 0;

  // bus cycle codes of tx_ctrl
  localparam logic [3:0] CYCLE_COMMAND = 4'b0010;
  localparam logic [3:0] CYCLE_ADDRESS = 4'b0100;
  localparam logic [3:0] CYCLE_DATA_IN = 4'b0110;
  localparam logic [3:0] CYCLE_DATA_OUT = 4'b1000;
  localparam logic [3:0] CYCLE_HELD = 4'b0000;

  // command bytes
  localparam logic [7:0] CMD_SELECT = 8'hE1;
  localparam logic [7:0] CMD_READ = 8'h00;
  localparam logic [7:0] CMD_READ_CONFIRM = 8'h30;
  localparam logic [7:0] CMD_DATA_OUT = 8'h05;
  localparam logic [7:0] CMD_DATA_OUT_CONFIRM = 8'hE0;
  localparam logic [7:0] CMD_PROGRAM = 8'h80;
  localparam logic [7:0] CMD_PROGRAM_CONFIRM = 8'h10;
  localparam logic [7:0] CMD_ERASE = 8'h60;
  localparam logic [7:0] CMD_ERASE_CONFIRM = 8'hD0;
  localparam logic [7:0] CMD_STATUS = 8'h70;
  localparam logic [7:0] CMD_SUSPEND = 8'hB0;
  localparam logic [7:0] CMD_RESUME = 8'hB1;

  typedef enum int {
    BUS_FREE,
    BUS_SELECT_ADDRESS,
    BUS_SELECTED,
    BUS_READ_ADDRESS,
    BUS_DATA_OUT_ADDRESS,
    BUS_DATA_OUT,
    BUS_PROGRAM_ADDRESS,
    BUS_PROGRAM_DATA,
    BUS_ERASE_ADDRESS,
    BUS_STATUS_OUT
  } bus_state_t;

  typedef enum int {
    WORK_READ,
    WORK_PROGRAM,
    WORK_ERASE,
    WORK_SUSPEND,
    WORK_RESUME,
    WORK_NONE
  } work_t;

  typedef logic [63:0] word_queue_t[$];

  typedef struct {
    logic [15:0] data;
    longint      due;
  } beat_t;

  // die state
  bit          busy[8];
  work_t       busy_work[8];
  real         busy_end[8];
  bit          suspended[8];
  work_t       held_work[8];
  real         held_remaining[8];
  bit          done_unpolled[8];
  bit          fail_status[8];
  bit          page_loaded[8];
  logic [26:0] page_row[8];
  logic [26:0] read_row[8];
  logic [26:0] work_row[8];
  bit          program_fails[8];
  word_queue_t program_data[8];

  // array contents
  word_queue_t programmed[bit [29:0]];
  bit          erased_blocks[bit [21:0]];

  // bus sequence
  bus_state_t  state = BUS_FREE;
  bit          started = 0;
  logic [2:0]  die;
  int          address_count;
  logic [26:0] row;
  int          beat_count;
  int          beats_expected;
  logic [63:0] word_in;
  logic [63:0] word_out;
  word_queue_t data_in;
  logic [7:0]  status_byte;
  bit          fail_pending = 0;

  // PHY return path
  beat_t       returns[$];
  longint      rclk_cycles = 0;

  initial begin
    errors = 0;
    beats_returned = 0;
    array_reads = 0;
    programs_done = 0;
    erases_done = 0;
    rx_dq = '0;
    rx_dv = 1'b0;
    for (int d = 0; d < 8; d++) begin
      busy[d] = 0;
      busy_work[d] = WORK_NONE;
      busy_end[d] = 0.0;
      suspended[d] = 0;
      held_work[d] = WORK_NONE;
      held_remaining[d] = 0.0;
      done_unpolled[d] = 0;
      fail_status[d] = 0;
      page_loaded[d] = 0;
      program_fails[d] = 0;
    end
  end

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void fault(input string message);
    errors++;
    if (errors <= message_limit) begin
      $error("flash channel %0d at %0.3f ns: %s", channel, now_ns(), message);
    end
    else if (errors == message_limit + 1) begin
      $display("flash channel %0d: further faults are counted, not printed", channel);
    end
  endfunction

  // array contents
  function automatic logic [63:0] stored_word(input logic [2:0] target,
                                              input logic [26:0] address,
                                              input int unsigned index);
    logic [29:0] key;
    key = {target, address};
    if (programmed.exists(key)) begin
      if (index < programmed[key].size()) begin
        return programmed[key][index];
      end
      return ERASED_WORD;
    end
    if (erased_blocks.exists({target, address[26:8]})) begin
      return ERASED_WORD;
    end
    return page_word(channel, target, address, index);
  endfunction

  function automatic void erase_block(input logic [2:0] target, input logic [26:0] address);
    for (int page = 0; page < 256; page++) begin
      programmed.delete({target, address[26:8], 8'(page)});
    end
    erased_blocks[{target, address[26:8]}] = 1;
  endfunction

  // die timers
  function automatic void finish_work(input int d);
    real finished;
    finished = busy_end[d];
    case (busy_work[d])
      WORK_READ: begin
        busy[d] = 0;
        page_loaded[d] = 1;
        page_row[d] = read_row[d];
      end
      WORK_PROGRAM: begin
        busy[d] = 0;
        fail_status[d] = program_fails[d];
        if (!program_fails[d]) begin
          programmed[{3'(d), work_row[d]}] = program_data[d];
        end
        program_data[d].delete();
        done_unpolled[d] = 1;
        programs_done++;
      end
      WORK_ERASE: begin
        busy[d] = 0;
        fail_status[d] = 0;
        erase_block(3'(d), work_row[d]);
        done_unpolled[d] = 1;
        erases_done++;
      end
      WORK_SUSPEND: begin
        busy[d] = 0;
        suspended[d] = 1;
      end
      WORK_RESUME: begin
        if (held_work[d] == WORK_NONE) begin
          busy[d] = 0;
        end
        else begin
          busy_work[d] = held_work[d];
          busy_end[d] = finished + held_remaining[d];
          held_work[d] = WORK_NONE;
        end
      end
      default: busy[d] = 0;
    endcase
  endfunction

  function automatic void refresh(input int d);
    real now;
    now = now_ns();
    while (busy[d] && now >= busy_end[d]) begin
      finish_work(d);
    end
  endfunction

  // busy, suspended, or finished and not yet polled: the block cannot have
  // granted the die another program or erase
  function automatic bit die_occupied(input int d);
    refresh(d);
    return busy[d] || suspended[d] || done_unpolled[d];
  endfunction

  function automatic void start_work(input int d, input work_t work, input logic [31:0] duration_ns);
    busy[d] = 1;
    busy_work[d] = work;
    busy_end[d] = now_ns() + real'(duration_ns);
  endfunction

  // operation checks at the first command byte
  function automatic bit die_idle(input string operation);
    refresh(int'(die));
    if (busy[die]) begin
      fault($sformatf("%s to die %0d while it is busy", operation, die));
      return 0;
    end
    return 1;
  endfunction

  function automatic bit die_not_suspended(input string operation);
    if (suspended[die]) begin
      fault($sformatf("%s to die %0d while it is suspended", operation, die));
      return 0;
    end
    return 1;
  endfunction

  // sequence helpers
  function automatic bit in_sequence();
    return state != BUS_FREE;
  endfunction

  function automatic void cut_sequence(input string reason);
    if (cut_allowed) begin
      sequences_cut++;
    end
    else begin
      fault($sformatf("%s inside a sequence (state %s, %0d beats, %0d address cycles)",
                      reason, state.name(), beat_count, address_count));
    end
    state = BUS_FREE;
  endfunction

  function automatic void take_row_address(input int index, input logic [7:0] value);
    case (index)
      0: row[7:0] = value;
      1: row[15:8] = value;
      2: row[23:16] = value;
      default: begin
        row[26:24] = value[2:0];
        if (value[7:3] != 5'd0) begin
          fault($sformatf("row cycle 4 upper bits 0x%02h, must be 0", value));
        end
      end
    endcase
  endfunction

  function automatic void take_column_address(input logic [7:0] value);
    if (value != 8'd0) begin
      fault($sformatf("column cycle %0d carries 0x%02h, must be 0", address_count, value));
    end
  endfunction

  function automatic void start_operation(input logic [7:0] value);
    address_count = 0;
    beat_count = 0;
    row = '0;
    case (value)
      CMD_READ: begin
        void'(die_idle("array read"));
        state = BUS_READ_ADDRESS;
      end
      CMD_DATA_OUT: begin
        if (die_idle("data-out") && !page_loaded[die]) begin
          fault($sformatf("data-out of die %0d, which holds no page read", die));
        end
        state = BUS_DATA_OUT_ADDRESS;
      end
      CMD_PROGRAM: begin
        if (die_idle("program")) begin
          void'(die_not_suspended("program"));
        end
        data_in.delete();
        state = BUS_PROGRAM_ADDRESS;
      end
      CMD_ERASE: begin
        if (die_idle("erase")) begin
          void'(die_not_suspended("erase"));
        end
        state = BUS_ERASE_ADDRESS;
      end
      CMD_STATUS: begin
        state = BUS_STATUS_OUT;
      end
      CMD_SUSPEND: begin
        suspend_die();
        state = BUS_FREE;
      end
      CMD_RESUME: begin
        resume_die();
        state = BUS_FREE;
      end
      default: begin
        fault($sformatf("command 0x%02h after a volume select is no operation", value));
        state = BUS_FREE;
      end
    endcase
  endfunction

  function automatic void suspend_die();
    real now;
    refresh(int'(die));
    now = now_ns();
    if (suspended[die]) begin
      fault($sformatf("suspend to die %0d, which is already suspended", die));
    end
    else if (busy[die] && (busy_work[die] == WORK_PROGRAM || busy_work[die] == WORK_ERASE)) begin
      held_work[die] = busy_work[die];
      held_remaining[die] = busy_end[die] - now;
      start_work(int'(die), WORK_SUSPEND, busy_suspend_ns);
    end
    // The block's timers run longer than the flash, so a program or erase may
    // have ended, unpolled, when the block still counts it busy and suspends it.
    else if (!busy[die] && done_unpolled[die]) begin
      late_suspends++;
      held_work[die] = WORK_NONE;
      held_remaining[die] = 0.0;
      start_work(int'(die), WORK_SUSPEND, busy_suspend_ns);
    end
    else begin
      fault($sformatf("suspend to die %0d, which is not busy with a program or erase", die));
    end
  endfunction

  function automatic void resume_die();
    refresh(int'(die));
    if (!suspended[die]) begin
      fault($sformatf("resume to die %0d, which is not suspended", die));
    end
    else if (busy[die]) begin
      fault($sformatf("resume to die %0d while it is busy", die));
    end
    else begin
      suspended[die] = 0;
      page_loaded[die] = 0;
      resumes++;
      start_work(int'(die), WORK_RESUME, busy_suspend_ns);
    end
  endfunction

  // A reset of the block leaves the dies as they are, so a die suspended
  // at that moment stays suspended until the block resumes it.
  function automatic int dies_suspended();
    int count;
    count = 0;
    for (int d = 0; d < 8; d++) begin
      count += suspended[d];
    end
    return count;
  endfunction

  function automatic void confirm(input logic [7:0] value);
    case (state)
      BUS_READ_ADDRESS: begin
        if (value != CMD_READ_CONFIRM || address_count != 6) begin
          fault($sformatf("array read ends with command 0x%02h after %0d address cycles, expected 30h after 6",
                          value, address_count));
        end
        else begin
          array_reads++;
          done_unpolled[die] = 0;
          page_loaded[die] = 0;
          read_row[die] = row;
          start_work(int'(die), WORK_READ, busy_read_ns);
        end
        state = BUS_FREE;
      end
      BUS_DATA_OUT_ADDRESS: begin
        if (value != CMD_DATA_OUT_CONFIRM || address_count != 2) begin
          fault($sformatf("data-out setup ends with command 0x%02h after %0d address cycles, expected E0h after 2",
                          value, address_count));
          state = BUS_FREE;
        end
        else begin
          beats_expected = 4 * int'(xfer_words);
          beat_count = 0;
          state = BUS_DATA_OUT;
        end
      end
      BUS_PROGRAM_DATA: begin
        if (value != CMD_PROGRAM_CONFIRM || beat_count != 4 * int'(xfer_words)) begin
          fault($sformatf("program ends with command 0x%02h after %0d data-in beats, expected 10h after %0d",
                          value, beat_count, 4 * int'(xfer_words)));
        end
        else begin
          done_unpolled[die] = 0;
          page_loaded[die] = 0;
          work_row[die] = row;
          program_data[die] = data_in;
          program_fails[die] = fail_pending | fail_next_program;
          fail_pending = 0;
          start_work(int'(die), WORK_PROGRAM, busy_prog_ns);
        end
        state = BUS_FREE;
      end
      BUS_ERASE_ADDRESS: begin
        if (value != CMD_ERASE_CONFIRM || address_count != 4) begin
          fault($sformatf("erase ends with command 0x%02h after %0d address cycles, expected D0h after 4",
                          value, address_count));
        end
        else begin
          done_unpolled[die] = 0;
          page_loaded[die] = 0;
          work_row[die] = row;
          start_work(int'(die), WORK_ERASE, busy_erase_ns);
        end
        state = BUS_FREE;
      end
      default: begin
        fault($sformatf("command 0x%02h out of sequence (state %s)", value, state.name()));
        state = BUS_FREE;
      end
    endcase
  endfunction

  function automatic bit known_command(input logic [7:0] value);
    case (value)
      CMD_SELECT, CMD_READ, CMD_READ_CONFIRM, CMD_DATA_OUT, CMD_DATA_OUT_CONFIRM,
      CMD_PROGRAM, CMD_PROGRAM_CONFIRM, CMD_ERASE, CMD_ERASE_CONFIRM,
      CMD_STATUS, CMD_SUSPEND, CMD_RESUME: return 1;
      default: return 0;
    endcase
  endfunction

  // bus cycles
  function automatic void command_cycle(input logic [7:0] value);
    if (!known_command(value)) begin
      fault($sformatf("unknown command byte 0x%02h", value));
      state = BUS_FREE;
      return;
    end
    if (value == CMD_SELECT) begin
      if (in_sequence()) begin
        cut_sequence("volume select");
      end
      state = BUS_SELECT_ADDRESS;
      return;
    end
    case (state)
      BUS_FREE: begin
        fault($sformatf("command 0x%02h without a volume select", value));
      end
      BUS_SELECTED: begin
        start_operation(value);
      end
      BUS_DATA_OUT, BUS_STATUS_OUT, BUS_SELECT_ADDRESS: begin
        fault($sformatf("command 0x%02h in state %s after %0d of %0d beats",
                        value, state.name(), beat_count, beats_expected));
        state = BUS_FREE;
      end
      default: begin
        confirm(value);
      end
    endcase
  endfunction

  function automatic void address_cycle(input logic [7:0] value);
    case (state)
      BUS_SELECT_ADDRESS: begin
        if (value > 8'd7) begin
          fault($sformatf("volume select of die %0d", value));
          state = BUS_FREE;
        end
        else begin
          die = value[2:0];
          state = BUS_SELECTED;
        end
        return;
      end
      BUS_READ_ADDRESS, BUS_PROGRAM_ADDRESS: begin
        if (address_count < 2) begin
          take_column_address(value);
        end
        else if (address_count < 6) begin
          take_row_address(address_count - 2, value);
        end
      end
      BUS_DATA_OUT_ADDRESS: begin
        if (address_count < 2) begin
          take_column_address(value);
        end
      end
      BUS_ERASE_ADDRESS: begin
        if (address_count < 4) begin
          take_row_address(address_count, value);
        end
      end
      default: begin
        fault($sformatf("address cycle 0x%02h in state %s", value, state.name()));
        state = BUS_FREE;
        return;
      end
    endcase
    address_count++;
    if (state == BUS_PROGRAM_ADDRESS && address_count == 6) begin
      beats_expected = 4 * int'(xfer_words);
      beat_count = 0;
      state = BUS_PROGRAM_DATA;
    end
  endfunction

  function automatic void data_in_cycle(input logic [15:0] value);
    if (state != BUS_PROGRAM_DATA) begin
      fault($sformatf("data-in beat outside a program (state %s)", state.name()));
      state = BUS_FREE;
      return;
    end
    if (beat_count >= beats_expected) begin
      fault($sformatf("data-in beat %0d of a %0d-beat page", beat_count + 1, beats_expected));
      state = BUS_FREE;
      return;
    end
    word_in[16 * (beat_count % 4) +: 16] = value;
    if (beat_count % 4 == 3) begin
      data_in.push_back(word_in);
    end
    beat_count++;
  endfunction

  function automatic void push_return(input logic [15:0] value);
    beat_t beat;
    int latency;
    latency = int'(phy_latency);
    if (latency_jitter > 0) begin
      jitter_count++;
      latency += int'(mix64(64'(jitter_count)) % 64'(latency_jitter + 1));
      if (latency > 32) begin
        latency = 32;
      end
    end
    if (latency < 1) begin
      latency = 1;
    end
    beat.data = value;
    beat.due = rclk_cycles + longint'(latency);
    returns.push_back(beat);
  endfunction

  function automatic void data_out_cycle();
    case (state)
      BUS_DATA_OUT: begin
        if (beat_count % 4 == 0) begin
          word_out = stored_word(die, page_row[die], beat_count / 4);
        end
        push_return(word_out[16 * (beat_count % 4) +: 16]);
        beat_count++;
        if (beat_count == beats_expected) begin
          state = BUS_FREE;
        end
      end
      BUS_STATUS_OUT: begin
        if (beat_count == 0) begin
          refresh(int'(die));
          status_byte = '0;
          status_byte[STATUS_READY] = !busy[die];
          status_byte[STATUS_SUSPENDED] = suspended[die];
          status_byte[STATUS_FAIL] = fail_status[die];
          if (!busy[die]) begin
            done_unpolled[die] = 0;
          end else if (die_known[die]) begin
            busy_status_reads++;
          end
          if (!busy[die] && !suspended[die]) begin
            die_known[die] = 1;
          end
          status_reads++;
          push_return({8'd0, status_byte});
        end
        else begin
          push_return(16'd0);
        end
        beat_count++;
        if (beat_count == 4) begin
          state = BUS_FREE;
        end
      end
      default: begin
        fault($sformatf("data-out request without a pending data-out or status read (state %s)",
                        state.name()));
        state = BUS_FREE;
      end
    endcase
  endfunction

  always @(posedge fail_next_program) begin
    fail_pending = 1;
  end

  // Bus cycles are sampled on the falling edge of the forwarded clock, in the
  // middle of the cycle launched on its rising edge. A rising-edge sample
  // races the launch flops in a zero-delay simulation, and would miss the
  // last cycle before the block gates the forwarded clock off.
  // The PHY listens from the first idle cycle, so bus values before the
  // block's transmit reset takes hold are ignored.
  always @(negedge txclk_fwd) begin
    logic ce_n;
    logic re_req;
    ce_n = tx_ctrl[0];
    re_req = tx_ctrl[3];
    if (!started) begin
      if (ce_n && !re_req) begin
        started = 1;
      end
    end
    else if (ce_n && !re_req) begin
      if (tx_dq != 16'd0) begin
        fault($sformatf("tx_dq 0x%04h in an idle cycle", tx_dq));
      end
      if (in_sequence()) begin
        cut_sequence("idle cycle");
      end
    end
    else begin
      case (tx_ctrl)
        CYCLE_COMMAND: command_cycle(tx_dq[7:0]);
        CYCLE_ADDRESS: address_cycle(tx_dq[7:0]);
        CYCLE_DATA_IN: data_in_cycle(tx_dq);
        CYCLE_DATA_OUT: begin
          if (tx_dq != 16'd0) begin
            fault($sformatf("tx_dq 0x%04h in a data-out request", tx_dq));
          end
          data_out_cycle();
        end
        CYCLE_HELD: begin
          if (tx_dq != 16'd0) begin
            fault($sformatf("tx_dq 0x%04h in a held cycle", tx_dq));
          end
        end
        default: begin
          fault($sformatf("illegal tx_ctrl code 4'b%04b", tx_ctrl));
          state = BUS_FREE;
        end
      endcase
    end
  end

  // die timers run on the free-running strobe
  always @(posedge rclk) begin
    rclk_cycles++;
    for (int d = 0; d < 8; d++) begin
      if (busy[d] && now_ns() >= busy_end[d]) begin
        refresh(d);
      end
    end
  end

  // Returned beats change on the falling edge, so they are centred on the
  // rising edge at which the block captures them.
  always @(negedge rclk) begin
    if (returns.size() != 0 && returns[0].due <= rclk_cycles + 1) begin
      rx_dq <= returns[0].data;
      rx_dv <= 1'b1;
      void'(returns.pop_front());
      beats_returned++;
    end
    else begin
      rx_dq <= 16'd0;
      rx_dv <= 1'b0;
    end
  end

endmodule
