`timescale 1ns/1ps

// Watches one partition's core-side pins from the top around it. The
// project's own bench build (checks/sim/bench_build.sh) binds four of these
// into ftl_quad for the arbiter checks; sign-off builds the bench without
// them. Pins are sampled at the rising core-clock edge, where the
// partition's input registers take them.
module tb_channel_probe #(
  parameter int CHANNEL = 0
) (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        rd_valid,
  input logic [2:0]  rd_die,
  input logic [15:0] rd_tag,
  input logic        pe_valid,
  input logic        pe_erase,
  input logic [2:0]  pe_die,
  input logic [15:0] pe_tag,
  input logic        pd_valid,
  input logic        pd_last,
  input logic        crd_rd_valid,
  input logic [2:0]  crd_rd_die,
  input logic        cpl_valid,
  input logic [15:0] cpl_tag,
  input logic        cpl_erase,
  input logic [1:0]  cpl_status
);
  import tb_probe_pkg::*;

  bit page_open = 1'b0;

  initial probe_bound = 1'b1;

  always @(posedge core_clk) begin
    realtime now;
    now = $realtime;
    if (core_rst_n !== 1'b1) begin
      page_open = 1'b0;
    end else begin
      if (rd_valid === 1'b1) begin
        pin_events[CHANNEL].push_back('{kind: PIN_READ, die: int'(rd_die), tag: int'(rd_tag),
                                        erase: 1'b0, status: 0, time_ns: now});
      end
      if (pe_valid === 1'b1) begin
        pin_events[CHANNEL].push_back('{kind: PIN_WORK, die: int'(pe_die), tag: int'(pe_tag),
                                        erase: pe_erase, status: 0, time_ns: now});
      end
      if (pd_valid === 1'b1) begin
        if (!page_open) begin
          pin_events[CHANNEL].push_back('{kind: PIN_PAGE, die: 0, tag: 0, erase: 1'b0, status: 0,
                                          time_ns: now});
        end
        page_open = (pd_last !== 1'b1);
      end
      if (crd_rd_valid === 1'b1) begin
        pin_events[CHANNEL].push_back('{kind: PIN_READ_FREED, die: int'(crd_rd_die), tag: 0,
                                        erase: 1'b0, status: 0, time_ns: now});
      end
      if (cpl_valid === 1'b1) begin
        pin_events[CHANNEL].push_back('{kind: PIN_COMPLETION, die: 0, tag: int'(cpl_tag),
                                        erase: cpl_erase, status: int'(cpl_status), time_ns: now});
      end
    end
  end

endmodule

bind ftl_quad tb_channel_probe #(.CHANNEL(0)) u_arbiter_probe0 (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .rd_valid(rd_valid[0]),
  .rd_die(rd_die[0]),
  .rd_tag(rd_tag[0]),
  .pe_valid(chan_pe_valid[0]),
  .pe_erase(chan_pe_erase[0]),
  .pe_die(chan_pe_die[0]),
  .pe_tag(chan_pe_tag[0]),
  .pd_valid(chan_pd_valid[0]),
  .pd_last(chan_pd_last[0]),
  .crd_rd_valid(chan_crd_rd_valid[0]),
  .crd_rd_die(chan_crd_rd_die[0]),
  .cpl_valid(chan_cpl_valid[0]),
  .cpl_tag(chan_cpl_tag[0]),
  .cpl_erase(chan_cpl_erase[0]),
  .cpl_status(chan_cpl_status[0])
);

bind ftl_quad tb_channel_probe #(.CHANNEL(1)) u_arbiter_probe1 (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .rd_valid(rd_valid[1]),
  .rd_die(rd_die[1]),
  .rd_tag(rd_tag[1]),
  .pe_valid(chan_pe_valid[1]),
  .pe_erase(chan_pe_erase[1]),
  .pe_die(chan_pe_die[1]),
  .pe_tag(chan_pe_tag[1]),
  .pd_valid(chan_pd_valid[1]),
  .pd_last(chan_pd_last[1]),
  .crd_rd_valid(chan_crd_rd_valid[1]),
  .crd_rd_die(chan_crd_rd_die[1]),
  .cpl_valid(chan_cpl_valid[1]),
  .cpl_tag(chan_cpl_tag[1]),
  .cpl_erase(chan_cpl_erase[1]),
  .cpl_status(chan_cpl_status[1])
);

bind ftl_quad tb_channel_probe #(.CHANNEL(2)) u_arbiter_probe2 (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .rd_valid(rd_valid[2]),
  .rd_die(rd_die[2]),
  .rd_tag(rd_tag[2]),
  .pe_valid(chan_pe_valid[2]),
  .pe_erase(chan_pe_erase[2]),
  .pe_die(chan_pe_die[2]),
  .pe_tag(chan_pe_tag[2]),
  .pd_valid(chan_pd_valid[2]),
  .pd_last(chan_pd_last[2]),
  .crd_rd_valid(chan_crd_rd_valid[2]),
  .crd_rd_die(chan_crd_rd_die[2]),
  .cpl_valid(chan_cpl_valid[2]),
  .cpl_tag(chan_cpl_tag[2]),
  .cpl_erase(chan_cpl_erase[2]),
  .cpl_status(chan_cpl_status[2])
);

bind ftl_quad tb_channel_probe #(.CHANNEL(3)) u_arbiter_probe3 (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .rd_valid(rd_valid[3]),
  .rd_die(rd_die[3]),
  .rd_tag(rd_tag[3]),
  .pe_valid(chan_pe_valid[3]),
  .pe_erase(chan_pe_erase[3]),
  .pe_die(chan_pe_die[3]),
  .pe_tag(chan_pe_tag[3]),
  .pd_valid(chan_pd_valid[3]),
  .pd_last(chan_pd_last[3]),
  .crd_rd_valid(chan_crd_rd_valid[3]),
  .crd_rd_die(chan_crd_rd_die[3]),
  .cpl_valid(chan_cpl_valid[3]),
  .cpl_tag(chan_cpl_tag[3]),
  .cpl_erase(chan_cpl_erase[3]),
  .cpl_status(chan_cpl_status[3])
);
