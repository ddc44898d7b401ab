// Grid accumulator unit testbench
`timescale 1ns/1ps

module grid_accumulator_tb;

  localparam int LANES = 32;
  localparam int WORDS = 2560;
  localparam int POWER_OFFSET = 36 * LANES;
  localparam int SETS = 72 * LANES;
  localparam real HALF_PERIOD = 6.329;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         dump_valid = 1'b0;
  logic [17:0]  dump_i = '0;
  logic [17:0]  dump_q = '0;
  logic [11:0]  dump_base = '0;
  logic         dump_overwrite = 1'b0;
  logic         dump_busy;
  logic         dump_done;

  logic         sched_rd_req = 1'b0;
  logic [11:0]  sched_rd_addr = '0;
  logic         sched_rd_gnt;
  logic         sched_rd_valid;
  logic         det_rd_req = 1'b0;
  logic [11:0]  det_rd_addr = '0;
  logic         det_rd_gnt;
  logic         det_rd_valid;
  logic         filt_rd_req = 1'b0;
  logic [11:0]  filt_rd_addr = '0;
  logic         filt_rd_gnt;
  logic         filt_rd_valid;
  logic         filt_wr_req = 1'b0;
  logic [11:0]  filt_wr_addr = '0;
  logic [31:0]  filt_wr_data = '0;
  logic         filt_wr_gnt;
  logic         host_rd_req = 1'b0;
  logic [11:0]  host_rd_addr = '0;
  logic         host_rd_gnt;
  logic         host_rd_valid;
  logic         host_wr_req = 1'b0;
  logic [11:0]  host_wr_addr = '0;
  logic [31:0]  host_wr_data = '0;
  logic [3:0]   host_wr_mask = '0;
  logic         host_wr_gnt;
  logic [31:0]  grid_rd_data;

  logic [4:0]   grid_cs0;
  logic [4:0]   grid_we0;
  logic [19:0]  grid_wmask0;
  logic [44:0]  grid_addr0;
  logic [159:0] grid_wdata0;
  logic [4:0]   grid_cs1;
  logic [44:0]  grid_addr1;
  logic [159:0] grid_rdata1;

  always #(HALF_PERIOD) clk = ~clk;

  grid_accumulator #(.LANES(LANES)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .dump_valid     (dump_valid),
    .dump_i         (dump_i),
    .dump_q         (dump_q),
    .dump_base      (dump_base),
    .dump_overwrite (dump_overwrite),
    .dump_busy      (dump_busy),
    .dump_done      (dump_done),
    .sched_rd_req   (sched_rd_req),
    .sched_rd_addr  (sched_rd_addr),
    .sched_rd_gnt   (sched_rd_gnt),
    .sched_rd_valid (sched_rd_valid),
    .det_rd_req     (det_rd_req),
    .det_rd_addr    (det_rd_addr),
    .det_rd_gnt     (det_rd_gnt),
    .det_rd_valid   (det_rd_valid),
    .filt_rd_req    (filt_rd_req),
    .filt_rd_addr   (filt_rd_addr),
    .filt_rd_gnt    (filt_rd_gnt),
    .filt_rd_valid  (filt_rd_valid),
    .filt_wr_req    (filt_wr_req),
    .filt_wr_addr   (filt_wr_addr),
    .filt_wr_data   (filt_wr_data),
    .filt_wr_gnt    (filt_wr_gnt),
    .host_rd_req    (host_rd_req),
    .host_rd_addr   (host_rd_addr),
    .host_rd_gnt    (host_rd_gnt),
    .host_rd_valid  (host_rd_valid),
    .host_wr_req    (host_wr_req),
    .host_wr_addr   (host_wr_addr),
    .host_wr_data   (host_wr_data),
    .host_wr_mask   (host_wr_mask),
    .host_wr_gnt    (host_wr_gnt),
    .grid_rd_data   (grid_rd_data),
    .grid_cs0       (grid_cs0),
    .grid_we0       (grid_we0),
    .grid_wmask0    (grid_wmask0),
    .grid_addr0     (grid_addr0),
    .grid_wdata0    (grid_wdata0),
    .grid_cs1       (grid_cs1),
    .grid_addr1     (grid_addr1),
    .grid_rdata1    (grid_rdata1)
  );

  for (genvar j = 0; j < 5; j++) begin : g_mem
    logic [31:0] unused_rdata0;
    sram_512x32 u_mem (
      .clk0   (clk),
      .cs0    (grid_cs0[j]),
      .we0    (grid_we0[j]),
      .wmask0 (grid_wmask0[4*j +: 4]),
      .addr0  (grid_addr0[9*j +: 9]),
      .wdata0 (grid_wdata0[32*j +: 32]),
      .rdata0 (unused_rdata0),
      .clk1   (clk),
      .cs1    (grid_cs1[j]),
      .addr1  (grid_addr1[9*j +: 9]),
      .rdata1 (grid_rdata1[32*j +: 32])
    );
  end

  // Expected memory and error count
  logic [31:0] expected_mem [WORDS];
  int errors = 0;
  int cycle = 0;
  int checked_reads = 0;
  int checked_writes = 0;
  int saturated = 0;
  int collisions = 0;
  int priority_waits = 0;
  int host_waits = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Dump lanes in flight, indexed by the cycle they entered
  typedef struct {
    bit          valid;
    int          lane;
    int          base;
    bit          overwrite;
    logic [17:0] i;
    logic [17:0] q;
    logic [31:0] old;
  } lane_t;

  lane_t in_flight [8];

  // Dump plan: base, overwrite, gap and data style of each pass
  int pass_base [$];
  bit pass_overwrite [$];
  int pass_gap [$];
  int pass_style [$];

  // Read returns expected two cycles after the grant
  logic [31:0] return_word [3];
  int          return_owner [3];

  // Grants seen at the last falling edge
  bit sched_gnt_seen = 1'b0;
  bit det_gnt_seen = 1'b0;
  bit filt_gnt_seen = 1'b0;
  bit filt_wr_gnt_seen = 1'b0;
  bit host_gnt_seen = 1'b0;
  bit host_wr_gnt_seen = 1'b0;

  // The dump window runs from the first lane to the last power write
  int window_start = -100;
  int window_end = -100;

  // Traffic settings
  bit traffic_on = 1'b0;
  int hot_addr [8];

  function automatic logic [31:0] power_of(input logic [17:0] i, input logic [17:0] q);
    longint si;
    longint sq;
    longint sum;
    si = longint'($signed(i));
    sq = longint'($signed(q));
    sum = (si * si + sq * sq) >>> 4;
    return 32'(sum);
  endfunction

  function automatic logic [17:0] pick_sample(input int style);
    int r;
    r = $urandom_range(0, 9);
    if (style == 1) begin
      return (r < 5) ? 18'h20000 : 18'h1FFFF;
    end
    case (r)
      0: return 18'h1FFFF;
      1: return 18'h20000;
      2: return 18'(49152);
      3: return 18'(-49152);
      4: return '0;
      5: return 18'($urandom);
      default: return 18'($signed($urandom_range(0, 98304)) - 49152);
    endcase
  endfunction

  function automatic int pick_addr(input int kind);
    int r;
    r = $urandom_range(0, 9);
    if (r < 3) begin
      return hot_addr[$urandom_range(0, 7)];
    end
    case (kind)
      0: return SETS + $urandom_range(0, 143);
      1: return POWER_OFFSET + $urandom_range(0, 36 * LANES - 1);
      2: return SETS + $urandom_range(0, 167);
      default: return $urandom_range(0, WORDS - 1);
    endcase
  endfunction

  // Bank that a word lies in
  function automatic int bank_of(input int addr);
    return addr / 512;
  endfunction

  // Main loop
  // Inputs change 1 ns after the rising edge; outputs are checked at the
  // falling edge, where the expected grants are worked out independently.
  int plan_index = 0;
  int lane_index = 0;
  int gap_left = 5;
  int dump_end_cycle = -100;
  int dump_done_cycle = -100;
  int fill_addr = 0;
  bit filling = 1'b1;
  bit done = 1'b0;
  bit reading_back = 1'b0;
  int readback_addr = 0;

  initial begin
    for (int j = 0; j < 8; j++) begin
      hot_addr[j] = (j < 4) ? SETS + $urandom_range(0, 167) : POWER_OFFSET + $urandom_range(0, 36 * LANES - 1);
    end

    // Pass plan: overwrite then accumulate, a saturating pair, back-to-back passes
    pass_base = {0, 0, 0, 5 * LANES, 5 * LANES, 35 * LANES, 17 * LANES, 17 * LANES, 17 * LANES, 3 * LANES};
    pass_overwrite = {1, 0, 0, 1, 0, 1, 1, 0, 0, 1};
    pass_gap = {10, 40, 0, 25, 3, 60, 12, 1, 30, 7};
    pass_style = {0, 0, 0, 1, 1, 0, 0, 0, 0, 0};

    $display("grid_accumulator_tb: filling the grid");
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    while (!done) begin
      @(posedge clk);
      #1;
      cycle++;
      drive_inputs();
      @(negedge clk);
      check_cycle();
      if (cycle > 60000) begin
        fail("watchdog");
        done = 1'b1;
      end
    end

    $display("grid_accumulator_tb: %0d reads and %0d dump writes checked, %0d saturated sums, %0d collision waits, %0d priority waits, %0d host waits for a dump",
             checked_reads, checked_writes, saturated, collisions, priority_waits, host_waits);
    if (errors == 0 && checked_reads > 3000 && saturated > 0 && collisions > 0 && host_waits > 0) begin
      $display("PASS grid_accumulator_tb");
    end else begin
      $display("FAIL grid_accumulator_tb: %0d errors", errors);
      $fatal(1, "grid_accumulator_tb failed");
    end
    $finish;
  end

  // Drive requests, writes and dump lanes for this cycle
  task automatic drive_inputs();
    // Fill every word through host writes first
    if (filling) begin
      if (!host_wr_req || host_wr_gnt_seen) begin
        if (fill_addr < WORDS) begin
          host_wr_req  = 1'b1;
          host_wr_addr = 12'(fill_addr);
          host_wr_data = $urandom;
          host_wr_mask = 4'hF;
          fill_addr++;
        end else begin
          host_wr_req = 1'b0;
          filling = 1'b0;
          traffic_on = 1'b1;
          $display("grid_accumulator_tb: dumps with contending requesters from cycle %0d", cycle);
        end
      end
      return;
    end

    // Dump lanes
    dump_valid = 1'b0;
    if (plan_index < pass_base.size()) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        dump_valid     = 1'b1;
        dump_base      = 12'(pass_base[plan_index]);
        dump_overwrite = pass_overwrite[plan_index];
        dump_i         = pick_sample(pass_style[plan_index]);
        dump_q         = pick_sample(pass_style[plan_index]);
        lane_index++;
        if (lane_index == LANES) begin
          lane_index = 0;
          plan_index++;
          if (plan_index < pass_base.size()) begin
            gap_left = pass_gap[plan_index];
          end
        end
      end
    end else if (cycle > dump_end_cycle + 300 && traffic_on) begin
      traffic_on = 1'b0;
      sched_rd_req = 1'b0;
      det_rd_req = 1'b0;
      filt_rd_req = 1'b0;
      filt_wr_req = 1'b0;
      host_rd_req = 1'b0;
      host_wr_req = 1'b0;
      reading_back = 1'b1;
      $display("grid_accumulator_tb: reading back every word at cycle %0d", cycle);
    end

    // Read back every word through the host port
    if (reading_back && (!host_rd_req || host_gnt_seen)) begin
      if (readback_addr < WORDS) begin
        host_rd_req  = 1'b1;
        host_rd_addr = 12'(readback_addr);
        readback_addr++;
      end else begin
        host_rd_req = 1'b0;
        done = (cycle > dump_end_cycle + 300 + WORDS + 10);
      end
    end
    if (!dump_valid) begin
      dump_i = 18'($urandom);
      dump_q = 18'($urandom);
    end

    // Requesters hold a request until granted, then pick a new one
    if (traffic_on) begin
      if (!sched_rd_req || sched_gnt_seen) begin
        sched_rd_req  = ($urandom_range(0, 3) != 0);
        sched_rd_addr = 12'(pick_addr(0));
      end
      if (!det_rd_req || det_gnt_seen) begin
        det_rd_req  = ($urandom_range(0, 2) == 0);
        det_rd_addr = 12'(pick_addr(1));
      end
      if (!filt_rd_req || filt_gnt_seen) begin
        filt_rd_req  = ($urandom_range(0, 2) == 0);
        filt_rd_addr = 12'(pick_addr(2));
      end
      if (!filt_wr_req || filt_wr_gnt_seen) begin
        filt_wr_req  = ($urandom_range(0, 2) == 0);
        filt_wr_addr = 12'(pick_addr(2));
        filt_wr_data = $urandom;
      end
      if (!host_rd_req || host_gnt_seen) begin
        host_rd_req  = ($urandom_range(0, 1) == 0);
        host_rd_addr = 12'(pick_addr(3));
      end
      if (!host_wr_req || host_wr_gnt_seen) begin
        host_wr_req  = ($urandom_range(0, 3) == 0);
        host_wr_addr = 12'(pick_addr(3));
        host_wr_data = $urandom;
        host_wr_mask = 4'($urandom_range(1, 15));
      end
    end
  endtask

  // Check grants, ports and returned data of this cycle
  task automatic check_cycle();
    int slot;
    int read_bank;
    int read_addr;
    int iq_addr;
    int power_addr;
    bit iq_write;
    bit power_write;
    logic [31:0] iq_data;
    logic [31:0] power_data;
    bit exp_filt_wr;
    bit exp_host_wr;
    bit exp_sched;
    bit exp_det;
    bit exp_filt;
    bit exp_host;
    bit ok_sched;
    bit ok_det;
    bit ok_filt;
    bit ok_host;
    bit host_blocked;
    logic [31:0] want;
    logic [31:0] got;

    // Lanes: entry at this cycle, I/Q write a cycle later, read two, power write six
    slot = cycle % 8;
    in_flight[slot].valid = dump_valid;
    if (dump_valid) begin
      in_flight[slot].lane      = (lane_index == 0) ? LANES - 1 : lane_index - 1;
      in_flight[slot].base      = int'(dump_base);
      in_flight[slot].overwrite = dump_overwrite;
      in_flight[slot].i         = dump_i;
      in_flight[slot].q         = dump_q;
      if (in_flight[slot].lane == LANES - 1) begin
        dump_end_cycle  = cycle;
        dump_done_cycle = cycle + 6;
      end
    end

    iq_write = in_flight[(cycle + 7) % 8].valid;
    iq_addr = in_flight[(cycle + 7) % 8].base + in_flight[(cycle + 7) % 8].lane;
    iq_data = {in_flight[(cycle + 7) % 8].i[17:2], in_flight[(cycle + 7) % 8].q[17:2]};
    read_addr = -1;
    read_bank = -1;
    if (in_flight[(cycle + 6) % 8].valid) begin
      read_addr = POWER_OFFSET + in_flight[(cycle + 6) % 8].base + in_flight[(cycle + 6) % 8].lane;
      read_bank = bank_of(read_addr);
    end
    power_write = in_flight[(cycle + 2) % 8].valid;
    power_addr = POWER_OFFSET + in_flight[(cycle + 2) % 8].base + in_flight[(cycle + 2) % 8].lane;
    power_data = '0;
    if (power_write) begin
      logic [32:0] sum;
      logic [31:0] p;
      p = power_of(in_flight[(cycle + 2) % 8].i, in_flight[(cycle + 2) % 8].q);
      sum = {1'b0, in_flight[(cycle + 2) % 8].old} + {1'b0, p};
      if (in_flight[(cycle + 2) % 8].overwrite) begin
        power_data = p;
      end else if (sum[32]) begin
        power_data = 32'hFFFF_FFFF;
        saturated++;
      end else begin
        power_data = sum[31:0];
      end
    end

    // Dump status
    if (dump_done !== (cycle == dump_done_cycle)) begin
      fail($sformatf("dump_done %b", dump_done));
    end
    if (dump_busy !== (cycle > dump_start_cycle() && cycle <= dump_end_cycle_for_busy())) begin
      fail($sformatf("dump_busy %b", dump_busy));
    end

    // Expected write grants
    exp_filt_wr = filt_wr_req
                  && !(iq_write && bank_of(filt_wr_addr) == bank_of(iq_addr))
                  && !(power_write && bank_of(filt_wr_addr) == bank_of(power_addr))
                  && !(read_addr == int'(filt_wr_addr));
    exp_host_wr = host_wr_req
                  && !(iq_write && bank_of(host_wr_addr) == bank_of(iq_addr))
                  && !(power_write && bank_of(host_wr_addr) == bank_of(power_addr))
                  && !(exp_filt_wr && bank_of(host_wr_addr) == bank_of(filt_wr_addr))
                  && !(read_addr == int'(host_wr_addr));

    // Expected read grants
    ok_sched = read_ok(sched_rd_addr, read_bank, iq_write, iq_addr, power_write, power_addr, exp_filt_wr, exp_host_wr);
    ok_det   = read_ok(det_rd_addr, read_bank, iq_write, iq_addr, power_write, power_addr, exp_filt_wr, exp_host_wr);
    ok_filt  = read_ok(filt_rd_addr, read_bank, iq_write, iq_addr, power_write, power_addr, exp_filt_wr, exp_host_wr);
    ok_host  = read_ok(host_rd_addr, read_bank, iq_write, iq_addr, power_write, power_addr, exp_filt_wr, exp_host_wr);
    host_blocked = dump_valid || in_dump_window();
    exp_sched = sched_rd_req && ok_sched;
    exp_det   = det_rd_req && ok_det && !exp_sched;
    exp_filt  = filt_rd_req && ok_filt && !exp_sched && !exp_det;
    exp_host  = host_rd_req && ok_host && !host_blocked && !exp_sched && !exp_det && !exp_filt;
    if (host_rd_req && ok_host && host_blocked) begin
      host_waits++;
    end
    if ((sched_rd_req && !ok_sched) || (det_rd_req && !ok_det) || (filt_rd_req && !ok_filt)) begin
      collisions++;
    end
    if ((det_rd_req && ok_det && exp_sched) || (filt_rd_req && ok_filt && (exp_sched || exp_det))) begin
      priority_waits++;
    end

    if ({sched_rd_gnt, det_rd_gnt, filt_rd_gnt, host_rd_gnt, filt_wr_gnt, host_wr_gnt}
        !== {exp_sched, exp_det, exp_filt, exp_host, exp_filt_wr, exp_host_wr}) begin
      fail($sformatf("grants %b, expected %b", {sched_rd_gnt, det_rd_gnt, filt_rd_gnt, host_rd_gnt, filt_wr_gnt, host_wr_gnt},
                     {exp_sched, exp_det, exp_filt, exp_host, exp_filt_wr, exp_host_wr}));
    end

    // Write ports of the dump
    if (iq_write) begin
      check_write(iq_addr, iq_data, 4'hF);
    end
    if (power_write) begin
      check_write(power_addr, power_data, 4'hF);
    end

    // Returned data of the grant two cycles ago
    got = grid_rd_data;
    if (return_owner[cycle % 3] >= 0) begin
      want = return_word[cycle % 3];
      if ({sched_rd_valid, det_rd_valid, filt_rd_valid, host_rd_valid} !== 4'(8 >> return_owner[cycle % 3])) begin
        fail("read valid missing");
      end
      if (got !== want) begin
        fail($sformatf("read data %h, expected %h", got, want));
      end
      checked_reads++;
    end else if ({sched_rd_valid, det_rd_valid, filt_rd_valid, host_rd_valid} !== 4'b0) begin
      fail("read valid without a grant");
    end

    // Record this cycle's read, then apply its writes
    return_owner[(cycle + 2) % 3] = -1;
    if (exp_sched || exp_det || exp_filt || exp_host) begin
      int addr;
      addr = exp_sched ? int'(sched_rd_addr) : exp_det ? int'(det_rd_addr) : exp_filt ? int'(filt_rd_addr) : int'(host_rd_addr);
      return_owner[(cycle + 2) % 3] = exp_sched ? 0 : exp_det ? 1 : exp_filt ? 2 : 3;
      return_word[(cycle + 2) % 3]  = expected_mem[addr];
    end
    if (read_addr >= 0) begin
      in_flight[(cycle + 6) % 8].old = expected_mem[read_addr];
    end
    if (iq_write) begin
      expected_mem[iq_addr] = iq_data;
      checked_writes++;
    end
    if (power_write) begin
      expected_mem[power_addr] = power_data;
      checked_writes++;
    end
    if (exp_filt_wr) begin
      expected_mem[filt_wr_addr] = filt_wr_data;
    end
    if (exp_host_wr) begin
      for (int b = 0; b < 4; b++) begin
        if (host_wr_mask[b]) begin
          expected_mem[host_wr_addr][8*b +: 8] = host_wr_data[8*b +: 8];
        end
      end
    end

    sched_gnt_seen   = sched_rd_gnt;
    det_gnt_seen     = det_rd_gnt;
    filt_gnt_seen    = filt_rd_gnt;
    filt_wr_gnt_seen = filt_wr_gnt;
    host_gnt_seen    = host_rd_gnt;
    host_wr_gnt_seen = host_wr_gnt;
  endtask

  function automatic bit in_dump_window();
    return cycle > window_start && cycle <= window_end;
  endfunction

  function automatic int dump_start_cycle();
    return window_start;
  endfunction

  function automatic int dump_end_cycle_for_busy();
    return window_end;
  endfunction

  always @(negedge clk) begin
    #0.1;
    if (dump_valid && cycle > window_end) begin
      window_start = cycle;
    end
    if (dump_valid) begin
      window_end = cycle + 6;
    end
  end

  function automatic bit read_ok(input logic [11:0] addr, input int dump_bank, input bit iq_write, input int iq_addr,
                                 input bit power_write, input int power_addr, input bit filt_write, input bit host_write);
    if (bank_of(int'(addr)) == dump_bank) return 1'b0;
    if (iq_write && int'(addr) == iq_addr) return 1'b0;
    if (power_write && int'(addr) == power_addr) return 1'b0;
    if (filt_write && addr == filt_wr_addr) return 1'b0;
    if (host_write && addr == host_wr_addr) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_write(input int addr, input logic [31:0] data, input logic [3:0] mask);
    int j;
    j = bank_of(addr);
    if (grid_cs0[j] !== 1'b1 || grid_we0[j] !== 1'b1 || grid_addr0[9*j +: 9] !== 9'(addr % 512)
        || grid_wdata0[32*j +: 32] !== data || grid_wmask0[4*j +: 4] !== mask) begin
      fail($sformatf("dump write of word %0d: %h, expected %h", addr, grid_wdata0[32*j +: 32], data));
    end
  endtask

  initial begin
    for (int k = 0; k < 3; k++) begin
      return_owner[k] = -1;
    end
  end

endmodule
