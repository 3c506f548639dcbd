package ftl_pkg;

  // sizes
  localparam int RQ_DEPTH = 28;
  localparam int SLOTS = 4;
  localparam int DIES = 8;
  localparam int CHANNELS = 4;
  localparam int MSHRS = 16;
  localparam int PARK = 8;
  localparam int WAITERS = 4;
  localparam int WRITES = 8;
  localparam int CPL_DEPTH = 32;
  localparam int PD_DEPTH = 16;
  localparam int CW_DEPTH = 16;
  localparam int CW_CREDITS = 8;
  localparam int CPL_CREDITS = 4;

  // widths
  localparam int LPN_W = 34;
  localparam int PA_W = 32;
  localparam int TAG_W = 16;
  localparam int DIE_ADDR_W = 27;
  localparam int SET_W = 8;
  localparam int CACHE_TAG_W = 24;
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 128;
  localparam int AXI_ID_W = 4;
  localparam int XFER_W = 10;
  localparam int TIMER_W = 16;

  // scan chains
  localparam int CHAN_CHAINS = 4;
  localparam int TOP_CHAINS = 19;

  // command opcodes
  localparam logic [3:0] OP_PROGRAM = 4'd1;
  localparam logic [3:0] OP_ERASE = 4'd2;
  localparam logic [3:0] OP_MAP_UPDATE = 4'd3;

  // codeword and completion status
  localparam logic [1:0] CW_GOOD = 2'd0;
  localparam logic [1:0] CW_TRUNCATED = 2'd1;
  localparam logic [1:0] CW_ABORTED = 2'd2;
  localparam logic [1:0] CPL_PASS = 2'd0;
  localparam logic [1:0] CPL_FAIL = 2'd1;
  localparam logic [1:0] CPL_ABORTED = 2'd2;

  // ONFI command bytes
  localparam logic [7:0] ONFI_VOLUME_SELECT = 8'hE1;
  localparam logic [7:0] ONFI_READ = 8'h00;
  localparam logic [7:0] ONFI_READ_CONFIRM = 8'h30;
  localparam logic [7:0] ONFI_CHANGE_COLUMN = 8'h05;
  localparam logic [7:0] ONFI_CHANGE_COLUMN_CONFIRM = 8'hE0;
  localparam logic [7:0] ONFI_PROGRAM = 8'h80;
  localparam logic [7:0] ONFI_PROGRAM_CONFIRM = 8'h10;
  localparam logic [7:0] ONFI_ERASE = 8'h60;
  localparam logic [7:0] ONFI_ERASE_CONFIRM = 8'hD0;
  localparam logic [7:0] ONFI_READ_STATUS = 8'h70;
  localparam logic [7:0] ONFI_SUSPEND = 8'hB0;
  localparam logic [7:0] ONFI_RESUME = 8'hB1;

  // status byte bits
  localparam int STATUS_READY_BIT = 6;
  localparam int STATUS_FAIL_BIT = 0;

  // transmit control bits
  localparam int CTRL_CE_N = 0;
  localparam int CTRL_CLE = 1;
  localparam int CTRL_ALE = 2;
  localparam int CTRL_RE_REQ = 3;

endpackage
