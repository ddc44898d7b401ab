// Grid accumulator
module grid_accumulator #(
  parameter int LANES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Dump path
  input  logic         dump_valid,
  input  logic [17:0]  dump_i,
  input  logic [17:0]  dump_q,
  input  logic [11:0]  dump_base,
  input  logic         dump_overwrite,
  output logic         dump_busy,
  output logic         dump_done,

  // Pass scheduler reads
  input  logic         sched_rd_req,
  input  logic [11:0]  sched_rd_addr,
  output logic         sched_rd_gnt,
  output logic         sched_rd_valid,

  // Detector reads
  input  logic         det_rd_req,
  input  logic [11:0]  det_rd_addr,
  output logic         det_rd_gnt,
  output logic         det_rd_valid,

  // Filter reads and writes
  input  logic         filt_rd_req,
  input  logic [11:0]  filt_rd_addr,
  output logic         filt_rd_gnt,
  output logic         filt_rd_valid,
  input  logic         filt_wr_req,
  input  logic [11:0]  filt_wr_addr,
  input  logic [31:0]  filt_wr_data,
  output logic         filt_wr_gnt,

  // Host reads and writes
  input  logic         host_rd_req,
  input  logic [11:0]  host_rd_addr,
  output logic         host_rd_gnt,
  output logic         host_rd_valid,
  input  logic         host_wr_req,
  input  logic [11:0]  host_wr_addr,
  input  logic [31:0]  host_wr_data,
  input  logic [3:0]   host_wr_mask,
  output logic         host_wr_gnt,

  // Read data of all requesters
  output logic [31:0]  grid_rd_data,

  // Grid memory ports, bank j in slice j
  output logic [4:0]   grid_cs0,
  output logic [4:0]   grid_we0,
  output logic [19:0]  grid_wmask0,
  output logic [44:0]  grid_addr0,
  output logic [159:0] grid_wdata0,
  output logic [4:0]   grid_cs1,
  output logic [44:0]  grid_addr1,
  input  logic [159:0] grid_rdata1
);

  localparam int BANKS = 5;
  localparam logic [11:0] POWER_OFFSET = 12'(36 * LANES);
  localparam logic [4:0] LAST_LANE = 5'(LANES - 1);

  // Banks that each kind of dump word can reach
  localparam int IQ_LAST_BANK = (36 * LANES - 1) / 512;
  localparam int POWER_FIRST_BANK = (36 * LANES) / 512;
  localparam int POWER_LAST_BANK = (72 * LANES - 1) / 512;

  // Lane count and stage valids
  logic [4:0]  lane;
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  logic        valid5;
  logic        valid6;
  logic        pipe_enable;
  logic        pipe_clk;

  // Stage registers
  logic [17:0] in_i1;
  logic [17:0] in_q1;
  logic [11:0] cell1;
  logic        overwrite1;
  logic        last1;
  logic [34:0] square_i2;
  logic [34:0] square_q2;
  logic [11:0] power_addr2;
  logic        overwrite2;
  logic        last2;
  logic [14:0] sum_low3;
  logic [16:0] square_i_high3;
  logic [16:0] square_q_high3;
  logic [11:0] power_addr3;
  logic        overwrite3;
  logic        last3;
  logic [31:0] power4;
  logic [11:0] power_addr4;
  logic        overwrite4;
  logic        last4;
  logic [31:0] power5;
  logic [31:0] old5;
  logic [11:0] power_addr5;
  logic        overwrite5;
  logic        last5;
  logic [31:0] power_word6;
  logic [11:0] power_addr6;

  // Count lanes and track stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane      <= '0;
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      valid4    <= 1'b0;
      valid5    <= 1'b0;
      valid6    <= 1'b0;
      dump_busy <= 1'b0;
      dump_done <= 1'b0;
    end else begin
      if (dump_valid) begin
        lane <= (lane == LAST_LANE) ? '0 : lane + 5'd1;
      end
      valid1    <= dump_valid;
      valid2    <= valid1;
      valid3    <= valid2;
      valid4    <= valid3;
      valid5    <= valid4;
      valid6    <= valid5;
      dump_busy <= pipe_enable;
      dump_done <= valid5 && last5;
    end
  end

  // Gate the pipeline clock while no lane is in flight
  assign pipe_enable = dump_valid || valid1 || valid2 || valid3 || valid4 || valid5;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Square each input
  logic [34:0] square_i1;
  logic [34:0] square_q1;
  logic [14:0] sum_low2;

  assign square_i1 = $signed(in_i1) * $signed(in_i1);
  assign square_q1 = $signed(in_q1) * $signed(in_q1);
  assign sum_low2  = 15'(({1'b0, square_i2[17:0]} + {1'b0, square_q2[17:0]}) >> 4);

  // Sum the squares, read old power, add with saturation
  always_ff @(posedge pipe_clk) begin
    in_i1          <= dump_i;
    in_q1          <= dump_q;
    cell1          <= dump_base + 12'(lane);
    overwrite1     <= dump_overwrite;
    last1          <= (lane == LAST_LANE);

    square_i2      <= square_i1;
    square_q2      <= square_q1;
    power_addr2    <= cell1 + POWER_OFFSET;
    overwrite2     <= overwrite1;
    last2          <= last1;

    sum_low3       <= sum_low2;
    square_i_high3 <= square_i2[34:18];
    square_q_high3 <= square_q2[34:18];
    power_addr3    <= power_addr2;
    overwrite3     <= overwrite2;
    last3          <= last2;

    power4         <= {18'({1'b0, square_i_high3} + {1'b0, square_q_high3} + 18'(sum_low3[14])), sum_low3[13:0]};
    power_addr4    <= power_addr3;
    overwrite4     <= overwrite3;
    last4          <= last3;

    power5         <= power4;
    old5           <= bank_word(grid_rdata1, power_addr4[11:9]);
    power_addr5    <= power_addr4;
    overwrite5     <= overwrite4;
    last5          <= last4;

    power_word6    <= overwrite5 ? power5 : saturating_sum(old5, power5);
    power_addr6    <= power_addr5;
  end

  function automatic logic [31:0] bank_word(input logic [159:0] words, input logic [2:0] bank);
    logic [31:0] word;
    word = '0;
    for (int j = 0; j < BANKS; j++) begin
      if (bank == 3'(j)) begin
        word = words[32*j +: 32];
      end
    end
    return word;
  endfunction

  function automatic logic [31:0] saturating_sum(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // Dump accesses of this cycle
  // The I/Q word is written in stage 1 and the power word in stage 6. They
  // can never meet in one bank, because the two words of nearby lanes lie
  // 36*LANES - 6 or more words apart.
  logic [BANKS-1:0] dump_iq_hit;
  logic [BANKS-1:0] dump_power_hit;
  logic [BANKS-1:0] dump_read_hit;
  logic [31:0]      iq_word1;

  assign iq_word1 = {in_i1[17:2], in_q1[17:2]};

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      dump_iq_hit[j]    = valid1 && (j <= IQ_LAST_BANK) && (cell1[11:9] == 3'(j));
      dump_power_hit[j] = valid6 && (j >= POWER_FIRST_BANK) && (j <= POWER_LAST_BANK) && (power_addr6[11:9] == 3'(j));
      dump_read_hit[j]  = valid2 && (j >= POWER_FIRST_BANK) && (j <= POWER_LAST_BANK) && (power_addr2[11:9] == 3'(j));
    end
  end

  // Write grants: dump, filter, host
  // A write to the word that the dump reads in this cycle waits, so that
  // no memory sees a read and a write of one word at once.
  logic [BANKS-1:0] dump_write_hit;
  logic [BANKS-1:0] filt_write_hit;
  logic [BANKS-1:0] host_write_hit;
  logic             filt_bank_free;
  logic             host_bank_free;

  assign dump_write_hit = dump_iq_hit | dump_power_hit;

  always_comb begin
    filt_bank_free = 1'b1;
    host_bank_free = 1'b1;
    for (int j = 0; j < BANKS; j++) begin
      if (dump_write_hit[j] && filt_wr_addr[11:9] == 3'(j)) begin
        filt_bank_free = 1'b0;
      end
      if (dump_write_hit[j] && host_wr_addr[11:9] == 3'(j)) begin
        host_bank_free = 1'b0;
      end
    end
  end

  assign filt_wr_gnt = filt_wr_req && filt_bank_free
                       && !(valid2 && filt_wr_addr == power_addr2);
  assign host_wr_gnt = host_wr_req && host_bank_free
                       && !(filt_wr_gnt && host_wr_addr[11:9] == filt_wr_addr[11:9])
                       && !(valid2 && host_wr_addr == power_addr2);

  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      filt_write_hit[j] = filt_wr_gnt && (filt_wr_addr[11:9] == 3'(j));
      host_write_hit[j] = host_wr_gnt && (host_wr_addr[11:9] == 3'(j));
    end
  end

  // Read grants: one requester a cycle, after the dump
  // A read of a word that is written in the same cycle waits a cycle and
  // then returns the new word.
  logic sched_rd_ok;
  logic det_rd_ok;
  logic filt_rd_ok;
  logic host_rd_ok;

  function automatic logic read_free(input logic [11:0] addr, input logic [BANKS-1:0] busy_banks,
                                     input logic iq_write, input logic [11:0] iq_addr,
                                     input logic power_write, input logic [11:0] power_addr,
                                     input logic filt_write, input logic [11:0] filt_addr,
                                     input logic host_write, input logic [11:0] host_addr);
    logic free;
    free = 1'b1;
    for (int j = 0; j < BANKS; j++) begin
      if (busy_banks[j] && addr[11:9] == 3'(j)) begin
        free = 1'b0;
      end
    end
    if ((iq_write && addr == iq_addr) || (power_write && addr == power_addr)
        || (filt_write && addr == filt_addr) || (host_write && addr == host_addr)) begin
      free = 1'b0;
    end
    return free;
  endfunction

  assign sched_rd_ok = read_free(sched_rd_addr, dump_read_hit, valid1, cell1, valid6, power_addr6,
                                 filt_wr_gnt, filt_wr_addr, host_wr_gnt, host_wr_addr);
  assign det_rd_ok   = read_free(det_rd_addr, dump_read_hit, valid1, cell1, valid6, power_addr6,
                                 filt_wr_gnt, filt_wr_addr, host_wr_gnt, host_wr_addr);
  assign filt_rd_ok  = read_free(filt_rd_addr, dump_read_hit, valid1, cell1, valid6, power_addr6,
                                 filt_wr_gnt, filt_wr_addr, host_wr_gnt, host_wr_addr);
  assign host_rd_ok  = read_free(host_rd_addr, dump_read_hit, valid1, cell1, valid6, power_addr6,
                                 filt_wr_gnt, filt_wr_addr, host_wr_gnt, host_wr_addr)
                       && !dump_valid && !dump_busy;

  assign sched_rd_gnt = sched_rd_req && sched_rd_ok;
  assign det_rd_gnt   = det_rd_req && det_rd_ok && !sched_rd_gnt;
  assign filt_rd_gnt  = filt_rd_req && filt_rd_ok && !sched_rd_gnt && !det_rd_gnt;
  assign host_rd_gnt  = host_rd_req && host_rd_ok && !sched_rd_gnt && !det_rd_gnt && !filt_rd_gnt;

  logic        read_granted;
  logic [11:0] read_addr;

  assign read_granted = sched_rd_gnt || det_rd_gnt || filt_rd_gnt || host_rd_gnt;

  always_comb begin
    if (sched_rd_gnt) begin
      read_addr = sched_rd_addr;
    end else if (det_rd_gnt) begin
      read_addr = det_rd_addr;
    end else if (filt_rd_gnt) begin
      read_addr = filt_rd_addr;
    end else begin
      read_addr = host_rd_addr;
    end
  end

  // Memory ports
  always_comb begin
    for (int j = 0; j < BANKS; j++) begin
      grid_cs1[j]           = dump_read_hit[j] || (read_granted && read_addr[11:9] == 3'(j));
      grid_addr1[9*j +: 9]  = dump_read_hit[j] ? power_addr2[8:0] : read_addr[8:0];

      grid_cs0[j]           = dump_write_hit[j] || filt_write_hit[j] || host_write_hit[j];
      grid_we0[j]           = grid_cs0[j];
      if (dump_iq_hit[j]) begin
        grid_addr0[9*j +: 9]   = cell1[8:0];
        grid_wdata0[32*j +: 32] = iq_word1;
        grid_wmask0[4*j +: 4]  = 4'hF;
      end else if (dump_power_hit[j]) begin
        grid_addr0[9*j +: 9]   = power_addr6[8:0];
        grid_wdata0[32*j +: 32] = power_word6;
        grid_wmask0[4*j +: 4]  = 4'hF;
      end else if (filt_write_hit[j]) begin
        grid_addr0[9*j +: 9]   = filt_wr_addr[8:0];
        grid_wdata0[32*j +: 32] = filt_wr_data;
        grid_wmask0[4*j +: 4]  = 4'hF;
      end else begin
        grid_addr0[9*j +: 9]   = host_wr_addr[8:0];
        grid_wdata0[32*j +: 32] = host_wr_data;
        grid_wmask0[4*j +: 4]  = host_wr_mask;
      end
    end
  end

  // Return read data two cycles after the grant
  logic [3:0] grant1;
  logic [2:0] read_bank1;
  logic [2:0] read_bank2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant1         <= '0;
      sched_rd_valid <= 1'b0;
      det_rd_valid   <= 1'b0;
      filt_rd_valid  <= 1'b0;
      host_rd_valid  <= 1'b0;
    end else begin
      grant1         <= {host_rd_gnt, filt_rd_gnt, det_rd_gnt, sched_rd_gnt};
      sched_rd_valid <= grant1[0];
      det_rd_valid   <= grant1[1];
      filt_rd_valid  <= grant1[2];
      host_rd_valid  <= grant1[3];
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= read_addr[11:9];
    read_bank2 <= read_bank1;
  end

  assign grid_rd_data = bank_word(grid_rdata1, read_bank2);

endmodule
