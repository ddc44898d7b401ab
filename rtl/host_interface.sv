// Host interface

module host_interface #(
  parameter int LANES = 24
) (
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // APB4 slave
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [13:0]  paddr,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Configuration
  output logic         cfg_run,
  output logic         cfg_capture,
  output logic [11:0]  cfg_chan_en,
  output logic [47:0]  cfg_slot,
  output logic [59:0]  cfg_noncoh,
  output logic [31:0]  cfg_bin_step,
  output logic [7:0]   cfg_lock_ratio,
  output logic [31:0]  cfg_dt,
  output logic [31:0]  cfg_r_code,
  output logic [31:0]  cfg_r_dopp,
  output logic [255:0] cfg_q,
  output logic         cfg_filter_arm,
  output logic         cfg_filter_disarm,
  output logic [3:0]   fma_flags_clear,

  // Status
  input  logic         sched_filter_en,
  input  logic         sched_break,
  input  logic         filt_busy,
  input  logic [1:0]   active_set,
  input  logic         epoch_busy,
  input  logic         det_busy,
  input  logic [11:0]  lock,
  input  logic [11:0]  meas_flags,
  input  logic [15:0]  drop_count,
  input  logic [15:0]  skip_count,
  input  logic [3:0]   fma_flags,
  input  logic [15:0]  epoch_count,
  input  logic [31:0]  interval,
  input  logic [31:0]  pass_cycles,
  input  logic [31:0]  epoch_cycles,
  input  logic [31:0]  filter_cycles,
  input  logic [4:0]   update_count,

  // Code store, port 0 of both memories
  output logic         code_cs0,
  output logic         code_cs1,
  output logic         code_we,
  output logic [9:0]   code_addr,
  output logic [7:0]   code_wdata,
  input  logic [7:0]   code_rdata0,
  input  logic [7:0]   code_rdata1,

  // Grid requester
  output logic         host_rd_req,
  output logic [11:0]  host_rd_addr,
  input  logic         host_rd_gnt,
  input  logic         host_rd_valid,
  input  logic [31:0]  grid_rd_data,
  output logic         host_wr_req,
  output logic [11:0]  host_wr_addr,
  output logic [31:0]  host_wr_data,
  output logic [3:0]   host_wr_mask,
  input  logic         host_wr_gnt,

  // Covariance store
  output logic         cov_cs,
  output logic         cov_we,
  output logic [3:0]   cov_wmask,
  output logic [7:0]   cov_addr,
  output logic [31:0]  cov_wdata,
  input  logic [31:0]  cov_rdata
);

  logic        req;
  logic [13:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        ack;
  logic        core_in_reset;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  apb_frontend u_frontend (
    .clk           (pclk),
    .rst_n         (prst_n),
    .scan_en       (scan_en),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .req_strb      (req_strb),
    .ack           (ack),
    .core_in_reset (core_in_reset),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error)
  );

  host_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .req               (req),
    .req_addr          (req_addr),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .req_strb          (req_strb),
    .ack               (ack),
    .in_reset          (core_in_reset),
    .rsp_rdata         (rsp_rdata),
    .rsp_error         (rsp_error),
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
    .pass_cycles       (pass_cycles),
    .epoch_cycles      (epoch_cycles),
    .filter_cycles     (filter_cycles),
    .update_count      (update_count),
    .code_cs0          (code_cs0),
    .code_cs1          (code_cs1),
    .code_we           (code_we),
    .code_addr         (code_addr),
    .code_wdata        (code_wdata),
    .code_rdata0       (code_rdata0),
    .code_rdata1       (code_rdata1),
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
    .cov_cs            (cov_cs),
    .cov_we            (cov_we),
    .cov_wmask         (cov_wmask),
    .cov_addr          (cov_addr),
    .cov_wdata         (cov_wdata),
    .cov_rdata         (cov_rdata)
  );

endmodule
