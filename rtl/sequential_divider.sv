// Peak interpolation divider
module sequential_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] peak,
  input  logic [31:0] lower,
  input  logic [31:0] upper,
  output logic        done,
  output logic [16:0] quotient
);

  // The quotient is div(upper - lower, 2 * (2*peak - lower - upper)), with
  // peak no less than lower or upper, and the inputs held until done. With
  // a = |upper - lower| and m = 2*peak - lower - upper, a never exceeds m,
  // so floor(a * 2^15 / m) has 16 bits and the remainder stays below 2^34.
  // Each of the 16 restoring steps takes two cycles, one for each 17-bit
  // half of the subtraction.

  typedef enum logic [2:0] {
    IDLE,
    PREP_DIFF,
    PREP_SUM,
    STEP_LOW,
    STEP_HIGH,
    FINISH
  } state_t;

  state_t      state;
  logic [3:0]  step;
  logic        negative;
  logic        zero;
  logic        borrow;
  logic [33:0] remainder;
  logic [32:0] divisor;
  logic [16:0] low_diff;
  logic [15:0] bits;
  logic        busy;
  logic        work_clk;
  logic        result_clk;

  // Step through the division
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREP_DIFF;
          end
        end
        PREP_DIFF: begin
          state <= PREP_SUM;
        end
        PREP_SUM: begin
          state <= STEP_LOW;
          step  <= '0;
        end
        STEP_LOW: begin
          state <= STEP_HIGH;
        end
        STEP_HIGH: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= FINISH;
          end else begin
            state <= STEP_LOW;
          end
        end
        default: begin
          state <= IDLE;
          done  <= 1'b1;
        end
      endcase
    end
  end

  assign busy = (state != IDLE);

  // Shared 17-bit subtractor
  logic [16:0] slice_a;
  logic [16:0] slice_b;
  logic        slice_borrow_in;
  logic [17:0] slice_diff;

  assign slice_a         = (state == STEP_HIGH) ? remainder[33:17] : remainder[16:0];
  assign slice_b         = (state == STEP_HIGH) ? {1'b0, divisor[32:17]} : divisor[16:0];
  assign slice_borrow_in = (state == STEP_HIGH) && borrow;
  assign slice_diff      = {1'b0, slice_a} - {1'b0, slice_b} - 18'(slice_borrow_in);

  // Working registers
  logic [31:0] peak_minus_lower;
  logic [31:0] peak_minus_upper;
  logic        fits;

  assign peak_minus_lower = peak - lower;
  assign peak_minus_upper = peak - upper;
  assign fits             = !slice_diff[17];

  clock_gate u_work_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    case (state)
      PREP_DIFF: begin
        remainder <= {2'b00, peak_minus_lower};
        divisor   <= {1'b0, peak_minus_upper};
        negative  <= (upper < lower);
        zero      <= (peak == lower) && (peak == upper);
      end
      PREP_SUM: begin
        remainder <= negative ? 34'(divisor[31:0] - remainder[31:0]) : 34'(remainder[31:0] - divisor[31:0]);
        divisor   <= {1'b0, remainder[31:0]} + {1'b0, divisor[31:0]};
      end
      STEP_LOW: begin
        low_diff <= slice_diff[16:0];
        borrow   <= slice_diff[17];
      end
      STEP_HIGH: begin
        remainder <= fits ? {slice_diff[15:0], low_diff, 1'b0} : {remainder[32:0], 1'b0};
        bits      <= {bits[14:0], fits};
      end
      default: begin
      end
    endcase
  end

  // Signed result
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (state == FINISH),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (zero) begin
      quotient <= '0;
    end else if (negative) begin
      quotient <= -{1'b0, bits};
    end else begin
      quotient <= {1'b0, bits};
    end
  end

endmodule
