// Detector unit testbench
`timescale 1ns/1ps

module detector_tb;

  localparam int LANES = 32;
  localparam int WORDS = 3 * LANES;
  localparam int POWER_OFFSET = 36 * LANES;
  localparam real HALF_PERIOD = 6.329;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        det_start = 1'b0;
  logic [3:0]  det_channel = '0;
  logic [4:0]  det_nsum = '0;
  logic        det_clear_all = 1'b0;
  logic        det_busy;
  logic        dump_busy = 1'b0;
  logic [7:0]  cfg_lock_ratio = '0;
  logic [7:0]  epoch_count = '0;
  logic        det_rd_req;
  logic [11:0] det_rd_addr;
  logic        det_rd_gnt;
  logic        det_rd_valid = 1'b0;
  logic [31:0] grid_rd_data = '0;
  logic [11:0] lock;
  logic [11:0] meas_flags;
  logic [3:0]  meas_sel = '0;
  logic [31:0] meas_code;
  logic [31:0] meas_dopp;
  logic [4:0]  meas_nsum;
  logic [11:0] meas_clear = '0;
  logic        det_pkt_req;
  logic [2:0]  det_pkt_len;
  logic [31:0] det_pkt_word0;
  logic [31:0] det_pkt_word1;
  logic [31:0] det_pkt_word2;
  logic [31:0] det_pkt_word3;
  logic        det_pkt_ack = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  detector #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .det_start      (det_start),
    .det_channel    (det_channel),
    .det_nsum       (det_nsum),
    .det_clear_all  (det_clear_all),
    .det_busy       (det_busy),
    .dump_busy      (dump_busy),
    .cfg_lock_ratio (cfg_lock_ratio),
    .epoch_count    (epoch_count),
    .det_rd_req     (det_rd_req),
    .det_rd_addr    (det_rd_addr),
    .det_rd_gnt     (det_rd_gnt),
    .det_rd_valid   (det_rd_valid),
    .grid_rd_data   (grid_rd_data),
    .lock           (lock),
    .meas_flags     (meas_flags),
    .meas_sel       (meas_sel),
    .meas_code      (meas_code),
    .meas_dopp      (meas_dopp),
    .meas_nsum      (meas_nsum),
    .meas_clear     (meas_clear),
    .det_pkt_req    (det_pkt_req),
    .det_pkt_len    (det_pkt_len),
    .det_pkt_word0  (det_pkt_word0),
    .det_pkt_word1  (det_pkt_word1),
    .det_pkt_word2  (det_pkt_word2),
    .det_pkt_word3  (det_pkt_word3),
    .det_pkt_ack    (det_pkt_ack)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Power words of the channel under test
  logic [31:0] grid [WORDS];
  int          grid_channel = 0;

  // Grid read port: random grants, data two cycles later
  bit          grant_allowed = 1'b0;
  logic [31:0] pending_word [2];
  bit          pending_valid [2];
  int          reads = 0;
  int          dump_windows = 0;
  int          dump_left = 0;

  assign det_rd_gnt = det_rd_req && grant_allowed;

  always @(posedge clk) begin
    int index;
    // Return the word granted two cycles ago
    det_rd_valid <= pending_valid[1];
    grid_rd_data <= pending_valid[1] ? pending_word[1] : 32'($urandom);
    pending_valid[1] = pending_valid[0];
    pending_word[1]  = pending_word[0];
    pending_valid[0] = det_rd_gnt;
    if (det_rd_gnt) begin
      index = int'(det_rd_addr) - POWER_OFFSET - grid_channel * WORDS;
      if (index < 0 || index >= WORDS) begin
        fail($sformatf("read of word %0d outside channel %0d", det_rd_addr, grid_channel));
        pending_word[0] = '0;
      end else begin
        pending_word[0] = grid[index];
      end
      reads++;
    end
  end

  // Dumps come and go; a new request must not rise during one
  logic req_before = 1'b0;
  logic gnt_before = 1'b0;
  logic busy_before = 1'b0;

  always @(posedge clk) begin
    if (rst_n && det_rd_req && (!req_before || gnt_before) && busy_before) begin
      fail("read request raised during a dump");
    end
    req_before  <= det_rd_req;
    gnt_before  <= det_rd_gnt;
    busy_before <= dump_busy;
    #1;
    grant_allowed = ($urandom_range(0, 9) < 7);
    if (dump_left > 0) begin
      dump_left--;
      dump_busy = (dump_left > 0);
    end else if ($urandom_range(0, 99) == 0) begin
      dump_left = 38;
      dump_busy = 1'b1;
      dump_windows++;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // Expected results
  typedef struct {
    int          peak_bin;
    int          peak_lane;
    logic [31:0] peak;
    int          code_err;
    int          dopp_err;
    bit          lock;
  } result_t;

  function automatic longint divide(input longint x, input longint y);
    if (y == 0) begin
      return 0;
    end
    return (x * 65536) / y;
  endfunction

  function automatic result_t reference(input logic [7:0] ratio);
    result_t r;
    longint sum;
    longint peak;
    longint early;
    longint late;
    longint below;
    longint above;
    int b;
    int l;
    sum = 0;
    peak = -1;
    b = 0;
    l = 0;
    for (int bin = 0; bin < 3; bin++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        longint w;
        w = longint'(grid[bin * LANES + lane]);
        sum += w;
        if (w > peak) begin
          peak = w;
          b = bin;
          l = lane;
        end
      end
    end
    early = (l > 0) ? longint'(grid[b * LANES + l - 1]) : 0;
    late  = (l < LANES - 1) ? longint'(grid[b * LANES + l + 1]) : 0;
    below = (b > 0) ? longint'(grid[(b - 1) * LANES + l]) : 0;
    above = (b < 2) ? longint'(grid[(b + 1) * LANES + l]) : 0;
    r.peak_bin  = b;
    r.peak_lane = l;
    r.peak      = 32'(peak);
    r.code_err  = ((l - LANES / 2) * 65536) + int'(divide(late - early, 2 * (2 * peak - early - late)));
    r.dopp_err  = ((b - 1) * 65536) + int'(divide(above - below, 2 * (2 * peak - below - above)));
    r.lock      = (peak * (3 * LANES - 1) * 16) > (longint'(ratio) * (sum - peak));
    return r;
  endfunction

  // Grid patterns
  function automatic logic [31:0] random_word(input int scale);
    case (scale)
      0: return 32'($urandom_range(0, 1000));
      1: return $urandom;
      default: return 32'($urandom_range(0, 3));
    endcase
  endfunction

  task automatic make_grid(input int pattern);
    int b;
    int l;
    int scale;
    scale = $urandom_range(0, 2);
    for (int k = 0; k < WORDS; k++) begin
      grid[k] = random_word(scale);
    end
    b = $urandom_range(0, 2);
    l = $urandom_range(0, LANES - 1);
    case (pattern % 12)
      0: begin
        l = 0;
      end
      1: begin
        l = LANES - 1;
      end
      2: begin
        b = 0;
      end
      3: begin
        b = 2;
      end
      4: begin
        // All zero: every denominator is zero
        for (int k = 0; k < WORDS; k++) grid[k] = '0;
        return;
      end
      5: begin
        // Ties: the first of equal maxima wins
        for (int k = 0; k < WORDS; k++) grid[k] = 32'd7;
        grid[40] = 32'd500;
        grid[10] = 32'd500;
        grid[80] = 32'd500;
        return;
      end
      6: begin
        // Full scale words
        for (int k = 0; k < WORDS; k++) grid[k] = 32'hFFFF_FFFF - 32'($urandom_range(0, 3));
        grid[b * LANES + l] = 32'hFFFF_FFFF;
        return;
      end
      7: begin
        // Flat peak with neighbours equal to it
        grid[b * LANES + l] = 32'd900000;
        if (l > 0) grid[b * LANES + l - 1] = 32'd900000;
        if (l < LANES - 1) grid[b * LANES + l + 1] = 32'd900000;
        if (b > 0) grid[(b - 1) * LANES + l] = 32'd900000;
        if (b < 2) grid[(b + 1) * LANES + l] = 32'd900000;
        return;
      end
      8: begin
        // Neighbour equal to the peak on one side only
        grid[b * LANES + l] = 32'd1000000;
        if (l > 0) grid[b * LANES + l - 1] = 32'd1000000;
        return;
      end
      default: begin
      end
    endcase
    // A peak with random shoulders
    grid[b * LANES + l] = 32'd2000000 + 32'($urandom_range(0, 2000000000));
    if (l > 0) grid[b * LANES + l - 1] = 32'($urandom_range(0, 2000000));
    if (l < LANES - 1) grid[b * LANES + l + 1] = 32'($urandom_range(0, 2000000));
    if (b > 0) grid[(b - 1) * LANES + l] = 32'($urandom_range(0, 2000000));
    if (b < 2) grid[(b + 1) * LANES + l] = 32'($urandom_range(0, 2000000));
  endtask

  // Lock ratio near the threshold of the grid, either side
  function automatic logic [7:0] pick_ratio(input int pattern);
    longint sum;
    longint peak;
    longint threshold;
    sum = 0;
    peak = 0;
    for (int k = 0; k < WORDS; k++) begin
      sum += longint'(grid[k]);
      if (longint'(grid[k]) > peak) peak = longint'(grid[k]);
    end
    if (sum == peak || pattern % 3 == 0) begin
      return 8'($urandom);
    end
    threshold = (peak * (3 * LANES - 1) * 16) / (sum - peak);
    if (threshold > 255) begin
      return 8'($urandom);
    end
    return 8'(threshold + longint'($urandom_range(0, 1)));
  endfunction

  // Expected flags
  logic [11:0] expected_lock = '0;
  logic [11:0] expected_flags = '0;
  int          stored_code [12];
  int          stored_dopp [12];
  int          stored_nsum [12];
  bit          stored [12];
  int          locks_seen = 0;
  int          unlocked_seen = 0;
  int          negative_seen = 0;

  task automatic check_buffer();
    for (int c = 0; c < 12; c++) begin
      meas_sel = 4'(c);
      #0.1;
      if (stored[c] && (meas_code !== 32'(stored_code[c]) || meas_dopp !== 32'(stored_dopp[c])
                        || meas_nsum !== 5'(stored_nsum[c]))) begin
        fail($sformatf("buffer entry %0d: %h %h %0d", c, meas_code, meas_dopp, meas_nsum));
      end
    end
    if (lock !== expected_lock || meas_flags !== expected_flags) begin
      fail($sformatf("lock %h flags %h, expected %h %h", lock, meas_flags, expected_lock, expected_flags));
    end
  endtask

  // Cases from the reference model, when given
  localparam int CASE_WORDS = WORDS + 7;
  logic [31:0] vectors [300 * CASE_WORDS];
  bit          use_vectors = 1'b0;
  int          model_checked = 0;

  task automatic load_case(input int k, output logic [7:0] ratio, output result_t want);
    int base;
    result_t mine;
    base = k * CASE_WORDS;
    ratio = vectors[base][7:0];
    for (int w = 0; w < WORDS; w++) begin
      grid[w] = vectors[base + 1 + w];
    end
    want.peak_bin  = int'(vectors[base + WORDS + 1]);
    want.peak_lane = int'(vectors[base + WORDS + 2]);
    want.code_err  = int'(vectors[base + WORDS + 3]);
    want.dopp_err  = int'(vectors[base + WORDS + 4]);
    want.peak      = vectors[base + WORDS + 5];
    want.lock      = vectors[base + WORDS + 6][0];
    mine = reference(ratio);
    if (mine != want) begin
      fail($sformatf("case %0d: bench reference and model disagree", k));
    end
    model_checked++;
  endtask

  // One detection
  task automatic detect(input int pattern);
    result_t want;
    int      channel;
    int      nsum;
    int      waited;
    logic [7:0] ratio;

    channel = $urandom_range(0, 11);
    nsum = $urandom_range(1, 20);
    if (use_vectors) begin
      load_case(pattern, ratio, want);
    end else begin
      make_grid(pattern);
      ratio = pick_ratio(pattern);
      want = reference(ratio);
    end
    grid_channel = channel;

    @(posedge clk);
    #1;
    cfg_lock_ratio = ratio;
    epoch_count = 8'($urandom);
    det_channel = 4'(channel);
    det_nsum = 5'(nsum);
    det_start = 1'b1;
    @(posedge clk);
    #1;
    det_start = 1'b0;
    det_channel = 4'($urandom);
    det_nsum = 5'($urandom);
    if (!det_busy) begin
      fail("det_busy low after the start");
    end

    // Wait for the packet
    waited = 0;
    while (!det_pkt_req) begin
      @(posedge clk);
      #1;
      waited++;
      if (waited > 5000) begin
        fail("no detection packet");
        return;
      end
    end
    if (det_pkt_len !== 3'd4
        || det_pkt_word0 !== {4'd1, 4'(channel), want.lock, 2'(want.peak_bin), 5'(nsum), 8'(want.peak_lane), epoch_count}
        || det_pkt_word1 !== 32'(want.code_err) || det_pkt_word2 !== 32'(want.dopp_err)
        || det_pkt_word3 !== want.peak) begin
      fail($sformatf("pattern %0d packet %h %h %h %h, expected bin %0d lane %0d lock %b code %h dopp %h peak %h",
                     pattern, det_pkt_word0, det_pkt_word1, det_pkt_word2, det_pkt_word3,
                     want.peak_bin, want.peak_lane, want.lock, 32'(want.code_err), 32'(want.dopp_err), want.peak));
    end
    if (want.lock) locks_seen++;
    else unlocked_seen++;
    if (want.code_err < 0 || want.dopp_err < 0) negative_seen++;

    // Hold the packet a while before taking it
    repeat ($urandom_range(0, 4)) begin
      @(posedge clk);
      #1;
      if (!det_pkt_req || !det_busy) begin
        fail("packet withdrawn before its acknowledge");
      end
    end
    det_pkt_ack = 1'b1;
    @(posedge clk);
    #1;
    det_pkt_ack = 1'b0;
    if (det_pkt_req || det_busy) begin
      fail("packet or busy held after the acknowledge");
    end

    expected_lock[channel]  = want.lock;
    expected_flags[channel] = want.lock;
    stored[channel]      = 1'b1;
    stored_code[channel] = want.code_err;
    stored_dopp[channel] = want.dopp_err;
    stored_nsum[channel] = nsum;
    check_buffer();

    // Clears from the filter and the scheduler
    if ($urandom_range(0, 3) == 0) begin
      meas_clear = 12'($urandom);
      expected_flags = expected_flags & ~meas_clear;
      @(posedge clk);
      #1;
      meas_clear = '0;
      check_buffer();
    end
    if ($urandom_range(0, 15) == 0) begin
      det_clear_all = 1'b1;
      expected_flags = '0;
      expected_lock = '0;
      @(posedge clk);
      #1;
      det_clear_all = 1'b0;
      check_buffer();
    end
  endtask

  initial begin
    int count;
    string vector_file;
    count = 240;
    if ($value$plusargs("count=%d", count)) begin
    end
    if ($value$plusargs("vectors=%s", vector_file)) begin
      $readmemh(vector_file, vectors);
      use_vectors = 1'b1;
      $display("detector_tb: cases from the reference model in %s", vector_file);
    end
    for (int c = 0; c < 12; c++) begin
      stored[c] = 1'b0;
    end
    pending_valid[0] = 1'b0;
    pending_valid[1] = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    check_buffer();
    $display("detector_tb: %0d detections", count);
    for (int k = 0; k < count; k++) begin
      detect(k);
      if (k % 60 == 59) begin
        $display("detector_tb: %0d detections done, %0d errors", k + 1, errors);
      end
    end
    $display("detector_tb: %0d reads, %0d dump windows, %0d locked, %0d unlocked, %0d with a negative error, %0d model cases",
             reads, dump_windows, locks_seen, unlocked_seen, negative_seen, model_checked);
    if (errors == 0 && locks_seen > 10 && unlocked_seen > 10 && dump_windows > 10) begin
      $display("PASS detector_tb");
    end else begin
      $display("FAIL detector_tb: %0d errors", errors);
      $fatal(1, "detector_tb failed");
    end
    $finish;
  end

endmodule
