// Port rates of the codeword merge, the program-data router and the command
// router with every credit returned on the next edge, on an ungated clock.
module tb_rates;
  import ftl_pkg::*;

  logic clk;
  logic rst_n;
  int unsigned errors;

  initial begin
    clk = 1'b0;
    forever #455 clk = !clk;
  end

  // codeword merge with partitions that send whenever they hold a credit
  logic [CHANNELS-1:0]            cw_valid;
  logic [CHANNELS-1:0][63:0]      cw_data;
  logic [CHANNELS-1:0][TAG_W-1:0] cw_tag;
  logic [CHANNELS-1:0]            cw_last;
  logic [CHANNELS-1:0][1:0]       cw_status;
  logic [CHANNELS-1:0]            cw_credit;
  logic                           dec_valid;
  logic                           dec_ready;
  logic [63:0]                    dec_data;
  logic [TAG_W-1:0]               dec_tag;
  logic                           dec_last;
  logic [1:0]                     dec_status;
  logic                           cw_busy;
  int unsigned                    cw_credits[CHANNELS];
  logic [CHANNELS-1:0][2:0]       cw_credit_delay;
  int unsigned                    dec_words;
  int unsigned                    next_word[CHANNELS];
  int unsigned                    expect_word[CHANNELS];

  ftl_cw_merge u_cw_merge (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .cw_valid(cw_valid),
    .cw_data(cw_data),
    .cw_tag(cw_tag),
    .cw_last(cw_last),
    .cw_status(cw_status),
    .cw_credit(cw_credit),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_tag(dec_tag),
    .dec_last(dec_last),
    .dec_status(dec_status),
    .busy(cw_busy)
  );

  // five cycles from a freed place to the next word, as through the boundary
  always @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= '0;
      cw_credit_delay <= '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        cw_credits[channel] = CW_CREDITS;
        next_word[channel] = 0;
        expect_word[channel] = 0;
      end
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        cw_credit_delay[channel] <= {cw_credit_delay[channel][1:0], cw_credit[channel]};
        if (cw_credit_delay[channel][2]) begin
          cw_credits[channel]++;
        end
        cw_valid[channel] <= 1'b0;
        if (cw_credits[channel] != 0) begin
          cw_credits[channel]--;
          cw_valid[channel] <= 1'b1;
          cw_data[channel] <= 64'(next_word[channel]);
          cw_tag[channel] <= TAG_W'(channel);
          cw_last[channel] <= 1'b0;
          cw_status[channel] <= 2'b00;
          next_word[channel]++;
        end
      end
      if (dec_valid && dec_ready) begin
        dec_words++;
        if (dec_data != 64'(expect_word[dec_tag])) begin
          errors++;
          $display("ERROR: channel %0d word %0d carries %0d", dec_tag, expect_word[dec_tag], dec_data);
        end
        expect_word[dec_tag]++;
      end
    end
  end

  // program-data router with four programs a channel waiting
  logic                           pd_valid;
  logic                           pd_ready;
  logic                           order_push;
  logic [1:0]                     order_channel;
  logic                           order_room;
  logic [CHANNELS-1:0]            pd_send;
  logic [63:0]                    pd_word_data;
  logic                           pd_word_last;
  logic                           pd_busy;
  int unsigned                    pd_beats;
  int unsigned                    pd_sent;
  logic [CHANNELS-1:0]            pd_return;

  // partitions that return each credit on the next edge
  always @(posedge clk) begin
    if (!rst_n) begin
      pd_return <= '0;
    end else begin
      pd_return <= pd_send;
    end
  end

  ftl_pd_router u_pd_router (
    .clk(clk),
    .gated_clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .ports_open(1'b1),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_data(64'(pd_beats)),
    .pd_last((pd_beats % 8) == 7),
    .order_push(order_push),
    .order_channel(order_channel),
    .order_room(order_room),
    .pd_return(pd_return),
    .pd_send(pd_send),
    .pd_word_data(pd_word_data),
    .pd_word_last(pd_word_last),
    .busy(pd_busy)
  );

  always @(posedge clk) begin
    if (rst_n) begin
      if (pd_valid && pd_ready) begin
        pd_beats <= pd_beats + 1;
      end
      if (pd_send != 0) begin
        if (pd_word_data != 64'(pd_sent) || pd_send != (4'b0001 << ((pd_sent / 8) % 4))) begin
          errors++;
          $display("ERROR: program-data beat %0d sent as %0d to %b", pd_sent, pd_word_data, pd_send);
        end
        pd_sent++;
      end
    end
  end

  // command router taking programs whenever it can
  logic                           cmd_valid;
  logic                           cmd_ready;
  logic [CHANNELS-1:0]            pe_send;
  logic                           pe_erase;
  logic [2:0]                     pe_die;
  logic [DIE_ADDR_W-1:0]          pe_addr;
  logic [TAG_W-1:0]               pe_tag;
  logic                           upd_valid;
  logic [LPN_W-1:0]               upd_lpn;
  logic [PA_W-1:0]                upd_pa;
  logic                           cmd_error;
  logic                           cmd_busy;
  int unsigned                    commands;
  logic [3:0]                     command_opcode;
  logic [CHANNELS-1:0]            slot_return_valid;
  logic [CHANNELS-1:0][2:0]       slot_return_die;

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_return_valid <= '0;
      slot_return_die <= '0;
    end else begin
      slot_return_valid <= pe_send;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        slot_return_die[channel] <= pe_die;
      end
    end
  end

  ftl_cmd_router u_cmd_router (
    .clk(clk),
    .gated_clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .clock_on(1'b1),
    .ports_open(1'b1),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data({command_opcode, 16'(commands), 2'(commands), 30'h0, 34'h0}),
    .slot_return_valid(slot_return_valid),
    .slot_return_die(slot_return_die),
    .pe_send(pe_send),
    .pe_erase(pe_erase),
    .pe_die(pe_die),
    .pe_addr(pe_addr),
    .pe_tag(pe_tag),
    .order_room(1'b1),
    .order_push(program_order_push),
    .order_channel(program_order_channel),
    .upd_valid(upd_valid),
    .upd_ready(1'b1),
    .upd_lpn(upd_lpn),
    .upd_pa(upd_pa),
    .update_in_flight(1'b0),
    .die_load_pending('0),
    .cmd_error(cmd_error),
    .busy(cmd_busy)
  );

  int unsigned erases_sent;
  logic        program_order_push;
  logic [1:0]  program_order_channel;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cmd_valid && cmd_ready) begin
        commands <= commands + 1;
      end
      if (pe_send != 0) begin
        erases_sent++;
      end
    end
  end

  int unsigned start_words;
  int unsigned start_beats;
  int unsigned start_commands;
  int unsigned merge_rate;
  int unsigned start_channel_words[CHANNELS];
  int unsigned program_data_rate;

  initial begin
    rst_n = 1'b0;
    dec_ready = 1'b1;
    pd_valid = 1'b0;
    cmd_valid = 1'b0;
    command_opcode = OP_ERASE;
    order_push = 1'b0;
    order_channel = '0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // 32 programs in channel order 0, 1, 2, 3, 0, ...
    for (int index = 0; index < 32; index++) begin
      order_push = 1'b1;
      order_channel = 2'(index);
      @(negedge clk);
    end
    order_push = 1'b0;

    pd_valid = 1'b1;
    cmd_valid = 1'b1;
    repeat (20) @(negedge clk);
    start_words = dec_words;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      start_channel_words[channel] = expect_word[channel];
    end
    start_beats = pd_beats;
    start_commands = commands;
    repeat (200) @(negedge clk);
    merge_rate = dec_words - start_words;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (expect_word[channel] - start_channel_words[channel] < 45) begin
        errors++;
        $display("ERROR: merge served channel %0d %0d times in 200 cycles", channel,
                 expect_word[channel] - start_channel_words[channel]);
      end
    end
    program_data_rate = pd_beats - start_beats;
    $display("merge: %0d words in 200 cycles", merge_rate);
    $display("program data: %0d beats in 200 cycles", program_data_rate);
    $display("commands: %0d erases in 200 cycles with the erase hold at its shortest", commands - start_commands);
    command_opcode = OP_PROGRAM;
    repeat (20) @(negedge clk);
    start_commands = commands;
    repeat (200) @(negedge clk);
    $display("commands: %0d programs in 200 cycles", commands - start_commands);
    if (merge_rate < 200 || program_data_rate < 200) begin
      errors++;
      $display("ERROR: merge or program data below one a cycle");
    end
    if (errors == 0) begin
      $display("PASS tb_rates");
    end else begin
      $display("FAIL tb_rates: %0d errors", errors);
    end
    $finish;
  end

endmodule
