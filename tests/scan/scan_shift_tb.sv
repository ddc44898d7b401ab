// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table of the netlist under test
  `include "scan_chains.svh"

  localparam time PERIOD = 50ns;
  localparam time FALL_AT = 25ns;
  localparam time STROBE_AT = 40ns;
  localparam time DRIVE_AT = 45ns;
  localparam int PATTERN_CYCLES = 64;
  localparam int MARKER_AT = 8;
  localparam int MARKER_BITS = 12;

  logic        core_clk = 1'b0;
  logic        pclk = 1'b0;
  logic        sample_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] prdata;
  wire  [31:0] result_data;
  wire         pready;
  wire         pslverr;
  wire         result_valid;
  wire         result_last;

  vector_tracker dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .sample_clk   (sample_clk),
    .sample_rst_n (1'b1),
    .sample_valid (1'b0),
    .sample_i     (2'b00),
    .sample_q     (2'b00),
    .pclk         (pclk),
    .presetn      (1'b1),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (16'h0000),
    .pwdata       (32'h0000_0000),
    .pstrb        (4'h0),
    .pprot        (3'b000),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .result_valid (result_valid),
    .result_last  (result_last),
    .result_data  (result_data),
    .result_ready (1'b0)
  );

  // Shift pattern
  // 0011 repeated, with a marker that carries the chain number, so a chain
  // that is short, long, inverted or crossed with another shows a mismatch.
  function automatic logic pattern_bit(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1110, 4'(chain), 4'b0101};
    if (cycle >= MARKER_AT && cycle < MARKER_AT + MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - (cycle - MARKER_AT)];
    end
    return cycle[1];
  endfunction

  logic [15:0] observed [$];

  // Cycle at which a chain's output shows the marker, or -1
  function automatic int marker_delay(int chain);
    for (int delay = 0; delay + MARKER_AT + MARKER_BITS <= observed.size(); delay++) begin
      bit found = 1'b1;
      for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
        int cycle = delay + MARKER_AT + bit_index;
        logic expected = pattern_bit(chain, MARKER_AT + bit_index) ^ CHAIN_INVERTED[chain];
        if (observed[cycle][chain] !== expected) begin
          found = 1'b0;
          break;
        end
      end
      if (found) begin
        return delay;
      end
    end
    return -1;
  endfunction

  int          failed_chains = 0;
  int          checked_chains = 0;
  int          longest = 0;

  // Check one chain once its pattern has passed through
  task automatic check_chain(int chain);
    int length = CHAIN_LENGTH[chain];
    int first_bad = -1;
    logic expected;
    for (int cycle = length; cycle < length + PATTERN_CYCLES; cycle++) begin
      expected = pattern_bit(chain, cycle - length) ^ CHAIN_INVERTED[chain];
      if (observed[cycle][chain] !== expected && first_bad < 0) begin
        first_bad = cycle;
      end
    end
    checked_chains++;
    if (first_bad < 0) begin
      $display("scan_shift_tb: chain %0d (%s, %0d flops): pass", chain, CHAIN_CLOCK[chain], length);
      return;
    end
    failed_chains++;
    $display("scan_shift_tb: chain %0d (%s, %0d flops): FAIL at shift cycle %0d, scan_out[%0d] is %b, expected %b",
             chain, CHAIN_CLOCK[chain], length, first_bad, chain, observed[first_bad][chain],
             pattern_bit(chain, first_bad - length) ^ CHAIN_INVERTED[chain]);
    begin
      int delay = marker_delay(chain);
      if (delay >= 0) begin
        $display("scan_shift_tb: chain %0d: the marker came out after %0d cycles", chain, delay);
      end else begin
        $display("scan_shift_tb: chain %0d: the marker never came out", chain);
      end
    end
  endtask

  initial begin
    int cycles;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    cycles = longest + PATTERN_CYCLES;
    $display("scan_shift_tb: %0d chains, longest %0d flops, %0d shift cycles of %0d ns",
             CHAINS, longest, cycles, int'(PERIOD / 1ns));

    // Shift every chain at once
    // Every clock runs in phase. Scan data changes in the low phase, after
    // the falling edge, so a flop on either edge takes one bit a cycle.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      core_clk = 1'b1;
      pclk = 1'b1;
      sample_clk = 1'b1;
      #(FALL_AT);
      core_clk = 1'b0;
      pclk = 1'b0;
      sample_clk = 1'b0;
      #(STROBE_AT - FALL_AT);
      observed.push_back(scan_out);
      #(DRIVE_AT - STROBE_AT);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD - DRIVE_AT);

      // Report each chain as its window closes
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_LENGTH[chain] + PATTERN_CYCLES == cycle + 1) begin
          check_chain(chain);
        end
      end
    end

    if (checked_chains != CHAINS) begin
      $display("scan_shift_tb: FAIL, %0d of %0d chains checked", checked_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    if (failed_chains != 0) begin
      $display("scan_shift_tb: FAIL, %0d of %0d chains broken", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan_shift_tb: PASS, %0d chains shift their length exactly", CHAINS);
    $finish;
  end

endmodule
