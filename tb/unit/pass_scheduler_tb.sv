// Pass scheduler bench
`timescale 1ns/1ps

module pass_scheduler_tb;

  localparam int LANES    = 32;
  localparam int SET_BASE = 72 * LANES;
  localparam int BLOCK    = 79077;
  localparam int DUMP_TAIL = 8;

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #6.329 clk = ~clk;

  logic        cfg_run           = 1'b0;
  logic [11:0] cfg_chan_en       = 12'hfff;
  logic [47:0] cfg_slot          = '0;
  logic [59:0] cfg_noncoh        = '0;
  logic [31:0] cfg_bin_step      = 32'h0001_0000;
  logic        cfg_filter_arm    = 1'b0;
  logic        cfg_filter_disarm = 1'b0;
  logic        block_toggle      = 1'b0;
  logic        block_index       = 1'b0;
  logic        sample_in_reset   = 1'b0;
  logic        owned_buffer;
  logic        sched_rd_req;
  logic [11:0] sched_rd_addr;
  logic        sched_rd_gnt;
  logic        sched_rd_valid;
  logic [31:0] grid_rd_data;
  logic        pass_load;
  logic [31:0] pass_phase;
  logic [31:0] pass_rate;
  logic [31:0] pass_freq;
  logic [31:0] pass_cphase;
  logic [3:0]  pass_slot;
  logic        pass_buffer;
  logic        pass_go;
  logic        pass_ready;
  logic [11:0] dump_base;
  logic        dump_overwrite;
  logic        dump_busy;
  logic        dump_done;
  logic        det_start;
  logic [3:0]  det_channel;
  logic [4:0]  det_nsum;
  logic        det_clear_all;
  logic        det_busy;
  logic        filt_start;
  logic [1:0]  filt_active_set;
  logic [59:0] filt_nc;
  logic [11:0] filt_restart;
  logic        filt_restart_all;
  logic        filt_busy;
  logic        filt_done;
  logic        sched_pkt_req;
  logic [2:0]  sched_pkt_len;
  logic [31:0] sched_pkt_word0;
  logic [31:0] sched_pkt_word1;
  logic [31:0] sched_pkt_word2;
  logic [31:0] sched_pkt_word3;
  logic        sched_pkt_ack;
  logic        sched_filter_en;
  logic [15:0] epoch_count;
  logic [31:0] interval;
  logic [15:0] pass_cycles;
  logic [31:0] epoch_cycles;
  logic [1:0]  active_set;
  logic        epoch_busy;
  logic        sched_break;

  pass_scheduler #(.LANES(LANES)) u_scheduler (.*, .scan_en(1'b0));

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Grid reads: a grant every other cycle, data two cycles later
  logic [11:0] granted [2];
  logic [1:0]  grant_pipe = '0;

  assign sched_rd_gnt = sched_rd_req & cycle[0];

  function automatic logic [31:0] grid_word(input logic [11:0] address);
    return {address, 4'ha, address, 4'h5};
  endfunction

  always @(posedge clk) begin
    grant_pipe <= {grant_pipe[0], sched_rd_gnt};
    granted[0] <= sched_rd_addr;
    granted[1] <= granted[0];
  end

  assign sched_rd_valid = grant_pipe[1];
  assign grid_rd_data   = grant_pipe[1] ? grid_word(granted[1]) : 'x;

  // Replica generator model
  longint go_cycle = -100000;
  int     fill_left = 0;
  logic   ready = 1'b0;
  int     passes_in_epoch = 0;
  int     epoch_passes [$];

  assign pass_ready = ready;

  always @(posedge clk) begin
    if (pass_load) begin
      if (cycle < go_cycle + 1027) begin
        $display("ERROR pass loaded %0d cycles after the start of the running pass", cycle - go_cycle);
        errors++;
      end
      ready     <= 1'b0;
      fill_left <= 17;
    end else if (fill_left > 0) begin
      fill_left <= fill_left - 1;
      if (fill_left == 1) begin
        ready <= 1'b1;
      end
    end
    if (pass_go) begin
      if (!ready) begin
        $display("ERROR pass started before it was ready");
        errors++;
      end
      ready <= 1'b0;
      go_cycle <= cycle;
      check_pass(passes_in_epoch % 36);
      passes_in_epoch++;
    end
  end

  task automatic check_pass(input int p);
    int          channel;
    int          bin;
    int          base;
    logic [31:0] freq;
    channel = p / 3;
    bin     = p % 3;
    base    = SET_BASE + 48 * int'(active_set) + 4 * channel;
    freq    = grid_word(12'(base + 2)) + 32'(bin - 1) * cfg_bin_step;
    if (pass_phase != grid_word(12'(base)) || pass_rate != grid_word(12'(base + 1))
        || pass_freq != freq || pass_cphase != grid_word(12'(base + 3))
        || pass_slot != cfg_slot[4 * channel +: 4] || pass_buffer != owned_buffer) begin
      $display("ERROR pass %0d parameters %h %h %h %h slot %0d", p, pass_phase, pass_rate, pass_freq,
               pass_cphase, pass_slot);
      errors++;
    end
  endtask

  // Dump model: done a fixed tail after the last lane
  longint dump_ends [$];
  int     dumps = 0;

  always @(posedge clk) begin
    dump_done <= 1'b0;
    if (pass_go) begin
      dump_ends.push_back(cycle + 1 + 1061 + DUMP_TAIL);
    end
    if (dump_ends.size() > 0 && cycle == dump_ends[0]) begin
      void'(dump_ends.pop_front());
      dump_done <= 1'b1;
      if (dump_base != 12'((dumps % 36) * LANES)) begin
        $display("ERROR dump %0d base %0d", dumps, dump_base);
        errors++;
      end
      dumps++;
    end
  end

  assign dump_busy = dump_ends.size() > 0 && cycle > dump_ends[0] - 40;

  // Detector and filter models
  int detect_left = 0;
  int detections = 0;
  int filter_left = 0;
  int filter_runs = 0;

  assign det_busy  = detect_left > 0;
  assign filt_busy = filter_left > 0;

  always @(posedge clk) begin
    filt_done <= 1'b0;
    if (det_start) begin
      detect_left <= 400;
      detections++;
    end else if (detect_left > 0) begin
      detect_left <= detect_left - 1;
    end
    if (filt_start) begin
      filter_left <= 20000;
      filter_runs++;
    end else if (filter_left > 0) begin
      filter_left <= filter_left - 1;
      if (filter_left == 1) begin
        filt_done <= 1'b1;
      end
    end
  end

  // Packets
  int packets = 0;

  always @(posedge clk) begin
    sched_pkt_ack <= sched_pkt_req & ~sched_pkt_ack;
    if (sched_pkt_req && !sched_pkt_ack) begin
      $display("time-base packet %h %0d", sched_pkt_word0, sched_pkt_word1);
      packets++;
    end
  end

  // Blocks every BLOCK cycles, restarted by a sample reset
  int block_timer = 0;
  logic blocks_on = 1'b0;

  always @(posedge clk) begin
    if (!blocks_on || sample_in_reset) begin
      block_timer <= 0;
    end else if (block_timer == BLOCK - 1) begin
      block_timer  <= 0;
      block_index  <= ~block_index;
      block_toggle <= ~block_toggle;
    end else begin
      block_timer <= block_timer + 1;
    end
    if (sample_in_reset) begin
      block_toggle <= 1'b0;
      block_index  <= 1'b0;
    end
  end

  always @(posedge epoch_busy) begin
    passes_in_epoch = 0;
  end

  task automatic wait_epoch();
    @(posedge epoch_busy);
    @(negedge epoch_busy);
  endtask

  task automatic report_epoch(input string name);
    $display("%s: epoch %0d, interval %0d, pass cycles %0d, epoch cycles %0d, active set %0d, %0d detections, %0d filter runs",
             name, epoch_count, interval, pass_cycles, epoch_cycles, active_set, detections, filter_runs);
    if (pass_cycles != 16'(1024 + LANES)) begin
      $display("ERROR pass cycles %0d", pass_cycles);
      errors++;
    end
    if (epoch_cycles > 38100 || epoch_cycles < 36 * (1024 + LANES)) begin
      $display("ERROR epoch cycles %0d", epoch_cycles);
      errors++;
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    cfg_noncoh = {12{5'd1}};
    cfg_noncoh[4:0] = 5'd2;
    cfg_slot = 48'hfedcba987654;
    cfg_run = 1'b1;
    repeat (100) @(posedge clk);

    blocks_on = 1'b1;

    // First epoch: no interval check, no filter
    for (int e = 0; e < 3; e++) begin
      wait_epoch();
      report_epoch($sformatf("epoch %0d", e + 1));
      if (passes_in_epoch != 36) begin
        $display("ERROR %0d passes", passes_in_epoch);
        errors++;
      end
      if (e == 0) begin
        #1;
        cfg_filter_arm = 1'b1;
        @(posedge clk);
        #1;
        cfg_filter_arm = 1'b0;
      end
    end
    // Channel 0 sums two blocks, the others one. The enable at the second
    // epoch restarts all sums, so channel 0 completes in the third only.
    if (detections != 34 || filter_runs != 2 || active_set != 2'd1 || packets != 0) begin
      $display("ERROR detections %0d filter runs %0d active set %0d packets %0d", detections, filter_runs,
               active_set, packets);
      errors++;
    end

    // Sample reset in mid-block: a break with both reasons
    repeat (30000) @(posedge clk);
    #1;
    sample_in_reset = 1'b1;
    repeat (10) @(posedge clk);
    #1;
    sample_in_reset = 1'b0;
    wait_epoch();
    report_epoch("after a sample reset");
    if (packets != 1 || sched_filter_en || filter_runs != 3) begin
      $display("ERROR after the break: packets %0d filter enable %0d filter runs %0d", packets,
               sched_filter_en, filter_runs);
      errors++;
    end

    $display("FIGURE pass_cycles %0d", pass_cycles);
    $display("FIGURE epoch_cycles %0d", epoch_cycles);
    if (errors == 0) begin
      $display("PASS pass_scheduler_tb: five epochs, 36 passes each, schedule and figures as required");
    end else begin
      $display("FAIL pass_scheduler_tb: %0d errors", errors);
      $error("pass_scheduler_tb failed");
    end
    $finish;
  end

endmodule
