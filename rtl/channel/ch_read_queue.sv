// Read queues, one FIFO of RQ_DEPTH entries per die, written at edge 6 from
// the partition's read input register. Each entry holds the tag, the in-die
// address and an arrival stamp. Entries are plain flops behind their own
// clock gates, so an entry is clocked only when it is written or in reset.
// A head register per die holds a copy of the oldest entry for the arbiter.
// It reloads one cycle after a pop, which the die's own array-read time hides.
module ch_read_queue
  import ftl_pkg::*;
#(
  parameter int STAMP_W = 10
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // edge-5 input register
  input  logic                                write_valid,
  input  logic [DIES-1:0]                     write_onehot,
  input  logic [DIE_ADDR_W-1:0]               write_addr,
  input  logic [TAG_W-1:0]                    write_tag,

  // array-read grant
  input  logic                                pop_valid,
  input  logic [DIES-1:0]                     pop_onehot,

  // queue heads
  output logic [DIES-1:0]                     head_valid,
  output logic [DIES-1:0][DIE_ADDR_W-1:0]     head_addr,
  output logic [DIES-1:0][TAG_W-1:0]          head_tag,
  output logic [DIES-1:0][STAMP_W-1:0]        head_stamp,

  // occupancy after this cycle's write and pop
  output logic [DIES-1:0][4:0]                queued_next,
  output logic                                busy
);

  localparam int WORD_W = TAG_W + DIE_ADDR_W + STAMP_W;

  logic [STAMP_W-1:0]             arrival_stamp;
  logic [WORD_W-1:0]              write_word;
  logic [WORD_W-1:0]              write_word_masked;

  logic [DIES-1:0][4:0]           write_ptr;
  logic [DIES-1:0][4:0]           read_ptr;
  logic [DIES-1:0][4:0]           count;
  logic [DIES-1:0]                die_write;
  logic [DIES-1:0]                die_pop;
  logic [DIES-1:0]                head_load;
  logic [DIES-1:0]                head_clk;
  logic [DIES-1:0][WORD_W-1:0]    head_word;

  logic [WORD_W-1:0]              entry_word [DIES][RQ_DEPTH];
  logic                           entry_clk [DIES][RQ_DEPTH];

  // arrival stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_stamp <= '0;
    end else if (write_valid) begin
      arrival_stamp <= arrival_stamp + 1'b1;
    end
  end

  // Every entry gate opens during reset, and the write bus is forced to zero
  // there, so one shared mask gives every entry its synchronous reset.
  assign write_word = {arrival_stamp, write_addr, write_tag};
  assign write_word_masked = rst_n ? write_word : '0;

  for (genvar d = 0; d < DIES; d++) begin : g_die
    assign die_write[d] = write_onehot[d];
    assign die_pop[d] = pop_valid && pop_onehot[d];

    // pointers and count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[d] <= '0;
        read_ptr[d] <= '0;
        count[d] <= '0;
      end else begin
        if (die_write[d]) begin
          write_ptr[d] <= (write_ptr[d] == 5'(RQ_DEPTH - 1)) ? '0 : write_ptr[d] + 1'b1;
        end
        if (die_pop[d]) begin
          read_ptr[d] <= (read_ptr[d] == 5'(RQ_DEPTH - 1)) ? '0 : read_ptr[d] + 1'b1;
        end
        count[d] <= queued_next[d];
      end
    end

    always_comb begin
      if (die_write[d] && !die_pop[d]) begin
        queued_next[d] = count[d] + 1'b1;
      end else if (die_pop[d] && !die_write[d]) begin
        queued_next[d] = count[d] - 1'b1;
      end else begin
        queued_next[d] = count[d];
      end
    end

    // entries
    for (genvar e = 0; e < RQ_DEPTH; e++) begin : g_entry
      ftl_clock_gate u_entry_gate (
        .clk(clk),
        .enable((die_write[d] && (write_ptr[d] == 5'(e))) || !rst_n),
        .test_en(test_mode),
        .gated_clk(entry_clk[d][e])
      );

      logic [WORD_W-1:0] stored;

      always_ff @(posedge entry_clk[d][e]) begin
        stored <= write_word_masked;
      end

      assign entry_word[d][e] = stored;
    end

    // head register
    assign head_load[d] = !head_valid[d] && (count[d] != '0);

    ftl_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load[d] || !rst_n),
      .test_en(test_mode),
      .gated_clk(head_clk[d])
    );

    logic [WORD_W-1:0] head_stored;

    // The head gate opens in reset, when the read pointer is at zero and the
    // entries are being cleared, so the head is cleared through them too.
    always_ff @(posedge head_clk[d]) begin
      head_stored <= entry_word[d][read_ptr[d]];
    end

    assign head_word[d] = head_stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid[d] <= 1'b0;
      end else if (die_pop[d]) begin
        head_valid[d] <= 1'b0;
      end else if (head_load[d]) begin
        head_valid[d] <= 1'b1;
      end
    end

    assign head_tag[d] = head_word[d][TAG_W-1:0];
    assign head_addr[d] = head_word[d][TAG_W +: DIE_ADDR_W];
    assign head_stamp[d] = head_word[d][TAG_W + DIE_ADDR_W +: STAMP_W];

    // pop only a loaded head
    always_ff @(posedge clk) begin
      if (rst_n && die_pop[d]) begin
        pop_empty : assert (head_valid[d]);
      end
    end
  end

  assign busy = |count;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_one : assert ($onehot0(write_onehot) && ((write_onehot != '0) == write_valid));
    end
  end

endmodule
