// Kalman filter sequencer

module kalman_filter #(
  parameter int LANES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Configuration
  input  logic [31:0]  cfg_dt,
  input  logic [31:0]  cfg_r_code,
  input  logic [31:0]  cfg_r_dopp,
  input  logic [255:0] cfg_q,
  input  logic [31:0]  cfg_bin_step,

  // Pass scheduler
  input  logic         filt_start,
  input  logic [1:0]   filt_active_set,
  input  logic [59:0]  filt_nc,
  input  logic [11:0]  filt_restart,
  input  logic         filt_restart_all,
  input  logic [7:0]   epoch_count,
  output logic         filt_busy,
  output logic         filt_done,

  // Detector measurements
  input  logic [11:0]  meas_flags,
  output logic [3:0]   meas_sel,
  input  logic [31:0]  meas_code,
  input  logic [31:0]  meas_dopp,
  input  logic [4:0]   meas_nsum,
  output logic [11:0]  meas_clear,

  // Covariance store
  output logic         cov_rd_en,
  output logic [7:0]   cov_rd_addr,
  input  logic [31:0]  cov_rd_data,
  output logic         cov_wr_en,
  output logic [7:0]   cov_wr_addr,
  output logic [31:0]  cov_wr_data,

  // Grid requester
  output logic         filt_rd_req,
  output logic [11:0]  filt_rd_addr,
  input  logic         filt_rd_gnt,
  input  logic         filt_rd_valid,
  input  logic [31:0]  grid_rd_data,
  output logic         filt_wr_req,
  output logic [11:0]  filt_wr_addr,
  output logic [31:0]  filt_wr_data,
  input  logic         filt_wr_gnt,

  // Filter packet
  output logic         filt_pkt_req,
  output logic [2:0]   filt_pkt_len,
  output logic [31:0]  filt_pkt_word0,
  output logic [31:0]  filt_pkt_word1,
  output logic [31:0]  filt_pkt_word2,
  output logic [31:0]  filt_pkt_word3,
  input  logic         filt_pkt_ack,

  // Status
  output logic [15:0]  skip_count,
  output logic [4:0]   update_count,
  output logic [3:0]   fma_flags,
  input  logic [3:0]   fma_flags_clear,
  output logic [31:0]  filter_cycles
);

  // fma32 operations
  localparam logic [2:0] OP_FMA  = 3'd0;
  localparam logic [2:0] OP_I2F  = 3'd1;
  localparam logic [2:0] OP_F2I  = 3'd2;
  localparam logic [2:0] OP_SEED = 3'd3;
  localparam logic [2:0] OP_MOVE = 3'd4;

  // Operand sources
  localparam logic [1:0] SEL_REG = 2'd0;
  localparam logic [1:0] SEL_MEM = 2'd1;
  localparam logic [1:0] SEL_IMM = 2'd2;

  // Immediates of operand a
  localparam logic [2:0] A_ZERO      = 3'd0;
  localparam logic [2:0] A_DT        = 3'd1;
  localparam logic [2:0] A_Q         = 3'd2;
  localparam logic [2:0] A_HOLD      = 3'd3;
  localparam logic [2:0] A_MEAS_CODE = 3'd4;
  localparam logic [2:0] A_MEAS_DOPP = 3'd5;
  localparam logic [2:0] A_BIN_STEP  = 3'd6;
  localparam logic [2:0] A_COUNT     = 3'd7;

  // Immediates of operand b
  localparam logic [1:0] B_ONE  = 2'd0;
  localparam logic [1:0] B_TWO  = 2'd1;
  localparam logic [1:0] B_K770 = 2'd2;
  localparam logic [1:0] B_INV  = 2'd3;

  // Immediates of operand c
  localparam logic [2:0] C_ZERO  = 3'd0;
  localparam logic [2:0] C_TWO   = 3'd1;
  localparam logic [2:0] C_R     = 3'd2;
  localparam logic [2:0] C_HOLD0 = 3'd3;
  localparam logic [2:0] C_HOLD1 = 3'd4;

  // Stores
  localparam logic [1:0] STORE_NONE   = 2'd0;
  localparam logic [1:0] STORE_SINGLE = 2'd1;
  localparam logic [1:0] STORE_DOUBLE = 2'd2;

  // Registers of the program
  localparam logic [4:0] R_X    = 5'd0;
  localparam logic [4:0] R_H    = 5'd8;
  localparam logic [4:0] R_V    = 5'd16;
  localparam logic [4:0] R_TEMP = 5'd18;
  localparam logic [4:0] R_Y    = 5'd24;
  localparam logic [4:0] R_S    = 5'd25;
  localparam logic [4:0] R_R    = 5'd26;
  localparam logic [4:0] R_T    = 5'd27;
  localparam logic [4:0] R_BINF = 5'd28;
  localparam logic [4:0] R_DT2  = 5'd29;
  localparam logic [4:0] R_GC   = 5'd30;
  localparam logic [4:0] R_GD   = 5'd31;

  // Constants
  localparam logic [31:0] FP_ONE  = 32'h3F80_0000;
  localparam logic [31:0] FP_TWO  = 32'h4000_0000;
  localparam logic [31:0] FP_K770 = 32'h3AAA_392F;

  // Grid words
  localparam int SET_BASE = 72 * LANES;
  localparam int CORRECTION_BASE = 72 * LANES + 144;
  localparam logic [13:0] PHASE_MODULUS = 14'd2046;

  // Phases
  typedef enum logic [4:0] {
    PH_IDLE,
    PH_INIT,
    PH_NEXT,
    PH_FETCH,
    PH_LOAD,
    PH_GAIN_V,
    PH_VARIANCE,
    PH_CHECK,
    PH_RECIPROCAL,
    PH_GAIN_K,
    PH_STATE,
    PH_COVARIANCE,
    PH_UPDATE_END,
    PH_CLEAR,
    PH_PROP_A,
    PH_PROP_AB,
    PH_PROP_B,
    PH_PROP_AN,
    PH_PROP_C,
    PH_PROJECT,
    PH_SET_FETCH,
    PH_SET_DOT,
    PH_SET_TERMS,
    PH_SET_INT,
    PH_SET_WRITE,
    PH_FINISH
  } phase_t;

  // Micro-operation
  typedef struct packed {
    logic [2:0] op;
    logic       negate;
    logic [4:0] shift;
    logic [1:0] a_sel;
    logic [4:0] a_reg;
    logic [2:0] a_imm;
    logic [1:0] b_sel;
    logic [4:0] b_reg;
    logic [1:0] b_imm;
    logic [1:0] c_sel;
    logic [4:0] c_reg;
    logic [2:0] c_imm;
    logic [2:0] q_index;
    logic       dest_en;
    logic [4:0] dest_reg;
    logic [1:0] store;
    logic [7:0] store_addr;
    logic [7:0] store_addr2;
  } uop_t;

  // Fields still needed once the operands are read
  typedef struct packed {
    logic [2:0] op;
    logic       negate;
    logic [4:0] shift;
    logic [1:0] a_sel;
    logic [4:0] a_reg;
    logic [1:0] b_sel;
    logic [4:0] b_reg;
    logic [1:0] c_sel;
    logic [4:0] c_reg;
    logic       dest_en;
    logic [4:0] dest_reg;
    logic [1:0] store;
    logic [7:0] store_addr;
    logic [7:0] store_addr2;
  } operand_uop_t;

  // Reciprocals of the sum length
  function automatic logic [31:0] inverse(input logic [4:0] n);
    case (n)
      5'd1:    return 32'h3F80_0000;
      5'd2:    return 32'h3F00_0000;
      5'd3:    return 32'h3EAA_AAAB;
      5'd4:    return 32'h3E80_0000;
      5'd5:    return 32'h3E4C_CCCD;
      5'd6:    return 32'h3E2A_AAAB;
      5'd7:    return 32'h3E12_4925;
      5'd8:    return 32'h3E00_0000;
      5'd9:    return 32'h3DE3_8E39;
      5'd10:   return 32'h3DCC_CCCD;
      5'd11:   return 32'h3DBA_2E8C;
      5'd12:   return 32'h3DAA_AAAB;
      5'd13:   return 32'h3D9D_89D9;
      5'd14:   return 32'h3D92_4925;
      5'd15:   return 32'h3D88_8889;
      5'd16:   return 32'h3D80_0000;
      5'd17:   return 32'h3D70_F0F1;
      5'd18:   return 32'h3D63_8E39;
      5'd19:   return 32'h3D57_9436;
      5'd20:   return 32'h3D4C_CCCD;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------

  phase_t      phase;
  logic [5:0]  step;
  logic [2:0]  index_i;
  logic [2:0]  index_j;
  logic [3:0]  channel;
  logic        kind;
  logic        draining;
  logic        issue_block;
  logic [4:0]  inflight;
  logic [2:0]  word;
  logic        grid_wait;
  logic        update_skipped;
  logic [4:0]  updates_done;
  logic [4:0]  updates_skipped;
  logic [31:0] cycle_count;

  // Run snapshot
  logic [11:0] run_flags;
  logic [59:0] run_nc;
  logic [11:0] run_restart;
  logic        run_restart_all;
  logic [1:0]  run_active;

  // Held grid words
  logic [31:0] hold_phase;
  logic [31:0] hold_rate;
  logic [31:0] hold_freq;
  logic [31:0] hold_cphase;
  logic [31:0] hold_a0;
  logic [31:0] hold_a1;
  logic signed [34:0] phase_sum;

  // Scoreboard: cycles until a register may be read at issue
  logic [2:0]  pending [32];

  // ---------------------------------------------------------------------
  // Decode of the current phase step
  // ---------------------------------------------------------------------

  uop_t        uop;
  logic [7:0]  uop_mem_addr;
  logic        uop_phase;
  logic        uop_skip;
  logic        uop_last;
  logic [7:0]  row_base;
  logic [7:0]  set_row_base;
  logic [2:0]  pair_limit;

  always_comb begin
    uop = '0;
    uop_mem_addr = '0;
    uop.a_sel = SEL_IMM;
    uop.b_sel = SEL_IMM;
    uop.c_sel = SEL_IMM;
    uop_phase = 1'b0;
    uop_skip = 1'b0;
    uop_last = 1'b0;
    row_base = 8'd64 + {channel, kind, 3'd0};
    set_row_base = 8'd64 + {channel, 4'd0};
    pair_limit = (phase == PH_COVARIANCE) ? 3'd7 : 3'd3;

    case (phase)
      // Step 1: bin step, twice DT, zero state
      PH_INIT: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd9;
        uop.dest_en = 1'b1;
        if (step == 6'd0) begin
          uop.op = OP_I2F;
          uop.a_sel = SEL_IMM;
          uop.a_imm = A_BIN_STEP;
          uop.dest_reg = R_BINF;
        end else if (step == 6'd1) begin
          uop.op = OP_FMA;
          uop.a_sel = SEL_IMM;
          uop.a_imm = A_DT;
          uop.b_sel = SEL_IMM;
          uop.b_imm = B_TWO;
          uop.c_sel = SEL_IMM;
          uop.c_imm = C_ZERO;
          uop.dest_reg = R_DT2;
        end else begin
          uop.op = OP_MOVE;
          uop.a_sel = SEL_IMM;
          uop.a_imm = A_ZERO;
          uop.dest_reg = R_X + 5'(step - 6'd2);
        end
      end

      // Step 2: measurement row, z and z1
      PH_LOAD: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd10;
        uop.dest_en = 1'b1;
        if (step < 6'd8) begin
          uop.op = OP_MOVE;
          uop.a_sel = SEL_MEM;
          uop_mem_addr = row_base + 8'(step);
          uop.dest_reg = R_H + 5'(step);
        end else if (step == 6'd8) begin
          uop.op = OP_I2F;
          uop.shift = 5'd16;
          uop.a_sel = SEL_IMM;
          uop.a_imm = kind ? A_MEAS_DOPP : A_MEAS_CODE;
          uop.dest_reg = R_Y;
        end else if (step == 6'd9) begin
          uop_skip = !kind;
          uop.op = OP_FMA;
          uop.a_sel = SEL_REG;
          uop.a_reg = R_Y;
          uop.b_sel = SEL_REG;
          uop.b_reg = R_BINF;
          uop.c_sel = SEL_IMM;
          uop.c_imm = C_ZERO;
          uop.dest_reg = R_Y;
        end else begin
          uop.op = OP_FMA;
          uop.negate = 1'b1;
          uop.a_sel = SEL_IMM;
          uop.a_imm = A_HOLD;
          uop.b_sel = SEL_IMM;
          uop.b_imm = B_INV;
          uop.c_sel = SEL_REG;
          uop.c_reg = R_Y;
          uop.dest_reg = R_Y;
        end
      end

      // v[i] = dot(P[i], h), rows interleaved
      PH_GAIN_V: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd63;
        uop.op = OP_FMA;
        uop.a_sel = SEL_MEM;
        uop_mem_addr = {2'd0, step[2:0], step[5:3]};
        uop.b_sel = SEL_REG;
        uop.b_reg = R_H + 5'(step[5:3]);
        if (step[5:3] == 3'd0) begin
          uop.c_sel = SEL_IMM;
          uop.c_imm = C_ZERO;
        end else begin
          uop.c_sel = SEL_REG;
          uop.c_reg = R_V + 5'(step[2:0]);
        end
        uop.dest_en = 1'b1;
        uop.dest_reg = R_V + 5'(step[2:0]);
      end

      // S = dot(h, v, R) and the innovation y, interleaved
      PH_VARIANCE: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd15;
        uop.op = OP_FMA;
        uop.dest_en = 1'b1;
        uop.a_sel = SEL_REG;
        uop.a_reg = R_H + 5'(step[3:1]);
        uop.b_sel = SEL_REG;
        if (!step[0]) begin
          uop.b_reg = R_V + 5'(step[3:1]);
          if (step[3:1] == 3'd0) begin
            uop.c_sel = SEL_IMM;
            uop.c_imm = C_R;
          end else begin
            uop.c_sel = SEL_REG;
            uop.c_reg = R_S;
          end
          uop.dest_reg = R_S;
        end else begin
          uop.negate = 1'b1;
          uop.b_reg = R_X + 5'(step[3:1]);
          uop.c_sel = SEL_REG;
          uop.c_reg = R_Y;
          uop.dest_reg = R_Y;
        end
      end

      // Seed and two Newton steps
      PH_RECIPROCAL: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd4;
        uop.dest_en = 1'b1;
        if (step == 6'd0) begin
          uop.op = OP_SEED;
          uop.a_sel = SEL_REG;
          uop.a_reg = R_S;
          uop.dest_reg = R_R;
        end else if (step[0]) begin
          uop.op = OP_FMA;
          uop.negate = 1'b1;
          uop.a_sel = SEL_REG;
          uop.a_reg = R_S;
          uop.b_sel = SEL_REG;
          uop.b_reg = R_R;
          uop.c_sel = SEL_IMM;
          uop.c_imm = C_TWO;
          uop.dest_reg = R_T;
        end else begin
          uop.op = OP_FMA;
          uop.a_sel = SEL_REG;
          uop.a_reg = R_R;
          uop.b_sel = SEL_REG;
          uop.b_reg = R_T;
          uop.c_sel = SEL_IMM;
          uop.c_imm = C_ZERO;
          uop.dest_reg = R_R;
        end
      end

      // Gain K[i], over h
      PH_GAIN_K: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd7;
        uop.op = OP_FMA;
        uop.a_sel = SEL_REG;
        uop.a_reg = R_V + 5'(step[2:0]);
        uop.b_sel = SEL_REG;
        uop.b_reg = R_R;
        uop.c_sel = SEL_IMM;
        uop.c_imm = C_ZERO;
        uop.dest_en = 1'b1;
        uop.dest_reg = R_H + 5'(step[2:0]);
      end

      // State correction
      PH_STATE: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd7;
        uop.op = OP_FMA;
        uop.a_sel = SEL_REG;
        uop.a_reg = R_H + 5'(step[2:0]);
        uop.b_sel = SEL_REG;
        uop.b_reg = R_Y;
        uop.c_sel = SEL_REG;
        uop.c_reg = R_X + 5'(step[2:0]);
        uop.dest_en = 1'b1;
        uop.dest_reg = R_X + 5'(step[2:0]);
      end

      // Covariance update, upper triangle stored on both sides
      PH_COVARIANCE: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd35;
        uop.op = OP_FMA;
        uop.negate = 1'b1;
        uop.a_sel = SEL_REG;
        uop.a_reg = R_H + 5'(index_i);
        uop.b_sel = SEL_REG;
        uop.b_reg = R_V + 5'(index_j);
        uop.c_sel = SEL_MEM;
        uop_mem_addr = {2'd0, index_i, index_j};
        uop.store = (index_i == index_j) ? STORE_SINGLE : STORE_DOUBLE;
        uop.store_addr = {2'd0, index_i, index_j};
        uop.store_addr2 = {2'd0, index_j, index_i};
      end

      // Propagation: A or Q[i] + A[i][i]
      PH_PROP_A: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd9;
        uop.a_sel = SEL_MEM;
        uop_mem_addr = {2'd0, index_i, index_j};
        uop.dest_en = 1'b1;
        uop.dest_reg = R_H + 5'(step);
        if (index_i == index_j) begin
          uop.op = OP_FMA;
          uop.a_sel = SEL_IMM;
          uop.a_imm = A_Q;
          uop.q_index = index_i;
          uop.b_sel = SEL_IMM;
          uop.b_imm = B_ONE;
          uop.c_sel = SEL_MEM;
        end else begin
          uop.op = OP_MOVE;
        end
      end

      // Propagation: a = fma(DT, B[j][i], a)
      PH_PROP_AB: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd9;
        uop.op = OP_FMA;
        uop.a_sel = SEL_IMM;
        uop.a_imm = A_DT;
        uop.b_sel = SEL_MEM;
        uop_mem_addr = {2'd0, index_j, 1'b1, index_i[1:0]};
        uop.c_sel = SEL_REG;
        uop.c_reg = R_H + 5'(step);
        uop.dest_en = 1'b1;
        uop.dest_reg = R_H + 5'(step);
      end

      // Propagation: Bn = fma(DT, C, B), B copied to a register first
      PH_PROP_B: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd31;
        if (!step[0]) begin
          uop.op = OP_MOVE;
          uop.a_sel = SEL_MEM;
          uop_mem_addr = {2'd0, 1'b0, step[4:3], 1'b1, step[2:1]};
          uop.dest_en = 1'b1;
          uop.dest_reg = R_TEMP + 5'(step[2:1]);
        end else begin
          uop.op = OP_FMA;
          uop.a_sel = SEL_IMM;
          uop.a_imm = A_DT;
          uop.b_sel = SEL_MEM;
          uop_mem_addr = {2'd0, 1'b1, step[4:3], 1'b1, step[2:1]};
          uop.c_sel = SEL_REG;
          uop.c_reg = R_TEMP + 5'(step[2:1]);
          uop.store = STORE_DOUBLE;
          uop.store_addr = {2'd0, 1'b0, step[4:3], 1'b1, step[2:1]};
          uop.store_addr2 = {2'd0, 1'b1, step[2:1], 1'b0, step[4:3]};
        end
      end

      // Propagation: a = fma(DT, Bn[i][j], a), stored on both sides
      PH_PROP_AN: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd9;
        uop.op = OP_FMA;
        uop.a_sel = SEL_IMM;
        uop.a_imm = A_DT;
        uop.b_sel = SEL_MEM;
        uop_mem_addr = {2'd0, index_i, 1'b1, index_j[1:0]};
        uop.c_sel = SEL_REG;
        uop.c_reg = R_H + 5'(step);
        uop.store = (index_i == index_j) ? STORE_SINGLE : STORE_DOUBLE;
        uop.store_addr = {2'd0, index_i, index_j};
        uop.store_addr2 = {2'd0, index_j, index_i};
      end

      // Propagation: C, or Q[4+i] + C[i][i], stored on both sides
      PH_PROP_C: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd9;
        uop.a_sel = SEL_MEM;
        uop_mem_addr = {2'd0, 1'b1, index_i[1:0], 1'b1, index_j[1:0]};
        uop.store_addr = {2'd0, 1'b1, index_i[1:0], 1'b1, index_j[1:0]};
        uop.store_addr2 = {2'd0, 1'b1, index_j[1:0], 1'b1, index_i[1:0]};
        if (index_i == index_j) begin
          uop.op = OP_FMA;
          uop.a_sel = SEL_IMM;
          uop.a_imm = A_Q;
          uop.q_index = 3'd4 + index_i;
          uop.b_sel = SEL_IMM;
          uop.b_imm = B_ONE;
          uop.c_sel = SEL_MEM;
          uop.store = STORE_SINGLE;
        end else begin
          uop.op = OP_MOVE;
          uop.store = STORE_DOUBLE;
        end
      end

      // Step 5: u = x projected two blocks ahead
      PH_PROJECT: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd7;
        uop.dest_en = 1'b1;
        uop.dest_reg = R_V + 5'(step[2:0]);
        if (!step[2]) begin
          uop.op = OP_FMA;
          uop.a_sel = SEL_REG;
          uop.a_reg = R_DT2;
          uop.b_sel = SEL_REG;
          uop.b_reg = R_X + 5'(step[2:0]) + 5'd4;
          uop.c_sel = SEL_REG;
          uop.c_reg = R_X + 5'(step[2:0]);
        end else begin
          uop.op = OP_MOVE;
          uop.a_sel = SEL_REG;
          uop.a_reg = R_X + 5'(step[2:0]);
        end
      end

      // Step 6: gc and gd, interleaved
      PH_SET_DOT: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd15;
        uop.op = OP_FMA;
        uop.a_sel = SEL_MEM;
        uop_mem_addr = set_row_base + {4'd0, step[0], step[3:1]};
        uop.b_sel = SEL_REG;
        uop.b_reg = R_V + 5'(step[3:1]);
        uop.dest_en = 1'b1;
        uop.dest_reg = step[0] ? R_GD : R_GC;
        if (step[3:1] == 3'd0) begin
          uop.c_sel = SEL_IMM;
          uop.c_imm = C_ZERO;
        end else begin
          uop.c_sel = SEL_REG;
          uop.c_reg = step[0] ? R_GD : R_GC;
        end
      end

      // Step 6: conversions and carried corrections
      PH_SET_TERMS: begin
        uop_phase = 1'b1;
        uop_last = step == 6'd6;
        uop.dest_en = 1'b1;
        uop.a_sel = SEL_REG;
        case (step[2:0])
          3'd0: begin
            uop.op = OP_FMA;
            uop.a_reg = R_GD;
            uop.b_sel = SEL_IMM;
            uop.b_imm = B_K770;
            uop.c_sel = SEL_IMM;
            uop.c_imm = C_ZERO;
            uop.dest_reg = R_T;
          end
          3'd1: begin
            uop.op = OP_F2I;
            uop.shift = 5'd21;
            uop.a_reg = R_GC;
            uop.dest_reg = R_Y;
          end
          3'd2: begin
            uop.op = OP_F2I;
            uop.a_reg = R_GD;
            uop.dest_reg = R_S;
          end
          3'd3: begin
            uop.op = OP_I2F;
            uop.a_sel = SEL_IMM;
            uop.a_imm = A_COUNT;
            uop.dest_reg = R_BINF;
          end
          3'd4: begin
            uop.op = OP_F2I;
            uop.a_reg = R_T;
            uop.dest_reg = R_R;
          end
          3'd5: begin
            uop.op = OP_FMA;
            uop.a_reg = R_BINF;
            uop.b_sel = SEL_REG;
            uop.b_reg = R_GC;
            uop.c_sel = SEL_IMM;
            uop.c_imm = C_HOLD0;
            uop.dest_reg = R_X;
          end
          default: begin
            uop.op = OP_FMA;
            uop.a_reg = R_BINF;
            uop.b_sel = SEL_REG;
            uop.b_reg = R_GD;
            uop.c_sel = SEL_IMM;
            uop.c_imm = C_HOLD1;
            uop.dest_reg = R_X + 5'd1;
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------

  logic a_ready;
  logic b_ready;
  logic c_ready;
  logic issue;
  logic advance;
  logic retire;

  always_comb begin
    a_ready = (uop.a_sel != SEL_REG) || (pending[uop.a_reg] == 3'd0);
    b_ready = (uop.b_sel != SEL_REG) || (pending[uop.b_reg] == 3'd0);
    c_ready = (uop.c_sel != SEL_REG) || (pending[uop.c_reg] == 3'd0);
    advance = uop_phase && !draining && !issue_block && (uop_skip || (a_ready && b_ready && c_ready));
    issue = advance && !uop_skip;
  end

  // Scoreboard
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        pending[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (issue && uop.dest_en && (uop.dest_reg == 5'(i))) begin
          pending[i] <= 3'd5;
        end else if (pending[i] != 3'd0) begin
          pending[i] <= pending[i] - 3'd1;
        end
      end
    end
  end

  // Operand read pipeline
  // The store reads two cycles after its address is registered, so the
  // operation waits two stages for its memory word.
  logic uop_valid_1;
  logic uop_valid_2;
  logic uop_valid_3;
  uop_t uop_1;
  uop_t uop_2;
  operand_uop_t uop_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uop_valid_1 <= 1'b0;
      uop_valid_2 <= 1'b0;
      uop_valid_3 <= 1'b0;
      cov_rd_en <= 1'b0;
    end else begin
      uop_valid_1 <= issue;
      uop_valid_2 <= uop_valid_1;
      uop_valid_3 <= uop_valid_2;
      cov_rd_en <= issue && ((uop.a_sel == SEL_MEM) || (uop.b_sel == SEL_MEM)
                             || (uop.c_sel == SEL_MEM));
    end
  end

  always_ff @(posedge clk) begin
    uop_1 <= uop;
    uop_2 <= uop_1;
    uop_3 <= '{op: uop_2.op, negate: uop_2.negate, shift: uop_2.shift,
               a_sel: uop_2.a_sel, a_reg: uop_2.a_reg, b_sel: uop_2.b_sel, b_reg: uop_2.b_reg,
               c_sel: uop_2.c_sel, c_reg: uop_2.c_reg, dest_en: uop_2.dest_en,
               dest_reg: uop_2.dest_reg, store: uop_2.store, store_addr: uop_2.store_addr,
               store_addr2: uop_2.store_addr2};
    cov_rd_addr <= uop_mem_addr;
  end

  // ---------------------------------------------------------------------
  // Register file and operands
  // ---------------------------------------------------------------------

  logic        fma_out_valid;
  logic [31:0] fma_out_result;
  logic [3:0]  fma_out_flags;
  logic [23:0] fma_out_tag;
  logic        out_dest_en;
  logic [4:0]  out_dest_reg;
  logic [1:0]  out_store;
  logic [7:0]  out_store_addr;
  logic [7:0]  out_store_addr2;
  logic [4:0]  control_read_addr;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;
  logic [31:0] control_word;

  assign {out_dest_en, out_dest_reg, out_store, out_store_addr, out_store_addr2} = fma_out_tag;

  filter_registers u_registers (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_en    (fma_out_valid && out_dest_en),
    .write_addr  (out_dest_reg),
    .write_data  (fma_out_result),
    .read_addr_a (uop_2.a_reg),
    .read_data_a (read_a),
    .read_addr_b (uop_2.b_reg),
    .read_data_b (read_b),
    .read_addr_c (uop_2.c_reg),
    .read_data_c (read_c),
    .read_addr_d (control_read_addr),
    .read_data_d (control_word)
  );

  logic [31:0] bypass_a;
  logic [31:0] bypass_b;
  logic [31:0] bypass_c;
  logic [31:0] early_a;
  logic [31:0] early_b;
  logic [31:0] early_c;
  logic [5:0]  count_index;
  logic [5:0]  count_plus_one;

  // Register and immediate operands are read one stage ahead of the
  // multiply-add, so that its first stage has time for the exponents.
  always_comb begin
    // Forward the result being written
    bypass_a = (fma_out_valid && out_dest_en && (out_dest_reg == uop_2.a_reg)) ? fma_out_result : read_a;
    bypass_b = (fma_out_valid && out_dest_en && (out_dest_reg == uop_2.b_reg)) ? fma_out_result : read_b;
    bypass_c = (fma_out_valid && out_dest_en && (out_dest_reg == uop_2.c_reg)) ? fma_out_result : read_c;

    count_index = 6'(channel) * 6'd5;
    count_plus_one = {1'b0, run_nc[count_index +: 5]} + 6'd1;

    // Operand a
    case (uop_2.a_sel)
      SEL_REG: early_a = bypass_a;
      default: begin
        case (uop_2.a_imm)
          A_DT:        early_a = cfg_dt;
          A_Q:         early_a = cfg_q[32 * uop_2.q_index +: 32];
          A_HOLD:      early_a = hold_a0;
          A_MEAS_CODE: early_a = meas_code;
          A_MEAS_DOPP: early_a = meas_dopp;
          A_BIN_STEP:  early_a = cfg_bin_step;
          A_COUNT:     early_a = {26'd0, count_plus_one};
          default:     early_a = '0;
        endcase
      end
    endcase

    // Operand b
    case (uop_2.b_sel)
      SEL_REG: early_b = bypass_b;
      default: begin
        case (uop_2.b_imm)
          B_ONE:   early_b = FP_ONE;
          B_TWO:   early_b = FP_TWO;
          B_K770:  early_b = FP_K770;
          default: early_b = inverse(meas_nsum);
        endcase
      end
    endcase

    // Operand c
    case (uop_2.c_sel)
      SEL_REG: early_c = bypass_c;
      default: begin
        case (uop_2.c_imm)
          C_TWO:   early_c = FP_TWO;
          C_R:     early_c = kind ? cfg_r_dopp : cfg_r_code;
          C_HOLD0: early_c = hold_a0;
          C_HOLD1: early_c = hold_a1;
          default: early_c = '0;
        endcase
      end
    endcase
  end

  // Operands
  // A result written in the operand cycle is forwarded here; memory words
  // arrive in this cycle.
  logic [31:0] held_a;
  logic [31:0] held_b;
  logic [31:0] held_c;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;

  always_ff @(posedge clk) begin
    held_a <= early_a;
    held_b <= early_b;
    held_c <= early_c;
  end

  always_comb begin
    if (uop_3.a_sel == SEL_MEM) begin
      operand_a = cov_rd_data;
    end else if ((uop_3.a_sel == SEL_REG) && fma_out_valid && out_dest_en && (out_dest_reg == uop_3.a_reg)) begin
      operand_a = fma_out_result;
    end else begin
      operand_a = held_a;
    end
    if (uop_3.b_sel == SEL_MEM) begin
      operand_b = cov_rd_data;
    end else if ((uop_3.b_sel == SEL_REG) && fma_out_valid && out_dest_en && (out_dest_reg == uop_3.b_reg)) begin
      operand_b = fma_out_result;
    end else begin
      operand_b = held_b;
    end
    if (uop_3.c_sel == SEL_MEM) begin
      operand_c = cov_rd_data;
    end else if ((uop_3.c_sel == SEL_REG) && fma_out_valid && out_dest_en && (out_dest_reg == uop_3.c_reg)) begin
      operand_c = fma_out_result;
    end else begin
      operand_c = held_c;
    end
  end

  fma32 #(.TAG_WIDTH(24)) u_fma (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (uop_valid_3),
    .in_op      (uop_3.op),
    .in_negate  (uop_3.negate),
    .in_shift   (uop_3.shift),
    .in_a       (operand_a),
    .in_b       (operand_b),
    .in_c       (operand_c),
    .in_tag     ({uop_3.dest_en, uop_3.dest_reg, uop_3.store, uop_3.store_addr, uop_3.store_addr2}),
    .out_valid  (fma_out_valid),
    .out_result (fma_out_result),
    .out_flags  (fma_out_flags),
    .out_tag    (fma_out_tag)
  );

  // ---------------------------------------------------------------------
  // Covariance stores
  // ---------------------------------------------------------------------

  logic        second_pending;
  logic [7:0]  second_addr;
  logic [31:0] second_data;
  logic        second_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= fma_out_valid && (out_store == STORE_DOUBLE);
    end
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (fma_out_valid && (out_store == STORE_DOUBLE)),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_addr <= out_store_addr2;
    second_data <= fma_out_result;
  end

  always_comb begin
    if (second_pending) begin
      cov_wr_en = 1'b1;
      cov_wr_addr = second_addr;
      cov_wr_data = second_data;
    end else begin
      cov_wr_en = fma_out_valid && (out_store != STORE_NONE);
      cov_wr_addr = out_store_addr;
      cov_wr_data = fma_out_result;
    end
    retire = (fma_out_valid && (out_store != STORE_DOUBLE)) || second_pending;
  end

  // In-flight operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
    end else if (issue && !retire) begin
      inflight <= inflight + 5'd1;
    end else if (!issue && retire) begin
      inflight <= inflight - 5'd1;
    end
  end

  // ---------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------

  logic        idle;
  logic        valid_variance;
  logic [1:0]  next_area;
  logic [1:0]  output_area;
  logic        restart_channel;
  logic [11:0] read_addr;
  logic [11:0] write_addr;
  logic [31:0] write_data;
  logic [13:0] phase_high;

  always_comb begin
    idle = inflight == 5'd0;
    valid_variance = !control_word[31] && (control_word[30:23] != 8'd0)
                     && (control_word[30:23] <= 8'd252);
    next_area = (run_active == 2'd2) ? 2'd0 : run_active + 2'd1;
    output_area = (run_active == 2'd0) ? 2'd2 : run_active - 2'd1;
    restart_channel = run_restart_all || run_restart[channel];

    // Grid addresses
    if (phase == PH_FETCH) begin
      read_addr = 12'(CORRECTION_BASE) + {7'd0, channel, kind};
    end else if (word[2]) begin
      read_addr = 12'(CORRECTION_BASE) + {7'd0, channel, word[0]};
    end else begin
      read_addr = 12'(SET_BASE) + 12'(next_area) * 12'd48 + {6'd0, channel, word[1:0]};
    end
    if (word[2]) begin
      write_addr = 12'(CORRECTION_BASE) + {7'd0, channel, word[0]};
    end else begin
      write_addr = 12'(SET_BASE) + 12'(output_area) * 12'd48 + {6'd0, channel, word[1:0]};
    end
    case (word)
      3'd0:    write_data = hold_phase;
      3'd1:    write_data = hold_rate;
      3'd2:    write_data = hold_freq;
      3'd3:    write_data = hold_cphase;
      default: write_data = control_word;
    endcase

    // Register read by the control
    case (phase)
      PH_CHECK: control_read_addr = R_S;
      PH_SET_INT: control_read_addr = (word == 3'd0) ? R_Y : ((word == 3'd1) ? R_S : R_R);
      default: control_read_addr = R_X + {4'd0, word[0]};
    endcase

    phase_high = phase_sum[34:21];
  end

  // Next step of the pair loops
  logic [2:0] next_i;
  logic [2:0] next_j;

  always_comb begin
    if (index_j == pair_limit) begin
      next_i = index_i + 3'd1;
      next_j = index_i + 3'd1;
    end else begin
      next_i = index_i;
      next_j = index_j + 3'd1;
    end
  end

  // Control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      step <= '0;
      index_i <= '0;
      index_j <= '0;
      channel <= '0;
      kind <= 1'b0;
      draining <= 1'b0;
      issue_block <= 1'b0;
      word <= '0;
      grid_wait <= 1'b0;
      update_skipped <= 1'b0;
      updates_done <= '0;
      updates_skipped <= '0;
      filt_busy <= 1'b0;
      filt_done <= 1'b0;
      meas_clear <= '0;
      filt_rd_req <= 1'b0;
      filt_wr_req <= 1'b0;
    end else begin
      filt_done <= 1'b0;
      meas_clear <= '0;
      issue_block <= issue && (uop.store == STORE_DOUBLE);
      if (draining && idle) begin
        draining <= 1'b0;
      end

      // Loop counters of the micro-operation phases
      if (advance) begin
        if (uop_last) begin
          step <= '0;
          index_i <= '0;
          index_j <= '0;
        end else begin
          step <= step + 6'd1;
          index_i <= next_i;
          index_j <= next_j;
        end
      end

      case (phase)
        PH_IDLE: begin
          if (filt_start) begin
            phase <= PH_INIT;
            filt_busy <= 1'b1;
            channel <= '0;
            kind <= 1'b0;
            updates_done <= '0;
            updates_skipped <= '0;
          end
        end

        PH_INIT: begin
          if (advance && uop_last) begin
            phase <= PH_NEXT;
          end
        end

        // Find the next flagged channel
        PH_NEXT: begin
          if (channel == 4'd12) begin
            phase <= PH_CLEAR;
          end else if (run_flags[channel]) begin
            phase <= PH_FETCH;
          end else begin
            channel <= channel + 4'd1;
          end
        end

        // Carried correction of this update
        PH_FETCH: begin
          if (run_restart_all) begin
            phase <= PH_LOAD;
          end else if (!grid_wait && !filt_rd_req) begin
            filt_rd_req <= 1'b1;
          end else if (filt_rd_req && filt_rd_gnt) begin
            filt_rd_req <= 1'b0;
            grid_wait <= 1'b1;
          end else if (grid_wait && filt_rd_valid) begin
            grid_wait <= 1'b0;
            phase <= PH_LOAD;
          end
        end

        PH_LOAD: begin
          if (advance && uop_last) begin
            phase <= PH_GAIN_V;
          end
        end

        PH_GAIN_V: begin
          if (advance && uop_last) begin
            phase <= PH_VARIANCE;
          end
        end

        PH_VARIANCE: begin
          if (advance && uop_last) begin
            phase <= PH_CHECK;
            draining <= 1'b1;
          end
        end

        // Skip an update whose S is not finite and positive
        PH_CHECK: begin
          if (!draining) begin
            if (valid_variance) begin
              phase <= PH_RECIPROCAL;
              update_skipped <= 1'b0;
            end else begin
              phase <= PH_UPDATE_END;
              update_skipped <= 1'b1;
            end
          end
        end

        PH_RECIPROCAL: begin
          if (advance && uop_last) begin
            phase <= PH_GAIN_K;
          end
        end

        PH_GAIN_K: begin
          if (advance && uop_last) begin
            phase <= PH_STATE;
          end
        end

        PH_STATE: begin
          if (advance && uop_last) begin
            phase <= PH_COVARIANCE;
          end
        end

        PH_COVARIANCE: begin
          if (advance && uop_last) begin
            phase <= PH_UPDATE_END;
            draining <= 1'b1;
          end
        end

        // Count the update, then the Doppler update or the next channel
        PH_UPDATE_END: begin
          if (!draining) begin
            if (update_skipped) begin
              updates_skipped <= updates_skipped + 5'd1;
            end else begin
              updates_done <= updates_done + 5'd1;
            end
            if (!kind) begin
              kind <= 1'b1;
              phase <= PH_FETCH;
            end else begin
              kind <= 1'b0;
              channel <= channel + 4'd1;
              phase <= PH_NEXT;
            end
          end
        end

        // Step 3
        PH_CLEAR: begin
          meas_clear <= run_flags;
          phase <= PH_PROP_A;
        end

        PH_PROP_A: begin
          if (advance && uop_last) begin
            phase <= PH_PROP_AB;
          end
        end

        PH_PROP_AB: begin
          if (advance && uop_last) begin
            phase <= PH_PROP_B;
          end
        end

        // Bn must be in the store before it is read back
        PH_PROP_B: begin
          if (advance && uop_last) begin
            phase <= PH_PROP_AN;
            draining <= 1'b1;
          end
        end

        PH_PROP_AN: begin
          if (advance && uop_last) begin
            phase <= PH_PROP_C;
          end
        end

        PH_PROP_C: begin
          if (advance && uop_last) begin
            phase <= PH_PROJECT;
          end
        end

        PH_PROJECT: begin
          if (advance && uop_last) begin
            phase <= PH_SET_FETCH;
            channel <= '0;
            word <= '0;
          end
        end

        // Prediction set and carried corrections of the channel
        PH_SET_FETCH: begin
          if (word[2] && restart_channel) begin
            word <= '0;
            phase <= PH_SET_DOT;
          end else if (!grid_wait && !filt_rd_req) begin
            filt_rd_req <= 1'b1;
          end else if (filt_rd_req && filt_rd_gnt) begin
            filt_rd_req <= 1'b0;
            grid_wait <= 1'b1;
          end else if (grid_wait && filt_rd_valid) begin
            grid_wait <= 1'b0;
            if (word == 3'd5) begin
              word <= '0;
              phase <= PH_SET_DOT;
            end else begin
              word <= word + 3'd1;
            end
          end
        end

        PH_SET_DOT: begin
          if (advance && uop_last) begin
            phase <= PH_SET_TERMS;
          end
        end

        PH_SET_TERMS: begin
          if (advance && uop_last) begin
            phase <= PH_SET_INT;
            draining <= 1'b1;
          end
        end

        // Integer words, one term a cycle, then the modulo of the phase
        PH_SET_INT: begin
          if (!draining) begin
            if (word < 3'd3) begin
              word <= word + 3'd1;
            end else if (!phase_sum[34] && (phase_high < PHASE_MODULUS)) begin
              word <= '0;
              phase <= PH_SET_WRITE;
            end
          end
        end

        PH_SET_WRITE: begin
          if (!filt_wr_req) begin
            filt_wr_req <= 1'b1;
          end else if (filt_wr_gnt) begin
            filt_wr_req <= 1'b0;
            if (word == 3'd5) begin
              word <= '0;
              if (channel == 4'd11) begin
                phase <= PH_FINISH;
              end else begin
                channel <= channel + 4'd1;
                phase <= PH_SET_FETCH;
              end
            end else begin
              word <= word + 3'd1;
            end
          end
        end

        // Step 7
        PH_FINISH: begin
          phase <= PH_IDLE;
          filt_busy <= 1'b0;
          filt_done <= 1'b1;
        end

        default: begin
          phase <= PH_IDLE;
        end
      endcase
    end
  end

  assign meas_sel = channel;

  always_ff @(posedge clk) begin
    filt_rd_addr <= read_addr;
    filt_wr_addr <= write_addr;
    filt_wr_data <= write_data;
  end

  // ---------------------------------------------------------------------
  // Held words
  // ---------------------------------------------------------------------

  logic run_clk;
  logic set_clk;
  logic correction_clk;
  logic phase_clk;
  logic rate_clk;
  logic freq_clk;
  logic load_set;
  logic load_correction;
  logic load_phase;
  logic load_rate;
  logic load_freq;

  always_comb begin
    load_set = (phase == PH_SET_FETCH) && grid_wait && filt_rd_valid && !word[2];
    load_correction = ((phase == PH_FETCH) && (run_restart_all || (grid_wait && filt_rd_valid)))
                      || ((phase == PH_SET_FETCH) && word[2]
                          && (restart_channel || (grid_wait && filt_rd_valid)));
    load_phase = (load_set && (word[1:0] == 2'd0))
                 || ((phase == PH_SET_INT) && !draining && (word == 3'd3));
    load_rate = (load_set && (word[1:0] == 2'd1)) || ((phase == PH_SET_INT) && !draining && (word == 3'd2));
    load_freq = (load_set && (word[1:0] == 2'd2)) || ((phase == PH_SET_INT) && !draining && (word == 3'd1));
  end

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (filt_start && (phase == PH_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_flags <= meas_flags;
    run_nc <= filt_nc;
    run_restart <= filt_restart;
    run_restart_all <= filt_restart_all;
    run_active <= filt_active_set;
  end

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (load_set && (word[1:0] == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    hold_cphase <= grid_rd_data;
  end

  clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (load_correction),
    .test_enable (scan_en),
    .gated_clk   (correction_clk)
  );

  // Carried corrections, zero after a restart
  always_ff @(posedge correction_clk) begin
    if (phase == PH_FETCH) begin
      hold_a0 <= run_restart_all ? 32'd0 : grid_rd_data;
    end else if (restart_channel) begin
      hold_a0 <= '0;
      hold_a1 <= '0;
    end else if (!word[0]) begin
      hold_a0 <= grid_rd_data;
    end else begin
      hold_a1 <= grid_rd_data;
    end
  end

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (load_phase),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (phase == PH_SET_INT) begin
      hold_phase <= {phase_high[10:0], phase_sum[20:0]};
    end else begin
      hold_phase <= grid_rd_data;
    end
  end

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load_rate),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    if (phase == PH_SET_INT) begin
      hold_rate <= hold_rate + control_word;
    end else begin
      hold_rate <= grid_rd_data;
    end
  end

  clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (load_freq),
    .test_enable (scan_en),
    .gated_clk   (freq_clk)
  );

  always_ff @(posedge freq_clk) begin
    if (phase == PH_SET_INT) begin
      hold_freq <= hold_freq + control_word;
    end else begin
      hold_freq <= grid_rd_data;
    end
  end

  // Phase sum and its reduction modulo 2046 half-chips
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((phase == PH_SET_INT) && !draining),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (word == 3'd0) begin
      phase_sum <= 35'(hold_phase) + {2'b00, hold_rate, 1'b0} + 35'(signed'(control_word));
    end else if (phase_sum[34]) begin
      phase_sum <= phase_sum + {PHASE_MODULUS, 21'd0};
    end else if (phase_high >= PHASE_MODULUS) begin
      phase_sum <= phase_sum - {PHASE_MODULUS, 21'd0};
    end
  end

  // ---------------------------------------------------------------------
  // Status and packet
  // ---------------------------------------------------------------------

  // Flags of this run, added to the sticky flags at its end
  logic [3:0] run_fma_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_fma_flags <= '0;
    end else if (filt_start && (phase == PH_IDLE)) begin
      run_fma_flags <= '0;
    end else if (fma_out_valid) begin
      run_fma_flags <= run_fma_flags | fma_out_flags;
    end
  end

  // A flag raised in the clearing cycle stays set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fma_flags <= '0;
    end else begin
      fma_flags <= (fma_flags & ~fma_flags_clear) | ((phase == PH_FINISH) ? run_fma_flags : 4'd0);
    end
  end

  logic cycle_clk;
  logic skip_clk;
  logic finish_clk;

  clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (filt_busy || filt_start),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (!filt_busy) begin
      cycle_count <= 32'd1;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  clock_gate u_skip_gate (
    .clk         (clk),
    .enable      ((phase == PH_UPDATE_END) && !draining && update_skipped && (skip_count != 16'hFFFF)),
    .test_enable (scan_en),
    .gated_clk   (skip_clk)
  );

  always_ff @(posedge skip_clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else begin
      skip_count <= skip_count + 16'd1;
    end
  end

  // The last grant of step 6 ends the count
  clock_gate u_finish_gate (
    .clk         (clk),
    .enable      ((phase == PH_SET_WRITE) && filt_wr_req && filt_wr_gnt && (word == 3'd5)
                  && (channel == 4'd11)),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_cycles <= '0;
      update_count <= '0;
    end else begin
      filter_cycles <= cycle_count;
      update_count <= updates_done;
    end
  end

  logic packet_clk;

  clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (phase == PH_FINISH),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    filt_pkt_word0 <= {4'd3, updates_done, updates_skipped, run_fma_flags, 6'd0, epoch_count};
    filt_pkt_word1 <= filter_cycles;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filt_pkt_req <= 1'b0;
    end else if (phase == PH_FINISH) begin
      filt_pkt_req <= 1'b1;
    end else if (filt_pkt_ack) begin
      filt_pkt_req <= 1'b0;
    end
  end

  assign filt_pkt_len = 3'd2;
  assign filt_pkt_word2 = '0;
  assign filt_pkt_word3 = '0;

endmodule
