// Completion path. The oldest slot of each die offers its completion once it
// is done; a round-robin pointer picks one die a cycle while the partition
// holds one of its four completion credits. The pick is registered: in the
// next cycle the picked slot's completion goes to the output register and
// the slot is freed, which returns the die's slot credit, and the pick
// passes over that die meanwhile.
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

  logic [2:0]      credits;
  logic [2:0]      round_robin;
  logic [DIES-1:0] offered;
  logic            found;
  logic            pick;
  logic [2:0]      pick_die;

  // the die being freed at this edge offers its next slot only after it
  always_comb begin
    offered = head_done;
    if (cpl_emit) begin
      offered[free_die] = 1'b0;
    end
  end

  always_comb begin
    logic [2:0] index;
    found = 1'b0;
    pick_die = '0;
    for (int k = 0; k < DIES; k++) begin
      index = round_robin + 3'(k);
      if (!found && offered[index]) begin
        found = 1'b1;
        pick_die = index;
      end
    end
  end

  assign pick = found && (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(CPL_CREDITS);
      round_robin <= '0;
      cpl_emit <= 1'b0;
      free_die <= '0;
    end else begin
      credits <= credits - 3'(pick) + 3'(cpl_credit);
      if (pick) begin
        round_robin <= pick_die + 1'b1;
      end
      cpl_emit <= pick;
      free_die <= pick_die;
    end
  end

  assign cpl_emit_tag = head_tag[free_die];
  assign cpl_emit_erase = head_erase[free_die];
  assign cpl_emit_status = head_status[free_die];

  always_ff @(posedge clk) begin
    if (rst_n && cpl_emit) begin
      emit_done : assert (head_done[free_die]);
    end
  end

endmodule
