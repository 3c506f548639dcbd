// Grant-order FIFO and codeword tagging. Each data-out, status read and
// aborted read pushes an entry at its grant. Words popped from the codeword
// FIFO are matched to the head entry: codeword words leave with the entry's
// tag and the last one carries cw_last, and status words go to the die
// control. A receive reset ends every entry already sent to the flash side
// (the sequencer ends those operations unsent) with one status-1 word or a
// repeated status read. A transmit reset marks every open entry: it still
// takes the words that reach the codeword FIFO, which holds every requested
// word by the time tx_in_reset falls, and then ends with one status-2 word.
module ch_cw_tagger
  import ftl_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // push at grant
  input  logic               push_read,
  input  logic               push_poll,
  input  logic               push_status,
  input  logic               push_abort,
  input  logic [2:0]         push_die,
  input  logic [TAG_W-1:0]   push_tag,
  input  logic [XFER_W-1:0]  push_words,
  output logic               full,

  // codeword FIFO
  input  logic               cwf_valid,
  output logic               cwf_ready,
  input  logic [63:0]        cwf_data,

  // the operation register holds a data-out or status read
  input  logic               op_holds_order,

  input  logic               rx_in_reset,
  input  logic               tx_in_reset,

  // codeword word to the output register
  output logic               cw_emit,
  output logic [63:0]        cw_emit_data,
  output logic [TAG_W-1:0]   cw_emit_tag,
  output logic               cw_emit_last,
  output logic [1:0]         cw_emit_status,
  input  logic               cw_credit,

  // status words to the die control
  output logic               status_valid,
  output logic [2:0]         status_die,
  output logic [7:0]         status_byte,
  output logic               status_repeat,

  output logic               settling,
  output logic               busy
);

  localparam int DEPTH = 16;
  localparam int PTR_W = 4;
  localparam int ENTRY_W = 2 + 3 + TAG_W + XFER_W;
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_POLL = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  logic [ENTRY_W-1:0]       entry_word [DEPTH];
  logic                     entry_clk [DEPTH];
  logic [DEPTH-1:0]         entry_valid;
  logic [DEPTH-1:0]         entry_lost;
  logic [DEPTH-1:0]         entry_aborted;

  logic [PTR_W-1:0]         head;
  logic [DEPTH-1:0]         head_onehot;
  logic [PTR_W-1:0]         tail;
  logic [PTR_W:0]           count;
  logic                     push;
  logic                     pop;
  logic [1:0]               push_kind;
  logic [ENTRY_W-1:0]       push_word_masked;
  logic                     status_take;
  logic                     status_take_repeat;

  logic [1:0]               head_kind;
  logic [2:0]               head_die;
  logic [TAG_W-1:0]         head_tag;
  logic [XFER_W-1:0]        head_words;
  logic                     head_valid;
  logic                     head_lost;
  logic                     head_aborted;
  logic [XFER_W-1:0]        word_count;
  logic                     last_word;

  logic [3:0]               credits;
  logic                     aborted_any;
  logic                     receive_seen;
  logic                     receive_start;
  logic [PTR_W-1:0]         op_entry;

  // push
  assign push = push_read || push_poll || push_status || push_abort;
  assign push_kind = push_abort ? KIND_ABORT
                   : push_status ? KIND_STATUS
                   : push_poll ? KIND_POLL
                   : KIND_READ;
  assign push_word_masked = rst_n ? {push_kind, push_die, push_tag, push_words} : '0;
  // The arbiter's grant register pushes one cycle after its decision, and
  // full comes from a flop, one cycle old: the count grows by at most one a
  // cycle, so two places are kept back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else begin
      full <= count >= (PTR_W + 1)'(DEPTH - 2);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    ftl_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push && (tail == PTR_W'(e))) || !rst_n),
      .test_en(test_mode),
      .gated_clk(entry_clk[e])
    );

    logic [ENTRY_W-1:0] stored;

    always_ff @(posedge entry_clk[e]) begin
      stored <= push_word_masked;
    end

    assign entry_word[e] = stored;
  end

  // head entry
  assign head_valid = count != '0;
  // read through a one-hot copy of the head pointer, with no decoder
  always_comb begin
    logic [ENTRY_W-1:0] word;
    word = '0;
    for (int e = 0; e < DEPTH; e++) begin
      word = word | (head_onehot[e] ? entry_word[e] : '0);
    end
    {head_kind, head_die, head_tag, head_words} = word;
  end
  assign head_lost = |(head_onehot & entry_lost);
  assign head_aborted = |(head_onehot & entry_aborted);
  assign last_word = (word_count + 1'b1) >= head_words;

  // head processing
  always_comb begin
    pop = 1'b0;
    cwf_ready = 1'b0;
    cw_emit = 1'b0;
    cw_emit_data = cwf_data;
    cw_emit_tag = head_tag;
    cw_emit_last = 1'b0;
    cw_emit_status = CW_GOOD;
    status_take = 1'b0;
    status_take_repeat = 1'b0;

    if (head_valid) begin
      if (head_kind == KIND_ABORT) begin
        if (credits != '0) begin
          cw_emit = 1'b1;
          cw_emit_last = 1'b1;
          cw_emit_status = CW_ABORTED;
          pop = 1'b1;
        end
      end else if (head_lost) begin
        if (head_kind == KIND_READ) begin
          if (credits != '0) begin
            cw_emit = 1'b1;
            cw_emit_last = 1'b1;
            cw_emit_status = CW_TRUNCATED;
            pop = 1'b1;
          end
        end else begin
          status_take = 1'b1;
          status_take_repeat = 1'b1;
          pop = 1'b1;
        end
      end else if (head_aborted && !cwf_valid && !tx_in_reset) begin
        if (head_kind == KIND_READ) begin
          if (credits != '0) begin
            cw_emit = 1'b1;
            cw_emit_last = 1'b1;
            cw_emit_status = CW_ABORTED;
            pop = 1'b1;
          end
        end else begin
          pop = 1'b1;
        end
      end else if (cwf_valid && !rx_in_reset) begin
        if (head_kind == KIND_READ) begin
          if (credits != '0) begin
            cwf_ready = 1'b1;
            cw_emit = 1'b1;
            cw_emit_last = last_word;
            pop = last_word;
          end
        end else begin
          // a status word of an aborted status read is dropped
          cwf_ready = 1'b1;
          status_take = !head_aborted;
          pop = 1'b1;
        end
      end
    end
  end

  // Status words reach the die control one cycle after they leave the
  // FIFO; the die waits in a state that only the status word ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
      status_repeat <= 1'b0;
      status_die <= '0;
      status_byte <= '0;
    end else begin
      status_valid <= status_take;
      status_repeat <= status_take_repeat;
      status_die <= head_die;
      status_byte <= cwf_data[7:0];
    end
  end

  // pointers and word count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_onehot <= DEPTH'(1);
      tail <= '0;
      count <= '0;
      word_count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
        head_onehot <= {head_onehot[DEPTH-2:0], head_onehot[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      if (pop) begin
        word_count <= '0;
      end else if (cwf_ready) begin
        word_count <= word_count + 1'b1;
      end
    end
  end

  // The operation register writes the epoch of its own edge into the
  // operation FIFO, so an entry whose operation is still there when the
  // receive reset starts runs after it and keeps its words.
  assign receive_start = rx_in_reset && !receive_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_seen <= 1'b0;
      op_entry <= '0;
    end else begin
      receive_seen <= rx_in_reset;
      if (push_read || push_poll || push_status) begin
        op_entry <= tail;
      end
    end
  end

  // entry flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_lost <= '0;
      entry_aborted <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (push && (tail == PTR_W'(e))) begin
          entry_valid[e] <= 1'b1;
          entry_lost[e] <= 1'b0;
          entry_aborted[e] <= 1'b0;
        end else if (pop && head_onehot[e]) begin
          entry_valid[e] <= 1'b0;
        end else begin
          if (receive_start && entry_valid[e]
              && !(op_holds_order && (op_entry == PTR_W'(e)))) begin
            entry_lost[e] <= 1'b1;
          end
          if (tx_in_reset && entry_valid[e]) begin
            entry_aborted[e] <= 1'b1;
          end
        end
      end
    end
  end

  // Aborted entries are seen one cycle late, which only holds the arbiter one
  // cycle longer; the reset itself counts at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted_any <= 1'b0;
    end else begin
      aborted_any <= tx_in_reset || |(entry_valid & entry_aborted);
    end
  end

  assign settling = tx_in_reset || aborted_any;

  // codeword credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(CW_CREDITS);
    end else begin
      credits <= credits - 4'(cw_emit) + 4'(cw_credit);
    end
  end

  assign busy = head_valid || settling;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      head_copy : assert (head_onehot == (DEPTH'(1) << head));
    end
    if (rst_n && push) begin
      order_overflow : assert (count != (PTR_W + 1)'(DEPTH));
    end
  end

endmodule
