// kalman_filter unit testbench

`timescale 1ns / 1ps

module kalman_filter_tb;

  localparam int LANES = 32;
  localparam int SET_BASE = 72 * LANES;
  localparam int GRID_SPAN = 168;
  localparam int TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Case file
  logic [31:0] case_words [1024];

  // DUT ports
  logic [31:0]  cfg_dt;
  logic [31:0]  cfg_r_code;
  logic [31:0]  cfg_r_dopp;
  logic [255:0] cfg_q;
  logic [31:0]  cfg_bin_step;
  logic         filt_start;
  logic [1:0]   filt_active_set;
  logic [59:0]  filt_nc;
  logic [11:0]  filt_restart;
  logic         filt_restart_all;
  logic [7:0]   epoch_count;
  logic         filt_busy;
  logic         filt_done;
  logic [11:0]  meas_flags;
  logic [3:0]   meas_sel;
  logic [31:0]  meas_code;
  logic [31:0]  meas_dopp;
  logic [4:0]   meas_nsum;
  logic [11:0]  meas_clear;
  logic         cov_rd_en;
  logic [7:0]   cov_rd_addr;
  logic [31:0]  cov_rd_data;
  logic         cov_wr_en;
  logic [7:0]   cov_wr_addr;
  logic [31:0]  cov_wr_data;
  logic         filt_rd_req;
  logic [11:0]  filt_rd_addr;
  logic         filt_rd_gnt;
  logic         filt_rd_valid;
  logic [31:0]  grid_rd_data;
  logic         filt_wr_req;
  logic [11:0]  filt_wr_addr;
  logic [31:0]  filt_wr_data;
  logic         filt_wr_gnt;
  logic         filt_pkt_req;
  logic [2:0]   filt_pkt_len;
  logic [31:0]  filt_pkt_word0;
  logic [31:0]  filt_pkt_word1;
  logic [31:0]  filt_pkt_word2;
  logic [31:0]  filt_pkt_word3;
  logic         filt_pkt_ack;
  logic [15:0]  skip_count;
  logic [4:0]   update_count;
  logic [3:0]   fma_flags;
  logic [3:0]   fma_flags_clear;
  logic [31:0]  filter_cycles;

  kalman_filter #(.LANES(LANES)) dut (.*, .scan_en(1'b0));

  // Covariance store: read data two cycles after the address
  logic [31:0] cov [256];
  logic [31:0] cov_stage;
  int errors;

  always @(posedge clk) begin
    if (cov_rd_en) begin
      cov_stage <= cov[cov_rd_addr];
    end
    cov_rd_data <= cov_stage;
    if (cov_wr_en) begin
      cov[cov_wr_addr] <= cov_wr_data;
    end
    if (cov_rd_en && cov_wr_en && (cov_rd_addr == cov_wr_addr)) begin
      errors++;
      $display("ERROR read and write of covariance word %0d in one cycle", cov_rd_addr);
    end
    if (cov_rd_en && !filt_busy) begin
      errors++;
      $display("ERROR covariance read while the filter is not busy");
    end
  end

  // Grid port with random grants
  logic [31:0] grid [4096];
  logic [11:0] grant_addr [3];
  logic [2:0]  grant_valid;
  int unsigned lfsr = 32'h1234_5678;

  always @(posedge clk) begin
    lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  end

  assign filt_rd_gnt = filt_rd_req && lfsr[3];
  assign filt_wr_gnt = filt_wr_req && lfsr[7];

  always @(posedge clk) begin
    grant_valid <= {grant_valid[1:0], filt_rd_gnt};
    grant_addr[1] <= filt_rd_addr;
    grant_addr[2] <= grant_addr[1];
    if (filt_wr_gnt) begin
      grid[filt_wr_addr] <= filt_wr_data;
    end
  end

  assign filt_rd_valid = grant_valid[1];
  assign grid_rd_data = grant_valid[1] ? grid[grant_addr[2]] : 32'hDEAD_BEEF;

  // Detector measurement buffer
  always_comb begin
    meas_code = case_words[443 + int'(meas_sel)];
    meas_dopp = case_words[455 + int'(meas_sel)];
    meas_nsum = 5'(case_words[467 + int'(meas_sel)]);
  end

  always @(posedge clk) begin
    if (rst_n) begin
      meas_flags <= meas_flags & ~meas_clear;
    end
  end

  // Result stream: take the packet a few cycles after the request
  int packet_wait;
  int packets;
  logic [31:0] packet_word0;

  always @(posedge clk) begin
    filt_pkt_ack <= 1'b0;
    if (filt_pkt_req && !filt_pkt_ack) begin
      packet_wait <= packet_wait + 1;
      if (packet_wait == 3) begin
        filt_pkt_ack <= 1'b1;
        packet_wait <= 0;
        packets <= packets + 1;
        packet_word0 <= filt_pkt_word0;
        if (filt_pkt_len != 3'd2) begin
          errors++;
          $display("ERROR packet length %0d", filt_pkt_len);
        end
        if (filt_pkt_word1 != filter_cycles) begin
          errors++;
          $display("ERROR packet word 1 %0d, FILTER_CYCLES %0d", filt_pkt_word1, filter_cycles);
        end
      end
    end
  end

  // Trace of the arithmetic results on request
  int trace_cycle;

  always @(posedge clk) begin
    trace_cycle <= trace_cycle + 1;
    if ($test$plusargs("trace") && dut.fma_out_valid) begin
      $display("trace %0d tag %06h result %08h flags %h", trace_cycle, dut.fma_out_tag,
               dut.fma_out_result, dut.fma_out_flags);
    end
  end

  task automatic compare(input string name, input int index, input logic [31:0] got,
                         input logic [31:0] expected);
    if (got !== expected) begin
      errors++;
      if (errors <= 30) begin
        $display("ERROR %s %0d: got %08h, expected %08h", name, index, got, expected);
      end
    end
  endtask

  initial begin
    string path;
    int cycles;
    if (!$value$plusargs("case=%s", path)) begin
      path = "kalman_case.hex";
    end
    $readmemh(path, case_words);
    errors = 0;
    trace_cycle = 0;
    packets = 0;
    packet_wait = 0;
    grant_valid = '0;
    for (int i = 0; i < 256; i++) begin
      cov[i] = case_words[i];
    end
    for (int i = 0; i < 4096; i++) begin
      grid[i] = 32'hBAD0_0000 + i;
    end
    for (int i = 0; i < GRID_SPAN; i++) begin
      grid[SET_BASE + i] = case_words[256 + i];
    end
    cfg_dt = case_words[424];
    cfg_r_code = case_words[425];
    cfg_r_dopp = case_words[426];
    cfg_bin_step = case_words[427];
    for (int i = 0; i < 8; i++) begin
      cfg_q[32 * i +: 32] = case_words[428 + i];
    end
    meas_flags = case_words[436][11:0];
    filt_active_set = case_words[437][1:0];
    filt_nc = {case_words[439][27:0], case_words[438]};
    filt_restart = case_words[440][11:0];
    filt_restart_all = case_words[441][0];
    epoch_count = case_words[442][7:0];
    filt_start = 1'b0;
    fma_flags_clear = '0;
    $display("kalman_filter_tb: case %s, flags %03h, active set %0d", path, meas_flags,
             filt_active_set);

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1 filt_start = 1'b1;
    @(posedge clk);
    #1 filt_start = 1'b0;

    // Run to the end
    cycles = 0;
    while (!filt_done && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
      if ((cycles % 2000) == 0) begin
        $display("kalman_filter_tb: cycle %0d, phase %0d", cycles, dut.phase);
      end
    end
    if (!filt_done) begin
      $fatal(1, "FAIL: kalman_filter_tb no filt_done after %0d cycles", TIMEOUT);
    end
    repeat (10) @(posedge clk);
    #1;

    // Compare
    for (int i = 0; i < 256; i++) begin
      compare("covariance word", i, cov[i], case_words[512 + i]);
    end
    for (int i = 0; i < GRID_SPAN; i++) begin
      compare("grid word", SET_BASE + i, grid[SET_BASE + i], case_words[768 + i]);
    end
    compare("packet word 0", 0, packet_word0, case_words[936]);
    compare("SKIP_COUNT", 0, 32'(skip_count), case_words[937]);
    compare("UPDATE_COUNT", 0, 32'(update_count), case_words[938]);
    compare("FMA_FLAGS", 0, 32'(fma_flags), case_words[939]);
    compare("new-measurement flags", 0, 32'(meas_flags), 32'd0);
    compare("packets", 0, 32'(packets), 32'd1);
    if (filt_busy) begin
      errors++;
      $display("ERROR filt_busy still set");
    end
    $display("FIGURE filter_cycles %0d", filter_cycles);
    if (errors != 0) begin
      $fatal(1, "FAIL: kalman_filter_tb %0d errors", errors);
    end
    $display("PASS: kalman_filter_tb %0d updates, %0d skipped, %0d cycles", update_count,
             skip_count, filter_cycles);
    $finish;
  end

endmodule
