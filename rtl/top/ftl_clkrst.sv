// Reset synchronizers and root clock gates of the top. Each root gate opens
// one edge after a registered OR of its domain's busy outputs, and the
// domain's reset holds it open so that gated registers see reset edges. The
// units feed their busy from every register whose next edge matters, so the
// gated tree never misses a transfer it has already taken.
module ftl_clkrst (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,

  input  logic core_busy,
  input  logic pclk_busy,

  output logic core_rst_sync_n,
  output logic core_presetn_n,
  output logic pclk_rst_sync_n,
  output logic pclk_core_rst_n,

  output logic core_gated_clk,
  output logic core_clock_on,
  output logic pclk_gated_clk
);

  logic core_enable_q;
  logic core_gate_enable;
  logic pclk_enable_q;
  logic pclk_gate_enable;

  // reset synchronizers
  ftl_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  ftl_reset_sync u_core_presetn (
    .clk(core_clk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(core_presetn_n)
  );

  ftl_reset_sync u_pclk_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(pclk_rst_sync_n)
  );

  ftl_reset_sync u_pclk_core_reset (
    .clk(pclk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(pclk_core_rst_n)
  );

  // core root gate
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_enable_q <= 1'b1;
    end else begin
      core_enable_q <= core_busy;
    end
  end

  assign core_gate_enable = core_enable_q | !core_rst_sync_n;

  ftl_clock_gate u_core_root_gate (
    .clk(core_clk),
    .enable(core_gate_enable),
    .test_en(test_mode),
    .gated_clk(core_gated_clk)
  );

  // Ungated logic hands work to the gated tree only on edges that reach it.
  // The units that read this are themselves in reset while the reset term
  // holds the gate open, so it is left out, which keeps the synchronizer off
  // their dispatch paths.
  assign core_clock_on = core_enable_q | test_mode;

  // pclk root gate
  always_ff @(posedge pclk) begin
    if (!pclk_rst_sync_n) begin
      pclk_enable_q <= 1'b1;
    end else begin
      pclk_enable_q <= pclk_busy;
    end
  end

  // The bridge's pclk half is also reset by the core reset
  assign pclk_gate_enable = pclk_enable_q | !pclk_rst_sync_n | !pclk_core_rst_n;

  ftl_clock_gate u_pclk_root_gate (
    .clk(pclk),
    .enable(pclk_gate_enable),
    .test_en(test_mode),
    .gated_clk(pclk_gated_clk)
  );

endmodule
