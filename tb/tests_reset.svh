// Reset runs

  localparam int RESET_CORE   = 0;
  localparam int RESET_APB    = 1;
  localparam int RESET_SAMPLE = 2;

  // Scratch words at the top of the grid space, unused at any lane count
  localparam int SCRATCH_FIRST = 2540;
  localparam int SCRATCH_WORDS = 20;

  logic [31:0] scratch [SCRATCH_WORDS];

  task automatic fill_scratch();
    for (int k = 0; k < SCRATCH_WORDS; k++) begin
      scratch[k] = $urandom;
      write32(grid_address(SCRATCH_FIRST + k), scratch[k]);
    end
  endtask

  task automatic check_scratch(input int index, input string what);
    logic [31:0] data;
    read32(grid_address(SCRATCH_FIRST + index), data);
    if (data !== scratch[index])
      fail($sformatf("%s: scratch word %0d reads %08h, written %08h", what, index, data, scratch[index]));
  endtask

  task automatic set_reset(input int kind, input logic level);
    case (kind)
      RESET_CORE:   core_rst_n = level;
      RESET_APB:    presetn = level;
      default:      sample_rst_n = level;
    endcase
  endtask

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE: return "core_rst_n";
      RESET_APB:  return "presetn";
      default:    return "sample_rst_n";
    endcase
  endfunction

  // Write that must land once the core answers again
  task automatic write_until_served(input logic [15:0] addr, input logic [31:0] data, input int start,
                                    input bit errors_allowed, input string what);
    bit err;
    int tries = 0;
    apb_write(addr, data, err, 4'hF, start);
    while (err && errors_allowed && tries < 100) begin
      apb_write(addr, data, err);
      tries++;
    end
    if (err)
      fail($sformatf("%s: write after release still refused after %0d tries", what, tries));
  endtask

  // One reset pulse against a transfer in flight, then a write in the first
  // cycle after release and read-back of both words
  int handshake_points = 0;

  task automatic handshake_point(input int kind, input realtime width, input realtime offset, input bit write_first,
                                 input int word = -1);
    int index = $urandom_range(SCRATCH_WORDS - 1);
    int other = (index + 1 + $urandom_range(SCRATCH_WORDS - 2)) % SCRATCH_WORDS;
    int target = (word >= 0) ? word : SCRATCH_FIRST + index;
    logic [31:0] first_value = $urandom;
    logic [31:0] second_value = $urandom;
    logic [31:0] read_data;
    bit first_err;
    bit first_in_reset;
    bit first_done = 1'b0;
    string what = $sformatf("%s pulse %0.1f ns at +%0.1f ns against a %s", reset_name(kind), width, offset,
                            write_first ? "write" : "read");

    fork
      begin
        if (write_first)
          apb_write(grid_address(target), first_value, first_err);
        else
          apb_read(grid_address(target), read_data, first_err);
        first_in_reset = (kind == RESET_APB && apb_reset_seen);
        first_done = 1'b1;
      end
      begin
        #(offset);
        set_reset(kind, 1'b0);
        #(width);
        set_reset(kind, 1'b1);
        // Drive the write at once if the bus is free, else right behind
        if (!apb_busy)
          write_until_served(grid_address(SCRATCH_FIRST + other), second_value, APB_NOW, kind == RESET_CORE, what);
        else
          write_until_served(grid_address(SCRATCH_FIRST + other), second_value, APB_NEXT_EDGE,
                             kind == RESET_CORE, what);
      end
    join
    scratch[other] = second_value;
    handshake_points++;

    // The transfer in flight ended cleanly, with an error, or inside presetn
    if (!write_first && word < 0 && !first_err && !first_in_reset && read_data !== scratch[index])
      fail($sformatf("%s: read returned %08h, the word holds %08h", what, read_data, scratch[index]));
    if (write_first) begin
      logic [31:0] now_value;
      read32(grid_address(target), now_value);
      if (!first_err && !first_in_reset && now_value !== first_value)
        fail($sformatf("%s: acknowledged write left %08h, expected %08h", what, now_value, first_value));
      else if (now_value !== first_value && now_value !== scratch[index])
        fail($sformatf("%s: abandoned write left %08h, neither old %08h nor new %08h", what, now_value,
                       scratch[index], first_value));
      scratch[index] = now_value;
    end
    check_scratch(other, what);
  endtask

  // Replicas on a stream of period eight
  // Channel 0 moves its code from half-chip 2047, which is 1, through the
  // code's wrap, channel 1 holds its code and turns its carrier one octant a
  // sample, so its wipe-off sums to 0 over every eight samples, and channel
  // 2 holds its code at half-chip 2046, which is 0. I differs between
  // samples four apart, so a sample that takes the wrong chip shows.
  localparam int  STILL_SLOT = 9;
  localparam int  STILL_I [8] = '{1, 1, 1, 1, -3, 3, 3, -3};
  localparam int  STILL_Q     = -1;

  function automatic logic [3:0] still_sample(input int k);
    int value = STILL_I[k % 8];
    return {2'b10, value < 0, value == 3 || value == -3};
  endfunction

  logic [7:0]  still_code [128];
  logic [31:0] still_phase [3]  = '{32'hFFE0_0000, 32'h1234_5678, 32'hFFC0_0000};
  logic [31:0] still_rate [3]   = '{32'h7FFF_FFFF, 32'h0, 32'h0};
  logic [31:0] still_freq [3]   = '{32'h0, 32'h2000_0000, 32'h0};
  logic [31:0] still_cphase [3] = '{32'h0, 32'h0, 32'h2000_0000};

  // Write the slot, the sets of area 0 and the channels
  task automatic setup_still_channels();
    for (int k = 0; k < 128; k++) begin
      still_code[k] = 8'($urandom);
      write32(code_address(STILL_SLOT, k), {24'h0, still_code[k]});
    end
    for (int c = 0; c < 3; c++) begin
      write32(grid_address(72 * lanes + 4 * c), still_phase[c]);
      write32(grid_address(72 * lanes + 4 * c + 1), still_rate[c]);
      write32(grid_address(72 * lanes + 4 * c + 2), still_freq[c]);
      write32(grid_address(72 * lanes + 4 * c + 3), still_cphase[c]);
      write32(REG_CHAN_CFG + 16'(4 * c), 32'h0000_0100 | STILL_SLOT);
    end
    write32(REG_BIN_STEP, 32'h0);
    write32(REG_LOCK_RATIO, 32'd16);
    write32(REG_CHAN_EN, 32'h0000_0007);
  endtask

  // Expected I and Q of every lane of a channel, the same in its three bins
  task automatic still_sums(input int c, output longint i_sum [32], output longint q_sum [32]);
    int cos_table [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    int sin_table [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    longint modulus = 64'd2046 << 32;
    longint start = {21'd0, still_phase[c], 11'd0} % modulus;
    for (int lane = 0; lane < 32; lane++) begin
      i_sum[lane] = 0;
      q_sum[lane] = 0;
    end
    for (int k = 0; k < BLOCK_SAMPLES; k++) begin
      logic [31:0] carrier = still_cphase[c] + 32'(k) * still_freq[c];
      int octant = carrier[31:29];
      int wipe_i = STILL_I[k % 8] * cos_table[octant] + STILL_Q * sin_table[octant];
      int wipe_q = STILL_Q * cos_table[octant] - STILL_I[k % 8] * sin_table[octant];
      int half = int'(((start + longint'(k) * longint'(still_rate[c])) % modulus) >> 32);
      for (int lane = 0; lane < lanes; lane++) begin
        int chip = ((half + lane - lanes / 2 + 2046) % 2046) >> 1;
        int replica = still_code[chip >> 3][chip & 7] ? -1 : 1;
        i_sum[lane] += replica * wipe_i;
        q_sum[lane] += replica * wipe_q;
      end
    end
  endtask

  function automatic longint interpolate(input longint low, input longint peak, input longint high);
    longint divisor = 2 * (2 * peak - low - high);
    return (divisor == 0) ? 0 : ((high - low) * 65536) / divisor;
  endfunction

  // Detection packet from the channel's power words
  function automatic void expected_detection(input int c, input longint power [3][32],
                                             output logic [31:0] words [4]);
    int peak_bin = 0;
    int peak_lane = 0;
    longint peak = -1;
    longint total = 0;
    longint early;
    longint late;
    longint below;
    longint above;
    bit lock;
    for (int b = 0; b < 3; b++)
      for (int lane = 0; lane < lanes; lane++) begin
        total += power[b][lane];
        if (power[b][lane] > peak) begin
          peak = power[b][lane];
          peak_bin = b;
          peak_lane = lane;
        end
      end
    early = (peak_lane > 0) ? power[peak_bin][peak_lane - 1] : 0;
    late  = (peak_lane < lanes - 1) ? power[peak_bin][peak_lane + 1] : 0;
    below = (peak_bin > 0) ? power[peak_bin - 1][peak_lane] : 0;
    above = (peak_bin < 2) ? power[peak_bin + 1][peak_lane] : 0;
    lock = peak * (3 * lanes - 1) * 16 > 16 * (total - peak);
    words[0] = {4'd1, 4'(c), lock, 2'(peak_bin), 5'd1, 8'(peak_lane), 8'd1};
    words[1] = 32'(((longint'(peak_lane) - lanes / 2) <<< 16) + interpolate(early, peak, late));
    words[2] = 32'(((longint'(peak_bin) - 1) <<< 16) + interpolate(below, peak, above));
    words[3] = 32'(peak);
  endfunction

  // Cells and detections of the three channels, against the bench's sums
  task automatic check_still_channels();
    int checked = 0;
    wait_packet(1, 1, 2);
    for (int c = 0; c < 3; c++) begin
      longint i_sum [32];
      longint q_sum [32];
      longint power [3][32];
      logic [31:0] expected [4];
      int k = find_packet(1, 1, c);
      still_sums(c, i_sum, q_sum);
      for (int lane = 0; lane < lanes; lane++)
        for (int b = 0; b < 3; b++)
          power[b][lane] = (i_sum[lane] * i_sum[lane] + q_sum[lane] * q_sum[lane]) >> 4;
      if (c == 1)
        for (int lane = 0; lane < lanes; lane++)
          if (power[1][lane] != 0)
            fail("the stream leaves channel 1 with power, so its divisions are not by zero");
      expected_detection(c, power, expected);
      for (int w = 0; w < 4; w++)
        if (packets[k].word[w] !== expected[w])
          fail($sformatf("channel %0d on the periodic stream: detection word %0d %08h, expected %08h", c, w,
                         packets[k].word[w], expected[w]));

      // Bin 1 of every lane, and the first and last lanes of the other bins
      for (int b = 0; b < 3; b++)
        for (int lane = 0; lane < lanes; lane++) begin
          int word = (3 * c + b) * lanes + lane;
          logic [31:0] data;
          if (b != 1 && lane != 0 && lane != lanes - 1)
            continue;
          read32(grid_address(word), data);
          if (data !== {16'(i_sum[lane] >>> 2), 16'(q_sum[lane] >>> 2)})
            fail($sformatf("channel %0d bin %0d lane %0d on the periodic stream: I/Q word %08h, expected I %0d Q %0d",
                           c, b, lane, data, i_sum[lane], q_sum[lane]));
          read32(grid_address(36 * lanes + word), data);
          if (data !== 32'(power[b][lane]))
            fail($sformatf("channel %0d bin %0d lane %0d on the periodic stream: power %0d, expected %0d", c, b, lane,
                           data, power[b][lane]));
          checked++;
        end
    end
    $display("SWEEP periodic stream: 3 detections and %0d cells checked", checked);
  endtask

  // DR-3 and R2-5: reset pulses of 1 to 60 ns against the APB handshake
  task automatic test_handshake_sweep();
    int epoch_wait = 0;
    logic [31:0] status;
    int plain_waits = 0;

    reset_all();
    read_lanes();
    fill_scratch();

    // Core reset pulses, idle core
    for (int w = 1; w <= 60; w++) begin
      handshake_point(RESET_CORE, w, 2.3 + ((w * 53) % 290), 1'b1);
      handshake_point(RESET_CORE, w + 0.5, 4.1 + ((w * 97 + 131) % 290), 1'b0);
    end
    $display("SWEEP core_rst_n: %0d points done at %0.1f us", handshake_points, now_ns() / 1000.0);

    // Start capture and run, then presetn pulses while the first block fills
    setup_still_channels();
    for (int k = 0; k < 3 * BLOCK_SAMPLES; k++)
      samples[k] = still_sample(k);
    sample_total = 3 * BLOCK_SAMPLES;
    write32(REG_CTRL, CTRL_RUN | CTRL_CAPTURE);
    wait_sample(4);
    fork
      drive_samples();
    join_none
    for (int w = 1; w <= 60; w++) begin
      handshake_point(RESET_APB, w, 1.7 + ((w * 61) % 290), 1'b1);
      handshake_point(RESET_APB, w + 0.5, 3.9 + ((w * 89 + 71) % 290), 1'b0);
    end
    $display("SWEEP presetn: %0d points done at %0.1f us", handshake_points, now_ns() / 1000.0);

    // Wait for the passes, with the rest of the first block played fast
    sample_fast = 1'b1;
    do begin
      #(2000.0);
      read32(REG_STATUS, status);
      epoch_wait++;
    end while (!(status & STATUS_EPOCH_BUSY) && epoch_wait < 1000);
    if (!(status & STATUS_EPOCH_BUSY)) begin
      fail("no epoch started");
      return;
    end

    // Grid reads across dumps, some held behind one
    for (int k = 0; k < 80; k++) begin
      logic [31:0] data;
      bit err;
      int waits;
      apb_access(1'b0, grid_address(k % 2 ? $urandom_range(36 * lanes - 1) : 36 * lanes + $urandom_range(36 * lanes - 1)),
                 32'h0, 4'h0, data, err, APB_NEXT_EDGE, waits);
      if (err)
        fail("grid read during the passes: pslverr");
      if (waits > plain_waits)
        plain_waits = waits;
    end
    $display("SWEEP grid reads during the passes: longest wait %0d pclk cycles", plain_waits);

    // Pulses against grid reads during the passes
    for (int k = 0; k < 30; k++) begin
      int word = (k % 2) ? $urandom_range(36 * lanes - 1) : 36 * lanes + $urandom_range(36 * lanes - 1);
      handshake_point(RESET_APB, 1 + (k * 7) % 60, 20.3 + (k * 37) % 260, 1'b0, word);
    end
    check_still_channels();
    for (int k = 0; k < 10; k++) begin
      int word = $urandom_range(36 * lanes - 1);
      handshake_point(RESET_CORE, 1 + (k * 13) % 60, 15.7 + (k * 41) % 260, 1'b0, word);
    end
    $display("SWEEP %0d points in all, longest APB wait %0d pclk cycles", handshake_points, apb_max_waits);
    stream_stop = 1'b1;
    while (stream_running)
      wait_drive(SAMPLE);
  endtask

  // Configuration of a case for a run with the filter off, without CTRL
  // and the covariance store: registers, and the sets and code slots if asked
  task automatic rewrite_registers(input bit with_sets, input bit with_code = 1'b0);
    foreach (init_ops[k]) begin
      logic [15:0] addr = init_ops[k].addr;
      if (addr == REG_CTRL || addr >= COV_BASE)
        continue;
      if (addr >= GRID_BASE && !with_sets)
        continue;
      if (addr >= CODE_BASE && addr < GRID_BASE && !with_code)
        continue;
      write32(addr, init_ops[k].data);
    end
  endtask

  // Expected detection packet of a channel in the case's first epoch
  function automatic int first_epoch_detection(input int channel);
    for (int k = 0; k < exp_packet_first.size(); k++) begin
      logic [31:0] word0 = expect_word[exp_packet_first[k]];
      if (word0[31:28] == 1 && word0[27:24] == channel && word0[7:0] == 1)
        return k;
    end
    return -1;
  endfunction

  // Compare a detection packet with the first epoch's, epoch bits aside
  function automatic bit same_as_first_epoch(input packet_t packet);
    int index = first_epoch_detection(packet_channel(packet));
    packet_t copy = packet;
    if (index < 0)
      return 1'b0;
    copy.word[0][7:0] = 8'd1;
    return packet_matches(copy, index);
  endfunction

  // Each reset alone in mid-traffic
  task automatic test_resets();
    int limit_packet;
    int first_after;
    logic [31:0] data;
    bit err;
    int waits;
    realtime run_set_ns;
    int restart_first;

    reset_all();
    read_lanes();
    fill_scratch();
    load_case("workload");
    index_expected_packets();

    // Compare the first six packets of epoch 0, and more samples after the case's
    limit_packet = 6;
    check_word_limit = exp_packet_first[limit_packet];
    for (int k = event_ops.size() - 1; k >= 0; k--)
      if (event_ops[k].after_packet >= limit_packet)
        event_ops.delete(k);
    for (int k = sample_total; k < 5 * BLOCK_SAMPLES; k++)
      samples[k] = 4'($urandom);
    sample_total = 5 * BLOCK_SAMPLES;
    start_case();
    fork
      lock_checker();
    join_none

    // presetn during epoch 0, with a read in flight and a write at release
    // The pulse is timed from the first packet, which the poll sees later.
    `WAIT_FOR(packets_received >= 1)
    $display("RESET presetn at %0.1f us", packets[0].at_ns / 1000.0);
    fork
      begin
        apb_read(grid_address(SCRATCH_FIRST), data, err);
      end
      begin
        delay_to(packet_ps(0) + 60300);
        presetn = 1'b0;
        #(137.0);
        presetn = 1'b1;
        while (apb_busy)
          wait_drive(PCLK);
        apb_write(grid_address(SCRATCH_FIRST + 1), 32'h1234_5678, err, 4'hF, APB_NOW);
        if (err)
          fail("write in the first cycle after presetn: pslverr");
        else
          scratch[1] = 32'h1234_5678;
      end
    join
    check_scratch(1, "write after presetn");

    // sample_rst_n during epoch 0: that epoch must still match the model
    // Samples are presented from the release on, and the capture must take
    // only those from its start edge. From the reset on, the stream repeats
    // the case's first block, so the block that the capture fills then holds
    // known samples only if it started on the right one.
    `WAIT_FOR(packets_received >= 2)
    $display("RESET sample_rst_n at %0.1f us", now_ns() / 1000.0);
    request_reset_cycles = 3;
    request_idle_cycles = CAPTURE_START_EDGE - 1;
    request_junk = 1'b1;
    sample_reset_request = 1'b1;
    periodic = 1'b1;
    while (sample_reset_request)
      wait_drive(SAMPLE, 0);

    // core_rst_n with a packet on the port and a read in flight
    // The receiver holds result_ready low from the first word of the packet
    // to cut until core_rst_n falls, so the packet is in flight then. A
    // packet counts as come out after the reset only from a word taken after
    // the fall.
    `WAIT_FOR(packets_received >= limit_packet)
    stop_checkers();
    arm_cut();
    `WAIT_FOR(partial_length != 0 || stream_done)
    if (partial_length == 0) begin
      cut_armed = 1'b0;
      fail("no packet on the port to cut");
    end
    $display("RESET core_rst_n at %0.1f us, %0d words of a packet taken", partial_first_ns / 1000.0, partial_length);
    fork
      begin
        apb_read(grid_address(SCRATCH_FIRST + 2), data, err);
        if (!err && data !== scratch[2])
          fail($sformatf("read cut by core_rst_n returned %08h, the word holds %08h", data, scratch[2]));
      end
      begin
        delay_to(longint'(partial_first_ns * 1000.0) + 40100);
        core_rst_n = 1'b0;
        if (cut_fault() != "")
          fail(cut_fault());
        first_after = packets_received;
        set_ready(1'b0, 100);
        while (apb_busy)
          wait_drive(PCLK);
        // Transfers complete at once while the core is in reset
        apb_access(1'b1, grid_address(SCRATCH_FIRST + 3), 32'hDEAD_BEEF, 4'hF, data, err, APB_NEXT_EDGE, waits);
        if (!err)
          fail("write during core_rst_n completed without pslverr");
        if (waits > 8)
          fail($sformatf("write during core_rst_n took %0d wait cycles", waits));
        #(150.0);
        core_rst_n = 1'b1;
        write_until_served(grid_address(SCRATCH_FIRST + 4), 32'hCAFE_0004, APB_NOW, 1'b1, "write after core_rst_n");
        scratch[4] = 32'hCAFE_0004;
      end
    join
    wait_core_ready();
    check_scratch(3, "write during core_rst_n");
    check_scratch(4, "write after core_rst_n");
    check_reset_values("after core_rst_n");

    // Restart with the filter off while the capture goes on. The stream has
    // kept its block alignment through the core reset, so the first block
    // that ends once RUN is set must start an epoch that repeats the
    // model's first detections. That epoch checks no interval, so the rest
    // of its block is played fast.
    rewrite_registers(1'b1);
    write32(REG_CTRL, CTRL_RUN | CTRL_CAPTURE);
    run_set_ns = now_ns();
    sample_fast = 1'b1;
    restart_first = packets_received;
    if (restart_first != first_after)
      fail($sformatf("%0d packets came out after core_rst_n before the restart", restart_first - first_after));
    `WAIT_FOR(packets_received >= restart_first + 4 || stream_done)
    if (packets_received < restart_first + 4) begin
      fail("no epoch after the restart");
      return;
    end
    for (int k = restart_first; k < restart_first + 4; k++) begin
      packet_t packet = packets[k];
      if (packet_type(packet) != 1 || packet_epoch(packet) != 1 || !same_as_first_epoch(packet))
        fail($sformatf("packet %08h %08h %08h %08h after the restart is not the model's first-epoch detection",
                       packet.word[0], packet.word[1], packet.word[2], packet.word[3]));
    end
    begin
      realtime block_end = -1.0;
      foreach (block_end_ns[b])
        if (block_end < 0.0 && block_end_ns[b] > run_set_ns)
          block_end = block_end_ns[b];
      $display("RESET RUN set at %0.1f us, next block end %0.1f us, channel 0 reported at %0.1f us",
               run_set_ns / 1000.0, block_end / 1000.0, packets[restart_first].at_ns / 1000.0);
      if (block_end < 0.0 || packets[restart_first].at_ns < block_end ||
          packets[restart_first].at_ns > block_end + 10000.0 * core_period)
        fail("the first epoch after core_rst_n is not on the first block that ended once RUN was set");
    end
    stream_stop = 1'b1;
    while (stream_running)
      wait_drive(SAMPLE);
  endtask

  // Core registers at their reset values
  task automatic check_reset_values(input string what);
    expect_read(REG_CTRL, CTRL_CAPTURE, 32'hFFFF_FFFF, what);
    expect_read(REG_STATUS, 0, 32'hFFFF_FFFF, what);
    expect_read(REG_CHAN_EN, 0, 32'hFFFF_FFFF, what);
    for (int c = 0; c < 12; c++)
      expect_read(REG_CHAN_CFG + 16'(4 * c), 32'h100, 32'hFFFF_FFFF, what);
    foreach (ZERO_AT_RESET[k])
      expect_read(ZERO_AT_RESET[k], 0, 32'hFFFF_FFFF, what);
    for (int i = 0; i < 8; i++)
      expect_read(REG_Q + 16'(4 * i), 0, 32'hFFFF_FFFF, what);
  endtask

  // DR-4: resets near a block boundary. Blocks alternate between the case's
  // first block, whose detections are known, and noise, so that a capture
  // writing the buffer in use would change a known epoch's results.
  // A held block is played on the fast sample clock, so that it ends while
  // the previous epoch runs and its toggle waits for that epoch's end.
  typedef struct {
    bit      noise;
    int      reset_kind;
    realtime delta;
    realtime width;
    bit      held;
  } block_plan_t;

  localparam int RESET_NONE = -1;

  // Cycles from a held block's end to its epoch start, at most
  localparam int HELD_CYCLES = 40000;

  block_plan_t plan[$];
  logic [3:0]  noise_block [BLOCK_SAMPLES];
  realtime     plan_end_ns[$];
  bit          plan_noise[$];
  bit          plan_optional[$];
  realtime     plan_reset_ns[$];
  int          plan_reset_kind[$];
  bit          core_restart_pending = 1'b0;
  bit          plan_done = 1'b0;

  task automatic drive_plan();
    foreach (plan[b]) begin
      realtime last_edge;
      // Play a block fast after a core reset, as its epoch checks no interval
      if (b > 0 && plan[b - 1].reset_kind == RESET_CORE && plan[b].reset_kind == RESET_NONE)
        sample_fast = 1'b1;
      if (plan[b].held)
        sample_fast = 1'b1;
      for (int s = 0; s < BLOCK_SAMPLES; s++) begin
        wait_sample();
        #(DRIVE_DELAY);
        sample_valid = 1'b1;
        {sample_q, sample_i} = plan[b].noise ? noise_block[s] : samples[s];
      end
      last_edge = now_ns() - DRIVE_DELAY + (sample_fast ? (fast_sample_period() + sample_period) / 2.0 : sample_period);
      sample_fast = 1'b0;
      plan_end_ns.push_back(last_edge);
      plan_noise.push_back(plan[b].noise);
      plan_optional.push_back(plan[b].reset_kind != RESET_NONE && !plan[b].held);
      if (plan[b].reset_kind == RESET_NONE)
        continue;

      // Pulse the reset at the given distance from the last sample's edge
      plan_reset_ns.push_back(last_edge + plan[b].delta);
      plan_reset_kind.push_back(plan[b].reset_kind);
      fork
        begin
          #(sample_period - DRIVE_DELAY + plan[b].delta);
          set_reset(plan[b].reset_kind, 1'b0);
          #(plan[b].width);
          set_reset(plan[b].reset_kind, 1'b1);
        end
      join_none
      if (plan[b].delta < 0.0)
        plan_end_ns[plan_end_ns.size() - 1] = -1.0e9;
      wait_sample();
      #(DRIVE_DELAY);
      sample_valid = 1'b0;
      #(plan[b].delta > 0.0 ? plan[b].delta + plan[b].width : plan[b].width);
      if (plan[b].reset_kind == RESET_CORE) begin
        core_restart_pending = 1'b1;
        while (core_restart_pending)
          wait_drive(SAMPLE, 0);
      end
      wait_sample(4);
    end
    wait_sample();
    #(DRIVE_DELAY);
    sample_valid = 1'b0;
    plan_done = 1'b1;
  endtask

  // Channel 3's detection came last, and its epoch's channel 0 reported
  // after the last block ended
  function automatic bit last_block_reported();
    int last = packets.size() - 1;
    if (last < 0 || packet_type(packets[last]) != 1 || packet_channel(packets[last]) != 3)
      return 1'b0;
    for (int k = last - 1; k >= 0; k--)
      if (packet_type(packets[k]) == 1 && packet_channel(packets[k]) == 0)
        return packet_epoch(packets[k]) == packet_epoch(packets[last]) &&
               packets[k].at_ns > plan_end_ns[plan_end_ns.size() - 1];
    return 1'b0;
  endfunction

  // An epoch on noise must not repeat the known block's detections, or it
  // ran on the other buffer
  task automatic check_noise_epoch(input int first, input int block);
    int compared = 0;
    int repeated = 0;
    for (int j = first; j < packets.size() && j < first + 12; j++)
      if (packet_type(packets[j]) == 1 && packet_epoch(packets[j]) == packet_epoch(packets[first])) begin
        compared++;
        if (same_as_first_epoch(packets[j]))
          repeated++;
      end
    if (compared > 0 && repeated == compared)
      fail($sformatf("all %0d detections of epoch %0d on noise block %0d repeat the model's", compared,
                     packet_epoch(packets[first]), block));
  endtask

  task automatic test_toggle_resets();
    realtime detection_delay;
    int known_checked = 0;
    int time_base_count = 0;
    int sample_resets_done = 0;

    reset_all();
    read_lanes();
    load_case("workload");
    index_expected_packets();
    for (int s = 0; s < BLOCK_SAMPLES; s++)
      noise_block[s] = 4'($urandom);

    // A sample reset and a core reset each near the toggle's change, each
    // followed by a block that must start an epoch
    // The last block is noise, held while the known block's epoch runs, and
    // a sample reset well after its toggle sets the capture's block index
    // back to 0. The held epoch must still run on the noise in buffer 1, so
    // no samples follow that could overwrite it.
    plan = '{
      '{1'b0, RESET_NONE,   0.0,                   0.0,  1'b0},
      '{1'b0, RESET_SAMPLE, sample_period + 3.2,   9.0,  1'b0},
      '{1'b1, RESET_NONE,   0.0,                   0.0,  1'b0},
      '{1'b0, RESET_CORE,   sample_period + 9.5,   20.0, 1'b0},
      '{1'b0, RESET_NONE,   0.0,                   0.0,  1'b0},
      '{1'b1, RESET_SAMPLE, 2.0 * sample_period,   50.0, 1'b1}
    };
    watchdog_ns = now_ns() + (plan.size() + 2) * 1.1e6;

    // Filter off, so every epoch on the known block repeats the first
    // The first block fills while the configuration is written, and the
    // rest of it is played fast.
    fork
      drive_plan();
    join_none
    rewrite_registers(1'b1, 1'b1);
    write32(REG_CTRL, CTRL_RUN | CTRL_CAPTURE);
    if (plan_end_ns.size() != 0)
      fail("the configuration ended after the first block");
    sample_fast = 1'b1;

    // Configure again after each core reset
    while (!plan_done) begin
      `WAIT_FOR(core_restart_pending || plan_done)
      if (core_restart_pending) begin
        wait_core_ready();
        rewrite_registers(1'b0);
        write32(REG_CTRL, CTRL_RUN | CTRL_CAPTURE);
        wait_sample(4);
        core_restart_pending = 1'b0;
      end
    end
    // Wait for the last block's epoch to report channels 0 to 3, which is
    // enough to tell its block, and stop there
    while (!last_block_reported())
      wait_rise(PCLK);

    // Calibrate the delay from a block's end to channel 0's detection
    if (packets.size() == 0 || packet_type(packets[0]) != 1 || packet_channel(packets[0]) != 0) begin
      fail("the first epoch did not report channel 0 first");
      return;
    end
    detection_delay = packets[0].at_ns - plan_end_ns[0];
    $display("TOGGLE channel 0 reports %0.0f cycles after its block ends", detection_delay / core_period);

    // Every epoch stands on a complete block, and known blocks repeat the model
    foreach (packets[k]) begin
      int block = -1;
      realtime start;
      if (packet_type(packets[k]) == 2) begin
        time_base_count++;
        $display("TOGGLE time-base packet %08h %08h at %0.1f us", packets[k].word[0], packets[k].word[1],
                 packets[k].at_ns / 1000.0);
        if (!packets[k].word[0][9])
          fail($sformatf("time-base packet %08h without the sample-reset bit", packets[k].word[0]));
        continue;
      end
      if (packet_type(packets[k]) != 1) begin
        fail($sformatf("unexpected packet %08h", packets[k].word[0]));
        continue;
      end
      if (packet_channel(packets[k]) != 0)
        continue;
      start = packets[k].at_ns - detection_delay;
      foreach (plan_end_ns[b])
        if (start > plan_end_ns[b] - 3000.0 && start < plan_end_ns[b] + 3000.0)
          block = b;

      // Take a held block's epoch from its end up to the previous epoch's end
      if (block < 0)
        foreach (plan_end_ns[b])
          if (plan[b].held && plan_end_ns[b] > 0.0 && start > plan_end_ns[b] &&
              start < plan_end_ns[b] + HELD_CYCLES * core_period) begin
            block = b;
            $display("TOGGLE block %0d held for %0.0f cycles", b, (start - plan_end_ns[b]) / core_period);
          end
      if (block < 0) begin
        fail($sformatf("epoch %0d started at %0.1f us, on no complete block", packet_epoch(packets[k]),
                       start / 1000.0));
        continue;
      end
      $display("TOGGLE epoch %0d on block %0d (%s)", packet_epoch(packets[k]), block,
               plan_noise[block] ? "noise" : "known");
      plan_end_ns[block] = -2.0e9;
      if (plan_noise[block])
        check_noise_epoch(k, block);
      if (!plan_noise[block]) begin
        for (int j = k; j < packets.size() && j < k + 12; j++)
          if (packet_type(packets[j]) == 1) begin
            known_checked++;
            if (!same_as_first_epoch(packets[j]))
              fail($sformatf("detection %08h %08h %08h %08h on block %0d differs from the model's", packets[j].word[0],
                             packets[j].word[1], packets[j].word[2], packets[j].word[3], block));
          end
      end
    end

    // Every block without a reset at its end must have started an epoch
    foreach (plan_end_ns[b])
      if (plan_end_ns[b] > 0.0 && !plan_optional[b])
        fail($sformatf("block %0d ended at %0.1f us and started no epoch", b, plan_end_ns[b] / 1000.0));
    foreach (plan_reset_kind[r])
      if (plan_reset_kind[r] == RESET_SAMPLE)
        sample_resets_done++;
    $display("CHECK %0d known detections compared, %0d time-base packets for %0d sample resets", known_checked,
             time_base_count, sample_resets_done);
    if (time_base_count != sample_resets_done)
      fail($sformatf("%0d time-base packets for %0d sample resets", time_base_count, sample_resets_done));
    if (known_checked < 16)
      fail($sformatf("only %0d known detections compared", known_checked));
  endtask
