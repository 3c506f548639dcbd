// Request/acknowledge bridge from pclk into the core domain. The pclk side
// holds the access in registers and flips a request toggle; the core side
// sees the synchronized toggle differ from its acknowledge toggle, makes the
// access on one edge, captures the read data and flips the acknowledge. Each
// side is reset whenever either domain is, so the toggles restart equal.
// The toggle synchronizers take the same resets asynchronously, as every
// synchronizer does, while the bridge registers take them synchronously.
/* verilator lint_off SYNCASYNCNET */
module ftl_apb_bridge (
  // pclk side
  input  logic        pclk,
  input  logic        pclk_gated,
  input  logic        pclk_rst_n,
  input  logic        start,
  input  logic        start_write,
  input  logic [11:0] start_addr,
  input  logic [31:0] start_wdata,
  output logic        done,
  output logic [31:0] done_rdata,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clock_on,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  output logic        core_busy
);
/* verilator lint_on SYNCASYNCNET */

  logic        request_toggle;
  logic        waiting;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge_in_pclk;

  logic        request_in_core;
  logic        acknowledge_toggle;
  logic        pending;
  logic [31:0] response;

  // pclk side
  always_ff @(posedge pclk_gated) begin
    if (!pclk_rst_n) begin
      request_toggle <= 1'b0;
      waiting <= 1'b0;
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else if (start) begin
      request_toggle <= !request_toggle;
      waiting <= 1'b1;
      held_write <= start_write;
      held_addr <= start_addr;
      held_wdata <= start_wdata;
    end else if (done) begin
      waiting <= 1'b0;
    end
  end

  ftl_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(pclk_rst_n),
    .d(acknowledge_toggle),
    .q(acknowledge_in_pclk)
  );

  assign done = waiting && acknowledge_in_pclk == request_toggle;

  // The response register holds until the next request, so it is stable
  // for the whole time the acknowledge takes to cross
  assign done_rdata = response;

  // core side
  ftl_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request_toggle),
    .q(request_in_core)
  );

  assign pending = request_in_core != acknowledge_toggle;
  assign access_valid = pending && core_clock_on;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acknowledge_toggle <= 1'b0;
      response <= '0;
    end else if (access_valid) begin
      acknowledge_toggle <= request_in_core;
      response <= access_rdata;
    end
  end

  assign core_busy = pending;

endmodule
