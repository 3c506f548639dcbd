// Flash side of the channel partition: the four FIFOs between the core and
// the txclk and rclk domains, the ONFI sequencer, the launch and capture
// flops, the reset synchronizers and the txclk and rclk root gates. Each
// flash-side domain is reset by its own pin or the core reset, and each core
// FIFO side by the core reset or the reset of the domain it shares.
module ch_flash_if
  import ftl_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  txclk,
  input  logic                  txrst_n,
  input  logic                  rclk,
  input  logic                  rxrst_n,
  input  logic                  test_mode,

  // operation FIFO, core side
  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic [2:0]            op_kind,
  input  logic [2:0]            op_die,
  input  logic [DIE_ADDR_W-1:0] op_addr,
  input  logic [XFER_W-1:0]     op_words,

  // event FIFO, core side
  output logic                  ev_valid,
  output logic [1:0]            ev_kind,
  output logic [2:0]            ev_die,

  // program-data FIFO, core side
  input  logic                  pdf_valid,
  output logic                  pdf_ready,
  input  logic [63:0]           pdf_data,
  input  logic                  pdf_last,
  output logic                  pdf_pop,
  output logic                  pdf_active,
  input  logic                  pdf_flush,

  // codeword FIFO, core side
  output logic                  cwf_valid,
  input  logic                  cwf_ready,
  output logic [63:0]           cwf_data,

  // reset status in the core domain
  output logic                  tx_in_reset,
  output logic                  rx_in_reset,

  // flash pins
  output logic [15:0]           tx_dq,
  output logic [3:0]            tx_ctrl,
  output logic                  txclk_fwd,
  input  logic [15:0]           rx_dq,
  input  logic                  rx_dv,

  output logic                  busy
);

  localparam int OP_W = 1 + 3 + 3 + DIE_ADDR_W + XFER_W;
  localparam int EV_W = 2 + 3;
  localparam int OP_DEPTH = 4;
  localparam int EV_DEPTH = 4;
  localparam int OP_PTR_W = $clog2(OP_DEPTH) + 1;
  localparam int EV_PTR_W = $clog2(EV_DEPTH) + 1;
  localparam int PD_PTR_W = $clog2(PD_DEPTH) + 1;
  localparam int CW_PTR_W = $clog2(CW_DEPTH) + 1;

  function automatic logic [PD_PTR_W-1:0] pd_gray_to_binary(input logic [PD_PTR_W-1:0] gray);
    logic [PD_PTR_W-1:0] binary;
    binary[PD_PTR_W-1] = gray[PD_PTR_W-1];
    for (int bit_index = PD_PTR_W - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Program data needs no page marker here: the sequencer counts a page's
  // words and the core side drops the tail of an aborted page itself.
  logic unused_pdf_last;
  assign unused_pdf_last = pdf_last;

  // resets

  // Each synchronized reset also clears the synchronizers of its domain
  // asynchronously, as every synchronizer in the project does.
  logic tx_reset_in_n;
  logic rx_reset_in_n;
  /* verilator lint_off SYNCASYNCNET */
  logic tx_rst_n;
  logic tx_rx_rst_n;
  logic rx_rst_n;
  logic core_tx_rst_n;
  logic core_rx_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  assign tx_reset_in_n = txrst_n & core_rst_n;
  assign rx_reset_in_n = rxrst_n & core_rst_n;

  ftl_reset_sync u_tx_reset_sync (
    .clk(txclk),
    .rst_in_n(tx_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(tx_rst_n)
  );

  // receive path as seen by the word counts in the txclk domain
  ftl_reset_sync u_tx_rx_reset_sync (
    .clk(txclk),
    .rst_in_n(rx_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(tx_rx_rst_n)
  );

  ftl_reset_sync u_rx_reset_sync (
    .clk(rclk),
    .rst_in_n(rx_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(rx_rst_n)
  );

  ftl_reset_sync u_core_tx_reset_sync (
    .clk(core_clk),
    .rst_in_n(tx_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(core_tx_rst_n)
  );

  ftl_reset_sync u_core_rx_reset_sync (
    .clk(core_clk),
    .rst_in_n(rx_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(core_rx_rst_n)
  );

  // root clock gates

  logic tx_gated_clk;
  logic tx_gate_enable;
  logic tx_gate_enable_reg;
  logic rx_gated_clk;
  logic rx_gate_enable;
  logic rx_gate_enable_reg;

  ftl_clock_gate u_tx_root_gate (
    .clk(txclk),
    .enable(tx_gate_enable),
    .test_en(test_mode),
    .gated_clk(tx_gated_clk)
  );

  ftl_clock_gate u_rx_root_gate (
    .clk(rclk),
    .enable(rx_gate_enable),
    .test_en(test_mode),
    .gated_clk(rx_gated_clk)
  );

  // FIFOs

  logic                  core_epoch;
  logic [OP_W-1:0]       op_write_data;
  logic                  op_write_valid;
  logic                  op_write_ready;
  logic                  op_write_active;
  logic                  op_write_empty;
  logic [OP_PTR_W-1:0]   op_write_read_gray;
  logic                  op_read_valid;
  logic                  op_read_ready;
  logic [OP_W-1:0]       op_read_data;
  logic                  op_read_active;
  logic [OP_PTR_W-1:0]   op_read_pointer_gray;
  logic [OP_PTR_W-1:0]   op_read_write_gray;

  logic                  ev_write_valid;
  logic                  ev_write_ready;
  logic [1:0]            ev_write_kind;
  logic [2:0]            ev_write_die;
  logic                  ev_write_active;
  logic                  ev_write_empty;
  logic [EV_PTR_W-1:0]   ev_write_read_gray;
  logic                  ev_read_active;
  logic [EV_PTR_W-1:0]   ev_read_pointer_gray;
  logic [EV_PTR_W-1:0]   ev_read_write_gray;

  logic                  pd_write_valid;
  logic                  pd_write_open;
  logic                  flush_core;
  logic                  flush_seen_core;
  logic                  flush_tx;
  logic                  pd_write_ready;
  logic                  pd_write_active;
  logic                  pd_write_empty;
  logic [PD_PTR_W-1:0]   pd_write_read_gray;
  logic                  pd_read_valid;
  logic                  pd_read_ready;
  logic [63:0]           pd_read_data;
  logic                  pd_read_active;
  logic [PD_PTR_W-1:0]   pd_read_pointer_gray;
  logic [PD_PTR_W-1:0]   pd_read_write_gray;

  logic                  cw_write_valid;
  logic                  cw_write_ready;
  logic [63:0]           cw_write_data;
  logic                  cw_write_filler;
  logic                  cw_read_valid;
  logic                  cw_read_ready;
  logic                  cw_read_filler;
  logic                  cw_write_active;
  logic                  cw_write_empty;
  logic [CW_PTR_W-1:0]   cw_write_read_gray;
  logic                  cw_read_active;
  logic [CW_PTR_W-1:0]   cw_read_pointer_gray;
  logic [CW_PTR_W-1:0]   cw_read_write_gray;

  // operation FIFO, core to txclk
  assign op_write_data = {core_epoch, op_kind, op_die, op_addr, op_words};
  assign op_write_valid = op_valid & ~tx_in_reset;
  assign op_ready = op_write_ready & ~tx_in_reset;

  ch_async_fifo #(.WIDTH(OP_W), .DEPTH(OP_DEPTH)) u_op_fifo (
    .test_mode(test_mode),
    .wr_clk(core_clk),
    .wr_rst_n(core_tx_rst_n),
    .wr_valid(op_write_valid),
    .wr_ready(op_write_ready),
    .wr_data(op_write_data),
    .wr_active(op_write_active),
    .wr_empty(op_write_empty),
    .wr_read_gray(op_write_read_gray),
    .rd_clk(tx_gated_clk),
    .rd_rst_n(tx_rst_n),
    .rd_valid(op_read_valid),
    .rd_ready(op_read_ready),
    .rd_data(op_read_data),
    .rd_active(op_read_active),
    .rd_pointer_gray(op_read_pointer_gray),
    .rd_write_gray(op_read_write_gray)
  );

  // event FIFO, txclk to core; the core side takes every event at once
  ch_async_fifo #(.WIDTH(EV_W), .DEPTH(EV_DEPTH)) u_ev_fifo (
    .test_mode(test_mode),
    .wr_clk(tx_gated_clk),
    .wr_rst_n(tx_rst_n),
    .wr_valid(ev_write_valid),
    .wr_ready(ev_write_ready),
    .wr_data({ev_write_kind, ev_write_die}),
    .wr_active(ev_write_active),
    .wr_empty(ev_write_empty),
    .wr_read_gray(ev_write_read_gray),
    .rd_clk(core_clk),
    .rd_rst_n(core_tx_rst_n),
    .rd_valid(ev_valid),
    .rd_ready(1'b1),
    .rd_data({ev_kind, ev_die}),
    .rd_active(ev_read_active),
    .rd_pointer_gray(ev_read_pointer_gray),
    .rd_write_gray(ev_read_write_gray)
  );

  // program-data FIFO, core to txclk
  // Words are refused until the txclk side has seen the flush end, so a
  // flush never takes a word written after it.
  assign pd_write_open = ~tx_in_reset & ~flush_core & ~flush_seen_core;
  assign pd_write_valid = pdf_valid & pd_write_open;
  assign pdf_ready = pd_write_ready & pd_write_open;
  assign pdf_active = pd_write_active;

  ch_async_fifo #(.WIDTH(64), .DEPTH(PD_DEPTH)) u_pd_fifo (
    .test_mode(test_mode),
    .wr_clk(core_clk),
    .wr_rst_n(core_tx_rst_n),
    .wr_valid(pd_write_valid),
    .wr_ready(pd_write_ready),
    .wr_data(pdf_data),
    .wr_active(pd_write_active),
    .wr_empty(pd_write_empty),
    .wr_read_gray(pd_write_read_gray),
    .rd_clk(tx_gated_clk),
    .rd_rst_n(tx_rst_n),
    .rd_valid(pd_read_valid),
    .rd_ready(pd_read_ready),
    .rd_data(pd_read_data),
    .rd_active(pd_read_active),
    .rd_pointer_gray(pd_read_pointer_gray),
    .rd_write_gray(pd_read_write_gray)
  );

  // codeword FIFO, rclk to core
  // A filler word closes a word cut short by a transmit reset. It is popped
  // here, so the word counts stay whole, and never reaches the core side.
  assign cwf_valid = cw_read_valid & ~cw_read_filler;
  assign cw_read_ready = cwf_ready | cw_read_filler;

  ch_async_fifo #(.WIDTH(65), .DEPTH(CW_DEPTH)) u_cw_fifo (
    .test_mode(test_mode),
    .wr_clk(rx_gated_clk),
    .wr_rst_n(rx_rst_n),
    .wr_valid(cw_write_valid),
    .wr_ready(cw_write_ready),
    .wr_data({cw_write_filler, cw_write_data}),
    .wr_active(cw_write_active),
    .wr_empty(cw_write_empty),
    .wr_read_gray(cw_write_read_gray),
    .rd_clk(core_clk),
    .rd_rst_n(core_rx_rst_n),
    .rd_valid(cw_read_valid),
    .rd_ready(cw_read_ready),
    .rd_data({cw_read_filler, cwf_data}),
    .rd_active(cw_read_active),
    .rd_pointer_gray(cw_read_pointer_gray),
    .rd_write_gray(cw_read_write_gray)
  );

  // core side

  logic                core_tx_up;
  logic [CW_PTR_W-1:0] core_requested_gray;
  logic                words_match;
  logic [PD_PTR_W-1:0] pd_read_count;
  logic [PD_PTR_W-1:0] pop_seen;
  logic                pop_pending;
  logic                tx_wake;
  logic [CW_PTR_W-1:0] requested_gray;

  assign core_tx_up = op_write_active & pd_write_active & ev_read_active;

  ftl_sync #(.WIDTH(CW_PTR_W)) u_requested_sync (
    .clk(core_clk),
    .rst_n(core_rx_rst_n),
    .d(requested_gray),
    .q(core_requested_gray)
  );

  // After a transmit reset, tx_in_reset also waits until every word that
  // was requested before the reset is in the codeword FIFO, so the core side
  // can end an aborted read once that FIFO runs empty.
  assign words_match = (cw_read_write_gray == core_requested_gray);

  always_ff @(posedge core_clk) begin
    if (!core_tx_rst_n) begin
      tx_in_reset <= 1'b1;
    end else if (!core_tx_up) begin
      tx_in_reset <= 1'b1;
    end else if (words_match) begin
      tx_in_reset <= 1'b0;
    end
  end

  // The epoch bit marks data-outs and status reads granted before the last
  // receive reset, which the sequencer then ends without bus cycles.
  always_ff @(posedge core_clk) begin
    if (!core_rx_rst_n) begin
      rx_in_reset <= 1'b1;
    end else begin
      rx_in_reset <= ~cw_read_active;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_tx_rst_n) begin
      core_epoch <= 1'b0;
    end else if (!rx_in_reset && !cw_read_active) begin
      core_epoch <= ~core_epoch;
    end
  end

  // program-data pops seen from the core side
  assign pd_read_count = pd_gray_to_binary(pd_write_read_gray);
  assign pop_pending = (pop_seen != pd_read_count);

  always_ff @(posedge core_clk) begin
    if (!pd_write_active) begin
      pop_seen <= '0;
      pdf_pop <= 1'b0;
    end else begin
      pdf_pop <= pop_pending;
      if (pop_pending) begin
        pop_seen <= pop_seen + 1'b1;
      end
    end
  end

  ftl_sync u_flush_seen_sync (
    .clk(core_clk),
    .rst_n(core_tx_rst_n),
    .d(flush_tx),
    .q(flush_seen_core)
  );

  // txclk wake-up
  always_ff @(posedge core_clk) begin
    if (!core_tx_rst_n) begin
      flush_core <= 1'b0;
      tx_wake <= 1'b0;
    end else begin
      flush_core <= pdf_flush;
      tx_wake <= ~op_write_empty | flush_core;
    end
  end

  assign busy = ~op_write_empty
              | ~pd_write_empty
              | ev_valid
              | cw_read_valid
              | pdf_pop
              | pop_pending
              | flush_core
              | flush_seen_core
              | tx_wake
              | tx_in_reset
              | rx_in_reset
              | ~core_tx_up
              | ~cw_read_active;

  // txclk side

  logic                wake_tx;
  logic                epoch_tx;
  logic                rx_ready_tx;
  logic                rx_ready;
  logic [CW_PTR_W-1:0] popped_gray_tx;
  logic                sequencer_busy;
  logic [3:0]          bus_ctrl;
  logic [15:0]         bus_dq;
  logic                tx_fifos_active;

  ftl_sync #(.WIDTH(4)) u_tx_control_sync (
    .clk(txclk),
    .rst_n(tx_rst_n),
    .d({tx_wake, core_epoch, flush_core, rx_ready}),
    .q({wake_tx, epoch_tx, flush_tx, rx_ready_tx})
  );

  ftl_sync #(.WIDTH(CW_PTR_W)) u_popped_sync (
    .clk(tx_gated_clk),
    .rst_n(tx_rx_rst_n),
    .d(cw_read_pointer_gray),
    .q(popped_gray_tx)
  );

  ch_sequencer u_sequencer (
    .clk(tx_gated_clk),
    .rst_n(tx_rst_n),
    .rx_rst_n(tx_rx_rst_n),
    .op_valid(op_read_valid),
    .op_ready(op_read_ready),
    .op_kind(op_read_data[OP_W-2 -: 3]),
    .op_die(op_read_data[OP_W-5 -: 3]),
    .op_addr(op_read_data[XFER_W +: DIE_ADDR_W]),
    .op_words(op_read_data[XFER_W-1:0]),
    .op_epoch(op_read_data[OP_W-1]),
    .epoch(epoch_tx),
    .ev_valid(ev_write_valid),
    .ev_ready(ev_write_ready),
    .ev_kind(ev_write_kind),
    .ev_die(ev_write_die),
    .pd_valid(pd_read_valid),
    .pd_ready(pd_read_ready),
    .pd_data(pd_read_data),
    .flush(flush_tx),
    .rx_ready(rx_ready_tx),
    .popped_gray(popped_gray_tx),
    .requested_gray(requested_gray),
    .bus_ctrl(bus_ctrl),
    .bus_dq(bus_dq),
    .busy(sequencer_busy)
  );

  ch_tx_launch u_tx_launch (
    .clk(txclk),
    .rst_n(tx_rst_n),
    .test_mode(test_mode),
    .bus_ctrl(bus_ctrl),
    .bus_dq(bus_dq),
    .tx_dq(tx_dq),
    .tx_ctrl(tx_ctrl),
    .txclk_fwd(txclk_fwd)
  );

  // root gate enable, on the ungated branch
  assign tx_fifos_active = op_read_active & pd_read_active & ev_write_active;

  always_ff @(posedge txclk) begin
    if (!tx_rst_n) begin
      tx_gate_enable_reg <= 1'b1;
    end else begin
      tx_gate_enable_reg <= wake_tx
                          | flush_tx
                          | sequencer_busy
                          | ~ev_write_empty
                          | ~tx_fifos_active;
    end
  end

  assign tx_gate_enable = tx_gate_enable_reg | ~tx_rst_n | ~tx_rx_rst_n;

  // rclk side

  logic capture_valid;
  logic rx_settled;
  logic capture_busy;
  logic rx_ready_next;

  ch_rx_capture u_rx_capture (
    .rclk(rclk),
    .gated_clk(rx_gated_clk),
    .rst_n(rx_rst_n),
    .rx_dq(rx_dq),
    .rx_dv(rx_dv),
    .word_valid(cw_write_valid),
    .word_ready(cw_write_ready),
    .word_data(cw_write_data),
    .word_filler(cw_write_filler),
    .capture_valid(capture_valid),
    .settled(rx_settled),
    .busy(capture_busy)
  );

  // both codeword FIFO sides up and stale beats drained
  assign rx_ready_next = cw_write_active & rx_settled;

  always_ff @(posedge rx_gated_clk) begin
    if (!rx_rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= rx_ready_next;
    end
  end

  // root gate enable, on the ungated branch
  // The captured valid opens the gate for the edge that packs its beat.
  always_ff @(posedge rclk) begin
    if (!rx_rst_n) begin
      rx_gate_enable_reg <= 1'b1;
    end else begin
      rx_gate_enable_reg <= capture_busy
                          | ~cw_write_empty
                          | ~cw_write_active
                          | (rx_ready != rx_ready_next);
    end
  end

  assign rx_gate_enable = rx_gate_enable_reg | capture_valid | ~rx_rst_n;

  // unused crossing views
  logic unused_views;
  assign unused_views = ^{op_write_read_gray, op_read_pointer_gray, op_read_write_gray,
                          ev_write_read_gray, ev_read_pointer_gray, ev_read_write_gray,
                          pd_read_pointer_gray, pd_read_write_gray, cw_write_read_gray};

endmodule
