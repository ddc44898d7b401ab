// Pass scheduler

module pass_scheduler #(
  parameter int LANES = 24
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Configuration
  input  logic                cfg_run,
  input  logic [11:0]         cfg_chan_en,
  input  logic [47:0]         cfg_slot,
  input  logic [59:0]         cfg_noncoh,
  input  logic [31:0]         cfg_bin_step,
  input  logic                cfg_filter_arm,
  input  logic                cfg_filter_disarm,

  // Sample domain
  input  logic                block_toggle,
  input  logic                block_index,
  input  logic                sample_in_reset,
  output logic                owned_buffer,

  // Grid reads
  output logic                sched_rd_req,
  output logic [11:0]         sched_rd_addr,
  input  logic                sched_rd_gnt,
  input  logic                sched_rd_valid,
  input  logic [31:0]         grid_rd_data,

  // Replica generator
  output logic                pass_load,
  output logic [31:0]         pass_phase,
  output logic [31:0]         pass_rate,
  output logic [31:0]         pass_freq,
  output logic [31:0]         pass_cphase,
  output logic [3:0]          pass_slot,
  output logic                pass_buffer,
  output logic                pass_go,
  input  logic                pass_ready,

  // Grid accumulator
  output logic [11:0]         dump_base,
  output logic                dump_overwrite,
  input  logic                dump_busy,
  input  logic                dump_done,

  // Detector
  output logic                det_start,
  output logic [3:0]          det_channel,
  output logic [4:0]          det_nsum,
  output logic                det_clear_all,
  input  logic                det_busy,

  // Filter
  output logic                filt_start,
  output logic [1:0]          filt_active_set,
  output logic [59:0]         filt_nc,
  output logic [11:0]         filt_restart,
  output logic                filt_restart_all,
  input  logic                filt_busy,
  input  logic                filt_done,

  // Time-base packet
  output logic                sched_pkt_req,
  output logic [2:0]          sched_pkt_len,
  output logic [31:0]         sched_pkt_word0,
  output logic [31:0]         sched_pkt_word1,
  output logic [31:0]         sched_pkt_word2,
  output logic [31:0]         sched_pkt_word3,
  input  logic                sched_pkt_ack,

  // Status
  output logic                sched_filter_en,
  output logic [15:0]         epoch_count,
  output logic [31:0]         interval,
  output logic [15:0]         pass_cycles,
  output logic [31:0]         epoch_cycles,
  output logic [1:0]          active_set,
  output logic                epoch_busy,
  output logic                sched_break
);

  localparam int          PASSES     = 36;
  localparam logic [11:0] SET_BASE   = 12'(72 * LANES);
  localparam logic [31:0] SHORTEST   = 32'd78927;
  localparam logic [31:0] LONGEST    = 32'd79227;
  localparam logic [10:0] PREFETCH   = 11'd64;
  localparam logic [10:0] DUMP_SETUP = 11'd1027;
  localparam logic [10:0] LOAD_TIME  = 11'd1030;
  localparam logic [10:0] PERIOD     = 11'(1024 + LANES);

  // Block toggle, index and in-reset status
  logic toggle;
  logic index;
  logic sample_reset;

  sync_bit #(.STAGES(3)) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (block_toggle),
    .q     (toggle)
  );

  sync_bit #(.STAGES(3)) u_index_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (block_index),
    .q     (index)
  );

  sync_bit #(.STAGES(2)) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sample_in_reset),
    .q     (sample_reset)
  );

  // Toggle baseline
  // After a core reset the baseline follows the toggle until the
  // synchroniser has filled, and it follows it again while the sample
  // domain is in reset.
  logic [1:0] boot_count;
  logic       armed;
  logic       toggle_base;
  logic       arrival;

  assign arrival = armed & ~sample_reset & (toggle != toggle_base);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boot_count  <= '0;
      armed       <= 1'b0;
      toggle_base <= 1'b0;
    end else begin
      if (boot_count != 2'd3) begin
        boot_count <= boot_count + 2'd1;
      end
      if (boot_count == 2'd3) begin
        armed <= 1'b1;
      end
      if (!armed || sample_reset || arrival) begin
        toggle_base <= toggle;
      end
    end
  end

  // Block interval
  logic [31:0] since_arrival;
  logic        interval_bad;
  logic        interval_clk;

  assign interval_bad = (since_arrival < SHORTEST) | (since_arrival > LONGEST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_arrival <= '0;
    end else if (arrival) begin
      since_arrival <= 32'd1;
    end else if (since_arrival != '1) begin
      since_arrival <= since_arrival + 32'd1;
    end
  end

  clock_gate u_interval_gate (
    .clk         (clk),
    .enable      (arrival),
    .test_enable (scan_en),
    .gated_clk   (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= '0;
    end else begin
      interval <= since_arrival;
    end
  end

  // Epoch states
  typedef enum logic [1:0] {
    E_IDLE,
    E_PASSES,
    E_DRAIN,
    E_FILTER
  } epoch_t;

  typedef enum logic [2:0] {
    PL_IDLE,
    PL_READ,
    PL_ADJUST,
    PL_HOLD,
    PL_FILL,
    PL_DONE
  } preload_t;

  epoch_t      epoch_state;
  preload_t    preload;
  logic        held;
  logic        held_index;
  logic        held_bad;
  logic        first_epoch;
  logic        reset_seen;
  logic        filter_ran;
  logic        filter_on;
  logic        filter_pending;
  logic        epoch_start;
  logic        time_break;
  logic [1:0]  upcoming_set;
  logic [10:0] timer;
  logic [5:0]  next_pass;
  logic [3:0]  next_channel;
  logic [1:0]  next_bin;
  logic [3:0]  run_channel;
  logic [11:0] next_base;
  logic [11:0] run_base;
  logic [5:0]  done_count;
  logic [3:0]  done_channel;
  logic [1:0]  done_bin;
  logic        go;
  logic        drained;
  logic [8:0]  refresh_count;
  logic [4:0]  noncoh [12];
  logic [4:0]  sum_length [12];
  logic [11:0] detect_pending;
  logic [1:0]  detect_holdoff;
  logic [4:0]  channel_count;
  logic [4:0]  channel_next;
  logic [4:0]  channel_setting;
  logic        channel_complete;

  assign epoch_start  = (epoch_state == E_IDLE) & held & cfg_run;
  assign time_break   = (held_bad & ~first_epoch) | reset_seen;
  assign upcoming_set = filter_ran ? ((active_set == 2'd2) ? 2'd0 : active_set + 2'd1) : active_set;
  assign go = (epoch_state == E_PASSES) & (preload == PL_DONE) & pass_ready & (timer >= PERIOD)
            & (next_pass != 6'(PASSES));
  assign drained = (detect_pending == '0) & ~det_busy & ~det_start & (detect_holdoff == '0)
                 & ~dump_busy & ~filt_busy;

  // Held toggle and break conditions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held        <= 1'b0;
      held_index  <= 1'b0;
      held_bad    <= 1'b0;
      first_epoch <= 1'b1;
      reset_seen  <= 1'b0;
    end else begin
      if (epoch_start) begin
        held        <= 1'b0;
        first_epoch <= 1'b0;
        reset_seen  <= sample_reset;
      end else if (sample_reset) begin
        reset_seen <= 1'b1;
      end
      if (arrival && cfg_run) begin
        held       <= 1'b1;
        held_index <= index;
        held_bad   <= interval_bad;
      end
      if (!cfg_run) begin
        held        <= 1'b0;
        first_epoch <= 1'b1;
      end
    end
  end

  // Epoch start and end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_state      <= E_IDLE;
      owned_buffer     <= 1'b0;
      epoch_count      <= '0;
      active_set       <= '0;
      filter_ran       <= 1'b0;
      filter_on        <= 1'b0;
      filter_pending   <= 1'b0;
      filt_restart_all <= 1'b0;
      det_clear_all    <= 1'b0;
      sched_break      <= 1'b0;
      sched_pkt_req    <= 1'b0;
      sched_pkt_word0  <= '0;
      filt_start       <= 1'b0;
    end else begin
      det_clear_all <= 1'b0;
      sched_break   <= 1'b0;
      filt_start    <= 1'b0;
      if (sched_pkt_ack) begin
        sched_pkt_req <= 1'b0;
      end
      case (epoch_state)
        E_IDLE: begin
          if (epoch_start) begin
            epoch_state  <= E_PASSES;
            owned_buffer <= held_index;
            epoch_count  <= epoch_count + 16'd1;
            active_set   <= upcoming_set;
            filter_ran   <= 1'b0;
            if (time_break) begin
              filter_on      <= 1'b0;
              filter_pending <= 1'b0;
            end else if (filter_pending) begin
              filter_on      <= 1'b1;
              filter_pending <= 1'b0;
            end
            filt_restart_all <= time_break | filter_pending;
            det_clear_all    <= time_break | filter_pending;
            sched_break      <= time_break;
            if (time_break) begin
              sched_pkt_req   <= 1'b1;
              sched_pkt_word0 <= {4'd2, 18'd0, reset_seen, held_bad & ~first_epoch,
                                  8'(epoch_count + 16'd1)};
            end
          end
        end
        E_PASSES: begin
          if (dump_done && done_count == 6'(PASSES - 1)) begin
            epoch_state <= E_DRAIN;
          end
        end
        E_DRAIN: begin
          if (drained) begin
            if (filter_on) begin
              epoch_state <= E_FILTER;
              filt_start  <= 1'b1;
            end else begin
              epoch_state <= E_IDLE;
            end
          end
        end
        default: begin
          if (filt_done) begin
            epoch_state <= E_IDLE;
            filter_ran  <= 1'b1;
          end
        end
      endcase
      if (cfg_filter_arm && !filter_on) begin
        filter_pending <= 1'b1;
      end
      if (cfg_filter_disarm) begin
        filter_on      <= 1'b0;
        filter_pending <= 1'b0;
      end
    end
  end

  assign sched_filter_en = filter_on | filter_pending;
  assign epoch_busy      = epoch_state != E_IDLE;
  assign filt_active_set = active_set;
  assign sched_pkt_len   = 3'd2;
  assign sched_pkt_word1 = interval;
  assign sched_pkt_word2 = '0;
  assign sched_pkt_word3 = '0;

  // Pass sequence
  // The set of the next pass is read early in the running pass, and loaded
  // once the replica generator has finished the running pass's last cycle.
  // The first pass of an epoch is loaded while the core waits for the
  // block, and reloaded every 512 cycles so that it follows host writes.
  logic        preload_start;
  logic [1:0]  preload_set;
  logic [1:0]  request_word;
  logic [1:0]  arrive_word;
  logic        requesting;
  logic [31:0] bin_offset;
  logic [3:0]  phase_clk;
  logic [3:0]  set_enable;

  assign preload_start = ((preload == PL_IDLE) & (next_pass != 6'(PASSES))
                          & (((epoch_state == E_IDLE) & (next_pass == '0))
                             | ((epoch_state == E_PASSES) & (timer >= PREFETCH))))
                       | ((preload == PL_DONE) & (epoch_state == E_IDLE) & ~held
                          & (refresh_count == '1));

  assign preload_set = (epoch_state == E_IDLE) ? upcoming_set : active_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload       <= PL_IDLE;
      pass_load     <= 1'b0;
      pass_go       <= 1'b0;
      requesting    <= 1'b0;
      request_word  <= '0;
      arrive_word   <= '0;
      sched_rd_req  <= 1'b0;
      sched_rd_addr <= '0;
      pass_slot     <= '0;
      refresh_count <= '0;
      timer         <= '1;
      next_pass     <= '0;
      next_channel  <= '0;
      next_bin      <= '0;
      next_base     <= '0;
      run_channel   <= '0;
      run_base      <= '0;
      pass_cycles   <= '0;
    end else begin
      pass_load <= 1'b0;
      pass_go   <= 1'b0;
      if (timer != '1) begin
        timer <= timer + 11'd1;
      end
      if (epoch_state == E_IDLE && preload == PL_DONE) begin
        refresh_count <= refresh_count + 9'd1;
      end else begin
        refresh_count <= '0;
      end

      // Read the four words of the set
      if (preload_start) begin
        preload       <= PL_READ;
        requesting    <= 1'b1;
        request_word  <= '0;
        arrive_word   <= '0;
        sched_rd_req  <= 1'b1;
        sched_rd_addr <= SET_BASE + 12'd48 * {10'd0, preload_set} + {6'd0, next_channel, 2'd0};
        pass_slot     <= cfg_slot[4 * next_channel +: 4];
      end else begin
        if (requesting && sched_rd_gnt) begin
          request_word  <= request_word + 2'd1;
          sched_rd_addr <= sched_rd_addr + 12'd1;
          if (request_word == 2'd3) begin
            requesting   <= 1'b0;
            sched_rd_req <= 1'b0;
          end
        end
        if (preload == PL_READ && sched_rd_valid) begin
          arrive_word <= arrive_word + 2'd1;
          if (arrive_word == 2'd3) begin
            preload <= PL_ADJUST;
          end
        end
        if (preload == PL_ADJUST) begin
          preload <= PL_HOLD;
        end
        if (preload == PL_HOLD && timer >= LOAD_TIME) begin
          preload   <= PL_FILL;
          pass_load <= 1'b1;
        end
        if (preload == PL_FILL && pass_ready) begin
          preload <= PL_DONE;
        end
      end

      // Start a pass
      if (go) begin
        pass_go     <= 1'b1;
        preload     <= PL_IDLE;
        timer       <= 11'd1;
        next_pass   <= next_pass + 6'd1;
        run_channel <= next_channel;
        run_base    <= next_base;
        next_base   <= next_base + 12'(LANES);
        if (next_bin == 2'd2) begin
          next_bin     <= '0;
          next_channel <= next_channel + 4'd1;
        end else begin
          next_bin <= next_bin + 2'd1;
        end
        if (next_pass == 6'd1) begin
          pass_cycles <= {5'd0, timer};
        end
      end

      // Return to the first pass once the epoch's passes have all started
      if (epoch_state != E_PASSES && next_pass == 6'(PASSES)) begin
        next_pass    <= '0;
        next_channel <= '0;
        next_bin     <= '0;
        next_base    <= '0;
      end
    end
  end

  // Set registers
  // FREQ takes the bin offset in the cycle after the last word arrives.
  always_comb begin
    case (next_bin)
      2'd0:    bin_offset = -cfg_bin_step;
      2'd2:    bin_offset = cfg_bin_step;
      default: bin_offset = '0;
    endcase
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      set_enable[w] = (preload == PL_READ) & sched_rd_valid & (arrive_word == 2'(w));
    end
    set_enable[2] = set_enable[2] | (preload == PL_ADJUST);
  end

  for (genvar w = 0; w < 4; w++) begin : g_set_gate
    clock_gate u_set_gate (
      .clk         (clk),
      .enable      (set_enable[w]),
      .test_enable (scan_en),
      .gated_clk   (phase_clk[w])
    );
  end

  always_ff @(posedge phase_clk[0]) begin
    pass_phase <= grid_rd_data;
  end

  always_ff @(posedge phase_clk[1]) begin
    pass_rate <= grid_rd_data;
  end

  always_ff @(posedge phase_clk[2]) begin
    if (preload == PL_ADJUST) begin
      pass_freq <= pass_freq + bin_offset;
    end else begin
      pass_freq <= grid_rd_data;
    end
  end

  always_ff @(posedge phase_clk[3]) begin
    pass_cphase <= grid_rd_data;
  end

  assign pass_buffer = owned_buffer;

  // Dump target
  // It changes just before the running pass's dump starts, after the
  // previous dump and its read-modify-write tail have ended.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_base      <= '0;
      dump_overwrite <= 1'b0;
    end else if (epoch_state == E_PASSES && timer == DUMP_SETUP) begin
      dump_base      <= run_base;
      dump_overwrite <= noncoh[run_channel] == '0;
    end
  end

  // Non-coherent counts and detections
  assign channel_count    = noncoh[done_channel];
  assign channel_setting  = cfg_noncoh[5 * done_channel +: 5];
  assign channel_complete = cfg_chan_en[done_channel] & (channel_count + 5'd1 >= channel_setting);
  assign channel_next     = (cfg_chan_en[done_channel] && !channel_complete) ? channel_count + 5'd1 : '0;

  logic [3:0] detect_channel;

  always_comb begin
    detect_channel = '0;
    for (int c = 11; c >= 0; c--) begin
      if (detect_pending[c]) begin
        detect_channel = 4'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count     <= '0;
      done_channel   <= '0;
      done_bin       <= '0;
      detect_pending <= '0;
      detect_holdoff <= '0;
      det_start      <= 1'b0;
      det_channel    <= '0;
      det_nsum       <= '0;
      filt_restart   <= '0;
      for (int c = 0; c < 12; c++) begin
        noncoh[c]     <= '0;
        sum_length[c] <= '0;
      end
    end else begin
      det_start <= 1'b0;
      if (detect_holdoff != '0) begin
        detect_holdoff <= detect_holdoff - 2'd1;
      end

      // Restart all sums
      if (epoch_start) begin
        done_count   <= '0;
        done_channel <= '0;
        done_bin     <= '0;
        filt_restart <= '0;
        if (time_break || filter_pending) begin
          detect_pending <= '0;
          for (int c = 0; c < 12; c++) begin
            noncoh[c] <= '0;
          end
        end
      end

      // Count the channel's block after its last pass
      if (epoch_state == E_PASSES && dump_done) begin
        done_count <= done_count + 6'd1;
        if (done_bin == 2'd2) begin
          done_bin     <= '0;
          done_channel <= done_channel + 4'd1;
          noncoh[done_channel] <= channel_next;
          filt_restart[done_channel] <= channel_next == '0;
          if (channel_complete) begin
            detect_pending[done_channel] <= 1'b1;
            sum_length[done_channel]     <= channel_setting;
          end
        end else begin
          done_bin <= done_bin + 2'd1;
        end
      end

      // Start detections in channel order
      if (detect_pending != '0 && !det_busy && !det_start && detect_holdoff == '0) begin
        det_start                      <= 1'b1;
        det_channel                    <= detect_channel;
        det_nsum                       <= sum_length[detect_channel];
        detect_pending[detect_channel] <= 1'b0;
        detect_holdoff                 <= 2'd2;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 12; c++) begin
      filt_nc[5 * c +: 5] = noncoh[c];
    end
  end

  // Epoch length
  logic epoch_cycles_clk;

  clock_gate u_epoch_cycles_gate (
    .clk         (clk),
    .enable      ((epoch_state == E_PASSES) & dump_done & (done_count == 6'(PASSES - 1))),
    .test_enable (scan_en),
    .gated_clk   (epoch_cycles_clk)
  );

  always_ff @(posedge epoch_cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_cycles <= '0;
    end else begin
      epoch_cycles <= since_arrival;
    end
  end

endmodule
