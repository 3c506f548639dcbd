// Lowest set bit of a request vector with a payload carried along, found by
// a binary tree so that the payload arrives with the index instead of through
// a wide mux after it.
module ftl_lookup_pick #(
  parameter int N = 16,
  parameter int P = 8,
  parameter int W = (N > 1) ? $clog2(N) : 1
) (
  input  logic [N-1:0]         request,
  input  logic [N-1:0][P-1:0]  payload,
  output logic                 found,
  output logic [W-1:0]         index,
  output logic [P-1:0]         chosen
);

  always_comb begin
    logic [N-1:0] level_valid;
    logic [N-1:0][W-1:0] level_index;
    logic [N-1:0][P-1:0] level_payload;
    level_valid = request;
    level_payload = payload;
    for (int i = 0; i < N; i++) begin
      level_index[i] = W'(i);
    end
    for (int step = 1; step < N; step = step * 2) begin
      for (int i = 0; i + step < N; i = i + 2 * step) begin
        if (!level_valid[i]) begin
          level_index[i] = level_index[i + step];
          level_payload[i] = level_payload[i + step];
        end
        level_valid[i] = level_valid[i] | level_valid[i + step];
      end
    end
    found = level_valid[0];
    index = level_index[0];
    chosen = level_payload[0];
  end

endmodule
