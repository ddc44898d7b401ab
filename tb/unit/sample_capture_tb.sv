// Sample capture bench
`timescale 1ns/1ps

module sample_capture_tb;

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #122.19 clk = ~clk;

  logic        sample_valid = 1'b0;
  logic [1:0]  sample_i     = '0;
  logic [1:0]  sample_q     = '0;
  logic        cfg_capture  = 1'b0;
  logic        owned_buffer = 1'b0;
  logic [1:0]  smp_wr_en;
  logic [8:0]  smp_wr_addr;
  logic [31:0] smp_wr_data;
  logic        block_toggle;
  logic        block_index;
  logic        sample_in_reset;

  sample_capture u_capture (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sample_valid    (sample_valid),
    .sample_i        (sample_i),
    .sample_q        (sample_q),
    .cfg_capture     (cfg_capture),
    .owned_buffer    (owned_buffer),
    .smp_wr_en       (smp_wr_en),
    .smp_wr_addr     (smp_wr_addr),
    .smp_wr_data     (smp_wr_data),
    .block_toggle    (block_toggle),
    .block_index     (block_index),
    .sample_in_reset (sample_in_reset)
  );

  // Expected words from the samples that were taken
  logic [31:0] memory [2][512];
  logic [3:0]  taken [$];
  int          errors = 0;
  int          writes = 0;
  int          toggles = 0;
  logic        last_toggle = 1'b0;

  always @(posedge clk) begin
    if (!u_capture.capture) begin
      taken.delete();
    end
    if (rst_n && u_capture.take) begin
      taken.push_back({sample_q, sample_i});
    end
    if (rst_n && |smp_wr_en) begin
      logic [31:0] expected;
      for (int j = 0; j < 8; j++) begin
        expected[4*j +: 4] = taken.pop_front();
      end
      if (smp_wr_en == 2'b11 || expected != smp_wr_data) begin
        $display("ERROR write %0d: enables %b data %h, expected %h", writes, smp_wr_en, smp_wr_data, expected);
        errors++;
      end
      memory[smp_wr_en[1]][smp_wr_addr] = smp_wr_data;
      writes++;
    end
    if (block_toggle != last_toggle) begin
      toggles++;
      last_toggle = block_toggle;
    end
  end

  task automatic run_samples(input int count, input bit gaps);
    for (int n = 0; n < count; n++) begin
      @(posedge clk);
      #1;
      sample_valid = gaps ? 1'($urandom) : 1'b1;
      sample_i     = 2'($urandom);
      sample_q     = 2'($urandom);
    end
    @(posedge clk);
    #1;
    sample_valid = 1'b0;
  endtask

  task automatic expect_start(input int buffer, input string why);
    fork
      begin
        wait (|smp_wr_en);
        if (!smp_wr_en[buffer] || smp_wr_addr != 0) begin
          $display("ERROR %s: first write to buffer enables %b address %0d, expected buffer %0d word 0",
                   why, smp_wr_en, smp_wr_addr, buffer);
          errors++;
        end else begin
          $display("%s: capture starts at word 0 of buffer %0d", why, buffer);
        end
      end
    join_none
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    #1;
    if (sample_in_reset !== 1'b1) begin
      $display("ERROR in-reset status low during reset");
      errors++;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (sample_in_reset !== 1'b0) begin
      $display("ERROR in-reset status still high after release");
      errors++;
    end

    // Start with the core owning buffer 1
    owned_buffer = 1'b1;
    cfg_capture  = 1'b1;
    repeat (3) @(posedge clk);
    expect_start(0, "after reset with buffer 1 owned");
    run_samples(4096 * 2 + 100, 1'b0);
    $display("toggles %0d, block index %0d", toggles, block_index);
    if (toggles != 2 || block_index != 1'b1) begin
      $display("ERROR expected two blocks, the last in buffer 1");
      errors++;
    end

    // Disable and restart with the core owning buffer 0
    cfg_capture  = 1'b0;
    owned_buffer = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    cfg_capture = 1'b1;
    repeat (3) @(posedge clk);
    expect_start(1, "after a disable with buffer 0 owned");
    run_samples(4096 * 2 + 30, 1'b1);
    $display("toggles %0d, block index %0d", toggles, block_index);

    // Sample reset in mid-block
    #1;
    rst_n = 1'b0;
    #1;
    if (sample_in_reset !== 1'b1) begin
      $display("ERROR in-reset status low in reset");
      errors++;
    end
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    taken.delete();
    owned_buffer = 1'b1;
    expect_start(0, "after a sample reset with buffer 1 owned");
    run_samples(4096 + 10, 1'b0);

    repeat (5) @(posedge clk);
    if (errors == 0 && writes > 2000) begin
      $display("PASS sample_capture_tb: %0d words written as packed, %0d block toggles", writes, toggles);
    end else begin
      $display("FAIL sample_capture_tb: %0d errors, %0d writes", errors, writes);
      $error("sample_capture_tb failed");
    end
    $finish;
  end

endmodule
