// Phase accumulator in two skewed halves

module phase_accumulator #(
  parameter int WIDTH = 32,
  parameter int LOW   = 16
) (
  input  logic                 clk,
  input  logic                 load,
  input  logic [WIDTH-1:0]     load_value,
  input  logic                 step,
  input  logic [LOW-1:0]       increment_low,
  input  logic                 step_late,
  input  logic [WIDTH-LOW-1:0] increment_late,
  output logic [WIDTH-LOW-1:0] high
);

  localparam int HIGH = WIDTH - LOW;

  logic [LOW-1:0] low_phase;
  logic [LOW:0]   low_sum;
  logic           carry;

  // Low half
  // The high half follows one cycle later with the registered carry, so
  // each adder is about half the width of the phase. The caller delays the
  // upper increment bits and the step by one cycle to match.
  assign low_sum = {1'b0, low_phase} + {1'b0, step ? increment_low : LOW'(0)};

  always_ff @(posedge clk) begin
    if (load) begin
      low_phase <= load_value[LOW-1:0];
      carry     <= 1'b0;
    end else begin
      low_phase <= low_sum[LOW-1:0];
      carry     <= low_sum[LOW];
    end
  end

  // High half
  always_ff @(posedge clk) begin
    if (load) begin
      high <= load_value[WIDTH-1:LOW];
    end else begin
      high <= high + (step_late ? increment_late : HIGH'(0)) + HIGH'(carry);
    end
  end

endmodule
