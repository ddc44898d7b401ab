// vector_tracker testbench
`timescale 1ns/1ps

// Wait on a condition of the bench's own state, tested at every pclk rise
`define WAIT_FOR(condition) while (!(condition)) wait_rise(PCLK);

module vector_tracker_tb;

  `include "tb_registers.svh"

  // Clocks
  realtime core_period   = 12.658;
  realtime pclk_period   = 25.0;
  realtime sample_period = 244.379;

  // The rest of a run's first block may be played on a fast sample clock
  bit sample_fast = 1'b0;

  logic core_clk   = 1'b0;
  logic pclk       = 1'b0;
  logic sample_clk = 1'b0;

  // Resets, asserted by the run at time 0 so that they fall
  logic core_rst_n   = 1'b1;
  logic presetn      = 1'b1;
  logic sample_rst_n = 1'b1;

  // Sample port
  logic       sample_valid = 1'b0;
  logic [1:0] sample_i     = 2'b00;
  logic [1:0] sample_q     = 2'b00;

  // APB
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [15:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [3:0]  pstrb   = '0;
  logic [2:0]  pprot   = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Scan, held off
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  // Result stream
  logic        result_valid;
  logic        result_last;
  logic [31:0] result_data;
  logic        result_ready = 1'b1;

  vector_tracker dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_n),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .pprot        (pprot),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .result_ready (result_ready)
  );

  // Run bookkeeping
  string   test_name = "workload";
  int      error_count = 0;
  realtime watchdog_ns = 2.0e6;
  int      lanes = 32;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR %0.1f ns: %s", now_ns(), message);
    else if (error_count == 31)
      $display("ERROR further errors not shown");
  endfunction

  function automatic realtime now_ns();
    return $realtime / 1.0ns;
  endfunction

  function automatic realtime fast_sample_period();
    return 2.0 * core_period;
  endfunction

  // Clock generation
  // Every thread of the bench waits on timed delays taken from the edge
  // times kept here, never on an event control. Verilator 5.046 can lose the
  // wake-up of a process suspended on an event control once its trigger
  // lands in bits 32 to 62 of a trigger word, which the upstream change "Fix
  // UB in bitshift causing events to be lost" repairs, and any change of the
  // design or the bench moves the triggers. The generator and the threads
  // share these integer picosecond times, so no thread drifts from a clock.
  localparam int CORE   = 0;
  localparam int PCLK   = 1;
  localparam int SAMPLE = 2;

  localparam longint DRIVE_DELAY_PS = longint'(DRIVE_DELAY * 1000.0);

  // The tables have a fourth, unused entry, so that a two-bit clock number
  // indexes them without the range check that every copy of a wait would
  // otherwise carry.
  bit     clocks_set = 1'b0;
  longint half_ps [4];
  longint fast_half_ps;
  longint next_toggle_ps [4];
  bit     next_rises [4];
  longint next_rise_ps [4];
  longint last_rise_ps [4] = '{-1, -1, -1, -1};

  // Added once to the next pclk low phase, to move pclk against core_clk
  longint pclk_stretch_ps = 0;

  function automatic longint now_ps();
    return longint'($realtime / 1.0ps);
  endfunction

  // Scale the sample clock with the core clock so that a block stays
  // 79,077 core cycles long when the first clock's period is changed.
  // Half periods are rounded to the picosecond as a delay of half the
  // period is.
  function automatic void start_clocks();
    real period_arg;
    if (clocks_set)
      return;
    clocks_set = 1'b1;
    if ($value$plusargs("period_ns=%f", period_arg) && period_arg > 0.0) begin
      sample_period = sample_period * period_arg / core_period;
      core_period = period_arg;
    end
    half_ps[CORE] = longint'(1000.0 * (core_period / 2.0));
    half_ps[PCLK] = longint'(1000.0 * (pclk_period / 2.0));
    half_ps[SAMPLE] = longint'(1000.0 * (sample_period / 2.0));
    fast_half_ps = longint'(1000.0 * (fast_sample_period() / 2.0));
    next_toggle_ps = '{half_ps[CORE], 3100 + half_ps[PCLK], 7700 + half_ps[SAMPLE], 0};
    next_rises = '{1'b1, 1'b1, 1'b1, 1'b0};
    next_rise_ps = next_toggle_ps;
  endfunction

  // Length of the phase that a toggle begins
  // The sample clock's half period is taken anew at each of its toggles.
  function automatic longint phase_ps(input int clock, input bit rises);
    if (clock == SAMPLE)
      return sample_fast ? fast_half_ps : half_ps[SAMPLE];
    return half_ps[clock] + ((clock == PCLK && !rises) ? pclk_stretch_ps : 0);
  endfunction

  task automatic delay_to(input longint at_ps);
    longint now = now_ps();
    if (at_ps > now)
      #(real'(at_ps - now) / 1000.0);
  endtask

  task automatic run_clock(input int clock);
    forever begin
      delay_to(next_toggle_ps[clock]);
      case (clock)
        CORE:    core_clk = next_rises[clock];
        PCLK:    pclk = next_rises[clock];
        default: sample_clk = next_rises[clock];
      endcase
      if (next_rises[clock])
        last_rise_ps[clock] = next_toggle_ps[clock];
      next_toggle_ps[clock] += phase_ps(clock, next_rises[clock]);
      if (clock == PCLK && !next_rises[clock])
        pclk_stretch_ps = 0;
      next_rises[clock] = !next_rises[clock];
      next_rise_ps[clock] = next_toggle_ps[clock] + (next_rises[clock] ? 0 : phase_ps(clock, 1'b0));
    end
  endtask

  // Next rise of core_clk or pclk after now
  // A rise due now counts as made, since a thread woken now runs before or
  // after the generator.
  function automatic longint next_rise(input int clock);
    if (next_rise_ps[clock] > now_ps())
      return next_rise_ps[clock];
    return next_rise_ps[clock] + 2 * half_ps[clock] + (clock == PCLK ? pclk_stretch_ps : 0);
  endfunction

  function automatic bit rising_now(input logic [1:0] clock);
    longint now = now_ps();
    return next_rise_ps[clock] == now || last_rise_ps[clock] == now;
  endfunction

  // Wait for the next rise of core_clk or pclk, as next_rise() gives it
  // The delay is written out in one expression, since the wait stands in
  // every transfer and Verilator copies a task into each call.
  task automatic wait_rise(input logic [1:0] clock);
    #(real'(next_rise_ps[clock] + (next_rise_ps[clock] > longint'($realtime / 1.0ps) ? 0 :
            2 * half_ps[clock] + (clock == PCLK ? pclk_stretch_ps : 0))) / 1000.0 - $realtime);
  endtask

  // Wait for the count-th next rise of the sample clock
  // A run can switch the sample clock between its periods at any time, so the
  // wait goes from toggle to toggle.
  task automatic wait_sample(input int count = 1);
    repeat (count) begin
      bit rises;
      do begin
        longint at = next_toggle_ps[SAMPLE];
        rises = next_rises[SAMPLE];
        if (at <= now_ps()) begin
          at += phase_ps(SAMPLE, rises);
          rises = !rises;
        end
        delay_to(at);
      end while (!rises);
    end
  endtask

  // Wait for the next drive time of a clock, its rise plus the delay
  // Threads set their flags at their drive times, so the #0 lets the threads
  // of that time step go first, and a flag set then is seen.
  task automatic wait_drive(input int clock, input longint delay_ps = DRIVE_DELAY_PS);
    longint rise = rising_now(clock) ? now_ps() : last_rise_ps[clock];
    if (rise + delay_ps <= now_ps()) begin
      if (clock == SAMPLE)
        wait_sample();
      else
        wait_rise(clock);
      rise = now_ps();
    end
    delay_to(rise + delay_ps);
    #0;
  endtask

  // Move pclk so that it rises at the given time
  // The next low phase is lengthened by less than a period, and none is
  // shortened. Call it off the edges of pclk, with the bus idle; it returns
  // the rise that ends the lengthened phase.
  function automatic longint stretch_pclk(input longint rise_ps);
    longint period = 2 * half_ps[PCLK];
    longint fall = next_toggle_ps[PCLK] + (next_rises[PCLK] ? half_ps[PCLK] : 0);
    pclk_stretch_ps = ((rise_ps - fall - half_ps[PCLK]) % period + period) % period;
    if (!next_rises[PCLK])
      next_rise_ps[PCLK] = fall + half_ps[PCLK] + pclk_stretch_ps;
    return fall + half_ps[PCLK] + pclk_stretch_ps;
  endfunction

  initial begin
    start_clocks();
    fork
      run_clock(CORE);
      run_clock(PCLK);
      run_clock(SAMPLE);
    join_none
  end

  `include "apb_master.svh"
  `include "result_monitor.svh"
  `include "sample_driver.svh"
  `include "case_runner.svh"
  `include "tests_model.svh"
  `include "tests_reset.svh"
  `include "tests_apb.svh"

  // Watchdog
  initial begin
    #1;
    while (now_ns() < watchdog_ns) #((watchdog_ns - now_ns() < 1.0e5 ? watchdog_ns - now_ns() : 1.0e5) + 1.0);
    fail($sformatf("watchdog: run %s still going at %0.0f us", test_name, now_ns() / 1000.0));
    finish_run();
  end

  // Run selection
  initial begin
    start_clocks();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    $display("RUN %s, core_clk %0.3f ns, sample_clk %0.3f ns", test_name, core_period, sample_period);
    case (test_name)
      "workload":        test_workload();
      "mixed":           test_mixed();
      "timebase":        test_timebase();
      "full_scale":      test_model_case("full_scale");
      "resets":          test_resets();
      "toggle_resets":   test_toggle_resets();
      "handshake_sweep": test_handshake_sweep();
      "apb_map":         test_apb_map();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    check_monitor_end();
    $display("RUN %s ended at %0.1f us with %0d errors", test_name, now_ns() / 1000.0, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
