// Top-side boundary of one partition: the registers beside its pins, which
// also pass the partition's slot and program-data credits on to the routers
// that count them. Words coming out
// of the partition pass two ungated stages, because the root gate opens two
// edges after the first stage's valid raises busy; the second stage is taken
// by the gated units on that edge. Outputs to the partition leave gated
// registers, since their causes keep the root gate open for the next edge.
module ftl_chan_boundary
  import ftl_pkg::*;
(
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // partition outputs
  input  logic                        chan_cw_valid,
  input  logic [63:0]                 chan_cw_data,
  input  logic [TAG_W-1:0]            chan_cw_tag,
  input  logic                        chan_cw_last,
  input  logic [1:0]                  chan_cw_status,
  input  logic                        chan_cpl_valid,
  input  logic [TAG_W-1:0]            chan_cpl_tag,
  input  logic                        chan_cpl_erase,
  input  logic [1:0]                  chan_cpl_status,
  input  logic                        chan_crd_rd_valid,
  input  logic [2:0]                  chan_crd_rd_die,
  input  logic                        chan_crd_pe_valid,
  input  logic [2:0]                  chan_crd_pe_die,
  input  logic                        chan_crd_pd_valid,

  // partition inputs
  output logic                        chan_pe_valid,
  output logic                        chan_pe_erase,
  output logic [2:0]                  chan_pe_die,
  output logic [DIE_ADDR_W-1:0]       chan_pe_addr,
  output logic [TAG_W-1:0]            chan_pe_tag,
  output logic                        chan_pd_valid,
  output logic [63:0]                 chan_pd_data,
  output logic                        chan_pd_last,
  output logic                        chan_cw_credit,
  output logic                        chan_cpl_credit,
  output logic [TIMER_W-1:0]          chan_cfg_t_read,
  output logic [TIMER_W-1:0]          chan_cfg_t_prog,
  output logic [TIMER_W-1:0]          chan_cfg_t_erase,
  output logic [TIMER_W-1:0]          chan_cfg_t_suspend,
  output logic [XFER_W-1:0]           chan_cfg_xfer_words,
  output logic [3:0]                  chan_cfg_prog_every,
  output logic [1:0]                  chan_cfg_suspend_max,

  // read credits to the lookup
  output logic                        crd_rd_valid,
  output logic [2:0]                  crd_rd_die,

  // codeword words to the merge
  output logic                        cw_valid,
  output logic [63:0]                 cw_data,
  output logic [TAG_W-1:0]            cw_tag,
  output logic                        cw_last,
  output logic [1:0]                  cw_status,
  input  logic                        cw_credit,

  // completions to the queue
  output logic                        cpl_valid,
  output logic [TAG_W-1:0]            cpl_tag,
  output logic                        cpl_erase,
  output logic [1:0]                  cpl_status,
  input  logic                        cpl_credit,

  // program and erase from the command router
  input  logic                        pe_send,
  input  logic                        pe_erase,
  input  logic [2:0]                  pe_die,
  input  logic [DIE_ADDR_W-1:0]       pe_addr,
  input  logic [TAG_W-1:0]            pe_tag,
  output logic                        slot_return_valid,
  output logic [2:0]                  slot_return_die,

  // program data from the router
  input  logic                        pd_send,
  input  logic [63:0]                 pd_data,
  input  logic                        pd_last,
  output logic                        pd_return,

  // configuration
  input  logic [TIMER_W-1:0]          cfg_t_read,
  input  logic [TIMER_W-1:0]          cfg_t_prog,
  input  logic [TIMER_W-1:0]          cfg_t_erase,
  input  logic [TIMER_W-1:0]          cfg_t_suspend,
  input  logic [XFER_W-1:0]           cfg_xfer_words,
  input  logic [3:0]                  cfg_prog_every,
  input  logic [1:0]                  cfg_suspend_max,

  output logic                        busy
);

  localparam int CW_WORD_W = 64 + TAG_W + 1 + 2;
  localparam int CPL_WORD_W = TAG_W + 1 + 2;

  logic                       cw_valid_first;
  logic                       cw_valid_second;
  logic [CW_WORD_W-1:0]       cw_word_first;
  logic [CW_WORD_W-1:0]       cw_word_second;
  logic                       cw_first_clk;
  logic                       cw_second_clk;

  logic                       cpl_valid_first;
  logic                       cpl_valid_second;
  logic [CPL_WORD_W-1:0]      cpl_word_first;
  logic [CPL_WORD_W-1:0]      cpl_word_second;
  logic                       cpl_first_clk;
  logic                       cpl_second_clk;

  logic                       crd_pe_valid_first;
  logic                       crd_pe_valid_second;
  logic [2:0]                 crd_pe_die_first;
  logic [2:0]                 crd_pe_die_second;
  logic                       crd_pd_valid_first;
  logic                       crd_pd_valid_second;

  // read credits, one stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_rd_valid <= 1'b0;
      crd_rd_die <= '0;
    end else begin
      crd_rd_valid <= chan_crd_rd_valid;
      crd_rd_die <= chan_crd_rd_die;
    end
  end

  // codeword words, two stages
  ftl_clock_gate u_cw_first_gate (
    .clk(clk),
    .enable(chan_cw_valid | !rst_n),
    .test_en(test_mode),
    .gated_clk(cw_first_clk)
  );

  ftl_clock_gate u_cw_second_gate (
    .clk(clk),
    .enable(cw_valid_first | !rst_n),
    .test_en(test_mode),
    .gated_clk(cw_second_clk)
  );

  always_ff @(posedge cw_first_clk) begin
    if (!rst_n) begin
      cw_word_first <= '0;
    end else begin
      cw_word_first <= {chan_cw_status, chan_cw_last, chan_cw_tag, chan_cw_data};
    end
  end

  always_ff @(posedge cw_second_clk) begin
    if (!rst_n) begin
      cw_word_second <= '0;
    end else begin
      cw_word_second <= cw_word_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid_first <= 1'b0;
      cw_valid_second <= 1'b0;
    end else begin
      cw_valid_first <= chan_cw_valid;
      cw_valid_second <= cw_valid_first;
    end
  end

  assign cw_valid = cw_valid_second;
  assign cw_data = cw_word_second[63:0];
  assign cw_tag = cw_word_second[64 +: TAG_W];
  assign cw_last = cw_word_second[64 + TAG_W];
  assign cw_status = cw_word_second[CW_WORD_W-1 -: 2];

  // completions, two stages
  ftl_clock_gate u_cpl_first_gate (
    .clk(clk),
    .enable(chan_cpl_valid | !rst_n),
    .test_en(test_mode),
    .gated_clk(cpl_first_clk)
  );

  ftl_clock_gate u_cpl_second_gate (
    .clk(clk),
    .enable(cpl_valid_first | !rst_n),
    .test_en(test_mode),
    .gated_clk(cpl_second_clk)
  );

  always_ff @(posedge cpl_first_clk) begin
    if (!rst_n) begin
      cpl_word_first <= '0;
    end else begin
      cpl_word_first <= {chan_cpl_status, chan_cpl_erase, chan_cpl_tag};
    end
  end

  always_ff @(posedge cpl_second_clk) begin
    if (!rst_n) begin
      cpl_word_second <= '0;
    end else begin
      cpl_word_second <= cpl_word_first;
    end
  end

  // completion valids and credits, two stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_first <= 1'b0;
      cpl_valid_second <= 1'b0;
      crd_pe_valid_first <= 1'b0;
      crd_pe_valid_second <= 1'b0;
      crd_pe_die_first <= '0;
      crd_pe_die_second <= '0;
      crd_pd_valid_first <= 1'b0;
      crd_pd_valid_second <= 1'b0;
    end else begin
      cpl_valid_first <= chan_cpl_valid;
      cpl_valid_second <= cpl_valid_first;
      crd_pe_valid_first <= chan_crd_pe_valid;
      crd_pe_valid_second <= crd_pe_valid_first;
      crd_pe_die_first <= chan_crd_pe_die;
      crd_pe_die_second <= crd_pe_die_first;
      crd_pd_valid_first <= chan_crd_pd_valid;
      crd_pd_valid_second <= crd_pd_valid_first;
    end
  end

  assign cpl_valid = cpl_valid_second;
  assign cpl_tag = cpl_word_second[TAG_W-1:0];
  assign cpl_erase = cpl_word_second[TAG_W];
  assign cpl_status = cpl_word_second[CPL_WORD_W-1 -: 2];

  // credits to the routers, on the edge that the gated units take
  assign slot_return_valid = crd_pe_valid_second;
  assign slot_return_die = crd_pe_die_second;
  assign pd_return = crd_pd_valid_second;

  // outputs to the partition
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      chan_pe_valid <= 1'b0;
      chan_pe_erase <= 1'b0;
      chan_pe_die <= '0;
      chan_pe_addr <= '0;
      chan_pe_tag <= '0;
      chan_pd_valid <= 1'b0;
      chan_pd_data <= '0;
      chan_pd_last <= 1'b0;
      chan_cw_credit <= 1'b0;
      chan_cpl_credit <= 1'b0;
    end else begin
      chan_pe_valid <= pe_send;
      chan_pd_valid <= pd_send;
      chan_cw_credit <= cw_credit;
      chan_cpl_credit <= cpl_credit;
      // The partition reads the words only with their valid, so they load on
      // every edge and the send decisions reach only the valid registers.
      chan_pe_erase <= pe_erase;
      chan_pe_die <= pe_die;
      chan_pe_addr <= pe_addr;
      chan_pe_tag <= pe_tag;
      chan_pd_data <= pd_data;
      chan_pd_last <= pd_last;
    end
  end

  // configuration copies
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      chan_cfg_t_read <= '0;
      chan_cfg_t_prog <= '0;
      chan_cfg_t_erase <= '0;
      chan_cfg_t_suspend <= '0;
      chan_cfg_xfer_words <= '0;
      chan_cfg_prog_every <= '0;
      chan_cfg_suspend_max <= '0;
    end else begin
      chan_cfg_t_read <= cfg_t_read;
      chan_cfg_t_prog <= cfg_t_prog;
      chan_cfg_t_erase <= cfg_t_erase;
      chan_cfg_t_suspend <= cfg_t_suspend;
      chan_cfg_xfer_words <= cfg_xfer_words;
      chan_cfg_prog_every <= cfg_prog_every;
      chan_cfg_suspend_max <= cfg_suspend_max;
    end
  end

  assign busy = cw_valid_first
              | cw_valid_second
              | cpl_valid_first
              | cpl_valid_second
              | crd_pe_valid_first
              | crd_pe_valid_second
              | crd_pd_valid_first
              | crd_pd_valid_second
              | chan_pe_valid
              | chan_pd_valid
              | chan_cw_credit
              | chan_cpl_credit;

endmodule
