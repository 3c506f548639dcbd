// Program-data path from the partition's input register to the program-data
// FIFO, with the page accounting that a transmit reset needs. Pages come in
// program-command order. A page whose first word arrives counts as begun; a
// transmit reset drops the rest of the page in progress and every page that
// begins while the reset lasts. Credits go back one a cycle for every word
// that left the FIFO, was dropped here or was flushed with the FIFO.
module ch_prog_data (
  input  logic        clk,
  input  logic        rst_n,

  // edge-5 input register
  input  logic        pd_valid,
  input  logic [63:0] pd_data,
  input  logic        pd_last,

  // program-data FIFO
  output logic        pdf_valid,
  input  logic        pdf_ready,
  output logic [63:0] pdf_data,
  output logic        pdf_last,
  input  logic        pdf_pop,
  input  logic        pdf_active,

  input  logic        tx_in_reset,

  // pages begun, after this cycle
  output logic [5:0]  begun_next,

  // one program-data credit
  output logic        credit_valid,
  output logic        busy
);

  logic       page_active;
  logic       page_drop;
  logic       drop_word;
  logic       first_word;
  logic [5:0] begun_count;
  logic [4:0] fifo_count;
  logic [5:0] credits_owed;
  logic [5:0] credits_added;

  // keep or drop
  // The FIFO's write side goes down one edge before tx_in_reset rises, so a
  // word in that cycle is dropped as in the reset itself.
  assign first_word = pd_valid && !page_active;
  assign drop_word = pd_valid && (tx_in_reset || !pdf_active || (page_active && page_drop));

  assign pdf_valid = pd_valid && !drop_word;
  assign pdf_data = pd_data;
  assign pdf_last = pd_last;

  assign begun_next = begun_count + 6'(first_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_active <= 1'b0;
      page_drop <= 1'b0;
      begun_count <= '0;
    end else begin
      begun_count <= begun_next;
      if (pd_valid) begin
        page_active <= !pd_last;
        page_drop <= drop_word && !pd_last;
      end else if (tx_in_reset && page_active) begin
        page_drop <= 1'b1;
      end
    end
  end

  // words in the FIFO; a reset flushes them and their pops never come
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
    end else if (tx_in_reset) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count + 5'(pdf_valid) - 5'(pdf_pop);
    end
  end

  // credit return
  assign credits_added = tx_in_reset ? 6'(fifo_count) + 6'(drop_word)
                                     : 6'(pdf_pop) + 6'(drop_word);
  assign credit_valid = credits_owed != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= '0;
    end else begin
      credits_owed <= credits_owed + credits_added - 6'(credit_valid);
    end
  end

  assign busy = (fifo_count != '0) || (credits_owed != '0);

  // the top sends only against credits, so the FIFO has room out of reset
  always_ff @(posedge clk) begin
    if (rst_n && pdf_valid) begin
      data_lost : assert (pdf_ready);
    end
  end

endmodule
