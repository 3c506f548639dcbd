// Program-data router. Beats pass the pin register and a second ungated
// stage into a beat queue on the gated clock. The channels of dispatched
// programs wait in a 32-entry order queue, and the beats of each page go to
// the channel at its head, one a cycle against that channel's program-data
// credits, until the beat with pd_last pops the order entry.
module ftl_pd_router
  import ftl_pkg::*;
(
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             ports_open,

  // program-data port
  input  logic                             pd_valid,
  output logic                             pd_ready,
  input  logic [63:0]                      pd_data,
  input  logic                             pd_last,

  // program order from the command router
  input  logic                             order_push,
  input  logic [1:0]                       order_channel,
  output logic                             order_room,

  // beats to the partition boundaries
  input  logic [CHANNELS-1:0]              pd_return,
  output logic [CHANNELS-1:0]              pd_send,
  output logic [63:0]                      pd_word_data,
  output logic                             pd_word_last,

  output logic                             busy
);

  localparam int DEPTH = 6;
  localparam int BEAT_W = 65;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int ORDER_DEPTH = 32;
  localparam int ORDER_INDEX_W = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_W = $clog2(ORDER_DEPTH + 1);
  localparam int PD_COUNT_W = $clog2(PD_DEPTH + 1);

  logic                     first_valid;
  logic [BEAT_W-1:0]        first_beat;
  logic                     first_clk;
  logic                     second_valid;
  logic [BEAT_W-1:0]        second_beat;
  logic                     second_clk;

  logic [DEPTH-1:0][BEAT_W-1:0] queue;
  logic                     queue_clk;
  logic [INDEX_W-1:0]       write_index;
  logic [INDEX_W-1:0]       read_index;
  logic [COUNT_W-1:0]       queue_count;
  logic [COUNT_W+1:0]       committed;

  logic [ORDER_DEPTH-1:0][1:0] order;
  logic [ORDER_INDEX_W-1:0] order_write;
  logic [ORDER_INDEX_W-1:0] order_read;
  logic [ORDER_COUNT_W-1:0] order_count;
  logic [CHANNELS-1:0][PD_COUNT_W-1:0] pd_credit;
  logic [CHANNELS-1:0][PD_COUNT_W-1:0] pd_next;
  logic [CHANNELS-1:0]      pd_available;
  logic [1:0]               order_head;
  logic [ORDER_INDEX_W-1:0] order_head_index;

  logic [BEAT_W-1:0]        head;
  logic                     head_valid;
  logic                     send;
  logic                     order_pop;

  // pin register
  ftl_clock_gate u_first_gate (
    .clk(clk),
    .enable((pd_valid & pd_ready) | !rst_n),
    .test_en(test_mode),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      first_beat <= '0;
    end else begin
      first_beat <= {pd_last, pd_data};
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
      second_beat <= '0;
    end else begin
      second_beat <= first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= pd_valid & pd_ready;
      second_valid <= first_valid;
    end
  end

  // Ready counts every beat that may still reach the queue, with no pop
  assign committed = (COUNT_W+2)'(queue_count)
                   + (COUNT_W+2)'(second_valid)
                   + (COUNT_W+2)'(first_valid)
                   + (COUNT_W+2)'(pd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_ready <= 1'b0;
    end else begin
      pd_ready <= ports_open && committed < (COUNT_W+2)'(DEPTH);
    end
  end

  // beat queue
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
      queue[write_index] <= second_beat;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (second_valid) begin
        write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (send) begin
        read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      if (second_valid && !send) begin
        queue_count <= queue_count + 1'b1;
      end else if (!second_valid && send) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // order queue
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      order <= '0;
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order[order_write] <= order_channel;
        order_write <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
      end
      if (order_push && !order_pop) begin
        order_count <= order_count + 1'b1;
      end else if (!order_push && order_pop) begin
        order_count <= order_count - 1'b1;
      end
    end
  end

  assign order_room = order_count != ORDER_COUNT_W'(ORDER_DEPTH);
  // The head's channel is registered for the entry that heads the queue
  // after the edge, so the steering starts at a flop.
  assign order_head_index = order_pop ? order_read + 1'b1 : order_read;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      order_head <= '0;
    end else if (order_push && order_write == order_head_index) begin
      order_head <= order_channel;
    end else begin
      order_head <= order[order_head_index];
    end
  end

  // steering
  assign head = queue[read_index];
  assign head_valid = queue_count != '0;
  assign send = head_valid && order_count != '0 && pd_available[order_head];
  assign order_pop = send && head[64];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pd_send[channel] = send && order_head == 2'(channel);
    end
  end

  // Program-data credits of each partition are counted here, beside the
  // steering that spends them, and the available bits are registered from
  // the next count.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pd_next[channel] = pd_credit[channel];
      if (pd_send[channel] && !pd_return[channel]) begin
        pd_next[channel] = pd_credit[channel] - 1'b1;
      end else if (!pd_send[channel] && pd_return[channel]) begin
        pd_next[channel] = pd_credit[channel] + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        pd_credit[channel] <= PD_COUNT_W'(PD_DEPTH);
      end
      pd_available <= '1;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        pd_credit[channel] <= pd_next[channel];
        // the send of this cycle only decides between a count of one and more
        pd_available[channel] <= pd_return[channel]
                               || pd_credit[channel] > PD_COUNT_W'(1)
                               || (pd_credit[channel] == PD_COUNT_W'(1) && !pd_send[channel]);
      end
    end
  end

  assign pd_word_data = head[63:0];
  assign pd_word_last = head[64];

  assign busy = first_valid | second_valid | head_valid;

  always_ff @(posedge gated_clk) begin
    if (rst_n) begin
      assert (!(second_valid && !send && queue_count == COUNT_W'(DEPTH)));
      assert (!(order_push && !order_pop && !order_room));
      assert (order_count == '0 || order_head == order[order_read]);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        assert (!(pd_send[channel] && pd_credit[channel] == '0));
        assert (!(pd_return[channel] && !pd_send[channel] && pd_credit[channel] == PD_COUNT_W'(PD_DEPTH)));
      end
    end
  end

endmodule
