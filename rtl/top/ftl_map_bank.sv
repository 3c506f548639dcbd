// One bank of the map cache: four tag and four data SRAMs and the way
// compares behind them. The tag compare and parity check take the macro
// outputs with no logic in front, and the hit vector, valid bits and raw data
// words are registered at edge 2 for the decision stage. Each way compares
// against its own copy of the lookup tag, taken at edge 1 beside its SRAMs.
module ftl_map_bank
  import ftl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // macro control
  input  logic [3:0]                   chip_enable,
  input  logic [3:0]                   write_enable,
  input  logic [SET_W-1:0]             address,
  input  logic [33:0]                  tag_write_data,
  input  logic [63:0]                  data_write_data,

  // compare of the lookup read at edge 1, tag and half taken at that edge
  input  logic                         capture,
  input  logic [CACHE_TAG_W-1:0]       next_tag,
  input  logic                         next_half,

  // edge-2 registers
  output logic [3:0]                   hit,
  output logic [3:0]                   tag_match,
  output logic [3:0]                   valid_low,
  output logic [3:0]                   valid_high,
  output logic [3:0]                   parity_good,
  output logic [3:0][63:0]             data
);

  logic [3:0][33:0] tag_read;
  logic [3:0][63:0] data_read;
  logic [3:0]       compare_equal;
  logic [3:0]       compare_parity;
  logic [3:0]       compare_match;
  logic [3:0]       compare_hit;
  logic [3:0][CACHE_TAG_W-1:0] lookup_tag;
  logic [3:0]       lookup_half;

  // Tag copies at edge 1, one a way, which spares the compares a wire from
  // the pipeline register across the SRAM row. They load on every edge, and
  // the edge-2 registers take them only for a lookup read in this bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_tag <= '0;
      lookup_half <= '0;
    end else begin
      for (int way = 0; way < 4; way++) begin
        lookup_tag[way] <= next_tag;
        lookup_half[way] <= next_half;
      end
    end
  end

  ftl_sram_tag u_tag0 (
    .clk(clk),
    .chip_enable(chip_enable[0]),
    .write_enable(write_enable[0]),
    .address(address),
    .write_data(tag_write_data),
    .read_data(tag_read[0])
  );

  ftl_sram_data u_data0 (
    .clk(clk),
    .chip_enable(chip_enable[0]),
    .write_enable(write_enable[0]),
    .address(address),
    .write_data(data_write_data),
    .read_data(data_read[0])
  );

  ftl_sram_tag u_tag1 (
    .clk(clk),
    .chip_enable(chip_enable[1]),
    .write_enable(write_enable[1]),
    .address(address),
    .write_data(tag_write_data),
    .read_data(tag_read[1])
  );

  ftl_sram_data u_data1 (
    .clk(clk),
    .chip_enable(chip_enable[1]),
    .write_enable(write_enable[1]),
    .address(address),
    .write_data(data_write_data),
    .read_data(data_read[1])
  );

  ftl_sram_tag u_tag2 (
    .clk(clk),
    .chip_enable(chip_enable[2]),
    .write_enable(write_enable[2]),
    .address(address),
    .write_data(tag_write_data),
    .read_data(tag_read[2])
  );

  ftl_sram_data u_data2 (
    .clk(clk),
    .chip_enable(chip_enable[2]),
    .write_enable(write_enable[2]),
    .address(address),
    .write_data(data_write_data),
    .read_data(data_read[2])
  );

  ftl_sram_tag u_tag3 (
    .clk(clk),
    .chip_enable(chip_enable[3]),
    .write_enable(write_enable[3]),
    .address(address),
    .write_data(tag_write_data),
    .read_data(tag_read[3])
  );

  ftl_sram_data u_data3 (
    .clk(clk),
    .chip_enable(chip_enable[3]),
    .write_enable(write_enable[3]),
    .address(address),
    .write_data(data_write_data),
    .read_data(data_read[3])
  );

  // way compares
  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign compare_equal[way] = tag_read[way][CACHE_TAG_W-1:0] == lookup_tag[way];
    assign compare_parity[way] = ~^tag_read[way][26:0];
    assign compare_match[way] = compare_equal[way] & compare_parity[way];
    assign compare_hit[way] = compare_match[way] & (lookup_half[way] ? tag_read[way][25] : tag_read[way][24]);
  end

  // edge 2, clocked only when this bank was read
  logic compare_clk;

  ftl_clock_gate u_gate (
    .clk(clk),
    .enable(capture | ~rst_n),
    .test_en(test_mode),
    .gated_clk(compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (!rst_n) begin
      hit <= '0;
      tag_match <= '0;
      valid_low <= '0;
      valid_high <= '0;
      parity_good <= '0;
      data <= '0;
    end else begin
      hit <= compare_hit;
      tag_match <= compare_match;
      parity_good <= compare_parity;
      for (int way = 0; way < 4; way++) begin
        valid_low[way] <= tag_read[way][24];
        valid_high[way] <= tag_read[way][25];
      end
      data <= data_read;
    end
  end

endmodule
