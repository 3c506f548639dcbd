// APB3 slave on pclk. An access to a listed address is passed through the
// bridge, and the slave waits for the core side with pready low; an
// unlisted address, or any access while the core is in reset, completes at
// once with pslverr. STATUS.CORE_RESET and the interrupt output live here.
// The inputs are registered at the pins, and the interrupt synchronizer
// takes the pclk reset asynchronously.
/* verilator lint_off SYNCASYNCNET */
module ftl_apb (
  input  logic        pclk,
  input  logic        pclk_gated,
  input  logic        pclk_rst_n,
  input  logic        pclk_core_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // bridge
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [11:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata,

  // core interrupt level
  input  logic        core_irq,

  output logic        busy
);
/* verilator lint_on SYNCASYNCNET */

  localparam logic [11:0] ADDR_STATUS = 12'h004;

  logic        waiting;
  logic        access;
  logic        mapped;
  logic        core_reset_flag;
  logic        core_reset_clear;
  logic        core_irq_in_pclk;

  // Pin registers on the ungated clock. Every APB input reaches a flop
  // directly, and the access is decoded one pclk cycle later. The copy taken
  // in the cycle that apb_pready was 1 still shows the access just ended, so
  // it starts nothing.
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic        ended_q;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q <= 1'b0;
      paddr_q <= '0;
      pwdata_q <= '0;
      ended_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q <= apb_pwrite;
      paddr_q <= apb_paddr;
      pwdata_q <= apb_pwdata;
      ended_q <= apb_pready;
    end
  end

  // listed addresses: 0x000 to 0x028, 0x030 and 0x034
  assign mapped = paddr_q[1:0] == 2'b00
               && (paddr_q[11:2] <= 10'd10 || paddr_q[11:2] == 10'd12 || paddr_q[11:2] == 10'd13);

  assign access = psel_q && penable_q && !apb_pready && !ended_q && !waiting;

  assign bridge_start = access && mapped && pclk_core_rst_n;
  assign bridge_write = pwrite_q;
  assign bridge_addr = paddr_q;
  assign bridge_wdata = pwdata_q;

  // access state and response
  always_ff @(posedge pclk_gated) begin
    if (!pclk_rst_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (access && !bridge_start) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (bridge_start) begin
        waiting <= 1'b1;
      end else if (waiting && !pclk_core_rst_n) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end else if (waiting && bridge_done) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_prdata <= bridge_rdata;
        if (paddr_q == ADDR_STATUS) begin
          apb_prdata[0] <= core_reset_flag;
        end
      end
    end
  end

  // sticky core reset flag
  assign core_reset_clear = waiting && pclk_core_rst_n && bridge_done
                         && pwrite_q && paddr_q == ADDR_STATUS && pwdata_q[0];

  always_ff @(posedge pclk_gated) begin
    if (!pclk_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (!pclk_core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (core_reset_clear) begin
      core_reset_flag <= 1'b0;
    end
  end

  // interrupt
  ftl_sync u_irq_sync (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .d(core_irq),
    .q(core_irq_in_pclk)
  );

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= core_reset_flag || core_irq_in_pclk;
    end
  end

  assign busy = psel_q || waiting || apb_pready || ended_q || !pclk_core_rst_n;

endmodule
