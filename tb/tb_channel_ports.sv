// Checks of a channel partition's core-side output pins, bound to every ftl_channel
`timescale 1ns/1ps
module tb_channel_ports (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cw_valid,
  input  logic [63:0] cw_data,
  input  logic [15:0] cw_tag,
  input  logic        cw_last,
  input  logic [1:0]  cw_status,
  input  logic        cpl_valid,
  input  logic [15:0] cpl_tag,
  input  logic        cpl_erase,
  input  logic [1:0]  cpl_status,
  input  logic        crd_rd_valid,
  input  logic [2:0]  crd_rd_die,
  input  logic        crd_pe_valid,
  input  logic [2:0]  crd_pe_die,
  input  logic        crd_pd_valid
);

  // payloads, each beside the valid it travels with
  logic [82:0] cw_payload;
  logic [18:0] cpl_payload;
  logic [2:0]  crd_rd_payload;
  logic [2:0]  crd_pe_payload;
  logic [82:0] cw_before;
  logic [18:0] cpl_before;
  logic [2:0]  crd_rd_before;
  logic [2:0]  crd_pe_before;

  assign cw_payload = {cw_data, cw_tag, cw_last, cw_status};
  assign cpl_payload = {cpl_tag, cpl_erase, cpl_status};
  assign crd_rd_payload = crd_rd_die;
  assign crd_pe_payload = crd_pe_die;

  int  reset_edges = 0;
  bit  reset_seen = 0;
  bit  reset_in_window = 0;
  int  faults = 0;

  function automatic void fault(string message);
    faults++;
    if (faults <= 10) begin
      $error("[%0t] %m: %s", $realtime, message);
    end
  endfunction

  // rising edges of core_clk since core_rst_n fell
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_edges++;
      reset_seen = 1;
      reset_in_window = 1;
    end else begin
      reset_edges = 0;
    end
  end

  // Outputs are judged in the middle of the cycle, once the edge's updates
  // have settled.
  always @(negedge core_clk) begin
    // every output 0 from the first edge of a core reset
    if (!core_rst_n && reset_edges >= 1) begin
      if ({cw_valid, cpl_valid, crd_rd_valid, crd_pe_valid, crd_pd_valid} !== 5'b0
          || cw_payload !== '0 || cpl_payload !== '0 || crd_rd_payload !== '0 || crd_pe_payload !== '0) begin
        fault($sformatf("output not 0 after %0d core_clk edges of a core reset", reset_edges));
      end
    end

    // a payload changes only with its valid, or to 0 in a core reset
    if (reset_seen && !reset_in_window) begin
      if (cw_payload !== cw_before && cw_valid !== 1'b1) begin
        fault("cw_data, cw_tag, cw_last or cw_status changed while cw_valid is 0");
      end
      if (cpl_payload !== cpl_before && cpl_valid !== 1'b1) begin
        fault("cpl_tag, cpl_erase or cpl_status changed while cpl_valid is 0");
      end
      if (crd_rd_payload !== crd_rd_before && crd_rd_valid !== 1'b1) begin
        fault("crd_rd_die changed while crd_rd_valid is 0");
      end
      if (crd_pe_payload !== crd_pe_before && crd_pe_valid !== 1'b1) begin
        fault("crd_pe_die changed while crd_pe_valid is 0");
      end
    end
    cw_before = cw_payload;
    cpl_before = cpl_payload;
    crd_rd_before = crd_rd_payload;
    crd_pe_before = crd_pe_payload;
    reset_in_window = !core_rst_n;
  end

endmodule

bind ftl_channel tb_channel_ports u_port_check (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .cw_valid(cw_valid),
  .cw_data(cw_data),
  .cw_tag(cw_tag),
  .cw_last(cw_last),
  .cw_status(cw_status),
  .cpl_valid(cpl_valid),
  .cpl_tag(cpl_tag),
  .cpl_erase(cpl_erase),
  .cpl_status(cpl_status),
  .crd_rd_valid(crd_rd_valid),
  .crd_rd_die(crd_rd_die),
  .crd_pe_valid(crd_pe_valid),
  .crd_pe_die(crd_pe_die),
  .crd_pd_valid(crd_pd_valid)
);
