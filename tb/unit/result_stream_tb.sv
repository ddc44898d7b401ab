// Result stream unit testbench
`timescale 1ns/1ps

module result_stream_tb;

  localparam real HALF_PERIOD = 6.329;
  localparam int CYCLES = 20000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        pkt_req [3];
  logic [2:0]  pkt_len [3];
  logic [31:0] pkt_word [3][4];
  logic        pkt_ack [3];
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_last;
  logic        result_ready = 1'b0;
  logic [15:0] drop_count;

  always #(HALF_PERIOD) clk = ~clk;

  result_stream dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sched_pkt_req   (pkt_req[0]),
    .sched_pkt_len   (pkt_len[0]),
    .sched_pkt_word0 (pkt_word[0][0]),
    .sched_pkt_word1 (pkt_word[0][1]),
    .sched_pkt_word2 (pkt_word[0][2]),
    .sched_pkt_word3 (pkt_word[0][3]),
    .sched_pkt_ack   (pkt_ack[0]),
    .det_pkt_req     (pkt_req[1]),
    .det_pkt_len     (pkt_len[1]),
    .det_pkt_word0   (pkt_word[1][0]),
    .det_pkt_word1   (pkt_word[1][1]),
    .det_pkt_word2   (pkt_word[1][2]),
    .det_pkt_word3   (pkt_word[1][3]),
    .det_pkt_ack     (pkt_ack[1]),
    .filt_pkt_req    (pkt_req[2]),
    .filt_pkt_len    (pkt_len[2]),
    .filt_pkt_word0  (pkt_word[2][0]),
    .filt_pkt_word1  (pkt_word[2][1]),
    .filt_pkt_word2  (pkt_word[2][2]),
    .filt_pkt_word3  (pkt_word[2][3]),
    .filt_pkt_ack    (pkt_ack[2]),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_last     (result_last),
    .result_ready    (result_ready),
    .drop_count      (drop_count)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // History of requests and transfers by cycle
  logic [2:0] req_at [CYCLES + 100];
  int         moved_before [CYCLES + 100];
  int         moved = 0;
  int         taken_words = 0;
  int         drops = 0;
  int         taken = 0;
  int         sequence_number = 0;

  // Expected and observed words
  logic [32:0] expected [$];
  logic [32:0] observed [$];

  // Back-pressure phases: free, stalled, random
  int phase_left = 0;
  int phase = 0;
  int ready_percent = 100;
  bit in_reset = 1'b0;

  // Port hold check
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [32:0] last_word;

  initial begin
    for (int s = 0; s < 3; s++) begin
      pkt_req[s] = 1'b0;
      pkt_len[s] = 3'd2;
      for (int w = 0; w < 4; w++) begin
        pkt_word[s][w] = '0;
      end
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("result_stream_tb: %0d cycles of traffic with back-pressure", CYCLES);

    while (cycle < CYCLES) begin
      @(posedge clk);
      #1;
      cycle++;
      drive();
      @(negedge clk);
      check();
    end

    // Drain
    repeat (60) begin
      @(posedge clk);
      #1;
      cycle++;
      result_ready = 1'b1;
      @(negedge clk);
      check();
    end
    if (expected.size() != 0 || observed.size() != 0) begin
      fail($sformatf("%0d words missing, %0d words extra", expected.size(), observed.size()));
    end
    if (drop_count !== 16'(drops)) begin
      fail($sformatf("drop count %0d, expected %0d", drop_count, drops));
    end
    $display("result_stream_tb: %0d packets taken, %0d dropped, %0d words out", taken, drops, moved);
    if (errors == 0 && taken > 500 && drops > 50) begin
      $display("PASS result_stream_tb");
    end else begin
      $display("FAIL result_stream_tb: %0d errors", errors);
      $fatal(1, "result_stream_tb failed");
    end
    $finish;
  end

  // Offer packets and move the ready phases
  task automatic drive();
    if (phase_left == 0) begin
      phase = $urandom_range(0, 2);
      phase_left = $urandom_range(20, 200);
      ready_percent = (phase == 0) ? 100 : (phase == 1) ? 0 : 50;
    end
    phase_left--;
    result_ready = ($urandom_range(1, 100) <= ready_percent);

    // Core reset in mid-traffic twice
    if (cycle == 7000 || cycle == 13000) begin
      rst_n = 1'b0;
      in_reset = 1'b1;
      for (int s = 0; s < 3; s++) begin
        pkt_req[s] = 1'b0;
      end
      expected.delete();
      observed.delete();
      drops = 0;
      taken_words = 0;
      moved = 0;
      $display("result_stream_tb: core reset at cycle %0d", cycle);
    end else if (in_reset) begin
      rst_n = 1'b1;
      in_reset = 1'b0;
    end

    for (int s = 0; s < 3; s++) begin
      if (!pkt_req[s] && !in_reset && $urandom_range(0, 99) < 8) begin
        pkt_req[s] = 1'b1;
        pkt_len[s] = (s == 1) ? 3'd4 : 3'd2;
        pkt_word[s][0] = {4'(s + 1), 12'd0, 16'(sequence_number)};
        sequence_number++;
        for (int w = 1; w < 4; w++) begin
          pkt_word[s][w] = $urandom;
        end
      end
    end
  endtask

  task automatic collect();
    if (result_valid && result_ready) begin
      observed.push_back({result_last, result_data});
      moved++;
    end
  endtask

  task automatic compare();
    while (expected.size() > 0 && observed.size() > 0) begin
      logic [32:0] want;
      logic [32:0] got;
      want = expected.pop_front();
      got = observed.pop_front();
      if (want !== got) begin
        fail($sformatf("word %h, expected %h", got, want));
      end
    end
  endtask

  // Check acknowledges, drops and the port
  task automatic check();
    int decision;
    int held;
    int len;
    bit dropped;

    req_at[cycle] = {pkt_req[2], pkt_req[1], pkt_req[0]};
    moved_before[cycle] = moved;

    if (!rst_n) begin
      if (result_valid !== 1'b0) begin
        fail("result_valid high in reset");
      end
      last_valid = 1'b0;
      return;
    end

    // Port holds while stalled
    if (last_valid && !last_ready && (!result_valid || {result_last, result_data} !== last_word)) begin
      fail("port changed while stalled");
    end
    last_valid = result_valid;
    last_ready = result_ready;
    last_word  = {result_last, result_data};

    collect();

    for (int s = 0; s < 3; s++) begin
      if (pkt_ack[s] === 1'b1) begin
        len = int'(pkt_len[s]);
        if (!pkt_req[s]) begin
          fail($sformatf("acknowledge to source %0d without a request", s));
        end
        dropped = (int'(drop_count) == drops + 1);
        if (dropped) begin
          decision = cycle - 1;
          drops++;
        end else begin
          decision = cycle - len;
          taken++;
        end
        held = taken_words - moved_before[decision];
        if (dropped && held + len <= 16) begin
          fail($sformatf("packet of source %0d dropped with %0d words held", s, held));
        end
        if (!dropped) begin
          if (held + len > 16) begin
            fail($sformatf("packet of source %0d taken with %0d words held", s, held));
          end
          for (int w = 0; w < len; w++) begin
            expected.push_back({w == len - 1, pkt_word[s][w]});
          end
          taken_words += len;
        end
        for (int higher = 0; higher < s; higher++) begin
          if (req_at[decision][higher]) begin
            fail($sformatf("source %0d served ahead of source %0d", s, higher));
          end
        end
        pkt_req[s] = 1'b0;
      end
    end
    if (drop_count !== 16'(drops)) begin
      fail($sformatf("drop count %0d, expected %0d", drop_count, drops));
      drops = int'(drop_count);
    end

    compare();
  endtask

endmodule
