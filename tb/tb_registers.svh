// Register map

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CTRL          = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_CHAN_EN       = 16'h000C;
  localparam logic [15:0] REG_CHAN_CFG      = 16'h0010;
  localparam logic [15:0] REG_BIN_STEP      = 16'h0040;
  localparam logic [15:0] REG_LOCK_RATIO    = 16'h0044;
  localparam logic [15:0] REG_LOCK          = 16'h0048;
  localparam logic [15:0] REG_NEW_MEAS      = 16'h004C;
  localparam logic [15:0] REG_DROP_COUNT    = 16'h0050;
  localparam logic [15:0] REG_SKIP_COUNT    = 16'h0054;
  localparam logic [15:0] REG_FMA_FLAGS     = 16'h0058;
  localparam logic [15:0] REG_EPOCH_COUNT   = 16'h005C;
  localparam logic [15:0] REG_INTERVAL      = 16'h0060;
  localparam logic [15:0] REG_PASS_CYCLES   = 16'h0064;
  localparam logic [15:0] REG_EPOCH_CYCLES  = 16'h0068;
  localparam logic [15:0] REG_FILTER_CYCLES = 16'h006C;
  localparam logic [15:0] REG_DT            = 16'h0070;
  localparam logic [15:0] REG_R_CODE        = 16'h0074;
  localparam logic [15:0] REG_R_DOPP        = 16'h0078;
  localparam logic [15:0] REG_UPDATE_COUNT  = 16'h007C;
  localparam logic [15:0] REG_Q             = 16'h0080;

  localparam logic [15:0] CODE_BASE = 16'h2000;
  localparam logic [15:0] GRID_BASE = 16'h4000;
  localparam logic [15:0] COV_BASE  = 16'h8000;

  localparam logic [31:0] CTRL_RUN       = 32'h1;
  localparam logic [31:0] CTRL_CAPTURE   = 32'h2;
  localparam logic [31:0] CTRL_FILTER_EN = 32'h4;

  localparam logic [31:0] STATUS_FILTER_BUSY = 32'h01;
  localparam logic [31:0] STATUS_BREAK       = 32'h02;
  localparam logic [31:0] STATUS_ACTIVE_SET  = 32'h0C;
  localparam logic [31:0] STATUS_EPOCH_BUSY  = 32'h10;
  localparam logic [31:0] STATUS_DETECT_BUSY = 32'h20;
  localparam logic [31:0] STATUS_IDLE_MASK   = 32'h31;

  localparam logic [15:0] ZERO_AT_RESET [16] = '{
    REG_BIN_STEP, REG_LOCK_RATIO, REG_LOCK, REG_NEW_MEAS, REG_DROP_COUNT, REG_SKIP_COUNT, REG_FMA_FLAGS,
    REG_EPOCH_COUNT, REG_INTERVAL, REG_PASS_CYCLES, REG_EPOCH_CYCLES, REG_FILTER_CYCLES, REG_DT, REG_R_CODE,
    REG_R_DOPP, REG_UPDATE_COUNT};

  // Inputs change this long after the clock edge, never at it, so that
  // registers on gated clocks see the same values as the others.
  localparam realtime DRIVE_DELAY = 1.0;

  localparam int BLOCK_SAMPLES   = 4096;
  localparam int CAPTURE_START_EDGE = 5;
  localparam int NOMINAL_INTERVAL = 79077;

  function automatic logic [15:0] grid_address(input int word);
    return GRID_BASE + 16'(4 * word);
  endfunction

  function automatic logic [15:0] cov_address(input int word);
    return COV_BASE + 16'(4 * word);
  endfunction

  function automatic logic [15:0] code_address(input int slot, input int byte_index);
    return CODE_BASE + 16'(4 * (128 * slot + byte_index));
  endfunction
