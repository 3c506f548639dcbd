// Registered age matrix over the eight dies. Each die's front stamp is the
// arrival stamp of its read in flight, or else of its queue head; the
// program-work matrix has no reads in flight and takes the stamp of each
// die's oldest open slot. Stamps are arrival counts compared modulo
// 2**STAMP_W, so a die whose front has waited for more than half that many
// arrivals can be ordered as younger for a while. That never holds a die for
// longer than another half turn of the counter. The front stamps are
// registered before the compare, so the matrix follows a change of front two
// cycles later. A die's read front changes only when its read is granted or
// its head is loaded; the slots give their next front a cycle early, so the
// program-work matrix is current whenever a die can request work.
module ch_age_matrix
  import ftl_pkg::*;
#(
  parameter int STAMP_W = 10
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [DIES-1:0]              inflight_valid,
  input  logic [DIES-1:0][STAMP_W-1:0] inflight_stamp,
  input  logic [DIES-1:0][STAMP_W-1:0] head_stamp,
  output logic [DIES-1:0][DIES-1:0]    older
);

  logic [DIES-1:0][STAMP_W-1:0] front_stamp;
  logic [DIES-1:0][DIES-1:0]    older_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_stamp <= '0;
    end else begin
      for (int d = 0; d < DIES; d++) begin
        front_stamp[d] <= inflight_valid[d] ? inflight_stamp[d] : head_stamp[d];
      end
    end
  end

  // pairwise compare, ties to the lower die
  always_comb begin
    older_next = '0;
    for (int i = 0; i < DIES; i++) begin
      for (int j = i + 1; j < DIES; j++) begin
        logic [STAMP_W-1:0] difference;
        difference = front_stamp[i] - front_stamp[j];
        older_next[i][j] = difference[STAMP_W-1] || (difference == '0);
        older_next[j][i] = !older_next[i][j];
      end
    end
  end

  // reset order: lower die older
  function automatic logic [DIES-1:0][DIES-1:0] index_order();
    logic [DIES-1:0][DIES-1:0] order;
    order = '0;
    for (int i = 0; i < DIES; i++) begin
      for (int j = i + 1; j < DIES; j++) begin
        order[i][j] = 1'b1;
      end
    end
    return order;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= index_order();
    end else begin
      older <= older_next;
    end
  end

endmodule
