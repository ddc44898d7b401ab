// Unknown outputs after reset
`timescale 1ns/1ps

module x_after_reset_tb;

  localparam realtime CORE_PERIOD = 12.658ns;
  localparam realtime PCLK_PERIOD = 25ns;
  localparam realtime SAMPLE_PERIOD = 244.379ns;
  localparam int IDLE_PCLK_CYCLES = 200;
  localparam int READ_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 20;

  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        sample_rst_n = 1'b1;
  logic        sample_valid = 1'b0;
  logic [1:0]  sample_i = 2'b00;
  logic [1:0]  sample_q = 2'b00;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic        result_ready = 1'b1;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [15:0] scan_out;
  wire         result_valid;
  wire         result_last;
  wire  [31:0] result_data;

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
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .result_ready (result_ready)
  );

  // Functional clocks
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;

  bit checking = 1'b0;
  int unknown_count = 0;
  int unknown_by_signal [string];
  int core_checks = 0;
  int pclk_checks = 0;
  int sample_checks = 0;

  function automatic void flag(string signal, string value, string clock);
    unknown_count++;
    unknown_by_signal[signal]++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("x_after_reset_tb: %t: %s is %s at a %s edge", $realtime, signal, value, clock);
    end
  endfunction

  // Check the outputs mid-cycle in their own domains
  always @(negedge core_clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(result_valid)) flag("result_valid", $sformatf("%b", result_valid), "core_clk");
      if ($isunknown(result_last)) flag("result_last", $sformatf("%b", result_last), "core_clk");
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out), "core_clk");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_checks++;
      if ($isunknown(pready)) flag("pready", $sformatf("%b", pready), "pclk");
      if ($isunknown(pslverr)) flag("pslverr", $sformatf("%b", pslverr), "pclk");
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out), "pclk");
    end
  end

  always @(negedge sample_clk) begin
    if (checking) begin
      sample_checks++;
      if ($isunknown(scan_out)) flag("scan_out", $sformatf("%b", scan_out), "sample_clk");
    end
  end

  int reads_done = 0;
  int reads_served = 0;
  int reads_refused = 0;
  int read_faults = 0;

  // Read one register and check its data
  task automatic apb_read(input logic [15:0] address);
    int waited = 0;
    @(posedge pclk);
    #1ns;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(posedge pclk);
    #1ns;
    penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (pready === 1'b1) break;
      waited++;
      if (waited > READ_TIMEOUT) begin
        $display("x_after_reset_tb: read of 0x%04h has no pready after %0d cycles", address, waited);
        read_faults++;
        break;
      end
    end
    reads_done++;
    if (pready === 1'b1 && pslverr === 1'b0) begin
      reads_served++;
      if ($isunknown(prdata)) begin
        read_faults++;
        $display("x_after_reset_tb: read of 0x%04h returns %h", address, prdata);
      end
    end else if (pready === 1'b1 && pslverr === 1'b1) begin
      reads_refused++;
    end
    @(posedge pclk);
    #1ns;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Let the clocks run with the resets released and every flop unknown
    $display("x_after_reset_tb: clocks running, flops and memories unknown");
    repeat (2) @(posedge sample_clk);

    // Assert the three resets together and hold them
    #3ns;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    sample_rst_n = 1'b0;
    $display("x_after_reset_tb: %t: resets asserted", $realtime);
    #100ns;
    checking = 1'b1;
    repeat (4) @(posedge sample_clk);

    // Release them apart, off every clock edge
    #7ns;
    core_rst_n = 1'b1;
    $display("x_after_reset_tb: %t: core_rst_n released", $realtime);
    #131ns;
    presetn = 1'b1;
    $display("x_after_reset_tb: %t: presetn released", $realtime);
    #211ns;
    sample_rst_n = 1'b1;
    $display("x_after_reset_tb: %t: sample_rst_n released", $realtime);

    // Read every register offset after the core leaves reset
    repeat (20) @(posedge pclk);
    $display("x_after_reset_tb: %t: reading registers 0x00 to 0xFC", $realtime);
    for (int offset = 0; offset < 'h100; offset += 4) begin
      apb_read(16'(offset));
    end
    $display("x_after_reset_tb: %0d reads, %0d served, %0d refused with pslverr",
             reads_done, reads_served, reads_refused);

    // Idle with the checks on
    repeat (IDLE_PCLK_CYCLES) @(posedge pclk);
    checking = 1'b0;
    $display("x_after_reset_tb: checked %0d core_clk, %0d pclk and %0d sample_clk cycles",
             core_checks, pclk_checks, sample_checks);

    if (reads_served == 0) begin
      $display("x_after_reset_tb: FAIL, no register read was served");
      $fatal(1, "x check failed");
    end
    foreach (unknown_by_signal[signal]) begin
      $display("x_after_reset_tb: %s unknown in %0d samples", signal, unknown_by_signal[signal]);
    end
    if (unknown_count != 0 || read_faults != 0) begin
      $display("x_after_reset_tb: FAIL, %0d unknown output samples, %0d bad reads", unknown_count, read_faults);
      $fatal(1, "x check failed");
    end
    $display("x_after_reset_tb: PASS, no unknown control output after reset");
    $finish;
  end

endmodule
