// Reset synchronizer: asserts at once, releases after two edges of clk.
// In test mode the raw reset passes so that scan controls it.
module ftl_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The bypass is the kit's AO22 cell, kept as instantiated, so that the raw
  // reset reaches the output only through the term that test_mode enables.
  // Left to synthesis, the mux was merged with its consensus term (stage2 or
  // rst_in_n), through which the raw reset reached the partition's logic
  // with test_mode held at 0.
  logic test_mode_n;

  assign test_mode_n = !test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B1(test_mode_n),
    .B2(stage2),
    .Y(rst_out_n)
  );

endmodule
