// Peak detector
module detector #(
  parameter int LANES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Detection control
  input  logic        det_start,
  input  logic [3:0]  det_channel,
  input  logic [4:0]  det_nsum,
  input  logic        det_clear_all,
  output logic        det_busy,
  input  logic        dump_busy,
  input  logic [7:0]  cfg_lock_ratio,
  input  logic [7:0]  epoch_count,

  // Grid reads
  output logic        det_rd_req,
  output logic [11:0] det_rd_addr,
  input  logic        det_rd_gnt,
  input  logic        det_rd_valid,
  input  logic [31:0] grid_rd_data,

  // Measurements for the filter
  output logic [11:0] lock,
  output logic [11:0] meas_flags,
  input  logic [3:0]  meas_sel,
  output logic [31:0] meas_code,
  output logic [31:0] meas_dopp,
  output logic [4:0]  meas_nsum,
  input  logic [11:0] meas_clear,

  // Detection packet
  output logic        det_pkt_req,
  output logic [2:0]  det_pkt_len,
  output logic [31:0] det_pkt_word0,
  output logic [31:0] det_pkt_word1,
  output logic [31:0] det_pkt_word2,
  output logic [31:0] det_pkt_word3,
  input  logic        det_pkt_ack
);

  localparam int CHANNELS = 12;
  localparam int WORDS = 3 * LANES;
  localparam logic [11:0] POWER_OFFSET = 12'(36 * LANES);
  localparam logic [6:0] LAST_WORD = 7'(WORDS - 1);
  localparam logic [4:0] LAST_LANE = 5'(LANES - 1);
  localparam logic [5:0] PROMPT_LANE = 6'(LANES / 2);
  localparam int CODE_BITS = 22;
  localparam int DOPP_BITS = 18;

  // Lock weight (3*LANES - 1) * 16, taken one bit a step from bit 10 down
  localparam logic [15:0] LOCK_WEIGHT = 16'((3 * LANES - 1) * 16);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    SUM_FLUSH,
    SUB_PEAK,
    SUB_FLUSH,
    LOCK_SHIFT,
    LOCK_ADD,
    LOCK_SUB,
    LOCK_FLUSH,
    FETCH,
    DIVIDE,
    STORE,
    SEND
  } state_t;

  state_t      state;
  logic [3:0]  channel;
  logic [4:0]  nsum;
  logic [7:0]  epoch;
  logic [11:0] channel_base;
  logic [6:0]  issued;
  logic [6:0]  received;
  logic [1:0]  received_bin;
  logic [4:0]  received_lane;
  logic [31:0] word;
  logic        word_valid;
  logic [31:0] peak;
  logic [6:0]  peak_index;
  logic [1:0]  peak_bin;
  logic [4:0]  peak_lane;
  logic [3:0]  lock_step;
  logic        lock_found;
  logic        doppler_axis;
  logic        fetch_upper;
  logic        fetch_waiting;
  logic [31:0] lower_word;
  logic [31:0] upper_word;
  logic [CODE_BITS-1:0] code_err;
  logic [DOPP_BITS-1:0] dopp_err;

  // Wide accumulator
  // The sum of the channel's power, then the lock test's difference
  // lock_ratio * (sum - peak) - (3*LANES - 1) * 16 * peak, are built in 49
  // bits. Each add is split at bit 25 with the carry kept for the next
  // cycle, so a flush cycle with a zero operand follows the last add.
  logic [24:0] acc_low;
  logic [23:0] acc_high;
  logic        acc_carry;
  logic [38:0] spread;

  // Divider
  logic        divide_start;
  logic        divide_done;
  logic [16:0] divide_quotient;

  sequential_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (divide_start),
    .peak     (peak),
    .lower    (lower_word),
    .upper    (upper_word),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

  // Neighbour of the peak for the fetch in progress
  logic        neighbour_exists;
  logic [6:0]  neighbour_index;

  always_comb begin
    if (doppler_axis) begin
      neighbour_exists = fetch_upper ? (peak_bin != 2'd2) : (peak_bin != 2'd0);
      neighbour_index  = fetch_upper ? peak_index + 7'(LANES) : peak_index - 7'(LANES);
    end else begin
      neighbour_exists = fetch_upper ? (peak_lane != LAST_LANE) : (peak_lane != 5'd0);
      neighbour_index  = fetch_upper ? peak_index + 7'd1 : peak_index - 7'd1;
    end
  end

  // Read requests
  // A new request waits while a dump is in progress; a raised one is held
  // until granted.
  logic       read_taken;
  logic [6:0] issued_next;
  logic       scan_more;

  assign read_taken  = det_rd_req && det_rd_gnt;
  assign issued_next = issued + 7'(read_taken);
  assign scan_more   = (state == SCAN) && (issued_next != 7'(WORDS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_rd_req <= 1'b0;
      issued     <= '0;
    end else begin
      if (state == IDLE) begin
        issued <= '0;
      end else begin
        issued <= issued_next;
      end
      if (!det_rd_req || det_rd_gnt) begin
        det_rd_req <= !dump_busy
                      && (scan_more
                          || (state == FETCH && neighbour_exists && !fetch_waiting && !read_taken));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!det_rd_req || det_rd_gnt) begin
      if (state == SCAN) begin
        det_rd_addr <= channel_base + 12'(issued_next);
      end else begin
        det_rd_addr <= channel_base + 12'(neighbour_index);
      end
    end
  end

  // Sequence the detection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      lock_step     <= '0;
      doppler_axis  <= 1'b0;
      fetch_upper   <= 1'b0;
      fetch_waiting <= 1'b0;
      divide_start  <= 1'b0;
      det_pkt_req   <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      case (state)
        IDLE: begin
          if (det_start) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (word_valid && received == LAST_WORD) begin
            state <= SUM_FLUSH;
          end
        end
        SUM_FLUSH: begin
          state <= SUB_PEAK;
        end
        SUB_PEAK: begin
          state <= SUB_FLUSH;
        end
        SUB_FLUSH: begin
          state     <= LOCK_SHIFT;
          lock_step <= 4'd10;
        end
        LOCK_SHIFT: begin
          state <= LOCK_ADD;
        end
        LOCK_ADD: begin
          state <= LOCK_SUB;
        end
        LOCK_SUB: begin
          state <= LOCK_FLUSH;
        end
        LOCK_FLUSH: begin
          if (lock_step == 4'd0) begin
            state         <= FETCH;
            doppler_axis  <= 1'b0;
            fetch_upper   <= 1'b0;
            fetch_waiting <= 1'b0;
          end else begin
            state     <= LOCK_SHIFT;
            lock_step <= lock_step - 4'd1;
          end
        end
        FETCH: begin
          if (read_taken) begin
            fetch_waiting <= 1'b1;
          end
          if (!neighbour_exists || det_rd_valid) begin
            fetch_waiting <= 1'b0;
            fetch_upper   <= !fetch_upper;
            if (fetch_upper) begin
              state        <= DIVIDE;
              divide_start <= 1'b1;
            end
          end
        end
        DIVIDE: begin
          if (divide_done) begin
            doppler_axis <= !doppler_axis;
            state        <= doppler_axis ? STORE : FETCH;
          end
        end
        STORE: begin
          state       <= SEND;
          det_pkt_req <= 1'b1;
        end
        default: begin
          if (det_pkt_ack) begin
            det_pkt_req <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  assign det_busy = (state != IDLE);

  // Detection parameters
  logic start_taken;
  logic params_clk;

  assign start_taken = (state == IDLE) && det_start;

  clock_gate u_params_gate (
    .clk         (clk),
    .enable      (start_taken),
    .test_enable (scan_en),
    .gated_clk   (params_clk)
  );

  always_ff @(posedge params_clk) begin
    channel      <= det_channel;
    nsum         <= det_nsum;
    epoch        <= epoch_count;
    channel_base <= POWER_OFFSET + 12'(det_channel) * 12'(WORDS);
  end

  // Capture returned words of the scan
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (det_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= grid_rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      received      <= '0;
      received_bin  <= '0;
      received_lane <= '0;
    end else begin
      word_valid <= det_rd_valid && (state == SCAN);
      if (state == IDLE) begin
        received      <= '0;
        received_bin  <= '0;
        received_lane <= '0;
      end else if (word_valid) begin
        received <= received + 7'd1;
        if (received_lane == LAST_LANE) begin
          received_lane <= '0;
          received_bin  <= received_bin + 2'd1;
        end else begin
          received_lane <= received_lane + 5'd1;
        end
      end
    end
  end

  // Track the first maximum
  logic peak_load;
  logic peak_clk;
  logic higher;

  assign higher    = word_valid && (word > peak);
  assign peak_load = start_taken || higher;

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (peak_load),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (start_taken) begin
      peak       <= '0;
      peak_index <= '0;
      peak_bin   <= '0;
      peak_lane  <= '0;
    end else begin
      peak       <= word;
      peak_index <= received;
      peak_bin   <= received_bin;
      peak_lane  <= received_lane;
    end
  end

  // Accumulator operand of this cycle
  logic [48:0] operand;
  logic        carry_in;
  logic        acc_load;
  logic        acc_clk;
  logic [25:0] low_sum;

  always_comb begin
    operand  = '0;
    carry_in = 1'b0;
    case (state)
      SCAN: begin
        operand = {17'b0, word};
      end
      SUB_PEAK: begin
        operand  = ~{17'b0, peak};
        carry_in = 1'b1;
      end
      LOCK_ADD: begin
        if (cfg_lock_ratio[lock_step[2:0]] && !lock_step[3]) begin
          operand = {10'b0, spread};
        end
      end
      LOCK_SUB: begin
        if (LOCK_WEIGHT[lock_step]) begin
          operand  = ~{17'b0, peak};
          carry_in = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign low_sum  = {1'b0, acc_low} + {1'b0, operand[24:0]} + 26'(carry_in);
  assign acc_load = start_taken || (state == SCAN && word_valid) || (state == SUM_FLUSH) || (state == SUB_PEAK)
                    || (state == SUB_FLUSH) || (state == LOCK_SHIFT) || (state == LOCK_ADD)
                    || (state == LOCK_SUB) || (state == LOCK_FLUSH);

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (acc_load),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (start_taken) begin
      acc_low   <= '0;
      acc_high  <= '0;
      acc_carry <= 1'b0;
    end else if (state == SUB_FLUSH) begin
      acc_low   <= '0;
      acc_high  <= '0;
      acc_carry <= 1'b0;
    end else if (state == LOCK_SHIFT) begin
      acc_low   <= {acc_low[23:0], 1'b0};
      acc_high  <= {acc_high[22:0], acc_low[24]};
    end else begin
      acc_low   <= low_sum[24:0];
      acc_high  <= acc_high + operand[48:25] + 24'(acc_carry);
      acc_carry <= low_sum[25];
    end
  end

  // Keep the spread, the sum less the peak
  // The flush after the subtraction is folded into this load, since the
  // pending carry only reaches bit 25 and above.
  logic spread_clk;

  clock_gate u_spread_gate (
    .clk         (clk),
    .enable      (state == SUB_FLUSH),
    .test_enable (scan_en),
    .gated_clk   (spread_clk)
  );

  always_ff @(posedge spread_clk) begin
    spread <= {14'(acc_high + 24'(acc_carry)), acc_low};
  end

  assign lock_found = acc_high[23];

  // Neighbour words
  logic lower_clk;
  logic upper_clk;
  logic neighbour_done;

  assign neighbour_done = (state == FETCH) && (!neighbour_exists || det_rd_valid);

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (neighbour_done && !fetch_upper),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (neighbour_done && fetch_upper),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_word <= neighbour_exists ? grid_rd_data : '0;
  end

  always_ff @(posedge upper_clk) begin
    upper_word <= neighbour_exists ? grid_rd_data : '0;
  end

  // Errors in units of 2^-16
  logic code_clk;
  logic dopp_clk;
  logic [5:0] lane_offset;
  logic [1:0] bin_offset;

  assign lane_offset = {1'b0, peak_lane} - PROMPT_LANE;
  assign bin_offset  = peak_bin - 2'd1;

  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (state == DIVIDE && divide_done && !doppler_axis),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  clock_gate u_dopp_gate (
    .clk         (clk),
    .enable      (state == DIVIDE && divide_done && doppler_axis),
    .test_enable (scan_en),
    .gated_clk   (dopp_clk)
  );

  always_ff @(posedge code_clk) begin
    code_err <= {lane_offset, 16'b0} + {{(CODE_BITS - 17){divide_quotient[16]}}, divide_quotient};
  end

  always_ff @(posedge dopp_clk) begin
    dopp_err <= {bin_offset, 16'b0} + {{(DOPP_BITS - 17){divide_quotient[16]}}, divide_quotient};
  end

  // Lock result, taken once the last flush has settled the sign
  logic lock_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_result <= 1'b0;
    end else if (state == FETCH) begin
      lock_result <= lock_found;
    end
  end

  // Lock and new-measurement flags
  // A failed lock test clears the channel's flag, so that its stored
  // measurement can never reach the filter.
  logic storing;

  assign storing = (state == STORE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock       <= '0;
      meas_flags <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (storing && channel == 4'(c)) begin
          lock[c]       <= lock_result;
          meas_flags[c] <= lock_result;
        end else if (det_clear_all) begin
          lock[c]       <= 1'b0;
          meas_flags[c] <= 1'b0;
        end else if (meas_clear[c]) begin
          meas_flags[c] <= 1'b0;
        end
      end
    end
  end

  // Measurement buffer
  logic [CODE_BITS-1:0] entry_code [CHANNELS];
  logic [DOPP_BITS-1:0] entry_dopp [CHANNELS];
  logic [4:0]           entry_nsum [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_entry
    logic                 entry_clk;
    logic [CODE_BITS-1:0] code_value;
    logic [DOPP_BITS-1:0] dopp_value;
    logic [4:0]           nsum_value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (storing && channel == 4'(c)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      code_value <= code_err;
      dopp_value <= dopp_err;
      nsum_value <= nsum;
    end

    assign entry_code[c] = code_value;
    assign entry_dopp[c] = dopp_value;
    assign entry_nsum[c] = nsum_value;
  end

  always_comb begin
    meas_code = '0;
    meas_dopp = '0;
    meas_nsum = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (meas_sel == 4'(c)) begin
        meas_code = 32'($signed(entry_code[c]));
        meas_dopp = 32'($signed(entry_dopp[c]));
        meas_nsum = entry_nsum[c];
      end
    end
  end

  // Detection packet
  assign det_pkt_len   = 3'd4;
  assign det_pkt_word0 = {4'd1, channel, lock_result, peak_bin, nsum, 3'b000, peak_lane, epoch};
  assign det_pkt_word1 = 32'($signed(code_err));
  assign det_pkt_word2 = 32'($signed(dopp_err));
  assign det_pkt_word3 = peak;

endmodule
