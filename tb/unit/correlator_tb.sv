// Replica generator and correlator array bench
`timescale 1ns/1ps

module correlator_tb;

  localparam int LANES = 32;
  localparam int HALF  = LANES / 2;
  localparam longint MODULUS = 64'd2046 << 32;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #6.329 clk = ~clk;

  // Pass interface
  logic        pass_load   = 1'b0;
  logic [31:0] pass_phase  = '0;
  logic [31:0] pass_rate   = '0;
  logic [31:0] pass_freq   = '0;
  logic [31:0] pass_cphase = '0;
  logic [3:0]  pass_slot   = '0;
  logic        pass_buffer = 1'b0;
  logic        pass_go     = 1'b0;
  logic        pass_ready;

  logic [1:0]  code_rd_en;
  logic [9:0]  code_rd_addr;
  logic [7:0]  code_rd_data0;
  logic [7:0]  code_rd_data1;
  logic [1:0]  smp_rd_en;
  logic [8:0]  smp_rd_addr;
  logic [31:0] smp_rd_data0;
  logic [31:0] smp_rd_data1;

  logic                  corr_valid;
  logic                  corr_first;
  logic [3:0][4:0]       corr_wi;
  logic [3:0][4:0]       corr_wq;
  logic [LANES-1:0][3:0] corr_code;
  logic                  dump_start;
  logic                  dump_valid;
  logic [17:0]           dump_i;
  logic [17:0]           dump_q;

  replica_generator #(.LANES(LANES)) u_replica (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pass_load     (pass_load),
    .pass_phase    (pass_phase),
    .pass_rate     (pass_rate),
    .pass_freq     (pass_freq),
    .pass_cphase   (pass_cphase),
    .pass_slot     (pass_slot),
    .pass_buffer   (pass_buffer),
    .pass_go       (pass_go),
    .pass_ready    (pass_ready),
    .code_rd_en    (code_rd_en),
    .code_rd_addr  (code_rd_addr),
    .code_rd_data0 (code_rd_data0),
    .code_rd_data1 (code_rd_data1),
    .smp_rd_en     (smp_rd_en),
    .smp_rd_addr   (smp_rd_addr),
    .smp_rd_data0  (smp_rd_data0),
    .smp_rd_data1  (smp_rd_data1),
    .corr_valid    (corr_valid),
    .corr_first    (corr_first),
    .corr_wi       (corr_wi),
    .corr_wq       (corr_wq),
    .corr_code     (corr_code),
    .dump_start    (dump_start)
  );

  correlator_array #(.LANES(LANES)) u_array (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .corr_valid (corr_valid),
    .corr_first (corr_first),
    .corr_wi    (corr_wi),
    .corr_wq    (corr_wq),
    .corr_code  (corr_code),
    .dump_start (dump_start),
    .dump_valid (dump_valid),
    .dump_i     (dump_i),
    .dump_q     (dump_q)
  );

  // Memories
  sram_1024x8 u_code_mem0 (
    .clk0 (clk), .cs0 (1'b0), .we0 (1'b0), .addr0 ('0), .wdata0 ('0), .rdata0 (),
    .clk1 (clk), .cs1 (code_rd_en[0]), .addr1 (code_rd_addr), .rdata1 (code_rd_data0)
  );

  sram_1024x8 u_code_mem1 (
    .clk0 (clk), .cs0 (1'b0), .we0 (1'b0), .addr0 ('0), .wdata0 ('0), .rdata0 (),
    .clk1 (clk), .cs1 (code_rd_en[1]), .addr1 (code_rd_addr), .rdata1 (code_rd_data1)
  );

  sram_512x32 u_sample_mem0 (
    .clk0 (clk), .cs0 (1'b0), .we0 (1'b0), .wmask0 ('0), .addr0 ('0), .wdata0 ('0), .rdata0 (),
    .clk1 (clk), .cs1 (smp_rd_en[0]), .addr1 (smp_rd_addr), .rdata1 (smp_rd_data0)
  );

  sram_512x32 u_sample_mem1 (
    .clk0 (clk), .cs0 (1'b0), .we0 (1'b0), .wmask0 ('0), .addr0 ('0), .wdata0 ('0), .rdata0 (),
    .clk1 (clk), .cs1 (smp_rd_en[1]), .addr1 (smp_rd_addr), .rdata1 (smp_rd_data1)
  );

  // Bench copies of the memory contents
  logic [7:0]  code_store [16][128];
  logic [31:0] sample_store [2][512];

  // Reference correlation from the specification's formulas
  function automatic int level(input logic [1:0] sample);
    int magnitude;
    magnitude = sample[0] ? 3 : 1;
    return sample[1] ? -magnitude : magnitude;
  endfunction

  function automatic void reference(
    input  logic [31:0] phase,
    input  logic [31:0] rate,
    input  logic [31:0] freq,
    input  logic [31:0] cphase,
    input  logic [3:0]  slot,
    input  logic        buffer,
    output int          ref_i [LANES],
    output int          ref_q [LANES]
  );
    longint      start;
    longint      code_phase;
    longint      half_chip;
    logic [31:0] carrier;
    int          cosine_table [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    int          sine_table [8]   = '{1, 2, 2, 1, -1, -2, -2, -1};
    int          sample_i;
    int          sample_q;
    int          wipe_i;
    int          wipe_q;
    int          octant;
    int          chip;
    int          replica;
    logic [31:0] word;
    for (int l = 0; l < LANES; l++) begin
      ref_i[l] = 0;
      ref_q[l] = 0;
    end
    start = ({32'd0, phase} << 11) % MODULUS;
    for (int k = 0; k < 4096; k++) begin
      code_phase = (start + longint'(k) * longint'({32'd0, rate})) % MODULUS;
      half_chip  = code_phase >> 32;
      carrier    = cphase + 32'(k) * freq;
      octant     = int'(carrier[31:29]);
      word       = sample_store[buffer][k / 8];
      sample_i   = level(word[4*(k%8) +: 2]);
      sample_q   = level(word[4*(k%8) + 2 +: 2]);
      wipe_i     = sample_i * cosine_table[octant] + sample_q * sine_table[octant];
      wipe_q     = sample_q * cosine_table[octant] - sample_i * sine_table[octant];
      for (int l = 0; l < LANES; l++) begin
        chip    = int'(((half_chip + l - HALF + 2046) % 2046) >> 1);
        replica = code_store[slot][chip / 8][chip % 8] ? -1 : 1;
        ref_i[l] += wipe_i * replica;
        ref_q[l] += wipe_q * replica;
      end
    end
  endfunction

  // Pass list
  typedef struct {
    logic [31:0] phase;
    logic [31:0] rate;
    logic [31:0] freq;
    logic [31:0] cphase;
    logic [3:0]  slot;
    logic        buffer;
  } pass_t;

  localparam int PASSES = 16;
  pass_t passes [PASSES];

  initial begin
    passes[0] = '{32'h0000_0000, 32'h8000_0000, 32'h0000_0000, 32'h0000_0000, 4'd0,  1'b0};
    passes[1] = '{32'h7fe1_2345, 32'h8000_1234, 32'h0123_4567, 32'h89ab_cdef, 4'd3,  1'b1};
    passes[2] = '{32'hffe0_0000, 32'h7c00_0000, 32'hfedc_ba98, 32'h1234_5678, 4'd9,  1'b0};
    passes[3] = '{32'hffc1_0000, 32'h8400_0000, 32'h00a0_0000, 32'hc000_0000, 4'd15, 1'b1};
    passes[4] = '{32'h0021_ffff, 32'he000_0000, 32'hff60_0000, 32'h4000_0000, 4'd8,  1'b0};
    passes[5] = '{32'h0000_1000, 32'h1000_0000, 32'h0000_1000, 32'h0000_0000, 4'd7,  1'b1};
    passes[6] = '{32'h3ff0_0000, 32'hffff_ffff, 32'h8000_0000, 32'hffff_ffff, 4'd1,  1'b0};
    passes[7] = '{32'h0010_0000, 32'h7fff_f000, 32'h0000_0fff, 32'h0000_0001, 4'd12, 1'b1};
    passes[8] = '{32'hffff_ffff, 32'h8000_0800, 32'hffff_f000, 32'h7fff_ffff, 4'd5,  1'b0};
    passes[9] = '{32'h0fe0_0000, 32'h0000_0000, 32'h0001_0000, 32'h2000_0000, 4'd10, 1'b1};
    for (int p = 10; p < PASSES; p++) begin
      passes[p] = '{$urandom, $urandom, $urandom, $urandom, 4'($urandom), 1'($urandom)};
    end
  end

  // Checks
  int errors = 0;
  int dumps  = 0;
  int record = 0;
  string record_name;
  int lane   = 0;
  int ref_i [PASSES][LANES];
  int ref_q [PASSES][LANES];
  longint go_cycle [PASSES];
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (rst_n && dump_valid) begin
      if (record != 0) begin
        $fdisplay(record, "lane %0d %0d %0d %0d", dumps, lane, $signed(dump_i), $signed(dump_q));
      end
      if ($signed(dump_i) != ref_i[dumps][lane] || $signed(dump_q) != ref_q[dumps][lane]) begin
        if (errors < 20) begin
          $display("ERROR pass %0d lane %0d: I %0d Q %0d, expected I %0d Q %0d", dumps, lane,
                   $signed(dump_i), $signed(dump_q), ref_i[dumps][lane], ref_q[dumps][lane]);
        end
        errors++;
      end
      lane++;
      if (lane == LANES) begin
        $display("pass %0d dumped, %0d mismatches so far", dumps, errors);
        lane = 0;
        dumps++;
      end
    end
  end

  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic load_pass(input int p);
    @(posedge clk);
    #1;
    pass_load   = 1'b1;
    pass_phase  = passes[p].phase;
    pass_rate   = passes[p].rate;
    pass_freq   = passes[p].freq;
    pass_cphase = passes[p].cphase;
    pass_slot   = passes[p].slot;
    @(posedge clk);
    #1;
    pass_load = 1'b0;
  endtask

  task automatic go_pass(input int p);
    if (!pass_ready) begin
      $display("ERROR pass %0d not ready at its start", p);
      errors++;
    end
    pass_go     = 1'b1;
    pass_buffer = passes[p].buffer;
    go_cycle[p] = cycle;
    @(posedge clk);
    #1;
    pass_go = 1'b0;
  endtask

  initial begin
    for (int s = 0; s < 16; s++) begin
      for (int b = 0; b < 128; b++) begin
        code_store[s][b] = 8'($urandom);
        if (s < 8) begin
          u_code_mem0.u_macro.mem[128 * s + b] = code_store[s][b];
        end else begin
          u_code_mem1.u_macro.mem[128 * (s - 8) + b] = code_store[s][b];
        end
      end
    end
    for (int w = 0; w < 512; w++) begin
      sample_store[0][w] = $urandom;
      sample_store[1][w] = $urandom;
      u_sample_mem0.u_macro.mem[w] = sample_store[0][w];
      u_sample_mem1.u_macro.mem[w] = sample_store[1][w];
    end
    if ($value$plusargs("record=%s", record_name)) begin
      record = $fopen(record_name, "w");
      for (int s = 0; s < 16; s++) begin
        for (int b = 0; b < 128; b++) begin
          $fdisplay(record, "code %0d %0d %0d", s, b, code_store[s][b]);
        end
      end
      for (int b = 0; b < 2; b++) begin
        for (int w = 0; w < 512; w++) begin
          $fdisplay(record, "word %0d %0d %0d", b, w, sample_store[b][w]);
        end
      end
      for (int p = 0; p < PASSES; p++) begin
        $fdisplay(record, "pass %0d %0d %0d %0d %0d %0d %0d", p, passes[p].phase, passes[p].rate,
                  passes[p].freq, passes[p].cphase, passes[p].slot, passes[p].buffer);
      end
    end
    $display("computing reference sums");
    for (int p = 0; p < PASSES; p++) begin
      reference(passes[p].phase, passes[p].rate, passes[p].freq, passes[p].cphase,
                passes[p].slot, passes[p].buffer, ref_i[p], ref_q[p]);
    end

    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // First pass from idle, then the others at the scheduler's timing
    load_pass(0);
    wait (pass_ready);
    repeat (5) @(posedge clk);
    #1;
    go_pass(0);
    for (int p = 1; p < PASSES; p++) begin
      wait_cycle(go_cycle[p - 1] + 1029);
      load_pass(p);
      wait_cycle(go_cycle[p - 1] + 1056);
      go_pass(p);
      if (go_cycle[p] - go_cycle[p - 1] != 1056) begin
        $display("ERROR pass period %0d", go_cycle[p] - go_cycle[p - 1]);
        errors++;
      end
    end
    while (dumps < PASSES) @(posedge clk);
    repeat (10) @(posedge clk);
    $display("FIGURE pass_cycles %0d", go_cycle[1] - go_cycle[0]);
    if (record != 0) begin
      $fclose(record);
    end
    if (errors == 0) begin
      $display("PASS correlator_tb: %0d passes, %0d lanes each, every I and Q as the reference", PASSES, LANES);
    end else begin
      $display("FAIL correlator_tb: %0d mismatches", errors);
      $error("correlator_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL correlator_tb: timeout");
    $error("timeout");
    $finish;
  end

endmodule
