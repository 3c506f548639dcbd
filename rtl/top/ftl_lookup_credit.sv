// Read credits of the 32 dies. Spends, reservations and returns of credits
// given back are applied one cycle after they are decided, so the checks
// subtract the decrements still in flight. A replay is offered only when its
// die keeps a credit for every unreserved lookup ahead of it and a margin of
// four: the offer is registered, and the candidate built from it is
// registered again before it issues, and in each of those two cycles one new
// lookup and one other replay may take a credit.
module ftl_lookup_credit
  import ftl_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  input  logic                               spend_valid,
  input  logic [4:0]                         spend_die,
  input  logic                               reserve_valid,
  input  logic [4:0]                         reserve_die,
  input  logic                               unreserve_valid,
  input  logic [4:0]                         unreserve_die,
  input  logic [CHANNELS-1:0]                return_valid,
  input  logic [CHANNELS-1:0][2:0]           return_die,
  input  logic [1:0]                         lookups_ahead,

  output logic [CHANNELS*DIES-1:0]           spend_ok,
  output logic [CHANNELS*DIES-1:0]           replay_ok,
  output logic                               outstanding
);

  localparam int DC = CHANNELS * DIES;

  logic [DC-1:0][5:0] count;
  logic [DC-1:0][1:0] pending;
  logic [DC-1:0]      returned;
  logic [DC-1:0]      full;
  logic [DC-1:0]      replay_enough;

  logic count_clk;

  ftl_clock_gate u_gate (
    .clk(clk),
    .enable(|return_valid | spend_valid | reserve_valid | unreserve_valid | ~rst_n),
    .test_en(test_mode),
    .gated_clk(count_clk)
  );

  always_comb begin
    returned = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (return_valid[ch]) begin
        returned[ch * DIES + int'(return_die[ch])] = 1'b1;
      end
    end
  end

  for (genvar d = 0; d < DC; d++) begin : g_die
    assign pending[d] = 2'((spend_valid & (spend_die == 5'(d))))
                      + 2'((reserve_valid & (reserve_die == 5'(d))));
    assign spend_ok[d] = count[d] > 6'(pending[d]);
    assign replay_enough[d] = count[d] > (6'd4 + 6'(lookups_ahead) + 6'(pending[d]));
    assign full[d] = count[d] == 6'(RQ_DEPTH);

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count[d] <= 6'(RQ_DEPTH);
      end else begin
        count[d] <= count[d] - 6'(pending[d])
                  + 6'((unreserve_valid & (unreserve_die == 5'(d))))
                  + 6'(returned[d]);
      end
    end

    // never spend a credit that is not there, never return more than were given
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (count[d] >= 6'(pending[d]));
        assert (count[d] <= 6'(RQ_DEPTH));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_ok <= '0;
    end else begin
      replay_ok <= replay_enough;
    end
  end

  assign outstanding = ~&full;

endmodule
