// fma32 unit testbench

`timescale 1ns / 1ps

module fma32_tb;

  localparam int MAX_VECTORS = 262144;
  localparam int LATENCY = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid;
  logic [2:0] in_op;
  logic in_negate;
  logic [4:0] in_shift;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [19:0] in_tag;
  logic out_valid;
  logic [31:0] out_result;
  logic [3:0] out_flags;
  logic [19:0] out_tag;

  logic [159:0] vectors [MAX_VECTORS];
  int vector_count;
  int checked;
  int errors;
  int issue_cycle [MAX_VECTORS];
  int cycle;
  int expected_next;

  always #5 clk = ~clk;

  fma32 #(.TAG_WIDTH(20)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_op      (in_op),
    .in_negate  (in_negate),
    .in_shift   (in_shift),
    .in_a       (in_a),
    .in_b       (in_b),
    .in_c       (in_c),
    .in_tag     (in_tag),
    .out_valid  (out_valid),
    .out_result (out_result),
    .out_flags  (out_flags),
    .out_tag    (out_tag)
  );

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check results
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      logic [159:0] vector;
      vector = vectors[out_tag];
      if (int'(out_tag) != expected_next) begin
        errors++;
        $display("ERROR out of order: tag %0d, expected %0d", out_tag, expected_next);
      end
      if (cycle - issue_cycle[out_tag] != LATENCY) begin
        errors++;
        $display("ERROR latency %0d for vector %0d", cycle - issue_cycle[out_tag], out_tag);
      end
      if (out_result !== vector[47:16] || out_flags !== vector[15:12]) begin
        errors++;
        if (errors <= 20) begin
          $display("ERROR vector %0d op %0d neg %0d shift %0d a %08h b %08h c %08h: got %08h flags %h, expected %08h flags %h",
                   out_tag, vector[159:156], vector[155:152], vector[151:144], vector[143:112],
                   vector[111:80], vector[79:48], out_result, out_flags, vector[47:16],
                   vector[15:12]);
        end
      end
      checked++;
      expected_next = int'(out_tag) + 1;
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "fma32_vectors.hex";
    end
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][159:156] != 4'hF) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $fatal(1, "FAIL: no vectors read from %s", path);
    end
    $display("fma32_tb: %0d vectors from %s", vector_count, path);
    cycle = 0;
    checked = 0;
    errors = 0;
    expected_next = 0;
    in_valid = 1'b0;
    in_op = '0;
    in_negate = 1'b0;
    in_shift = '0;
    in_a = '0;
    in_b = '0;
    in_c = '0;
    in_tag = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Issue every cycle, with a gap now and then
    for (int i = 0; i < vector_count; i++) begin
      @(posedge clk);
      #1;
      if ((i % 97) == 13) begin
        in_valid = 1'b0;
        @(posedge clk);
        #1;
      end
      in_valid = 1'b1;
      in_op = vectors[i][158:156];
      in_negate = vectors[i][152];
      in_shift = vectors[i][148:144];
      in_a = vectors[i][143:112];
      in_b = vectors[i][111:80];
      in_c = vectors[i][79:48];
      in_tag = 20'(i);
      issue_cycle[i] = cycle;
      if ((i % 10000) == 0) begin
        $display("fma32_tb: issued %0d", i);
      end
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
    repeat (LATENCY + 4) @(posedge clk);

    if (checked != vector_count) begin
      errors++;
      $display("ERROR checked %0d of %0d vectors", checked, vector_count);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: fma32_tb %0d errors in %0d vectors", errors, checked);
    end
    $display("PASS: fma32_tb %0d vectors, latency %0d", checked, LATENCY);
    $finish;
  end

endmodule
