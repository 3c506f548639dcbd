// ONFI sequencer. It takes one operation at a time from the operation FIFO
// and drives its bus sequence, volume select first, one bus cycle a clock,
// into the registers in front of the launch flops. Data-in beats come from
// the program-data FIFO and data-out requests go out a whole word at a time,
// only while the codeword FIFO has room for the word counting every word
// already requested and not yet popped by the core side.
module ch_sequencer
  import ftl_pkg::*;
#(
  localparam int CW_PTR_W = $clog2(CW_DEPTH) + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rx_rst_n,

  // operations
  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic [2:0]            op_kind,
  input  logic [2:0]            op_die,
  input  logic [DIE_ADDR_W-1:0] op_addr,
  input  logic [XFER_W-1:0]     op_words,
  input  logic                  op_epoch,
  input  logic                  epoch,

  // events
  output logic                  ev_valid,
  input  logic                  ev_ready,
  output logic [1:0]            ev_kind,
  output logic [2:0]            ev_die,

  // program data
  input  logic                  pd_valid,
  output logic                  pd_ready,
  input  logic [63:0]           pd_data,
  input  logic                  flush,

  // data-out flow control
  input  logic                  rx_ready,
  input  logic [CW_PTR_W-1:0]   popped_gray,
  output logic [CW_PTR_W-1:0]   requested_gray,

  // bus cycle
  output logic [3:0]            bus_ctrl,
  output logic [15:0]           bus_dq,

  output logic                  busy
);

  // operation kinds
  localparam logic [2:0] KIND_STATUS = 3'd0;
  localparam logic [2:0] KIND_ARRAY_READ = 3'd1;
  localparam logic [2:0] KIND_DATA_OUT = 3'd2;
  localparam logic [2:0] KIND_PROGRAM = 3'd3;
  localparam logic [2:0] KIND_ERASE = 3'd4;
  localparam logic [2:0] KIND_SUSPEND = 3'd5;
  localparam logic [2:0] KIND_RESUME = 3'd6;

  // event kinds
  localparam logic [1:0] EVENT_ISSUED = 2'd0;
  localparam logic [1:0] EVENT_DONE = 2'd1;

  // bus cycles as {re_req, ale, cle, ce_n}
  localparam logic [3:0] CYCLE_IDLE = 4'b0001;
  localparam logic [3:0] CYCLE_COMMAND = 4'b0010;
  localparam logic [3:0] CYCLE_ADDRESS = 4'b0100;
  localparam logic [3:0] CYCLE_DATA_IN = 4'b0110;
  localparam logic [3:0] CYCLE_DATA_OUT = 4'b1000;
  localparam logic [3:0] CYCLE_HELD = 4'b0000;

  typedef enum logic [3:0] {
    IDLE,
    SELECT_COMMAND,
    SELECT_ADDRESS,
    FIRST_COMMAND,
    COLUMN,
    ROW,
    SECOND_COMMAND,
    DATA_IN,
    DATA_OUT
  } state_t;

  state_t state;
  state_t state_next;

  logic [2:0]            kind;
  logic [2:0]            die;
  logic [DIE_ADDR_W-1:0] addr;
  logic [XFER_W-1:0]     words_left;
  logic [XFER_W-1:0]     words_left_next;
  logic [1:0]            step;
  logic [1:0]            step_next;
  logic [47:0]           store;
  logic [47:0]           store_next;
  logic                  load_op;
  logic                  last_word;
  logic                  data_phase_op;
  logic                  stale_op;

  logic [3:0]            cycle_ctrl;
  logic [15:0]           cycle_dq;

  logic [CW_PTR_W-1:0]   requested;
  logic [CW_PTR_W-1:0]   requested_next;
  logic [CW_PTR_W-1:0]   popped;
  logic [CW_PTR_W-1:0]   outstanding_next;
  logic                  request_word;
  logic                  request_sent;
  logic                  room;
  logic                  rx_alive;
  logic                  rx_up;

  assign last_word = (words_left == XFER_W'(1));
  assign data_phase_op = (op_kind == KIND_STATUS) | (op_kind == KIND_DATA_OUT);
  assign stale_op = data_phase_op & (op_epoch != epoch);
  assign rx_up = rx_ready & rx_alive;

  // next bus cycle
  always_comb begin
    state_next = state;
    step_next = step;
    words_left_next = words_left;
    store_next = store;
    cycle_ctrl = CYCLE_HELD;
    cycle_dq = '0;
    load_op = 1'b0;
    op_ready = 1'b0;
    pd_ready = 1'b0;
    ev_valid = 1'b0;
    ev_kind = EVENT_ISSUED;
    ev_die = die;
    request_word = 1'b0;

    unique case (state)
      IDLE: begin
        cycle_ctrl = CYCLE_IDLE;
        pd_ready = flush;
        if (op_valid) begin
          if (stale_op) begin
            // granted before the last receive reset: end it unsent
            ev_valid = 1'b1;
            ev_kind = EVENT_DONE;
            ev_die = op_die;
            op_ready = ev_ready;
          end else if (op_kind == 3'd7) begin
            op_ready = 1'b1;
          end else if (data_phase_op && !rx_up) begin
            op_ready = 1'b0;
          end else if (op_kind == KIND_PROGRAM && flush) begin
            op_ready = 1'b0;
          end else begin
            op_ready = 1'b1;
            load_op = 1'b1;
            state_next = SELECT_COMMAND;
          end
        end
      end

      SELECT_COMMAND: begin
        cycle_ctrl = CYCLE_COMMAND;
        cycle_dq = {8'h00, ONFI_VOLUME_SELECT};
        state_next = SELECT_ADDRESS;
      end

      SELECT_ADDRESS: begin
        cycle_ctrl = CYCLE_ADDRESS;
        cycle_dq = {13'h0000, die};
        state_next = FIRST_COMMAND;
      end

      FIRST_COMMAND: begin
        cycle_ctrl = CYCLE_COMMAND;
        step_next = 2'd0;
        unique case (kind)
          KIND_STATUS: begin
            cycle_dq = {8'h00, ONFI_READ_STATUS};
            state_next = DATA_OUT;
          end
          KIND_ARRAY_READ: begin
            cycle_dq = {8'h00, ONFI_READ};
            state_next = COLUMN;
          end
          KIND_DATA_OUT: begin
            cycle_dq = {8'h00, ONFI_CHANGE_COLUMN};
            state_next = COLUMN;
          end
          KIND_PROGRAM: begin
            cycle_dq = {8'h00, ONFI_PROGRAM};
            state_next = COLUMN;
          end
          KIND_ERASE: begin
            cycle_dq = {8'h00, ONFI_ERASE};
            state_next = ROW;
          end
          KIND_SUSPEND, KIND_RESUME: begin
            // suspend and resume are one command byte
            if (ev_ready) begin
              cycle_dq = {8'h00, (kind == KIND_SUSPEND) ? ONFI_SUSPEND : ONFI_RESUME};
              ev_valid = 1'b1;
              state_next = IDLE;
            end else begin
              cycle_ctrl = CYCLE_HELD;
            end
          end
          default: begin
            state_next = IDLE;
          end
        endcase
      end

      COLUMN: begin
        cycle_ctrl = CYCLE_ADDRESS;
        step_next = step + 2'd1;
        if (step == 2'd1) begin
          step_next = 2'd0;
          state_next = (kind == KIND_DATA_OUT) ? SECOND_COMMAND : ROW;
        end
      end

      ROW: begin
        cycle_ctrl = CYCLE_ADDRESS;
        unique case (step)
          2'd0: cycle_dq = {8'h00, addr[7:0]};
          2'd1: cycle_dq = {8'h00, addr[15:8]};
          2'd2: cycle_dq = {8'h00, addr[23:16]};
          default: cycle_dq = {13'h0000, addr[26:24]};
        endcase
        step_next = step + 2'd1;
        if (step == 2'd3) begin
          state_next = (kind == KIND_PROGRAM) ? DATA_IN : SECOND_COMMAND;
        end
      end

      SECOND_COMMAND: begin
        cycle_ctrl = CYCLE_COMMAND;
        if (kind == KIND_DATA_OUT) begin
          cycle_dq = {8'h00, ONFI_CHANGE_COLUMN_CONFIRM};
          step_next = 2'd0;
          state_next = DATA_OUT;
        end else if (ev_ready) begin
          unique case (kind)
            KIND_ARRAY_READ: cycle_dq = {8'h00, ONFI_READ_CONFIRM};
            KIND_PROGRAM: cycle_dq = {8'h00, ONFI_PROGRAM_CONFIRM};
            default: cycle_dq = {8'h00, ONFI_ERASE_CONFIRM};
          endcase
          ev_valid = 1'b1;
          state_next = IDLE;
        end else begin
          cycle_ctrl = CYCLE_HELD;
        end
      end

      DATA_IN: begin
        if (step == 2'd0) begin
          // first beat straight from the FIFO head, held while it is empty
          if (pd_valid) begin
            cycle_ctrl = CYCLE_DATA_IN;
            cycle_dq = pd_data[15:0];
            pd_ready = 1'b1;
            store_next = pd_data[63:16];
            step_next = 2'd1;
          end
        end else if (step != 2'd3 || !last_word || ev_ready) begin
          cycle_ctrl = CYCLE_DATA_IN;
          cycle_dq = store[15:0];
          store_next = {16'h0000, store[47:16]};
          step_next = step + 2'd1;
          if (step == 2'd3) begin
            words_left_next = words_left - 1'b1;
            if (last_word) begin
              ev_valid = 1'b1;
              ev_kind = EVENT_DONE;
              state_next = SECOND_COMMAND;
            end
          end
        end
      end

      DATA_OUT: begin
        if (step == 2'd0) begin
          if (!rx_up) begin
            // receive reset: end the data-out at this word boundary
            if (ev_ready) begin
              ev_valid = 1'b1;
              ev_kind = EVENT_DONE;
              state_next = IDLE;
            end
          end else if (room && (!last_word || ev_ready)) begin
            cycle_ctrl = CYCLE_DATA_OUT;
            request_word = 1'b1;
            step_next = 2'd1;
          end
        end else begin
          // the four requests of a word always go out back to back
          cycle_ctrl = CYCLE_DATA_OUT;
          step_next = step + 2'd1;
          if (step == 2'd3) begin
            words_left_next = words_left - 1'b1;
            if (last_word) begin
              ev_valid = 1'b1;
              ev_kind = EVENT_DONE;
              state_next = IDLE;
            end
          end
        end
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // sequence state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      kind <= '0;
      die <= '0;
      addr <= '0;
      words_left <= '0;
      step <= '0;
      store <= '0;
      bus_ctrl <= CYCLE_IDLE;
      bus_dq <= '0;
    end else begin
      state <= state_next;
      step <= step_next;
      store <= store_next;
      bus_ctrl <= cycle_ctrl;
      bus_dq <= cycle_dq;
      if (load_op) begin
        kind <= op_kind;
        die <= op_die;
        addr <= op_addr;
        words_left <= (op_kind == KIND_STATUS) ? XFER_W'(1) : op_words;
      end else begin
        words_left <= words_left_next;
      end
    end
  end

  // word counts
  function automatic logic [CW_PTR_W-1:0] gray_to_binary(input logic [CW_PTR_W-1:0] gray);
    logic [CW_PTR_W-1:0] binary;
    binary[CW_PTR_W-1] = gray[CW_PTR_W-1];
    for (int bit_index = CW_PTR_W - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // A word counts as requested when its first request enters the launch
  // flops. A transmit reset clears the launch flops and this register, so a
  // word whose requests never reach the pins is never counted; one cut after
  // its first request is closed by a filler word on the receive side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_sent <= 1'b0;
    end else begin
      request_sent <= request_word;
    end
  end

  assign popped = gray_to_binary(popped_gray);
  assign requested_next = requested + CW_PTR_W'(request_sent & rst_n);
  assign outstanding_next = requested_next - popped;

  // These counts belong to the receive path, so a transmit reset leaves
  // them standing: words requested before it still arrive and are popped.
  always_ff @(posedge clk) begin
    if (!rx_rst_n) begin
      requested <= '0;
      requested_gray <= '0;
      room <= 1'b0;
      rx_alive <= 1'b0;
    end else begin
      requested <= requested_next;
      requested_gray <= requested_next ^ (requested_next >> 1);
      room <= ~outstanding_next[CW_PTR_W-1];
      rx_alive <= 1'b1;
    end
  end

  assign busy = (state != IDLE) | (bus_ctrl != CYCLE_IDLE) | op_valid | (flush & pd_valid);

endmodule
