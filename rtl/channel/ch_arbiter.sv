// Die arbiter. Each cycle it grants at most one operation of one die. Polls
// and aborted reads of dies made unknown by a reset come first, then reads
// (data-outs, array reads and suspends) in the order of the registered read
// age matrix, then program work (program, erase, resume and its status read)
// in the order of the registered work age matrix. Program work wins instead
// once PROG_EVERY - 1 other grants have gone by while it waited, and then the
// die of the oldest waiting program work takes no array read or suspend until
// that work is granted, which alone restarts the count. Waiting work is work
// whose turn has come, also while its die reads. After
// a reset nothing but polls, and the resumes of dies that they find
// suspended, is granted until every die of the channel has been polled ready.
// The decision goes straight back to the die states; everything else
// (operation register, queue pop, slots, grant-order FIFO) acts on the grant
// register one cycle later, which the decision allows for.
module ch_arbiter
  import ftl_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // die state
  input  logic [DIES-1:0]                   want_poll,
  input  logic [DIES-1:0]                   want_abort,
  input  logic [DIES-1:0]                   want_recover,
  input  logic [DIES-1:0]                   is_idle,
  input  logic [DIES-1:0]                   is_suspended,
  input  logic [DIES-1:0]                   work_suspended,
  input  logic [DIES-1:0]                   want_dataout,
  input  logic [DIES-1:0]                   can_suspend,
  input  logic [DIES-1:0]                   want_status,
  input  logic [DIES-1:0][TAG_W-1:0]        inflight_tag,

  // queues and slots
  input  logic [DIES-1:0]                   head_valid,
  input  logic [DIES-1:0][DIE_ADDR_W-1:0]   head_addr,
  input  logic [DIES-1:0]                   program_ready,
  input  logic [DIES-1:0]                   erase_ready,
  input  logic [DIES-1:0]                   suspend_allowed,
  input  logic [DIES-1:0][DIE_ADDR_W-1:0]   active_addr,
  input  logic [DIES-1:0][DIES-1:0]         older,
  input  logic [DIES-1:0][DIES-1:0]         older_work,

  // holds
  input  logic                              hold_all,
  input  logic                              hold_polling,
  input  logic                              hold_receive,
  input  logic                              order_full,
  input  logic                              tx_in_reset,

  input  logic [XFER_W-1:0]                 cfg_xfer_words,
  input  logic [3:0]                        cfg_prog_every,

  // decision, to the die states, by class
  output logic [DIES-1:0]                   grant_read_onehot,
  output logic [DIES-1:0]                   grant_work_onehot,

  // grant register, one cycle after the decision
  output logic                              issue_read,
  output logic                              issue_suspend,
  output logic                              issue_program,
  output logic                              issue_erase,
  output logic [2:0]                        issue_die,
  output logic [DIES-1:0]                   issue_onehot,

  // grant-order FIFO push
  output logic                              order_push_read,
  output logic                              order_push_poll,
  output logic                              order_push_status,
  output logic                              order_push_abort,
  output logic [TAG_W-1:0]                  order_tag,
  output logic [XFER_W-1:0]                 order_words,

  // operation register
  output logic                              op_valid,
  input  logic                              op_ready,
  output logic [2:0]                        op_kind,
  output logic [2:0]                        op_die,
  output logic [DIE_ADDR_W-1:0]             op_addr,
  output logic [XFER_W-1:0]                 op_words,
  output logic                              op_holds_order
);

  localparam logic [2:0] KIND_STATUS = 3'd0;
  localparam logic [2:0] KIND_READ = 3'd1;
  localparam logic [2:0] KIND_DATAOUT = 3'd2;
  localparam logic [2:0] KIND_PROGRAM = 3'd3;
  localparam logic [2:0] KIND_ERASE = 3'd4;
  localparam logic [2:0] KIND_SUSPEND = 3'd5;
  localparam logic [2:0] KIND_RESUME = 3'd6;

  logic                   op_free;
  logic                   order_room;
  logic                   prog_due;
  logic [3:0]             reads_waited;
  logic [3:0]             reads_waited_next;

  logic [DIES-1:0]        request_poll;
  logic [DIES-1:0]        request_abort;
  logic [DIES-1:0]        request_recover;
  logic [DIES-1:0]        request_dataout;
  logic [DIES-1:0]        request_read;
  logic [DIES-1:0]        request_suspend;
  logic [DIES-1:0]        request_program;
  logic [DIES-1:0]        request_erase;
  logic [DIES-1:0]        request_resume;
  logic [DIES-1:0]        request_status;

  logic [DIES-1:0]        reads;
  logic [DIES-1:0]        work;
  logic [DIES-1:0]        urgent_win;
  logic [DIES-1:0]        read_win;
  logic [DIES-1:0]        work_win;
  logic [DIES-1:0]        winner;
  logic                   pick_urgent;
  logic                   pick_read;
  logic                   pick_work;
  logic                   any_urgent;
  logic                   any_reads;
  logic                   any_work;
  logic                   open;
  logic                   order_open;
  logic                   poll_open;
  logic                   abort_open;
  logic                   any_grant;
  logic                   work_waiting;
  logic [DIES-1:0]        work_pending;
  logic [DIES-1:0]        work_front_next;
  logic [DIES-1:0]        work_front;
  logic [DIES-1:0]        front_blocked;
  logic                   issue_work;
  logic                   front_served;
  logic                   count_restart;
  logic [DIE_ADDR_W-1:0]  winner_head_addr;
  logic [DIE_ADDR_W-1:0]  winner_active_addr;
  logic                   grant_poll;
  logic                   grant_abort;
  logic                   grant_dataout;
  logic                   grant_read;
  logic                   grant_suspend;
  logic                   grant_program;
  logic                   grant_erase;
  logic                   grant_status;
  logic [2:0]             grant_die;

  // grant register
  logic                   issue_poll;
  logic                   issue_abort;
  logic                   issue_dataout;
  logic                   issue_status;
  logic                   issue_resume;
  logic                   issue_op;
  logic                   prog_due_read;
  logic                   prog_due_hold;
  logic                   prog_due_step;

  // An operation is granted only when the operation register is empty and
  // the grant register holds none, so the register is free when the grant
  // reaches it. Operations take several bus cycles each, so the cycles this
  // costs never limit the channel.
  assign op_free = !op_valid && !issue_op;
  assign order_room = !order_full;

  // holds
  // The holds shared by a class enter at the class pick, after the winners
  // are chosen; the grant-order hold comes from flops and gates data-outs and
  // status reads directly.
  assign order_open = order_room && !hold_receive;
  assign open = !hold_all && !hold_polling && op_free;
  assign poll_open = !hold_all && op_free && order_open;
  assign abort_open = !hold_all && order_room;

  // requests
  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      request_poll[d] = want_poll[d];
      request_abort[d] = want_abort[d];
      request_recover[d] = want_recover[d];
      request_dataout[d] = want_dataout[d] && order_open;
      request_read[d] = (is_idle[d] || is_suspended[d]) && head_valid[d] && !front_blocked[d];
      request_suspend[d] = can_suspend[d] && head_valid[d] && suspend_allowed[d] && !front_blocked[d];
      request_program[d] = is_idle[d] && program_ready[d];
      request_erase[d] = is_idle[d] && erase_ready[d];
      request_resume[d] = is_suspended[d] && (!head_valid[d] || prog_due);
      request_status[d] = want_status[d] && order_open;
    end
  end

  assign reads = request_dataout | request_read | request_suspend;
  assign work = request_program | request_erase | request_resume | request_status;

  // lowest die first for polls and aborts
  function automatic logic [DIES-1:0] lowest(input logic [DIES-1:0] requests);
    logic [DIES-1:0] result;
    for (int d = 0; d < DIES; d++) begin
      result[d] = requests[d] && ((requests & ((DIES'(1) << d) - 1'b1)) == '0);
    end
    return result;
  endfunction

  // oldest request by an age matrix
  function automatic logic [DIES-1:0] oldest(input logic [DIES-1:0] requests,
                                             input logic [DIES-1:0][DIES-1:0] order);
    logic [DIES-1:0] result;
    for (int i = 0; i < DIES; i++) begin
      logic beats_all;
      beats_all = 1'b1;
      for (int j = 0; j < DIES; j++) begin
        if (j != i) begin
          beats_all = beats_all && (!requests[j] || order[i][j]);
        end
      end
      result[i] = requests[i] && beats_all;
    end
    return result;
  endfunction

  // a poll may go wherever an abort may; the resume of a die found
  // suspended after a reset goes with the polls
  assign urgent_win = poll_open ? lowest(request_poll | request_abort | request_recover)
                    : abort_open ? lowest(request_abort)
                    : '0;
  assign read_win = oldest(reads, older);
  assign work_win = oldest(work, older_work);

  // class
  assign any_urgent = (poll_open && ((request_poll | request_recover) != '0))
                      || (abort_open && (request_abort != '0));
  assign any_reads = open && (reads != '0);
  assign any_work = open && (work != '0);
  assign pick_work = any_work && (prog_due || (!any_urgent && !any_reads));
  assign pick_urgent = !pick_work && any_urgent;
  assign pick_read = !pick_work && !any_urgent && any_reads;
  assign any_grant = pick_work || pick_urgent || pick_read;

  always_comb begin
    winner = '0;
    if (pick_work) begin
      winner = work_win;
    end else if (pick_urgent) begin
      winner = urgent_win;
    end else if (pick_read) begin
      winner = read_win;
    end
  end

  // polls and aborts move a die as a read grant does
  assign grant_read_onehot = (pick_read ? read_win : '0) | (pick_urgent ? urgent_win : '0);
  assign grant_work_onehot = pick_work ? work_win : '0;

  always_comb begin
    grant_die = '0;
    for (int d = 0; d < DIES; d++) begin
      if (winner[d]) begin
        grant_die = 3'(d);
      end
    end
  end

  // a suspended die can request a read and a resume at once
  assign grant_poll = pick_urgent && |(urgent_win & request_poll);
  assign grant_abort = pick_urgent && |(urgent_win & request_abort);
  assign grant_dataout = pick_read && |(read_win & request_dataout);
  assign grant_read = pick_read && |(read_win & request_read);
  assign grant_suspend = pick_read && |(read_win & request_suspend);
  assign grant_program = pick_work && |(work_win & request_program);
  assign grant_erase = pick_work && |(work_win & request_erase);
  assign grant_status = pick_work && |(work_win & request_status);

  // grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_poll <= 1'b0;
      issue_abort <= 1'b0;
      issue_dataout <= 1'b0;
      issue_read <= 1'b0;
      issue_suspend <= 1'b0;
      issue_program <= 1'b0;
      issue_erase <= 1'b0;
      issue_status <= 1'b0;
      issue_resume <= 1'b0;
      issue_op <= 1'b0;
      issue_die <= '0;
      issue_onehot <= '0;
    end else begin
      issue_poll <= grant_poll;
      issue_abort <= grant_abort;
      issue_dataout <= grant_dataout;
      issue_read <= grant_read;
      issue_suspend <= grant_suspend;
      issue_program <= grant_program;
      issue_erase <= grant_erase;
      issue_status <= grant_status;
      issue_resume <= pick_work && !grant_program && !grant_erase && !grant_status;
      issue_op <= any_grant && !grant_abort;
      issue_die <= grant_die;
      issue_onehot <= winner;
    end
  end

  // grant-order FIFO push
  assign order_push_read = issue_dataout;
  assign order_push_poll = issue_poll;
  assign order_push_status = issue_status;
  assign order_push_abort = issue_abort;
  // one-hot selects keep the encoder off these paths
  always_comb begin
    order_tag = (issue_dataout || issue_abort) ? '0 : TAG_W'(issue_die);
    winner_head_addr = '0;
    winner_active_addr = '0;
    for (int d = 0; d < DIES; d++) begin
      if (issue_onehot[d] && (issue_dataout || issue_abort)) begin
        order_tag = order_tag | inflight_tag[d];
      end
      if (issue_onehot[d]) begin
        winner_head_addr = winner_head_addr | head_addr[d];
        winner_active_addr = winner_active_addr | active_addr[d];
      end
    end
  end
  assign order_words = issue_dataout ? cfg_xfer_words : XFER_W'(1);

  // program-work interval
  // The count looks past the operation register and the holds, or a busy
  // register would clear it at every grant and starve program work. Work
  // waits from its turn on, whatever its die does: a die that reads steadily
  // would otherwise clear the count at each of its reads, and its erase,
  // program or resume could wait without bound.
  assign work_pending = program_ready | erase_ready | want_status | work_suspended;
  assign work_waiting = |work_pending;

  // The front is the die of the oldest waiting work, registered so that no
  // age reduction enters the decision loop. Stamps that wrap can leave no
  // oldest or two, so the lowest such die stands in.
  always_comb begin
    work_front_next = lowest(oldest(work_pending, older_work));
    if (work_front_next == '0) begin
      work_front_next = lowest(work_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_front <= '0;
    end else begin
      work_front <= work_front_next;
    end
  end

  // Once the count has run out, the front takes no further read, so it
  // comes to its work within one operation.
  assign front_blocked = prog_due ? work_front : '0;

  // Only a grant of the front restarts the count. It is taken from the grant
  // register, one cycle after the decision, in which no other operation can
  // be granted, so the count loses nothing and the loop gains no term.
  assign issue_work = issue_program || issue_erase || issue_status || issue_resume;
  assign front_served = issue_work && ((issue_onehot & work_front) != '0);
  assign count_restart = front_served || !work_waiting;

  always_comb begin
    if (count_restart && (pick_urgent || pick_read)) begin
      reads_waited_next = 4'd1;
    end else if (count_restart) begin
      reads_waited_next = '0;
    end else if ((pick_urgent || pick_read) && (reads_waited != 4'hF)) begin
      reads_waited_next = reads_waited + 1'b1;
    end else begin
      reads_waited_next = reads_waited;
    end
  end

  // The due flag of each outcome comes from the count and the restart,
  // both from flops, so the class pick only selects among them. Writes of
  // PROG_EVERY below 2 are taken as 2, so a restart never leaves it due.
  assign prog_due_read = count_restart ? (5'd2 >= 5'(cfg_prog_every)) : prog_due_step;
  assign prog_due_hold = count_restart ? (5'd1 >= 5'(cfg_prog_every))
                                       : ((5'(reads_waited) + 5'd1) >= 5'(cfg_prog_every));
  assign prog_due_step = (reads_waited == 4'hF) ? ((5'(reads_waited) + 5'd1) >= 5'(cfg_prog_every))
                                                 : ((5'(reads_waited) + 5'd2) >= 5'(cfg_prog_every));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_waited <= '0;
      prog_due <= 1'b0;
    end else begin
      reads_waited <= reads_waited_next;
      if (pick_urgent || pick_read) begin
        prog_due <= prog_due_read;
      end else begin
        prog_due <= prog_due_hold;
      end
    end
  end

  // operation register, loaded from the grant register
  // A transmit reset empties it: the operation was granted before the reset,
  // the die control aborts it, and it must not reach the new sequencer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_kind <= '0;
      op_die <= '0;
      op_addr <= '0;
      op_words <= '0;
    end else if (tx_in_reset) begin
      op_valid <= 1'b0;
    end else if (issue_op) begin
      op_valid <= 1'b1;
      op_die <= issue_die;
      if (issue_poll || issue_status) begin
        op_kind <= KIND_STATUS;
        op_addr <= '0;
        op_words <= XFER_W'(1);
      end else if (issue_read) begin
        op_kind <= KIND_READ;
        op_addr <= winner_head_addr;
        op_words <= '0;
      end else if (issue_dataout) begin
        op_kind <= KIND_DATAOUT;
        op_addr <= '0;
        op_words <= cfg_xfer_words;
      end else if (issue_program) begin
        op_kind <= KIND_PROGRAM;
        op_addr <= winner_active_addr;
        op_words <= cfg_xfer_words;
      end else if (issue_erase) begin
        op_kind <= KIND_ERASE;
        op_addr <= winner_active_addr;
        op_words <= '0;
      end else if (issue_suspend) begin
        op_kind <= KIND_SUSPEND;
        op_addr <= '0;
        op_words <= '0;
      end else begin
        op_kind <= KIND_RESUME;
        op_addr <= '0;
        op_words <= '0;
      end
    end else if (op_ready) begin
      op_valid <= 1'b0;
    end
  end

  assign op_holds_order = op_valid && ((op_kind == KIND_STATUS) || (op_kind == KIND_DATAOUT));

  // the operation register is empty whenever the grant register loads it
  always_ff @(posedge clk) begin
    if (rst_n && issue_op) begin
      op_overrun : assert (!op_valid);
    end
    if (rst_n && issue_resume) begin
      resume_alone : assert (issue_op && !issue_poll && !issue_read && !issue_suspend);
    end
    // at most one die per decision, also if stamps were to wrap
    if (rst_n) begin
      grant_onehot : assert ($onehot0(winner));
      front_onehot : assert ($onehot0(work_front));
    end
  end

endmodule
