// Runs against the model's cases

  // First word of each expected packet
  int exp_packet_first[$];

  task automatic index_expected_packets();
    exp_packet_first.delete();
    for (int w = 0; w < expect_word.size(); w++)
      if (w == 0 || expect_last[w - 1])
        exp_packet_first.push_back(w);
    if (exp_packet_first.size() != expected_packets)
      fail($sformatf("expect_packets.txt holds %0d packets, case.txt says %0d", exp_packet_first.size(),
                     expected_packets));
  endtask

  function automatic bit packet_matches(input packet_t packet, input int index);
    int first = exp_packet_first[index];
    for (int k = 0; k < packet.length; k++) begin
      if (first + k >= expect_word.size())
        return 1'b0;
      if (((packet.word[k] ^ expect_word[first + k]) & expect_mask[first + k]) != 0)
        return 1'b0;
      if (expect_last[first + k] != (k == packet.length - 1))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_lanes();
    logic [31:0] id;
    read32(REG_ID, id);
    if (id[31:16] != 16'h5654 || id[15:0] < 24 || id[15:0] > 32 || id[0])
      fail($sformatf("ID reads %08h", id));
    else
      lanes = id[15:0];
  endtask

  // Lock and new-measurement flags after each detection packet
  // A failed lock test must leave the channel without a new measurement.
  bit lock_checker_on = 1'b0;
  int lock_checks = 0;

  task automatic lock_checker();
    int next = 0;
    lock_checker_on = 1'b1;
    while (lock_checker_on) begin
      `WAIT_FOR(packets_received > next || !lock_checker_on)
      while (lock_checker_on && next < packets_received) begin
        packet_t packet = packets[next];
        next++;
        if (packet_type(packet) == 1) begin
          logic [31:0] lock;
          logic [31:0] new_meas;
          int c = packet_channel(packet);
          read32(REG_LOCK, lock);
          read32(REG_NEW_MEAS, new_meas);
          lock_checks++;
          if (lock[c] !== packet_lock(packet))
            fail($sformatf("LOCK[%0d] reads %b after a detection packet with lock %b", c, lock[c],
                           packet_lock(packet)));
          if (!packet_lock(packet) && new_meas[c])
            fail($sformatf("NEW_MEAS[%0d] set after a detection whose lock test failed", c));
        end
      end
    end
  endtask

  // Flags right after a time-base break
  int break_checks = 0;

  task automatic break_checker();
    int next = 0;
    while (lock_checker_on) begin
      `WAIT_FOR(packets_received > next || !lock_checker_on)
      while (lock_checker_on && next < packets_received) begin
        packet_t packet = packets[next];
        next++;
        if (packet_type(packet) == 2) begin
          logic [31:0] lock;
          logic [31:0] new_meas;
          logic [31:0] ctrl;
          logic [31:0] status;
          read32(REG_LOCK, lock);
          read32(REG_NEW_MEAS, new_meas);
          read32(REG_CTRL, ctrl);
          read32(REG_STATUS, status);
          break_checks++;
          if (lock[11:0] != 0 || new_meas[11:0] != 0)
            fail($sformatf("after a break LOCK %03h NEW_MEAS %03h, expected both 0", lock[11:0], new_meas[11:0]));
          if (ctrl & CTRL_FILTER_EN)
            fail("CTRL.FILTER_EN still set after a break");
          if (!(status & STATUS_BREAK))
            fail("STATUS.BREAK clear after a break");
        end
      end
    end
  endtask

  task automatic stop_checkers();
    lock_checker_on = 1'b0;
    #(1.0);
  endtask

  task automatic run_model_case(input string name, input bit read_grid = 1'b0);
    load_case(name);
    index_expected_packets();
    start_case();
    fork
      lock_checker();
      break_checker();
    join_none
    finish_case(read_grid);
    stop_checkers();
    $display("CHECK %0d lock checks, %0d break checks", lock_checks, break_checks);
  endtask

  task automatic test_model_case(input string name);
    reset_all();
    read_lanes();
    run_model_case(name);
  endtask

  // Workload: three locked epochs and the cycle figures
  task automatic test_workload();
    reset_all();
    read_lanes();
    run_model_case("workload", 1'b1);
    report_figures();
  endtask

  function automatic int find_packet(input int kind, input int epoch_field, input int channel = -1);
    foreach (packets[k])
      if (packet_type(packets[k]) == kind && packet_epoch(packets[k]) == epoch_field &&
          (channel < 0 || packet_channel(packets[k]) == channel))
        return k;
    return -1;
  endfunction

  task automatic wait_packet(input int kind, input int epoch_field, input int channel = -1);
    while (find_packet(kind, epoch_field, channel) < 0)
      wait_rise(PCLK);
  endtask

  task automatic report_figures();
    logic [31:0] pass_cycles;
    logic [31:0] epoch_cycles;
    logic [31:0] filter_cycles;
    int last_epoch = case_get("epochs") - 1;
    int first_detection;
    int last_detection;
    int filter_packet;

    read32(REG_PASS_CYCLES, pass_cycles);
    read32(REG_EPOCH_CYCLES, epoch_cycles);
    read32(REG_FILTER_CYCLES, filter_cycles);
    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE epoch_cycles %0d", epoch_cycles);
    $display("FIGURE filter_cycles %0d", filter_cycles);

    if (pass_cycles < 1024 || pass_cycles > 1056 || pass_cycles != 1024 + lanes)
      fail($sformatf("PASS_CYCLES %0d, expected %0d", pass_cycles, 1024 + lanes));
    if (epoch_cycles < 36864 || epoch_cycles > 38100)
      fail($sformatf("EPOCH_CYCLES %0d outside 36864 to 38100", epoch_cycles));
    if (filter_cycles == 0 || filter_cycles > 30000)
      fail($sformatf("FILTER_CYCLES %0d outside 1 to 30000", filter_cycles));

    // Measure the same spans at the result port
    first_detection = find_packet(1, (last_epoch + 1) % 256, 0);
    last_detection = find_packet(1, (last_epoch + 1) % 256, 11);
    filter_packet = find_packet(3, (last_epoch + 1) % 256);
    if (first_detection < 0 || last_detection < 0 || filter_packet < 0) begin
      fail("the last epoch lacks the detections of channels 0 and 11 or its filter packet");
      return;
    end
    begin
      real pass_measured = real'(packets[last_detection].at_cycle - packets[first_detection].at_cycle) / 33.0;
      real epoch_measured = (packets[last_detection].at_ns - block_end_ns[last_epoch]) / core_period;
      longint filter_measured = packets[filter_packet].at_cycle - packets[last_detection].at_cycle;
      $display("MEASURED pass_cycles %0.1f (detections of channels 0 and 11, 33 passes apart)", pass_measured);
      $display("MEASURED epoch_cycles %0.0f (block end to the detection of channel 11)", epoch_measured);
      $display("MEASURED filter_cycles %0d (detection of channel 11 to the filter packet)", filter_measured);
      if (pass_measured < pass_cycles - 4.0 || pass_measured > pass_cycles + 4.0)
        fail($sformatf("detections are %0.1f cycles a pass apart, PASS_CYCLES is %0d", pass_measured, pass_cycles));
      if (epoch_measured < epoch_cycles || epoch_measured > epoch_cycles + 3000.0)
        fail($sformatf("channel 11 reported %0.0f cycles after its block ended, EPOCH_CYCLES is %0d",
                       epoch_measured, epoch_cycles));
      if (filter_measured < filter_cycles - 20 || filter_measured > filter_cycles + 300)
        fail($sformatf("the filter packet came %0d cycles after channel 11, FILTER_CYCLES is %0d",
                       filter_measured, filter_cycles));
      if (packets[filter_packet].word[1] != filter_cycles)
        fail($sformatf("filter packet carries %0d cycles, FILTER_CYCLES is %0d", packets[filter_packet].word[1],
                       filter_cycles));
    end
  endtask

  // Time-base breaks, and sums restarted when the filter is enabled again
  int restart_checks = 0;

  task automatic test_timebase();
    reset_all();
    read_lanes();
    load_case("timebase");
    index_expected_packets();
    start_case();
    fork
      lock_checker();
      break_checker();
      restart_checker();
    join_none
    finish_case();
    stop_checkers();
    $display("CHECK %0d lock checks, %0d break checks, %0d restart checks", lock_checks, break_checks,
             restart_checks);
    if (break_checks != 2)
      fail($sformatf("%0d time-base breaks seen, the case has 2", break_checks));
    if (restart_checks != 2)
      fail($sformatf("%0d filter enables checked, the case has 2", restart_checks));
  endtask

  // After a filter enable, the epoch that applies it clears every flag at its
  // start, so no channel but 0 may show a new measurement when channel 0
  // reports.

  task automatic restart_checker();
    int enables_done = 0;
    foreach (event_ops[k]) begin
      if (!(event_ops[k].write && event_ops[k].addr == REG_CTRL && (event_ops[k].data & CTRL_FILTER_EN)))
        continue;
      begin
        int epoch_field;
        int next;
        logic [31:0] new_meas_before;
        logic [31:0] new_meas;
        `WAIT_FOR(packets_received > event_ops[k].after_packet)
        epoch_field = packet_epoch(packets[event_ops[k].after_packet]);
        read32(REG_NEW_MEAS, new_meas_before);
        next = event_ops[k].after_packet + 1;
        forever begin
          `WAIT_FOR(packets_received > next || !lock_checker_on)
          if (!lock_checker_on)
            return;
          if (packet_type(packets[next]) == 1 && packet_channel(packets[next]) == 0 &&
              packet_epoch(packets[next]) != epoch_field)
            break;
          next++;
        end
        read32(REG_NEW_MEAS, new_meas);
        restart_checks++;
        $display("CHECK filter enable: NEW_MEAS %03h before, %03h at the first detection after", new_meas_before[11:0],
                 new_meas[11:0]);
        if (new_meas[11:1] != 0)
          fail($sformatf("NEW_MEAS %03h after the epoch start that applied a filter enable", new_meas[11:0]));
      end
    end
  endtask

  // Host access to the covariance store during the filter and to the grid
  // during dumps, with the filter output compared to the model
  bit host_traffic_on = 1'b0;
  int cov_refused = 0;
  int cov_unsure = 0;
  int grid_reads_during_passes = 0;
  int grid_read_max_waits = 0;

  task automatic host_traffic();
    logic [31:0] cov_value [int];
    int row_words[$];
    int turn = 0;
    bit first_epoch = 1'b1;
    logic [31:0] set_value [int];

    // Measurement rows and prediction sets as written at start
    foreach (init_ops[k]) begin
      if (init_ops[k].addr >= COV_BASE + 16'(4 * 64) && init_ops[k].addr < COV_BASE + 16'h400) begin
        cov_value[int'(init_ops[k].addr)] = init_ops[k].data;
        row_words.push_back(int'(init_ops[k].addr));
      end
      if (init_ops[k].addr >= grid_address(72 * lanes) && init_ops[k].addr < grid_address(72 * lanes + 96))
        set_value[int'(init_ops[k].addr)] = init_ops[k].data;
    end
    if (row_words.size() == 0)
      fail("the case writes no measurement row");

    host_traffic_on = 1'b1;
    while (host_traffic_on) begin
      logic [31:0] status;
      logic [31:0] status_after;
      logic [31:0] data;
      bit err;
      read32(REG_STATUS, status);
      if (status & STATUS_FILTER_BUSY) begin
        first_epoch = 1'b0;
        // Write a row word back with its own value, or read P
        if (turn % 2 == 0) begin
          int addr = row_words[(turn / 2) % row_words.size()];
          apb_write(16'(addr), cov_value[addr], err);
        end else begin
          apb_read(cov_address((turn / 2) % 64), data, err);
        end
        read32(REG_STATUS, status_after);
        if (status_after & STATUS_FILTER_BUSY) begin
          if (!err)
            fail($sformatf("covariance %s during the filter run completed without pslverr",
                           turn % 2 == 0 ? "write" : "read"));
          else
            cov_refused++;
        end else begin
          cov_unsure++;
        end
        turn++;
      end else if (status & STATUS_EPOCH_BUSY) begin
        // Grid reads across cells, power words and the sets
        for (int k = 0; k < 4; k++) begin
          int word;
          int waits;
          case (k)
            0: word = $urandom_range(36 * lanes - 1);
            1: word = 36 * lanes + $urandom_range(36 * lanes - 1);
            default: word = 72 * lanes + $urandom_range(95);
          endcase
          apb_access(1'b0, grid_address(word), 32'h0, 4'h0, data, err, APB_NEXT_EDGE, waits);
          grid_reads_during_passes++;
          if (waits > grid_read_max_waits)
            grid_read_max_waits = waits;
          if (err)
            fail($sformatf("grid read of word %0d during the passes: pslverr", word));
          else if (first_epoch && set_value.exists(int'(grid_address(word))) &&
                   data != set_value[int'(grid_address(word))])
            fail($sformatf("prediction set word %0d reads %08h during the passes, written %08h", word, data,
                           set_value[int'(grid_address(word))]));
        end
      end else begin
        #(2000.0);
      end
    end
  endtask

  // Mixed sums through a dropout, with host traffic throughout and the
  // result port held low over the second-last epoch, then taken at random.
  // Words are compared up to the hold. From then on every packet received
  // must be the next of the model's that matches, the first four the ones
  // that the FIFO held, and DROP_COUNT must count the rest.
  task automatic test_mixed();
    int hold_first = -1;
    int next_expected;
    int last_epoch;
    int last_expected = 0;
    int last_received = 0;
    logic [31:0] drop_count;

    reset_all();
    read_lanes();
    load_case("mixed");
    index_expected_packets();
    last_epoch = case_get("epochs") - 1;

    // Find the held epoch's first packet and drop the actions from there on
    foreach (exp_packet_first[k])
      if (hold_first < 0 && expect_word[exp_packet_first[k]][7:0] == last_epoch % 256)
        hold_first = k;
    if (hold_first < 0) begin
      fail("the case has no second-last epoch");
      return;
    end
    check_word_limit = exp_packet_first[hold_first];
    for (int k = event_ops.size() - 1; k >= 0; k--)
      if (event_ops[k].after_packet >= hold_first)
        event_ops.delete(k);
    skip_final_read[REG_DROP_COUNT] = 1'b1;
    hold_after_packets = hold_first;
    start_case();
    fork
      lock_checker();
      host_traffic();
    join_none

    // Hold the port over one epoch, then take words at random
    // The receiver sets the hold as it takes the last packet before that epoch.
    `WAIT_FOR(packets_received >= hold_first)
    stop_checkers();
    $display("READY held low at %0.1f us after %0d packets", now_ns() / 1000.0, packets_received);
    while (blocks_sent < last_epoch + 1)
      wait_drive(SAMPLE);
    $display("READY released at %0.1f us", now_ns() / 1000.0);
    if (words_received != check_word_limit)
      fail("words moved while result_ready was low");
    set_ready(1'b0, 60);

    // Wait for the last epoch's filter packet
    while (find_packet(3, (last_epoch + 1) % 256) < 0)
      wait_rise(PCLK);
    host_traffic_on = 1'b0;
    while (apb_busy)
      wait_drive(PCLK);
    while (!events_done)
      wait_drive(PCLK);
    wait_engine_idle();
    repeat (100)
      wait_rise(CORE);

    // Packets from the hold on
    next_expected = hold_first;
    for (int k = hold_first; k < packets.size(); k++) begin
      while (next_expected < expected_packets && !packet_matches(packets[k], next_expected))
        next_expected++;
      if (next_expected >= expected_packets) begin
        fail($sformatf("received packet %0d (%08h) is not in the model's order", k, packets[k].word[0]));
        break;
      end
      if (k < hold_first + 4 && next_expected != k)
        fail($sformatf("packet %0d in the FIFO while result_ready was low is the model's %0d", k, next_expected));
      next_expected++;
    end
    read32(REG_DROP_COUNT, drop_count);
    $display("CHECK %0d packets received of %0d, DROP_COUNT %0d", packets_received, expected_packets, drop_count);
    if (drop_count == 0 || drop_count != expected_packets - packets_received)
      fail($sformatf("DROP_COUNT %0d, but %0d packets are missing", drop_count, expected_packets - packets_received));

    // The last epoch's packets are all there, on time
    foreach (exp_packet_first[k])
      if (expect_word[exp_packet_first[k]][7:0] == (last_epoch + 1) % 256)
        last_expected++;
    foreach (packets[k]) begin
      if (packet_epoch(packets[k]) != (last_epoch + 1) % 256)
        continue;
      last_received++;
      if (packets[k].at_ns - block_end_ns[last_epoch] > 72000.0 * core_period)
        fail($sformatf("packet %08h came %0.0f cycles after its block", packets[k].word[0],
                       (packets[k].at_ns - block_end_ns[last_epoch]) / core_period));
    end
    if (last_received != last_expected)
      fail($sformatf("%0d packets of the last epoch received, %0d expected", last_received, last_expected));
    check_reads(final_reads, "final");
    report_schedule();

    $display("CHECK %0d lock checks", lock_checks);
    $display("CHECK %0d covariance accesses refused during the filter, %0d at its end not judged", cov_refused,
             cov_unsure);
    $display("CHECK %0d grid reads during the passes, longest wait %0d pclk cycles", grid_reads_during_passes,
             grid_read_max_waits);
    if (lock_checks == 0)
      fail("no detection packet was checked");
    if (cov_refused < 100)
      fail($sformatf("only %0d covariance accesses fell inside the filter runs", cov_refused));
    if (grid_reads_during_passes < 200)
      fail($sformatf("only %0d grid reads during the passes", grid_reads_during_passes));
  endtask

  task automatic report_schedule();
    logic [31:0] epoch_cycles;
    logic [31:0] filter_cycles;
    read32(REG_EPOCH_CYCLES, epoch_cycles);
    read32(REG_FILTER_CYCLES, filter_cycles);
    $display("CHECK EPOCH_CYCLES %0d, FILTER_CYCLES %0d", epoch_cycles, filter_cycles);
    if (epoch_cycles > 38100)
      fail($sformatf("EPOCH_CYCLES %0d over 38100", epoch_cycles));
    if (filter_cycles > 30000)
      fail($sformatf("FILTER_CYCLES %0d over 30000", filter_cycles));
  endtask
