// APB map, access types and errors

  task automatic check_read_only(input logic [15:0] addr, input logic [31:0] value, input string name);
    bit err;
    expect_read(addr, value, 32'hFFFF_FFFF, {name, " reset value"});
    apb_write(addr, ~value, err);
    if (err)
      fail($sformatf("write to read-only %s: pslverr", name));
    expect_read(addr, value, 32'hFFFF_FFFF, {name, " after a write"});
  endtask

  // Reset value, every writable bit both ways, unlisted bits 0, byte strobes
  task automatic check_read_write(input logic [15:0] addr, input logic [31:0] reset_value, input logic [31:0] writable,
                                  input string name, input logic [31:0] compared = 32'hFFFF_FFFF);
    expect_read(addr, reset_value, 32'hFFFF_FFFF, {name, " reset value"});
    write32(addr, 32'hFFFF_FFFF);
    expect_read(addr, writable, compared, {name, " all ones"});
    write32(addr, 32'h0);
    expect_read(addr, 32'h0, compared, {name, " all zeros"});
    write32(addr, 32'h5A3C_96E1);
    expect_read(addr, 32'h5A3C_96E1 & writable, compared, {name, " pattern"});
    write32(addr, 32'h0);
    write32(addr, 32'hFFFF_FFFF, 4'b0101);
    expect_read(addr, 32'h00FF_00FF & writable, compared, {name, " strobes 0101"});
    write32(addr, 32'hFFFF_FFFF, 4'b1000);
    expect_read(addr, 32'hFFFF_00FF & writable, compared, {name, " strobes 1000"});
    write32(addr, reset_value);
  endtask

  task automatic check_memory_word(input logic [15:0] addr, input string name);
    logic [31:0] value = $urandom;
    write32(addr, value);
    expect_read(addr, value, 32'hFFFF_FFFF, name);
    write32(addr, 32'h0);
    write32(addr, 32'hFFFF_FFFF, 4'b0110);
    expect_read(addr, 32'h00FF_FF00, 32'hFFFF_FFFF, {name, " strobes 0110"});
  endtask

  task automatic test_apb_map();
    logic [31:0] data;
    bit err;
    logic [15:0] unmapped [10] = '{16'h00A0, 16'h00FC, 16'h0100, 16'h1000, 16'h1FFC, 16'h6800, 16'h7FFC, 16'h8400,
                                   16'hC000, 16'hFFFC};
    int slots [4] = '{0, 7, 8, 15};
    int bytes [4] = '{0, 1, 126, 127};
    int grid_words [10] = '{0, 511, 512, 1023, 1024, 1535, 1536, 2047, 2048, 2559};
    int cov_words [4] = '{0, 63, 64, 255};

    reset_all();
    read_lanes();

    // Identity and address bits 1:0
    expect_read(REG_ID, 32'h5654_0000 + lanes, 32'hFFFF_FFFF, "ID");
    for (int low = 1; low < 4; low++)
      expect_read(REG_ID | 16'(low), 32'h5654_0000 + lanes, 32'hFFFF_FFFF, "ID with paddr[1:0] set");
    write32(REG_BIN_STEP | 16'h3, 32'h0BAD_F00D);
    expect_read(REG_BIN_STEP, 32'h0BAD_F00D, 32'hFFFF_FFFF, "BIN_STEP written with paddr[1:0] set");
    write32(REG_BIN_STEP, 32'h0);

    // Read-only registers
    check_read_only(REG_ID, 32'h5654_0000 + lanes, "ID");
    check_read_only(REG_STATUS, 32'h0, "STATUS");
    foreach (ZERO_AT_RESET[k])
      if (ZERO_AT_RESET[k] inside {REG_LOCK, REG_NEW_MEAS, REG_DROP_COUNT, REG_SKIP_COUNT, REG_EPOCH_COUNT,
                                  REG_INTERVAL, REG_PASS_CYCLES, REG_EPOCH_CYCLES, REG_FILTER_CYCLES,
                                  REG_UPDATE_COUNT})
        check_read_only(ZERO_AT_RESET[k], 32'h0, $sformatf("register %02h", ZERO_AT_RESET[k]));

    // Read-write registers
    check_read_write(REG_CHAN_EN, 32'h0, 32'h0000_0FFF, "CHAN_EN");
    for (int c = 0; c < 12; c++)
      check_read_write(REG_CHAN_CFG + 16'(4 * c), 32'h100, 32'h0000_1F0F, $sformatf("CHAN_CFG[%0d]", c));
    write32(REG_CHAN_CFG + 16'h4, 32'h0000_1409);
    expect_read(REG_CHAN_CFG + 16'h4, 32'h0000_1409, 32'hFFFF_FFFF, "CHAN_CFG[1] NONCOH 20");
    write32(REG_CHAN_CFG + 16'h4, 32'h0000_1509);
    expect_read(REG_CHAN_CFG + 16'h4, 32'h0000_1509, 32'hFFFF_FFFF, "CHAN_CFG[1] NONCOH 21");
    write32(REG_CHAN_CFG + 16'h4, 32'h0000_0009);
    expect_read(REG_CHAN_CFG + 16'h4, 32'h0000_0009, 32'hFFFF_FFFF, "CHAN_CFG[1] NONCOH 0");
    write32(REG_CHAN_CFG + 16'h4, 32'h0000_0100);
    check_read_write(REG_BIN_STEP, 32'h0, 32'hFFFF_FFFF, "BIN_STEP");
    check_read_write(REG_LOCK_RATIO, 32'h0, 32'h0000_00FF, "LOCK_RATIO");
    check_read_write(REG_DT, 32'h0, 32'hFFFF_FFFF, "DT");
    check_read_write(REG_R_CODE, 32'h0, 32'hFFFF_FFFF, "R_CODE");
    check_read_write(REG_R_DOPP, 32'h0, 32'hFFFF_FFFF, "R_DOPP");
    for (int i = 0; i < 8; i++)
      check_read_write(REG_Q + 16'(4 * i), 32'h0, 32'hFFFF_FFFF, $sformatf("Q[%0d]", i));

    // Write-one-to-clear bits with nothing to clear
    write32(REG_FMA_FLAGS, 32'hFFFF_FFFF);
    expect_read(REG_FMA_FLAGS, 32'h0, 32'hFFFF_FFFF, "FMA_FLAGS after writing ones");
    write32(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones");

    // CTRL, and a filter enable that stays pending without epochs
    expect_read(REG_CTRL, CTRL_CAPTURE, 32'hFFFF_FFFF, "CTRL reset value");
    write32(REG_CTRL, CTRL_FILTER_EN);
    expect_read(REG_CTRL, CTRL_FILTER_EN, 32'hFFFF_FFFF, "CTRL with a pending filter enable");
    write32(REG_CTRL, 32'h0);
    expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after the enable is taken back");
    write32(REG_CTRL, 32'hFFFF_FFF8 | CTRL_RUN);
    expect_read(REG_CTRL, CTRL_RUN, 32'hFFFF_FFFF, "CTRL with RUN and unlisted bits");
    write32(REG_CTRL, 32'h0);

    // Unmapped addresses
    write32(REG_BIN_STEP, 32'h1357_9BDF);
    foreach (unmapped[k]) begin
      expect_read_error(unmapped[k], "unmapped");
      expect_write_error(unmapped[k], 32'hFFFF_FFFF, "unmapped");
    end
    expect_read(REG_BIN_STEP, 32'h1357_9BDF, 32'hFFFF_FFFF, "BIN_STEP after unmapped writes");
    expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after unmapped writes");

    // Code store: one byte a word, pstrb[0] selects it
    foreach (slots[s])
      foreach (bytes[b]) begin
        logic [7:0] value = 8'($urandom);
        write32(code_address(slots[s], bytes[b]), {24'hA5A5A5, value});
        expect_read(code_address(slots[s], bytes[b]), {24'h0, value}, 32'hFFFF_FFFF,
                    $sformatf("code slot %0d byte %0d", slots[s], bytes[b]));
        write32(code_address(slots[s], bytes[b]), {24'h0, ~value}, 4'b1110);
        expect_read(code_address(slots[s], bytes[b]), {24'h0, value}, 32'hFFFF_FFFF,
                    $sformatf("code slot %0d byte %0d after a write without pstrb[0]", slots[s], bytes[b]));
      end

    // Code slot in use by an enabled channel
    write32(code_address(5, 3), 32'h0000_0033);
    write32(REG_CHAN_CFG, 32'h0000_0105);
    write32(REG_CHAN_CFG + 16'hC, 32'h0000_0106);
    write32(REG_CHAN_EN, 32'h0000_0001);
    expect_write_error(code_address(5, 3), 32'h0000_00CC, "to a slot in use");
    expect_read(code_address(5, 3), 32'h0000_0033, 32'hFFFF_FFFF, "slot in use after a refused write");
    write32(code_address(6, 3), 32'h0000_0066);
    expect_read(code_address(6, 3), 32'h0000_0066, 32'hFFFF_FFFF, "slot of a disabled channel");
    write32(REG_CHAN_EN, 32'h0000_0008);
    expect_write_error(code_address(6, 9), 32'h0000_0001, "to the slot of channel 3");
    write32(code_address(5, 3), 32'h0000_00CC);
    expect_read(code_address(5, 3), 32'h0000_00CC, 32'hFFFF_FFFF, "slot freed by its channel");
    write32(REG_CHAN_EN, 32'h0);

    // Grid and covariance words across the macros
    foreach (grid_words[k])
      check_memory_word(grid_address(grid_words[k]), $sformatf("grid word %0d", grid_words[k]));
    foreach (cov_words[k])
      check_memory_word(cov_address(cov_words[k]), $sformatf("covariance word %0d", cov_words[k]));

    // The core is still at rest
    expect_read(REG_EPOCH_COUNT, 32'h0, 32'hFFFF_FFFF, "EPOCH_COUNT at the end");

    // Reset the three domains with scan_mode high, which passes the reset
    // ports straight to the registers
    write32(REG_BIN_STEP, 32'h2468_ACE0);
    write32(REG_CHAN_EN, 32'h0000_0A5A);
    wait_rise(PCLK);
    #(DRIVE_DELAY);
    scan_mode = 1'b1;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    sample_rst_n = 1'b0;
    #(100.0);
    sample_rst_n = 1'b1;
    presetn = 1'b1;
    core_rst_n = 1'b1;
    wait_core_ready();
    check_reset_values("after resets in scan mode");
    write32(REG_BIN_STEP, 32'h1357_9BDF);
    expect_read(REG_BIN_STEP, 32'h1357_9BDF, 32'hFFFF_FFFF, "BIN_STEP written in scan mode");
    wait_rise(PCLK);
    #(DRIVE_DELAY);
    scan_mode = 1'b0;
    expect_read(REG_BIN_STEP, 32'h1357_9BDF, 32'hFFFF_FFFF, "BIN_STEP after scan mode");
    $display("CHECK %0d APB transfers, longest wait %0d pclk cycles", apb_transfers, apb_max_waits);
  endtask
