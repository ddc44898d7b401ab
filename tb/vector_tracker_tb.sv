// vector_tracker testbench
`timescale 1ns/1ps

// Wait on a condition, woken only by the given signals
`define WAIT_FOR(condition, signals) while (!(condition)) @(signals);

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
  // Scale the sample clock with the core clock so that a block stays
  // 79,077 core cycles long when the first clock's period is changed.
  initial begin
    real period_arg;
    if ($value$plusargs("period_ns=%f", period_arg) && period_arg > 0.0) begin
      sample_period = sample_period * period_arg / core_period;
      core_period = period_arg;
    end
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(3.1);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
      begin
        #(7.7);
        forever #((sample_fast ? fast_sample_period() : sample_period) / 2.0) sample_clk = ~sample_clk;
      end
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
