`timescale 1ns/1ps

// Value dump of the quad's nets for power, beside the top-level bench: the
// top's own nets and each partition's, one level deep, from time 0.
module activity_dump;

  string path;

  initial begin
    if ($value$plusargs("activity_vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, ftl_quad_tb.dut);
      $dumpvars(1, ftl_quad_tb.dut.u_chan0);
      $dumpvars(1, ftl_quad_tb.dut.u_chan1);
      $dumpvars(1, ftl_quad_tb.dut.u_chan2);
      $dumpvars(1, ftl_quad_tb.dut.u_chan3);
    end
  end

endmodule
