// Dual-clock FIFO with Gray pointers crossing through ftl_sync. Each side
// stays cleared, with its valid or ready at 0, until it sees the other side
// out of reset, so a reset of either side empties both. The entries are
// flops written on the write clock and read through a mux on the read clock.
// They sit behind a clock gate of their own that opens only for a write or
// during the write side's reset, so an idle FIFO's entries take no clock.
// DEPTH must be a power of two, at least 4, for the Gray full test.
module ch_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int ADDR_W = $clog2(DEPTH),
  localparam int PTR_W = ADDR_W + 1
) (
  input  logic             test_mode,

  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_active,
  output logic             wr_empty,
  output logic [PTR_W-1:0] wr_read_gray,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_active,
  output logic [PTR_W-1:0] rd_pointer_gray,
  output logic [PTR_W-1:0] rd_write_gray
);

  logic [WIDTH-1:0] entries [DEPTH];

  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W-1:0] write_pointer_next;
  logic [PTR_W-1:0] write_pointer_gray;
  logic             read_side_up;
  logic             full;
  logic             write_enable;
  logic             entry_clk;

  logic [PTR_W-1:0] read_pointer;
  logic [PTR_W-1:0] read_pointer_next;
  logic             write_side_up;
  logic             empty;
  logic             read_enable;

  // reset handshake
  ftl_sync u_read_side_up (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_rst_n),
    .q(read_side_up)
  );

  ftl_sync u_write_side_up (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_rst_n),
    .q(write_side_up)
  );

  assign wr_active = wr_rst_n & read_side_up;
  assign rd_active = rd_rst_n & write_side_up;

  // pointer crossings
  ftl_sync #(.WIDTH(PTR_W)) u_read_pointer_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_pointer_gray),
    .q(wr_read_gray)
  );

  ftl_sync #(.WIDTH(PTR_W)) u_write_pointer_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(write_pointer_gray),
    .q(rd_write_gray)
  );

  // write side
  assign full = (write_pointer_gray == {~wr_read_gray[PTR_W-1:PTR_W-2], wr_read_gray[PTR_W-3:0]});
  assign wr_ready = wr_active & ~full;
  assign wr_empty = (write_pointer_gray == wr_read_gray);
  assign write_enable = wr_valid & wr_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_active) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  ftl_clock_gate u_entry_gate (
    .clk(wr_clk),
    .enable(write_enable | !wr_rst_n),
    .test_en(test_mode),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!wr_rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        entries[index] <= '0;
      end
    end else if (write_enable) begin
      entries[write_pointer[ADDR_W-1:0]] <= wr_data;
    end
  end

  // read side
  assign empty = (rd_pointer_gray == rd_write_gray);
  assign rd_valid = rd_active & ~empty;
  assign rd_data = entries[read_pointer[ADDR_W-1:0]];
  assign read_enable = rd_valid & rd_ready;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_active) begin
      read_pointer <= '0;
      rd_pointer_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      rd_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
