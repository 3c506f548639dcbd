// Completion queue. Each partition's completions land in a four-entry buffer
// that matches its credits; a round-robin moves one a cycle into the
// 32-entry queue while it has room and returns the credit. Software pops the
// queue head through CPL_POP.
module ftl_cpl_queue
  import ftl_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // completions from the partitions
  input  logic [CHANNELS-1:0]              cpl_valid,
  input  logic [CHANNELS-1:0][TAG_W-1:0]   cpl_tag,
  input  logic [CHANNELS-1:0]              cpl_erase,
  input  logic [CHANNELS-1:0][1:0]         cpl_status,
  output logic [CHANNELS-1:0]              cpl_credit,

  // register side
  input  logic                             pop,
  output logic                             head_valid,
  output logic [TAG_W-1:0]                 head_tag,
  output logic                             head_erase,
  output logic [1:0]                       head_status,
  output logic [1:0]                       head_channel,
  output logic [5:0]                       count,

  output logic                             busy
);

  localparam int LANDING_W = TAG_W + 1 + 2;
  localparam int ENTRY_W = LANDING_W + 2;
  localparam int LANDING_INDEX_W = $clog2(CPL_CREDITS);
  localparam int LANDING_COUNT_W = $clog2(CPL_CREDITS + 1);
  localparam int INDEX_W = $clog2(CPL_DEPTH);
  localparam int COUNT_W = $clog2(CPL_DEPTH + 1);

  logic [CHANNELS-1:0][LANDING_W-1:0] landing_head;
  logic [CHANNELS-1:0]                landing_nonempty;
  logic [1:0]                         last_channel;
  logic                               pick_valid;
  logic [1:0]                         pick_channel;
  logic                               move;

  logic [CPL_DEPTH-1:0][ENTRY_W-1:0]  queue;
  logic                               queue_clk;
  logic [INDEX_W-1:0]                 write_index;
  logic [INDEX_W-1:0]                 read_index;
  logic [COUNT_W-1:0]                 queue_count;
  logic                               queue_full;
  logic                               queue_pop;
  logic [ENTRY_W-1:0]                 head_entry;

  // landing buffers
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_landing
    logic [CPL_CREDITS-1:0][LANDING_W-1:0] landing;
    logic                                  landing_clk;
    logic [LANDING_INDEX_W-1:0]            landing_write;
    logic [LANDING_INDEX_W-1:0]            landing_read;
    logic [LANDING_COUNT_W-1:0]            landing_count;
    logic                                  landing_pop;

    ftl_clock_gate u_landing_gate (
      .clk(clk),
      .enable(cpl_valid[channel] | !rst_n),
      .test_en(test_mode),
      .gated_clk(landing_clk)
    );

    always_ff @(posedge landing_clk) begin
      if (!rst_n) begin
        landing <= '0;
      end else begin
        landing[landing_write] <= {cpl_status[channel], cpl_erase[channel], cpl_tag[channel]};
      end
    end

    assign landing_pop = move && pick_channel == 2'(channel);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landing_write <= '0;
        landing_read <= '0;
        landing_count <= '0;
      end else begin
        if (cpl_valid[channel]) begin
          landing_write <= landing_write + 1'b1;
        end
        if (landing_pop) begin
          landing_read <= landing_read + 1'b1;
        end
        if (cpl_valid[channel] && !landing_pop) begin
          landing_count <= landing_count + 1'b1;
        end else if (!cpl_valid[channel] && landing_pop) begin
          landing_count <= landing_count - 1'b1;
        end
      end
    end

    assign landing_nonempty[channel] = landing_count != '0;
    assign landing_head[channel] = landing[landing_read];
    assign cpl_credit[channel] = landing_pop;

    // The partition sends only against credits
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(cpl_valid[channel] && !landing_pop && landing_count == LANDING_COUNT_W'(CPL_CREDITS)));
      end
    end
  end

  // round-robin move into the queue
  always_comb begin
    pick_valid = 1'b0;
    pick_channel = last_channel;
    for (int step = CHANNELS; step >= 1; step--) begin
      if (landing_nonempty[2'(last_channel + 2'(step))]) begin
        pick_valid = 1'b1;
        pick_channel = 2'(last_channel + 2'(step));
      end
    end
  end

  assign queue_full = queue_count == COUNT_W'(CPL_DEPTH);
  assign move = pick_valid && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_channel <= '0;
    end else if (move) begin
      last_channel <= pick_channel;
    end
  end

  // queue
  ftl_clock_gate u_queue_gate (
    .clk(clk),
    .enable(move | !rst_n),
    .test_en(test_mode),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      queue <= '0;
    end else begin
      queue[write_index] <= {pick_channel, landing_head[pick_channel]};
    end
  end

  assign queue_pop = pop && head_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (move) begin
        write_index <= write_index + 1'b1;
      end
      if (queue_pop) begin
        read_index <= read_index + 1'b1;
      end
      if (move && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (!move && queue_pop) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  assign head_entry = queue[read_index];
  assign head_valid = queue_count != '0;
  assign head_tag = head_entry[TAG_W-1:0];
  assign head_erase = head_entry[TAG_W];
  assign head_status = head_entry[TAG_W+1 +: 2];
  assign head_channel = head_entry[ENTRY_W-1 -: 2];
  assign count = 6'(queue_count);

  assign busy = (|landing_nonempty) && !queue_full;

endmodule
