// Codeword merge. Each partition's words land in an eight-word buffer, and a
// round-robin moves one word a cycle from a non-empty buffer into a two-entry
// output stage (pin register and skid register), returning a codeword credit
// to that partition. The move looks only at registered state, so dec_ready
// reaches no further than the output stage's load enables.
module ftl_cw_merge
  import ftl_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  // words from the partitions
  input  logic [CHANNELS-1:0]                cw_valid,
  input  logic [CHANNELS-1:0][63:0]          cw_data,
  input  logic [CHANNELS-1:0][TAG_W-1:0]     cw_tag,
  input  logic [CHANNELS-1:0]                cw_last,
  input  logic [CHANNELS-1:0][1:0]           cw_status,
  output logic [CHANNELS-1:0]                cw_credit,

  // decoder
  output logic                               dec_valid,
  input  logic                               dec_ready,
  output logic [63:0]                        dec_data,
  output logic [TAG_W-1:0]                   dec_tag,
  output logic                               dec_last,
  output logic [1:0]                         dec_status,

  output logic                               busy
);

  localparam int WORD_W = 64 + TAG_W + 1 + 2;
  localparam int INDEX_W = $clog2(CW_CREDITS);
  localparam int COUNT_W = $clog2(CW_CREDITS + 1);

  logic [CHANNELS-1:0][WORD_W-1:0]   head_word;
  logic [CHANNELS-1:0][INDEX_W-1:0]  write_index;
  logic [CHANNELS-1:0][INDEX_W-1:0]  read_index;
  logic [CHANNELS-1:0][COUNT_W-1:0]  buffer_count;
  logic [CHANNELS-1:0]               buffer_nonempty;
  logic [CHANNELS-1:0]               nonempty_next;

  logic [1:0]                        last_channel;
  logic [1:0]                        last_next;
  logic                              pick_valid;
  logic [1:0]                        pick_channel;
  logic                              pick_valid_next;
  logic [1:0]                        pick_channel_next;
  logic [WORD_W-1:0]                 pick_word;
  logic                              move;

  logic                              out_valid;
  logic [WORD_W-1:0]                 out_word;
  logic                              skid_valid;
  logic [WORD_W-1:0]                 skid_word;

  // buffers
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_buffer
    logic [CW_CREDITS-1:0][WORD_W-1:0] buffer;
    logic buffer_clk;
    logic pop;

    ftl_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(cw_valid[channel] | !rst_n),
      .test_en(test_mode),
      .gated_clk(buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (!rst_n) begin
        buffer <= '0;
      end else begin
        buffer[write_index[channel]] <= {cw_status[channel], cw_last[channel], cw_tag[channel], cw_data[channel]};
      end
    end

    assign pop = move && pick_channel == 2'(channel);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index[channel] <= '0;
        read_index[channel] <= '0;
        buffer_count[channel] <= '0;
        buffer_nonempty[channel] <= 1'b0;
      end else begin
        buffer_nonempty[channel] <= nonempty_next[channel];
        if (cw_valid[channel]) begin
          write_index[channel] <= write_index[channel] + 1'b1;
        end
        if (pop) begin
          read_index[channel] <= read_index[channel] + 1'b1;
        end
        if (cw_valid[channel] && !pop) begin
          buffer_count[channel] <= buffer_count[channel] + 1'b1;
        end else if (!cw_valid[channel] && pop) begin
          buffer_count[channel] <= buffer_count[channel] - 1'b1;
        end
      end
    end

    // a pop needs a word, so a buffer that receives one stays non-empty
    assign nonempty_next[channel] = cw_valid[channel]
                                  | (buffer_count[channel] > COUNT_W'(1))
                                  | (buffer_nonempty[channel] & !pop);
    assign head_word[channel] = buffer[read_index[channel]];
    assign cw_credit[channel] = pop;

    // The partition sends only against credits
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(cw_valid[channel] && !pop && buffer_count[channel] == COUNT_W'(CW_CREDITS)));
      end
    end
  end

  // Round-robin pick, starting after the last channel served. It is taken
  // from the next buffer state and registered, so that the word select starts
  // at a flop and the count compare stays off the decoder data path.
  always_comb begin
    pick_valid_next = 1'b0;
    pick_channel_next = last_next;
    for (int step = CHANNELS; step >= 1; step--) begin
      if (nonempty_next[2'(last_next + 2'(step))]) begin
        pick_valid_next = 1'b1;
        pick_channel_next = 2'(last_next + 2'(step));
      end
    end
  end

  assign pick_word = head_word[pick_channel];

  // A word moves only while the output stage holds at most one word
  assign move = pick_valid && !(out_valid && skid_valid);
  assign last_next = move ? pick_channel : last_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_channel <= '0;
      pick_valid <= 1'b0;
      pick_channel <= '0;
    end else begin
      last_channel <= last_next;
      pick_valid <= pick_valid_next;
      pick_channel <= pick_channel_next;
    end
  end

  // Output stage. Its next state is formed for the two cases, the pin word
  // leaving (or absent) and the pin word staying, and dec_ready picks one of
  // them at the registers, so that it reaches them through a single select.
  // The two cases are kept as nets, or synthesis folds dec_ready into them.
  (* keep *) logic                   leave_out_valid;
  (* keep *) logic [WORD_W-1:0]      leave_out_word;
  (* keep *) logic                   leave_skid_valid;
  (* keep *) logic [WORD_W-1:0]      leave_skid_word;
  (* keep *) logic                   stay_out_valid;
  (* keep *) logic [WORD_W-1:0]      stay_out_word;
  (* keep *) logic                   stay_skid_valid;
  (* keep *) logic [WORD_W-1:0]      stay_skid_word;

  always_comb begin
    leave_out_valid = skid_valid | move;
    leave_out_word = skid_valid ? skid_word : (move ? pick_word : out_word);
    leave_skid_valid = skid_valid & move;
    leave_skid_word = (skid_valid & move) ? pick_word : skid_word;
    if (out_valid) begin
      stay_out_valid = 1'b1;
      stay_out_word = out_word;
      stay_skid_valid = skid_valid | move;
      stay_skid_word = move ? pick_word : skid_word;
    end else begin
      stay_out_valid = leave_out_valid;
      stay_out_word = leave_out_word;
      stay_skid_valid = leave_skid_valid;
      stay_skid_word = leave_skid_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word <= '0;
      skid_valid <= 1'b0;
      skid_word <= '0;
    end else begin
      out_valid <= dec_ready ? leave_out_valid : stay_out_valid;
      out_word <= dec_ready ? leave_out_word : stay_out_word;
      skid_valid <= dec_ready ? leave_skid_valid : stay_skid_valid;
      skid_word <= dec_ready ? leave_skid_word : stay_skid_word;
    end
  end

  assign dec_valid = out_valid;
  assign dec_data = out_word[63:0];
  assign dec_tag = out_word[64 +: TAG_W];
  assign dec_last = out_word[64 + TAG_W];
  assign dec_status = out_word[WORD_W-1 -: 2];

  assign busy = (|buffer_nonempty) | out_valid | skid_valid;

endmodule
