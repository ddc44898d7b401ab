// Host interface unit testbench

`timescale 1ns / 1ps

module host_interface_tb;

  localparam int LANES = 32;
  localparam int WATCHDOG = 200;

  // Clocks and resets
  logic pclk = 1'b0;
  logic core_clk = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_n = 1'b0;
  logic prst_n;
  logic rst_n;

  always #12.5 pclk = ~pclk;
  always #6.329 core_clk = ~core_clk;

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (1'b0),
    .rst_n_out (prst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // APB
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = 16'h0;
  logic [31:0] pwdata = 32'h0;
  logic [3:0]  pstrb = 4'h0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Configuration
  logic         cfg_run;
  logic         cfg_capture;
  logic [11:0]  cfg_chan_en;
  logic [47:0]  cfg_slot;
  logic [59:0]  cfg_noncoh;
  logic [31:0]  cfg_bin_step;
  logic [7:0]   cfg_lock_ratio;
  logic [31:0]  cfg_dt;
  logic [31:0]  cfg_r_code;
  logic [31:0]  cfg_r_dopp;
  logic [255:0] cfg_q;
  logic         cfg_filter_arm;
  logic         cfg_filter_disarm;
  logic [3:0]   fma_flags_clear;

  // Status
  logic         sched_filter_en = 1'b0;
  logic         sched_break = 1'b0;
  logic         filt_busy = 1'b0;
  logic [1:0]   active_set = 2'd0;
  logic         epoch_busy = 1'b0;
  logic         det_busy = 1'b0;
  logic [11:0]  lock = 12'h0;
  logic [11:0]  meas_flags = 12'h0;
  logic [15:0]  drop_count = 16'h0;
  logic [15:0]  skip_count = 16'h0;
  logic [3:0]   fma_flags = 4'h0;
  logic [15:0]  epoch_count = 16'h0;
  logic [31:0]  interval = 32'h0;
  logic [31:0]  pass_cycles = 32'h0;
  logic [31:0]  epoch_cycles = 32'h0;
  logic [31:0]  filter_cycles = 32'h0;
  logic [4:0]   update_count = 5'h0;

  // Memories
  logic         code_cs0;
  logic         code_cs1;
  logic         code_we;
  logic [9:0]   code_addr;
  logic [7:0]   code_wdata;
  logic [7:0]   code_rdata0;
  logic [7:0]   code_rdata1;
  logic         host_rd_req;
  logic [11:0]  host_rd_addr;
  logic         host_rd_gnt;
  logic         host_rd_valid;
  logic [31:0]  grid_rd_data;
  logic         host_wr_req;
  logic [11:0]  host_wr_addr;
  logic [31:0]  host_wr_data;
  logic [3:0]   host_wr_mask;
  logic         host_wr_gnt;
  logic         cov_cs;
  logic         cov_we;
  logic [3:0]   cov_wmask;
  logic [7:0]   cov_addr;
  logic [31:0]  cov_wdata;
  logic [31:0]  cov_rdata;

  host_interface #(
    .LANES (LANES)
  ) dut (
    .pclk              (pclk),
    .prst_n            (prst_n),
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr[15:2]),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .cfg_run           (cfg_run),
    .cfg_capture       (cfg_capture),
    .cfg_chan_en       (cfg_chan_en),
    .cfg_slot          (cfg_slot),
    .cfg_noncoh        (cfg_noncoh),
    .cfg_bin_step      (cfg_bin_step),
    .cfg_lock_ratio    (cfg_lock_ratio),
    .cfg_dt            (cfg_dt),
    .cfg_r_code        (cfg_r_code),
    .cfg_r_dopp        (cfg_r_dopp),
    .cfg_q             (cfg_q),
    .cfg_filter_arm    (cfg_filter_arm),
    .cfg_filter_disarm (cfg_filter_disarm),
    .fma_flags_clear   (fma_flags_clear),
    .sched_filter_en   (sched_filter_en),
    .sched_break       (sched_break),
    .filt_busy         (filt_busy),
    .active_set        (active_set),
    .epoch_busy        (epoch_busy),
    .det_busy          (det_busy),
    .lock              (lock),
    .meas_flags        (meas_flags),
    .drop_count        (drop_count),
    .skip_count        (skip_count),
    .fma_flags         (fma_flags),
    .epoch_count       (epoch_count),
    .interval          (interval),
    .pass_cycles       (pass_cycles),
    .epoch_cycles      (epoch_cycles),
    .filter_cycles     (filter_cycles),
    .update_count      (update_count),
    .code_cs0          (code_cs0),
    .code_cs1          (code_cs1),
    .code_we           (code_we),
    .code_addr         (code_addr),
    .code_wdata        (code_wdata),
    .code_rdata0       (code_rdata0),
    .code_rdata1       (code_rdata1),
    .host_rd_req       (host_rd_req),
    .host_rd_addr      (host_rd_addr),
    .host_rd_gnt       (host_rd_gnt),
    .host_rd_valid     (host_rd_valid),
    .grid_rd_data      (grid_rd_data),
    .host_wr_req       (host_wr_req),
    .host_wr_addr      (host_wr_addr),
    .host_wr_data      (host_wr_data),
    .host_wr_mask      (host_wr_mask),
    .host_wr_gnt       (host_wr_gnt),
    .cov_cs            (cov_cs),
    .cov_we            (cov_we),
    .cov_wmask         (cov_wmask),
    .cov_addr          (cov_addr),
    .cov_wdata         (cov_wdata),
    .cov_rdata         (cov_rdata)
  );

  // Code store and covariance store
  sram_1024x8 u_code_mem0 (
    .clk0   (core_clk),
    .cs0    (code_cs0),
    .we0    (code_we),
    .addr0  (code_addr),
    .wdata0 (code_wdata),
    .rdata0 (code_rdata0),
    .clk1   (core_clk),
    .cs1    (1'b0),
    .addr1  (10'h0),
    .rdata1 ()
  );

  sram_1024x8 u_code_mem1 (
    .clk0   (core_clk),
    .cs0    (code_cs1),
    .we0    (code_we),
    .addr0  (code_addr),
    .wdata0 (code_wdata),
    .rdata0 (code_rdata1),
    .clk1   (core_clk),
    .cs1    (1'b0),
    .addr1  (10'h0),
    .rdata1 ()
  );

  // The filter owns the store while busy, as the top's multiplexer does
  sram_256x32 u_cov_mem (
    .clk0   (core_clk),
    .cs0    (cov_cs && !filt_busy),
    .we0    (cov_we),
    .wmask0 (cov_wmask),
    .addr0  (cov_addr),
    .wdata0 (cov_wdata),
    .rdata0 (cov_rdata),
    .clk1   (core_clk),
    .cs1    (1'b0),
    .addr1  (8'h0),
    .rdata1 ()
  );

  // Grid model with random grants
  logic [31:0] grid [2560];
  logic        grid_stall = 1'b0;
  logic        grant_roll = 1'b1;
  logic [1:0]  read_pipe = 2'b00;
  logic [11:0] read_addr [2];

  assign host_rd_gnt = host_rd_req && !grid_stall && grant_roll;
  assign host_wr_gnt = host_wr_req && !grid_stall && grant_roll;
  assign host_rd_valid = read_pipe[1];

  always @(negedge core_clk) begin
    grant_roll <= ($urandom_range(0, 3) != 0);
  end

  always @(posedge core_clk) begin
    read_pipe <= {read_pipe[0], host_rd_gnt};
    read_addr[0] <= host_rd_addr;
    read_addr[1] <= read_addr[0];
    if (host_wr_gnt) begin
      for (int b = 0; b < 4; b++) begin
        if (host_wr_mask[b]) begin
          grid[host_wr_addr][8*b +: 8] <= host_wr_data[8*b +: 8];
        end
      end
    end
    if (host_rd_req && host_wr_req) begin
      $error("grid read and write requested together");
    end
  end

  // Junk on the shared read bus outside the valid cycle
  always_comb begin
    grid_rd_data = read_pipe[1] ? grid[read_addr[1]] : 32'hDEAD_BEEF ^ {20'h0, read_addr[1]};
  end

  // Count pulses
  int arm_pulses = 0;
  int disarm_pulses = 0;
  logic [3:0] flags_cleared = 4'h0;

  always @(posedge core_clk) begin
    if (cfg_filter_arm) begin
      arm_pulses++;
    end
    if (cfg_filter_disarm) begin
      disarm_pulses++;
    end
    flags_cleared <= flags_cleared | fma_flags_clear;
  end

  // Checking
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // APB transfer
  // Signals change 1 ns after a pclk edge and are sampled 2 ns before the
  // next, so the bench never races the design. With aligned set, the
  // transfer starts at once: the caller stands 1 ns past an edge.
  task automatic apb(input bit aligned, input bit is_write, input logic [15:0] addr,
                     input logic [31:0] data, input logic [3:0] strb,
                     output logic [31:0] rdata, output bit error, output int waits);
    if (!aligned) begin
      @(posedge pclk);
      #1;
    end
    psel   = 1'b1;
    pwrite = is_write;
    paddr  = addr;
    pwdata = data;
    pstrb  = strb;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waits = 0;
    forever begin
      #22;
      if (pready) begin
        break;
      end
      waits++;
      if (waits > WATCHDOG) begin
        $display("BENCH FAIL: pready watchdog at %0t, address %h", $time, addr);
        $fatal(1, "pready watchdog");
      end
      @(posedge pclk);
      #1;
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb(1'b0, 1'b1, addr, data, strb, rdata, error, waits);
    check(!error, $sformatf("write %h gave pslverr", addr));
  endtask

  task automatic write_err(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb(1'b0, 1'b1, addr, data, 4'hF, rdata, error, waits);
    check(error, $sformatf("write %h gave no pslverr", addr));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb(1'b0, 1'b0, addr, 32'h0, 4'h0, rdata, error, waits);
    check(!error, $sformatf("read %h gave pslverr", addr));
    check(rdata === expected, $sformatf("read %h gave %h, expected %h", addr, rdata, expected));
  endtask

  task automatic read_err(input logic [15:0] addr);
    logic [31:0] rdata;
    bit error;
    int waits;
    apb(1'b0, 1'b0, addr, 32'h0, 4'h0, rdata, error, waits);
    check(error, $sformatf("read %h gave no pslverr", addr));
  endtask

  function automatic logic [31:0] strobe_merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strb[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
    return merged;
  endfunction

  // Register file view: offset, writable mask, reset value
  typedef struct {
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] reset;
  } rw_reg_t;

  rw_reg_t rw_regs [$];

  task automatic build_register_list();
    rw_regs.push_back('{16'h0004, 32'h0000_0003, 32'h2});
    rw_regs.push_back('{16'h000C, 32'h0000_0FFF, 32'h0});
    for (int c = 0; c < 12; c++) begin
      rw_regs.push_back('{16'(16'h0010 + 4 * c), 32'h0000_1F0F, 32'h0000_0100});
    end
    rw_regs.push_back('{16'h0040, 32'hFFFF_FFFF, 32'h0});
    rw_regs.push_back('{16'h0044, 32'h0000_00FF, 32'h0});
    rw_regs.push_back('{16'h0070, 32'hFFFF_FFFF, 32'h0});
    rw_regs.push_back('{16'h0074, 32'hFFFF_FFFF, 32'h0});
    rw_regs.push_back('{16'h0078, 32'hFFFF_FFFF, 32'h0});
    for (int i = 0; i < 8; i++) begin
      rw_regs.push_back('{16'(16'h0080 + 4 * i), 32'hFFFF_FFFF, 32'h0});
    end
  endtask

  function automatic logic [31:0] cfg_value(input logic [15:0] addr);
    int c;
    case (addr)
      16'h0004: return {30'h0, cfg_capture, cfg_run};
      16'h000C: return {20'h0, cfg_chan_en};
      16'h0040: return cfg_bin_step;
      16'h0044: return {24'h0, cfg_lock_ratio};
      16'h0070: return cfg_dt;
      16'h0074: return cfg_r_code;
      16'h0078: return cfg_r_dopp;
      default: begin
        if (addr >= 16'h0080) begin
          return cfg_q[32 * ((addr - 16'h0080) / 4) +: 32];
        end
        c = (addr - 16'h0010) / 4;
        return {19'h0, cfg_noncoh[5*c +: 5], 4'h0, cfg_slot[4*c +: 4]};
      end
    endcase
  endfunction

  // Phases of the test
  task automatic test_reset_values();
    $display("registers: reset values");
    read_expect(16'h0000, 32'h5654_0000 + LANES);
    foreach (rw_regs[i]) begin
      read_expect(rw_regs[i].addr, rw_regs[i].reset);
    end
    read_expect(16'h0008, 32'h0);
    for (int offset = 16'h48; offset <= 16'h6C; offset += 4) begin
      read_expect(16'(offset), 32'h0);
    end
    read_expect(16'h007C, 32'h0);
    read_err(16'h00A0);
    read_err(16'h00FC);
  endtask

  task automatic test_read_write();
    logic [31:0] model [$];
    logic [31:0] data;
    logic [3:0]  strb;
    $display("registers: writes with strobes and read-back");
    foreach (rw_regs[i]) begin
      model.push_back(rw_regs[i].reset);
    end
    for (int round = 0; round < 3; round++) begin
      foreach (rw_regs[i]) begin
        data = $urandom();
        strb = (round == 0) ? 4'hF : 4'($urandom_range(0, 15));
        // CTRL bit 2 pulses the filter enable; keep it clear here
        if (rw_regs[i].addr == 16'h0004) begin
          data[2] = 1'b0;
        end
        write_ok(rw_regs[i].addr, data, strb);
        model[i] = strobe_merge(model[i], data, strb) & rw_regs[i].mask;
      end
      foreach (rw_regs[i]) begin
        read_expect(rw_regs[i].addr, model[i]);
      end
    end
    foreach (rw_regs[i]) begin
      if (rw_regs[i].addr >= 16'h0010 && rw_regs[i].addr < 16'h0040) begin
        continue;
      end
      check(cfg_value(rw_regs[i].addr) === model[i],
            $sformatf("cfg output of %h is %h, expected %h", rw_regs[i].addr, cfg_value(rw_regs[i].addr), model[i]));
    end
  endtask

  task automatic test_channel_settings();
    logic [4:0] expected;
    $display("registers: channel settings and the sum length clamp");
    for (int c = 0; c < 12; c++) begin
      write_ok(16'(16'h0010 + 4 * c), {19'h0, 5'(c * 3), 4'h0, 4'(15 - c)});
    end
    for (int c = 0; c < 12; c++) begin
      read_expect(16'(16'h0010 + 4 * c), {19'h0, 5'(c * 3), 4'h0, 4'(15 - c)});
      expected = 5'(c * 3);
      expected = (expected == 5'd0) ? 5'd1 : ((expected > 5'd20) ? 5'd20 : expected);
      check(cfg_noncoh[5*c +: 5] == expected, $sformatf("noncoh of channel %0d is %0d", c, cfg_noncoh[5*c +: 5]));
      check(cfg_slot[4*c +: 4] == 4'(15 - c), $sformatf("slot of channel %0d", c));
    end
  endtask

  task automatic test_read_only();
    $display("registers: read-only values and writes to them");
    @(posedge core_clk);
    #1;
    active_set    = 2'd2;
    epoch_busy    = 1'b1;
    det_busy      = 1'b1;
    filt_busy     = 1'b1;
    lock          = 12'hA5C;
    meas_flags    = 12'h3C1;
    drop_count    = 16'hBEEF;
    skip_count    = 16'h1234;
    fma_flags     = 4'hA;
    epoch_count   = 16'h4321;
    interval      = 32'h0001_34E5;
    pass_cycles   = 32'd1056;
    epoch_cycles  = 32'd38000;
    filter_cycles = 32'd29000;
    update_count  = 5'd24;
    read_expect(16'h0008, 32'h0000_0039);
    read_expect(16'h0048, 32'h0000_0A5C);
    read_expect(16'h004C, 32'h0000_03C1);
    read_expect(16'h0050, 32'h0000_BEEF);
    read_expect(16'h0054, 32'h0000_1234);
    read_expect(16'h0058, 32'h0000_000A);
    read_expect(16'h005C, 32'h0000_4321);
    read_expect(16'h0060, 32'h0001_34E5);
    read_expect(16'h0064, 32'd1056);
    read_expect(16'h0068, 32'd38000);
    read_expect(16'h006C, 32'd29000);
    read_expect(16'h007C, 32'd24);
    for (int offset = 16'h0; offset <= 16'h7C; offset += 4) begin
      if (offset inside {16'h00, 16'h48, 16'h4C, 16'h50, 16'h54, 16'h5C, 16'h60, 16'h64, 16'h68, 16'h6C, 16'h7C}) begin
        write_ok(16'(offset), 32'hFFFF_FFFF);
      end
    end
    write_err(16'h00A0, 32'hFFFF_FFFF);
    read_expect(16'h0000, 32'h5654_0000 + LANES);
    read_expect(16'h0050, 32'h0000_BEEF);
    read_expect(16'h007C, 32'd24);
    @(posedge core_clk);
    #1;
    filt_busy  = 1'b0;
    epoch_busy = 1'b0;
    det_busy   = 1'b0;
  endtask

  task automatic test_w1c();
    $display("registers: STATUS.BREAK, FMA_FLAGS and CTRL.FILTER_EN");
    @(posedge core_clk);
    #1;
    sched_break = 1'b1;
    @(posedge core_clk);
    #1;
    sched_break = 1'b0;
    read_expect(16'h0008, 32'h0000_000A);
    write_ok(16'h0008, 32'h0000_0000);
    read_expect(16'h0008, 32'h0000_000A);
    write_ok(16'h0008, 32'h0000_0002, 4'h2);
    read_expect(16'h0008, 32'h0000_000A);
    write_ok(16'h0008, 32'h0000_0002);
    read_expect(16'h0008, 32'h0000_0008);

    flags_cleared = 4'h0;
    write_ok(16'h0058, 32'h0000_0005);
    check(flags_cleared == 4'h5, $sformatf("FMA flag clear pulses %h", flags_cleared));
    flags_cleared = 4'h0;
    write_ok(16'h0058, 32'h0000_000F, 4'hE);
    check(flags_cleared == 4'h0, "FMA clear without strobe");

    arm_pulses = 0;
    disarm_pulses = 0;
    write_ok(16'h0004, 32'h0000_0007);
    check(arm_pulses == 1 && disarm_pulses == 0, "filter arm pulse");
    read_expect(16'h0004, 32'h0000_0003);
    @(posedge core_clk);
    #1;
    sched_filter_en = 1'b1;
    read_expect(16'h0004, 32'h0000_0007);
    write_ok(16'h0004, 32'h0000_0001);
    check(arm_pulses == 1 && disarm_pulses == 1, "filter disarm pulse");
    write_ok(16'h0004, 32'h0000_0004, 4'hE);
    check(arm_pulses == 1 && disarm_pulses == 1, "CTRL write without strobe");
    @(posedge core_clk);
    #1;
    sched_filter_en = 1'b0;
    write_ok(16'h0004, 32'h0000_0000);
  endtask

  task automatic test_code_store();
    logic [7:0] bytes [16];
    $display("code store: writes, reads and busy slots");
    write_ok(16'h000C, 32'h0);
    for (int s = 0; s < 16; s++) begin
      bytes[s] = 8'($urandom());
      write_ok(16'(16'h2000 + 4 * (128 * s + s * 7)), {24'hFFFFFF, bytes[s]});
    end
    write_ok(16'(16'h2000 + 4 * (128 * 5 + 127)), 32'h0000_00C3);
    write_ok(16'(16'h2000 + 4 * (128 * 5 + 127)), 32'h0000_0011, 4'hE);
    for (int s = 0; s < 16; s++) begin
      read_expect(16'(16'h2000 + 4 * (128 * s + s * 7)), {24'h0, bytes[s]});
    end
    read_expect(16'(16'h2000 + 4 * (128 * 5 + 127)), 32'h0000_00C3);

    // Point channel 4 at slot 9 and channel 7 at slot 2, enable only 4
    write_ok(16'h0020, 32'h0000_0109);
    write_ok(16'h002C, 32'h0000_0102);
    write_ok(16'h000C, 32'h0000_0010);
    write_err(16'(16'h2000 + 4 * (128 * 9 + 9 * 7)), 32'h0000_0055);
    read_expect(16'(16'h2000 + 4 * (128 * 9 + 9 * 7)), {24'h0, bytes[9]});
    write_ok(16'(16'h2000 + 4 * (128 * 2 + 2 * 7)), 32'h0000_0066);
    read_expect(16'(16'h2000 + 4 * (128 * 2 + 2 * 7)), 32'h0000_0066);
    write_ok(16'h000C, 32'h0000_0090);
    write_err(16'(16'h2000 + 4 * (128 * 2 + 2 * 7)), 32'h0000_0077);
    read_expect(16'(16'h2000 + 4 * (128 * 2 + 2 * 7)), 32'h0000_0066);
    write_ok(16'h000C, 32'h0);
    write_ok(16'(16'h2000 + 4 * (128 * 9 + 9 * 7)), 32'h0000_0055);
    read_expect(16'(16'h2000 + 4 * (128 * 9 + 9 * 7)), 32'h0000_0055);
  endtask

  task automatic test_grid();
    logic [31:0] data;
    int n;
    $display("grid: writes with strobes, reads, range");
    for (int i = 0; i < 12; i++) begin
      n = (i == 0) ? 0 : ((i == 11) ? 2559 : $urandom_range(0, 2559));
      data = $urandom();
      write_ok(16'(16'h4000 + 4 * n), data);
      read_expect(16'(16'h4000 + 4 * n), data);
      write_ok(16'(16'h4000 + 4 * n), 32'h5A5A_5A5A, 4'b0101);
      read_expect(16'(16'h4000 + 4 * n), strobe_merge(data, 32'h5A5A_5A5A, 4'b0101));
    end
    read_err(16'h6800);
    write_err(16'h67FF + 1, 32'h0);
    read_err(16'h7FFC);
  endtask

  task automatic test_cov();
    logic [31:0] data [4];
    $display("covariance store: access and filter ownership");
    for (int i = 0; i < 4; i++) begin
      data[i] = $urandom();
      write_ok(16'(16'h8000 + 4 * (i * 85)), data[i]);
    end
    for (int i = 0; i < 4; i++) begin
      read_expect(16'(16'h8000 + 4 * (i * 85)), data[i]);
    end
    write_ok(16'h8004, 32'hFFFF_FFFF, 4'b1001);
    write_ok(16'h8004, 32'h1234_5678, 4'b0110);
    read_expect(16'h8004, 32'hFF34_56FF);
    @(posedge core_clk);
    #1;
    filt_busy = 1'b1;
    write_err(16'h8000, 32'h0BAD_0BAD);
    read_err(16'h8000);
    @(posedge core_clk);
    #1;
    filt_busy = 1'b0;
    read_expect(16'h8000, data[0]);
    read_err(16'h8400);
  endtask

  task automatic test_wait_states();
    logic [31:0] rdata;
    bit error;
    int waits;
    $display("APB: wait states");
    apb(1'b0, 1'b0, 16'h0000, 32'h0, 4'h0, rdata, error, waits);
    $display("  register read took %0d wait states", waits);
    check(waits >= 4 && waits <= 12, $sformatf("register read waits %0d", waits));
    apb(1'b0, 1'b0, 16'h4000, 32'h0, 4'h0, rdata, error, waits);
    $display("  grid read took %0d wait states", waits);
    check(waits >= 4, $sformatf("grid read waits %0d", waits));
    apb(1'b0, 1'b0, 16'h2000, 32'h0, 4'h0, rdata, error, waits);
    $display("  code read took %0d wait states", waits);
  endtask

  // A core reset pulse during a held grid read
  task automatic test_core_reset(input int width_ps, input int delay_cycles);
    logic [31:0] rdata;
    bit error;
    int waits;
    int tries;
    logic [31:0] value;
    value = $urandom();
    grid[100] = value;
    grid_stall = 1'b1;
    fork
      begin
        apb(1'b0, 1'b0, 16'h4000 + 16'd400, 32'h0, 4'h0, rdata, error, waits);
        check(error || rdata === value, "read across a core reset returned wrong data");
      end
      begin
        repeat (delay_cycles) @(posedge pclk);
        #3.7;
        core_rst_n = 1'b0;
        #(width_ps * 1ps);
        core_rst_n = 1'b1;
        #40;
        grid_stall = 1'b0;
      end
    join
    // Write in the first pclk cycle after release, retry until served
    tries = 0;
    do begin
      apb(1'b1, 1'b1, 16'h000C, {20'h0, value[11:0]}, 4'hF, rdata, error, waits);
      tries++;
      check(tries < 20, "core never left its in-reset status");
    end while (error && tries < 20);
    read_expect(16'h000C, {20'h0, value[11:0]});
    read_expect(16'h4000 + 16'd400, value);
  endtask

  // A presetn pulse during a transfer, then a write in the first cycle
  task automatic test_apb_reset(input int width_ps, input int delay_cycles, input int phase_ns, input bit grid_read);
    logic [31:0] rdata;
    bit error;
    int waits;
    logic [31:0] value;
    value = $urandom();
    grid_stall = grid_read;
    // Hold the grid long enough that the next request reaches the core
    // while it still serves the abandoned read
    fork
      begin
        #700;
        grid_stall = 1'b0;
      end
    join_none
    fork
      begin
        if (grid_read) begin
          apb(1'b0, 1'b0, 16'h4000 + 16'd404, 32'h0, 4'h0, rdata, error, waits);
        end else begin
          apb(1'b0, 1'b1, 16'h0040, ~value, 4'hF, rdata, error, waits);
        end
      end
      begin
        repeat (delay_cycles) @(posedge pclk);
        #(phase_ns * 1ns);
        presetn = 1'b0;
        #(width_ps * 1ps);
        presetn = 1'b1;
      end
    join
    // Release again in a known phase, then transfer at once
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    @(posedge pclk);
    #(phase_ns * 1ns);
    presetn = 1'b1;
    apb(1'b1, 1'b1, 16'h0040, value, 4'hF, rdata, error, waits);
    check(!error, "write in the first cycle after presetn gave pslverr");
    read_expect(16'h0040, value);
    wait (!grid_stall);
    grid[101] = value ^ 32'hFFFF;
    read_expect(16'h4000 + 16'd404, value ^ 32'hFFFF);
  endtask

  // Transfers while the core is held in reset
  task automatic test_core_held();
    logic [31:0] rdata;
    bit error;
    int waits;
    $display("resets: transfers while the core is in reset");
    core_rst_n = 1'b0;
    #100;
    apb(1'b0, 1'b1, 16'h000C, 32'h0000_0FFF, 4'hF, rdata, error, waits);
    check(error, "write while the core is in reset gave no pslverr");
    check(waits <= 4, $sformatf("refused transfer took %0d wait states", waits));
    apb(1'b0, 1'b0, 16'h0000, 32'h0, 4'h0, rdata, error, waits);
    check(error, "read while the core is in reset gave no pslverr");
    @(posedge pclk);
    #3;
    core_rst_n = 1'b1;
    apb(1'b0, 1'b0, 16'h000C, 32'h0, 4'h0, rdata, error, waits);
    $display("  first read after core release: pslverr %0d", error);
    read_expect(16'h000C, 32'h0);
    read_expect(16'h0010, 32'h0000_0100);
  endtask

  task automatic test_apb_held();
    logic [31:0] rdata;
    bit error;
    int waits;
    $display("resets: the APB port while its reset is held");
    presetn = 1'b0;
    #60;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    pwrite  = 1'b1;
    paddr   = 16'h000C;
    pwdata  = 32'h0000_0FFF;
    pstrb   = 4'hF;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    for (int cycle = 0; cycle < 12; cycle++) begin
      @(posedge pclk);
      #1;
      check(pready === 1'b0 && pslverr === 1'b0, "pready and pslverr in reset");
    end
    psel    = 1'b0;
    penable = 1'b0;
    #30;
    presetn = 1'b1;
    read_expect(16'h000C, 32'h0);
  endtask

  // Watchdog on the whole run
  initial begin
    #5ms;
    $display("BENCH FAIL: run watchdog");
    $fatal(1, "run watchdog");
  end

  initial begin
    build_register_list();
    for (int n = 0; n < 2560; n++) begin
      grid[n] = 32'($urandom());
    end
    #100;
    presetn = 1'b1;
    #37;
    core_rst_n = 1'b1;

    test_reset_values();
    test_read_write();
    test_channel_settings();
    test_read_only();
    test_w1c();
    test_code_store();
    test_grid();
    test_cov();

    $display("errors: unmapped addresses");
    read_err(16'h0100);
    write_err(16'h1000, 32'h1);
    read_err(16'h1FFC);
    read_err(16'h7000);
    write_err(16'h8400, 32'h1);
    read_err(16'hC000);
    read_err(16'hFFFC);
    read_expect(16'h000C, 32'h0);

    test_wait_states();
    test_core_held();
    test_apb_held();

    $display("resets: core reset pulses across a held grid read");
    for (int w = 0; w < 5; w++) begin
      for (int d = 1; d < 6; d += 2) begin
        test_core_reset((w == 0) ? 1000 : ((w == 1) ? 5000 : ((w == 2) ? 13000 : ((w == 3) ? 30000 : 60000))), d);
      end
    end

    $display("resets: presetn pulses across a transfer");
    for (int w = 0; w < 5; w++) begin
      for (int d = 1; d < 9; d += 3) begin
        test_apb_reset((w == 0) ? 1000 : ((w == 1) ? 5000 : ((w == 2) ? 13000 : ((w == 3) ? 30000 : 60000))),
                       d, 1 + 9 * (d % 3), (d % 2) == 1);
      end
    end

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
