`timescale 1ns/1ps

// Probe of each partition's own read and read-credit pins, beside the
// top-level bench, for the hit-latency check. It samples them at the edge
// that takes them into the partition's input registers.
module read_port_probe;
  import tb_read_port_pkg::*;

  initial begin
    read_port_probes = 4;
  end

  task automatic note(int channel, logic rd_valid, logic [2:0] rd_die, logic [15:0] rd_tag,
                      logic crd_valid, logic [2:0] crd_die);
    if (rd_valid === 1'b1) begin
      read_port_events.push_back('{channel: channel, credit: 1'b0, die: int'(rd_die), tag: int'(rd_tag),
                                   time_ns: $realtime});
    end
    if (crd_valid === 1'b1) begin
      read_port_events.push_back('{channel: channel, credit: 1'b1, die: int'(crd_die), tag: 0,
                                   time_ns: $realtime});
    end
  endtask

  always @(posedge ftl_quad_tb.dut.core_clk) begin
    note(0, ftl_quad_tb.dut.u_chan0.rd_valid, ftl_quad_tb.dut.u_chan0.rd_die, ftl_quad_tb.dut.u_chan0.rd_tag,
         ftl_quad_tb.dut.u_chan0.crd_rd_valid, ftl_quad_tb.dut.u_chan0.crd_rd_die);
    note(1, ftl_quad_tb.dut.u_chan1.rd_valid, ftl_quad_tb.dut.u_chan1.rd_die, ftl_quad_tb.dut.u_chan1.rd_tag,
         ftl_quad_tb.dut.u_chan1.crd_rd_valid, ftl_quad_tb.dut.u_chan1.crd_rd_die);
    note(2, ftl_quad_tb.dut.u_chan2.rd_valid, ftl_quad_tb.dut.u_chan2.rd_die, ftl_quad_tb.dut.u_chan2.rd_tag,
         ftl_quad_tb.dut.u_chan2.crd_rd_valid, ftl_quad_tb.dut.u_chan2.crd_rd_die);
    note(3, ftl_quad_tb.dut.u_chan3.rd_valid, ftl_quad_tb.dut.u_chan3.rd_die, ftl_quad_tb.dut.u_chan3.rd_tag,
         ftl_quad_tb.dut.u_chan3.crd_rd_valid, ftl_quad_tb.dut.u_chan3.crd_rd_die);
  end

endmodule
