// Correlator lane

module correlator_lane (
  input  logic             sum_clk,
  input  logic             acc_clk,
  input  logic [3:0][4:0]  wipe_i,
  input  logic [3:0][4:0]  wipe_q,
  input  logic [3:0]       code,
  input  logic             first,
  input  logic             shift,
  input  logic [17:0]      shift_in_i,
  input  logic [17:0]      shift_in_q,
  output logic [17:0]      acc_i,
  output logic [17:0]      acc_q
);

  logic [3:0][4:0] flip_i;
  logic [3:0][4:0] flip_q;
  logic [2:0]      negations;
  logic [6:0]      sum_i;
  logic [6:0]      sum_q;
  logic [17:0]     base_i;
  logic [17:0]     base_q;

  // Apply the replica signs
  // A replica of -1 negates the sample. The negation is split into an
  // inversion here and the count of inverted samples added below.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      flip_i[k] = wipe_i[k] ^ {5{code[k]}};
      flip_q[k] = wipe_q[k] ^ {5{code[k]}};
    end
    negations = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]);
  end

  // Sum the four samples
  always_ff @(posedge sum_clk) begin
    sum_i <= 7'(signed'(flip_i[0])) + 7'(signed'(flip_i[1])) + 7'(signed'(flip_i[2]))
           + 7'(signed'(flip_i[3])) + 7'(negations);
    sum_q <= 7'(signed'(flip_q[0])) + 7'(signed'(flip_q[1])) + 7'(signed'(flip_q[2]))
           + 7'(signed'(flip_q[3])) + 7'(negations);
  end

  // Accumulate, load on the first cycle, or shift out
  assign base_i = first ? 18'd0 : acc_i;
  assign base_q = first ? 18'd0 : acc_q;

  always_ff @(posedge acc_clk) begin
    if (shift) begin
      acc_i <= shift_in_i;
      acc_q <= shift_in_q;
    end else begin
      acc_i <= base_i + 18'(signed'(sum_i));
      acc_q <= base_q + 18'(signed'(sum_q));
    end
  end

endmodule
