module ftl_channel
  import ftl_pkg::*;
(
  // core clock and raw reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // flash transmit
  input  logic                   txclk,
  input  logic                   txrst_n,
  output logic [15:0]            tx_dq,
  output logic [3:0]             tx_ctrl,
  output logic                   txclk_fwd,

  // flash receive
  input  logic                   rclk,
  input  logic                   rxrst_n,
  input  logic [15:0]            rx_dq,
  input  logic                   rx_dv,

  // reads in
  input  logic                   rd_valid,
  input  logic [2:0]             rd_die,
  input  logic [DIE_ADDR_W-1:0]  rd_addr,
  input  logic [TAG_W-1:0]       rd_tag,

  // program and erase in
  input  logic                   pe_valid,
  input  logic                   pe_erase,
  input  logic [2:0]             pe_die,
  input  logic [DIE_ADDR_W-1:0]  pe_addr,
  input  logic [TAG_W-1:0]       pe_tag,

  // program data in
  input  logic                   pd_valid,
  input  logic [63:0]            pd_data,
  input  logic                   pd_last,

  // codewords out
  output logic                   cw_valid,
  output logic [63:0]            cw_data,
  output logic [TAG_W-1:0]       cw_tag,
  output logic                   cw_last,
  output logic [1:0]             cw_status,
  input  logic                   cw_credit,

  // completions out
  output logic                   cpl_valid,
  output logic [TAG_W-1:0]       cpl_tag,
  output logic                   cpl_erase,
  output logic [1:0]             cpl_status,
  input  logic                   cpl_credit,

  // credits out
  output logic                   crd_rd_valid,
  output logic [2:0]             crd_rd_die,
  output logic                   crd_pe_valid,
  output logic [2:0]             crd_pe_die,
  output logic                   crd_pd_valid,

  // configuration
  input  logic [TIMER_W-1:0]     cfg_t_read,
  input  logic [TIMER_W-1:0]     cfg_t_prog,
  input  logic [TIMER_W-1:0]     cfg_t_erase,
  input  logic [TIMER_W-1:0]     cfg_t_suspend,
  input  logic [XFER_W-1:0]      cfg_xfer_words,
  input  logic [3:0]             cfg_prog_every,
  input  logic [1:0]             cfg_suspend_max,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [CHAN_CHAINS-1:0] scan_in,
  output logic [CHAN_CHAINS-1:0] scan_out
);

  // A partition of one flash channel: read queues, program/erase slots, die
  // state machines and the arbiter on the core clock, with the flash side in
  // u_flash_if. Every core-side pin is registered here on the ungated branch
  // (the read input register is edge 5 of the lookup), and every output pin
  // leaves from a register on the gated core clock.

  localparam int STAMP_W = 10;
  localparam int WORK_STAMP_W = 8;

  // clocks and resets
  logic                           rst_n;
  logic                           gated_clk;
  logic                           work_pending;
  logic                           pins_pending;

  // input registers
  logic                           rd_valid_q;
  logic [DIES-1:0]                rd_onehot_q;
  logic [DIE_ADDR_W-1:0]          rd_addr_q;
  logic [TAG_W-1:0]               rd_tag_q;
  logic                           pe_valid_q;
  logic [DIES-1:0]                pe_onehot_q;
  (* keep *) logic [DIES-1:0]     rd_die_match;
  (* keep *) logic [DIES-1:0]     pe_die_match;
  logic                           pe_erase_q;
  logic [2:0]                     pe_die_q;
  logic [DIE_ADDR_W-1:0]          pe_addr_q;
  logic [TAG_W-1:0]               pe_tag_q;
  logic                           pd_valid_q;
  logic [63:0]                    pd_data_q;
  logic                           pd_last_q;
  logic                           cw_credit_q;
  logic                           cpl_credit_q;
  logic [TIMER_W-1:0]             cfg_t_read_q;
  logic [TIMER_W-1:0]             cfg_t_prog_q;
  logic [TIMER_W-1:0]             cfg_t_erase_q;
  logic [TIMER_W-1:0]             cfg_t_suspend_q;
  logic [XFER_W-1:0]              cfg_xfer_words_q;
  logic [3:0]                     cfg_prog_every_q;
  logic [1:0]                     cfg_suspend_max_q;
  logic                           rd_clk;
  logic                           pe_clk;
  logic                           pd_clk;

  // read queues
  logic [DIES-1:0]                head_valid;
  logic [DIES-1:0][DIE_ADDR_W-1:0] head_addr;
  logic [DIES-1:0][TAG_W-1:0]     head_tag;
  logic [DIES-1:0][STAMP_W-1:0]   head_stamp;
  logic [DIES-1:0][4:0]           queued_next;
  logic                           queue_busy;

  // slots
  logic [DIES-1:0]                program_ready;
  logic [DIES-1:0]                erase_ready;
  logic [DIES-1:0]                suspend_allowed;
  logic [DIES-1:0][DIE_ADDR_W-1:0] active_addr;
  logic                           slots_aborting;
  logic [DIES-1:0]                slot_head_done;
  logic [DIES-1:0][TAG_W-1:0]     slot_head_tag;
  logic [DIES-1:0]                slot_head_erase;
  logic [DIES-1:0][1:0]           slot_head_status;
  logic                           slots_busy;

  // die control
  logic [DIES-1:0]                want_poll;
  logic [DIES-1:0]                want_abort;
  logic [DIES-1:0]                want_recover;
  logic [DIES-1:0]                is_idle;
  logic [DIES-1:0]                is_suspended;
  logic [DIES-1:0]                want_dataout;
  logic [DIES-1:0]                can_suspend;
  logic [DIES-1:0]                want_status;
  logic [DIES-1:0]                read_inflight;
  logic                           any_unknown;
  logic [DIES-1:0][TAG_W-1:0]     inflight_tag;
  logic [DIES-1:0][STAMP_W-1:0]   inflight_stamp;
  logic [DIES-1:0][WORK_STAMP_W-1:0] work_front_stamp;
  logic [DIES-1:0][DIES-1:0]      older_work;
  logic [DIES-1:0]                work_suspended;
  logic [DIES-1:0]                complete_valid;
  logic [DIES-1:0][1:0]           complete_status;
  logic                           dies_busy;
  logic [DIES-1:0][DIES-1:0]      older;

  // grants: the decision, and the grant register one cycle later
  logic [DIES-1:0]                grant_read_onehot;
  logic [DIES-1:0]                grant_work_onehot;
  logic                           issue_read;
  logic                           issue_suspend;
  logic                           issue_program;
  logic                           issue_erase;
  logic [2:0]                     issue_die;
  logic [DIES-1:0]                issue_onehot;
  logic                           order_push_read;
  logic                           order_push_poll;
  logic                           order_push_status;
  logic                           order_push_abort;
  logic [TAG_W-1:0]               order_tag;
  logic [XFER_W-1:0]              order_words;
  logic                           order_full;
  logic                           hold_all;

  // flash side
  logic                           op_valid;
  logic                           op_ready;
  logic [2:0]                     op_kind;
  logic [2:0]                     op_die;
  logic [DIE_ADDR_W-1:0]          op_addr;
  logic [XFER_W-1:0]              op_words;
  logic                           op_holds_order;
  logic                           ev_valid;
  logic [1:0]                     ev_kind;
  logic [2:0]                     ev_die;
  logic                           pdf_valid;
  logic                           pdf_ready;
  logic [63:0]                    pdf_data;
  logic                           pdf_last;
  logic                           pdf_pop;
  logic                           pdf_active;
  logic                           pdf_flush;
  logic                           cwf_valid;
  logic                           cwf_ready;
  logic [63:0]                    cwf_data;
  logic                           tx_in_reset;
  logic                           rx_in_reset;
  logic                           flash_busy;

  // tagger, program data, completions
  logic                           cw_emit;
  logic [63:0]                    cw_emit_data;
  logic [TAG_W-1:0]               cw_emit_tag;
  logic                           cw_emit_last;
  logic [1:0]                     cw_emit_status;
  logic                           status_valid;
  logic [2:0]                     status_die;
  logic [7:0]                     status_byte;
  logic                           status_repeat;
  logic                           settling;
  logic                           tagger_busy;
  logic [5:0]                     begun_next;
  logic                           pd_credit;
  logic                           prog_data_busy;
  logic                           cpl_emit;
  logic [TAG_W-1:0]               cpl_emit_tag;
  logic                           cpl_emit_erase;
  logic [1:0]                     cpl_emit_status;
  logic [2:0]                     free_die;

  // clock and reset control
  ch_clkrst u_clkrst (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_mode(test_mode),
    .pins_pending(pins_pending),
    .work_pending(work_pending),
    .rst_n(rst_n),
    .gated_clk(gated_clk)
  );

  // Everything that can change gated state next cycle keeps the root open.
  // Events and pops from the flash side need no ready, so the units' busy
  // covers every operation they can come for.
  assign pins_pending = rd_valid_q || pe_valid_q || pd_valid_q || cw_credit_q || cpl_credit_q;
  assign work_pending = rd_valid_q || pe_valid_q || pd_valid_q || cw_credit_q || cpl_credit_q
                        || queue_busy || slots_busy || dies_busy || tagger_busy || prog_data_busy
                        || op_valid || cw_valid || cpl_valid
                        || crd_rd_valid || crd_pe_valid || crd_pd_valid
                        || flash_busy || ev_valid || cwf_valid || tx_in_reset || rx_in_reset;

  // input registers, edge 5; payloads on leaf gates opened by their own valid
  ftl_clock_gate u_rd_gate (
    .clk(core_clk),
    .enable(rd_valid || !rst_n),
    .test_en(test_mode),
    .gated_clk(rd_clk)
  );

  ftl_clock_gate u_pe_gate (
    .clk(core_clk),
    .enable(pe_valid || !rst_n),
    .test_en(test_mode),
    .gated_clk(pe_clk)
  );

  ftl_clock_gate u_pd_gate (
    .clk(core_clk),
    .enable(pd_valid || !rst_n),
    .test_en(test_mode),
    .gated_clk(pd_clk)
  );

  // The die decodes are kept as nets, so that each valid meets only the last
  // gate before its one-hot register.
  for (genvar d = 0; d < DIES; d++) begin : g_die_match
    assign rd_die_match[d] = rd_die == 3'(d);
    assign pe_die_match[d] = pe_die == 3'(d);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_valid_q <= 1'b0;
      rd_onehot_q <= '0;
      pe_valid_q <= 1'b0;
      pe_onehot_q <= '0;
      pd_valid_q <= 1'b0;
      cw_credit_q <= 1'b0;
      cpl_credit_q <= 1'b0;
    end else begin
      rd_valid_q <= rd_valid;
      pe_valid_q <= pe_valid;
      // decoded here, so the queue write and the slot allocation start at flops
      for (int d = 0; d < DIES; d++) begin
        rd_onehot_q[d] <= rd_valid && rd_die_match[d];
        pe_onehot_q[d] <= pe_valid && pe_die_match[d];
      end
      pd_valid_q <= pd_valid;
      cw_credit_q <= cw_credit;
      cpl_credit_q <= cpl_credit;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rst_n) begin
      rd_addr_q <= '0;
      rd_tag_q <= '0;
    end else begin
      rd_addr_q <= rd_addr;
      rd_tag_q <= rd_tag;
    end
  end

  always_ff @(posedge pe_clk) begin
    if (!rst_n) begin
      pe_erase_q <= 1'b0;
      pe_die_q <= '0;
      pe_addr_q <= '0;
      pe_tag_q <= '0;
    end else begin
      pe_erase_q <= pe_erase;
      pe_die_q <= pe_die;
      pe_addr_q <= pe_addr;
      pe_tag_q <= pe_tag;
    end
  end

  always_ff @(posedge pd_clk) begin
    if (!rst_n) begin
      pd_data_q <= '0;
      pd_last_q <= 1'b0;
    end else begin
      pd_data_q <= pd_data;
      pd_last_q <= pd_last;
    end
  end

  // configuration registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_t_read_q <= '0;
      cfg_t_prog_q <= '0;
      cfg_t_erase_q <= '0;
      cfg_t_suspend_q <= '0;
      cfg_xfer_words_q <= '0;
      cfg_prog_every_q <= '0;
      cfg_suspend_max_q <= '0;
    end else begin
      cfg_t_read_q <= cfg_t_read;
      cfg_t_prog_q <= cfg_t_prog;
      cfg_t_erase_q <= cfg_t_erase;
      cfg_t_suspend_q <= cfg_t_suspend;
      cfg_xfer_words_q <= cfg_xfer_words;
      cfg_prog_every_q <= cfg_prog_every;
      cfg_suspend_max_q <= cfg_suspend_max;
    end
  end

  // read queues, edge 6
  ch_read_queue #(
    .STAMP_W(STAMP_W)
  ) u_read_queue (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_valid(rd_valid_q),
    .write_onehot(rd_onehot_q),
    .write_addr(rd_addr_q),
    .write_tag(rd_tag_q),
    .pop_valid(issue_read),
    .pop_onehot(issue_onehot),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .head_tag(head_tag),
    .head_stamp(head_stamp),
    .queued_next(queued_next),
    .busy(queue_busy)
  );

  // program and erase slots
  ch_slots #(
    .STAMP_W(WORK_STAMP_W)
  ) u_slots (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pe_valid(pe_valid_q),
    .pe_onehot(pe_onehot_q),
    .pe_erase(pe_erase_q),
    .pe_die(pe_die_q),
    .pe_addr(pe_addr_q),
    .pe_tag(pe_tag_q),
    .queued_next(queued_next),
    .read_pop_valid(issue_read),
    .read_pop_onehot(issue_onehot),
    .begun_next(begun_next),
    .tx_in_reset(tx_in_reset),
    .cfg_suspend_max(cfg_suspend_max_q),
    .grant_program(issue_program),
    .grant_erase(issue_erase),
    .grant_suspend(issue_suspend),
    .grant_onehot(issue_onehot),
    .complete_valid(complete_valid),
    .complete_status(complete_status),
    .free_valid(cpl_emit),
    .free_die(free_die),
    .program_ready(program_ready),
    .erase_ready(erase_ready),
    .suspend_allowed(suspend_allowed),
    .active_addr(active_addr),
    .front_stamp_next(work_front_stamp),
    .aborting(slots_aborting),
    .head_done(slot_head_done),
    .head_tag(slot_head_tag),
    .head_erase(slot_head_erase),
    .head_status(slot_head_status),
    .busy(slots_busy)
  );

  // die state machines
  ch_die_ctrl #(
    .STAMP_W(STAMP_W)
  ) u_die_ctrl (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .grant_read_onehot(grant_read_onehot),
    .grant_work_onehot(grant_work_onehot),
    .issue_read(issue_read),
    .issue_program(issue_program),
    .issue_erase(issue_erase),
    .issue_onehot(issue_onehot),
    .head_tag(head_tag),
    .head_stamp(head_stamp),
    .event_valid(ev_valid),
    .event_kind(ev_kind),
    .event_die(ev_die),
    .status_valid(status_valid),
    .status_die(status_die),
    .status_byte(status_byte),
    .status_repeat(status_repeat),
    .tx_in_reset(tx_in_reset),
    .cfg_t_read(cfg_t_read_q),
    .cfg_t_prog(cfg_t_prog_q),
    .cfg_t_erase(cfg_t_erase_q),
    .cfg_t_suspend(cfg_t_suspend_q),
    .want_poll(want_poll),
    .want_abort(want_abort),
    .want_recover(want_recover),
    .is_idle(is_idle),
    .is_suspended(is_suspended),
    .work_suspended(work_suspended),
    .want_dataout(want_dataout),
    .can_suspend(can_suspend),
    .want_status(want_status),
    .read_inflight(read_inflight),
    .any_unknown(any_unknown),
    .inflight_tag(inflight_tag),
    .inflight_stamp(inflight_stamp),
    .complete_valid(complete_valid),
    .complete_status(complete_status),
    .busy(dies_busy)
  );

  // age across dies
  ch_age_matrix #(
    .STAMP_W(STAMP_W)
  ) u_age_matrix (
    .clk(gated_clk),
    .rst_n(rst_n),
    .inflight_valid(read_inflight),
    .inflight_stamp(inflight_stamp),
    .head_stamp(head_stamp),
    .older(older)
  );

  // program-work age matrix over the dies' front slots; the slots give the
  // next front, so the matrix is current when the readiness flops are
  ch_age_matrix #(
    .STAMP_W(WORK_STAMP_W)
  ) u_work_age_matrix (
    .clk(gated_clk),
    .rst_n(rst_n),
    .inflight_valid('0),
    .inflight_stamp('0),
    .head_stamp(work_front_stamp),
    .older(older_work)
  );

  // arbiter
  assign hold_all = settling || slots_aborting;

  ch_arbiter u_arbiter (
    .clk(gated_clk),
    .rst_n(rst_n),
    .want_poll(want_poll),
    .want_abort(want_abort),
    .want_recover(want_recover),
    .is_idle(is_idle),
    .is_suspended(is_suspended),
    .work_suspended(work_suspended),
    .want_dataout(want_dataout),
    .can_suspend(can_suspend),
    .want_status(want_status),
    .inflight_tag(inflight_tag),
    .head_valid(head_valid),
    .head_addr(head_addr),
    .program_ready(program_ready),
    .erase_ready(erase_ready),
    .suspend_allowed(suspend_allowed),
    .active_addr(active_addr),
    .older(older),
    .older_work(older_work),
    .hold_all(hold_all),
    .hold_polling(any_unknown),
    .hold_receive(rx_in_reset),
    .order_full(order_full),
    .tx_in_reset(tx_in_reset),
    .cfg_xfer_words(cfg_xfer_words_q),
    .cfg_prog_every(cfg_prog_every_q),
    .grant_read_onehot(grant_read_onehot),
    .grant_work_onehot(grant_work_onehot),
    .issue_read(issue_read),
    .issue_suspend(issue_suspend),
    .issue_program(issue_program),
    .issue_erase(issue_erase),
    .issue_die(issue_die),
    .issue_onehot(issue_onehot),
    .order_push_read(order_push_read),
    .order_push_poll(order_push_poll),
    .order_push_status(order_push_status),
    .order_push_abort(order_push_abort),
    .order_tag(order_tag),
    .order_words(order_words),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_die(op_die),
    .op_addr(op_addr),
    .op_words(op_words),
    .op_holds_order(op_holds_order)
  );

  // grant order and codeword tagging
  ch_cw_tagger u_cw_tagger (
    .clk(gated_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push_read(order_push_read),
    .push_poll(order_push_poll),
    .push_status(order_push_status),
    .push_abort(order_push_abort),
    .push_die(issue_die),
    .push_tag(order_tag),
    .push_words(order_words),
    .full(order_full),
    .cwf_valid(cwf_valid),
    .cwf_ready(cwf_ready),
    .cwf_data(cwf_data),
    .op_holds_order(op_holds_order),
    .rx_in_reset(rx_in_reset),
    .tx_in_reset(tx_in_reset),
    .cw_emit(cw_emit),
    .cw_emit_data(cw_emit_data),
    .cw_emit_tag(cw_emit_tag),
    .cw_emit_last(cw_emit_last),
    .cw_emit_status(cw_emit_status),
    .cw_credit(cw_credit_q),
    .status_valid(status_valid),
    .status_die(status_die),
    .status_byte(status_byte),
    .status_repeat(status_repeat),
    .settling(settling),
    .busy(tagger_busy)
  );

  // program data
  ch_prog_data u_prog_data (
    .clk(gated_clk),
    .rst_n(rst_n),
    .pd_valid(pd_valid_q),
    .pd_data(pd_data_q),
    .pd_last(pd_last_q),
    .pdf_valid(pdf_valid),
    .pdf_ready(pdf_ready),
    .pdf_data(pdf_data),
    .pdf_last(pdf_last),
    .pdf_pop(pdf_pop),
    .pdf_active(pdf_active),
    .tx_in_reset(tx_in_reset),
    .begun_next(begun_next),
    .credit_valid(pd_credit),
    .busy(prog_data_busy)
  );

  // completions
  ch_cpl u_cpl (
    .clk(gated_clk),
    .rst_n(rst_n),
    .head_done(slot_head_done),
    .head_tag(slot_head_tag),
    .head_erase(slot_head_erase),
    .head_status(slot_head_status),
    .cpl_credit(cpl_credit_q),
    .cpl_emit(cpl_emit),
    .cpl_emit_tag(cpl_emit_tag),
    .cpl_emit_erase(cpl_emit_erase),
    .cpl_emit_status(cpl_emit_status),
    .free_die(free_die)
  );

  // output registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
      cw_data <= '0;
      cw_tag <= '0;
      cw_last <= 1'b0;
      cw_status <= '0;
    end else begin
      cw_valid <= cw_emit;
      if (cw_emit) begin
        cw_data <= cw_emit_data;
        cw_tag <= cw_emit_tag;
        cw_last <= cw_emit_last;
        cw_status <= cw_emit_status;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_tag <= '0;
      cpl_erase <= 1'b0;
      cpl_status <= '0;
      crd_pe_valid <= 1'b0;
      crd_pe_die <= '0;
    end else begin
      cpl_valid <= cpl_emit;
      crd_pe_valid <= cpl_emit;
      if (cpl_emit) begin
        cpl_tag <= cpl_emit_tag;
        cpl_erase <= cpl_emit_erase;
        cpl_status <= cpl_emit_status;
        crd_pe_die <= free_die;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      crd_rd_valid <= 1'b0;
      crd_rd_die <= '0;
      crd_pd_valid <= 1'b0;
    end else begin
      crd_rd_valid <= issue_read;
      crd_pd_valid <= pd_credit;
      if (issue_read) begin
        crd_rd_die <= issue_die;
      end
    end
  end

  // The program-data FIFO is reset on both sides with the transmit domain,
  // so the core side never asks for a flush; a flush would also hold the
  // FIFO shut for a few cycles after tx_in_reset falls, when words the top
  // sends against its credits must already be taken.
  assign pdf_flush = 1'b0;

  // flash side
  ch_flash_if u_flash_if (
    .core_clk(core_clk),
    .core_rst_n(rst_n),
    .txclk(txclk),
    .txrst_n(txrst_n),
    .rclk(rclk),
    .rxrst_n(rxrst_n),
    .test_mode(test_mode),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_die(op_die),
    .op_addr(op_addr),
    .op_words(op_words),
    .ev_valid(ev_valid),
    .ev_kind(ev_kind),
    .ev_die(ev_die),
    .pdf_valid(pdf_valid),
    .pdf_ready(pdf_ready),
    .pdf_data(pdf_data),
    .pdf_last(pdf_last),
    .pdf_pop(pdf_pop),
    .pdf_active(pdf_active),
    .pdf_flush(pdf_flush),
    .cwf_valid(cwf_valid),
    .cwf_ready(cwf_ready),
    .cwf_data(cwf_data),
    .tx_in_reset(tx_in_reset),
    .rx_in_reset(rx_in_reset),
    .tx_dq(tx_dq),
    .tx_ctrl(tx_ctrl),
    .txclk_fwd(txclk_fwd),
    .rx_dq(rx_dq),
    .rx_dv(rx_dv),
    .busy(flash_busy)
  );

  // scan is stitched after placement
  logic unused_scan;
  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

endmodule
