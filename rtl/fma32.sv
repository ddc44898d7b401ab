// FP32 fused multiply-add

module fma32 #(
  parameter int TAG_WIDTH = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [2:0]           in_op,
  input  logic                 in_negate,
  input  logic [4:0]           in_shift,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [31:0]          in_c,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_result,
  output logic [3:0]           out_flags,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Operations
  localparam logic [2:0] OP_FMA  = 3'd0;
  localparam logic [2:0] OP_I2F  = 3'd1;
  localparam logic [2:0] OP_F2I  = 3'd2;
  localparam logic [2:0] OP_SEED = 3'd3;
  localparam logic [2:0] OP_MOVE = 3'd4;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Flags: NV, OF, UF, NX from bit 0 up
  localparam int NV = 0;
  localparam int OF = 1;
  localparam int UF = 2;
  localparam int NX = 3;

  // Sum blocks of the carry-propagate add
  localparam int BLOCK = 8;
  localparam int BLOCKS = 10;
  localparam int UPPER_BITS = 76 - BLOCKS;

  // The merged carry row ends at bit 49, so only the first seven blocks can
  // generate a carry; no carry leaves the last block.
  localparam int CARRY_BLOCKS = 7;

  // Place of a bit among those above the lowest bit of its block
  function automatic int upper_index(input int i);
    return (i / BLOCK) * (BLOCK - 1) + (i % BLOCK) - 1;
  endfunction

  // Reciprocal seed table
  function automatic logic [7:0] seed_entry(input logic [6:0] index);
    logic [7:0] value;
    value = '0;
    for (int i = 0; i < 128; i++) begin
      if (index == 7'(i)) begin
        value = 8'((130817 - 1022 * i) / (514 + 4 * i));
      end
    end
    return value;
  endfunction

  // Carry-save step on rows
  function automatic logic [75:0] csa_sum(input logic [75:0] x, input logic [75:0] y,
                                          input logic [75:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [75:0] csa_carry(input logic [75:0] x, input logic [75:0] y,
                                            input logic [75:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Leading zeros of 128 bits, at least one of them set
  function automatic logic [6:0] count_leading_zeros(input logic [127:0] value);
    logic [127:0] any;
    logic [6:0]   count [128];
    logic [127:0] next_any;
    logic [6:0]   next_count [128];
    for (int i = 0; i < 128; i++) begin
      any[i] = value[i];
      count[i] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      next_any = '0;
      for (int i = 0; i < 128; i++) begin
        next_count[i] = '0;
      end
      for (int i = 0; i < (64 >> level); i++) begin
        next_any[i] = any[2*i+1] | any[2*i];
        if (any[2*i+1]) begin
          next_count[i] = count[2*i+1];
        end else begin
          next_count[i] = count[2*i] | (7'd1 << level);
        end
      end
      any = next_any;
      count = next_count;
    end
    return count[0];
  endfunction

  // ---------------------------------------------------------------------
  // Stage 0: unpack, exponent arithmetic, special cases
  // ---------------------------------------------------------------------

  logic        is_fma;
  logic        is_i2f;
  logic        is_f2i;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [7:0]  c_exp;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        p_sign;
  logic        c_sign;
  logic        product_zero;
  logic signed [9:0]  fma_shift;
  logic signed [9:0]  f2i_shift;
  logic signed [9:0]  align_shift;
  logic        c_dominant;
  logic signed [9:0]  exp_product;
  logic [23:0] a_man;
  logic [23:0] b_man;
  logic [31:0] c_field;
  logic        int_negative;
  logic        special;
  logic [31:0] special_value;
  logic        special_invalid;
  logic signed [9:0] f2i_exp;

  always_comb begin
    is_fma = in_op == OP_FMA;
    is_i2f = in_op == OP_I2F;
    is_f2i = in_op == OP_F2I;

    // Unpack, subnormals as zero
    a_exp = in_a[30:23];
    b_exp = in_b[30:23];
    c_exp = in_c[30:23];
    a_zero = a_exp == 8'd0;
    b_zero = b_exp == 8'd0;
    c_zero = c_exp == 8'd0;
    a_inf = (a_exp == 8'hFF) && (in_a[22:0] == '0);
    b_inf = (b_exp == 8'hFF) && (in_b[22:0] == '0);
    c_inf = (c_exp == 8'hFF) && (in_c[22:0] == '0);
    a_nan = (a_exp == 8'hFF) && (in_a[22:0] != '0);
    b_nan = (b_exp == 8'hFF) && (in_b[22:0] != '0);
    c_nan = (c_exp == 8'hFF) && (in_c[22:0] != '0);

    // Signs
    if (is_fma) begin
      p_sign = in_a[31] ^ in_b[31] ^ in_negate;
      c_sign = in_c[31];
    end else begin
      p_sign = in_a[31];
      c_sign = in_a[31];
    end

    // Alignment distance
    // The addend field's lowest bit lands at window bit 42 - shift, so a
    // float's mantissa starts at 50 - shift; the product fills bits 47:0.
    product_zero = a_zero || b_zero;
    // The distance is limited to 0 to 127 in the next stage, which also
    // places a dominant addend at distance 0.
    fma_shift = 10'(a_exp) + 10'(b_exp) - 10'(c_exp) - 10'sd100;
    f2i_shift = 10'sd198 - 10'(a_exp) - 10'(in_shift);
    c_dominant = is_fma && !c_zero && (product_zero || fma_shift < 0);
    if (is_f2i) begin
      align_shift = f2i_shift;
    end else if (!is_fma) begin
      align_shift = 10'sd42;
    end else if (product_zero) begin
      align_shift = '0;
    end else begin
      align_shift = fma_shift;
    end

    // Window exponent plus 201, unless the addend dominates
    // It lies within -99 to 411, so ten bits hold it.
    if (is_i2f) begin
      exp_product = 10'sd201 - 10'(in_shift);
    end else begin
      exp_product = 10'(a_exp) + 10'(b_exp) - 10'sd99;
    end

    // Multiplier operands
    a_man = (is_fma && !a_zero) ? {1'b1, in_a[22:0]} : 24'd0;
    b_man = (is_fma && !b_zero) ? {1'b1, in_b[22:0]} : 24'd0;

    // Addend field
    // A negative integer enters as its complement; the missing one is
    // added as the carry into window bit 0.
    int_negative = is_i2f && in_a[31];
    if (is_i2f) begin
      c_field = in_a[31] ? ~in_a : in_a;
    end else if (is_f2i && !a_zero) begin
      c_field = {1'b1, in_a[22:0], 8'd0};
    end else if (is_fma && !c_zero) begin
      c_field = {1'b1, in_c[22:0], 8'd0};
    end else begin
      c_field = '0;
    end

    // Special results
    special = 1'b0;
    special_value = '0;
    special_invalid = 1'b0;
    f2i_exp = 10'(a_exp) - 10'sd127 + 10'(in_shift);
    case (in_op)
      OP_FMA: begin
        if (a_nan || b_nan || c_nan || (a_inf && b_zero) || (a_zero && b_inf)
            || ((a_inf || b_inf) && c_inf && (p_sign != c_sign))) begin
          special = 1'b1;
          special_value = CANONICAL_NAN;
          special_invalid = 1'b1;
        end else if (a_inf || b_inf) begin
          special = 1'b1;
          special_value = {p_sign, 8'hFF, 23'd0};
        end else if (c_inf) begin
          special = 1'b1;
          special_value = {c_sign, 8'hFF, 23'd0};
        end
      end
      OP_F2I: begin
        if (a_nan) begin
          special = 1'b1;
          special_value = '0;
          special_invalid = 1'b1;
        end else if (a_inf || (f2i_exp > 10'sd31)
                     || ((f2i_exp == 10'sd31) && !(in_a[31] && (in_a[22:0] == '0)))) begin
          special = 1'b1;
          special_value = in_a[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
          special_invalid = 1'b1;
        end
      end
      OP_SEED: begin
        special = 1'b1;
        special_value = {1'b0, 8'd253 - a_exp, seed_entry(in_a[22:16]), 15'd0};
      end
      OP_MOVE: begin
        special = 1'b1;
        special_value = in_a;
      end
      default: begin
      end
    endcase
  end

  // Stage 0 registers
  logic        s0_valid;
  logic        s0_is_f2i;
  logic [23:0] s0_a_man;
  logic [23:0] s0_b_man;
  logic [31:0] s0_c_field;
  logic signed [9:0] s0_align_shift;
  logic        s0_c_dominant;
  logic        s0_int_negative;
  logic        s0_product_sticky;
  logic        s0_p_sign;
  logic        s0_c_sign;
  logic signed [9:0]  s0_exp_product;
  logic [7:0]  s0_c_exp;
  logic        s0_special;
  logic [31:0] s0_special_value;
  logic        s0_special_invalid;
  logic [TAG_WIDTH-1:0] s0_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_is_f2i <= is_f2i;
    s0_a_man <= a_man;
    s0_b_man <= b_man;
    s0_c_field <= c_field;
    s0_align_shift <= align_shift;
    s0_c_dominant <= c_dominant;
    s0_int_negative <= int_negative;
    s0_product_sticky <= c_dominant && !product_zero;
    s0_p_sign <= p_sign;
    s0_c_sign <= c_sign;
    s0_exp_product <= exp_product;
    s0_c_exp <= c_exp;
    s0_special <= special;
    s0_special_value <= special_value;
    s0_special_invalid <= special_invalid;
    s0_tag <= in_tag;
  end

  // ---------------------------------------------------------------------
  // Stage 1: partial products to four rows, addend alignment
  // ---------------------------------------------------------------------

  logic [75:0]  pp [24];
  logic [75:0]  l1 [16];
  logic [75:0]  l2 [11];
  logic [75:0]  l3 [8];
  logic [75:0]  l4 [6];
  logic [75:0]  l5 [4];
  logic signed [9:0] exp_adjust;
  logic [6:0]   shift;
  logic [73:0]  c_shifted;
  logic [6:0]   below_count;
  logic [31:0]  below_mask;
  logic         c_sticky;
  logic         subtract;
  logic [73:0]  c_window;

  always_comb begin
    // Partial products
    for (int i = 0; i < 24; i++) begin
      pp[i] = s0_b_man[i] ? (76'(s0_a_man) << i) : 76'd0;
    end

    // Reduce 24 rows to 4
    for (int g = 0; g < 8; g++) begin
      l1[2*g] = csa_sum(pp[3*g], pp[3*g+1], pp[3*g+2]);
      l1[2*g+1] = csa_carry(pp[3*g], pp[3*g+1], pp[3*g+2]);
    end
    for (int g = 0; g < 5; g++) begin
      l2[2*g] = csa_sum(l1[3*g], l1[3*g+1], l1[3*g+2]);
      l2[2*g+1] = csa_carry(l1[3*g], l1[3*g+1], l1[3*g+2]);
    end
    l2[10] = l1[15];
    for (int g = 0; g < 3; g++) begin
      l3[2*g] = csa_sum(l2[3*g], l2[3*g+1], l2[3*g+2]);
      l3[2*g+1] = csa_carry(l2[3*g], l2[3*g+1], l2[3*g+2]);
    end
    l3[6] = l2[9];
    l3[7] = l2[10];
    for (int g = 0; g < 2; g++) begin
      l4[2*g] = csa_sum(l3[3*g], l3[3*g+1], l3[3*g+2]);
      l4[2*g+1] = csa_carry(l3[3*g], l3[3*g+1], l3[3*g+2]);
    end
    l4[4] = l3[6];
    l4[5] = l3[7];
    for (int g = 0; g < 2; g++) begin
      l5[2*g] = csa_sum(l4[3*g], l4[3*g+1], l4[3*g+2]);
      l5[2*g+1] = csa_carry(l4[3*g], l4[3*g+1], l4[3*g+2]);
    end

    // Window exponent plus 201
    exp_adjust = s0_c_dominant ? 10'(s0_c_exp) + 10'sd1 : s0_exp_product;

    // Limit the alignment distance
    if (s0_align_shift < 0) begin
      shift = '0;
    end else if (s0_align_shift > 10'sd127) begin
      shift = 7'd127;
    end else begin
      shift = s0_align_shift[6:0];
    end

    // Align the addend
    c_shifted = {s0_c_field, 42'd0} >> shift;

    // Addend bits below the window
    // Field bit k falls below window bit 0 when k < shift - 42.
    below_count = shift - 7'd42;
    if (shift <= 7'd42) begin
      below_mask = '0;
    end else if (below_count >= 7'd32) begin
      below_mask = '1;
    end else begin
      below_mask = ~(32'hFFFF_FFFF << below_count[4:0]);
    end
    c_sticky = (s0_c_field & below_mask) != '0;

    // Addend, inverted for a difference
    subtract = s0_p_sign != s0_c_sign;
    c_window = c_shifted ^ {74{subtract}};
  end

  // Stage 1 registers
  // Each product row keeps only the bits that can be set. A dominant addend
  // leaves only a sticky product, so the rows are cleared.
  logic        s1_valid;
  logic        s1_is_f2i;
  logic [46:0] s1_row0;
  logic [38:6] s1_row1;
  logic [46:15] s1_row2;
  logic [45:22] s1_row3;
  logic [73:0] s1_c_window;
  logic        s1_c_sticky;
  logic        s1_subtract;
  logic        s1_int_negative;
  logic        s1_product_sticky;
  logic        s1_p_sign;
  logic        s1_c_sign;
  logic signed [9:0]  s1_exp_adjust;
  logic        s1_special;
  logic [31:0] s1_special_value;
  logic        s1_special_invalid;
  logic [TAG_WIDTH-1:0] s1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_is_f2i <= s0_is_f2i;
    s1_row0 <= l5[0][46:0] & {47{!s0_c_dominant}};
    s1_row1 <= l5[1][38:6] & {33{!s0_c_dominant}};
    s1_row2 <= l5[2][46:15] & {32{!s0_c_dominant}};
    s1_row3 <= l5[3][45:22] & {24{!s0_c_dominant}};
    s1_c_window <= c_window;
    s1_c_sticky <= c_sticky;
    s1_subtract <= subtract;
    s1_int_negative <= s0_int_negative;
    s1_product_sticky <= s0_product_sticky;
    s1_p_sign <= s0_p_sign;
    s1_c_sign <= s0_c_sign;
    s1_exp_adjust <= exp_adjust;
    s1_special <= s0_special;
    s1_special_value <= s0_special_value;
    s1_special_invalid <= s0_special_invalid;
    s1_tag <= s0_tag;
  end

  // ---------------------------------------------------------------------
  // Stage 2: merge of product and addend, block sums
  // ---------------------------------------------------------------------

  logic [75:0] row [5];
  logic [75:0] m1 [2];
  logic [75:0] m2 [2];
  logic [75:0] merge_sum;
  logic [75:0] merge_carry;
  logic [75:0] generate_bit;
  logic [75:0] propagate_bit;
  logic [73:0] sum_zero;
  logic [75:0] sum_one;
  logic [CARRY_BLOCKS-1:0] block_generate;
  logic [BLOCKS-2:0] block_propagate;

  always_comb begin
    // Rows in window position
    row[0] = 76'(s1_row0);
    row[1] = 76'({s1_row1, 6'd0});
    row[2] = 76'({s1_row2, 15'd0});
    row[3] = 76'({s1_row3, 22'd0});
    row[4] = {{2{s1_subtract}}, s1_c_window};

    // Reduce 5 rows to 2
    m1[0] = csa_sum(row[0], row[1], row[2]);
    m1[1] = csa_carry(row[0], row[1], row[2]);
    m2[0] = csa_sum(m1[0], m1[1], row[3]);
    m2[1] = csa_carry(m1[0], m1[1], row[3]);
    merge_sum = csa_sum(m2[0], m2[1], row[4]);
    merge_carry = csa_carry(m2[0], m2[1], row[4]) | 76'(s1_int_negative);

    // Sums of each block for a carry in of 0 and of 1
    generate_bit = merge_sum & merge_carry;
    propagate_bit = merge_sum ^ merge_carry;
    sum_zero = '0;
    block_generate = '0;
    block_propagate = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      logic carry_zero;
      logic carry_one;
      carry_zero = 1'b0;
      carry_one = 1'b1;
      for (int i = b * BLOCK; i < (b + 1) * BLOCK && i < 76; i++) begin
        if (i < 74) begin
          sum_zero[i] = propagate_bit[i] ^ carry_zero;
        end
        sum_one[i] = propagate_bit[i] ^ carry_one;
        carry_zero = generate_bit[i] | (propagate_bit[i] & carry_zero);
        carry_one = generate_bit[i] | (propagate_bit[i] & carry_one);
      end
      if (b < CARRY_BLOCKS) begin
        block_generate[b] = carry_zero;
      end
      if (b < BLOCKS - 1) begin
        block_propagate[b] = carry_one;
      end
    end
  end

  // Stage 2 registers
  // The lowest bit of a block's one-sum is the complement of its zero-sum,
  // and the two top bits of the zero-sum equal the subtract flag; none of
  // them is stored.
  logic        s2_valid;
  logic        s2_is_f2i;
  logic [73:0] s2_sum_zero;
  logic [UPPER_BITS-1:0] s2_sum_one;
  logic [CARRY_BLOCKS-1:0] s2_block_generate;
  logic [BLOCKS-2:0] s2_block_carry_one;
  logic        s2_c_sticky;
  logic        s2_product_sticky;
  logic        s2_subtract;
  logic        s2_p_sign;
  logic        s2_c_sign;
  logic signed [9:0]  s2_exp_adjust;
  logic        s2_special;
  logic [31:0] s2_special_value;
  logic        s2_special_invalid;
  logic [TAG_WIDTH-1:0] s2_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_is_f2i <= s1_is_f2i;
    s2_sum_zero <= sum_zero;
    for (int i = 0; i < 76; i++) begin
      if ((i % BLOCK) != 0) begin
        s2_sum_one[upper_index(i)] <= sum_one[i];
      end
    end
    s2_block_generate <= block_generate;
    s2_block_carry_one <= block_propagate;
    s2_c_sticky <= s1_c_sticky;
    s2_product_sticky <= s1_product_sticky;
    s2_subtract <= s1_subtract;
    s2_p_sign <= s1_p_sign;
    s2_c_sign <= s1_c_sign;
    s2_exp_adjust <= s1_exp_adjust;
    s2_special <= s1_special;
    s2_special_value <= s1_special_value;
    s2_special_invalid <= s1_special_invalid;
    s2_tag <= s1_tag;
  end

  // ---------------------------------------------------------------------
  // Stage 3: block carries, magnitude and sign
  // ---------------------------------------------------------------------

  logic [75:0] sum_zero_full;
  logic [75:0] sum_one_full;
  logic [BLOCKS-2:0] block_generate_full;
  logic [BLOCKS-1:0] carry_plain;
  logic [BLOCKS-1:0] carry_plus_one;
  logic [74:0] sum_plain;
  logic [75:0] sum_plus_one;
  logic [74:0] magnitude;
  logic        magnitude_sticky;
  logic        result_sign;

  always_comb begin
    sum_zero_full = {{2{s2_subtract}}, s2_sum_zero};
    block_generate_full = (BLOCKS - 1)'(s2_block_generate);
    for (int i = 0; i < 76; i++) begin
      if ((i % BLOCK) == 0) begin
        sum_one_full[i] = !sum_zero_full[i];
      end else begin
        sum_one_full[i] = s2_sum_one[upper_index(i)];
      end
    end

    // Carries into each block
    carry_plain = '0;
    carry_plus_one = '0;
    carry_plus_one[0] = 1'b1;
    for (int b = 0; b < BLOCKS - 1; b++) begin
      logic into_plain;
      logic into_plus_one;
      into_plain = carry_plain[b];
      into_plus_one = carry_plus_one[b];
      carry_plain[b+1] = block_generate_full[b] | (s2_block_carry_one[b] & into_plain);
      carry_plus_one[b+1] = block_generate_full[b] | (s2_block_carry_one[b] & into_plus_one);
    end
    for (int i = 0; i < 75; i++) begin
      sum_plain[i] = carry_plain[i / BLOCK] ? sum_one_full[i] : sum_zero_full[i];
    end
    for (int i = 0; i < 76; i++) begin
      sum_plus_one[i] = carry_plus_one[i / BLOCK] ? sum_one_full[i] : sum_zero_full[i];
    end

    // Select magnitude
    // A difference takes the plus-one sum unless addend bits fell below the
    // window; a negative difference is the complement of the plain sum.
    if (!s2_subtract) begin
      magnitude = sum_plain;
      magnitude_sticky = s2_c_sticky || s2_product_sticky;
      result_sign = s2_p_sign;
    end else if (sum_plus_one[75]) begin
      magnitude = ~sum_plain;
      magnitude_sticky = s2_product_sticky;
      result_sign = s2_c_sign;
    end else if (s2_c_sticky) begin
      magnitude = sum_plain;
      magnitude_sticky = 1'b1;
      result_sign = s2_p_sign;
    end else begin
      magnitude = sum_plus_one[74:0];
      magnitude_sticky = 1'b0;
      result_sign = s2_p_sign;
    end
  end

  // Stage 3 registers
  logic        s3_valid;
  logic        s3_is_f2i;
  logic [74:0] s3_magnitude;
  logic        s3_sticky;
  logic        s3_sign;
  logic        s3_zero_sign;
  logic signed [9:0]  s3_exp_adjust;
  logic        s3_special;
  logic [31:0] s3_special_value;
  logic        s3_special_invalid;
  logic [TAG_WIDTH-1:0] s3_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_is_f2i <= s2_is_f2i;
    s3_magnitude <= magnitude;
    s3_sticky <= magnitude_sticky;
    s3_sign <= result_sign;
    s3_zero_sign <= s2_p_sign && s2_c_sign;
    s3_exp_adjust <= s2_exp_adjust;
    s3_special <= s2_special;
    s3_special_value <= s2_special_value;
    s3_special_invalid <= s2_special_invalid;
    s3_tag <= s2_tag;
  end

  // ---------------------------------------------------------------------
  // Stage 4: normalization, integer rounding
  // ---------------------------------------------------------------------

  logic [6:0]  leading_zeros;
  logic [74:0] normal;
  logic [31:0] int_value;
  logic        int_guard;
  logic        int_sticky;
  logic        int_round_up;
  logic [31:0] int_result;

  always_comb begin
    // Normalize
    // The marker bit below the magnitude bounds the count at 75 for zero,
    // which clears every bit; bit 74 is then set for any other value.
    leading_zeros = count_leading_zeros({s3_magnitude, 1'b1, 52'd0});
    normal = s3_magnitude << leading_zeros;

    // Round to an integer
    // The integer's lowest bit is window bit 2.
    int_value = s3_magnitude[33:2];
    int_guard = s3_magnitude[1];
    int_sticky = s3_magnitude[0] || s3_sticky;
    int_round_up = int_guard && (int_value[0] || int_sticky);
    // A negative result is -(v + r) = ~v + !r, so one increment serves both signs.
    int_result = (int_value ^ {32{s3_sign}}) + 32'(int_round_up ^ s3_sign);
  end

  // Stage 4 registers
  logic        s4_valid;
  logic [74:0] s4_normal;
  logic [6:0]  s4_shift;
  logic        s4_sticky;
  logic        s4_sign;
  logic        s4_zero_sign;
  logic signed [9:0]  s4_exp_adjust;
  logic        s4_special;
  logic [31:0] s4_special_value;
  logic        s4_special_invalid;
  logic        s4_special_inexact;
  logic [TAG_WIDTH-1:0] s4_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_normal <= normal;
    s4_shift <= leading_zeros;
    s4_sticky <= s3_sticky;
    s4_sign <= s3_sign;
    s4_zero_sign <= s3_zero_sign;
    s4_exp_adjust <= s3_exp_adjust;
    s4_tag <= s3_tag;
    if (s3_is_f2i && !s3_special) begin
      s4_special <= 1'b1;
      s4_special_value <= int_result;
      s4_special_invalid <= 1'b0;
      s4_special_inexact <= int_guard || int_sticky;
    end else begin
      s4_special <= s3_special;
      s4_special_value <= s3_special_value;
      s4_special_invalid <= s3_special_invalid;
      s4_special_inexact <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Stage 5: exponent, rounding, packing
  // ---------------------------------------------------------------------

  logic signed [10:0] exp_plain;
  logic signed [10:0] exp_carry;
  logic [22:0] fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [23:0] rounded;
  logic        carry_out;
  logic        overflow;
  logic        underflow;
  logic [31:0] result;
  logic [3:0]  flags;

  always_comb begin
    exp_plain = {s4_exp_adjust[9], s4_exp_adjust} - {4'd0, s4_shift};
    exp_carry = exp_plain + 11'sd1;

    // The leading one at bit 74 is not part of the fraction.
    fraction = s4_normal[73:51];
    guard = s4_normal[50];
    sticky = (s4_normal[49:0] != '0) || s4_sticky;
    round_up = guard && (fraction[0] || sticky);
    rounded = {1'b0, fraction} + 24'(round_up);
    carry_out = rounded[23];
    overflow = carry_out ? (exp_carry > 11'sd254) : (exp_plain > 11'sd254);
    underflow = carry_out ? (exp_carry < 11'sd1) : (exp_plain < 11'sd1);

    flags = '0;
    if (s4_special) begin
      result = s4_special_value;
      flags[NV] = s4_special_invalid;
      flags[NX] = s4_special_inexact;
    end else if (!s4_normal[74]) begin
      result = {s4_zero_sign, 31'd0};
    end else if (overflow) begin
      result = {s4_sign, 8'hFF, 23'd0};
      flags[OF] = 1'b1;
      flags[NX] = 1'b1;
    end else if (underflow) begin
      result = {s4_sign, 31'd0};
      flags[UF] = 1'b1;
      flags[NX] = 1'b1;
    end else begin
      result = {s4_sign, carry_out ? exp_carry[7:0] : exp_plain[7:0], rounded[22:0]};
      flags[NX] = guard || sticky;
    end
  end

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_result <= result;
    out_flags <= flags;
    out_tag <= s4_tag;
  end

endmodule
