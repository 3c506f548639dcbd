// Core reset synchronizer and the partition's core root clock gate. The gate
// opens one edge after a registered OR of every source of work: the raw input
// valids, the input registers, the units' busy outputs and the flash side's
// status. That order lets the gated registers take a word in the cycle after
// it lands in an input register on the ungated branch. The raw input valids
// have an enable register of their own, so that each pin reaches a flop
// through a small OR rather than the whole tree.
module ch_clkrst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic pins_pending,
  input  logic work_pending,
  output logic rst_n,
  output logic gated_clk
);

  logic pins_enable_q;
  logic enable_q;
  logic gate_enable;

  // reset synchronizer
  ftl_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // registered root enable, ungated
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pins_enable_q <= 1'b1;
      enable_q <= 1'b1;
    end else begin
      pins_enable_q <= pins_pending;
      enable_q <= work_pending;
    end
  end

  assign gate_enable = pins_enable_q | enable_q | !rst_n;

  // root gate
  ftl_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_en(test_mode),
    .gated_clk(gated_clk)
  );

endmodule
