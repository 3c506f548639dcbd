// Completion path. The oldest slot of each die offers its completion once it
// is done; a round-robin pointer picks one die a cycle while the partition
// holds one of its four completion credits. The pick frees the slot, which
// returns the die's slot credit in the same cycle.
module ch_cpl
  import ftl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // oldest slot of each die
  input  logic [DIES-1:0]             head_done,
  input  logic [DIES-1:0][TAG_W-1:0]  head_tag,
  input  logic [DIES-1:0]             head_erase,
  input  logic [DIES-1:0][1:0]        head_status,

  input  logic                        cpl_credit,

  // completion to the output register, slot freed
  output logic                        cpl_emit,
  output logic [TAG_W-1:0]            cpl_emit_tag,
  output logic                        cpl_emit_erase,
  output logic [1:0]                  cpl_emit_status,
  output logic [2:0]                  free_die
);

  logic [2:0] credits;
  logic [2:0] round_robin;
  logic       found;

  always_comb begin
    logic [2:0] index;
    found = 1'b0;
    free_die = '0;
    for (int k = 0; k < DIES; k++) begin
      index = round_robin + 3'(k);
      if (!found && head_done[index]) begin
        found = 1'b1;
        free_die = index;
      end
    end
  end

  assign cpl_emit = found && (credits != '0);
  assign cpl_emit_tag = head_tag[free_die];
  assign cpl_emit_erase = head_erase[free_die];
  assign cpl_emit_status = head_status[free_die];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CPL_CREDITS);
      round_robin <= '0;
    end else begin
      credits <= credits - 3'(cpl_emit) + 3'(cpl_credit);
      if (cpl_emit) begin
        round_robin <= free_die + 1'b1;
      end
    end
  end

endmodule
