// Host registers and memory access

module host_registers #(
  parameter int LANES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Request from the APB front end
  input  logic         req,
  input  logic [13:0]  req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_strb,
  output logic         ack,
  output logic         in_reset,
  output logic [31:0]  rsp_rdata,
  output logic         rsp_error,

  // Configuration
  output logic         cfg_run,
  output logic         cfg_capture,
  output logic [11:0]  cfg_chan_en,
  output logic [47:0]  cfg_slot,
  output logic [59:0]  cfg_noncoh,
  output logic [31:0]  cfg_bin_step,
  output logic [7:0]   cfg_lock_ratio,
  output logic [31:0]  cfg_dt,
  output logic [31:0]  cfg_r_code,
  output logic [31:0]  cfg_r_dopp,
  output logic [255:0] cfg_q,
  output logic         cfg_filter_arm,
  output logic         cfg_filter_disarm,
  output logic [3:0]   fma_flags_clear,

  // Status
  input  logic         sched_filter_en,
  input  logic         sched_break,
  input  logic         filt_busy,
  input  logic [1:0]   active_set,
  input  logic         epoch_busy,
  input  logic         det_busy,
  input  logic [11:0]  lock,
  input  logic [11:0]  meas_flags,
  input  logic [15:0]  drop_count,
  input  logic [15:0]  skip_count,
  input  logic [3:0]   fma_flags,
  input  logic [15:0]  epoch_count,
  input  logic [31:0]  interval,
  input  logic [31:0]  pass_cycles,
  input  logic [31:0]  epoch_cycles,
  input  logic [31:0]  filter_cycles,
  input  logic [4:0]   update_count,

  // Code store, port 0 of both memories
  output logic         code_cs0,
  output logic         code_cs1,
  output logic         code_we,
  output logic [9:0]   code_addr,
  output logic [7:0]   code_wdata,
  input  logic [7:0]   code_rdata0,
  input  logic [7:0]   code_rdata1,

  // Grid requester
  output logic         host_rd_req,
  output logic [11:0]  host_rd_addr,
  input  logic         host_rd_gnt,
  input  logic         host_rd_valid,
  input  logic [31:0]  grid_rd_data,
  output logic         host_wr_req,
  output logic [11:0]  host_wr_addr,
  output logic [31:0]  host_wr_data,
  output logic [3:0]   host_wr_mask,
  input  logic         host_wr_gnt,

  // Covariance store, port 0 while the filter is idle
  output logic         cov_cs,
  output logic         cov_we,
  output logic [3:0]   cov_wmask,
  output logic [7:0]   cov_addr,
  output logic [31:0]  cov_wdata,
  input  logic [31:0]  cov_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5654_0000 + 32'(LANES);

  // Register offsets in words
  localparam logic [5:0] ID           = 6'h00;
  localparam logic [5:0] CTRL         = 6'h01;
  localparam logic [5:0] STATUS       = 6'h02;
  localparam logic [5:0] CHAN_EN      = 6'h03;
  localparam logic [5:0] CHAN_CFG     = 6'h04;
  localparam logic [5:0] BIN_STEP     = 6'h10;
  localparam logic [5:0] LOCK_RATIO   = 6'h11;
  localparam logic [5:0] LOCK         = 6'h12;
  localparam logic [5:0] NEW_MEAS     = 6'h13;
  localparam logic [5:0] DROP_COUNT   = 6'h14;
  localparam logic [5:0] SKIP_COUNT   = 6'h15;
  localparam logic [5:0] FMA_FLAGS    = 6'h16;
  localparam logic [5:0] EPOCH_COUNT  = 6'h17;
  localparam logic [5:0] INTERVAL     = 6'h18;
  localparam logic [5:0] PASS_CYCLES  = 6'h19;
  localparam logic [5:0] EPOCH_CYCLES = 6'h1A;
  localparam logic [5:0] FILTER_CYCLES = 6'h1B;
  localparam logic [5:0] DT           = 6'h1C;
  localparam logic [5:0] R_CODE       = 6'h1D;
  localparam logic [5:0] R_DOPP       = 6'h1E;
  localparam logic [5:0] UPDATE_COUNT = 6'h1F;
  localparam logic [5:0] Q            = 6'h20;

  // Word registers: BIN_STEP, DT, R_CODE, R_DOPP, Q0 to Q7
  localparam int WORDS = 12;

  function automatic logic [5:0] word_offset(input int index);
    if (index == 0) begin
      return BIN_STEP;
    end else if (index < 4) begin
      return DT + 6'(index - 1);
    end else begin
      return Q + 6'(index - 4);
    end
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    SETTLE,
    CAPTURE,
    GRID_REQUEST,
    GRID_WAIT,
    ACKNOWLEDGE
  } state_t;

  state_t       state;
  logic         req_seen;
  logic         dropped;
  logic         take;
  logic         copy_clk;
  logic [13:0]  addr;
  logic         write;
  logic [31:0]  wdata;
  logic [3:0]   strb;

  logic [5:0]   offset;
  logic         hit_reg;
  logic         hit_code;
  logic         hit_grid;
  logic         hit_cov;
  logic         slot_in_use;
  logic         reg_write;
  logic         done;
  logic         error;
  logic         response_clk;
  logic [31:0]  reg_rdata;
  logic [31:0]  mem_rdata;

  logic         break_flag;
  logic [3:0]   chan_slot [12];
  logic [4:0]   chan_noncoh [12];
  logic [31:0]  word_value [WORDS];

  // Synchronise the request
  // It starts high after a reset, so the in-reset status falls only on a
  // low level read from the front end.
  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // Hold the in-reset status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_reset <= 1'b1;
    end else if (!req_seen) begin
      in_reset <= 1'b0;
    end
  end

  // Copy the payload
  assign take = (state == IDLE) && !in_reset && req_seen;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    addr  <= req_addr;
    write <= req_write;
    wdata <= req_wdata;
    strb  <= req_strb;
  end

  // Decode the address
  // Register offsets past Q7 hold no register and are unmapped.
  assign offset   = addr[5:0];
  assign hit_reg  = (addr[13:6] == 8'h00) && (offset < Q + 6'd8);
  assign hit_code = addr[13:11] == 3'b001;
  assign hit_grid = (addr[13:12] == 2'b01) && (addr[11:0] < 12'd2560);
  assign hit_cov  = addr[13:8] == 6'b10_0000;

  always_comb begin
    slot_in_use = 1'b0;
    for (int c = 0; c < 12; c++) begin
      if (cfg_chan_en[c] && (chan_slot[c] == addr[10:7])) begin
        slot_in_use = 1'b1;
      end
    end
  end

  // Sequence the access
  always_comb begin
    done  = 1'b0;
    error = 1'b0;
    case (state)
      DECODE: begin
        if (hit_reg) begin
          done = 1'b1;
        end else if (hit_code && write && slot_in_use) begin
          done  = 1'b1;
          error = 1'b1;
        end else if (!hit_code && !hit_grid && !hit_cov) begin
          done  = 1'b1;
          error = 1'b1;
        end
      end
      ISSUE: begin
        if (hit_cov && filt_busy) begin
          done  = 1'b1;
          error = 1'b1;
        end else if (write) begin
          done = 1'b1;
        end
      end
      CAPTURE: begin
        done = 1'b1;
      end
      GRID_REQUEST: begin
        done = write && host_wr_gnt;
      end
      GRID_WAIT: begin
        done = host_rd_valid;
      end
      default: begin
        done = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      dropped <= 1'b0;
      ack     <= 1'b0;
    end else begin
      // Note a request abandoned in mid-access
      if (state == IDLE) begin
        dropped <= 1'b0;
      end else if (!req_seen) begin
        dropped <= 1'b1;
      end

      if (done) begin
        if (dropped || !req_seen) begin
          state <= IDLE;
        end else begin
          state <= ACKNOWLEDGE;
          ack   <= 1'b1;
        end
      end else begin
        case (state)
          IDLE: begin
            if (take) begin
              state <= DECODE;
            end
          end
          DECODE: begin
            state <= hit_grid ? GRID_REQUEST : ISSUE;
          end
          ISSUE: begin
            state <= SETTLE;
          end
          SETTLE: begin
            state <= CAPTURE;
          end
          GRID_REQUEST: begin
            if (host_rd_gnt) begin
              state <= GRID_WAIT;
            end
          end
          ACKNOWLEDGE: begin
            if (!req_seen) begin
              state <= IDLE;
              ack   <= 1'b0;
            end
          end
          default: begin
            state <= state;
          end
        endcase
      end
    end
  end

  // Drive the memories
  // Chip selects and grid requests come from flops; address and data come
  // straight from the payload copy, which holds until the access ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_cs0    <= 1'b0;
      code_cs1    <= 1'b0;
      code_we     <= 1'b0;
      cov_cs      <= 1'b0;
      cov_we      <= 1'b0;
      host_rd_req <= 1'b0;
      host_wr_req <= 1'b0;
    end else begin
      code_cs0 <= (state == DECODE) && !done && hit_code && !addr[10] && (!write || strb[0]);
      code_cs1 <= (state == DECODE) && !done && hit_code && addr[10] && (!write || strb[0]);
      code_we  <= (state == DECODE) && !done && hit_code && write;
      cov_cs   <= (state == DECODE) && hit_cov;
      cov_we   <= (state == DECODE) && hit_cov && write;

      if (state == DECODE) begin
        host_rd_req <= hit_grid && !write;
        host_wr_req <= hit_grid && write;
      end else begin
        if (host_rd_gnt) begin
          host_rd_req <= 1'b0;
        end
        if (host_wr_gnt) begin
          host_wr_req <= 1'b0;
        end
      end
    end
  end

  assign code_addr    = addr[9:0];
  assign code_wdata   = wdata[7:0];
  assign cov_wmask    = strb;
  assign cov_addr     = addr[7:0];
  assign cov_wdata    = wdata;
  assign host_rd_addr = addr[11:0];
  assign host_wr_addr = addr[11:0];
  assign host_wr_data = wdata;
  assign host_wr_mask = strb;

  // Return read data and error
  always_comb begin
    if (state == GRID_WAIT) begin
      mem_rdata = grid_rd_data;
    end else if (hit_cov) begin
      mem_rdata = cov_rdata;
    end else if (addr[10]) begin
      mem_rdata = {24'h0, code_rdata1};
    end else begin
      mem_rdata = {24'h0, code_rdata0};
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_rdata <= (state == DECODE) ? reg_rdata : mem_rdata;
    rsp_error <= error;
  end

  // Register writes
  assign reg_write = (state == DECODE) && hit_reg && write;

  // Control bits
  // CAPTURE resets to 1, so that a core reset leaves a running capture
  // undisturbed and the block time base survives it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_run     <= 1'b0;
      cfg_capture <= 1'b1;
    end else if (reg_write && (offset == CTRL) && strb[0]) begin
      cfg_run     <= wdata[0];
      cfg_capture <= wdata[1];
    end
  end

  // Pulse the filter enable and flag clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_filter_arm    <= 1'b0;
      cfg_filter_disarm <= 1'b0;
      fma_flags_clear   <= 4'h0;
    end else begin
      cfg_filter_arm    <= reg_write && (offset == CTRL) && strb[0] && wdata[2];
      cfg_filter_disarm <= reg_write && (offset == CTRL) && strb[0] && !wdata[2];
      fma_flags_clear   <= (reg_write && (offset == FMA_FLAGS) && strb[0]) ? wdata[3:0] : 4'h0;
    end
  end

  // Hold the break flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_flag <= 1'b0;
    end else if (sched_break) begin
      break_flag <= 1'b1;
    end else if (reg_write && (offset == STATUS) && strb[0] && wdata[1]) begin
      break_flag <= 1'b0;
    end
  end

  // Channel enables
  logic       chan_en_clk;
  logic [7:0] chan_en_low;
  logic [3:0] chan_en_high;

  clock_gate u_chan_en_gate (
    .clk         (clk),
    .enable      (reg_write && (offset == CHAN_EN) && strb[0]),
    .test_enable (scan_en),
    .gated_clk   (chan_en_clk)
  );

  always_ff @(posedge chan_en_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_en_low <= 8'h00;
    end else begin
      chan_en_low <= wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_en_high <= 4'h0;
    end else if (reg_write && (offset == CHAN_EN) && strb[1]) begin
      chan_en_high <= wdata[11:8];
    end
  end

  assign cfg_chan_en = {chan_en_high, chan_en_low};

  // Channel settings
  for (genvar c = 0; c < 12; c++) begin : g_chan
    logic [4:0] noncoh;
    logic       selected;

    assign selected = reg_write && (offset == CHAN_CFG + 6'(c));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chan_slot[c] <= 4'h0;
      end else if (selected && strb[0]) begin
        chan_slot[c] <= wdata[3:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chan_noncoh[c] <= 5'd1;
      end else if (selected && strb[1]) begin
        chan_noncoh[c] <= wdata[12:8];
      end
    end

    // Clamp the sum length to 1 to 20
    always_comb begin
      if (chan_noncoh[c] == 5'd0) begin
        noncoh = 5'd1;
      end else if (chan_noncoh[c] > 5'd20) begin
        noncoh = 5'd20;
      end else begin
        noncoh = chan_noncoh[c];
      end
    end

    assign cfg_slot[4*c +: 4]   = chan_slot[c];
    assign cfg_noncoh[5*c +: 5] = noncoh;
  end

  // Lock ratio
  logic lock_ratio_clk;

  clock_gate u_lock_ratio_gate (
    .clk         (clk),
    .enable      (reg_write && (offset == LOCK_RATIO) && strb[0]),
    .test_enable (scan_en),
    .gated_clk   (lock_ratio_clk)
  );

  always_ff @(posedge lock_ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lock_ratio <= 8'h00;
    end else begin
      cfg_lock_ratio <= wdata[7:0];
    end
  end

  // Word registers, one gated byte each
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic       byte_clk;
      logic [7:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (reg_write && (offset == word_offset(w)) && strb[b]),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= 8'h00;
        end else begin
          value <= wdata[8*b +: 8];
        end
      end

      assign word_value[w][8*b +: 8] = value;
    end
  end

  assign cfg_bin_step = word_value[0];
  assign cfg_dt       = word_value[1];
  assign cfg_r_code   = word_value[2];
  assign cfg_r_dopp   = word_value[3];

  for (genvar i = 0; i < 8; i++) begin : g_q
    assign cfg_q[32*i +: 32] = word_value[4 + i];
  end

  // Register reads
  always_comb begin
    reg_rdata = 32'h0;
    case (offset)
      ID:            reg_rdata = ID_VALUE;
      CTRL:          reg_rdata = {29'h0, sched_filter_en, cfg_capture, cfg_run};
      STATUS:        reg_rdata = {26'h0, det_busy, epoch_busy, active_set, break_flag, filt_busy};
      CHAN_EN:       reg_rdata = {20'h0, cfg_chan_en};
      BIN_STEP:      reg_rdata = cfg_bin_step;
      LOCK_RATIO:    reg_rdata = {24'h0, cfg_lock_ratio};
      LOCK:          reg_rdata = {20'h0, lock};
      NEW_MEAS:      reg_rdata = {20'h0, meas_flags};
      DROP_COUNT:    reg_rdata = {16'h0, drop_count};
      SKIP_COUNT:    reg_rdata = {16'h0, skip_count};
      FMA_FLAGS:     reg_rdata = {28'h0, fma_flags};
      EPOCH_COUNT:   reg_rdata = {16'h0, epoch_count};
      INTERVAL:      reg_rdata = interval;
      PASS_CYCLES:   reg_rdata = pass_cycles;
      EPOCH_CYCLES:  reg_rdata = epoch_cycles;
      FILTER_CYCLES: reg_rdata = filter_cycles;
      DT:            reg_rdata = cfg_dt;
      R_CODE:        reg_rdata = cfg_r_code;
      R_DOPP:        reg_rdata = cfg_r_dopp;
      UPDATE_COUNT:  reg_rdata = {27'h0, update_count};
      default: begin
        for (int c = 0; c < 12; c++) begin
          if (offset == CHAN_CFG + 6'(c)) begin
            reg_rdata = {19'h0, chan_noncoh[c], 4'h0, chan_slot[c]};
          end
        end
        for (int i = 0; i < 8; i++) begin
          if (offset == Q + 6'(i)) begin
            reg_rdata = word_value[4 + i];
          end
        end
      end
    endcase
  end

endmodule
