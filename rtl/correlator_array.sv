// Correlator array

module correlator_array #(
  parameter int LANES = 24
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         corr_valid,
  input  logic                         corr_first,
  input  logic [3:0][4:0]              corr_wi,
  input  logic [3:0][4:0]              corr_wq,
  input  logic [LANES-1:0][3:0]        corr_code,
  input  logic                         dump_start,
  output logic                         dump_valid,
  output logic [17:0]                  dump_i,
  output logic [17:0]                  dump_q
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (LANES + GROUP - 1) / GROUP;

  logic [GROUPS-1:0]           data_clk;
  logic [GROUPS-1:0]           sum_clk;
  logic [GROUPS-1:0]           acc_clk;
  logic [GROUPS-1:0][3:0][4:0] group_wi;
  logic [GROUPS-1:0][3:0][4:0] group_wq;
  logic [GROUPS-1:0]           valid_a;
  logic [GROUPS-1:0]           first_a;
  logic [GROUPS-1:0]           valid_b;
  logic [GROUPS-1:0]           first_b;
  logic [GROUPS-1:0]           shift_g;
  logic                        dump_pending;
  logic [5:0]                  dump_count;
  logic                        dump_last;
  logic [LANES:0][17:0]        chain_i;
  logic [LANES:0][17:0]        chain_q;

  // Dump sequencing
  // The accumulators of the last cycle settle two cycles after the last
  // valid input, and the dump starts right after them.
  assign dump_last = (dump_count == 6'(LANES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pending <= 1'b0;
      dump_valid   <= 1'b0;
      dump_count   <= '0;
    end else begin
      dump_pending <= dump_start;
      if (dump_pending) begin
        dump_valid <= 1'b1;
        dump_count <= '0;
      end else if (dump_valid) begin
        dump_valid <= !dump_last;
        dump_count <= dump_count + 6'd1;
      end
    end
  end

  // Lane groups
  // Each group of eight lanes takes its own copy of the wiped-off samples
  // and of the control bits, so that no register drives all lanes.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (corr_valid),
      .test_enable (scan_en),
      .gated_clk   (data_clk[g])
    );

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (valid_a[g]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[g])
    );

    clock_gate u_acc_gate (
      .clk         (clk),
      .enable      (valid_b[g] | shift_g[g]),
      .test_enable (scan_en),
      .gated_clk   (acc_clk[g])
    );

    always_ff @(posedge data_clk[g]) begin
      group_wi[g] <= corr_wi;
      group_wq[g] <= corr_wq;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_a[g] <= 1'b0;
        first_a[g] <= 1'b0;
        valid_b[g] <= 1'b0;
        first_b[g] <= 1'b0;
        shift_g[g] <= 1'b0;
      end else begin
        valid_a[g] <= corr_valid;
        first_a[g] <= corr_valid & corr_first;
        valid_b[g] <= valid_a[g];
        first_b[g] <= first_a[g];
        if (dump_pending) begin
          shift_g[g] <= 1'b1;
        end else if (dump_last) begin
          shift_g[g] <= 1'b0;
        end
      end
    end
  end

  // Lanes and the dump shift chain
  assign chain_i[LANES] = '0;
  assign chain_q[LANES] = '0;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    correlator_lane u_lane (
      .sum_clk    (sum_clk[l / GROUP]),
      .acc_clk    (acc_clk[l / GROUP]),
      .wipe_i     (group_wi[l / GROUP]),
      .wipe_q     (group_wq[l / GROUP]),
      .code       (corr_code[l]),
      .first      (first_b[l / GROUP]),
      .shift      (shift_g[l / GROUP]),
      .shift_in_i (chain_i[l + 1]),
      .shift_in_q (chain_q[l + 1]),
      .acc_i      (chain_i[l]),
      .acc_q      (chain_q[l])
    );
  end

  assign dump_i = chain_i[0];
  assign dump_q = chain_q[0];

endmodule
