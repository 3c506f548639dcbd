`timescale 1ns/1ps

// Events at a partition's own core-side pins, for the bench's arbiter checks
package tb_probe_pkg;

  localparam int PIN_READ = 0;
  localparam int PIN_WORK = 1;
  localparam int PIN_PAGE = 2;
  localparam int PIN_READ_FREED = 3;
  localparam int PIN_COMPLETION = 4;

  typedef struct {
    int kind;
    int die;
    int tag;
    bit erase;
    int status;
    realtime time_ns;
  } pin_event_t;

  pin_event_t pin_events [4][$];

endpackage

// Bound into every ftl_channel. It samples the pins at the rising core-clock
// edge, the edge at which the partition's input registers take them, and
// learns its channel from its instance name (u_chan<n>).
module tb_channel_probe (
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

  int channel = -1;
  bit page_open = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + 6 < path.len(); k++) begin
      if (path.substr(k, k + 5) == "u_chan") begin
        channel = path.getc(k + 6) - "0";
      end
    end
    if (channel < 0 || channel > 3) begin
      $error("tb_channel_probe: no channel in the instance name %s", path);
    end
  end

  always @(posedge core_clk) begin
    realtime now;
    now = $realtime;
    if (core_rst_n !== 1'b1) begin
      page_open = 1'b0;
    end else if (channel >= 0 && channel <= 3) begin
      if (rd_valid === 1'b1) begin
        pin_events[channel].push_back('{kind: PIN_READ, die: int'(rd_die), tag: int'(rd_tag),
                                        erase: 1'b0, status: 0, time_ns: now});
      end
      if (pe_valid === 1'b1) begin
        pin_events[channel].push_back('{kind: PIN_WORK, die: int'(pe_die), tag: int'(pe_tag),
                                        erase: pe_erase, status: 0, time_ns: now});
      end
      if (pd_valid === 1'b1) begin
        if (!page_open) begin
          pin_events[channel].push_back('{kind: PIN_PAGE, die: 0, tag: 0, erase: 1'b0, status: 0,
                                          time_ns: now});
        end
        page_open = (pd_last !== 1'b1);
      end
      if (crd_rd_valid === 1'b1) begin
        pin_events[channel].push_back('{kind: PIN_READ_FREED, die: int'(crd_rd_die), tag: 0,
                                        erase: 1'b0, status: 0, time_ns: now});
      end
      if (cpl_valid === 1'b1) begin
        pin_events[channel].push_back('{kind: PIN_COMPLETION, die: 0, tag: int'(cpl_tag),
                                        erase: cpl_erase, status: int'(cpl_status), time_ns: now});
      end
    end
  end

endmodule

bind ftl_channel tb_channel_probe u_arbiter_probe (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .rd_valid(rd_valid),
  .rd_die(rd_die),
  .rd_tag(rd_tag),
  .pe_valid(pe_valid),
  .pe_erase(pe_erase),
  .pe_die(pe_die),
  .pe_tag(pe_tag),
  .pd_valid(pd_valid),
  .pd_last(pd_last),
  .crd_rd_valid(crd_rd_valid),
  .crd_rd_die(crd_rd_die),
  .cpl_valid(cpl_valid),
  .cpl_tag(cpl_tag),
  .cpl_erase(cpl_erase),
  .cpl_status(cpl_status)
);
