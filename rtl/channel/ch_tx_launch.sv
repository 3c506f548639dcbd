// Launch flops of the flash transmit pins and the forwarded clock. Every
// flop here and the forwarded-clock gate must hang on one txclk leaf net
// beside the south pins, because the pins are timed against the forwarded
// edge; the layout adds the matching buffers behind the gate.
module ch_tx_launch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  bus_ctrl,
  input  logic [15:0] bus_dq,
  output logic [15:0] tx_dq,
  output logic [3:0]  tx_ctrl,
  output logic        txclk_fwd
);

  // launch flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ctrl <= 4'b0001;
      tx_dq <= '0;
    end else begin
      tx_ctrl <= bus_ctrl;
      tx_dq <= bus_dq;
    end
  end

  // The forwarded clock runs in every state, reset included, so the enable
  // is tied high and the gate only matches the launch flops' clock path.
  ftl_clock_gate u_forward_gate (
    .clk(clk),
    .enable(1'b1),
    .test_en(test_mode),
    .gated_clk(txclk_fwd)
  );

endmodule
