// Model case loading and replay

  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    int          after_packet;
  } apb_op_t;

  string   case_root = "tests/cases";
  int      case_value[string];
  string   case_dir;
  apb_op_t init_ops[$];
  apb_op_t event_ops[$];
  apb_op_t final_reads[$];
  apb_op_t grid_reads[$];
  int      expected_packets = 0;
  bit      events_done = 1'b0;
  bit      skip_final_read[logic [15:0]];

  function automatic int case_get(input string key);
    if (!case_value.exists(key)) begin
      fail($sformatf("%scase.txt has no %s", case_dir, key));
      return 0;
    end
    return case_value[key];
  endfunction

  function automatic int open_case_file(input string name);
    int fd = $fopen({case_dir, name}, "r");
    if (fd == 0)
      fail($sformatf("cannot open %s%s", case_dir, name));
    return fd;
  endfunction

  // Read "R addr data mask" lines
  task automatic load_reads(input string name, input int count, ref apb_op_t reads[$]);
    int fd;
    string tag;
    apb_op_t op;
    reads.delete();
    if (count == 0)
      return;
    fd = open_case_file(name);
    if (fd == 0)
      return;
    while ($fscanf(fd, "%s %h %h %h", tag, op.addr, op.data, op.mask) == 4) begin
      if (tag != "R")
        fail($sformatf("%s%s: unknown line %s", case_dir, name, tag));
      op.write = 1'b0;
      reads.push_back(op);
    end
    $fclose(fd);
    if (reads.size() != count)
      fail($sformatf("%s%s: %0d lines, case.txt says %0d", case_dir, name, reads.size(), count));
  endtask

  task automatic load_case(input string name);
    int fd;
    string key;
    int value;
    string tag;
    apb_op_t op;
    logic [31:0] word;
    logic [31:0] mask;
    int last;

    case_dir = {case_root, "/", name, "/"};
    $display("CASE %s", case_dir);

    // Sizes
    case_value.delete();
    fd = open_case_file("case.txt");
    if (fd == 0)
      return;
    while ($fscanf(fd, "%s %d", key, value) == 2)
      case_value[key] = value;
    $fclose(fd);

    // Host writes after reset
    init_ops.delete();
    fd = open_case_file("apb_init.txt");
    if (fd != 0) begin
      while ($fscanf(fd, "%s %h %h", tag, op.addr, op.data) == 3) begin
        if (tag != "W")
          fail($sformatf("%sapb_init.txt: unknown line %s", case_dir, tag));
        op.write = 1'b1;
        op.mask = 32'hFFFF_FFFF;
        init_ops.push_back(op);
      end
      $fclose(fd);
    end
    if (init_ops.size() != case_get("init_writes"))
      fail($sformatf("apb_init.txt: %0d writes, case.txt says %0d", init_ops.size(), case_get("init_writes")));

    // Sample stream
    sample_total = case_get("samples");
    if (sample_total > MAX_SAMPLES) begin
      fail($sformatf("%0d samples exceed the bench's %0d", sample_total, MAX_SAMPLES));
      sample_total = MAX_SAMPLES;
    end
    if (sample_total > 0)
      $readmemh({case_dir, "samples.hex"}, samples, 0, sample_total - 1);

    // Host actions and sample resets
    event_ops.delete();
    sample_resets.delete();
    if (case_get("events") > 0) begin
      fd = open_case_file("events.txt");
      if (fd != 0) begin
        while ($fscanf(fd, "%s", tag) == 1) begin
          if (tag == "AFTER_PACKET") begin
            int count;
            count = $fscanf(fd, "%d %s %h %h", op.after_packet, tag, op.addr, op.data);
            op.mask = 32'hFFFF_FFFF;
            op.write = (tag == "W");
            if (tag == "R")
              count += $fscanf(fd, "%h", op.mask);
            else if (tag != "W")
              fail($sformatf("events.txt: unknown action %s", tag));
            event_ops.push_back(op);
          end else if (tag == "SAMPLE_RESET") begin
            sample_reset_t reset_event;
            void'($fscanf(fd, "%d %d %d", reset_event.index, reset_event.reset_cycles, reset_event.idle_cycles));
            sample_resets.push_back(reset_event);
          end else begin
            fail($sformatf("events.txt: unknown line %s", tag));
            break;
          end
        end
        $fclose(fd);
      end
      if (event_ops.size() + sample_resets.size() != case_get("events"))
        fail($sformatf("events.txt: %0d lines read, case.txt says %0d",
                       event_ops.size() + sample_resets.size(), case_get("events")));
    end

    // Result words
    expect_word.delete();
    expect_mask.delete();
    expect_last.delete();
    fd = open_case_file("expect_packets.txt");
    if (fd != 0) begin
      while ($fscanf(fd, "%h %h %d", word, mask, last) == 3) begin
        expect_word.push_back(word);
        expect_mask.push_back(mask);
        expect_last.push_back(last != 0);
      end
      $fclose(fd);
    end
    if (expect_word.size() != case_get("words"))
      fail($sformatf("expect_packets.txt: %0d words, case.txt says %0d", expect_word.size(), case_get("words")));
    expected_packets = case_get("packets");

    // Final reads
    load_reads("expect_reads.txt", case_get("reads"), final_reads);

    $display("CASE %0d epochs, %0d samples, %0d init writes, %0d events, %0d packets, %0d reads",
             case_get("epochs"), sample_total, init_ops.size(), case_get("events"), expected_packets,
             final_reads.size());
  endtask

  // Release the three resets and wait for the core to answer
  // The sample domain leaves reset first, so that the core never sees its
  // in-reset status and the first epoch reports no break.
  task automatic reset_all();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    sample_rst_n = 1'b0;
    sample_valid = 1'b0;
    #(200.0);
    sample_rst_n = 1'b1;
    wait_sample(4);
    #(3.7);
    presetn = 1'b1;
    #(37.0);
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic apply_init_ops();
    foreach (init_ops[k])
      write32(init_ops[k].addr, init_ops[k].data);
  endtask

  // Host actions after given packets
  task automatic run_events();
    bit err;
    logic [31:0] data;
    events_done = 1'b0;
    foreach (event_ops[k]) begin
      `WAIT_FOR(packets_received > event_ops[k].after_packet)
      if (event_ops[k].write) begin
        write32(event_ops[k].addr, event_ops[k].data);
      end else begin
        expect_read(event_ops[k].addr, event_ops[k].data, event_ops[k].mask,
                    $sformatf("after packet %0d", event_ops[k].after_packet));
      end
    end
    events_done = 1'b1;
  endtask

  // Wait until the engine is idle
  task automatic wait_engine_idle(input int limit = 20000);
    logic [31:0] status;
    int polls = 0;
    do begin
      read32(REG_STATUS, status);
      polls++;
    end while ((status & STATUS_IDLE_MASK) != 0 && polls < limit);
    if ((status & STATUS_IDLE_MASK) != 0)
      fail($sformatf("engine still busy, STATUS %08h", status));
  endtask

  task automatic check_reads(ref apb_op_t reads[$], input string what);
    int mismatches = 0;
    foreach (reads[k]) begin
      logic [31:0] data;
      bit err;
      if (skip_final_read.exists(reads[k].addr))
        continue;
      apb_read(reads[k].addr, data, err);
      if (err || ((data ^ reads[k].data) & reads[k].mask) != 0) begin
        mismatches++;
        fail($sformatf("%s read %04h: %08h%s, expected %08h under mask %08h", what, reads[k].addr, data,
                       err ? " with pslverr" : "", reads[k].data, reads[k].mask));
      end
    end
    $display("CHECK %s: %0d reads, %0d mismatches", what, reads.size(), mismatches);
  endtask

  // Configuration is written while the first block fills, which the model
  // allows because every epoch starts on a complete block. The last write
  // must still land before the block ends. The rest of that block is then
  // played on a fast sample clock, because the first epoch after RUN is set
  // checks no interval. The clock is nominal again from the block's last
  // sample, so every interval that is checked is nominal.
  task automatic start_case(input bit check_packets = 1'b1);
    logic [31:0] ctrl_final;
    watchdog_ns = now_ns() + case_get("timeout_us") * 1000.0 + 500.0e3;
    check_words = check_packets;
    words_checked = 0;
    ctrl_final = init_ops[init_ops.size() - 1].data;
    if (init_ops[init_ops.size() - 1].addr != REG_CTRL)
      fail("apb_init.txt does not end on a CTRL write");

    // Start the stream at once, since CAPTURE is 1 from reset
    fork
      drive_samples();
    join_none
    apply_init_ops();
    if (fresh_samples > BLOCK_SAMPLES - 64)
      fail($sformatf("configuration ended %0d samples into the first block", fresh_samples));
    $display("INIT %0d writes done at %0.1f us, %0d samples sent", init_ops.size(), now_ns() / 1000.0,
             samples_sent);
    sample_fast = 1'b1;
    fork
      run_events();
    join_none
  endtask

  task automatic finish_case(input bit read_grid = 1'b0);
    `WAIT_FOR(packets_received >= expected_packets && stream_done)
    while (!events_done)
      wait_drive(PCLK);
    $display("CASE all %0d packets in at %0.1f us", packets_received, now_ns() / 1000.0);
    wait_engine_idle();
    check_reads(final_reads, "final");
    if (read_grid) begin
      load_reads("expect_grid.txt", case_get("grid_reads"), grid_reads);
      check_reads(grid_reads, "grid");
    end
    // Let a stray packet show up
    repeat (200)
      wait_rise(CORE);
    if (packets_before_now() != expected_packets)
      fail($sformatf("%0d packets received, %0d expected", packets_before_now(), expected_packets));
  endtask
