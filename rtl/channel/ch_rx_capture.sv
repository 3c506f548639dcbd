// Receive capture and packer. Sixteen DQ flops and one valid flop take each
// beat on the ungated rclk; the packer, on the gated branch, collects four
// valid beats into a word (first beat in bits 15:0) for the codeword FIFO.
// A quiet counter drops beats for a while after reset, when they can only
// answer requests made before it, and writes out a partial word as a filler
// once no beat has come for longer than a word can take. That only happens
// when a transmit reset cut a word's requests short; the filler keeps the
// word count whole and is dropped on the core side.
module ch_rx_capture (
  input  logic        rclk,
  input  logic        gated_clk,
  input  logic        rst_n,

  // pins
  input  logic [15:0] rx_dq,
  input  logic        rx_dv,

  // codeword FIFO write
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic        word_filler,

  output logic        capture_valid,
  output logic        settled,
  output logic        busy
);

  logic [15:0] capture_dq;
  logic [5:0]  quiet_count;
  logic        quiet;
  logic [1:0]  beat_count;
  logic [47:0] beat_store;
  logic        accept;
  logic        flush_partial;

  // capture flops, no gate in front
  // They have no reset, so no gate stands between pin and flop: a beat
  // reaches the packer only through accept, which the reset term of settled
  // holds low until the quiet counter has run after reset.
  always_ff @(posedge rclk) begin
    capture_dq <= rx_dq;
    capture_valid <= rx_dv;
  end

  // quiet counter
  // Its limit of 63 cycles covers the 32-cycle flash latency plus the four
  // requests of a word, with the synchronizer delays on both sides.
  assign quiet = (quiet_count == 6'd63);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      settled <= 1'b0;
    end else begin
      if (capture_valid) begin
        quiet_count <= '0;
      end else if (!quiet) begin
        quiet_count <= quiet_count + 1'b1;
      end
      if (quiet) begin
        settled <= 1'b1;
      end
    end
  end

  // packer
  assign accept = capture_valid & settled;
  assign flush_partial = settled & quiet & ~capture_valid & (beat_count != 2'd0);
  assign word_valid = (accept & (beat_count == 2'd3)) | flush_partial;
  assign word_data = {accept ? capture_dq : 16'h0000, beat_store};
  assign word_filler = flush_partial;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      beat_store <= '0;
    end else if (accept) begin
      beat_count <= beat_count + 1'b1;
      beat_store <= {capture_dq, beat_store[47:16]};
    end else if (flush_partial) begin
      beat_count <= '0;
    end
  end

  assign busy = (beat_count != 2'd0) | ~settled;

  // The sequencer's credit keeps the codeword FIFO from filling.
  always_ff @(posedge gated_clk) begin
    if (rst_n && word_valid) begin
      word_lost : assert (word_ready);
    end
  end

endmodule
