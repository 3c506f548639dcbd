// Kept bad input of the port audit: req_ready comes from an AND of two flops,
// and req_valid passes three gates before its flop. dec_valid (a flop and an
// inverter) and axi_arlen (a constant of the interface) are good.
module ftl_quad(core_clk, req_valid, req_ready, dec_valid, axi_arlen);
  input core_clk;
  input req_valid;
  output req_ready;
  output dec_valid;
  output [0:0] axi_arlen;
  wire state_a_n;
  wire state_b_n;
  wire valid_and;
  wire valid_or;
  wire valid_d;
  wire dec_q_n;
  AND2x2_ASAP7_75t_R ready_and (
    .A(state_a_n),
    .B(state_b_n),
    .Y(req_ready)
  );
  AND2x2_ASAP7_75t_R valid_gate0 (
    .A(req_valid),
    .B(state_a_n),
    .Y(valid_and)
  );
  OR2x2_ASAP7_75t_R valid_gate1 (
    .A(valid_and),
    .B(state_b_n),
    .Y(valid_or)
  );
  AND2x2_ASAP7_75t_R valid_gate2 (
    .A(valid_or),
    .B(dec_q_n),
    .Y(valid_d)
  );
  DFFHQNx1_ASAP7_75t_R state_a (
    .CLK(core_clk),
    .D(valid_d),
    .QN(state_a_n)
  );
  DFFHQNx1_ASAP7_75t_R state_b (
    .CLK(core_clk),
    .D(state_a_n),
    .QN(state_b_n)
  );
  DFFHQNx1_ASAP7_75t_R dec_q (
    .CLK(core_clk),
    .D(state_b_n),
    .QN(dec_q_n)
  );
  INVx1_ASAP7_75t_R dec_out (
    .A(dec_q_n),
    .Y(dec_valid)
  );
  TIELOx1_ASAP7_75t_R arlen_tie (
    .L(axi_arlen[0])
  );
endmodule
