// Clock gate model for unit benches
`timescale 1ns/1ps
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_latch;

  // Latch the enable while the clock is low
  always_latch begin
    if (!clk) begin
      open_latch = enable || test_enable;
    end
  end

  assign gated_clk = clk && open_latch;

endmodule
