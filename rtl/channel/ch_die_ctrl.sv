// Die state machines of the channel, one per die, with a busy timer counted
// in units of 64 core cycles. Timers start from the sequencer's issue events,
// never from the grant. Status words from the tagger end polls and complete
// program and erase slots. A transmit reset aborts every operation in flight:
// reads before their data-out wait in the abort state for one aborted word,
// and every die becomes unknown, to be polled before anything else. A poll
// that finds a die ready but suspended resumes it and polls it again, since
// the die must run out the resumed operation before it takes new work.
module ch_die_ctrl
  import ftl_pkg::*;
#(
  parameter int STAMP_W = 10
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // decision of the arbiter by class; the die's state gives the kind
  input  logic [DIES-1:0]               grant_read_onehot,
  input  logic [DIES-1:0]               grant_work_onehot,

  // grant register of the arbiter, one cycle later
  input  logic                          issue_read,
  input  logic                          issue_program,
  input  logic                          issue_erase,
  input  logic [DIES-1:0]               issue_onehot,
  input  logic [DIES-1:0][TAG_W-1:0]   head_tag,
  input  logic [DIES-1:0][STAMP_W-1:0] head_stamp,

  // sequencer events
  input  logic                          event_valid,
  input  logic [1:0]                    event_kind,
  input  logic [2:0]                    event_die,

  // status words from the tagger
  input  logic                          status_valid,
  input  logic [2:0]                    status_die,
  input  logic [7:0]                    status_byte,
  input  logic                          status_repeat,

  input  logic                          tx_in_reset,

  // configuration
  input  logic [TIMER_W-1:0]            cfg_t_read,
  input  logic [TIMER_W-1:0]            cfg_t_prog,
  input  logic [TIMER_W-1:0]            cfg_t_erase,
  input  logic [TIMER_W-1:0]            cfg_t_suspend,

  // state seen by the arbiter
  output logic [DIES-1:0]               want_poll,
  output logic [DIES-1:0]               want_abort,
  output logic [DIES-1:0]               want_recover,
  output logic [DIES-1:0]               is_idle,
  output logic [DIES-1:0]               is_suspended,
  output logic [DIES-1:0]               work_suspended,
  output logic [DIES-1:0]               want_dataout,
  output logic [DIES-1:0]               can_suspend,
  output logic [DIES-1:0]               want_status,
  output logic [DIES-1:0]               read_inflight,
  output logic                          any_unknown,
  output logic [DIES-1:0][TAG_W-1:0]    inflight_tag,
  output logic [DIES-1:0][STAMP_W-1:0]  inflight_stamp,

  // slot completions
  output logic [DIES-1:0]               complete_valid,
  output logic [DIES-1:0][1:0]          complete_status,

  output logic                          busy
);

  typedef enum logic [4:0] {
    UNKNOWN,
    POLL,
    POLL_WAIT,
    ABORT,
    IDLE,
    READ_ISSUE,
    READ_BUSY,
    READ_READY,
    READ_OUT,
    WORK_ISSUE,
    WORK_BUSY,
    SUSPEND_ISSUE,
    SUSPEND_BUSY,
    SUSPENDED,
    RESUME_ISSUE,
    RESUME_BUSY,
    STATUS_PENDING,
    STATUS_WAIT,
    RECOVER,
    RECOVER_ISSUE
  } die_state_t;

  // suspended bit of the status byte
  localparam int STATUS_SUSPENDED_BIT = 2;

  localparam logic [1:0] EV_ISSUED = 2'd0;
  localparam logic [1:0] EV_DONE = 2'd1;

  // what the arbiter and the age matrix see of a state, kept in flops
  typedef struct packed {
    logic poll;
    logic aborted;
    logic recover;
    logic idle;
    logic suspended;
    logic dataout;
    logic status;
    logic work_busy;
    logic inflight;
    logic timing;
  } die_view_t;

  function automatic die_view_t view_of(input die_state_t s);
    die_view_t view;
    view.poll = s == UNKNOWN;
    view.aborted = s == ABORT;
    view.recover = s == RECOVER;
    view.idle = s == IDLE;
    view.suspended = s == SUSPENDED;
    view.dataout = s == READ_READY;
    view.status = s == STATUS_PENDING;
    view.work_busy = s == WORK_BUSY;
    view.inflight = (s == READ_ISSUE) || (s == READ_BUSY) || (s == READ_READY)
                    || (s == READ_OUT) || (s == ABORT);
    view.timing = (s == READ_BUSY) || (s == WORK_BUSY) || (s == SUSPEND_ISSUE)
                  || (s == SUSPEND_BUSY) || (s == RESUME_BUSY) || (s == POLL_WAIT);
    return view;
  endfunction

  die_state_t [DIES-1:0]           state;
  logic [DIES-1:0][TIMER_W-1:0]    units;
  logic [DIES-1:0][5:0]            ticks;
  logic [DIES-1:0][TIMER_W-1:0]    saved_units;
  logic [DIES-1:0]                 suspended;
  logic [DIES-1:0]                 work_erase;
  logic [DIES-1:0]                 units_above_one;
  logic [DIES-1:0]                 units_zero;
  logic                            read_zero;
  logic                            prog_zero;
  logic                            erase_zero;
  logic                            suspend_zero;
  logic [DIES-1:0]                 unknown;
  die_view_t [DIES-1:0]            view;
  logic [DIES-1:0]                 units_clk;
  logic [DIES-1:0]                 polled_ready_any;
  logic [DIES-1:0]                 ticks_clk;
  logic                            ev_valid;
  logic [1:0]                      ev_kind;
  logic [2:0]                      ev_die;
  logic                            read_above_one;
  logic                            prog_above_one;
  logic                            erase_above_one;
  logic                            suspend_above_one;

  // Events act one cycle after they leave the FIFO. A die waits for its
  // issue or done event in a state that nothing else ends but a transmit
  // reset, which ends it the same way with or without the event.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_kind <= '0;
      ev_die <= '0;
    end else begin
      ev_valid <= event_valid;
      ev_kind <= event_kind;
      ev_die <= event_die;
    end
  end

  assign read_zero = cfg_t_read == '0;
  assign prog_zero = cfg_t_prog == '0;
  assign erase_zero = cfg_t_erase == '0;
  assign suspend_zero = cfg_t_suspend == '0;
  assign read_above_one = cfg_t_read > TIMER_W'(1);
  assign prog_above_one = cfg_t_prog > TIMER_W'(1);
  assign erase_above_one = cfg_t_erase > TIMER_W'(1);
  assign suspend_above_one = cfg_t_suspend > TIMER_W'(1);

  for (genvar d = 0; d < DIES; d++) begin : g_die
    logic read_granted;
    logic work_granted;
    logic issued;
    logic done;
    logic status_here;
    logic status_ready;
    logic status_suspended;
    logic status_fail;
    logic expired;
    logic timing;
    logic load_timer;
    logic [TIMER_W-1:0] load_value;
    logic load_above_one;
    logic load_zero;
    logic count_down;
    die_view_t view_next;
    logic in_work;
    logic polled_ready;
    die_state_t free_state;
    die_state_t read_state;
    die_state_t work_state;
    die_state_t next_state;

    assign read_granted = grant_read_onehot[d];
    assign work_granted = grant_work_onehot[d];
    assign issued = ev_valid && (ev_kind == EV_ISSUED) && (ev_die == 3'(d));
    assign done = ev_valid && (ev_kind == EV_DONE) && (ev_die == 3'(d));
    assign status_here = status_valid && (status_die == 3'(d));
    assign status_ready = status_byte[STATUS_READY_BIT];
    assign status_suspended = status_byte[STATUS_SUSPENDED_BIT];
    assign status_fail = status_byte[STATUS_FAIL_BIT];
    assign expired = units_zero[d];
    assign timing = view[d].timing;

    // a program or erase is open on this die
    assign in_work = suspended[d]
                     || (state[d] == WORK_ISSUE) || (state[d] == WORK_BUSY)
                     || (state[d] == SUSPEND_ISSUE) || (state[d] == SUSPEND_BUSY)
                     || (state[d] == SUSPENDED) || (state[d] == RESUME_ISSUE)
                     || (state[d] == RESUME_BUSY) || (state[d] == STATUS_PENDING)
                     || (state[d] == STATUS_WAIT);

    // next state without a grant
    always_comb begin
      free_state = state[d];
      load_timer = 1'b0;
      load_value = '0;
      load_above_one = 1'b0;
      load_zero = 1'b0;
      complete_valid[d] = 1'b0;
      complete_status[d] = CPL_PASS;

      if (tx_in_reset) begin
        complete_valid[d] = in_work;
        complete_status[d] = CPL_ABORTED;
        case (state[d])
          READ_ISSUE, READ_BUSY, READ_READY, ABORT: free_state = ABORT;
          default: free_state = UNKNOWN;
        endcase
      end else begin
        case (state[d])
          UNKNOWN, ABORT, RECOVER, IDLE, SUSPENDED, READ_READY, STATUS_PENDING: begin
            free_state = state[d];
          end
          POLL: begin
            if (status_here) begin
              if (status_repeat) begin
                free_state = UNKNOWN;
              end else if (status_ready && status_suspended) begin
                free_state = RECOVER;
              end else if (status_ready) begin
                free_state = IDLE;
              end else begin
                free_state = POLL_WAIT;
                load_timer = 1'b1;
                load_value = TIMER_W'(1);
              end
            end
          end
          POLL_WAIT: begin
            if (expired) begin
              free_state = UNKNOWN;
            end
          end
          // poll again once the resume has had its busy time
          RECOVER_ISSUE: begin
            if (issued) begin
              free_state = POLL_WAIT;
              load_timer = 1'b1;
              load_value = cfg_t_suspend;
              load_above_one = suspend_above_one;
              load_zero = suspend_zero;
            end
          end
          READ_ISSUE: begin
            if (issued) begin
              free_state = READ_BUSY;
              load_timer = 1'b1;
              load_value = cfg_t_read;
              load_above_one = read_above_one;
              load_zero = read_zero;
            end
          end
          READ_BUSY: begin
            if (expired) begin
              free_state = READ_READY;
            end
          end
          READ_OUT: begin
            if (done) begin
              free_state = suspended[d] ? SUSPENDED : IDLE;
            end
          end
          WORK_ISSUE: begin
            if (issued) begin
              free_state = WORK_BUSY;
              load_timer = 1'b1;
              load_value = work_erase[d] ? cfg_t_erase : cfg_t_prog;
              load_above_one = work_erase[d] ? erase_above_one : prog_above_one;
              load_zero = work_erase[d] ? erase_zero : prog_zero;
            end
          end
          WORK_BUSY: begin
            if (expired) begin
              free_state = STATUS_PENDING;
            end
          end
          SUSPEND_ISSUE: begin
            if (issued) begin
              free_state = SUSPEND_BUSY;
              load_timer = 1'b1;
              load_value = cfg_t_suspend;
              load_above_one = suspend_above_one;
              load_zero = suspend_zero;
            end
          end
          SUSPEND_BUSY: begin
            if (expired) begin
              free_state = SUSPENDED;
            end
          end
          RESUME_ISSUE: begin
            if (issued) begin
              free_state = RESUME_BUSY;
              load_timer = 1'b1;
              load_value = cfg_t_suspend;
              load_above_one = suspend_above_one;
              load_zero = suspend_zero;
            end
          end
          RESUME_BUSY: begin
            if (expired) begin
              free_state = WORK_BUSY;
              load_timer = 1'b1;
              load_value = saved_units[d];
              load_above_one = saved_units[d] > TIMER_W'(1);
              load_zero = saved_units[d] == '0;
            end
          end
          STATUS_WAIT: begin
            if (status_here) begin
              if (status_repeat) begin
                free_state = STATUS_PENDING;
              end else if (status_ready) begin
                free_state = IDLE;
                complete_valid[d] = 1'b1;
                complete_status[d] = status_fail ? CPL_FAIL : CPL_PASS;
              end else begin
                free_state = WORK_BUSY;
                load_timer = 1'b1;
                load_value = TIMER_W'(1);
              end
            end
          end
          default: free_state = UNKNOWN;
        endcase
      end
    end

    // State after a read-class or work-class grant, from the state alone.
    // The arbiter grants a die only in the states listed here, and never
    // during a transmit reset.
    always_comb begin
      read_state = free_state;
      work_state = free_state;
      case (state[d])
        UNKNOWN: begin
          read_state = POLL;
        end
        ABORT: begin
          read_state = UNKNOWN;
        end
        RECOVER: begin
          read_state = RECOVER_ISSUE;
        end
        IDLE: begin
          read_state = READ_ISSUE;
          work_state = WORK_ISSUE;
        end
        SUSPENDED: begin
          read_state = READ_ISSUE;
          work_state = RESUME_ISSUE;
        end
        READ_READY: begin
          read_state = READ_OUT;
        end
        WORK_BUSY: begin
          read_state = SUSPEND_ISSUE;
        end
        STATUS_PENDING: begin
          work_state = STATUS_WAIT;
        end
        default: begin
          read_state = free_state;
          work_state = free_state;
        end
      endcase
    end

    // the decision comes last
    always_comb begin
      if (work_granted) begin
        next_state = work_state;
        view_next = view_of(work_state);
      end else if (read_granted) begin
        next_state = read_state;
        view_next = view_of(read_state);
      end else begin
        next_state = free_state;
        view_next = view_of(free_state);
      end
    end

    // The suspend test reads units above one from a flop; its next value
    // comes from compares made before the timer's own mux.
    assign count_down = timing && !expired && (ticks[d] == 6'd63);

    // The timer is clocked only when it is loaded or counts, through gates
    // of its own, so its registers need no hold path.
    ftl_clock_gate u_units_gate (
      .clk(clk),
      .enable(load_timer || count_down || !rst_n),
      .test_en(test_mode),
      .gated_clk(units_clk[d])
    );

    ftl_clock_gate u_ticks_gate (
      .clk(clk),
      .enable(load_timer || (timing && !expired) || !rst_n),
      .test_en(test_mode),
      .gated_clk(ticks_clk[d])
    );

    logic [TIMER_W-1:0] timer_units;
    logic               timer_above_one;
    logic               timer_zero;
    logic [5:0]         timer_ticks;

    always_ff @(posedge units_clk[d]) begin
      if (!rst_n) begin
        timer_units <= '0;
        timer_above_one <= 1'b0;
        timer_zero <= 1'b1;
      end else if (load_timer) begin
        timer_units <= load_value;
        timer_above_one <= load_above_one;
        timer_zero <= load_zero;
      end else begin
        timer_units <= timer_units - 1'b1;
        timer_above_one <= timer_units > TIMER_W'(2);
        timer_zero <= timer_units == TIMER_W'(1);
      end
    end

    always_ff @(posedge ticks_clk[d]) begin
      if (!rst_n) begin
        timer_ticks <= '0;
      end else if (load_timer) begin
        timer_ticks <= '0;
      end else begin
        timer_ticks <= timer_ticks + 1'b1;
      end
    end

    assign units[d] = timer_units;
    assign units_above_one[d] = timer_above_one;
    assign units_zero[d] = timer_zero;
    assign ticks[d] = timer_ticks;

    assign polled_ready = (state[d] == POLL) && status_here && !status_repeat && status_ready
                          && !status_suspended;
    assign polled_ready_any[d] = polled_ready;

    // state, timer and suspend bookkeeping
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[d] <= UNKNOWN;
        saved_units[d] <= '0;
        suspended[d] <= 1'b0;
        work_erase[d] <= 1'b0;
        unknown[d] <= 1'b1;
        view[d] <= view_of(UNKNOWN);
      end else begin
        state[d] <= next_state;
        view[d] <= view_next;

        // every way into the polling states passes a transmit reset
        if (tx_in_reset) begin
          unknown[d] <= 1'b1;
        end else if (polled_ready) begin
          unknown[d] <= 1'b0;
        end

        // The suspend keeps the whole units left; the part of a unit already
        // run is given again, so the die is never polled early.
        if ((state[d] == SUSPEND_ISSUE) && issued && !tx_in_reset) begin
          saved_units[d] <= units[d];
        end

        if (tx_in_reset) begin
          suspended[d] <= 1'b0;
        end else if ((state[d] == SUSPEND_BUSY) && expired) begin
          suspended[d] <= 1'b1;
        end else if (view[d].suspended && work_granted) begin
          suspended[d] <= 1'b0;
        end

        if ((issue_program || issue_erase) && issue_onehot[d]) begin
          work_erase[d] <= issue_erase;
        end
      end
    end

    // read in flight
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight_tag[d] <= '0;
        inflight_stamp[d] <= '0;
      end else if (issue_read && issue_onehot[d]) begin
        // the queue pops this head at the same edge
        inflight_tag[d] <= head_tag[d];
        inflight_stamp[d] <= head_stamp[d];
      end
    end

    // arbiter view
    assign want_poll[d] = view[d].poll;
    assign want_abort[d] = view[d].aborted;
    assign want_recover[d] = view[d].recover;
    assign is_idle[d] = view[d].idle;
    assign is_suspended[d] = view[d].suspended;
    assign work_suspended[d] = suspended[d];
    assign want_dataout[d] = view[d].dataout;
    assign can_suspend[d] = view[d].work_busy && units_above_one[d];
    assign want_status[d] = view[d].status;
    assign read_inflight[d] = view[d].inflight;
  end

  // a die not yet polled ready since the last reset, from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_unknown <= 1'b1;
    end else begin
      any_unknown <= tx_in_reset || |(unknown & ~polled_ready_any);
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIES; d++) begin
      if (rst_n && (grant_read_onehot[d] || grant_work_onehot[d])) begin
        grant_in_reset : assert (!tx_in_reset);
      end
      if (rst_n) begin
        view_state : assert (view[d] == view_of(state[d]));
        above_one_units : assert (units_above_one[d] == (units[d] > TIMER_W'(1)));
        zero_units : assert (units_zero[d] == (units[d] == '0));
        any_unknown_state : assert (any_unknown == |unknown);
        unknown_state : assert (unknown[d] == ((state[d] == UNKNOWN) || (state[d] == POLL)
                                               || (state[d] == POLL_WAIT) || (state[d] == ABORT)
                                               || (state[d] == RECOVER) || (state[d] == RECOVER_ISSUE)));
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int d = 0; d < DIES; d++) begin
      busy = busy || (state[d] != IDLE);
    end
  end

endmodule
