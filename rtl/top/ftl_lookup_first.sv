// Lowest set bit of a request vector, found by a binary tree of 2:1 muxes so
// the depth grows with log2 of the width rather than with the width.
module ftl_lookup_first #(
  parameter int N = 16,
  parameter int W = (N > 1) ? $clog2(N) : 1
) (
  input  logic [N-1:0] request,
  output logic         found,
  output logic [W-1:0] index
);

  always_comb begin
    logic [N-1:0] level_valid;
    logic [N-1:0][W-1:0] level_index;
    level_valid = request;
    for (int i = 0; i < N; i++) begin
      level_index[i] = W'(i);
    end
    for (int step = 1; step < N; step = step * 2) begin
      for (int i = 0; i + step < N; i = i + 2 * step) begin
        if (!level_valid[i]) begin
          level_index[i] = level_index[i + step];
        end
        level_valid[i] = level_valid[i] | level_valid[i + step];
      end
    end
    found = level_valid[0];
    index = level_index[0];
  end

endmodule
