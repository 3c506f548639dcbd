// Core reset synchronizer and the partition's core root clock gate. The gate
// opens one edge after a registered OR of every source of work (the input
// registers, the units' busy outputs and the flash side's status), and in the
// cycle after a word lands in an input register on the ungated branch, from
// that register itself. The input registers hold the raw input valids one
// edge later, which the registered OR used to take, so the gate opens on the
// same edges while each pin reaches its register rather than the whole tree.
module ch_clkrst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic pins_pending,
  input  logic work_pending,
  output logic rst_n,
  output logic gated_clk
);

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
      enable_q <= 1'b1;
    end else begin
      enable_q <= work_pending;
    end
  end

  assign gate_enable = pins_pending | enable_q | !rst_n;

  // root gate
  ftl_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_en(test_mode),
    .gated_clk(gated_clk)
  );

endmodule
