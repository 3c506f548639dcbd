// Register file in the core domain. Accesses arrive from the APB bridge one
// at a time and act on one edge. Configuration sits on the gated clock; the
// error flags and the interrupt level sit on the ungated clock, because the
// events that set them can arrive while the gated clock is stopped.
module ftl_regs
  import ftl_pkg::*;
(
  input  logic                    clk,
  input  logic                    gated_clk,
  input  logic                    rst_n,

  // access from the bridge
  input  logic                    access_valid,
  input  logic                    access_write,
  input  logic [11:0]             access_addr,
  input  logic [31:0]             access_wdata,
  output logic [31:0]             access_rdata,

  // status sources
  input  logic                    cmd_error_set,
  input  logic                    axi_error_set,
  input  logic                    sweep_done,

  // completion queue
  input  logic                    cpl_head_valid,
  input  logic [TAG_W-1:0]        cpl_head_tag,
  input  logic                    cpl_head_erase,
  input  logic [1:0]              cpl_head_status,
  input  logic [1:0]              cpl_head_channel,
  input  logic [5:0]              cpl_count,
  output logic                    cpl_pop,

  // configuration
  output logic                    ports_enable,
  output logic [AXI_ADDR_W-1:4]   map_base,
  output logic [TIMER_W-1:0]      cfg_t_read,
  output logic [TIMER_W-1:0]      cfg_t_prog,
  output logic [TIMER_W-1:0]      cfg_t_erase,
  output logic [TIMER_W-1:0]      cfg_t_suspend,
  output logic [XFER_W-1:0]       cfg_xfer_words,
  output logic [3:0]              cfg_prog_every,
  output logic [1:0]              cfg_suspend_max,

  output logic                    core_irq
);

  // register addresses
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_MAP_BASE_LO = 12'h008;
  localparam logic [11:0] ADDR_MAP_BASE_HI = 12'h00C;
  localparam logic [11:0] ADDR_T_READ = 12'h010;
  localparam logic [11:0] ADDR_T_PROG = 12'h014;
  localparam logic [11:0] ADDR_T_ERASE = 12'h018;
  localparam logic [11:0] ADDR_T_SUSPEND = 12'h01C;
  localparam logic [11:0] ADDR_XFER_WORDS = 12'h020;
  localparam logic [11:0] ADDR_PROG_EVERY = 12'h024;
  localparam logic [11:0] ADDR_SUSPEND_MAX = 12'h028;
  localparam logic [11:0] ADDR_CPL_POP = 12'h030;
  localparam logic [11:0] ADDR_CPL_COUNT = 12'h034;

  logic        write;
  logic        cpl_irq_enable;
  logic        cmd_error;
  logic        axi_error;
  logic        cmd_error_clear;
  logic        axi_error_clear;
  logic [9:0]  xfer_words_written;
  logic [3:0]  prog_every_written;

  assign write = access_valid && access_write;

  // Out-of-range values are clamped to the nearest legal one
  always_comb begin
    xfer_words_written = access_wdata[9:0];
    if (access_wdata[9:0] < 10'd4) begin
      xfer_words_written = 10'd4;
    end else if (access_wdata[9:0] > 10'd512) begin
      xfer_words_written = 10'd512;
    end
    prog_every_written = access_wdata[3:0];
    if (access_wdata[3:0] < 4'd2) begin
      prog_every_written = 4'd2;
    end
  end

  // configuration
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ports_enable <= 1'b0;
      cpl_irq_enable <= 1'b0;
      map_base <= '0;
      cfg_t_read <= 16'h0100;
      cfg_t_prog <= 16'h1000;
      cfg_t_erase <= 16'h8000;
      cfg_t_suspend <= 16'h0010;
      cfg_xfer_words <= 10'd512;
      cfg_prog_every <= 4'd8;
      cfg_suspend_max <= 2'd2;
    end else if (write) begin
      case (access_addr)
        ADDR_CTRL: begin
          ports_enable <= access_wdata[0];
          cpl_irq_enable <= access_wdata[1];
        end
        ADDR_MAP_BASE_LO: map_base[31:4] <= access_wdata[31:4];
        ADDR_MAP_BASE_HI: map_base[39:32] <= access_wdata[7:0];
        ADDR_T_READ: cfg_t_read <= access_wdata[15:0];
        ADDR_T_PROG: cfg_t_prog <= access_wdata[15:0];
        ADDR_T_ERASE: cfg_t_erase <= access_wdata[15:0];
        ADDR_T_SUSPEND: cfg_t_suspend <= access_wdata[15:0];
        ADDR_XFER_WORDS: cfg_xfer_words <= xfer_words_written;
        ADDR_PROG_EVERY: cfg_prog_every <= prog_every_written;
        ADDR_SUSPEND_MAX: cfg_suspend_max <= access_wdata[1:0];
        default: begin
        end
      endcase
    end
  end

  // error flags; a set on the clearing edge wins
  assign cmd_error_clear = write && access_addr == ADDR_STATUS && access_wdata[1];
  assign axi_error_clear = write && access_addr == ADDR_STATUS && access_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_error <= 1'b0;
      axi_error <= 1'b0;
      core_irq <= 1'b0;
    end else begin
      cmd_error <= cmd_error_set || (cmd_error && !cmd_error_clear);
      axi_error <= axi_error_set || (axi_error && !axi_error_clear);
      core_irq <= cmd_error || axi_error || (cpl_head_valid && cpl_irq_enable);
    end
  end

  // reads
  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDR_CTRL: access_rdata[1:0] = {cpl_irq_enable, ports_enable};
      ADDR_STATUS: begin
        access_rdata[1] = cmd_error;
        access_rdata[2] = axi_error;
        access_rdata[8] = sweep_done;
        access_rdata[9] = cpl_head_valid;
      end
      ADDR_MAP_BASE_LO: access_rdata[31:4] = map_base[31:4];
      ADDR_MAP_BASE_HI: access_rdata[7:0] = map_base[39:32];
      ADDR_T_READ: access_rdata[15:0] = cfg_t_read;
      ADDR_T_PROG: access_rdata[15:0] = cfg_t_prog;
      ADDR_T_ERASE: access_rdata[15:0] = cfg_t_erase;
      ADDR_T_SUSPEND: access_rdata[15:0] = cfg_t_suspend;
      ADDR_XFER_WORDS: access_rdata[9:0] = cfg_xfer_words;
      ADDR_PROG_EVERY: access_rdata[3:0] = cfg_prog_every;
      ADDR_SUSPEND_MAX: access_rdata[1:0] = cfg_suspend_max;
      ADDR_CPL_POP: begin
        if (cpl_head_valid) begin
          access_rdata[31] = 1'b1;
          access_rdata[25:24] = cpl_head_status;
          access_rdata[20] = cpl_head_erase;
          access_rdata[17:16] = cpl_head_channel;
          access_rdata[15:0] = cpl_head_tag;
        end
      end
      ADDR_CPL_COUNT: access_rdata[5:0] = cpl_count;
      default: begin
      end
    endcase
  end

  assign cpl_pop = access_valid && !access_write && access_addr == ADDR_CPL_POP;

endmodule
