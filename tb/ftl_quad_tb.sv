`timescale 1ns/1ps

// Top-level testbench of ftl_quad; +test=NAME picks the run
module ftl_quad_tb;
  import tb_flash_pkg::*;
  import tb_read_port_pkg::*;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_MAP_BASE_LO = 12'h008;
  localparam logic [11:0] REG_MAP_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_T_READ = 12'h010;
  localparam logic [11:0] REG_T_PROG = 12'h014;
  localparam logic [11:0] REG_T_ERASE = 12'h018;
  localparam logic [11:0] REG_T_SUSPEND = 12'h01C;
  localparam logic [11:0] REG_XFER_WORDS = 12'h020;
  localparam logic [11:0] REG_PROG_EVERY = 12'h024;
  localparam logic [11:0] REG_SUSPEND_MAX = 12'h028;
  localparam logic [11:0] REG_CPL_POP = 12'h030;
  localparam logic [11:0] REG_CPL_COUNT = 12'h034;

  localparam logic [39:0] MAP_BASE = 40'h12_3456_7890;
  localparam int RQ_DEPTH = 28;
  localparam int DIE_SLOTS = 4;

  // minimum reset lengths from the interface
  localparam real CORE_RESET_NS = 200.0;
  localparam real PCLK_RESET_NS = 200.0;
  localparam real CHANNEL_RESET_NS = 40.0;

  localparam real TXCLK_HALF_NS = 0.625;
  localparam real PCLK_HALF_NS = 5.0;

  // completion status masks
  localparam int ALLOW_PASS = 1;
  localparam int ALLOW_FAIL = 2;
  localparam int ALLOW_ABORT = 4;

  // page states kept by the scoreboard
  localparam int PAGE_BLANK = 0;
  localparam int PAGE_ERASED = -1;
  localparam int PAGE_UNKNOWN = -2;

  // ---------------------------------------------------------------------------
  // ports
  logic core_clk = 1'b0;
  // Every reset starts released and falls at time 0 in power_up, so that the
  // synchronizers' asynchronous clear sees a falling edge, as a reset that is
  // asserted while the supply comes up clears them at once. Held low from the
  // start, it would reach them only at their first clock edge.
  logic core_rst_n = 1'b1;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [45:0] req_addr = '0;
  logic [15:0] req_tag = '0;

  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [95:0] cmd_data = '0;

  logic pd_valid = 1'b0;
  logic pd_ready;
  logic [63:0] pd_data = '0;
  logic pd_last = 1'b0;

  logic dec_valid;
  logic dec_ready = 1'b0;
  logic [63:0] dec_data;
  logic [15:0] dec_tag;
  logic dec_last;
  logic [1:0] dec_status;

  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [127:0] axi_rdata;
  logic [3:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid;
  logic axi_awready;
  logic [39:0] axi_awaddr;
  logic [3:0] axi_awid;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [3:0] axi_bid;
  logic [1:0] axi_bresp;

  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  logic [3:0] txclk = '0;
  logic [3:0] txrst_n = '1;
  logic [3:0] rclk = '0;
  logic [3:0] rxrst_n = '1;
  logic [3:0] txclk_fwd;
  logic [15:0] tx_dq [4];
  logic [3:0] tx_ctrl [4];
  logic [15:0] rx_dq [4];
  logic [3:0] rx_dv;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [18:0] scan_in = '0;
  logic [18:0] scan_out;

  // ---------------------------------------------------------------------------
  // run settings
  string test_name = "workload";
  real core_period = 0.909;
  real core_half = 0.4545;
  int seed = 1;
  int errors = 0;
  longint unsigned core_cycle = 0;

  int xfer_words = 8;
  int t_read = 1;
  int t_prog = 2;
  int t_erase = 3;
  int t_suspend = 1;
  int prog_every = 8;
  int suspend_max = 2;

  logic [31:0] busy_read_ns = 32'd50;
  logic [31:0] busy_prog_ns = 32'd100;
  logic [31:0] busy_erase_ns = 32'd150;
  logic [31:0] busy_suspend_ns = 32'd50;
  logic [9:0] model_xfer_words = 10'd8;
  logic [5:0] phy_latency [4];
  logic [3:0] fail_next_program = '0;
  int flash_errors [4];
  int beats_returned [4];
  int array_reads [4];
  int programs_done [4];
  int erases_done [4];

  logic axi_read_before_write = 1'b0;
  logic [31:0] axi_stall_aw = '0;
  int axi_errors;
  int axi_reads_issued;
  int axi_writes_issued;
  int axi_unwritten_reads;

  // ---------------------------------------------------------------------------
  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      core_half = core_period / 2.0;
    end
    forever begin
      #(core_half);
      core_clk = ~core_clk;
    end
  end

  // The design's checks wait out the first edges of the power-up reset. The
  // simulator may start every register at an arbitrary value (the gate-level
  // runs fill them at random or with ones), and a reset that is low from time
  // 0 brings no falling edge, so the reset synchronizers clear only at their
  // first clock edge; until then a unit's reset register and a partition's
  // outputs may read anything. After 16 core-clock edges every unit and
  // partition is held in reset, and the checks run from there on.
  initial begin
    $assertoff;
    repeat (16) @(posedge core_clk);
    if (core_rst_n !== 1'b0) begin
      $fatal(1, "the power-up reset ended before the design's checks were turned on");
    end
    $asserton;
  end

  always_ff @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // pclk_half changes only in reset_apb's fast-pclk step
  real pclk_half = PCLK_HALF_NS;

  initial begin
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  end

  // txclk phases differ per channel; rclk is frequency-locked to its txclk
  // with a channel's own phase offset
  // The channels' txclks run in phase and the rclk offsets are a quarter
  // period apart, so that the edges fall on few distinct times; this keeps
  // the simulation fast.
  initial begin
    forever begin
      #(TXCLK_HALF_NS);
      txclk = ~txclk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_clocks
    initial begin
      #(0.15625 + 0.3125 * n);
      forever begin
        #(TXCLK_HALF_NS);
        rclk[n] = ~rclk[n];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // design and models
  ftl_quad dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_data(pd_data),
    .pd_last(pd_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_tag(dec_tag),
    .dec_last(dec_last),
    .dec_status(dec_status),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awid(axi_awid),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .fl0_txclk(txclk[0]),
    .fl0_txrst_n(txrst_n[0]),
    .fl0_tx_dq(tx_dq[0]),
    .fl0_tx_ctrl(tx_ctrl[0]),
    .fl0_txclk_fwd(txclk_fwd[0]),
    .fl0_rclk(rclk[0]),
    .fl0_rxrst_n(rxrst_n[0]),
    .fl0_rx_dq(rx_dq[0]),
    .fl0_rx_dv(rx_dv[0]),
    .fl1_txclk(txclk[1]),
    .fl1_txrst_n(txrst_n[1]),
    .fl1_tx_dq(tx_dq[1]),
    .fl1_tx_ctrl(tx_ctrl[1]),
    .fl1_txclk_fwd(txclk_fwd[1]),
    .fl1_rclk(rclk[1]),
    .fl1_rxrst_n(rxrst_n[1]),
    .fl1_rx_dq(rx_dq[1]),
    .fl1_rx_dv(rx_dv[1]),
    .fl2_txclk(txclk[2]),
    .fl2_txrst_n(txrst_n[2]),
    .fl2_tx_dq(tx_dq[2]),
    .fl2_tx_ctrl(tx_ctrl[2]),
    .fl2_txclk_fwd(txclk_fwd[2]),
    .fl2_rclk(rclk[2]),
    .fl2_rxrst_n(rxrst_n[2]),
    .fl2_rx_dq(rx_dq[2]),
    .fl2_rx_dv(rx_dv[2]),
    .fl3_txclk(txclk[3]),
    .fl3_txrst_n(txrst_n[3]),
    .fl3_tx_dq(tx_dq[3]),
    .fl3_tx_ctrl(tx_ctrl[3]),
    .fl3_txclk_fwd(txclk_fwd[3]),
    .fl3_rclk(rclk[3]),
    .fl3_rxrst_n(rxrst_n[3]),
    .fl3_rx_dq(rx_dq[3]),
    .fl3_rx_dv(rx_dv[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar n = 0; n < 4; n++) begin : g_flash
    tb_flash_channel u_flash (
      .txclk_fwd(txclk_fwd[n]),
      .tx_dq(tx_dq[n]),
      .tx_ctrl(tx_ctrl[n]),
      .rclk(rclk[n]),
      .rx_dq(rx_dq[n]),
      .rx_dv(rx_dv[n]),
      .channel(2'(n)),
      .busy_read_ns(busy_read_ns),
      .busy_prog_ns(busy_prog_ns),
      .busy_erase_ns(busy_erase_ns),
      .busy_suspend_ns(busy_suspend_ns),
      .xfer_words(model_xfer_words),
      .phy_latency(phy_latency[n]),
      .fail_next_program(fail_next_program[n]),
      .errors(flash_errors[n]),
      .beats_returned(beats_returned[n]),
      .array_reads(array_reads[n]),
      .programs_done(programs_done[n]),
      .erases_done(erases_done[n])
    );
  end

  tb_axi_dram u_dram (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awid(axi_awid),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .read_before_write(axi_read_before_write),
    .stall_aw(axi_stall_aw),
    .errors(axi_errors),
    .reads_issued(axi_reads_issued),
    .writes_issued(axi_writes_issued),
    .unwritten_reads(axi_unwritten_reads)
  );

  // ---------------------------------------------------------------------------
  // error reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0t] BENCH ERROR: %s", $realtime, message);
    end
  endfunction

  // a run with many errors stops early
  always @(posedge pclk) begin
    if (errors > 40) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // address helpers
  function automatic logic [31:0] make_pa(int channel, int die, int row);
    return {channel[1:0], die[2:0], row[26:0]};
  endfunction

  function automatic int pa_die_index(logic [31:0] pa);
    return int'(pa[31:27]);
  endfunction

  // program data is seeded by the program's tag
  function automatic logic [63:0] prog_word(int program_id, int index);
    return program_word(32'(program_id), index);
  endfunction

  function automatic logic [63:0] expected_word(logic [31:0] pa, int state, int index);
    if (state > 0) begin
      return prog_word(state, index);
    end
    if (state == PAGE_ERASED) begin
      return '1;
    end
    return page_word(pa[31:30], pa[29:27], pa[26:0], index);
  endfunction

  // ---------------------------------------------------------------------------
  // map shadow: the PA that DRAM or the latest accepted update gives an LPN
  logic [31:0] map_current [longint];
  logic [31:0] map_alternative [longint];

  typedef struct {
    longint lpn;
    longint unsigned cycle;
    logic [31:0] old_pa;
  } update_log_t;
  update_log_t update_log [$];

  // DRAM contents before any update: a hash spreads the LPNs over the dies.
  // Each beat is written into the memory model before its first use.
  bit dram_defined [longint];
  logic [31:0] case_map [longint];
  bit case_map_loaded = 1'b0;

  function automatic logic [31:0] map_initial(longint lpn);
    logic [63:0] hashed;
    if (case_map.exists(lpn)) begin
      return case_map[lpn];
    end
    hashed = mix64({30'h2A5A_5A5A, 34'(lpn)});
    return {hashed[31:27], 8'd0, hashed[18:0]};
  endfunction

  function automatic void dram_define(longint lpn);
    longint beat;
    beat = lpn >> 2;
    if (!dram_defined.exists(beat)) begin
      dram_defined[beat] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        u_dram.write_map_entry(MAP_BASE, 34'(beat * 4 + lane), map_initial(beat * 4 + lane));
      end
    end
  endfunction

  function automatic logic [31:0] map_lookup(longint lpn);
    if (map_current.exists(lpn)) begin
      return map_current[lpn];
    end
    return map_initial(lpn);
  endfunction

  // ---------------------------------------------------------------------------
  // page shadow: which data a read of a page returns
  int page_state [logic [31:0]];
  int block_state [logic [23:0]];
  int page_pending [logic [31:0]];
  int block_pending [logic [23:0]];
  int next_program_id = 1;
  logic [63:0] program_data [int][$];

  function automatic int page_lookup(logic [31:0] pa);
    if (page_pending.exists(pa) || block_pending.exists(pa[31:8])) begin
      return PAGE_UNKNOWN;
    end
    if (page_state.exists(pa)) begin
      return page_state[pa];
    end
    if (block_state.exists(pa[31:8])) begin
      return block_state[pa[31:8]];
    end
    return PAGE_BLANK;
  endfunction

  function automatic void block_mark(logic [23:0] block, int state);
    logic [31:0] key;
    block_state[block] = state;
    if (page_state.first(key)) begin
      do begin
        if (key[31:8] == block) begin
          page_state.delete(key);
        end
      end while (page_state.next(key));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // load scoreboard
  typedef struct {
    longint lpn;
    int count;
    logic [31:0] pa [4];
    int state [4];
    bit alive [4];
    int xfer;
    int index;
    int allow_status;
    longint unsigned accept_cycle;
    realtime accept_time;
    int channel;
    bit reported;
    bit expect_hit;
    int generation;
    bit entered;
    bit hit_checked;
    bit seen_at_pins;
  } load_t;

  load_t loads [int];
  bit loads_expect_hit = 1'b0;
  int loads_accepted = 0;
  int codewords_good = 0;
  int codewords_cut = 0;
  int words_checked = 0;
  int next_tag = 1;

  // per channel, tags in the order their first word left
  int codeword_order [4][$];

  function automatic void add_candidate(ref load_t entry, input logic [31:0] pa);
    for (int k = 0; k < entry.count; k++) begin
      if (entry.pa[k] == pa) begin
        return;
      end
    end
    if (entry.count < 4) begin
      entry.pa[entry.count] = pa;
      entry.state[entry.count] = page_lookup(pa);
      entry.alive[entry.count] = 1'b1;
      entry.count++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Hit latency at the partitions' rd_ pins. A load is accepted on the edge
  // that writes it into the pipeline's pin register: the edge that takes it
  // at the port if req_ready is 1 after that edge, else the edge on which its
  // skid entry leaves, after which req_ready is 1 again. A load that the
  // cache model below calls a hit, and whose die has a queue credit, must be
  // at its partition's rd_ pins by the edge HIT_PIN_CYCLES after that edge;
  // the partition writes the die queue one edge later, within 7 cycles. The
  // pin events come from the probe that make bench-hit-latency runs beside
  // the bench, since sign-off's bench may not look inside the design.
  localparam int HIT_PIN_CYCLES = 6;
  localparam int CACHE_WAYS = 4;

  // The cache model. A line is known to be cached when a map update of it was
  // written through with no load of the line outstanding (so no fill can
  // still merge it), and no more than CACHE_WAYS lines of its bank and set
  // were touched since the core reset, so that none can have been evicted.
  int model_generation = 0;
  logic [31:0] cache_placed [longint];
  bit line_touched [longint];
  int set_lines [int];
  int line_outstanding [longint];
  int die_sent [int];
  int die_freed [int];
  int die_hits_in_flight [int];
  int die_others_in_flight [int];
  int hit_checks = 0;
  int hit_pin_cycles_max = 0;
  bit request_waiting = 1'b0;
  int request_waiting_tag;
  realtime previous_edge_time = 0.0;
  longint unsigned previous_edge_cycle = 0;

  function automatic void touch_line(longint lpn);
    longint line;
    line = lpn >>> 1;
    if (!line_touched.exists(line)) begin
      line_touched[line] = 1'b1;
      set_lines[int'(lpn & 64'h3FE)] = (set_lines.exists(int'(lpn & 64'h3FE)) ? set_lines[int'(lpn & 64'h3FE)] : 0) + 1;
    end
  endfunction

  function automatic int count_of(ref int counts [int], input int key);
    return counts.exists(key) ? counts[key] : 0;
  endfunction

  function automatic int pa_die(logic [31:0] pa);
    return 8 * int'(pa[31:30]) + int'(pa[29:27]);
  endfunction

  function automatic void hit_model_reset();
    model_generation++;
    cache_placed.delete();
    line_touched.delete();
    set_lines.delete();
    line_outstanding.delete();
    die_sent.delete();
    die_freed.delete();
    die_hits_in_flight.delete();
    die_others_in_flight.delete();
    request_waiting = 1'b0;
  endfunction

  function automatic void on_request_accept(logic [45:0] addr, logic [15:0] tag, longint unsigned cycle);
    load_t entry;
    longint lpn;
    lpn = longint'(addr[45:12]);
    entry.lpn = lpn;
    entry.count = 0;
    entry.xfer = xfer_words;
    entry.index = 0;
    entry.allow_status = 1;
    entry.accept_cycle = cycle;
    entry.accept_time = $realtime;
    entry.reported = 1'b0;
    entry.expect_hit = loads_expect_hit;
    entry.generation = model_generation;
    entry.entered = 1'b0;
    entry.hit_checked = 1'b0;
    entry.seen_at_pins = 1'b0;
    touch_line(lpn);
    add_candidate(entry, map_lookup(lpn));
    foreach (update_log[k]) begin
      if (update_log[k].lpn == lpn && cycle <= update_log[k].cycle + 8) begin
        add_candidate(entry, update_log[k].old_pa);
      end
    end
    if (map_alternative.exists(lpn)) begin
      add_candidate(entry, map_alternative[lpn]);
    end
    entry.channel = int'(entry.pa[0][31:30]);
    if (loads.exists(int'(tag))) begin
      fail($sformatf("bench reused tag %0d", tag));
    end
    loads[int'(tag)] = entry;
    loads_accepted++;
  endfunction

  function automatic void on_decoder_word(logic [63:0] data, logic [15:0] tag, logic last, logic [1:0] status);
    load_t entry;
    int alive_count;
    int key;
    key = int'(tag);
    if (discarded_loads.exists(key)) begin
      fail($sformatf("decoder word of tag %0d, a load taken in the edges after a core reset fell", tag));
      return;
    end
    if (!loads.exists(key)) begin
      fail($sformatf("decoder word with unknown tag %0d", tag));
      return;
    end
    entry = loads[key];
    if (entry.index == 0) begin
      codeword_order[entry.channel].push_back(key);
    end
    if (status != 2'd0) begin
      if (!last) begin
        fail($sformatf("tag %0d: status %0d without dec_last", tag, status));
      end
      if (status == 2'd3 || (entry.allow_status & (1 << status)) == 0) begin
        fail($sformatf("tag %0d: status %0d not allowed here (word %0d)", tag, status, entry.index));
      end
      codewords_cut++;
      loads.delete(key);
      return;
    end
    alive_count = 0;
    for (int k = 0; k < entry.count; k++) begin
      if (entry.alive[k] && entry.state[k] != PAGE_UNKNOWN) begin
        if (expected_word(entry.pa[k], entry.state[k], entry.index) !== data) begin
          entry.alive[k] = 1'b0;
        end
      end
      if (entry.alive[k]) begin
        alive_count++;
      end
    end
    if (alive_count == 0 && !entry.reported) begin
      entry.reported = 1'b1;
      fail($sformatf("tag %0d LPN %0h word %0d: data %h matches none of %0d PAs (first %h expects %h)%s",
                     tag, entry.lpn, entry.index, data, entry.count, entry.pa[0],
                     expected_word(entry.pa[0], entry.state[0], entry.index),
                     (expected_word(map_lookup(entry.lpn), page_lookup(map_lookup(entry.lpn)), entry.index) === data) ?
                     $sformatf(", but matches the LPN's current PA %h", map_lookup(entry.lpn)) : ""));
    end
    if (alive_count == 0) begin
      for (int k = 0; k < entry.count; k++) begin
        entry.alive[k] = 1'b1;
      end
    end
    words_checked++;
    if (last != (entry.index == entry.xfer - 1)) begin
      fail($sformatf("tag %0d: dec_last %0d on word %0d of %0d", tag, last, entry.index, entry.xfer));
    end
    entry.index++;
    if (last || entry.index >= entry.xfer) begin
      if (alive_count == 1 && map_alternative.exists(entry.lpn)) begin
        for (int k = 0; k < entry.count; k++) begin
          if (entry.alive[k]) begin
            map_current[entry.lpn] = entry.pa[k];
          end
        end
        map_alternative.delete(entry.lpn);
      end
      codewords_good++;
      loads.delete(key);
    end else begin
      loads[key] = entry;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // command scoreboard
  typedef struct {
    bit erase;
    int channel;
    int die;
    logic [31:0] pa;
    int allow_status;
    int program_id;
    realtime accept_time;
    bit confirmed;
    bit polled;
    bit keep;
  } operation_t;

  operation_t operations [int];
  int die_order [32][$];
  // programs and erases taken for each die since the last core reset; the
  // partition fills its slot ring in this order
  int slot_allocations [32];
  int completions_checked = 0;
  int completions_by_status [4];
  int map_updates_accepted = 0;
  int illegal_commands = 0;
  int fail_next_tag = -1;

  typedef struct {
    longint lpn;
    logic [31:0] pa;
  } pending_update_t;
  pending_update_t pending_updates [$];

  function automatic logic [95:0] command_word(logic [3:0] opcode, int tag, logic [31:0] pa, longint lpn);
    return {opcode, 16'(tag), pa, 34'(lpn), 10'd0};
  endfunction

  function automatic void on_command_accept(logic [95:0] data, longint unsigned cycle);
    logic [3:0] opcode;
    int tag;
    logic [31:0] pa;
    longint lpn;
    operation_t entry;
    update_log_t record;
    opcode = data[95:92];
    tag = int'(data[91:76]);
    pa = data[75:44];
    lpn = longint'(data[43:10]);
    case (opcode)
      4'd3: begin
        record.lpn = lpn;
        record.cycle = cycle;
        record.old_pa = map_lookup(lpn);
        update_log.push_back(record);
        if (update_log.size() > 64) begin
          void'(update_log.pop_front());
        end
        map_current[lpn] = pa;
        touch_line(lpn);
        // a load that missed or parked may take the update
        foreach (loads[key]) begin
          if (loads[key].lpn == lpn && loads[key].index == 0 && !loads[key].expect_hit) begin
            load_t waiting;
            waiting = loads[key];
            add_candidate(waiting, pa);
            loads[key] = waiting;
          end
        end
        pending_updates.push_back('{lpn: lpn, pa: pa});
        map_updates_accepted++;
      end
      4'd1, 4'd2: begin
        entry.erase = (opcode == 4'd2);
        entry.channel = int'(pa[31:30]);
        entry.die = int'(pa[29:27]);
        entry.pa = entry.erase ? {pa[31:8], 8'd0} : pa;
        entry.allow_status = (tag == fail_next_tag) ? ALLOW_FAIL : ALLOW_PASS;
        entry.program_id = 0;
        entry.accept_time = $realtime;
        entry.confirmed = 1'b0;
        entry.polled = 1'b0;
        entry.keep = 1'b0;
        if (entry.erase) begin
          block_mark(pa[31:8], PAGE_ERASED);
          block_pending[pa[31:8]] = block_pending.exists(pa[31:8]) ? block_pending[pa[31:8]] + 1 : 1;
        end else begin
          entry.program_id = tag;
          page_state[pa] = tag;
          page_pending[pa] = page_pending.exists(pa) ? page_pending[pa] + 1 : 1;
        end
        if (operations.exists(tag)) begin
          fail($sformatf("bench reused command tag %0d", tag));
        end
        operations[tag] = entry;
        die_order[pa_die_index(pa)].push_back(tag);
        slot_allocations[pa_die_index(pa)]++;
      end
      default: begin
        illegal_commands++;
      end
    endcase
  endfunction

  function automatic void release_pending(operation_t entry);
    if (entry.erase) begin
      if (block_pending.exists(entry.pa[31:8])) begin
        block_pending[entry.pa[31:8]]--;
        if (block_pending[entry.pa[31:8]] <= 0) begin
          block_pending.delete(entry.pa[31:8]);
        end
      end
    end else begin
      if (page_pending.exists(entry.pa)) begin
        page_pending[entry.pa]--;
        if (page_pending[entry.pa] <= 0) begin
          page_pending.delete(entry.pa);
        end
      end
    end
  endfunction

  // The bus shows which operation a die runs: its confirm command marks the
  // oldest waiting operation of that kind and row, and a status read of the
  // die after it means the block has gone on to finish it.
  function automatic bit confirm_matches(operation_t entry, bit erase, int row);
    if (entry.erase != erase) begin
      return 1'b0;
    end
    if (erase) begin
      return entry.pa[26:8] == 19'(row >> 8);
    end
    return entry.pa[26:0] == 27'(row);
  endfunction

  function automatic void on_confirm(int channel, int die, bit erase, int row);
    foreach (die_order[channel * 8 + die][k]) begin
      int tag;
      tag = die_order[channel * 8 + die][k];
      if (operations.exists(tag) && !operations[tag].confirmed && confirm_matches(operations[tag], erase, row)) begin
        operations[tag].confirmed = 1'b1;
        operations[tag].polled = 1'b0;
        break;
      end
    end
  endfunction

  function automatic void on_status_read(int channel, int die);
    foreach (die_order[channel * 8 + die][k]) begin
      int tag;
      tag = die_order[channel * 8 + die][k];
      if (operations.exists(tag) && operations[tag].confirmed) begin
        operations[tag].polled = 1'b1;
      end
    end
  endfunction

  function automatic void on_completion(logic [31:0] word);
    int tag;
    int status;
    operation_t entry;
    int die_index;
    tag = int'(word[15:0]);
    status = int'(word[25:24]);
    if (discarded_operations.exists(tag)) begin
      fail($sformatf("completion %h of tag %0d, taken in the edges after a core reset fell", word, tag));
      return;
    end
    if (!operations.exists(tag)) begin
      fail($sformatf("completion %h with unknown tag %0d", word, tag));
      return;
    end
    entry = operations[tag];
    if (word[20] != entry.erase) begin
      fail($sformatf("completion of tag %0d: kind %0d, expected %0d", tag, word[20], entry.erase));
    end
    if (int'(word[17:16]) != entry.channel) begin
      fail($sformatf("completion of tag %0d: channel %0d, expected %0d", tag, word[17:16], entry.channel));
    end
    if (status > 2 || (entry.allow_status & (1 << status)) == 0) begin
      fail($sformatf("completion of tag %0d: status %0d, allowed mask %0d", tag, status, entry.allow_status));
    end
    die_index = entry.channel * 8 + entry.die;
    if (die_order[die_index].size() == 0 || die_order[die_index][0] != tag) begin
      fail($sformatf("completion of tag %0d out of slot order on die %0d", tag, die_index));
    end
    foreach (die_order[die_index][k]) begin
      if (die_order[die_index][k] == tag) begin
        die_order[die_index].delete(k);
        break;
      end
    end
    release_pending(entry);
    if (status != 0) begin
      if (entry.erase) begin
        block_mark(entry.pa[31:8], PAGE_UNKNOWN);
      end else if (page_state.exists(entry.pa) && page_state[entry.pa] == tag) begin
        page_state[entry.pa] = PAGE_UNKNOWN;
      end
    end
    if (status <= 3) begin
      completions_by_status[status]++;
    end
    completions_checked++;
    operations.delete(tag);
  endfunction

  // ---------------------------------------------------------------------------
  // stimulus queues
  typedef struct {
    logic [45:0] addr;
    logic [15:0] tag;
  } request_t;
  request_t request_queue [$];
  logic [95:0] command_queue [$];
  logic [64:0] data_queue [$];

  bit enable_written = 1'b0;
  bit requests_held = 1'b0;
  longint unsigned last_request_cycle = 0;
  longint unsigned first_request_cycle = 0;
  int requests_taken = 0;
  int commands_taken = 0;
  int data_taken = 0;
  longint unsigned request_stall_cycles = 0;
  longint unsigned request_stall_run = 0;
  longint unsigned request_stall_longest = 0;
  longint unsigned last_command_cycle = 0;
  longint unsigned last_data_cycle = 0;

  // ready may not rise before software sets ENABLE after a core reset
  int reset_grace = 0;
  bit ready_reported = 1'b0;

  // The ready registers reset synchronously behind the reset synchronizer,
  // so a ready may stay 1 for the first five edges after core_rst_n falls
  // and must be 0 from the sixth. A transfer taken in those edges is
  // discarded by the reset.
  // hit-latency model, per load and per edge
  function automatic bit update_unwritten(longint lpn);
    foreach (pending_updates[k]) begin
      if (pending_updates[k].lpn == lpn) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void on_update_written(longint lpn, logic [31:0] pa);
    longint line;
    line = lpn >>> 1;
    if (cache_placed.exists(lpn) || !line_outstanding.exists(line) || line_outstanding[line] == 0) begin
      cache_placed[lpn] = pa;
    end
  endfunction

  // The accepting edge: the candidates are taken again as of that edge, and
  // the load is sorted into a checked hit or not.
  function automatic void on_request_enter(int tag, longint unsigned cycle, realtime edge_time);
    load_t entry;
    longint lpn;
    int die;
    if (!loads.exists(tag)) begin
      return;
    end
    entry = loads[tag];
    lpn = entry.lpn;
    entry.count = 0;
    add_candidate(entry, map_lookup(lpn));
    foreach (update_log[k]) begin
      if (update_log[k].lpn == lpn && cycle <= update_log[k].cycle + 8) begin
        add_candidate(entry, update_log[k].old_pa);
      end
    end
    if (map_alternative.exists(lpn)) begin
      add_candidate(entry, map_alternative[lpn]);
    end
    entry.channel = int'(entry.pa[0][31:30]);
    entry.accept_cycle = cycle;
    entry.accept_time = edge_time;
    entry.entered = 1'b1;
    die = pa_die(entry.pa[0]);
    entry.hit_checked = entry.count == 1 && cache_placed.exists(lpn) && cache_placed[lpn] == entry.pa[0]
                        && count_of(set_lines, int'(lpn & 64'h3FE)) <= CACHE_WAYS && !update_unwritten(lpn)
                        && count_of(die_others_in_flight, die) == 0
                        && count_of(die_sent, die) - count_of(die_freed, die) + count_of(die_hits_in_flight, die)
                           <= RQ_DEPTH - 4;
    if (entry.hit_checked) begin
      die_hits_in_flight[die] = count_of(die_hits_in_flight, die) + 1;
    end else begin
      for (int k = 0; k < entry.count; k++) begin
        die_others_in_flight[pa_die(entry.pa[k])] = count_of(die_others_in_flight, pa_die(entry.pa[k])) + 1;
      end
    end
    line_outstanding[lpn >>> 1] = (line_outstanding.exists(lpn >>> 1) ? line_outstanding[lpn >>> 1] : 0) + 1;
    loads[tag] = entry;
  endfunction

  function automatic void on_read_port_event(read_port_event_t event_record);
    load_t entry;
    int die;
    int taken_cycles;
    die = 8 * event_record.channel + event_record.die;
    if (event_record.credit) begin
      die_freed[die] = count_of(die_freed, die) + 1;
      return;
    end
    die_sent[die] = count_of(die_sent, die) + 1;
    if (!loads.exists(event_record.tag)) begin
      return;
    end
    entry = loads[event_record.tag];
    if (entry.generation != model_generation || !entry.entered || entry.seen_at_pins) begin
      return;
    end
    entry.seen_at_pins = 1'b1;
    line_outstanding[entry.lpn >>> 1]--;
    if (entry.hit_checked) begin
      die_hits_in_flight[pa_die(entry.pa[0])]--;
      taken_cycles = int'((event_record.time_ns - entry.accept_time) / core_period);
      hit_checks++;
      if (taken_cycles > hit_pin_cycles_max) begin
        hit_pin_cycles_max = taken_cycles;
      end
      if (taken_cycles > HIT_PIN_CYCLES) begin
        fail($sformatf("hit of tag %0d (LPN %0h) reached the rd_ pins of channel %0d %0d cycles after its accepting edge, %0d at most",
                       event_record.tag, entry.lpn, event_record.channel, taken_cycles, HIT_PIN_CYCLES));
      end
    end else begin
      for (int k = 0; k < entry.count; k++) begin
        die_others_in_flight[pa_die(entry.pa[k])]--;
      end
    end
    loads[event_record.tag] = entry;
  endfunction

  // per edge, before the transfers of that edge are taken
  function automatic void request_port_edge(longint unsigned cycle);
    if (!core_rst_n) begin
      hit_model_reset();
    end else if (request_waiting && req_ready === 1'b1) begin
      on_request_enter(request_waiting_tag, previous_edge_cycle, previous_edge_time);
      request_waiting = 1'b0;
    end
    while (read_port_events.size() > 0) begin
      on_read_port_event(read_port_events.pop_front());
    end
    previous_edge_time = $realtime;
    previous_edge_cycle = cycle;
  endfunction

  function automatic void check_hits_done();
    foreach (loads[tag]) begin
      if (loads[tag].generation == model_generation && loads[tag].hit_checked && !loads[tag].seen_at_pins) begin
        fail($sformatf("hit of tag %0d never reached the rd_ pins", tag));
      end
    end
    if (read_port_probes == 0) begin
      $display("note: no probe on the partitions' rd_ pins, so hits are not timed here; make bench-hit-latency times them");
      return;
    end
    $display("FIGURE hit_checks %0d", hit_checks);
    $display("FIGURE hit_to_rd_pins_max_cycles %0d", hit_pin_cycles_max);
  endfunction

  localparam int READY_RESET_EDGES = 5;

  // the valids stay up for this many edges after core_rst_n falls
  int reset_valid_edges = READY_RESET_EDGES + 1;
  bit reset_flushed = 1'b1;
  int reset_edge_transfers = 0;
  int reset_edge_offers = 0;
  bit discarded_loads [int];
  bit discarded_operations [int];

  task automatic check_ready_rules();
    reset_grace = core_rst_n ? 0 : reset_grace + 1;
    if (reset_grace == 1) begin
      ready_reported = 1'b0;
    end
    if ((req_ready === 1'b1 || cmd_ready === 1'b1 || pd_ready === 1'b1) && !ready_reported &&
        ((!core_rst_n && reset_grace > READY_RESET_EDGES) || (core_rst_n && !enable_written))) begin
      ready_reported = 1'b1;
      fail($sformatf("a ready is 1 %s (req %b cmd %b pd %b)", core_rst_n ? "before ENABLE" : "in core reset",
                     req_ready, cmd_ready, pd_ready));
    end
    if (!core_rst_n && ready_reported && reset_grace > 1 && req_ready !== 1'b1 && cmd_ready !== 1'b1 &&
        pd_ready !== 1'b1 && reset_grace < 1000) begin
      $display("[%0t] the readies fell %0d edges after the core reset was asserted", $realtime, reset_grace);
      reset_grace = 1000;
    end
  endtask

  always begin
    bit request_fire;
    bit command_fire;
    bit data_fire;
    @(posedge core_clk);
    check_ready_rules();
    request_port_edge(core_cycle);
    request_fire = req_valid && req_ready === 1'b1;
    command_fire = cmd_valid && cmd_ready === 1'b1;
    data_fire = pd_valid && pd_ready === 1'b1;
    if ((req_valid || cmd_valid || pd_valid) && !core_rst_n && reset_grace <= READY_RESET_EDGES) begin
      reset_edge_offers++;
    end
    if ((request_fire || command_fire || data_fire) && !core_rst_n) begin
      reset_edge_transfers++;
      $display("[%0t] transfer taken %0d edges after the core reset fell (req %b cmd %b pd %b)", $realtime,
               reset_grace, request_fire, command_fire, data_fire);
      if (request_fire) begin
        discarded_loads[int'(req_tag)] = 1'b1;
      end
      if (command_fire && cmd_data[95:92] inside {4'd1, 4'd2}) begin
        discarded_operations[int'(cmd_data[91:76])] = 1'b1;
      end
    end
    if (request_fire && core_rst_n) begin
      on_request_accept(req_addr, req_tag, core_cycle);
      request_waiting = 1'b1;
      request_waiting_tag = int'(req_tag);
      if (requests_taken == 0) begin
        first_request_cycle = core_cycle;
      end
      last_request_cycle = core_cycle;
      requests_taken++;
      request_stall_run = 0;
    end else if (req_valid) begin
      request_stall_cycles++;
      request_stall_run++;
      if (request_stall_run > request_stall_longest) begin
        request_stall_longest = request_stall_run;
      end
    end
    if (command_fire && core_rst_n) begin
      on_command_accept(cmd_data, core_cycle);
      last_command_cycle = core_cycle;
      commands_taken++;
    end
    if (data_fire && core_rst_n) begin
      last_data_cycle = core_cycle;
      data_taken++;
    end
    @(negedge core_clk);
    // the stimulus offered at the reset is withdrawn once its edges are over
    if (!core_rst_n && !reset_flushed && reset_grace >= reset_valid_edges) begin
      reset_flushed = 1'b1;
      flush_stimulus();
      drop_valids();
      request_fire = 1'b0;
      command_fire = 1'b0;
      data_fire = 1'b0;
    end
    if (request_fire) begin
      void'(request_queue.pop_front());
    end
    if (command_fire) begin
      void'(command_queue.pop_front());
    end
    if (data_fire) begin
      void'(data_queue.pop_front());
    end
    if (!req_valid || request_fire) begin
      if (request_queue.size() > 0 && !requests_held) begin
        req_valid = 1'b1;
        req_addr = request_queue[0].addr;
        req_tag = request_queue[0].tag;
      end else begin
        req_valid = 1'b0;
      end
    end
    if (!cmd_valid || command_fire) begin
      cmd_valid = command_queue.size() > 0;
      if (command_queue.size() > 0) begin
        cmd_data = command_queue[0];
      end
    end
    if (!pd_valid || data_fire) begin
      pd_valid = data_queue.size() > 0;
      if (data_queue.size() > 0) begin
        pd_data = data_queue[0][63:0];
        pd_last = data_queue[0][64];
      end
    end
  end

  function automatic void flush_stimulus();
    request_queue.delete();
    command_queue.delete();
    data_queue.delete();
  endfunction

  task automatic drop_valids();
    req_valid = 1'b0;
    cmd_valid = 1'b0;
    pd_valid = 1'b0;
  endtask

  // Tags are a bijection of a count, so that every tag bit toggles. Values
  // below 16'h0800 stay free for the case files' tags, and 16'hFFFF is the
  // map updates' tag.
  function automatic int tag_value(int count);
    return int'(16'(count * 16'h9E37 + 16'h5A3C));
  endfunction

  function automatic int tag_count_after(int count);
    while (tag_value(count) < 16'h0800 || tag_value(count) == 16'hFFFF) begin
      count++;
    end
    return count;
  endfunction

  // the tag that the next new_tag gives
  function automatic int peek_tag();
    return tag_value(tag_count_after(next_tag));
  endfunction

  function automatic int new_tag();
    int tag;
    next_tag = tag_count_after(next_tag);
    tag = tag_value(next_tag);
    next_tag++;
    if (next_tag > 16'hFFF0) begin
      next_tag = 1;
    end
    return tag;
  endfunction

  function automatic int load(longint lpn);
    int tag;
    tag = new_tag();
    dram_define(lpn);
    request_queue.push_back('{addr: {34'(lpn), 12'h5A5}, tag: 16'(tag)});
    return tag;
  endfunction

  function automatic void map_update(longint lpn, logic [31:0] pa);
    dram_define(lpn);
    command_queue.push_back(command_word(4'd3, 16'hFFFF, pa, lpn));
  endfunction

  function automatic int program_page(logic [31:0] pa, bit data_first);
    int tag;
    tag = new_tag();
    program_data[tag] = {};
    for (int i = 0; i < xfer_words; i++) begin
      program_data[tag].push_back(prog_word(tag, i));
    end
    if (data_first) begin
      push_program_data(tag);
    end
    command_queue.push_back(command_word(4'd1, tag, pa, 0));
    if (!data_first) begin
      push_program_data(tag);
    end
    return tag;
  endfunction

  function automatic void push_program_data(int tag);
    for (int i = 0; i < xfer_words; i++) begin
      data_queue.push_back({i == xfer_words - 1, prog_word(tag, i)});
    end
  endfunction

  function automatic int erase_block(logic [31:0] pa);
    int tag;
    tag = new_tag();
    command_queue.push_back(command_word(4'd2, tag, pa, 0));
    return tag;
  endfunction

  // ---------------------------------------------------------------------------
  // decoder sink
  int decoder_mode = 0;
  int decoder_ready_percent = 100;
  bit decoder_hold = 1'b0;
  bit decoder_seen_valid = 1'b0;
  logic [82:0] decoder_last_word;
  longint unsigned decoder_words = 0;
  bit decoder_ignore = 1'b0;

  always begin
    bit fire;
    @(posedge core_clk);
    fire = dec_valid === 1'b1 && dec_ready;
    if (core_rst_n && !decoder_ignore) begin
      if (decoder_seen_valid && dec_valid !== 1'b1) begin
        fail("dec_valid fell before its transfer");
      end
      if (decoder_seen_valid && dec_valid === 1'b1 &&
          {dec_status, dec_data, dec_tag, dec_last} !== decoder_last_word) begin
        fail("decoder word changed while dec_valid waited");
      end
      if (fire) begin
        on_decoder_word(dec_data, dec_tag, dec_last, dec_status);
        decoder_words++;
      end
    end
    decoder_seen_valid = core_rst_n && dec_valid === 1'b1 && !dec_ready;
    decoder_last_word = {dec_status, dec_data, dec_tag, dec_last};
    @(negedge core_clk);
    if (decoder_hold) begin
      dec_ready = 1'b0;
    end else if (decoder_ready_percent >= 100) begin
      dec_ready = 1'b1;
    end else begin
      dec_ready = ($urandom_range(99) < decoder_ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // AXI port checks
  typedef struct {
    logic [39:0] addr;
    logic [3:0] id;
  } axi_write_t;
  axi_write_t write_addresses [$];
  logic [127:0] write_data [$];
  logic [15:0] write_strobes [$];
  bit [15:0] read_outstanding = '0;
  bit [15:0] write_outstanding = '0;
  logic [35:0] write_beat [16];
  logic [39:0] write_entry [16];
  int axi_reads_seen = 0;
  int axi_writes_seen = 0;
  int axi_fills_seen = 0;
  int core_reset_cycles = 0;
  event axi_read_data_event;

  function automatic int count_bits(bit [15:0] value);
    int total;
    total = 0;
    for (int k = 0; k < 16; k++) begin
      total += value[k];
    end
    return total;
  endfunction

  function automatic void match_update_write();
    axi_write_t address;
    logic [127:0] data;
    logic [15:0] strobe;
    longint lpn;
    logic [31:0] pa;
    logic [39:0] offset;
    bit found;
    address = write_addresses.pop_front();
    data = write_data.pop_front();
    strobe = write_strobes.pop_front();
    offset = address.addr - MAP_BASE;
    if (address.addr < MAP_BASE || offset[1:0] != 2'd0) begin
      fail($sformatf("AXI write to %h is not a map entry", address.addr));
      return;
    end
    lpn = longint'(offset >> 2);
    if (strobe != (16'hF << (4 * lpn[1:0]))) begin
      fail($sformatf("AXI write to %h: strobe %h", address.addr, strobe));
    end
    pa = data[32 * lpn[1:0] +: 32];
    found = 1'b0;
    foreach (pending_updates[k]) begin
      if (pending_updates[k].lpn == lpn && pending_updates[k].pa == pa) begin
        pending_updates.delete(k);
        on_update_written(lpn, pa);
        found = 1'b1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("AXI write of LPN %0h PA %h matches no accepted map update", lpn, pa));
    end
  endfunction

  always begin
    @(posedge core_clk);
    if (!core_rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 2 && (axi_arvalid === 1'b1 || axi_awvalid === 1'b1 || axi_wvalid === 1'b1)) begin
        fail("AXI valid high during core reset");
      end
      read_outstanding = '0;
      write_outstanding = '0;
      write_addresses.delete();
      write_data.delete();
      write_strobes.delete();
    end else begin
      core_reset_cycles = 0;
      if (axi_rready !== 1'b1 || axi_bready !== 1'b1) begin
        if (enable_written) begin
          fail("RREADY or BREADY low out of reset");
        end
      end
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        axi_reads_seen++;
        if (axi_arlen != 8'd0 || axi_arsize != 3'd4 || axi_arburst != 2'd1 || axi_araddr[3:0] != 4'd0) begin
          fail($sformatf("AR fields: len %0d size %0d burst %0d addr %h", axi_arlen, axi_arsize, axi_arburst, axi_araddr));
        end
        if (axi_araddr < MAP_BASE) begin
          fail($sformatf("AR address %h below the map base", axi_araddr));
        end
        if (read_outstanding[axi_arid]) begin
          fail($sformatf("ARID %0d reused while outstanding", axi_arid));
        end
        read_outstanding[axi_arid] = 1'b1;
        for (int k = 0; k < 16; k++) begin
          if (write_outstanding[k] && write_beat[k] == axi_araddr[39:4]) begin
            fail($sformatf("AR of beat %h while a write of it is unanswered", axi_araddr));
          end
        end
        foreach (write_addresses[k]) begin
          if (write_addresses[k].addr[39:4] == axi_araddr[39:4]) begin
            fail($sformatf("AR of beat %h while a write of it is offered", axi_araddr));
          end
        end
        if (count_bits(read_outstanding) > 16) begin
          fail("more than MSHRS reads outstanding");
        end
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        axi_fills_seen++;
        read_outstanding[axi_rid] = 1'b0;
        -> axi_read_data_event;
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
        axi_writes_seen++;
        if (axi_awlen != 8'd0 || axi_awsize != 3'd2 || axi_awburst != 2'd1 || axi_awaddr[1:0] != 2'd0) begin
          fail($sformatf("AW fields: len %0d size %0d burst %0d addr %h", axi_awlen, axi_awsize, axi_awburst, axi_awaddr));
        end
        if (write_outstanding[axi_awid]) begin
          fail($sformatf("AWID %0d reused while outstanding", axi_awid));
        end
        // writes of different IDs may land in any order, so a second write
        // of one entry must wait for the answer to the first
        for (int k = 0; k < 16; k++) begin
          if (write_outstanding[k] && write_entry[k] == axi_awaddr &&
              !(axi_bvalid === 1'b1 && axi_bready === 1'b1 && axi_bid == 4'(k))) begin
            fail($sformatf("AW of entry %h while write ID %0d of it is unanswered", axi_awaddr, k));
          end
        end
        write_outstanding[axi_awid] = 1'b1;
        write_beat[axi_awid] = axi_awaddr[39:4];
        write_entry[axi_awid] = axi_awaddr;
        write_addresses.push_back('{addr: axi_awaddr, id: axi_awid});
        if (count_bits(write_outstanding) > 8) begin
          fail("more than WRITES writes outstanding");
        end
      end
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        if (axi_wlast !== 1'b1) begin
          fail("WLAST 0 on a single-beat write");
        end
        write_data.push_back(axi_wdata);
        write_strobes.push_back(axi_wstrb);
      end
      while (write_addresses.size() > 0 && write_data.size() > 0) begin
        match_update_write();
      end
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        write_outstanding[axi_bid] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // flash bus monitor: decodes each channel's bus cycles at the falling
  // forwarded edge, half a cycle after the outputs change
  typedef struct {
    int kind;
    int die;
    int row;
    realtime time_ns;
  } bus_event_t;

  localparam int EVENT_ARRAY_READ = 0;
  localparam int EVENT_DATA_OUT = 1;
  localparam int EVENT_PROGRAM = 2;
  localparam int EVENT_ERASE = 3;
  localparam int EVENT_STATUS = 4;
  localparam int EVENT_SUSPEND = 5;
  localparam int EVENT_RESUME = 6;
  localparam int EVENT_DATA_IN = 7;

  bit trace_bus = 1'b0;
  initial trace_bus = $test$plusargs("trace_bus");
  bus_event_t bus_events [4][$];
  int bus_event_count [4][8];
  int data_in_beats [4];
  int data_out_requests [4];
  int suspends_since_confirm [32];
  bit monitor_record = 1'b0;
  int status_between_codewords [4];

  // Die timers: a program or erase is polled when its busy time, counted
  // from the issue event in units of 64 core cycles, has run out, so the
  // block must not leave the die unpolled past that time with its channel's
  // bus idle. The deadline allows two units for the timer's rounding and
  // the issue event's crossing; after a resume it allows the suspend time and
  // the whole busy time again. The bus may stay idle longer only while the
  // decoder holds words back or a receive reset holds status reads.
  localparam int POLL_IDLE_CYCLES = 60;
  realtime work_deadline [32];
  bit work_pending [32];
  int work_units [32];
  realtime bus_active_at [4];
  realtime status_hold_at [4];
  int late_polls = 0;

  function automatic void track_work_timer(int channel, int kind, int die);
    int index;
    index = channel * 8 + die;
    case (kind)
      EVENT_PROGRAM, EVENT_ERASE: begin
        work_units[index] = (kind == EVENT_ERASE) ? t_erase : t_prog;
        work_pending[index] = 1'b1;
        work_deadline[index] = $realtime + ((work_units[index] + 2) * 64 + 20) * core_period;
      end
      EVENT_SUSPEND: work_deadline[index] = 0.0;
      EVENT_RESUME: begin
        if (work_pending[index]) begin
          work_deadline[index] = $realtime + ((t_suspend + work_units[index] + 3) * 64 + 20) * core_period;
        end
      end
      EVENT_STATUS: begin
        work_pending[index] = 1'b0;
        work_deadline[index] = 0.0;
      end
      default: begin
      end
    endcase
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_poll_deadline
    always @(negedge rxrst_n[n] or posedge rxrst_n[n]) begin
      status_hold_at[n] = $realtime;
    end

    always @(posedge core_clk) begin
      realtime quiet_from;
      if (tx_ctrl[n][0] !== 1'b1) begin
        bus_active_at[n] = $realtime;
      end
      if (dec_valid === 1'b1 && dec_ready !== 1'b1) begin
        status_hold_at[n] = $realtime;
      end
      if (rxrst_n[n] !== 1'b1 || txrst_n[n] !== 1'b1 || core_rst_n !== 1'b1) begin
        status_hold_at[n] = $realtime;
      end
      for (int d = 0; d < 8; d++) begin
        if (work_deadline[n * 8 + d] > 0.0 && $realtime > work_deadline[n * 8 + d]) begin
          quiet_from = work_deadline[n * 8 + d];
          if (bus_active_at[n] > quiet_from) begin
            quiet_from = bus_active_at[n];
          end
          if (status_hold_at[n] > quiet_from) begin
            quiet_from = status_hold_at[n];
          end
          if ($realtime - quiet_from > POLL_IDLE_CYCLES * core_period) begin
            fail($sformatf("channel %0d die %0d: program or erase (%0d units) not polled by its busy time, bus idle",
                           n, d, work_units[n * 8 + d]));
            late_polls++;
            work_deadline[n * 8 + d] = 0.0;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arbiter order, from the partition's own pins and the bus. A probe bound
  // into each partition reports reads and commands as they arrive at the rd_
  // and pe_ pins, the first word of each page at pd_, each freed read-queue
  // entry at crd_rd_ (which the partition returns a fixed three edges after
  // the decision that grants the array read) and each completion at cpl_. The
  // arrival counts of reads and commands are the ages of the interface's
  // Ordering table. Grants reach the bus in grant order, one bus sequence
  // each. At any grant at most GRANTS_AHEAD earlier grants are still in the
  // operation register, the FIFO or the sequencer, so a grant came after the
  // bus sequence GRANTS_AHEAD places before its own.
  localparam int GRANTS_AHEAD = 7;
  localparam int READ_WINDOW = 512;
  localparam int WORK_WINDOW = 128;
  // pin to queue head and age matrix
  localparam int HEAD_CYCLES = 6;
  // pin to slot readiness and age matrix
  localparam int SLOT_CYCLES = 12;
  // last data-out request on the bus to the die idle and its matrix row current
  localparam int DONE_CYCLES = 16;
  // a decoder hold or receive reset to the grant-order FIFO having room again
  localparam int HOLD_CYCLES = 400;
  localparam realtime NEVER = 1.0e15;

  typedef struct {
    int tag;
    int die;
    bit erase;
    longint stamp;
    realtime arrived;
    bit certain;
    bit granted;
    longint reads_ahead;
    longint rank;
  } slot_entry_t;

  typedef struct {
    longint stamp;
    realtime arrived;
  } read_entry_t;

  slot_entry_t open_slots [4][$];
  longint command_arrivals [4];
  longint program_arrivals [4];
  longint programs_granted [4];
  realtime program_granted_at [4];
  realtime page_begun_at [4][$];
  bit programs_unsure [4];

  read_entry_t queued_reads [32][$];
  longint read_arrivals [4];
  longint reads_popped [32];
  longint reads_ended [32];
  realtime popped_at [32];
  realtime read_ended_at [32];
  realtime completed_at [32];
  bit die_polled [32];

  realtime sequence_notes [4][$];
  realtime epoch_start [4];
  realtime urgent_at [4];
  bit order_off [4];

  longint inflight_read [32];
  realtime array_read_at [32];
  bit data_out_seen [32];
  longint data_outs_noted [32];

  typedef struct {
    int die;
    longint stamp;
    int older_die;
    longint older_stamp;
    longint older_data_outs;
  } data_out_check_t;

  data_out_check_t data_out_checks [4][$];

  realtime suspended_since [32];
  realtime suspend_settled_at [32];
  realtime resumable_at [32];
  bit die_reading [32];

  bit trace_order = 1'b0;
  initial trace_order = $test$plusargs("trace_order");
  int read_order_pairs = 0;
  int work_order_pairs = 0;
  int read_order_misses = 0;
  int work_order_misses = 0;
  int program_interval_misses = 0;

  function automatic realtime later(realtime a, realtime b);
    return (a > b) ? a : b;
  endfunction

  function automatic int first_slot(int channel, int die);
    foreach (open_slots[channel][k]) begin
      if (open_slots[channel][k].die == die) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int first_waiting_slot(int channel, int die);
    foreach (open_slots[channel][k]) begin
      if (open_slots[channel][k].die == die && !open_slots[channel][k].granted) begin
        return k;
      end
    end
    return -1;
  endfunction

  // the earliest time that the grant of the bus sequence now seen can have
  // been made: after the sequence GRANTS_AHEAD places before it, after the
  // reset and after the last poll, which every read and work grant waits for
  function automatic realtime grant_bound(int channel);
    realtime bound;
    bound = later(epoch_start[channel], urgent_at[channel]);
    if (sequence_notes[channel].size() >= GRANTS_AHEAD) begin
      bound = later(bound, sequence_notes[channel][sequence_notes[channel].size() - GRANTS_AHEAD]);
    end
    return bound;
  endfunction

  // Time from which a die surely requests its front program work (before
  // the holds that a whole class shares), or NEVER. With any_head the resume
  // of a die that has reads queued counts too, as it does once PROG_EVERY is
  // due; without it only a resume with no read queued does.
  function automatic realtime work_request_since(int channel, int die, bit any_head);
    int index;
    int k;
    realtime since;
    slot_entry_t entry;
    index = channel * 8 + die;
    k = first_slot(channel, die);
    if (k < 0 || order_off[channel] || !die_polled[index]) begin
      return NEVER;
    end
    entry = open_slots[channel][k];
    if (!entry.certain) begin
      return NEVER;
    end
    if (entry.granted) begin
      if (suspended_since[index] > 0.0) begin
        if (die_reading[index] || reads_popped[index] != reads_ended[index]) begin
          return NEVER;
        end
        since = resumable_at[index];
        if (!any_head) begin
          if (queued_reads[index].size() > 0) begin
            return NEVER;
          end
          since = later(since, popped_at[index] + HEAD_CYCLES * core_period);
        end
        return since;
      end
      if (work_deadline[index] > 0.0) begin
        return later(work_deadline[index], status_hold_at[channel] + HOLD_CYCLES * core_period);
      end
      return NEVER;
    end
    if (reads_popped[index] != reads_ended[index]) begin
      return NEVER;
    end
    since = later(entry.arrived + SLOT_CYCLES * core_period, read_ended_at[index] + DONE_CYCLES * core_period);
    since = later(since, completed_at[index] + SLOT_CYCLES * core_period);
    if (entry.erase) begin
      if (reads_popped[index] < entry.reads_ahead) begin
        return NEVER;
      end
    end else begin
      if (programs_unsure[channel] || entry.rank != programs_granted[channel]
          || page_begun_at[channel].size() <= entry.rank) begin
        return NEVER;
      end
      since = later(since, page_begun_at[channel][entry.rank] + SLOT_CYCLES * core_period);
      since = later(since, program_granted_at[channel] + SLOT_CYCLES * core_period);
    end
    return since;
  endfunction

  // Reads: at each array-read grant, no other idle die may hold an older
  // queue head whose place in the read age matrix was settled. A die with
  // any slot open is left out, since a program-work grant to it may still
  // be on its way to the bus. No other die may have had its data-out ready
  // for an older read either: such a data-out must reach the bus before
  // this array read does, which the bus shows (check_data_out_order).
  function automatic void check_read_order(int channel, int die, realtime freed);
    int index;
    realtime decision;
    realtime settled;
    read_entry_t winner;
    index = channel * 8 + die;
    if (order_off[channel] || queued_reads[index].size() == 0) begin
      return;
    end
    decision = freed - 3.0 * core_period;
    winner = queued_reads[index][0];
    settled = later(read_ended_at[index] + DONE_CYCLES * core_period,
                    later(winner.arrived, popped_at[index]) + HEAD_CYCLES * core_period);
    if (trace_order) begin
      $display("[%0t] order %0d: read of die %0d (%0d) freed, decision %0.1f, settled %0.1f", $realtime, channel,
               die, winner.stamp, decision, settled);
      for (int d = 0; d < 8; d++) begin
        $display("    die %0d: %0d queued, slot %0d, polled %0d, popped %0d, ended %0d", d,
                 queued_reads[channel * 8 + d].size(), first_slot(channel, d), die_polled[channel * 8 + d],
                 reads_popped[channel * 8 + d], reads_ended[channel * 8 + d]);
      end
    end
    if (settled > decision || !die_polled[index]) begin
      return;
    end
    for (int d = 0; d < 8; d++) begin
      int other;
      realtime ready;
      other = channel * 8 + d;
      if (d == die || reads_popped[other] != reads_ended[other] + 1 || array_read_at[other] == 0.0
          || data_out_seen[other] || !die_polled[other]) begin
        continue;
      end
      ready = later(array_read_at[other] + ((t_read + 2) * 64 + 20) * core_period,
                    status_hold_at[channel] + HOLD_CYCLES * core_period);
      if (ready <= decision - 2.0 * core_period && inflight_read[other] < winner.stamp
          && winner.stamp - inflight_read[other] < READ_WINDOW) begin
        data_out_checks[channel].push_back('{die: die, stamp: winner.stamp, older_die: d,
                                             older_stamp: inflight_read[other],
                                             older_data_outs: data_outs_noted[other]});
      end
    end
    for (int d = 0; d < 8; d++) begin
      int other;
      read_entry_t head;
      other = channel * 8 + d;
      if (d == die || queued_reads[other].size() == 0 || first_slot(channel, d) >= 0 || !die_polled[other]
          || reads_popped[other] != reads_ended[other]) begin
        continue;
      end
      head = queued_reads[other][0];
      settled = later(read_ended_at[other] + DONE_CYCLES * core_period,
                      later(head.arrived, popped_at[other]) + HEAD_CYCLES * core_period);
      settled = later(settled, completed_at[other] + SLOT_CYCLES * core_period);
      if (trace_order) begin
        $display("[%0t] order %0d: read of die %0d (%0d) against die %0d (%0d), settled %0.1f", $realtime, channel,
                 die, winner.stamp, d, head.stamp, settled);
      end
      if (settled > decision || winner.stamp - head.stamp >= READ_WINDOW) begin
        continue;
      end
      if (head.stamp < winner.stamp) begin
        fail($sformatf("channel %0d: the read of die %0d (arrival %0d) was granted before the older read of die %0d (arrival %0d)",
                       channel, die, winner.stamp, d, head.stamp));
        read_order_misses++;
      end else begin
        read_order_pairs++;
      end
    end
  endfunction

  function automatic void check_data_out_order(int channel, int die);
    for (int k = data_out_checks[channel].size() - 1; k >= 0; k--) begin
      data_out_check_t entry;
      entry = data_out_checks[channel][k];
      if (entry.die == die) begin
        if (data_outs_noted[channel * 8 + entry.older_die] == entry.older_data_outs) begin
          fail($sformatf("channel %0d: the array read of die %0d (arrival %0d) was granted before the data-out of the older read of die %0d (arrival %0d)",
                         channel, die, entry.stamp, entry.older_die, entry.older_stamp));
          read_order_misses++;
        end else begin
          read_order_pairs++;
        end
        data_out_checks[channel].delete(k);
      end
    end
  endfunction

  // Program work: at each program, erase, resume or status read of program
  // work on the bus, no other die may have had older program work requested
  // since before the earliest time of this grant.
  function automatic void check_work_order(int channel, int die, int kind, longint stamp);
    realtime bound;
    bound = grant_bound(channel);
    for (int d = 0; d < 8; d++) begin
      int k;
      realtime since;
      longint other_stamp;
      if (d == die) begin
        continue;
      end
      k = first_slot(channel, d);
      if (k < 0) begin
        continue;
      end
      since = work_request_since(channel, d, 1'b0);
      other_stamp = open_slots[channel][k].stamp;
      if (trace_order) begin
        $display("[%0t] order %0d: work %0d of die %0d (%0d) against die %0d (%0d), since %0.1f, bound %0.1f", $realtime,
                 channel, kind, die, stamp, d, other_stamp, since, bound);
      end
      if (since > bound || stamp - other_stamp >= WORK_WINDOW) begin
        continue;
      end
      if (other_stamp < stamp) begin
        fail($sformatf("channel %0d: program work %0d of die %0d (command %0d) was granted before the older program work of die %0d (command %0d)",
                       channel, kind, die, stamp, d, other_stamp));
        work_order_misses++;
      end else begin
        work_order_pairs++;
      end
    end
  endfunction

  // PROG_EVERY: while program work waits, it gets one grant in every
  // PROG_EVERY grants of the channel. A die whose program or erase is
  // suspended waits from the end of the suspend, also while it reads. The
  // count of read-class sequences runs while some die surely waits, so that
  // every sequence after the first GRANTS_AHEAD was granted while the
  // block's own count ran. Once PROG_EVERY - 1 of those have gone by, a
  // read-class grant fails if program work was surely requested at its
  // earliest time.
  int reads_while_work_waits [4];

  function automatic bit work_waits(int channel);
    for (int d = 0; d < 8; d++) begin
      int index;
      index = channel * 8 + d;
      if (suspended_since[index] > 0.0 && $realtime > suspend_settled_at[index] && !order_off[channel]) begin
        return 1'b1;
      end
      if (work_request_since(channel, d, 1'b1) <= $realtime) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_program_interval(int channel);
    realtime bound;
    reads_while_work_waits[channel]++;
    if (reads_while_work_waits[channel] <= prog_every - 1 + GRANTS_AHEAD) begin
      return;
    end
    bound = grant_bound(channel);
    for (int d = 0; d < 8; d++) begin
      if (work_request_since(channel, d, 1'b1) <= bound) begin
        fail($sformatf("channel %0d: %0d read grants in a row while program work of die %0d waits (PROG_EVERY %0d)",
                       channel, reads_while_work_waits[channel], d, prog_every));
        program_interval_misses++;
        reads_while_work_waits[channel] = 0;
        return;
      end
    end
  endfunction

  // The same at an array-read grant, which the pins time exactly: once the
  // count has run out, no array read may be granted while program work is
  // surely requested.
  function automatic void check_interval_at_read(int channel, int die, realtime decision);
    if (reads_while_work_waits[channel] <= prog_every - 1 + GRANTS_AHEAD) begin
      return;
    end
    for (int d = 0; d < 8; d++) begin
      if (work_request_since(channel, d, 1'b1) <= decision) begin
        fail($sformatf("channel %0d: an array read of die %0d granted after %0d read grants in a row while program work of die %0d waits (PROG_EVERY %0d)",
                       channel, die, reads_while_work_waits[channel], d, prog_every));
        program_interval_misses++;
        reads_while_work_waits[channel] = 0;
        return;
      end
    end
  endfunction

  // Starvation: once the count has run out, the die of the oldest waiting
  // program work takes no further array read until that work is granted.
  // From the ports and the bus, the oldest open program or erase of a
  // channel, in the order that the command port took them, may see at most
  // PROG_EVERY + GRANTS_AHEAD array reads of its own die while it surely
  // waits: a suspended one from the end of its suspend, an erase from
  // SLOT_CYCLES after it was taken. An erase also lets pass the reads queued
  // ahead of it when it reached its slot, at most a full queue, since the
  // command router holds it while loads of its die are being translated.
  int front_tag [32];
  int front_reads [32];
  int front_misses = 0;

  function automatic int oldest_operation(int channel);
    int oldest;
    realtime since;
    oldest = -1;
    since = NEVER;
    foreach (operations[tag]) begin
      if (operations[tag].channel == channel && operations[tag].accept_time < since) begin
        oldest = tag;
        since = operations[tag].accept_time;
      end
    end
    return oldest;
  endfunction

  function automatic void check_front_read(int channel, int die);
    int index;
    int tag;
    int limit;
    bit suspended;
    bit erase_waits;
    string what;
    index = channel * 8 + die;
    tag = oldest_operation(channel);
    if (tag < 0 || order_off[channel] || !die_polled[index]) begin
      front_reads[index] = 0;
      return;
    end
    if (operations[tag].die != die) begin
      front_reads[index] = 0;
      return;
    end
    if (front_tag[index] != tag) begin
      front_tag[index] = tag;
      front_reads[index] = 0;
    end
    suspended = suspended_since[index] > 0.0 && $realtime > suspend_settled_at[index];
    erase_waits = operations[tag].erase && !operations[tag].confirmed
                  && $realtime > operations[tag].accept_time + SLOT_CYCLES * core_period;
    if (!suspended && !erase_waits) begin
      front_reads[index] = 0;
      return;
    end
    front_reads[index]++;
    limit = prog_every + GRANTS_AHEAD;
    what = "suspended operation";
    if (!suspended) begin
      limit += RQ_DEPTH;
      what = "erase";
    end
    if (front_reads[index] > limit) begin
      fail($sformatf("channel %0d: %0d array reads of die %0d while its %s, the oldest program work, waits (PROG_EVERY %0d)",
                     channel, front_reads[index], die, what, prog_every));
      front_misses++;
      front_reads[index] = 0;
    end
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_work_waits
    always @(negedge core_clk) begin
      if (!work_waits(n)) begin
        reads_while_work_waits[n] = 0;
      end
    end
  end

  // One bus sequence of a channel, in bus order. A resume counts as program
  // work when it resumes an operation that the bench saw suspended, and a
  // status read when its die runs a program or erase; polls and the resumes
  // of recovery are not program work.
  function automatic void arbiter_bus_event(int channel, int kind, int die);
    int index;
    int k;
    index = channel * 8 + die;
    case (kind)
      EVENT_ARRAY_READ, EVENT_DATA_OUT, EVENT_SUSPEND: begin
        if (kind == EVENT_ARRAY_READ) begin
          check_data_out_order(channel, die);
          check_front_read(channel, die);
          array_read_at[index] = $realtime;
          data_out_seen[index] = 1'b0;
        end else if (kind == EVENT_DATA_OUT) begin
          data_out_seen[index] = 1'b1;
          data_outs_noted[index]++;
        end
        if (kind == EVENT_SUSPEND) begin
          suspended_since[index] = $realtime;
          suspend_settled_at[index] = $realtime + ((t_suspend + 2) * 64 + 30) * core_period;
          resumable_at[index] = suspend_settled_at[index];
        end else begin
          die_reading[index] = 1'b1;
        end
        if (work_waits(channel)) begin
          check_program_interval(channel);
        end else begin
          reads_while_work_waits[channel] = 0;
        end
      end
      EVENT_PROGRAM, EVENT_ERASE: begin
        front_reads[index] = 0;
        k = first_waiting_slot(channel, die);
        if (k >= 0) begin
          check_work_order(channel, die, kind, open_slots[channel][k].stamp);
          open_slots[channel][k].granted = 1'b1;
          if (kind == EVENT_PROGRAM) begin
            programs_granted[channel]++;
            program_granted_at[channel] = $realtime;
          end
        end
        reads_while_work_waits[channel] = 0;
      end
      EVENT_RESUME, EVENT_STATUS: begin
        front_reads[index] = 0;
        k = first_slot(channel, die);
        if (k >= 0 && open_slots[channel][k].granted
            && ((kind == EVENT_RESUME) == (suspended_since[index] > 0.0))) begin
          if (open_slots[channel][k].certain) begin
            check_work_order(channel, die, kind, open_slots[channel][k].stamp);
          end
          reads_while_work_waits[channel] = 0;
        end else begin
          urgent_at[channel] = $realtime;
        end
        if (kind == EVENT_RESUME) begin
          suspended_since[index] = 0.0;
        end
      end
      default: begin
      end
    endcase
    sequence_notes[channel].push_back($realtime);
    if (sequence_notes[channel].size() > GRANTS_AHEAD) begin
      void'(sequence_notes[channel].pop_front());
    end
  endfunction

  // a die's data-out ends with its last request; the block sees it a few
  // cycles later
  function automatic void end_of_data_out(int channel, int die);
    int index;
    index = channel * 8 + die;
    die_reading[index] = 1'b0;
    reads_ended[index]++;
    read_ended_at[index] = $realtime;
    if (suspended_since[index] > 0.0) begin
      resumable_at[index] = later(resumable_at[index], $realtime + DONE_CYCLES * core_period);
    end
  endfunction

  // events at the partitions' pins
  function automatic void on_pin_event(int channel, tb_probe_pkg::pin_event_t pin);
    int index;
    index = channel * 8 + pin.die;
    case (pin.kind)
      tb_probe_pkg::PIN_READ: begin
        queued_reads[index].push_back('{stamp: read_arrivals[channel], arrived: pin.time_ns});
        read_arrivals[channel]++;
      end
      tb_probe_pkg::PIN_WORK: begin
        open_slots[channel].push_back('{tag: pin.tag, die: pin.die, erase: pin.erase,
                                        stamp: command_arrivals[channel], arrived: pin.time_ns,
                                        certain: 1'b1, granted: 1'b0,
                                        reads_ahead: reads_popped[index] + queued_reads[index].size(),
                                        rank: pin.erase ? -1 : program_arrivals[channel]});
        command_arrivals[channel]++;
        if (!pin.erase) begin
          program_arrivals[channel]++;
        end
      end
      tb_probe_pkg::PIN_PAGE: begin
        page_begun_at[channel].push_back(pin.time_ns);
      end
      tb_probe_pkg::PIN_READ_FREED: begin
        check_read_order(channel, pin.die, pin.time_ns);
        check_interval_at_read(channel, pin.die, pin.time_ns - 3.0 * core_period);
        if (queued_reads[index].size() > 0) begin
          inflight_read[index] = queued_reads[index][0].stamp;
          void'(queued_reads[index].pop_front());
        end
        array_read_at[index] = 0.0;
        data_out_seen[index] = 1'b0;
        reads_popped[index]++;
        popped_at[index] = pin.time_ns;
      end
      tb_probe_pkg::PIN_COMPLETION: begin
        foreach (open_slots[channel][k]) begin
          if (open_slots[channel][k].tag == pin.tag) begin
            completed_at[channel * 8 + open_slots[channel][k].die] = pin.time_ns;
            open_slots[channel].delete(k);
            break;
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  always @(negedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      while (tb_probe_pkg::pin_events[n].size() > 0) begin
        on_pin_event(n, tb_probe_pkg::pin_events[n].pop_front());
      end
    end
  end

  // A core reset clears the channel's queues and slots. A transmit reset
  // ends the reads in flight and aborts the operations granted; the slots
  // still waiting stay, but some of them may abort too, so they are left out
  // of the checks. A receive reset cuts data-outs that the bus does not
  // show, so the order checks of that channel stop until the next core reset.
  function automatic void arbiter_channel_reset(int channel, bit core);
    for (int d = 0; d < 8; d++) begin
      int index;
      index = channel * 8 + d;
      die_polled[index] = 1'b0;
      front_reads[index] = 0;
      array_read_at[index] = 0.0;
      suspended_since[index] = 0.0;
      die_reading[index] = 1'b0;
      if (core) begin
        queued_reads[index].delete();
        reads_popped[index] = 0;
        reads_ended[index] = 0;
      end else begin
        reads_ended[index] = reads_popped[index];
      end
      read_ended_at[index] = $realtime;
    end
    if (core) begin
      open_slots[channel].delete();
      page_begun_at[channel].delete();
      program_arrivals[channel] = 0;
      programs_granted[channel] = 0;
      programs_unsure[channel] = 1'b0;
      order_off[channel] = 1'b0;
    end else begin
      for (int k = open_slots[channel].size() - 1; k >= 0; k--) begin
        if (!open_slots[channel][k].erase) begin
          programs_unsure[channel] = 1'b1;
        end
        if (open_slots[channel][k].granted) begin
          open_slots[channel].delete(k);
        end else begin
          open_slots[channel][k].certain = 1'b0;
        end
      end
      if (page_begun_at[channel].size() != programs_granted[channel]) begin
        programs_unsure[channel] = 1'b1;
      end
    end
    sequence_notes[channel].delete();
    data_out_checks[channel].delete();
    epoch_start[channel] = $realtime;
    reads_while_work_waits[channel] = 0;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_arbiter_resets
    always @(negedge core_rst_n) begin
      arbiter_channel_reset(n, 1'b1);
    end
    always @(negedge txrst_n[n]) begin
      if (core_rst_n === 1'b1) begin
        arbiter_channel_reset(n, 1'b0);
      end
    end
    always @(posedge core_rst_n or posedge txrst_n[n]) begin
      epoch_start[n] = $realtime;
    end
    always @(negedge rxrst_n[n]) begin
      if (core_rst_n === 1'b1 && $realtime > 0.0) begin
        order_off[n] = 1'b1;
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_bus_monitor
    logic [7:0] address_bytes [$];
    int selected_die = 0;
    int last_kind = -1;
    bit last_was_data_out = 1'b0;
    bit status_after_data_out = 1'b0;
    bit need_poll [8] = '{8{1'b1}};
    int data_out_left = 0;
    int data_out_die = 0;

    // After a core or transmit reset every die is polled before any other
    // operation reaches it.
    always @(negedge core_rst_n or negedge txrst_n[n]) begin
      for (int d = 0; d < 8; d++) begin
        need_poll[d] = 1'b1;
        suspended_since[n * 8 + d] = 0.0;
        die_reading[n * 8 + d] = 1'b0;
      end
      reads_while_work_waits[n] = 0;
      for (int d = 0; d < 8; d++) begin
        work_deadline[n * 8 + d] = 0.0;
        work_pending[n * 8 + d] = 1'b0;
      end
    end

    function automatic int row_from(int first);
      if (address_bytes.size() < first + 4) begin
        return -1;
      end
      return {address_bytes[first + 3][2:0], address_bytes[first + 2], address_bytes[first + 1], address_bytes[first]};
    endfunction

    task automatic note(int kind, int die, int row);
      bus_event_count[n][kind]++;
      if (trace_bus) begin
        $display("[%0t] bus %0d die %0d event %0d row %h", $realtime, n, die, kind, row);
      end
      if (core_rst_n === 1'b1 && txrst_n[n] === 1'b1) begin
        if (kind == EVENT_STATUS) begin
          need_poll[die] = 1'b0;
        end else if (need_poll[die]) begin
          fail($sformatf("channel %0d die %0d: operation %0d before a status poll after a reset", n, die, kind));
          need_poll[die] = 1'b0;
        end
        case (kind)
          EVENT_PROGRAM: on_confirm(n, die, 1'b0, row);
          EVENT_ERASE: on_confirm(n, die, 1'b1, row);
          EVENT_STATUS: on_status_read(n, die);
          default: begin
          end
        endcase
        arbiter_bus_event(n, kind, die);
        if (kind == EVENT_STATUS) begin
          die_polled[n * 8 + die] = 1'b1;
        end
        track_work_timer(n, kind, die);
      end
      if (monitor_record) begin
        bus_events[n].push_back('{kind: kind, die: die, row: row, time_ns: $realtime});
      end
    endtask

    always @(negedge txclk_fwd[n]) begin
      logic [3:0] ctrl;
      logic [7:0] byte_value;
      ctrl = tx_ctrl[n];
      byte_value = tx_dq[n][7:0];
      if (ctrl[0] == 1'b0) begin
        if (ctrl[1] && !ctrl[2]) begin
          case (byte_value)
            8'h30: note(EVENT_ARRAY_READ, selected_die, row_from(2));
            8'hE0: begin
              note(EVENT_DATA_OUT, selected_die, 0);
              data_out_left = 4 * xfer_words;
              data_out_die = selected_die;
              if (status_after_data_out) begin
                status_between_codewords[n]++;
              end
              last_was_data_out = 1'b1;
              status_after_data_out = 1'b0;
            end
            8'h10: begin
              note(EVENT_PROGRAM, selected_die, row_from(2));
              suspends_since_confirm[n * 8 + selected_die] = 0;
            end
            8'hD0: begin
              note(EVENT_ERASE, selected_die, row_from(0));
              suspends_since_confirm[n * 8 + selected_die] = 0;
            end
            8'h70: begin
              note(EVENT_STATUS, selected_die, 0);
              if (last_was_data_out) begin
                status_after_data_out = 1'b1;
              end
            end
            8'hB0: begin
              note(EVENT_SUSPEND, selected_die, 0);
              suspends_since_confirm[n * 8 + selected_die]++;
              if (suspends_since_confirm[n * 8 + selected_die] > suspend_max) begin
                fail($sformatf("channel %0d die %0d suspended more than SUSPEND_MAX times", n, selected_die));
              end
            end
            8'hB1: note(EVENT_RESUME, selected_die, 0);
            default: begin
            end
          endcase
          address_bytes.delete();
          last_kind = int'(byte_value);
        end else if (!ctrl[1] && ctrl[2]) begin
          if (last_kind == 8'hE1) begin
            selected_die = int'(byte_value[2:0]);
          end
          address_bytes.push_back(byte_value);
        end else if (ctrl[1] && ctrl[2]) begin
          data_in_beats[n]++;
        end else if (ctrl[3]) begin
          data_out_requests[n]++;
          if (data_out_left > 0) begin
            data_out_left--;
            if (data_out_left == 0) begin
              end_of_data_out(n, data_out_die);
            end
          end
        end
      end
    end
  end

  // captured beats and rclk cycles per channel
  longint unsigned rx_beats [4];
  longint unsigned rclk_cycles [4];
  for (genvar n = 0; n < 4; n++) begin : g_rx_count
    always @(posedge rclk[n]) begin
      rclk_cycles[n]++;
      if (rx_dv[n] === 1'b1) begin
        rx_beats[n]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  bit apb_busy = 1'b0;
  bit apb_abort = 1'b0;
  bit apb_pop_in_flight = 1'b0;
  int apb_pops_lost = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    int waited;
    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1'b1;
    done = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    @(negedge pclk);
    if (presetn) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = wdata;
      if (write && address == REG_CTRL && wdata[0]) begin
        enable_written = 1'b1;
      end
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      while (!done && !apb_abort) begin
        @(posedge pclk);
        if (!presetn) begin
          break;
        end
        if (apb_pready === 1'b1) begin
          rdata = apb_prdata;
          slverr = apb_pslverr;
          done = 1'b1;
        end else begin
          waited++;
          if (waited > 400) begin
            fail($sformatf("APB access to %h never completed", address));
            apb_abort = 1'b1;
          end
        end
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    apb_busy = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit slverr;
    bit done;
    apb_access(1'b1, address, wdata, rdata, slverr, done);
    if (done && slverr && core_rst_n) begin
      fail($sformatf("APB write to %h gave PSLVERR", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit slverr;
    bit done;
    apb_access(1'b0, address, '0, rdata, slverr, done);
    if (done && slverr && core_rst_n) begin
      fail($sformatf("APB read of %h gave PSLVERR", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, rdata, value, mask));
    end
  endtask

  // completion poller
  bit poll_completions = 1'b0;

  initial begin
    logic [31:0] word;
    bit slverr;
    bit done;
    forever begin
      if (poll_completions && core_rst_n && presetn && operations.size() > 0) begin
        apb_pop_in_flight = 1'b1;
        apb_access(1'b0, REG_CPL_POP, '0, word, slverr, done);
        apb_pop_in_flight = 1'b0;
        if (!done) begin
          apb_pops_lost++;
        end else if (slverr) begin
          if (core_rst_n) begin
            fail("CPL_POP gave PSLVERR");
          end
        end else if (word[31]) begin
          on_completion(word);
        end else begin
          #(100.0);
        end
      end else begin
        #(50.0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // configuration
  function automatic int busy_ns(int units);
    real period;
    period = (core_period < 0.909) ? core_period : 0.909;
    return int'($floor(units * 64.0 * period * 0.97));
  endfunction

  task automatic set_model_times();
    busy_read_ns = 32'(busy_ns(t_read));
    busy_prog_ns = 32'(busy_ns(t_prog));
    busy_erase_ns = 32'(busy_ns(t_erase));
    busy_suspend_ns = 32'(busy_ns(t_suspend));
    model_xfer_words = 10'(xfer_words);
  endtask

  task automatic configure();
    set_model_times();
    apb_write(REG_MAP_BASE_LO, {MAP_BASE[31:4], 4'd0});
    apb_write(REG_MAP_BASE_HI, {24'd0, MAP_BASE[39:32]});
    apb_write(REG_T_READ, 32'(t_read));
    apb_write(REG_T_PROG, 32'(t_prog));
    apb_write(REG_T_ERASE, 32'(t_erase));
    apb_write(REG_T_SUSPEND, 32'(t_suspend));
    apb_write(REG_XFER_WORDS, 32'(xfer_words));
    apb_write(REG_PROG_EVERY, 32'(prog_every));
    apb_write(REG_SUSPEND_MAX, 32'(suspend_max));
  endtask

  task automatic wait_sweep();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      bit slverr;
      bit done;
      // refused with PSLVERR while the core side is still in reset
      apb_access(1'b0, REG_STATUS, '0, status, slverr, done);
      if (!done || slverr) begin
        status = '0;
      end
      tries++;
      if (tries > 100) begin
        fail("STATUS.SWEEP_DONE never set after a core reset");
        break;
      end
    end while (!status[8]);
  endtask

  task automatic enable();
    apb_write(REG_CTRL, 32'h3);
  endtask

  task automatic set_xfer(int words);
    xfer_words = words;
    model_xfer_words = 10'(words);
    apb_write(REG_XFER_WORDS, 32'(words));
    repeat (12) @(posedge core_clk);
  endtask

  task automatic clear_status();
    apb_write(REG_STATUS, 32'h7);
  endtask

  // ---------------------------------------------------------------------------
  // resets
  bit [3:0] tx_reset_pending = '0;

  // The valids stay up for reset_valid_edges edges after the fall, so that
  // the edges in which the readies may still be 1 are tried.
  task automatic core_reset_begin();
    // clear of both core_clk edges, so that the edges after the fall are counted alike by block and bench
    if ($realtime > 0) begin
      @(posedge core_clk);
      #(core_period * 0.3);
    end
    core_rst_n = 1'b0;
    for (int n = 0; n < 4; n++) begin
      flash_forget(n);
    end
    for (int d = 0; d < 32; d++) begin
      slot_allocations[d] = 0;
    end
    enable_written = 1'b0;
    reset_flushed = 1'b0;
    if (reset_valid_edges == 0) begin
      reset_flushed = 1'b1;
      flush_stimulus();
      drop_valids();
    end
    loads.delete();
    foreach (operations[tag]) begin
      release_pending(operations[tag]);
      if (operations[tag].erase) begin
        block_mark(operations[tag].pa[31:8], PAGE_UNKNOWN);
      end else begin
        page_state[operations[tag].pa] = PAGE_UNKNOWN;
      end
    end
    operations.delete();
    foreach (die_order[k]) begin
      die_order[k].delete();
    end
    foreach (pending_updates[k]) begin
      map_alternative[pending_updates[k].lpn] = pending_updates[k].pa;
      foreach (update_log[j]) begin
        if (update_log[j].lpn == pending_updates[k].lpn) begin
          map_current[pending_updates[k].lpn] = update_log[j].old_pa;
          break;
        end
      end
    end
    pending_updates.delete();
    update_log.delete();
  endtask

  // channel resets widen what outstanding work may end with
  function automatic void allow_channel_reset(int channel, int load_status);
    foreach (loads[tag]) begin
      for (int k = 0; k < loads[tag].count; k++) begin
        if (int'(loads[tag].pa[k][31:30]) == channel) begin
          loads[tag].allow_status |= (1 << load_status);
        end
      end
    end
    if (load_status == 2) begin
      foreach (operations[tag]) begin
        if (operations[tag].channel == channel && !operations[tag].keep) begin
          operations[tag].allow_status |= ALLOW_ABORT;
        end
      end
    end
  endfunction

  // At a transmit reset, an operation the die runs (confirmed on the bus and
  // not yet polled) must end aborted. An erase whose die the flash model
  // holds busy, suspended or unpolled with other work cannot have been
  // granted, so it stays and must not end aborted. Everything else may abort.
  function automatic void tx_reset_rule(int channel);
    allow_channel_reset(channel, 2);
    foreach (operations[tag]) begin
      if (operations[tag].channel == channel) begin
        operations[tag].keep = 1'b0;
        if (operations[tag].confirmed && !operations[tag].polled) begin
          operations[tag].allow_status = ALLOW_ABORT;
        end else if (operations[tag].erase && !operations[tag].confirmed
                     && flash_die_occupied(channel, operations[tag].die)) begin
          operations[tag].allow_status &= ~ALLOW_ABORT;
          operations[tag].keep = 1'b1;
        end
      end
    end
  endfunction

  // A reset cuts the bus sequence in flight; the flash model is told so
  // until the channel has had time to start afresh.
  int cut_windows [4];

  function automatic void flash_cut(int channel, bit allowed);
    case (channel)
      0: g_flash[0].u_flash.cut_allowed = allowed;
      1: g_flash[1].u_flash.cut_allowed = allowed;
      2: g_flash[2].u_flash.cut_allowed = allowed;
      default: g_flash[3].u_flash.cut_allowed = allowed;
    endcase
  endfunction

  function automatic int flash_suspended(int channel);
    case (channel)
      0: return g_flash[0].u_flash.dies_suspended();
      1: return g_flash[1].u_flash.dies_suspended();
      2: return g_flash[2].u_flash.dies_suspended();
      default: return g_flash[3].u_flash.dies_suspended();
    endcase
  endfunction

  function automatic bit flash_die_suspended(int channel, int die);
    case (channel)
      0: return g_flash[0].u_flash.suspended[die];
      1: return g_flash[1].u_flash.suspended[die];
      2: return g_flash[2].u_flash.suspended[die];
      default: return g_flash[3].u_flash.suspended[die];
    endcase
  endfunction

  function automatic bit flash_die_occupied(int channel, int die);
    case (channel)
      0: return g_flash[0].u_flash.die_occupied(die);
      1: return g_flash[1].u_flash.die_occupied(die);
      2: return g_flash[2].u_flash.die_occupied(die);
      default: return g_flash[3].u_flash.die_occupied(die);
    endcase
  endfunction

  // After a reset the block does not know the dies of the channel.
  function automatic void flash_forget(int channel);
    for (int d = 0; d < 8; d++) begin
      case (channel)
        0: g_flash[0].u_flash.die_known[d] = 1'b0;
        1: g_flash[1].u_flash.die_known[d] = 1'b0;
        2: g_flash[2].u_flash.die_known[d] = 1'b0;
        default: g_flash[3].u_flash.die_known[d] = 1'b0;
      endcase
    end
  endfunction

  function automatic int flash_busy_polls(int channel);
    case (channel)
      0: return g_flash[0].u_flash.busy_status_reads;
      1: return g_flash[1].u_flash.busy_status_reads;
      2: return g_flash[2].u_flash.busy_status_reads;
      default: return g_flash[3].u_flash.busy_status_reads;
    endcase
  endfunction

  function automatic int flash_resumes(int channel);
    case (channel)
      0: return g_flash[0].u_flash.resumes;
      1: return g_flash[1].u_flash.resumes;
      2: return g_flash[2].u_flash.resumes;
      default: return g_flash[3].u_flash.resumes;
    endcase
  endfunction

  task automatic open_cut_window(int channel, real length_ns);
    cut_windows[channel]++;
    flash_cut(channel, 1'b1);
    fork
      begin
        #(length_ns + 300.0);
        cut_windows[channel]--;
        if (cut_windows[channel] == 0) begin
          flash_cut(channel, 1'b0);
        end
      end
    join_none
  endtask

  task automatic pulse_core_reset(real length_ns);
    $display("[%0t] core reset for %0.1f ns", $realtime, length_ns);
    for (int n = 0; n < 4; n++) begin
      open_cut_window(n, length_ns);
    end
    core_reset_begin();
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_tx_reset(int channel, real length_ns);
    $display("[%0t] tx reset of channel %0d for %0.1f ns", $realtime, channel, length_ns);
    flash_forget(channel);
    open_cut_window(channel, length_ns);
    tx_reset_rule(channel);
    txrst_n[channel] = 1'b0;
    #(length_ns);
    allow_channel_reset(channel, 2);
    txrst_n[channel] = 1'b1;
  endtask

  task automatic pulse_rx_reset(int channel, real length_ns);
    $display("[%0t] rx reset of channel %0d for %0.1f ns", $realtime, channel, length_ns);
    flash_forget(channel);
    open_cut_window(channel, length_ns);
    allow_channel_reset(channel, 1);
    rxrst_n[channel] = 1'b0;
    #(length_ns);
    allow_channel_reset(channel, 1);
    rxrst_n[channel] = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length_ns);
    $display("[%0t] APB reset for %0.1f ns", $realtime, length_ns);
    presetn = 1'b0;
    if (apb_pop_in_flight) begin
      apb_pops_lost++;
    end
    #(length_ns);
    presetn = 1'b1;
  endtask

  // power-up: every reset at its minimum length, all asserted together
  task automatic power_up();
    core_reset_begin();
    presetn = 1'b0;
    txrst_n = '0;
    rxrst_n = '0;
    #(CHANNEL_RESET_NS);
    txrst_n = '1;
    rxrst_n = '1;
    #(CORE_RESET_NS - CHANNEL_RESET_NS);
    core_rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // after a core reset: sweep, registers, enable
  task automatic bring_up();
    wait_sweep();
    apb_expect(REG_STATUS, 32'h1, 32'h1, "CORE_RESET after reset");
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low while STATUS.CORE_RESET is set");
    end
    clear_status();
    apb_expect(REG_STATUS, 32'h7, 32'h0, "STATUS after W1C");
    configure();
    enable();
    poll_completions = 1'b1;
    repeat (20) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // waits
  function automatic bit all_done();
    return loads.size() == 0 && operations.size() == 0 && request_queue.size() == 0 &&
           command_queue.size() == 0 && data_queue.size() == 0 && !req_valid && !cmd_valid && !pd_valid;
  endfunction

  task automatic drain(real limit_ns, string what);
    realtime start;
    start = $realtime;
    while (!all_done() && $realtime - start < limit_ns) begin
      #(50.0);
    end
    if (!all_done()) begin
      fail($sformatf("%s: work left after %0.0f ns: %0d loads, %0d operations, %0d requests, %0d commands, %0d data beats",
                     what, limit_ns, loads.size(), operations.size(), request_queue.size(),
                     command_queue.size(), data_queue.size()));
      begin
        int shown;
        shown = 0;
        foreach (loads[tag]) begin
          if (shown < 4) begin
            $display("  outstanding load tag %0d LPN %0h PA %h (channel %0d die %0d) word %0d, accepted at %0.1f ns",
                     tag, loads[tag].lpn, loads[tag].pa[0], loads[tag].pa[0][31:30], loads[tag].pa[0][29:27],
                     loads[tag].index, loads[tag].accept_time);
          end
          shown++;
        end
      end
      foreach (operations[tag]) begin
        $display("  outstanding %s tag %0d PA %h", operations[tag].erase ? "erase" : "program", tag, operations[tag].pa);
        break;
      end
    end
  endtask

  task automatic wait_queues(real limit_ns);
    realtime start;
    start = $realtime;
    while ((request_queue.size() > 0 || command_queue.size() > 0 || req_valid || cmd_valid) &&
           $realtime - start < limit_ns) begin
      @(posedge core_clk);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_bus_event(int channel, int kind, int baseline, real limit_ns, string what);
    realtime start;
    start = $realtime;
    while (bus_event_count[channel][kind] <= baseline && $realtime - start < limit_ns) begin
      @(posedge core_clk);
    end
    if (bus_event_count[channel][kind] <= baseline) begin
      fail($sformatf("%s: bus event %0d never seen on channel %0d", what, kind, channel));
    end
  endtask

  // ---------------------------------------------------------------------------
  // LPN helpers
  longint lpn_base = 64'h100000;

  // an LPN whose DRAM entry points at the given channel and die
  function automatic longint find_lpn(int channel, int die);
    logic [31:0] pa;
    for (int k = 0; k < 100000; k++) begin
      pa = map_initial(lpn_base);
      lpn_base++;
      if (!map_current.exists(lpn_base - 1) && int'(pa[31:30]) == channel && int'(pa[29:27]) == die) begin
        return lpn_base - 1;
      end
    end
    fail("find_lpn found no LPN for the die");
    return 0;
  endfunction

  function automatic longint fresh_lpns(int count);
    longint first;
    first = (lpn_base + 63) & ~longint'(63);
    lpn_base = first + count;
    return first;
  endfunction

  int next_row = 16;
  function automatic logic [31:0] fresh_pa(int channel, int die);
    next_row += 257;
    return make_pa(channel, die, next_row & 27'h7FF_FFFF);
  endfunction

  // map updates put LPNs into the cache with known PAs; the loads that follow hit
  task automatic warm(longint first, int count, int channel_mask, logic [31:0] pas []);
    int slot;
    slot = 0;
    for (int k = 0; k < count; k++) begin
      map_update(first + k, pas[k]);
    end
    wait_queues(20000.0);
    cycles(40);
  endtask

  // ---------------------------------------------------------------------------
  // case files of the reference model
  localparam string CASE_DIRECTORY = "tests/cases";

  // The map table of the cases goes into the DRAM model and into the bench's
  // own map, so both agree on every LPN the cases use.
  task automatic load_case_map(bit required);
    logic [31:0] entries [bit [35:0]];
    string path;
    int handle;
    path = {CASE_DIRECTORY, "/map_table.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      if (required) begin
        fail($sformatf("case file %s is missing", path));
      end
      return;
    end
    $fclose(handle);
    $readmemh(path, entries);
    if (entries.size() == 0) begin
      fail($sformatf("case file %s is empty", path));
      return;
    end
    u_dram.load_map_table(path, MAP_BASE);
    foreach (entries[lpn]) begin
      case_map[longint'(lpn)] = entries[lpn];
      dram_defined[longint'(lpn) >> 2] = 1'b1;
    end
    case_map_loaded = 1'b1;
  endtask

  task automatic replay_case(string name);
    logic [159:0] records [0:4095];
    string path;
    int index;
    int reads_at_start;
    int highest_tag;
    int loads_in_case;
    path = {CASE_DIRECTORY, "/", name};
    foreach (records[k]) begin
      records[k] = '1;
    end
    $readmemh(path, records);
    if (records[0] === '1 || $isunknown(records[0])) begin
      fail($sformatf("case file %s is missing or empty", path));
      return;
    end
    reads_at_start = axi_reads_seen;
    highest_tag = 0;
    loads_in_case = 0;
    index = 0;
    while (index < 4096 && records[index][159:156] != 4'hF && !$isunknown(records[index])) begin
      logic [159:0] record;
      longint lpn;
      int tag;
      logic [31:0] pa;
      logic [31:0] alternative;
      record = records[index];
      lpn = longint'(record[155:120]);
      tag = int'(record[119:104]);
      pa = record[103:72];
      alternative = record[71:40];
      highest_tag = (tag > highest_tag) ? tag : highest_tag;
      case (record[159:156])
        4'h1: begin
          dram_define(lpn);
          request_queue.push_back('{addr: {34'(lpn), 12'h000}, tag: 16'(tag)});
          wait_queues(20000.0);
          if (loads.exists(tag)) begin
            bit agreed;
            int state;
            agreed = 1'b0;
            for (int k = 0; k < loads[tag].count; k++) begin
              agreed |= (loads[tag].pa[k] == pa || loads[tag].pa[k] == alternative);
            end
            if (!agreed) begin
              fail($sformatf("%s record %0d: the model expects PA %h or %h for LPN %0h, the bench %h",
                             name, index, pa, alternative, lpn, loads[tag].pa[0]));
            end
            state = page_lookup(pa);
            if ((record[39:36] == 4'd0 && state != PAGE_BLANK) ||
                (record[39:36] == 4'd1 && state != int'(record[35:20])) ||
                (record[39:36] == 4'd2 && state != PAGE_ERASED)) begin
              if (state != PAGE_UNKNOWN) begin
                fail($sformatf("%s record %0d: page state %0d, the model expects data kind %0d",
                               name, index, state, record[39:36]));
              end
            end
          end
          loads_in_case++;
        end
        4'h2: begin
          map_update(lpn, pa);
          wait_queues(20000.0);
        end
        4'h3: begin
          if (record[19:16] == 4'd1) begin
            fail_next_tag = tag;
            fail_next_program[pa[31:30]] = 1'b1;
          end
          program_data[tag] = {};
          command_queue.push_back(command_word(4'd1, tag, pa, 0));
          for (int i = 0; i < xfer_words; i++) begin
            data_queue.push_back({i == xfer_words - 1, prog_word(tag, i)});
          end
          wait_queues(20000.0);
          fail_next_program = '0;
        end
        4'h4: begin
          command_queue.push_back(command_word(4'd2, tag, pa, 0));
          wait_queues(20000.0);
        end
        4'h8: begin
          drain(40000.0, $sformatf("%s barrier at record %0d", name, index));
          fail_next_tag = -1;
          cycles(16);
        end
        4'h9: begin
          drain(40000.0, $sformatf("%s before record %0d", name, index));
          if (axi_reads_seen - reads_at_start != int'(record[15:0])) begin
            fail($sformatf("%s record %0d: %0d AXI reads, the model expects %0d", name, index,
                           axi_reads_seen - reads_at_start, record[15:0]));
          end
        end
        4'hA: begin
          drain(40000.0, $sformatf("%s before record %0d", name, index));
          while (pending_updates.size() > 0) begin
            cycles(10);
          end
          cycles(60);
          if (u_dram.read_map_entry(MAP_BASE, 34'(lpn)) !== pa) begin
            fail($sformatf("%s record %0d: DRAM entry of LPN %0h is %h, expected %h", name, index, lpn,
                           u_dram.read_map_entry(MAP_BASE, 34'(lpn)), pa));
          end
        end
        default: begin
          fail($sformatf("%s record %0d: unknown kind %h", name, index, record[159:156]));
        end
      endcase
      index++;
    end
    drain(40000.0, $sformatf("end of %s", name));
    fail_next_tag = -1;
    if (next_tag <= highest_tag) begin
      next_tag = highest_tag + 1;
    end
    $display("case %s: %0d records, %0d loads", name, index, loads_in_case);
  endtask

  // ---------------------------------------------------------------------------
  // tests

  // sustained workload and idle stretch
  task automatic test_workload();
    longint warm_first;
    logic [31:0] pas [];
    int burst_tags [$];
    longint unsigned window_first;
    longint unsigned window_last;
    realtime window_start;
    realtime window_end;
    longint unsigned beats_start [4];
    longint unsigned cycles_start [4];
    longint unsigned least_beats;
    real lookups_per_kcycle;
    real least_rate;
    int requests_before;
    int data_outs_start [4];

    xfer_words = 512;
    t_read = 1;
    bring_up();

    // two cached LPNs a die, PAs spread over the 32 dies
    warm_first = fresh_lpns(128);
    pas = new[68];
    for (int k = 0; k < 64; k++) begin
      pas[k] = fresh_pa((k % 32) / 8, k % 8);
    end
    for (int k = 64; k < 68; k++) begin
      pas[k] = fresh_pa(k - 64, 0);
    end
    warm(warm_first, 68, 15, pas);

    // One read a channel, the four offered together, so that the four
    // data-outs start within a few cycles of each other. Each is 2048 beats
    // long and covers the whole burst, which starts once all four stream.
    for (int n = 0; n < 4; n++) begin
      void'(load(warm_first + 64 + n));
    end
    wait_queues(5000.0);
    for (int n = 0; n < 4; n++) begin
      while (rx_beats[n] < 64) begin
        @(posedge core_clk);
      end
    end
    for (int n = 0; n < 4; n++) begin
      data_outs_start[n] = bus_event_count[n][EVENT_DATA_OUT];
    end

    // burst of hits, round robin over the dies, up to the queue capacity;
    // the streaming reads have already left their queues
    requests_before = requests_taken;
    for (int round = 0; round < RQ_DEPTH; round++) begin
      for (int d = 0; d < 32; d++) begin
        burst_tags.push_back(load(warm_first + d + 32 * (round % 2)));
      end
    end
    while (!req_valid) begin
      @(posedge core_clk);
    end
    while (requests_taken == requests_before) begin
      @(posedge core_clk);
    end
    window_first = last_request_cycle;
    window_start = $realtime;
    for (int n = 0; n < 4; n++) begin
      beats_start[n] = rx_beats[n];
      cycles_start[n] = rclk_cycles[n];
    end
    $display("FIGURE load_start_ns %0.1f", window_start);
    wait_queues(100000.0);
    window_last = last_request_cycle;
    window_end = $realtime;
    $display("FIGURE load_end_ns %0.1f", window_end);
    lookups_per_kcycle = 1000.0 * burst_tags.size() / real'(window_last - window_first + 1);
    least_rate = 1.0e9;
    for (int n = 0; n < 4; n++) begin
      real rate;
      rate = 1000.0 * real'(rx_beats[n] - beats_start[n]) / real'(rclk_cycles[n] - cycles_start[n]);
      $display("workload: channel %0d captured %0d beats in %0d rclk cycles of the window", n,
               rx_beats[n] - beats_start[n], rclk_cycles[n] - cycles_start[n]);
      if (rate < least_rate) begin
        least_rate = rate;
      end
      if (bus_event_count[n][EVENT_DATA_OUT] != data_outs_start[n]) begin
        fail($sformatf("workload: a data-out started on channel %0d inside the window", n));
      end
    end
    $display("FIGURE lookups_per_kcycle %0.1f", lookups_per_kcycle);
    $display("FIGURE rx_beats_per_kcycle %0.1f", least_rate);
    if (requests_taken - requests_before != burst_tags.size()) begin
      fail("burst not wholly accepted");
    end

    // two more codewords a channel are checked word by word; the core reset
    // then ends the rest, which the interface allows for accepted work
    while (codewords_good < 8 && $realtime - window_end < 20000.0) begin
      #(100.0);
    end
    if (codewords_good < 8) begin
      fail($sformatf("only %0d codewords finished after the burst", codewords_good));
    end
    $display("workload: %0d codewords and %0d words checked before the core reset", codewords_good, words_checked);
    pulse_core_reset(CORE_RESET_NS);
    cycles(4);
    xfer_words = 8;
    bring_up();

    // idle stretch, every clock running
    cycles(500);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    #(2000.0);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (dec_valid === 1'b1) begin
      fail("decoder word after the core reset");
    end

    // the block still works
    void'(load(warm_first));
    void'(load(warm_first + 40));
    drain(20000.0, "workload after idle");
  endtask

  // map cache: registers, illegal commands, scan, update and fill races
  task automatic test_mapcache();
    logic [31:0] value;
    longint first;
    int scan_reads;
    logic [31:0] pas [];
    int tags_a [$];
    int order_index;
    int die_d_tags [$];
    int other_tags [$];
    longint die_d_lpns;
    longint other_lpns;
    realtime last_other;
    int position;
    int fills_before;
    realtime start;

    // register reset values
    wait_sweep();
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    apb_expect(REG_T_READ, 32'hFFFF, 32'h0100, "T_READ reset value");
    apb_expect(REG_T_PROG, 32'hFFFF, 32'h1000, "T_PROG reset value");
    apb_expect(REG_T_ERASE, 32'hFFFF, 32'h8000, "T_ERASE reset value");
    apb_expect(REG_T_SUSPEND, 32'hFFFF, 32'h0010, "T_SUSPEND reset value");
    apb_expect(REG_XFER_WORDS, 32'h3FF, 32'd512, "XFER_WORDS reset value");
    apb_expect(REG_PROG_EVERY, 32'hF, 32'd8, "PROG_EVERY reset value");
    apb_expect(REG_SUSPEND_MAX, 32'h3, 32'd2, "SUSPEND_MAX reset value");
    apb_expect(REG_CPL_COUNT, 32'h3F, 32'd0, "CPL_COUNT reset value");
    apb_expect(REG_CPL_POP, 32'hFFFF_FFFF, 32'd0, "CPL_POP when empty");
    begin
      bit slverr;
      bit done;
      apb_access(1'b0, 12'h3F0, '0, value, slverr, done);
      if (!done || !slverr || value != 0) begin
        fail("read of an unlisted address did not give PSLVERR and 0");
      end
    end
    t_read = 1;
    bring_up();
    apb_expect(REG_MAP_BASE_LO, 32'hFFFF_FFFF, {MAP_BASE[31:4], 4'd0}, "MAP_BASE_LO");
    apb_expect(REG_MAP_BASE_HI, 32'hFF, {24'd0, MAP_BASE[39:32]}, "MAP_BASE_HI");

    // the reference model's cases, each from a fresh start
    if (!case_map_loaded) begin
      fail("the case map table is missing");
    end
    replay_case("conflict.hex");
    pulse_core_reset(CORE_RESET_NS);
    bring_up();
    replay_case("ordering.hex");

    // illegal opcodes are dropped and flagged
    command_queue.push_back(command_word(4'd0, 5, 32'h0, 0));
    command_queue.push_back(command_word(4'd7, 6, 32'h0, 0));
    wait_queues(2000.0);
    cycles(10);
    apb_expect(REG_STATUS, 32'h2, 32'h2, "CMD_ERROR after illegal opcodes");
    if (apb_irq !== 1'b1) begin
      fail("apb_irq low with CMD_ERROR set");
    end
    clear_status();
    apb_expect(REG_STATUS, 32'h6, 32'h0, "STATUS after clearing CMD_ERROR");

    // R16: a sequential scan of 32 LPNs costs 16 AXI reads
    first = fresh_lpns(32);
    scan_reads = axi_reads_seen;
    for (int k = 0; k < 32; k++) begin
      void'(load(first + k));
    end
    drain(20000.0, "sequential scan");
    if (axi_reads_seen - scan_reads != 16) begin
      fail($sformatf("sequential scan of 32 LPNs issued %0d AXI reads, expected 16", axi_reads_seen - scan_reads));
    end
    $display("FIGURE scan_axi_reads_per_32_lpns %0d", axi_reads_seen - scan_reads);

    mshr_waiters_held();

    // a hit accepted before an update of its LPN gets the old PA
    for (int delay = 0; delay < 4; delay++) begin
      longint lpn;
      lpn = fresh_lpns(4);
      map_update(lpn, fresh_pa(delay, 3));
      wait_queues(1000.0);
      cycles(30);
      loads_expect_hit = 1'b1;
      void'(load(lpn));
      wait_queues(1000.0);
      loads_expect_hit = 1'b0;
      cycles(delay);
      map_update(lpn, fresh_pa(delay, 4));
      wait_queues(1000.0);
      cycles(12);
      void'(load(lpn));
    end
    drain(10000.0, "hit before an update");

    // R2: update during the fill of its line, read answered before the write
    axi_read_before_write = 1'b1;
    for (int delay = 0; delay < 4; delay++) begin
      longint lpn;
      lpn = find_lpn(delay % 4, delay % 8);
      void'(load(lpn));
      wait_queues(1000.0);
      cycles(delay);
      map_update(lpn, fresh_pa((delay + 1) % 4, (delay + 3) % 8));
      wait_queues(1000.0);
      cycles(12);
      void'(load(lpn));
      void'(load(lpn ^ 1));
    end
    drain(20000.0, "update during fill");
    axi_read_before_write = 1'b0;

    // update of LPN 0 that misses, a fill of its line by LPN 1, and an update
    // of LPN 0 that hits before that fill returns
    for (int delay = 0; delay < 3; delay++) begin
      longint pair;
      pair = (delay == 0) ? 0 : fresh_lpns(4);
      map_update(pair, fresh_pa(delay % 4, 1));
      wait_queues(1000.0);
      cycles(80);
      void'(load(pair + 1));
      wait_queues(1000.0);
      cycles(delay);
      map_update(pair, fresh_pa((delay + 2) % 4, 2));
      wait_queues(1000.0);
      cycles(10);
      void'(load(pair));
      drain(10000.0, "update before fill");
      void'(load(pair));
    end
    drain(10000.0, "update before fill");

    // R1: update of a cached line and a fill to the same set, a few cycles apart
    for (int delay = 0; delay < 6; delay++) begin
      longint set_base;
      longint victim;
      set_base = (fresh_lpns(8192) + 1023) & ~longint'(1023);
      start = $realtime;
      // four ways of one set and bank hold lines put there by updates
      for (int way = 0; way < 4; way++) begin
        map_update(set_base + 1024 * way, fresh_pa(way, delay));
      end
      wait_queues(1000.0);
      cycles(60);
      // a fifth line of that set misses and fills
      victim = set_base + 4096;
      fills_before = axi_fills_seen;
      void'(load(victim + 1));
      wait_queues(1000.0);
      while (axi_fills_seen == fills_before && $realtime - start < 5000.0) begin
        @(posedge core_clk);
      end
      cycles(delay);
      map_update(set_base + 1024 * (delay % 4), fresh_pa((delay + 1) % 4, 7));
      wait_queues(1000.0);
      cycles(20);
      for (int way = 0; way < 4; way++) begin
        void'(load(set_base + 1024 * way));
      end
      void'(load(victim + 1));
      drain(20000.0, "update and fill in one set");
    end

    // R5: more hits to one die than its queue holds, then hits to other dies pass them
    die_d_lpns = fresh_lpns(64);
    pas = new[32];
    for (int k = 0; k < 32; k++) begin
      pas[k] = (k < 2) ? fresh_pa(0, 5) : fresh_pa(1 + k % 3, k % 8);
    end
    warm(die_d_lpns, 32, 15, pas);
    for (int k = 0; k < RQ_DEPTH + 2; k++) begin
      die_d_tags.push_back(load(die_d_lpns + (k % 2)));
    end
    for (int k = 2; k < 32; k++) begin
      other_tags.push_back(load(die_d_lpns + k));
    end
    wait_queues(5000.0);
    if (request_stall_longest > 40) begin
      fail($sformatf("requests stalled %0d cycles behind a die without credit", request_stall_longest));
    end
    drain(40000.0, "hits behind a full die");
    position = 0;
    foreach (codeword_order[0][k]) begin
      if (position < die_d_tags.size() && codeword_order[0][k] == die_d_tags[position]) begin
        position++;
      end
    end
    if (position != die_d_tags.size()) begin
      fail($sformatf("reads of one die left out of accept order (%0d of %0d in order)", position, die_d_tags.size()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // MSHR waiters
  // Fifteen fresh lines, each missed by WAITERS loads (both halves twice)
  // while the memory holds every read. The loads of a line join its MSHR, so
  // each line costs one read. One MSHR is left free: a load that found no
  // waiter place would take it and read its line a second time.
  localparam int MSHR_LINES = 15;
  localparam int MSHR_WAITERS = 4;

  task automatic mshr_waiters_held();
    longint first;
    int reads_before;
    realtime start;

    first = fresh_lpns(2 * MSHR_LINES);
    cycles(20);
    reads_before = axi_reads_seen;
    u_dram.hold_reads = 1'b1;
    for (int k = 0; k < MSHR_WAITERS; k++) begin
      for (int line = 0; line < MSHR_LINES; line++) begin
        void'(load(first + 2 * line + k % 2));
      end
    end
    start = $realtime;
    while (request_queue.size() > 0 && $realtime - start < 5000.0) begin
      @(posedge core_clk);
    end
    cycles(40);
    if (axi_reads_seen - reads_before != MSHR_LINES) begin
      fail($sformatf("%0d lines missed by %0d loads each issued %0d AXI reads, expected %0d",
                     MSHR_LINES, MSHR_WAITERS, axi_reads_seen - reads_before, MSHR_LINES));
    end
    u_dram.hold_reads = 1'b0;
    drain(20000.0, "MSHR waiters");
    if (axi_reads_seen - reads_before != MSHR_LINES) begin
      fail($sformatf("MSHR waiters: %0d AXI reads after the fills, expected %0d",
                     axi_reads_seen - reads_before, MSHR_LINES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // counterexamples of the map-cache models, each as a port-level test
  // The port monitor takes a write on the edge that the slave takes it, so
  // its own count of unanswered writes is checked as well.
  task automatic wait_writes(real limit_ns, string what);
    realtime start;
    start = $realtime;
    while ((pending_updates.size() > 0 || u_dram.pending_writes() > 0 || write_outstanding != '0) &&
           $realtime - start < limit_ns) begin
      cycles(10);
    end
    if (pending_updates.size() > 0 || u_dram.pending_writes() > 0 || write_outstanding != '0) begin
      fail($sformatf("%s: map-table writes still unanswered after %0.0f ns", what, limit_ns));
    end
  endtask

  task automatic wait_axi_read(int reads_before, string what);
    realtime start;
    start = $realtime;
    while (axi_reads_seen == reads_before && $realtime - start < 2000.0) begin
      @(posedge core_clk);
    end
    if (axi_reads_seen == reads_before) begin
      fail($sformatf("%s: no AXI read was issued", what));
    end
  endtask

  // the DRAM entry of a fresh LPN, set before its beat is first used
  function automatic void define_entry(longint lpn, logic [31:0] pa);
    case_map[lpn] = pa;
  endfunction

  function automatic void expect_dram(longint lpn, logic [31:0] pa, string what);
    logic [31:0] entry;
    entry = u_dram.read_map_entry(MAP_BASE, 34'(lpn));
    if (entry !== pa) begin
      fail($sformatf("%s: DRAM entry of LPN %0h is %h, expected %h", what, lpn, entry, pa));
    end
  endfunction

  // 1: an update that hits the line while its fill is outstanding. The
  // model's trace updates the missing half; case (b) updates the half that
  // the first update allocated. The slave answers the read with the data
  // from before the update, since the update's AW waits.
  task automatic update_during_held_fill(bit same_half, int channel);
    longint pair;
    longint target;
    logic [31:0] newer;
    int reads_before;

    pair = fresh_lpns(4) + 2;
    newer = fresh_pa(channel, 2);
    map_update(pair + 1, fresh_pa(channel, 1));
    wait_queues(1000.0);
    wait_writes(2000.0, "allocating update");
    cycles(10);
    u_dram.hold_reads = 1'b1;
    reads_before = axi_reads_seen;
    void'(load(pair));
    wait_axi_read(reads_before, "half miss");
    target = same_half ? pair + 1 : pair;
    axi_stall_aw = 32'd400;
    map_update(target, newer);
    wait_queues(1000.0);
    cycles(20);
    u_dram.hold_reads = 1'b0;
    cycles(60);
    axi_stall_aw = '0;
    void'(load(target));
    void'(load(pair + (same_half ? 0 : 1)));
    drain(5000.0, "update during a held fill");
    wait_writes(2000.0, "update during a held fill");
    expect_dram(target, newer, "update during a held fill");
  endtask

  // 2: a fill of a line whose other half an update allocated joins that way
  task automatic fill_after_allocating_update(int channel);
    longint pair;
    int reads_before;

    pair = fresh_lpns(4) + 2;
    map_update(pair + 1, fresh_pa(channel, 3));
    wait_queues(1000.0);
    wait_writes(2000.0, "allocating update");
    cycles(10);
    reads_before = axi_reads_seen;
    void'(load(pair));
    drain(5000.0, "fill after an allocating update");
    map_update(pair, fresh_pa(channel, 4));
    wait_queues(1000.0);
    cycles(20);
    void'(load(pair));
    map_update(pair + 1, fresh_pa(channel, 5));
    wait_queues(1000.0);
    cycles(20);
    void'(load(pair + 1));
    drain(5000.0, "updates after the fill");
    if (axi_reads_seen - reads_before != 1) begin
      fail($sformatf("a line with both halves filled cost %0d AXI reads, expected 1", axi_reads_seen - reads_before));
    end
  endtask

  // 3: an allocating update of another line of the set, the held fill and
  // an update of the missed LPN reach the bank on consecutive cycles, with
  // a stream of lookups of that LPN from the update's accept edge on
  task automatic lookups_behind_deferred_write(int release_delay, int channel);
    longint line;
    logic [31:0] newer;
    int reads_before;
    int commands_before;
    realtime start;

    // a set of its own for each round
    line = ((fresh_lpns(4096) + 1023) & ~longint'(1023)) + 64 * (channel + 1);
    define_entry(line, fresh_pa(channel, 6));
    newer = fresh_pa(channel, 7);
    u_dram.hold_reads = 1'b1;
    reads_before = axi_reads_seen;
    void'(load(line));
    wait_axi_read(reads_before, "miss before a deferred write");
    commands_before = commands_taken;
    map_update(line + 1024, fresh_pa(channel, 5));
    map_update(line, newer);
    start = $realtime;
    while (commands_taken == commands_before && $realtime - start < 1000.0) begin
      @(posedge core_clk);
    end
    cycles(release_delay);
    u_dram.hold_reads = 1'b0;
    while (commands_taken < commands_before + 2 && $realtime - start < 1000.0) begin
      @(posedge core_clk);
    end
    for (int k = 0; k < 14; k++) begin
      void'(load(line));
    end
    wait_queues(2000.0);
    cycles(40);
  endtask

  // 4 and 6: hits to a die without credit fill the park buffer, then a miss
  // to that die; the miss's waiter must not pass a parked hit, req_ready
  // falls while the buffer is full, and every load finishes once credits return
  task automatic waiter_behind_parked_hits(int channel, int die);
    longint lpns;
    logic [31:0] pas [];
    int hit_tags [$];
    int miss_tag;
    int position;
    bit miss_seen;

    lpns = fresh_lpns(4);
    pas = new[2];
    pas[0] = fresh_pa(channel, die);
    pas[1] = fresh_pa(channel, die);
    warm(lpns, 2, 1 << channel, pas);
    request_stall_longest = 0;
    for (int k = 0; k < RQ_DEPTH + 10; k++) begin
      hit_tags.push_back(load(lpns + k % 2));
    end
    miss_tag = load(find_lpn(channel, die));
    drain(20000.0, "hits and a miss behind a die without credit");
    if (request_stall_longest < 50) begin
      fail($sformatf("req_ready fell for at most %0d cycles with hits parked for a die without credit",
                     request_stall_longest));
    end
    $display("FIGURE parked_hits_longest_stall_cycles %0d", request_stall_longest);
    position = 0;
    miss_seen = 1'b0;
    foreach (codeword_order[channel][k]) begin
      if (codeword_order[channel][k] == miss_tag) begin
        miss_seen = 1'b1;
        if (position != hit_tags.size()) begin
          fail($sformatf("the miss's read passed %0d of the hits to its die that were accepted before it",
                         hit_tags.size() - position));
        end
      end else if (position < hit_tags.size() && codeword_order[channel][k] == hit_tags[position]) begin
        position++;
      end
    end
    if (!miss_seen || position != hit_tags.size()) begin
      fail($sformatf("reads of one die out of order: %0d of %0d hits in accept order, miss seen %0d",
                     position, hit_tags.size(), miss_seen));
    end
  endtask

  // With no write answered, the command router sends updates while a write
  // entry is free, so exactly WRITES of them are outstanding at the slave
  // before the first response (specification, section Lookup pipeline). The
  // last free entry is taken by an update that comes alone, some cycles after
  // the others.
  task automatic writes_fill_entries();
    localparam int WRITES = 8;
    longint lpns;
    int peak;
    u_dram.hold_writes = 1'b1;
    lpns = fresh_lpns(16);
    for (int k = 0; k < WRITES - 1; k++) begin
      map_update(lpns + k, fresh_pa(k % 4, 2));
    end
    wait_queues(1000.0);
    cycles(30);
    for (int k = WRITES - 1; k < WRITES + 2; k++) begin
      map_update(lpns + k, fresh_pa(k % 4, 2));
    end
    peak = 0;
    repeat (200) begin
      @(posedge core_clk);
      if (u_dram.outstanding_writes() > peak) begin
        peak = u_dram.outstanding_writes();
      end
    end
    if (peak != WRITES) begin
      fail($sformatf("%0d map-table writes outstanding while none is answered, expected %0d", peak, WRITES));
    end
    u_dram.hold_writes = 1'b0;
    wait_queues(2000.0);
    wait_writes(4000.0, "writes held at the slave");
    for (int k = 0; k < WRITES + 2; k++) begin
      void'(load(lpns + k));
    end
    drain(5000.0, "writes held at the slave");
  endtask

  task automatic test_cache_order();
    xfer_words = 4;
    t_read = 1;
    bring_up();

    writes_fill_entries();

    // 7: two updates of one LPN, with a slave that lands writes in response order
    u_dram.apply_at_response = 1'b1;
    begin
      longint lpns;
      logic [31:0] last [4];
      lpns = fresh_lpns(8);
      for (int k = 0; k < 4; k++) begin
        last[k] = fresh_pa(k, 1);
        map_update(lpns + 2 * k, fresh_pa(k, 0));
        map_update(lpns + 2 * k, last[k]);
      end
      wait_queues(2000.0);
      wait_writes(4000.0, "updates of one LPN");
      for (int k = 0; k < 4; k++) begin
        expect_dram(lpns + 2 * k, last[k], "two updates of one LPN");
        void'(load(lpns + 2 * k));
      end
      drain(5000.0, "two updates of one LPN");
    end
    u_dram.apply_at_response = 1'b0;

    // 1 and case (b)
    for (int k = 0; k < 2; k++) begin
      update_during_held_fill(k % 2, 2 * k);
    end

    // 2
    for (int k = 0; k < 2; k++) begin
      fill_after_allocating_update(k);
    end

    // 3, the fill released 0 to 2 cycles after the allocating update is
    // taken, on channels 0, 2 and 3; their reads go on during the next test
    for (int k = 0; k < 3; k++) begin
      lookups_behind_deferred_write(k, (k == 0) ? 0 : k + 1);
    end

    // 4 and 6, on channel 1
    waiter_behind_parked_hits(1, 3);
  endtask

  // A lone erase on each die in turn, on every channel at once, each one
  // with nothing else open on its channel. The dies go 0, 1, 3, 6, 2, 7, 5,
  // 4, so that each completion comes 1 to 7 dies after the one before it:
  // whichever die the completion pick served last, the next die's
  // completion must still leave (interface document, section Ordering).
  task automatic lone_completions();
    int order [8] = '{0, 1, 3, 6, 2, 7, 5, 4};
    t_erase = 1;
    set_model_times();
    apb_write(REG_T_ERASE, 32'(t_erase));
    cycles(10);
    foreach (order[k]) begin
      for (int n = 0; n < 4; n++) begin
        void'(erase_block(fresh_pa(n, order[k])));
      end
      drain(3000.0, $sformatf("lone erase of die %0d", order[k]));
    end
  endtask

  // R6: hit latency, measured at the ports
  task automatic test_latency();
    longint hits;
    logic [31:0] pas [];
    real quiet [$];
    real busy [$];
    real quiet_min;
    real quiet_max;
    real busy_max;
    real bound;
    longint miss_lpns [$];
    int checks_before;

    t_read = 1;
    bring_up();
    hits = fresh_lpns(16);
    pas = new[16];
    for (int k = 0; k < 16; k++) begin
      pas[k] = fresh_pa(0, k % 8);
    end
    warm(hits, 16, 1, pas);
    for (int k = 0; k < 24; k++) begin
      miss_lpns.push_back(find_lpn(3, k % 8));
    end
    monitor_record = 1'b1;
    checks_before = hit_checks;

    for (int phase = 0; phase < 2; phase++) begin
      for (int k = 0; k < 12; k++) begin
        int baseline;
        int tag;
        realtime accepted;
        realtime seen;
        if (phase == 1) begin
          // fills and updates in the pipeline around the hit
          void'(load(miss_lpns[k]));
          map_update(fresh_lpns(2), fresh_pa(2, k % 8));
          map_update(fresh_lpns(2) + 1, fresh_pa(2, k % 8));
        end
        cycles(k % 3);
        baseline = bus_event_count[0][EVENT_ARRAY_READ];
        bus_events[0].delete();
        tag = load(hits + k);
        wait_queues(2000.0);
        accepted = loads.exists(tag) ? loads[tag].accept_time : $realtime;
        wait_bus_event(0, EVENT_ARRAY_READ, baseline, 2000.0, "hit latency");
        seen = $realtime;
        foreach (bus_events[0][j]) begin
          if (bus_events[0][j].kind == EVENT_ARRAY_READ) begin
            seen = bus_events[0][j].time_ns;
            if (bus_events[0][j].row != int'(pas[k][26:0]) || bus_events[0][j].die != int'(pas[k][29:27])) begin
              fail($sformatf("array read of die %0d row %h, expected die %0d row %h", bus_events[0][j].die,
                             bus_events[0][j].row, pas[k][29:27], pas[k][26:0]));
            end
            break;
          end
        end
        if (phase == 0) begin
          quiet.push_back(seen - accepted);
        end else begin
          busy.push_back(seen - accepted);
        end
        drain(5000.0, "hit latency");
        cycles(20);
      end
    end
    monitor_record = 1'b0;

    // A map update of the hit's bank, sent 0 to 7 cycles ahead of the hit, so
    // that at some offset its cache write meets the hit's read and the hit
    // takes the one write bubble that the 7 cycles allow.
    for (int offset = 0; offset < 8; offset++) begin
      map_update(fresh_lpns(4) + ((hits + offset) & 2), fresh_pa(2, offset));
      cycles(offset);
      void'(load(hits + offset));
      wait_queues(2000.0);
      drain(5000.0, "hit latency beside an update");
      cycles(20);
    end

    // every hit was held to the rd_ pin bound
    if (read_port_probes != 0 && hit_checks - checks_before < 32) begin
      fail($sformatf("latency: %0d of the 32 hits were checked at the rd_ pins", hit_checks - checks_before));
    end
    quiet_min = 1.0e9;
    quiet_max = 0.0;
    busy_max = 0.0;
    foreach (quiet[k]) begin
      quiet_min = (quiet[k] < quiet_min) ? quiet[k] : quiet_min;
      quiet_max = (quiet[k] > quiet_max) ? quiet[k] : quiet_max;
    end
    // one write bubble of one core cycle on top of the quiet spread
    bound = quiet_max + core_period + 0.05;
    foreach (busy[k]) begin
      busy_max = (busy[k] > busy_max) ? busy[k] : busy_max;
      if (busy[k] > bound) begin
        fail($sformatf("hit %0d with fills and updates took %0.3f ns to the bus, bound %0.3f ns", k, busy[k], bound));
      end
    end
    $display("FIGURE hit_to_bus_quiet_min_ns %0.3f", quiet_min);
    $display("FIGURE hit_to_bus_quiet_max_ns %0.3f", quiet_max);
    $display("FIGURE hit_to_bus_busy_max_ns %0.3f", busy_max);
    $display("FIGURE hit_to_bus_quiet_min_cycles %0.2f", quiet_min / core_period);

    lone_completions();
  endtask

  // flash scheduling: status reads between codewords, timers, suspend,
  // programs on two channels, erase behind a map update
  // ---------------------------------------------------------------------------
  // suspended programs of dies 0 to 3
  // A long program is suspended for two reads of its own die and resumed.
  // The busy time left at the suspend must survive the reads in between: a
  // die polled early after its resume reads busy (busy_status_reads).
  // Channel n takes die (n + 2) mod 4, so the four channels cover dies 0 to
  // 3; the runs above cover dies 4 to 6 the same way.
  task automatic suspended_reads_per_die();
    longint lpns;
    logic [31:0] pas [];
    int events [4];

    lpns = fresh_lpns(8);
    pas = new[8];
    for (int k = 0; k < 8; k++) begin
      pas[k] = fresh_pa(k / 2, (k / 2 + 2) % 4);
    end
    warm(lpns, 8, 15, pas);
    for (int n = 0; n < 4; n++) begin
      events[n] = bus_event_count[n][EVENT_PROGRAM];
      void'(program_page(fresh_pa(n, (n + 2) % 4), 1'b0));
    end
    for (int n = 0; n < 4; n++) begin
      wait_bus_event(n, EVENT_PROGRAM, events[n], 5000.0, "long program of dies 0 to 3");
    end
    cycles(20);
    for (int k = 0; k < 8; k++) begin
      void'(load(lpns + k));
    end
    drain(30000.0, "reads of dies 0 to 3 during their long programs");
  endtask

  // The oldest program work of a channel under a steady read load of its own
  // die (check_front_read). On channel 0 an erase of die 5 reaches its slot
  // while the die reads, and 48 reads of the die follow it. On channel 1 die
  // 6 suspends a long erase for 32 reads while 21 programs of the seven other
  // dies arrive between them.
  task automatic oldest_work_under_reads();
    longint lpns;
    logic [31:0] pas [];
    int baseline;
    int others [7] = '{0, 1, 2, 3, 4, 5, 7};
    lpns = fresh_lpns(8);
    pas = new[8];
    for (int k = 0; k < 4; k++) begin
      pas[k] = fresh_pa(0, 5);
      pas[4 + k] = fresh_pa(1, 6);
    end
    warm(lpns, 8, 3, pas);
    drain(20000.0, "before the oldest program work under reads");

    baseline = bus_event_count[0][EVENT_ARRAY_READ];
    void'(load(lpns));
    wait_bus_event(0, EVENT_ARRAY_READ, baseline, 5000.0, "first read of die 5");
    void'(erase_block(fresh_pa(0, 5)));
    cycles(40);
    for (int k = 0; k < 48; k++) begin
      void'(load(lpns + k % 4));
    end
    drain(30000.0, "erase due under reads of its die");

    t_erase = 24;
    set_model_times();
    apb_write(REG_T_ERASE, 32'(t_erase));
    cycles(10);
    baseline = bus_event_count[1][EVENT_ERASE];
    void'(erase_block(fresh_pa(1, 6)));
    wait_bus_event(1, EVENT_ERASE, baseline, 5000.0, "long erase of die 6");
    cycles(20);
    for (int k = 0; k < 32; k++) begin
      void'(load(lpns + 4 + k % 4));
      if (k < 21) begin
        void'(program_page(fresh_pa(1, others[k % 7]), 1'b0));
      end
    end
    drain(40000.0, "resume under reads of its die while other dies program");
    t_erase = 8;
    set_model_times();
    apb_write(REG_T_ERASE, 32'(t_erase));
  endtask

  // Program work of two dies that become ready in the same decision, the
  // older on the lower die. A transmit reset of channel 1 holds every grant
  // but the polls while an erase of die 0 and then one of die 6 arrive, so
  // both are ready at once after the polls, and die 0's must reach the bus
  // first (interface document, section Ordering).
  task automatic work_ready_together();
    int first_die;
    bus_events[1].delete();
    monitor_record = 1'b1;
    fork
      pulse_tx_reset(1, CHANNEL_RESET_NS);
    join_none
    #(CHANNEL_RESET_NS + 2.0);
    void'(erase_block(fresh_pa(1, 0)));
    void'(erase_block(fresh_pa(1, 6)));
    drain(5000.0, "two erases ready in one decision");
    monitor_record = 1'b0;
    first_die = -1;
    foreach (bus_events[1][k]) begin
      if (bus_events[1][k].kind == EVENT_ERASE && first_die < 0) begin
        first_die = bus_events[1][k].die;
      end
    end
    if (first_die != 0) begin
      fail($sformatf("channel 1: the first erase after the polls was of die %0d, expected the older of die 0", first_die));
    end
    bus_events[1].delete();
  endtask

  task automatic test_flash();
    longint lpns;
    logic [31:0] pas [];
    int program_tags [$];
    logic [31:0] program_pas [$];
    longint erase_lpn;
    logic [31:0] erase_pa;
    longint readback;
    int fail_tag;
    int baseline;

    xfer_words = 16;
    t_read = 1;
    t_prog = 6;
    t_erase = 8;
    t_suspend = 1;
    prog_every = 4;
    suspend_max = 2;
    bring_up();
    if (!case_map_loaded) begin
      fail("the case map table is missing");
    end
    replay_case("program.hex");

    // R3, R4: reads of two dies of channel 1 around a program on a third die
    lpns = fresh_lpns(64);
    pas = new[16];
    for (int k = 0; k < 16; k++) begin
      pas[k] = fresh_pa(1, k % 2);
    end
    warm(lpns, 16, 2, pas);
    program_pas.push_back(fresh_pa(1, 2));
    program_tags.push_back(program_page(program_pas[0], 1'b0));
    for (int k = 0; k < 12; k++) begin
      void'(load(lpns + k));
    end
    drain(20000.0, "status read between codewords");
    if (status_between_codewords[1] == 0) begin
      fail("no status read fell between two codewords of channel 1");
    end

    // R15: programs on channels 2 and 3 under a steady read load on channel 2
    pas = new[16];
    for (int k = 0; k < 16; k++) begin
      pas[k] = fresh_pa(2, 4 + k % 4);
    end
    lpns = fresh_lpns(64);
    warm(lpns, 16, 4, pas);
    baseline = bus_event_count[2][EVENT_SUSPEND];
    for (int k = 0; k < 6; k++) begin
      program_pas.push_back(fresh_pa(2 + k % 2, 4 + k % 2));
      program_tags.push_back(program_page(program_pas[program_pas.size() - 1], k % 2));
    end
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 16; k++) begin
        void'(load(lpns + k));
      end
      wait_queues(20000.0);
      cycles(50);
    end
    drain(60000.0, "programs under read load");

    // reads that arrive while a long program runs suspend it
    t_prog = 24;
    set_model_times();
    apb_write(REG_T_PROG, 32'(t_prog));
    cycles(10);
    begin
      int events;
      events = bus_event_count[2][EVENT_PROGRAM];
      void'(program_page(fresh_pa(2, 6), 1'b0));
      wait_bus_event(2, EVENT_PROGRAM, events, 5000.0, "long program");
    end
    cycles(20);
    for (int k = 0; k < 4; k++) begin
      void'(load(lpns + 2 + 4 * k));
    end
    drain(20000.0, "reads during a long program");

    // The same on every channel: eight reads of die 6 suspend its program,
    // then reads of the seven other dies keep some read ready to grant in
    // every cycle. Die 6's reads are the oldest, so it reads steadily while
    // it is suspended, and its resume, program work that waits all that
    // time, must still win a grant within PROG_EVERY grants
    // (check_program_interval).
    begin
      longint spread;
      logic [31:0] spread_pas [];
      int events [4];
      int other [7] = '{0, 1, 2, 3, 4, 5, 7};
      spread = fresh_lpns(32);
      spread_pas = new[32];
      for (int k = 0; k < 32; k++) begin
        spread_pas[k] = fresh_pa(k % 4, k / 4);
      end
      warm(spread, 32, 15, spread_pas);
      for (int n = 0; n < 4; n++) begin
        events[n] = bus_event_count[n][EVENT_PROGRAM];
        void'(program_page(fresh_pa(n, 6), 1'b0));
      end
      for (int n = 0; n < 4; n++) begin
        wait_bus_event(n, EVENT_PROGRAM, events[n], 5000.0, "long program on each channel");
      end
      cycles(20);
      for (int k = 0; k < 8; k++) begin
        for (int n = 0; n < 4; n++) begin
          void'(load(spread + 24 + n));
        end
      end
      for (int k = 0; k < 21; k++) begin
        for (int n = 0; n < 4; n++) begin
          void'(load(spread + 4 * other[k % 7] + n));
        end
      end
      for (int n = 0; n < 4; n++) begin
        void'(load(spread + 24 + n));
      end
      drain(30000.0, "reads during long programs on every channel");

      // Program work in age order. A transmit reset of every channel holds
      // all grants but polls until each die has been polled, and meanwhile
      // erases and programs arrive on the eight dies in an order of their
      // own on each channel, so that all of them wait together once the
      // polls are done. Two reads of each die, in another order, then suspend
      // them, and their resumes and status reads meet the reads of the other
      // dies (check_work_order, check_read_order).
      begin
        int work_order [4][8] = '{'{5, 2, 7, 0, 3, 6, 1, 4}, '{3, 6, 0, 5, 1, 7, 4, 2},
                                   '{6, 1, 4, 7, 2, 0, 5, 3}, '{2, 5, 0, 7, 4, 1, 6, 3}};
        int read_order [8] = '{4, 1, 6, 3, 0, 7, 2, 5};
        t_erase = 24;
        set_model_times();
        apb_write(REG_T_ERASE, 32'(t_erase));
        cycles(10);
        for (int n = 0; n < 4; n++) begin
          fork
            automatic int channel = n;
            pulse_tx_reset(channel, CHANNEL_RESET_NS);
          join_none
        end
        #(CHANNEL_RESET_NS + 2.0);
        for (int p = 0; p < 8; p++) begin
          for (int n = 0; n < 4; n++) begin
            if (p % 2 == n % 2) begin
              void'(erase_block(fresh_pa(n, work_order[n][p])));
            end else begin
              void'(program_page(fresh_pa(n, work_order[n][p]), 1'b1));
            end
          end
        end
        wait_queues(5000.0);
        cycles(400);
        for (int round = 0; round < 2; round++) begin
          for (int k = 0; k < 8; k++) begin
            for (int n = 0; n < 4; n++) begin
              void'(load(spread + 4 * read_order[(k + 3 * round) % 8] + n));
            end
          end
        end
        drain(40000.0, "program work in age order");
        t_erase = 8;
        set_model_times();
        apb_write(REG_T_ERASE, 32'(t_erase));
      end
    end
    work_ready_together();
    suspended_reads_per_die();
    t_prog = 6;
    set_model_times();
    apb_write(REG_T_PROG, 32'(t_prog));
    oldest_work_under_reads();
    if (bus_event_count[2][EVENT_SUSPEND] == baseline) begin
      fail("no suspend on channel 2 under the read load");
    end
    $display("FIGURE suspends_channel2 %0d", bus_event_count[2][EVENT_SUSPEND] - baseline);

    // a failing program completes with status 1
    fail_tag = peek_tag();
    fail_next_tag = fail_tag;
    fail_next_program[3] = 1'b1;
    void'(program_page(fresh_pa(3, 6), 1'b0));
    baseline = bus_event_count[3][EVENT_PROGRAM];
    wait_bus_event(3, EVENT_PROGRAM, baseline, 5000.0, "failing program");
    fail_next_program[3] = 1'b0;
    drain(10000.0, "failing program");
    fail_next_tag = -1;
    if (completions_by_status[1] == 0) begin
      fail("no completion with status 1");
    end

    // programmed pages read back with their own data
    readback = fresh_lpns(16);
    foreach (program_pas[k]) begin
      map_update(readback + k, program_pas[k]);
    end
    wait_queues(2000.0);
    cycles(20);
    foreach (program_pas[k]) begin
      void'(load(readback + k));
    end
    drain(20000.0, "program read-back");

    // erase after a map update: loads ahead of it read the old page first
    erase_lpn = fresh_lpns(4);
    erase_pa = fresh_pa(0, 3);
    map_update(erase_lpn, erase_pa);
    wait_queues(1000.0);
    cycles(20);
    for (int k = 0; k < 6; k++) begin
      void'(load(erase_lpn));
    end
    map_update(erase_lpn, fresh_pa(0, 4));
    void'(erase_block(erase_pa));
    for (int k = 0; k < 4; k++) begin
      void'(load(erase_lpn));
    end
    drain(20000.0, "erase behind loads");
    map_update(erase_lpn + 1, erase_pa);
    wait_queues(1000.0);
    cycles(20);
    void'(load(erase_lpn + 1));
    drain(10000.0, "read of the erased page");

    slot_sweep();
  endtask

  // Every read-queue entry and every program/erase slot of each die, through
  // grants, suspends, erases behind reads and aborts. The partitions share
  // one RTL, so most of it spreads the dies over the channels: channel n
  // takes dies 2n and 2n + 1, and the four cover all eight.
  function automatic int sweep_die(int index);
    return 2 * (index % 4) + (index / 4) % 2;
  endfunction

  task automatic slot_sweep();
    longint reads;
    longint erase_lpns;
    longint die_lpns;
    logic [31:0] pas [];
    int baseline [4];
    int confirms [4];

    set_xfer(4);
    t_prog = 2;
    t_erase = 1;
    set_model_times();
    apb_write(REG_T_PROG, 32'(t_prog));
    apb_write(REG_T_ERASE, 32'(t_erase));
    cycles(10);

    // An erase behind queued reads in each slot of each die of every channel.
    // The four rounds after the read-queue sweep cover dies 2n and 2n + 1 of
    // channel n; here the other 24 dies take four rounds of two loads and then
    // an erase, so that each round takes one slot of every die and the four
    // turn its ring once. The loads of a round are accepted before its
    // erases, which therefore find reads of their die queued and must run
    // once those reads have left. Their completions are popped while the
    // read-queue sweep runs on the other dies.
    erase_lpns = fresh_lpns(32);
    pas = new[32];
    for (int k = 0; k < 32; k++) begin
      pas[k] = fresh_pa(k % 4, k / 4);
    end
    warm(erase_lpns, 32, 15, pas);
    for (int round = 0; round < DIE_SLOTS; round++) begin
      for (int k = 0; k < 64; k++) begin
        if ((k / 4) % 8 / 2 != k % 4) begin
          void'(load(erase_lpns + k % 32));
        end
      end
      wait_queues(2000.0);
      for (int k = 0; k < 32; k++) begin
        if ((k / 4) / 2 != k % 4) begin
          void'(erase_block(fresh_pa(k % 4, k / 4)));
        end
      end
    end

    // one read more than a queue holds to each die, so that every entry takes one
    reads = fresh_lpns(64);
    pas = new[8];
    for (int k = 0; k < 8; k++) begin
      pas[k] = fresh_pa(k % 4, sweep_die(k));
    end
    warm(reads, 8, 15, pas);
    for (int round = 0; round < RQ_DEPTH + 1; round++) begin
      for (int k = 0; k < 8; k++) begin
        void'(load(reads + k));
      end
    end
    drain(20000.0, "read-queue sweep");

    // Per die and round: an erase behind a load of its block, then two
    // programs that reads suspend. Three slots a round and four rounds put
    // each kind in each slot of the ring.
    erase_lpns = fresh_lpns(64);
    for (int round = 0; round < 4; round++) begin
      logic [31:0] erase_pas [8];
      for (int k = 0; k < 8; k++) begin
        erase_pas[k] = fresh_pa(k % 4, sweep_die(k));
        map_update(erase_lpns + 8 * round + k, erase_pas[k]);
      end
      wait_queues(2000.0);
      cycles(20);
      // reads of another page first, so that the erase finds the load of its
      // block still queued
      for (int k = 0; k < 8; k++) begin
        void'(load(reads + k));
        void'(load(reads + k));
      end
      for (int k = 0; k < 8; k++) begin
        void'(load(erase_lpns + 8 * round + k));
      end
      wait_queues(2000.0);
      for (int k = 0; k < 8; k++) begin
        void'(erase_block(erase_pas[k]));
      end
      for (int k = 0; k < 16; k++) begin
        void'(program_page(fresh_pa(k % 4, sweep_die(k % 8)), k % 2));
      end
      cycles(150);
      for (int k = 0; k < 8; k++) begin
        void'(load(reads + k));
      end
      drain(20000.0, "slot sweep");
    end

    // Per round a transmit reset on every channel once a program of die r
    // has gone busy and the two after it have their data in the partition.
    // Erases first turn the ring so that channel n aborts slot (n + r) mod 4,
    // and the four channels between them abort each slot of each die. The
    // ring-turning erases wait behind reads of their die. An erase sits in
    // the slot between the busy program and the two begun ones: it was never
    // granted, so the reset must leave it to pass.
    die_lpns = fresh_lpns(32);
    pas = new[32];
    for (int k = 0; k < 32; k++) begin
      pas[k] = fresh_pa(k % 4, k / 4);
    end
    warm(die_lpns, 32, 15, pas);

    for (int round = 0; round < 8; round++) begin
      for (int k = 0; k < 8; k++) begin
        void'(load(die_lpns + 4 * round + k % 4));
      end
      wait_queues(2000.0);
      for (int n = 0; n < 4; n++) begin
        int fillers;
        fillers = ((n + round - 1 - slot_allocations[8 * n + round]) % 4 + 4) % 4;
        for (int k = 0; k < fillers; k++) begin
          void'(erase_block(fresh_pa(n, round)));
        end
      end
      // with the ring turned and its slots free, the programs and the erase
      // after them all reach their slots before the resets
      drain(20000.0, "erases that turn the ring");
      for (int n = 0; n < 4; n++) begin
        baseline[n] = data_in_beats[n];
        confirms[n] = bus_event_count[n][EVENT_PROGRAM];
      end
      for (int n = 0; n < 4; n++) begin
        void'(program_page(fresh_pa(n, round), 1'b0));
      end
      for (int n = 0; n < 4; n++) begin
        void'(erase_block(fresh_pa(n, round)));
      end
      for (int k = 0; k < 8; k++) begin
        void'(program_page(fresh_pa(k % 4, round), 1'b0));
      end
      fork
        begin
          for (int n = 0; n < 4; n++) begin
            automatic int channel = n;
            fork
              begin
                realtime start;
                start = $realtime;
                while ((data_in_beats[channel] < baseline[channel] + 4 * xfer_words ||
                        bus_event_count[channel][EVENT_PROGRAM] == confirms[channel]) &&
                       $realtime - start < 5000.0) begin
                  @(posedge core_clk);
                end
                pulse_tx_reset(channel, CHANNEL_RESET_NS);
              end
            join_none
          end
          wait fork;
        end
      join
      drain(20000.0, "aborts of the slot sweep");
    end

    // busy times of zero: reads, and a program and an erase on every die
    t_read = 0;
    t_prog = 0;
    t_erase = 0;
    set_model_times();
    apb_write(REG_T_READ, 32'(t_read));
    apb_write(REG_T_PROG, 32'(t_prog));
    apb_write(REG_T_ERASE, 32'(t_erase));
    cycles(10);
    for (int k = 0; k < 32; k++) begin
      void'(program_page(fresh_pa(k % 4, k / 4), 1'b0));
      void'(erase_block(fresh_pa(k % 4, k / 4)));
    end
    for (int k = 0; k < 8; k++) begin
      void'(load(reads + k));
    end
    drain(20000.0, "busy times of zero");

    // More erases to each die than it has slots, back to back, while other
    // dies of the channel complete theirs: the top may send a die no more
    // than its slot credits allow
    t_erase = 1;
    set_model_times();
    apb_write(REG_T_ERASE, 32'(t_erase));
    cycles(10);
    for (int d = 0; d < 8; d++) begin
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < DIE_SLOTS + 1; k++) begin
          void'(erase_block(fresh_pa(n, d)));
        end
      end
    end
    drain(20000.0, "erases beyond the slots of a die");

    // A program right after an erase of its die, with no read between, is
    // timed with the program's busy time: a long erase time must not delay
    // its poll (the poll deadline check)
    t_prog = 1;
    t_erase = 6;
    set_model_times();
    apb_write(REG_T_PROG, 32'(t_prog));
    apb_write(REG_T_ERASE, 32'(t_erase));
    cycles(10);
    for (int n = 0; n < 4; n++) begin
      void'(erase_block(fresh_pa(n, 3)));
      void'(program_page(fresh_pa(n, 3), n % 2));
    end
    drain(20000.0, "a program after an erase");
  endtask

  // Read order across dies from the ports alone, on channels 2 and 3 at once.
  // On each, a data-out of die 0 that the held decoder pauses keeps the bus,
  // and array reads of five other dies fill the operation FIFO and register
  // behind it. Two hits of the two remaining dies then arrive, the older one
  // first. Both are settled queue heads when the bus frees, and nothing else
  // requests, so the array read of the die whose load was accepted first, and
  // so reached the rd_ pins first, must go first. On channel 2 the heads of
  // dies 1 and 5 are one arrival apart. On channel 3 fifteen reads queued
  // behind the fillers' reads arrive between the heads of dies 7 and 3, so
  // that their stamps differ by 16.
  task automatic read_age_order();
    longint lpns;
    logic [31:0] pas [];
    int dies [2][8] = '{'{0, 2, 3, 4, 6, 7, 1, 5}, '{0, 1, 2, 4, 5, 6, 7, 3}};
    int baseline [2];
    int older_seen;
    int younger_seen;
    int channel;

    lpns = fresh_lpns(16);
    pas = new[16];
    for (int k = 0; k < 16; k++) begin
      pas[k] = fresh_pa(2 + k / 8, dies[k / 8][k % 8]);
    end
    warm(lpns, 16, 12, pas);
    decoder_hold = 1'b1;
    for (int c = 0; c < 2; c++) begin
      baseline[c] = bus_event_count[2 + c][EVENT_DATA_OUT];
      void'(load(lpns + 8 * c));
    end
    for (int c = 0; c < 2; c++) begin
      wait_bus_event(2 + c, EVENT_DATA_OUT, baseline[c], 3000.0, "data-out ahead of the age order");
    end
    cycles(40);
    for (int c = 0; c < 2; c++) begin
      for (int k = 1; k < 6; k++) begin
        void'(load(lpns + 8 * c + k));
      end
    end
    wait_queues(2000.0);
    cycles(20);
    monitor_record = 1'b1;
    bus_events[2].delete();
    bus_events[3].delete();
    for (int c = 0; c < 2; c++) begin
      void'(load(lpns + 8 * c + 6));
    end
    wait_queues(2000.0);
    cycles(20);
    for (int k = 0; k < 15; k++) begin
      void'(load(lpns + 9 + k % 5));
    end
    wait_queues(2000.0);
    cycles(20);
    for (int c = 0; c < 2; c++) begin
      void'(load(lpns + 8 * c + 7));
    end
    wait_queues(2000.0);
    cycles(40);
    decoder_hold = 1'b0;
    drain(10000.0, "reads in age order");
    for (int c = 0; c < 2; c++) begin
      channel = 2 + c;
      older_seen = -1;
      younger_seen = -1;
      foreach (bus_events[channel][j]) begin
        if (bus_events[channel][j].kind == EVENT_ARRAY_READ) begin
          if (bus_events[channel][j].row == int'(pas[8 * c + 6][26:0]) && older_seen < 0) begin
            older_seen = j;
          end
          if (bus_events[channel][j].row == int'(pas[8 * c + 7][26:0]) && younger_seen < 0) begin
            younger_seen = j;
          end
        end
      end
      if (older_seen < 0 || younger_seen < 0) begin
        fail($sformatf("reads in age order: array reads of dies %0d and %0d not seen on channel %0d",
                       dies[c][6], dies[c][7], channel));
      end else if (younger_seen < older_seen) begin
        fail($sformatf("channel %0d: array read of die %0d granted before the older queue head of die %0d",
                       channel, dies[c][7], dies[c][6]));
      end
    end
    monitor_record = 1'b0;
  endtask

  // PROG_EVERY at its floor with one active die a channel. Writes of 0 and
  // 1 read back as 2. Then a long program of die 5 on every channel, and
  // reads of that die alone: the suspended program waits from the end of its
  // suspend, so the count starts there, and each suspend must let at least
  // one array read of the die through before its resume (design review, A4
  // and A5).
  task automatic single_die_at_prog_every_floor();
    longint lpns;
    logic [31:0] pas [];
    int events [4];
    int suspends [4];
    lpns = fresh_lpns(8);
    pas = new[8];
    for (int k = 0; k < 8; k++) begin
      pas[k] = fresh_pa(k % 4, 5);
    end
    warm(lpns, 8, 15, pas);
    for (int written = 0; written < 2; written++) begin
      apb_write(REG_PROG_EVERY, 32'(written));
      apb_expect(REG_PROG_EVERY, 32'hF, 32'd2, $sformatf("PROG_EVERY written as %0d", written));
    end
    prog_every = 2;
    t_prog = 8;
    set_model_times();
    apb_write(REG_T_PROG, 32'(t_prog));
    cycles(10);
    for (int n = 0; n < 4; n++) begin
      events[n] = bus_event_count[n][EVENT_PROGRAM];
      suspends[n] = bus_event_count[n][EVENT_SUSPEND];
      bus_events[n].delete();
      void'(program_page(fresh_pa(n, 5), 1'b0));
    end
    for (int n = 0; n < 4; n++) begin
      wait_bus_event(n, EVENT_PROGRAM, events[n], 5000.0, "long program of a single die");
    end
    monitor_record = 1'b1;
    cycles(20);
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 4; n++) begin
        void'(load(lpns + n + 4 * (k % 2)));
      end
    end
    drain(20000.0, "a single die's reads and program at PROG_EVERY 2");
    monitor_record = 1'b0;
    for (int n = 0; n < 4; n++) begin
      int reads_in_suspend;
      bit suspended;
      if (bus_event_count[n][EVENT_SUSPEND] == suspends[n]) begin
        fail($sformatf("channel %0d: reads during a long program never suspended it at PROG_EVERY 2", n));
      end
      suspended = 1'b0;
      reads_in_suspend = 0;
      foreach (bus_events[n][j]) begin
        if (bus_events[n][j].die != 5) begin
          continue;
        end
        if (bus_events[n][j].kind == EVENT_SUSPEND) begin
          suspended = 1'b1;
          reads_in_suspend = 0;
        end else if (bus_events[n][j].kind == EVENT_ARRAY_READ && suspended) begin
          reads_in_suspend++;
        end else if (bus_events[n][j].kind == EVENT_RESUME && suspended) begin
          if (reads_in_suspend == 0) begin
            fail($sformatf("channel %0d: die 5 resumed with no array read since its suspend at PROG_EVERY 2", n));
          end
          suspended = 1'b0;
        end
      end
      bus_events[n].delete();
    end
    prog_every = 8;
    apb_write(REG_PROG_EVERY, 32'(prog_every));
    t_prog = 2;
    set_model_times();
    apb_write(REG_T_PROG, 32'(t_prog));
  endtask

  // The front is the oldest waiting program work, not the lowest die that
  // has some. On channel 1 a long program of die 3 is suspended for 20
  // reads of its own die while 20 erases each of dies 1 and 2, all younger,
  // arrive, and die 0 stays idle. With PROG_EVERY = 4 the count runs out
  // while die 3 reads. Only the grant of die 3's resume may restart it, so
  // die 3 takes no further array read once it has run out
  // (check_front_read). A count restarted by the younger erases lets die 3
  // read on (design review, A2).
  task automatic oldest_work_over_lower_dies();
    longint lpns;
    logic [31:0] pas [];
    int programs;
    int suspends;
    lpns = fresh_lpns(4);
    pas = new[4];
    for (int k = 0; k < 4; k++) begin
      pas[k] = fresh_pa(1, 3);
    end
    warm(lpns, 4, 2, pas);
    prog_every = 4;
    apb_write(REG_PROG_EVERY, 32'(prog_every));
    t_prog = 12;
    t_erase = 2;
    set_model_times();
    apb_write(REG_T_PROG, 32'(t_prog));
    apb_write(REG_T_ERASE, 32'(t_erase));
    cycles(10);
    programs = bus_event_count[1][EVENT_PROGRAM];
    suspends = bus_event_count[1][EVENT_SUSPEND];
    void'(program_page(fresh_pa(1, 3), 1'b0));
    wait_bus_event(1, EVENT_PROGRAM, programs, 5000.0, "long program of die 3");
    cycles(20);
    for (int k = 0; k < 40; k++) begin
      if (k < 20) begin
        void'(load(lpns + k % 4));
      end
      void'(erase_block(fresh_pa(1, 1 + k % 2)));
    end
    drain(30000.0, "oldest program work over younger work of lower dies");
    if (bus_event_count[1][EVENT_SUSPEND] == suspends) begin
      fail("channel 1: reads of die 3 never suspended its long program");
    end
    prog_every = 8;
    apb_write(REG_PROG_EVERY, 32'(prog_every));
    t_prog = 2;
    t_erase = 3;
    set_model_times();
    apb_write(REG_T_PROG, 32'(t_prog));
    apb_write(REG_T_ERASE, 32'(t_erase));
  endtask

  // long decoder stall and work that meets an idle block
  task automatic test_stall_idle();
    longint lpns;
    logic [31:0] pas [];
    int baseline;

    xfer_words = 128;
    t_read = 1;
    bring_up();
    lpns = fresh_lpns(16);
    pas = new[8];
    for (int k = 0; k < 8; k++) begin
      pas[k] = fresh_pa(k % 2, k);
    end
    warm(lpns, 8, 3, pas);
    for (int k = 0; k < 4; k++) begin
      void'(load(lpns + k));
    end
    while (decoder_words < 20) begin
      @(posedge core_clk);
    end
    decoder_hold = 1'b1;
    #(2000.0);
    decoder_hold = 1'b0;
    decoder_ready_percent = 30;
    drain(20000.0, "decoder stall");
    decoder_ready_percent = 100;
    $display("FIGURE stalled_codeword_words %0d", words_checked);
    set_xfer(32);
    read_age_order();

    // R9: each port meets an idle block
    set_xfer(8);
    lpns = fresh_lpns(16);
    pas = new[8];
    for (int k = 0; k < 8; k++) begin
      pas[k] = fresh_pa(k % 4, 6);
    end
    warm(lpns, 8, 15, pas);
    for (int n = 0; n < 4; n++) begin
      cycles(200);
      void'(load(lpns + n));
      cycles(200);
      void'(program_page(fresh_pa(n, 7), n % 2));
      cycles(200);
      void'(load(find_lpn(n, 1)));
      cycles(200);
      map_update(fresh_lpns(2), fresh_pa(n, 2));
      drain(10000.0, "work after idle");
    end

    single_die_at_prog_every_floor();
    oldest_work_over_lower_dies();
  endtask

  // full park buffer with every MSHR busy and AXI data returning
  task automatic test_park();
    longint lpns;
    logic [31:0] pas [];
    longint unsigned stall_before;

    t_read = 3;
    bring_up();
    lpns = fresh_lpns(8);
    pas = new[2];
    pas[0] = fresh_pa(2, 2);
    pas[1] = fresh_pa(2, 2);
    warm(lpns, 2, 4, pas);

    stall_before = request_stall_cycles;
    axi_stall_aw = 32'd200;
    for (int k = 0; k < 12; k++) begin
      map_update(fresh_lpns(4), fresh_pa(k % 4, k % 8));
    end
    // more misses than MSHRs and waiters, then hits to a die without credit
    for (int k = 0; k < 32; k++) begin
      void'(load(fresh_lpns(4)));
    end
    for (int k = 0; k < 32; k++) begin
      void'(load(lpns + k % 2));
    end
    for (int k = 0; k < 32; k++) begin
      void'(load(find_lpn(k % 4, k % 8)));
    end
    cycles(300);
    axi_stall_aw = '0;
    drain(60000.0, "full park buffer");
    if (request_stall_longest < 20) begin
      fail($sformatf("req_ready never stayed low 20 cycles (longest %0d): the park buffer was not filled",
                     request_stall_longest));
    end
    $display("FIGURE park_longest_stall_cycles %0d", request_stall_longest);
  endtask

  // traffic used around resets
  task automatic background_traffic(int reads, int programs, longint lpns);
    for (int k = 0; k < reads; k++) begin
      void'(load(lpns + k % 32));
    end
    for (int k = 0; k < programs; k++) begin
      void'(program_page(fresh_pa(k % 4, 4 + k % 4), k % 2));
    end
  endtask

  task automatic warm_spread(output longint lpns);
    logic [31:0] pas [];
    lpns = fresh_lpns(64);
    pas = new[32];
    for (int k = 0; k < 32; k++) begin
      pas[k] = fresh_pa(k % 4, (k / 4) % 8);
    end
    warm(lpns, 32, 15, pas);
  endtask

  // A die suspended when a reset comes stays suspended in the flash. The
  // block must find it by its status byte and resume it before the die
  // gets a program or erase, which the flash model would reject.
  task automatic suspend_through_reset(int channel, bit core);
    longint lpns;
    logic [31:0] pas [];
    int die;
    int events;
    int resumes_before;
    realtime start;
    string kind;

    die = 6;
    kind = "transmit";
    if (core) begin
      kind = "core";
    end
    t_prog = 8;
    set_model_times();
    apb_write(REG_T_PROG, 32'(t_prog));
    lpns = fresh_lpns(8);
    pas = new[4];
    for (int k = 0; k < 4; k++) begin
      pas[k] = fresh_pa(channel, die);
    end
    warm(lpns, 4, 1 << channel, pas);
    events = bus_event_count[channel][EVENT_PROGRAM];
    void'(program_page(fresh_pa(channel, die), 1'b0));
    wait_bus_event(channel, EVENT_PROGRAM, events, 5000.0, "program before a suspend");
    cycles(20);
    for (int k = 0; k < 8; k++) begin
      void'(load(lpns + k % 4));
    end
    start = $realtime;
    while (!flash_die_suspended(channel, die) && $realtime - start < 3000.0) begin
      @(posedge core_clk);
    end
    if (!flash_die_suspended(channel, die)) begin
      fail($sformatf("die %0d of channel %0d was never suspended under reads", die, channel));
      return;
    end
    cycles(30);
    resumes_before = flash_resumes(channel);
    $display("[%0t] die %0d of channel %0d is suspended, %s reset", $realtime, die, channel, kind);
    if (core) begin
      pulse_core_reset(CORE_RESET_NS);
      bring_up();
    end else begin
      pulse_tx_reset(channel, CHANNEL_RESET_NS);
    end
    if (!flash_die_suspended(channel, die) && flash_resumes(channel) == resumes_before) begin
      fail("the die left its suspended state without a resume");
    end
    // a program to the suspended die and a read of it
    void'(program_page(fresh_pa(channel, die), 1'b0));
    void'(load(lpns));
    drain(20000.0, "work on a die suspended through a reset");
    if (flash_resumes(channel) == resumes_before) begin
      fail($sformatf("die %0d of channel %0d, suspended through a %s reset, was never resumed", die, channel, kind));
    end
    if (flash_die_suspended(channel, die)) begin
      fail($sformatf("die %0d of channel %0d still suspended after a %s reset", die, channel, kind));
    end
    $display("suspended through a %s reset: %0d resumes since", kind, flash_resumes(channel) - resumes_before);
    t_prog = 2;
    set_model_times();
    apb_write(REG_T_PROG, 32'(t_prog));
  endtask

  // core reset in mid-traffic, a die erasing through it, access in the first cycle after
  task automatic test_reset_core();
    longint lpns;
    logic [31:0] value;
    int baseline;
    int second_baseline;
    int tag;
    bit slverr;
    bit done;
    realtime reset_start;
    int requests_before;
    int commands_before;

    t_erase = 40;
    bring_up();
    warm_spread(lpns);
    background_traffic(48, 6, lpns);
    // Die 5 of channel 1 erases through the reset as well. Each die has a
    // timer of its own, so a die found busy by a poll must be polled again
    // after one unit, whichever die it is.
    void'(erase_block(fresh_pa(0, 3)));
    void'(erase_block(fresh_pa(1, 5)));
    baseline = bus_event_count[0][EVENT_ERASE];
    second_baseline = bus_event_count[1][EVENT_ERASE];
    wait_bus_event(0, EVENT_ERASE, baseline, 20000.0, "erase before the core reset");
    wait_bus_event(1, EVENT_ERASE, second_baseline, 20000.0, "second erase before the core reset");
    cycles(30);

    // R10, R11: core reset while die 3 of channel 0 and die 5 of channel 1 erase
    for (int n = 0; n < 4; n++) begin
      open_cut_window(n, CORE_RESET_NS);
    end
    $display("[%0t] core reset for %0.1f ns, access at release", $realtime, CORE_RESET_NS);
    core_reset_begin();
    requests_before = requests_taken;
    commands_before = commands_taken;
    reset_start = $realtime;
    #(15.0);
    apb_access(1'b0, REG_T_READ, '0, value, slverr, done);
    if (!done || $realtime - reset_start > CORE_RESET_NS - 10.0) begin
      fail("APB access during a core reset did not complete within the reset");
    end else if (!slverr || value != 0) begin
      fail("APB access while the core is in reset did not give PSLVERR and 0");
    end
    while ($realtime - reset_start < CORE_RESET_NS - 5.0) begin
      #(1.0);
    end
    // requests, commands and data waiting at the first cycle after release
    tag = load(lpns);
    void'(program_page(fresh_pa(1, 1), 1'b1));
    #(5.0);
    core_rst_n = 1'b1;
    cycles(400);
    if (dec_valid === 1'b1) begin
      fail("decoder word after a core reset");
    end
    if (requests_taken != requests_before || commands_taken != commands_before) begin
      fail("a request or command was taken before ENABLE");
    end
    bring_up();
    apb_expect(REG_T_READ, 32'hFFFF, 32'(t_read), "T_READ after reconfiguration");
    // a read to each die that was erasing: it must be polled first
    void'(load(find_lpn(0, 3)));
    void'(load(find_lpn(1, 5)));
    drain(20000.0, "after a core reset");

    // mid-traffic again, with reads on every channel and fresh stimulus
    // waiting at the ports when the reset falls
    background_traffic(32, 4, lpns);
    cycles(300 + $urandom_range(300));
    background_traffic(16, 2, lpns);
    pulse_core_reset(CORE_RESET_NS);
    cycles(100);
    if (dec_valid === 1'b1) begin
      fail("decoder word after a core reset");
    end
    bring_up();
    background_traffic(32, 4, lpns);
    drain(30000.0, "traffic after a core reset");
    apb_expect(REG_CPL_COUNT, 32'h3F, 32'd0, "CPL_COUNT at the end");
    if (reset_edge_offers == 0) begin
      fail("no transfer was offered in the edges after a core reset fell");
    end

    core_reset_across_access();

    // a die suspended through a core reset
    suspend_through_reset(3, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // core reset in each core cycle of a bridge access
  // Eight resets back to back, each falling one core cycle later into an
  // access than the one before: the access completes, with its data or with
  // PSLVERR and 0, and never hangs. One bring-up follows the last.
  task automatic core_reset_across_access();
    logic [31:0] expected;

    expected = {MAP_BASE[31:4], 4'd0};
    poll_completions = 1'b0;
    wait_queues(2000.0);
    for (int offset = 0; offset < 8; offset++) begin
      // the bridge leaves reset a few pclk cycles after the core
      #(100.0);
      fork
        begin
          bit done;
          bit slverr;
          logic [31:0] value;
          apb_access(1'b0, REG_MAP_BASE_LO, '0, value, slverr, done);
          if (!done) begin
            fail($sformatf("access across a core reset at core cycle %0d never completed", offset));
          end else if (slverr ? value != 0 : value != expected) begin
            fail($sformatf("access across a core reset at core cycle %0d read %h, PSLVERR %0d", offset, value, slverr));
          end
        end
        begin
          @(posedge core_clk);
          while (apb_penable !== 1'b1) begin
            @(posedge core_clk);
          end
          repeat (offset) @(posedge core_clk);
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      expected = '0;
    end
    bring_up();
    drain(10000.0, "after the core resets across an access");
  endtask

  // program data of the aborted page must not reach the next program
  task automatic tx_reset_during_data(int channel, int offset);
    int tag;
    int next;
    logic [31:0] pa;
    logic [31:0] next_pa;
    int beats_before;
    longint readback;

    pa = fresh_pa(channel, 2);
    next_pa = fresh_pa(channel, 2);
    beats_before = data_taken;
    tag = program_page(pa, offset % 2);
    while (data_taken == beats_before) begin
      @(posedge core_clk);
    end
    cycles(offset);
    pulse_tx_reset(channel, CHANNEL_RESET_NS);
    next = program_page(next_pa, 1'b0);
    drain(20000.0, "programs around a tx reset");
    readback = fresh_lpns(2);
    map_update(readback, pa);
    map_update(readback + 1, next_pa);
    wait_queues(1000.0);
    cycles(20);
    void'(load(readback));
    void'(load(readback + 1));
    drain(10000.0, "read-back after a tx reset");
  endtask

  task automatic test_reset_tx();
    longint lpns;
    int aborted_before;
    int baseline;

    t_prog = 3;
    bring_up();
    warm_spread(lpns);

    // mid-traffic, during a program's data-in
    background_traffic(48, 8, lpns);
    baseline = data_in_beats[1];
    while (data_in_beats[1] < baseline + 8) begin
      @(posedge core_clk);
    end
    aborted_before = completions_by_status[2];
    pulse_tx_reset(1, CHANNEL_RESET_NS);
    // a read to the channel in the first cycle after release
    void'(load(lpns + 1));
    drain(40000.0, "traffic around a tx reset");
    if (completions_by_status[2] == aborted_before) begin
      fail("tx reset during a program's data-in aborted no program");
    end

    // the reset swept over eight core cycles of a program-data transfer
    for (int offset = 0; offset < 8; offset++) begin
      tx_reset_during_data(offset % 4, offset);
    end

    // each channel alone, with reads in flight on all of them
    for (int n = 0; n < 4; n++) begin
      background_traffic(12, 1, lpns);
      cycles(150 + 97 * n);
      pulse_tx_reset(n, CHANNEL_RESET_NS);
      drain(30000.0, "tx reset of one channel");
    end

    // a die suspended through a transmit reset
    suspend_through_reset(2, 1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // receive side: latency jitter and a receive reset behind a program

  function automatic void flash_jitter(int channel, int jitter);
    case (channel)
      0: g_flash[0].u_flash.latency_jitter = jitter;
      1: g_flash[1].u_flash.latency_jitter = jitter;
      2: g_flash[2].u_flash.latency_jitter = jitter;
      default: g_flash[3].u_flash.latency_jitter = jitter;
    endcase
  endfunction

  // A data-out granted before a receive reset must end unsent, also when
  // the sequencer reaches it only after the reset because a program's
  // data-in holds the bus through the whole reset. The read's array read
  // goes first, then the program; the reset starts once the read's busy
  // time has passed, so that its data-out waits behind the data-in.
  task automatic rx_reset_behind_program(int channel, int die, longint lpn, int extra_cycles);
    int baseline;
    int beats_before;
    realtime read_time;

    baseline = bus_event_count[channel][EVENT_ARRAY_READ];
    void'(load(lpn));
    wait_bus_event(channel, EVENT_ARRAY_READ, baseline, 5000.0, "array read ahead of a program");
    read_time = $realtime;
    beats_before = data_in_beats[channel];
    void'(program_page(fresh_pa(channel, (die + 4) % 8), 1'b1));
    while (data_in_beats[channel] == beats_before && $realtime - read_time < 5000.0) begin
      @(posedge core_clk);
    end
    while ($realtime - read_time < real'(busy_ns(t_read)) + 30.0) begin
      @(posedge core_clk);
    end
    pulse_rx_reset(channel, CHANNEL_RESET_NS + extra_cycles * core_period);
    cycles(12);
    if (trace_bus) begin
      $display("[%0t] rx reset behind a program: %0d of %0d data-in beats when the reset ended",
               $realtime, data_in_beats[channel] - beats_before, 4 * xfer_words);
    end
    drain(10000.0, "rx reset behind a program");
    // the next codeword of the channel keeps its words
    void'(load(lpn));
    drain(10000.0, "codeword after an rx reset behind a program");
  endtask

  task automatic test_reset_rx();
    longint lpns;
    logic [31:0] pas [];
    int tag;
    int baseline;
    int cut_before;

    xfer_words = 32;
    bring_up();
    for (int n = 0; n < 4; n++) begin
      flash_jitter(n, 12);
    end
    lpns = fresh_lpns(16);
    pas = new[8];
    for (int k = 0; k < 8; k++) begin
      pas[k] = fresh_pa(2, k);
    end
    warm(lpns, 8, 4, pas);

    // one codeword in flight, the reset in its middle
    for (int k = 0; k < 3; k++) begin
      longint unsigned beats;
      cut_before = codewords_cut;
      tag = load(lpns + k);
      beats = rx_beats[2];
      while (rx_beats[2] < beats + 20 + 30 * k) begin
        @(posedge core_clk);
      end
      loads[tag].allow_status |= 2;
      pulse_rx_reset(2, CHANNEL_RESET_NS);
      drain(10000.0, "codeword cut by an rx reset");
      if (codewords_cut != cut_before + 1) begin
        fail("the interrupted codeword did not end with status 1");
      end
      // later codewords keep their tags
      void'(load(lpns + k + 4));
      void'(load(lpns + k));
      drain(10000.0, "codewords after an rx reset");
    end

    // the reset swept over eight core cycles around the end of a codeword
    for (int offset = 0; offset < 8; offset++) begin
      longint unsigned beats;
      tag = load(lpns + offset);
      void'(load(lpns + (offset + 1) % 8));
      beats = rx_beats[2];
      while (rx_beats[2] < beats + 4 * xfer_words - 3) begin
        @(posedge core_clk);
      end
      cycles(offset);
      // odd offsets hold the reset one core cycle longer than the minimum
      pulse_rx_reset(2, CHANNEL_RESET_NS + (offset % 2) * core_period);
      // a load of the channel offered in the first cycle after the release
      void'(load(lpns + (offset + 2) % 8));
      drain(10000.0, "rx reset at a codeword's end");
      void'(load(lpns + offset));
      drain(10000.0, "codeword after an rx reset");
    end

    // a data-out waiting behind a program's data-in, the reset one core
    // cycle longer each time
    for (int k = 0; k < 4; k++) begin
      rx_reset_behind_program(2, k, lpns + k, k);
    end

    // mid-traffic on all channels
    for (int n = 0; n < 4; n++) begin
      longint spread;
      warm_spread(spread);
      background_traffic(8, 1, spread);
      cycles(150);
      pulse_rx_reset(n, CHANNEL_RESET_NS + (n % 2) * core_period);
      drain(30000.0, "rx reset in traffic");
    end
  endtask

  task automatic test_reset_apb();
    longint lpns;
    logic [31:0] value;
    int lost_before;

    bring_up();
    warm_spread(lpns);
    for (int round = 0; round < 3; round++) begin
      background_traffic(24, 6, lpns);
      cycles(200 + 150 * round);
      // in the middle of a completion pop or a register access
      fork
        begin
          logic [31:0] ignored;
          apb_read(REG_T_PROG, ignored);
        end
      join_none
      #(12.0 + 7.0 * round);
      pulse_apb_reset(PCLK_RESET_NS);
      // an access in the first pclk cycle after release
      apb_expect(REG_T_READ, 32'hFFFF, 32'(t_read), "first access after presetn");
      apb_expect(REG_STATUS, 32'h1, 32'h1, "CORE_RESET after presetn");
      apb_expect(REG_CTRL, 32'h1, 32'h1, "CTRL keeps ENABLE through presetn");
      clear_status();
      if (apb_pops_lost > 0) begin
        // a completion popped by a lost access is gone
        foreach (operations[tag]) begin
          break;
        end
      end
      drain_with_lost_pops(30000.0);
    end

    apb_reset_across_access();
    apb_fast_pclk();
  endtask

  // ---------------------------------------------------------------------------
  // presetn in each pclk cycle of a bridge access
  // The access is lost or completes with its data; the first access after
  // the release completes with its data.
  task automatic apb_reset_across_access();
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          bit done;
          bit slverr;
          logic [31:0] value;
          apb_access(1'b0, REG_T_PROG, '0, value, slverr, done);
          if (done && (slverr || value[15:0] != 16'(t_prog))) begin
            fail($sformatf("access across presetn at pclk cycle %0d read %h, PSLVERR %0d", offset, value, slverr));
          end
        end
        begin
          @(posedge pclk);
          #(2.0 * PCLK_HALF_NS * offset + 3.0);
          pulse_apb_reset(PCLK_RESET_NS);
        end
      join
      apb_expect(REG_T_READ, 32'hFFFF, 32'(t_read), "first access after presetn across an access");
    end
    apb_expect(REG_STATUS, 32'h1, 32'h1, "CORE_RESET after presetn across an access");
    clear_status();
  endtask

  // ---------------------------------------------------------------------------
  // pclk faster than core_clk
  // The bridge is a full handshake, so accesses keep their data at any clock
  // ratio. At 0.7 ns the core side's synchronizer and access take several
  // pclk cycles, so an acknowledge seen early returns the previous response.
  task automatic apb_fast_pclk();
    logic [31:0] value;

    @(posedge pclk);
    pclk_half = 0.35;
    repeat (4) @(posedge pclk);
    for (int round = 0; round < 2; round++) begin
      apb_expect(REG_MAP_BASE_LO, 32'hFFFF_FFF0, {MAP_BASE[31:4], 4'd0}, "MAP_BASE_LO with a fast pclk");
      apb_expect(REG_T_READ, 32'hFFFF, 32'(t_read), "T_READ with a fast pclk");
      apb_expect(REG_MAP_BASE_HI, 32'hFF, 32'(MAP_BASE[39:32]), "MAP_BASE_HI with a fast pclk");
      apb_expect(REG_T_PROG, 32'hFFFF, 32'(t_prog), "T_PROG with a fast pclk");
      apb_expect(REG_PROG_EVERY, 32'hF, 32'(prog_every), "PROG_EVERY with a fast pclk");
      apb_expect(REG_XFER_WORDS, 32'h3FF, 32'(xfer_words), "XFER_WORDS with a fast pclk");
    end
    apb_write(REG_T_SUSPEND, 32'h5A5);
    apb_expect(REG_T_SUSPEND, 32'hFFFF, 32'h5A5, "T_SUSPEND written with a fast pclk");
    apb_write(REG_T_SUSPEND, 32'(t_suspend));
    apb_expect(REG_T_SUSPEND, 32'hFFFF, 32'(t_suspend), "T_SUSPEND restored with a fast pclk");
    @(posedge pclk);
    pclk_half = PCLK_HALF_NS;
    repeat (4) @(posedge pclk);
  endtask

  task automatic drain_with_lost_pops(real limit_ns);
    realtime start;
    start = $realtime;
    while (!(loads.size() == 0 && request_queue.size() == 0 && command_queue.size() == 0 &&
             operations.size() <= apb_pops_lost) && $realtime - start < limit_ns) begin
      #(50.0);
    end
    if (operations.size() > apb_pops_lost || loads.size() > 0) begin
      fail($sformatf("presetn: %0d loads and %0d operations left, %0d pops lost", loads.size(), operations.size(), apb_pops_lost));
    end
    #(500.0);
    operations.delete();
    foreach (die_order[k]) begin
      die_order[k].delete();
    end
    apb_pops_lost = 0;
  endtask

  // resets at their minimum length, alone and together, from random points of traffic
  task automatic test_reset_min();
    longint lpns;
    int choice;

    bring_up();
    warm_spread(lpns);
    for (int round = 0; round < 6; round++) begin
      background_traffic(12 + $urandom_range(12), $urandom_range(3), lpns);
      cycles(100 + $urandom_range(400));
      choice = (round == 5) ? 9 : $urandom_range(9);
      if (choice < 4) begin
        pulse_tx_reset(choice, CHANNEL_RESET_NS);
      end else if (choice < 8) begin
        pulse_rx_reset(choice - 4, CHANNEL_RESET_NS);
      end else if (choice == 8) begin
        fork
          pulse_tx_reset(round % 4, CHANNEL_RESET_NS);
          pulse_rx_reset((round + 1) % 4, CHANNEL_RESET_NS);
          pulse_rx_reset((round + 2) % 4, CHANNEL_RESET_NS);
        join
      end else begin
        // every reset together
        fork
          pulse_core_reset(CORE_RESET_NS);
          pulse_apb_reset(PCLK_RESET_NS);
          for (int n = 0; n < 4; n++) begin
            automatic int channel = n;
            fork
              pulse_tx_reset(channel, CHANNEL_RESET_NS);
              pulse_rx_reset(channel, CHANNEL_RESET_NS);
            join_none
          end
        join
        cycles(20);
        bring_up();
        warm_spread(lpns);
      end
      drain(10000.0, $sformatf("reset round %0d (choice %0d)", round, choice));
    end

    // presetn alone at its minimum length, at a random point of traffic
    background_traffic(12 + $urandom_range(12), $urandom_range(3), lpns);
    cycles(100 + $urandom_range(400));
    pulse_apb_reset(PCLK_RESET_NS);
    apb_expect(REG_T_READ, 32'hFFFF, 32'(t_read), "first access after presetn alone");
    clear_status();
    drain_with_lost_pops(10000.0);
  endtask

  // ---------------------------------------------------------------------------
  // watchdog and run control
  // about twice each run's simulated time on a working block
  real watchdog_ns = 0.0;

  function automatic real default_watchdog(string name);
    case (name)
      "workload": return 25000.0;
      "mapcache": return 45000.0;
      "latency": return 30000.0;
      "flash": return 130000.0;
      "stall_idle": return 40000.0;
      "park": return 30000.0;
      "cache_order": return 25000.0;
      "reset_apb": return 15000.0;
      default: return 40000.0;
    endcase
  endfunction

  initial begin
    #(1.0);
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = default_watchdog(test_name);
    end
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    logic [31:0] status;
    int flash_total;
    realtime start;

    // with no read waiting, every suspended die must have been resumed
    start = $realtime;
    while ((flash_suspended(0) + flash_suspended(1) + flash_suspended(2) + flash_suspended(3)) != 0 &&
           $realtime - start < 5000.0) begin
      #(50.0);
    end
    for (int n = 0; n < 4; n++) begin
      if (flash_suspended(n) != 0) begin
        fail($sformatf("%0d dies of channel %0d left suspended at the end of the run", flash_suspended(n), n));
      end
    end
    if (reset_edge_offers != 0) begin
      $display("%0d transfers taken in %0d offers in the edges after a core reset fell", reset_edge_transfers,
               reset_edge_offers);
    end
    for (int n = 0; n < 4; n++) begin
      if (flash_errors[n] != 0) begin
        fail($sformatf("flash model of channel %0d counted %0d errors", n, flash_errors[n]));
      end
    end
    if (axi_errors != 0) begin
      fail($sformatf("AXI model counted %0d errors", axi_errors));
    end
    begin
      int busy_polls;
      busy_polls = flash_busy_polls(0) + flash_busy_polls(1) + flash_busy_polls(2) + flash_busy_polls(3);
      if (busy_polls != 0) begin
        fail($sformatf("%0d status polls found a die busy that an earlier poll had found ready", busy_polls));
      end
    end
    if (pending_updates.size() != 0) begin
      fail($sformatf("%0d map updates never written to DRAM", pending_updates.size()));
    end
    if (core_rst_n) begin
      apb_read(REG_STATUS, status);
      if (status[2]) begin
        fail("STATUS.AXI_ERROR set");
      end
    end
    $display("summary: %0d loads, %0d good and %0d cut codewords, %0d words, %0d completions, %0d map updates, %0d AXI reads, %0d AXI writes",
             loads_accepted, codewords_good, codewords_cut, words_checked, completions_checked, map_updates_accepted,
             axi_reads_seen, axi_writes_seen);
    check_hits_done();
    if (!tb_probe_pkg::probe_bound) begin
      $display("arbiter order: no partition-pin probe at this level; the PROG_EVERY check runs on the bus alone");
    end
    $display("arbiter order: %0d pairs of reads and %0d of program work seen in age order, %0d and %0d out of it, %0d PROG_EVERY misses, %0d of them at the oldest program work",
             read_order_pairs, work_order_pairs, read_order_misses, work_order_misses,
             program_interval_misses + front_misses, front_misses);
    $display("FIGURE codewords_checked %0d", codewords_good + codewords_cut);
    $display("FIGURE cycles %0d", core_cycle);
    if (loads_accepted == 0 && test_name != "none") begin
      fail("no load was accepted in this run");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // run control
  // Each run's test has a process of its own, which reads the run's name,
  // seeds, powers up, runs the test, drains and finishes, as a single process
  // did for every run before. The simulator then builds one function a test
  // rather than one for the whole bench, whose build took most of the
  // bench's build time.
  task automatic run_start();
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    phy_latency[0] = 6'd5;
    phy_latency[1] = 6'd11;
    phy_latency[2] = 6'd19;
    phy_latency[3] = 6'd31;
    set_model_times();
    load_case_map(test_name == "mapcache" || test_name == "flash");
    $display("run %s, core period %0.3f ns, seed %0d", test_name, core_period, seed);
    power_up();
  endtask

  task automatic run_end();
    drain(50000.0, "end of run");
    finish_run();
  endtask

  function automatic string run_name();
    string name;
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  initial begin
    if (!(run_name() inside {"workload", "mapcache", "latency", "flash", "stall_idle", "park", "reset_core", "reset_tx", "reset_rx", "reset_apb", "reset_min", "cache_order"})) begin
      test_name = run_name();
      fail($sformatf("unknown test %s", test_name));
      run_start();
      run_end();
    end
  end

  initial begin
    if (run_name() == "workload") begin
      test_name = run_name();
      run_start();
      test_workload();
      run_end();
    end
  end
  initial begin
    if (run_name() == "mapcache") begin
      test_name = run_name();
      run_start();
      test_mapcache();
      run_end();
    end
  end
  initial begin
    if (run_name() == "latency") begin
      test_name = run_name();
      run_start();
      test_latency();
      run_end();
    end
  end
  initial begin
    if (run_name() == "flash") begin
      test_name = run_name();
      run_start();
      test_flash();
      run_end();
    end
  end
  initial begin
    if (run_name() == "stall_idle") begin
      test_name = run_name();
      run_start();
      test_stall_idle();
      run_end();
    end
  end
  initial begin
    if (run_name() == "park") begin
      test_name = run_name();
      run_start();
      test_park();
      run_end();
    end
  end
  initial begin
    if (run_name() == "reset_core") begin
      test_name = run_name();
      run_start();
      test_reset_core();
      run_end();
    end
  end
  initial begin
    if (run_name() == "reset_tx") begin
      test_name = run_name();
      run_start();
      test_reset_tx();
      run_end();
    end
  end
  initial begin
    if (run_name() == "reset_rx") begin
      test_name = run_name();
      run_start();
      test_reset_rx();
      run_end();
    end
  end
  initial begin
    if (run_name() == "reset_apb") begin
      test_name = run_name();
      run_start();
      test_reset_apb();
      run_end();
    end
  end
  initial begin
    if (run_name() == "reset_min") begin
      test_name = run_name();
      run_start();
      test_reset_min();
      run_end();
    end
  end
  initial begin
    if (run_name() == "cache_order") begin
      test_name = run_name();
      run_start();
      test_cache_order();
      run_end();
    end
  end

endmodule
