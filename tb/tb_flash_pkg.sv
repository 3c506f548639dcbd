// Flash data patterns shared by the channel model and the bench
`timescale 1ns/1ps
package tb_flash_pkg;

  localparam logic [63:0] ERASED_WORD = 64'hFFFF_FFFF_FFFF_FFFF;

  // status byte bits
  localparam int STATUS_FAIL = 0;
  localparam int STATUS_SUSPENDED = 2;
  localparam int STATUS_READY = 6;

  // 64-bit finalizer of splitmix64; it is a bijection, so distinct keys give distinct words
  function automatic logic [63:0] mix64(input logic [63:0] key);
    logic [63:0] z;
    z = key + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // contents of a page that was never programmed or erased
  function automatic logic [63:0] page_word(input logic [1:0] channel,
                                            input logic [2:0] die,
                                            input logic [26:0] row,
                                            input int unsigned word_index);
    logic [63:0] key;
    key = {22'd0, channel, die, row, word_index[9:0]};
    return mix64(key);
  endfunction

  // program data pattern; bit 63 of the key keeps it apart from page_word
  function automatic logic [63:0] program_word(input logic [31:0] seed,
                                               input int unsigned word_index);
    logic [63:0] key;
    key = {1'b1, 5'd0, seed, 16'(word_index), 10'd0};
    return mix64(key);
  endfunction

endpackage
