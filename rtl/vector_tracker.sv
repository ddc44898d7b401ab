// vector_tracker top level

module vector_tracker #(
  parameter int LANES = 24
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        sample_valid,
  input  logic [1:0]  sample_i,
  input  logic [1:0]  sample_q,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  // The interface ignores pprot and paddr[1:0].
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  // The chains are stitched after placement.
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,
  output logic        result_valid,
  output logic        result_last,
  output logic [31:0] result_data,
  input  logic        result_ready
);

  // Domain resets
  logic core_rst;
  logic apb_rst;
  logic sample_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst)
  );

  reset_sync u_sample_reset (
    .clk       (sample_clk),
    .rst_n_in  (sample_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (sample_rst)
  );

  assign scan_out = 16'h0000;

  // Configuration
  logic         cfg_run;
  logic         cfg_capture;
  logic [11:0]  cfg_chan_en;
  logic [47:0]  cfg_slot;
  logic [59:0]  cfg_noncoh;
  logic [31:0]  cfg_bin_step;
  logic [7:0]   cfg_lock_ratio;
  logic [31:0]  cfg_dt;
  logic [31:0]  cfg_r_code;
  logic [31:0]  cfg_r_dopp;
  logic [255:0] cfg_q;
  logic         cfg_filter_arm;
  logic         cfg_filter_disarm;
  logic [3:0]   fma_flags_clear;

  // Status
  logic         sched_filter_en;
  logic         sched_break;
  logic [1:0]   active_set;
  logic         epoch_busy;
  logic [15:0]  epoch_count;
  logic [31:0]  interval;
  logic [15:0]  pass_cycles;
  logic [31:0]  epoch_cycles;
  logic [15:0]  drop_count;
  logic [15:0]  skip_count;
  logic [4:0]   update_count;
  logic [3:0]   fma_flags;
  logic [31:0]  filter_cycles;

  // Sample buffers
  logic [1:0]   smp_wr_en;
  logic [8:0]   smp_wr_addr;
  logic [31:0]  smp_wr_data;
  logic         block_toggle;
  logic         block_index;
  logic         sample_in_reset;
  logic         owned_buffer;
  logic [1:0]   smp_rd_en;
  logic [8:0]   smp_rd_addr;
  logic [31:0]  smp_rd_data0;
  logic [31:0]  smp_rd_data1;

  // Code store
  logic         host_code_cs0;
  logic         host_code_cs1;
  logic         host_code_we;
  logic [9:0]   host_code_addr;
  logic [7:0]   host_code_wdata;
  logic [7:0]   host_code_rdata0;
  logic [7:0]   host_code_rdata1;
  logic [1:0]   code_rd_en;
  logic [9:0]   code_rd_addr;
  logic [7:0]   code_rd_data0;
  logic [7:0]   code_rd_data1;

  // Grid requesters
  logic [31:0]  grid_rd_data;
  logic         sched_rd_req;
  logic [11:0]  sched_rd_addr;
  logic         sched_rd_gnt;
  logic         sched_rd_valid;
  logic         det_rd_req;
  logic [11:0]  det_rd_addr;
  logic         det_rd_gnt;
  logic         det_rd_valid;
  logic         filt_rd_req;
  logic [11:0]  filt_rd_addr;
  logic         filt_rd_gnt;
  logic         filt_rd_valid;
  logic         filt_wr_req;
  logic [11:0]  filt_wr_addr;
  logic [31:0]  filt_wr_data;
  logic         filt_wr_gnt;
  logic         host_rd_req;
  logic [11:0]  host_rd_addr;
  logic         host_rd_gnt;
  logic         host_rd_valid;
  logic         host_wr_req;
  logic [11:0]  host_wr_addr;
  logic [31:0]  host_wr_data;
  logic [3:0]   host_wr_mask;
  logic         host_wr_gnt;

  // Grid memory ports
  logic [4:0]   grid_cs0;
  logic [4:0]   grid_we0;
  logic [19:0]  grid_wmask0;
  logic [44:0]  grid_addr0;
  logic [159:0] grid_wdata0;
  logic [4:0]   grid_cs1;
  logic [44:0]  grid_addr1;
  logic [159:0] grid_rdata1;

  // Covariance store
  logic         host_cov_cs;
  logic         host_cov_we;
  logic [3:0]   host_cov_wmask;
  logic [7:0]   host_cov_addr;
  logic [31:0]  host_cov_wdata;
  logic [31:0]  cov_rdata0;
  logic         cov_rd_en;
  logic [7:0]   cov_rd_addr;
  logic [31:0]  cov_rd_data;
  logic         cov_wr_en;
  logic [7:0]   cov_wr_addr;
  logic [31:0]  cov_wr_data;

  // Pass parameters
  logic         pass_load;
  logic [31:0]  pass_phase;
  logic [31:0]  pass_rate;
  logic [31:0]  pass_freq;
  logic [31:0]  pass_cphase;
  logic [3:0]   pass_slot;
  logic         pass_buffer;
  logic         pass_go;
  logic         pass_ready;

  // Correlation and dump
  logic                   corr_valid;
  logic                   corr_first;
  logic [3:0][4:0]        corr_wi;
  logic [3:0][4:0]        corr_wq;
  logic [LANES-1:0][3:0]  corr_code;
  logic                   dump_start;
  logic                   dump_valid;
  logic [17:0]            dump_i;
  logic [17:0]            dump_q;
  logic [11:0]            dump_base;
  logic                   dump_overwrite;
  logic                   dump_busy;
  logic                   dump_done;

  // Detection and filter control
  logic         det_start;
  logic [3:0]   det_channel;
  logic [4:0]   det_nsum;
  logic         det_clear_all;
  logic         det_busy;
  logic [11:0]  lock;
  logic [11:0]  meas_flags;
  logic [3:0]   meas_sel;
  logic [31:0]  meas_code;
  logic [31:0]  meas_dopp;
  logic [4:0]   meas_nsum;
  logic [11:0]  meas_clear;
  logic         filt_start;
  logic [1:0]   filt_active_set;
  logic [59:0]  filt_nc;
  logic [11:0]  filt_restart;
  logic         filt_restart_all;
  logic         filt_busy;
  logic         filt_done;

  // Result packets
  logic         sched_pkt_req;
  logic [2:0]   sched_pkt_len;
  logic [31:0]  sched_pkt_word0;
  logic [31:0]  sched_pkt_word1;
  logic [31:0]  sched_pkt_word2;
  logic [31:0]  sched_pkt_word3;
  logic         sched_pkt_ack;
  logic         det_pkt_req;
  logic [2:0]   det_pkt_len;
  logic [31:0]  det_pkt_word0;
  logic [31:0]  det_pkt_word1;
  logic [31:0]  det_pkt_word2;
  logic [31:0]  det_pkt_word3;
  logic         det_pkt_ack;
  logic         filt_pkt_req;
  logic [2:0]   filt_pkt_len;
  logic [31:0]  filt_pkt_word0;
  logic [31:0]  filt_pkt_word1;
  logic [31:0]  filt_pkt_word2;
  logic [31:0]  filt_pkt_word3;
  logic         filt_pkt_ack;

  // Sample capture
  sample_capture u_capture (
    .clk             (sample_clk),
    .rst_n           (sample_rst),
    .scan_en         (scan_en),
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

  // Port 0 of the sample buffers only writes
  /* verilator lint_off PINCONNECTEMPTY */
  sram_512x32 u_sample_mem0 (
    .clk0   (sample_clk),
    .cs0    (smp_wr_en[0]),
    .we0    (smp_wr_en[0]),
    .wmask0 (4'hF),
    .addr0  (smp_wr_addr),
    .wdata0 (smp_wr_data),
    .rdata0 (),
    .clk1   (core_clk),
    .cs1    (smp_rd_en[0]),
    .addr1  (smp_rd_addr),
    .rdata1 (smp_rd_data0)
  );

  sram_512x32 u_sample_mem1 (
    .clk0   (sample_clk),
    .cs0    (smp_wr_en[1]),
    .we0    (smp_wr_en[1]),
    .wmask0 (4'hF),
    .addr0  (smp_wr_addr),
    .wdata0 (smp_wr_data),
    .rdata0 (),
    .clk1   (core_clk),
    .cs1    (smp_rd_en[1]),
    .addr1  (smp_rd_addr),
    .rdata1 (smp_rd_data1)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Host interface
  host_interface #(
    .LANES (LANES)
  ) u_host (
    .pclk              (pclk),
    .prst_n            (apb_rst),
    .core_clk          (core_clk),
    .rst_n             (core_rst),
    .scan_en           (scan_en),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr[15:2]),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .cfg_run           (cfg_run),
    .cfg_capture       (cfg_capture),
    .cfg_chan_en       (cfg_chan_en),
    .cfg_slot          (cfg_slot),
    .cfg_noncoh        (cfg_noncoh),
    .cfg_bin_step      (cfg_bin_step),
    .cfg_lock_ratio    (cfg_lock_ratio),
    .cfg_dt            (cfg_dt),
    .cfg_r_code        (cfg_r_code),
    .cfg_r_dopp        (cfg_r_dopp),
    .cfg_q             (cfg_q),
    .cfg_filter_arm    (cfg_filter_arm),
    .cfg_filter_disarm (cfg_filter_disarm),
    .fma_flags_clear   (fma_flags_clear),
    .sched_filter_en   (sched_filter_en),
    .sched_break       (sched_break),
    .filt_busy         (filt_busy),
    .active_set        (active_set),
    .epoch_busy        (epoch_busy),
    .det_busy          (det_busy),
    .lock              (lock),
    .meas_flags        (meas_flags),
    .drop_count        (drop_count),
    .skip_count        (skip_count),
    .fma_flags         (fma_flags),
    .epoch_count       (epoch_count),
    .interval          (interval),
    .pass_cycles       ({16'h0000, pass_cycles}),
    .epoch_cycles      (epoch_cycles),
    .filter_cycles     (filter_cycles),
    .update_count      (update_count),
    .code_cs0          (host_code_cs0),
    .code_cs1          (host_code_cs1),
    .code_we           (host_code_we),
    .code_addr         (host_code_addr),
    .code_wdata        (host_code_wdata),
    .code_rdata0       (host_code_rdata0),
    .code_rdata1       (host_code_rdata1),
    .host_rd_req       (host_rd_req),
    .host_rd_addr      (host_rd_addr),
    .host_rd_gnt       (host_rd_gnt),
    .host_rd_valid     (host_rd_valid),
    .grid_rd_data      (grid_rd_data),
    .host_wr_req       (host_wr_req),
    .host_wr_addr      (host_wr_addr),
    .host_wr_data      (host_wr_data),
    .host_wr_mask      (host_wr_mask),
    .host_wr_gnt       (host_wr_gnt),
    .cov_cs            (host_cov_cs),
    .cov_we            (host_cov_we),
    .cov_wmask         (host_cov_wmask),
    .cov_addr          (host_cov_addr),
    .cov_wdata         (host_cov_wdata),
    .cov_rdata         (cov_rdata0)
  );

  // Code store: host on port 0, replica generator on port 1
  sram_1024x8 u_code_mem0 (
    .clk0   (core_clk),
    .cs0    (host_code_cs0),
    .we0    (host_code_we),
    .addr0  (host_code_addr),
    .wdata0 (host_code_wdata),
    .rdata0 (host_code_rdata0),
    .clk1   (core_clk),
    .cs1    (code_rd_en[0]),
    .addr1  (code_rd_addr),
    .rdata1 (code_rd_data0)
  );

  sram_1024x8 u_code_mem1 (
    .clk0   (core_clk),
    .cs0    (host_code_cs1),
    .we0    (host_code_we),
    .addr0  (host_code_addr),
    .wdata0 (host_code_wdata),
    .rdata0 (host_code_rdata1),
    .clk1   (core_clk),
    .cs1    (code_rd_en[1]),
    .addr1  (code_rd_addr),
    .rdata1 (code_rd_data1)
  );

  // Pass scheduler
  pass_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk               (core_clk),
    .rst_n             (core_rst),
    .scan_en           (scan_en),
    .cfg_run           (cfg_run),
    .cfg_chan_en       (cfg_chan_en),
    .cfg_slot          (cfg_slot),
    .cfg_noncoh        (cfg_noncoh),
    .cfg_bin_step      (cfg_bin_step),
    .cfg_filter_arm    (cfg_filter_arm),
    .cfg_filter_disarm (cfg_filter_disarm),
    .block_toggle      (block_toggle),
    .block_index       (block_index),
    .sample_in_reset   (sample_in_reset),
    .owned_buffer      (owned_buffer),
    .sched_rd_req      (sched_rd_req),
    .sched_rd_addr     (sched_rd_addr),
    .sched_rd_gnt      (sched_rd_gnt),
    .sched_rd_valid    (sched_rd_valid),
    .grid_rd_data      (grid_rd_data),
    .pass_load         (pass_load),
    .pass_phase        (pass_phase),
    .pass_rate         (pass_rate),
    .pass_freq         (pass_freq),
    .pass_cphase       (pass_cphase),
    .pass_slot         (pass_slot),
    .pass_buffer       (pass_buffer),
    .pass_go           (pass_go),
    .pass_ready        (pass_ready),
    .dump_base         (dump_base),
    .dump_overwrite    (dump_overwrite),
    .dump_busy         (dump_busy),
    .dump_done         (dump_done),
    .det_start         (det_start),
    .det_channel       (det_channel),
    .det_nsum          (det_nsum),
    .det_clear_all     (det_clear_all),
    .det_busy          (det_busy),
    .filt_start        (filt_start),
    .filt_active_set   (filt_active_set),
    .filt_nc           (filt_nc),
    .filt_restart      (filt_restart),
    .filt_restart_all  (filt_restart_all),
    .filt_busy         (filt_busy),
    .filt_done         (filt_done),
    .sched_pkt_req     (sched_pkt_req),
    .sched_pkt_len     (sched_pkt_len),
    .sched_pkt_word0   (sched_pkt_word0),
    .sched_pkt_word1   (sched_pkt_word1),
    .sched_pkt_word2   (sched_pkt_word2),
    .sched_pkt_word3   (sched_pkt_word3),
    .sched_pkt_ack     (sched_pkt_ack),
    .sched_filter_en   (sched_filter_en),
    .epoch_count       (epoch_count),
    .interval          (interval),
    .pass_cycles       (pass_cycles),
    .epoch_cycles      (epoch_cycles),
    .active_set        (active_set),
    .epoch_busy        (epoch_busy),
    .sched_break       (sched_break)
  );

  // Replica generator
  replica_generator #(
    .LANES (LANES)
  ) u_replica (
    .clk           (core_clk),
    .rst_n         (core_rst),
    .scan_en       (scan_en),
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

  // Correlator array
  correlator_array #(
    .LANES (LANES)
  ) u_correlator (
    .clk        (core_clk),
    .rst_n      (core_rst),
    .scan_en    (scan_en),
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

  // Grid accumulator
  grid_accumulator #(
    .LANES (LANES)
  ) u_grid (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .scan_en        (scan_en),
    .dump_valid     (dump_valid),
    .dump_i         (dump_i),
    .dump_q         (dump_q),
    .dump_base      (dump_base),
    .dump_overwrite (dump_overwrite),
    .dump_busy      (dump_busy),
    .dump_done      (dump_done),
    .sched_rd_req   (sched_rd_req),
    .sched_rd_addr  (sched_rd_addr),
    .sched_rd_gnt   (sched_rd_gnt),
    .sched_rd_valid (sched_rd_valid),
    .det_rd_req     (det_rd_req),
    .det_rd_addr    (det_rd_addr),
    .det_rd_gnt     (det_rd_gnt),
    .det_rd_valid   (det_rd_valid),
    .filt_rd_req    (filt_rd_req),
    .filt_rd_addr   (filt_rd_addr),
    .filt_rd_gnt    (filt_rd_gnt),
    .filt_rd_valid  (filt_rd_valid),
    .filt_wr_req    (filt_wr_req),
    .filt_wr_addr   (filt_wr_addr),
    .filt_wr_data   (filt_wr_data),
    .filt_wr_gnt    (filt_wr_gnt),
    .host_rd_req    (host_rd_req),
    .host_rd_addr   (host_rd_addr),
    .host_rd_gnt    (host_rd_gnt),
    .host_rd_valid  (host_rd_valid),
    .host_wr_req    (host_wr_req),
    .host_wr_addr   (host_wr_addr),
    .host_wr_data   (host_wr_data),
    .host_wr_mask   (host_wr_mask),
    .host_wr_gnt    (host_wr_gnt),
    .grid_rd_data   (grid_rd_data),
    .grid_cs0       (grid_cs0),
    .grid_we0       (grid_we0),
    .grid_wmask0    (grid_wmask0),
    .grid_addr0     (grid_addr0),
    .grid_wdata0    (grid_wdata0),
    .grid_cs1       (grid_cs1),
    .grid_addr1     (grid_addr1),
    .grid_rdata1    (grid_rdata1)
  );

  // Grid memories, port 0 writes and port 1 reads
  /* verilator lint_off PINCONNECTEMPTY */
  sram_512x32 u_grid_mem0 (
    .clk0   (core_clk),
    .cs0    (grid_cs0[0]),
    .we0    (grid_we0[0]),
    .wmask0 (grid_wmask0[3:0]),
    .addr0  (grid_addr0[8:0]),
    .wdata0 (grid_wdata0[31:0]),
    .rdata0 (),
    .clk1   (core_clk),
    .cs1    (grid_cs1[0]),
    .addr1  (grid_addr1[8:0]),
    .rdata1 (grid_rdata1[31:0])
  );

  sram_512x32 u_grid_mem1 (
    .clk0   (core_clk),
    .cs0    (grid_cs0[1]),
    .we0    (grid_we0[1]),
    .wmask0 (grid_wmask0[7:4]),
    .addr0  (grid_addr0[17:9]),
    .wdata0 (grid_wdata0[63:32]),
    .rdata0 (),
    .clk1   (core_clk),
    .cs1    (grid_cs1[1]),
    .addr1  (grid_addr1[17:9]),
    .rdata1 (grid_rdata1[63:32])
  );

  sram_512x32 u_grid_mem2 (
    .clk0   (core_clk),
    .cs0    (grid_cs0[2]),
    .we0    (grid_we0[2]),
    .wmask0 (grid_wmask0[11:8]),
    .addr0  (grid_addr0[26:18]),
    .wdata0 (grid_wdata0[95:64]),
    .rdata0 (),
    .clk1   (core_clk),
    .cs1    (grid_cs1[2]),
    .addr1  (grid_addr1[26:18]),
    .rdata1 (grid_rdata1[95:64])
  );

  sram_512x32 u_grid_mem3 (
    .clk0   (core_clk),
    .cs0    (grid_cs0[3]),
    .we0    (grid_we0[3]),
    .wmask0 (grid_wmask0[15:12]),
    .addr0  (grid_addr0[35:27]),
    .wdata0 (grid_wdata0[127:96]),
    .rdata0 (),
    .clk1   (core_clk),
    .cs1    (grid_cs1[3]),
    .addr1  (grid_addr1[35:27]),
    .rdata1 (grid_rdata1[127:96])
  );

  sram_512x32 u_grid_mem4 (
    .clk0   (core_clk),
    .cs0    (grid_cs0[4]),
    .we0    (grid_we0[4]),
    .wmask0 (grid_wmask0[19:16]),
    .addr0  (grid_addr0[44:36]),
    .wdata0 (grid_wdata0[159:128]),
    .rdata0 (),
    .clk1   (core_clk),
    .cs1    (grid_cs1[4]),
    .addr1  (grid_addr1[44:36]),
    .rdata1 (grid_rdata1[159:128])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Detector
  detector #(
    .LANES (LANES)
  ) u_detector (
    .clk            (core_clk),
    .rst_n          (core_rst),
    .scan_en        (scan_en),
    .det_start      (det_start),
    .det_channel    (det_channel),
    .det_nsum       (det_nsum),
    .det_clear_all  (det_clear_all),
    .det_busy       (det_busy),
    .dump_busy      (dump_busy),
    .cfg_lock_ratio (cfg_lock_ratio),
    .epoch_count    (epoch_count[7:0]),
    .det_rd_req     (det_rd_req),
    .det_rd_addr    (det_rd_addr),
    .det_rd_gnt     (det_rd_gnt),
    .det_rd_valid   (det_rd_valid),
    .grid_rd_data   (grid_rd_data),
    .lock           (lock),
    .meas_flags     (meas_flags),
    .meas_sel       (meas_sel),
    .meas_code      (meas_code),
    .meas_dopp      (meas_dopp),
    .meas_nsum      (meas_nsum),
    .meas_clear     (meas_clear),
    .det_pkt_req    (det_pkt_req),
    .det_pkt_len    (det_pkt_len),
    .det_pkt_word0  (det_pkt_word0),
    .det_pkt_word1  (det_pkt_word1),
    .det_pkt_word2  (det_pkt_word2),
    .det_pkt_word3  (det_pkt_word3),
    .det_pkt_ack    (det_pkt_ack)
  );

  // Kalman filter
  kalman_filter #(
    .LANES (LANES)
  ) u_filter (
    .clk              (core_clk),
    .rst_n            (core_rst),
    .scan_en          (scan_en),
    .cfg_dt           (cfg_dt),
    .cfg_r_code       (cfg_r_code),
    .cfg_r_dopp       (cfg_r_dopp),
    .cfg_q            (cfg_q),
    .cfg_bin_step     (cfg_bin_step),
    .filt_start       (filt_start),
    .filt_active_set  (filt_active_set),
    .filt_nc          (filt_nc),
    .filt_restart     (filt_restart),
    .filt_restart_all (filt_restart_all),
    .epoch_count      (epoch_count[7:0]),
    .filt_busy        (filt_busy),
    .filt_done        (filt_done),
    .meas_flags       (meas_flags),
    .meas_sel         (meas_sel),
    .meas_code        (meas_code),
    .meas_dopp        (meas_dopp),
    .meas_nsum        (meas_nsum),
    .meas_clear       (meas_clear),
    .cov_rd_en        (cov_rd_en),
    .cov_rd_addr      (cov_rd_addr),
    .cov_rd_data      (cov_rd_data),
    .cov_wr_en        (cov_wr_en),
    .cov_wr_addr      (cov_wr_addr),
    .cov_wr_data      (cov_wr_data),
    .filt_rd_req      (filt_rd_req),
    .filt_rd_addr     (filt_rd_addr),
    .filt_rd_gnt      (filt_rd_gnt),
    .filt_rd_valid    (filt_rd_valid),
    .grid_rd_data     (grid_rd_data),
    .filt_wr_req      (filt_wr_req),
    .filt_wr_addr     (filt_wr_addr),
    .filt_wr_data     (filt_wr_data),
    .filt_wr_gnt      (filt_wr_gnt),
    .filt_pkt_req     (filt_pkt_req),
    .filt_pkt_len     (filt_pkt_len),
    .filt_pkt_word0   (filt_pkt_word0),
    .filt_pkt_word1   (filt_pkt_word1),
    .filt_pkt_word2   (filt_pkt_word2),
    .filt_pkt_word3   (filt_pkt_word3),
    .filt_pkt_ack     (filt_pkt_ack),
    .skip_count       (skip_count),
    .update_count     (update_count),
    .fma_flags        (fma_flags),
    .fma_flags_clear  (fma_flags_clear),
    .filter_cycles    (filter_cycles)
  );

  // Covariance store
  // Port 0 belongs to the filter's writes while it runs and to the host at
  // other times; the host refuses an access in the same cycle that filt_busy
  // is high. Port 1 carries the filter's reads.
  logic        cov_cs0;
  logic        cov_we0;
  logic [3:0]  cov_wmask0;
  logic [7:0]  cov_addr0;
  logic [31:0] cov_wdata0;

  always_comb begin
    if (filt_busy) begin
      cov_cs0    = cov_wr_en;
      cov_we0    = 1'b1;
      cov_wmask0 = 4'hF;
      cov_addr0  = cov_wr_addr;
      cov_wdata0 = cov_wr_data;
    end else begin
      cov_cs0    = host_cov_cs;
      cov_we0    = host_cov_we;
      cov_wmask0 = host_cov_wmask;
      cov_addr0  = host_cov_addr;
      cov_wdata0 = host_cov_wdata;
    end
  end

  sram_256x32 u_cov_mem (
    .clk0   (core_clk),
    .cs0    (cov_cs0),
    .we0    (cov_we0),
    .wmask0 (cov_wmask0),
    .addr0  (cov_addr0),
    .wdata0 (cov_wdata0),
    .rdata0 (cov_rdata0),
    .clk1   (core_clk),
    .cs1    (cov_rd_en),
    .addr1  (cov_rd_addr),
    .rdata1 (cov_rd_data)
  );

  // Result stream
  result_stream u_result (
    .clk             (core_clk),
    .rst_n           (core_rst),
    .scan_en         (scan_en),
    .sched_pkt_req   (sched_pkt_req),
    .sched_pkt_len   (sched_pkt_len),
    .sched_pkt_word0 (sched_pkt_word0),
    .sched_pkt_word1 (sched_pkt_word1),
    .sched_pkt_word2 (sched_pkt_word2),
    .sched_pkt_word3 (sched_pkt_word3),
    .sched_pkt_ack   (sched_pkt_ack),
    .det_pkt_req     (det_pkt_req),
    .det_pkt_len     (det_pkt_len),
    .det_pkt_word0   (det_pkt_word0),
    .det_pkt_word1   (det_pkt_word1),
    .det_pkt_word2   (det_pkt_word2),
    .det_pkt_word3   (det_pkt_word3),
    .det_pkt_ack     (det_pkt_ack),
    .filt_pkt_req    (filt_pkt_req),
    .filt_pkt_len    (filt_pkt_len),
    .filt_pkt_word0  (filt_pkt_word0),
    .filt_pkt_word1  (filt_pkt_word1),
    .filt_pkt_word2  (filt_pkt_word2),
    .filt_pkt_word3  (filt_pkt_word3),
    .filt_pkt_ack    (filt_pkt_ack),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_last     (result_last),
    .result_ready    (result_ready),
    .drop_count      (drop_count)
  );

endmodule
