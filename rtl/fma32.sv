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
  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y,
                                          input logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y,
                                            input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Leading zeros of 128 bits
  // A balanced tree of pairs, so that the upper count bits settle first.
  function automatic logic [7:0] count_leading_zeros(input logic [127:0] value);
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
    return any[0] ? {1'b0, count[0]} : 8'd128;
  endfunction

  // Input registers
  logic        s0_valid;
  logic [2:0]  s0_op;
  logic        s0_negate;
  logic [4:0]  s0_shift;
  logic [31:0] s0_a;
  logic [31:0] s0_b;
  logic [31:0] s0_c;
  logic [TAG_WIDTH-1:0] s0_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_op <= in_op;
    s0_negate <= in_negate;
    s0_shift <= in_shift;
    s0_a <= in_a;
    s0_b <= in_b;
    s0_c <= in_c;
    s0_tag <= in_tag;
  end

  // ---------------------------------------------------------------------
  // Stage 1: unpack, partial products, alignment start, special cases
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
  logic [23:0] a_man;
  logic [23:0] b_man;
  logic [23:0] c_man;
  logic        p_sign;
  logic        c_sign;
  logic        product_zero;
  logic signed [10:0] fma_shift;
  logic signed [10:0] f2i_shift;
  logic signed [10:0] align_shift;
  logic        c_dominant;
  logic signed [10:0] exp_adjust;
  logic [31:0] int_magnitude;
  logic [47:0] pp [24];
  logic [47:0] l1 [16];
  logic [47:0] l2 [11];
  logic [47:0] l3 [8];
  logic [47:0] l4 [6];
  logic [97:0] c_field;
  logic [97:0] c_coarse;
  logic        c_coarse_sticky;
  logic        special;
  logic [31:0] special_value;
  logic [3:0]  special_flags;
  logic signed [9:0] f2i_exp;

  always_comb begin
    is_fma = s0_op == OP_FMA;
    is_i2f = s0_op == OP_I2F;
    is_f2i = s0_op == OP_F2I;

    // Unpack, subnormals as zero
    a_exp = s0_a[30:23];
    b_exp = s0_b[30:23];
    c_exp = s0_c[30:23];
    a_zero = a_exp == 8'd0;
    b_zero = b_exp == 8'd0;
    c_zero = c_exp == 8'd0;
    a_inf = (a_exp == 8'hFF) && (s0_a[22:0] == '0);
    b_inf = (b_exp == 8'hFF) && (s0_b[22:0] == '0);
    c_inf = (c_exp == 8'hFF) && (s0_c[22:0] == '0);
    a_nan = (a_exp == 8'hFF) && (s0_a[22:0] != '0);
    b_nan = (b_exp == 8'hFF) && (s0_b[22:0] != '0);
    c_nan = (c_exp == 8'hFF) && (s0_c[22:0] != '0);
    a_man = (is_fma && !a_zero) ? {1'b1, s0_a[22:0]} : 24'd0;
    b_man = (is_fma && !b_zero) ? {1'b1, s0_b[22:0]} : 24'd0;

    // The float of a conversion takes the addend path
    if (is_f2i) begin
      c_man = a_zero ? 24'd0 : {1'b1, s0_a[22:0]};
    end else if (is_fma && !c_zero) begin
      c_man = {1'b1, s0_c[22:0]};
    end else begin
      c_man = 24'd0;
    end

    // Signs
    if (is_fma) begin
      p_sign = s0_a[31] ^ s0_b[31] ^ s0_negate;
      c_sign = s0_c[31];
    end else begin
      p_sign = s0_a[31];
      c_sign = s0_a[31];
    end

    // Partial products
    for (int i = 0; i < 24; i++) begin
      pp[i] = b_man[i] ? (48'(a_man) << i) : 48'd0;
    end

    // Reduce 24 rows to 6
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

    // Alignment distance
    // The addend's lowest bit lands at window bit 50 - shift; the product
    // fills window bits 47:0.
    product_zero = a_zero || b_zero;
    fma_shift = 11'(a_exp) + 11'(b_exp) - 11'(c_exp) - 11'sd100;
    f2i_shift = 11'sd198 - 11'(a_exp) - 11'(s0_shift);
    c_dominant = is_fma && !c_zero && (product_zero || fma_shift < 0);
    if (is_f2i) begin
      align_shift = f2i_shift;
    end else if (c_dominant || !is_fma) begin
      align_shift = '0;
    end else begin
      align_shift = fma_shift;
    end
    if (align_shift < 0) begin
      align_shift = '0;
    end else if (align_shift > 11'sd127) begin
      align_shift = 11'sd127;
    end

    // Window exponent plus 201
    if (is_i2f) begin
      exp_adjust = 11'sd201 - 11'(s0_shift);
    end else if (c_dominant) begin
      exp_adjust = 11'(c_exp) + 11'sd1;
    end else begin
      exp_adjust = 11'(a_exp) + 11'(b_exp) - 11'sd99;
    end

    // Coarse alignment by 64 and 32
    c_field = {c_man, 74'd0};
    c_coarse = c_field >> {align_shift[6:5], 5'd0};
    c_coarse_sticky = (align_shift[6:5] == 2'b11) && (c_man[21:0] != '0);

    // Integer magnitude
    int_magnitude = s0_a[31] ? (~s0_a + 32'd1) : s0_a;

    // Special results
    special = 1'b0;
    special_value = '0;
    special_flags = '0;
    f2i_exp = 10'(a_exp) - 10'sd127 + 10'(s0_shift);
    case (s0_op)
      OP_FMA: begin
        if (a_nan || b_nan || c_nan || (a_inf && b_zero) || (a_zero && b_inf)
            || ((a_inf || b_inf) && c_inf && (p_sign != c_sign))) begin
          special = 1'b1;
          special_value = CANONICAL_NAN;
          special_flags[NV] = 1'b1;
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
          special_flags[NV] = 1'b1;
        end else if (a_inf || (f2i_exp > 10'sd31)
                     || ((f2i_exp == 10'sd31) && !(s0_a[31] && (s0_a[22:0] == '0)))) begin
          special = 1'b1;
          special_value = s0_a[31] ? 32'h8000_0000 : 32'h7FFF_FFFF;
          special_flags[NV] = 1'b1;
        end
      end
      OP_SEED: begin
        special = 1'b1;
        special_value = {1'b0, 8'd253 - a_exp, seed_entry(s0_a[22:16]), 15'd0};
      end
      OP_MOVE: begin
        special = 1'b1;
        special_value = s0_a;
      end
      default: begin
      end
    endcase
  end

  // Stage 1 registers
  logic        s1_valid;
  logic        s1_is_i2f;
  logic        s1_is_f2i;
  logic [47:0] s1_rows [6];
  logic [97:0] s1_c_coarse;
  logic        s1_c_coarse_sticky;
  logic [4:0]  s1_fine_shift;
  logic        s1_c_dominant;
  logic        s1_product_sticky;
  logic [31:0] s1_int_magnitude;
  logic        s1_p_sign;
  logic        s1_c_sign;
  logic signed [10:0] s1_exp_adjust;
  logic        s1_special;
  logic [31:0] s1_special_value;
  logic [3:0]  s1_special_flags;
  logic [TAG_WIDTH-1:0] s1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_is_i2f <= is_i2f;
    s1_is_f2i <= is_f2i;
    for (int i = 0; i < 6; i++) begin
      s1_rows[i] <= l4[i];
    end
    s1_c_coarse <= c_coarse;
    s1_c_coarse_sticky <= c_coarse_sticky;
    s1_fine_shift <= align_shift[4:0];
    s1_c_dominant <= c_dominant;
    s1_product_sticky <= c_dominant && !product_zero;
    s1_int_magnitude <= int_magnitude;
    s1_p_sign <= p_sign;
    s1_c_sign <= c_sign;
    s1_exp_adjust <= exp_adjust;
    s1_special <= special;
    s1_special_value <= special_value;
    s1_special_flags <= special_flags;
    s1_tag <= s0_tag;
  end

  // ---------------------------------------------------------------------
  // Stage 2: product rows to two, fine alignment, merge of the addend
  // ---------------------------------------------------------------------

  logic [47:0] l5 [4];
  logic [47:0] l6 [3];
  logic [47:0] product_sum;
  logic [47:0] product_carry;
  logic [129:0] c_fine;
  logic [73:0] c_window;
  logic        c_sticky;
  logic        subtract;
  logic [75:0] row_x;
  logic [75:0] row_y;
  logic [75:0] row_z;
  logic [75:0] merge_sum;
  logic [75:0] merge_carry;

  always_comb begin
    // Reduce 6 rows to 2
    l5[0] = csa_sum(s1_rows[0], s1_rows[1], s1_rows[2]);
    l5[1] = csa_carry(s1_rows[0], s1_rows[1], s1_rows[2]);
    l5[2] = csa_sum(s1_rows[3], s1_rows[4], s1_rows[5]);
    l5[3] = csa_carry(s1_rows[3], s1_rows[4], s1_rows[5]);
    l6[0] = csa_sum(l5[0], l5[1], l5[2]);
    l6[1] = csa_carry(l5[0], l5[1], l5[2]);
    l6[2] = l5[3];
    product_sum = csa_sum(l6[0], l6[1], l6[2]);
    product_carry = csa_carry(l6[0], l6[1], l6[2]);

    // Fine alignment
    c_fine = {s1_c_coarse, 32'd0} >> s1_fine_shift;
    c_window = c_fine[129:56];
    c_sticky = s1_c_coarse_sticky || (c_fine[55:0] != '0);

    // Product, integer or nothing
    if (s1_is_i2f) begin
      row_x = {44'd0, s1_int_magnitude};
      row_y = '0;
    end else if (s1_c_dominant) begin
      row_x = '0;
      row_y = '0;
    end else begin
      row_x = {28'd0, product_sum};
      row_y = {28'd0, product_carry};
    end

    // Addend, inverted for a difference
    subtract = s1_p_sign != s1_c_sign;
    row_z = subtract ? ~{2'b00, c_window} : {2'b00, c_window};

    merge_sum = row_x ^ row_y ^ row_z;
    merge_carry = ((row_x & row_y) | (row_x & row_z) | (row_y & row_z)) << 1;
  end

  // Stage 2 registers
  logic        s2_valid;
  logic        s2_is_f2i;
  logic [75:0] s2_sum;
  logic [75:0] s2_carry;
  logic        s2_c_sticky;
  logic        s2_product_sticky;
  logic        s2_subtract;
  logic        s2_p_sign;
  logic        s2_c_sign;
  logic signed [10:0] s2_exp_adjust;
  logic        s2_special;
  logic [31:0] s2_special_value;
  logic [3:0]  s2_special_flags;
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
    s2_sum <= merge_sum;
    s2_carry <= merge_carry;
    s2_c_sticky <= c_sticky;
    s2_product_sticky <= s1_product_sticky;
    s2_subtract <= subtract;
    s2_p_sign <= s1_p_sign;
    s2_c_sign <= s1_c_sign;
    s2_exp_adjust <= s1_exp_adjust;
    s2_special <= s1_special;
    s2_special_value <= s1_special_value;
    s2_special_flags <= s1_special_flags;
    s2_tag <= s1_tag;
  end

  // ---------------------------------------------------------------------
  // Stage 3: carry-propagate add, magnitude and sign
  // ---------------------------------------------------------------------

  logic [74:0] sum_plain;
  logic [75:0] sum_plus_one;
  logic [74:0] magnitude;
  logic        magnitude_sticky;
  logic        result_sign;

  always_comb begin
    sum_plain = s2_sum[74:0] + s2_carry[74:0];
    sum_plus_one = s2_sum + s2_carry + 76'd1;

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
  logic signed [10:0] s3_exp_adjust;
  logic        s3_special;
  logic [31:0] s3_special_value;
  logic [3:0]  s3_special_flags;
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
    s3_special_flags <= s2_special_flags;
    s3_tag <= s2_tag;
  end

  // ---------------------------------------------------------------------
  // Stage 4: leading zeros, coarse normalization, integer rounding
  // ---------------------------------------------------------------------

  logic [7:0]  leading_zeros;
  logic [74:0] coarse_normal;
  logic signed [10:0] exp_plain;
  logic signed [10:0] exp_carry;
  logic [31:0] int_value;
  logic        int_guard;
  logic        int_sticky;
  logic        int_round_up;
  logic [31:0] int_plus_one;
  logic [31:0] int_minus_one;
  logic [31:0] int_result;

  always_comb begin
    // Normalize
    // The marker bit below the magnitude bounds the count at 75 for zero.
    leading_zeros = count_leading_zeros({s3_magnitude, 1'b1, 52'd0});
    coarse_normal = s3_magnitude << {leading_zeros[6:3], 3'd0};
    exp_plain = s3_exp_adjust - 11'(leading_zeros);
    exp_carry = exp_plain + 11'sd1;

    // Round to an integer
    // The integer's lowest bit is window bit 2.
    int_value = s3_magnitude[33:2];
    int_guard = s3_magnitude[1];
    int_sticky = s3_magnitude[0] || s3_sticky;
    int_round_up = int_guard && (int_value[0] || int_sticky);
    int_plus_one = int_value + 32'd1;
    int_minus_one = int_value - 32'd1;
    if (!s3_sign) begin
      int_result = int_round_up ? int_plus_one : int_value;
    end else begin
      int_result = int_round_up ? ~int_value : ~int_minus_one;
    end
  end

  // Stage 4 registers
  logic        s4_valid;
  logic [74:0] s4_normal;
  logic [2:0]  s4_fine_shift;
  logic        s4_zero;
  logic        s4_sticky;
  logic        s4_sign;
  logic        s4_zero_sign;
  logic        s4_plain_overflow;
  logic        s4_carry_overflow;
  logic        s4_plain_underflow;
  logic        s4_carry_underflow;
  logic [7:0]  s4_exp_plain;
  logic [7:0]  s4_exp_carry;
  logic        s4_special;
  logic [31:0] s4_special_value;
  logic [3:0]  s4_special_flags;
  logic [TAG_WIDTH-1:0] s4_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_normal <= coarse_normal;
    s4_fine_shift <= leading_zeros[2:0];
    s4_zero <= leading_zeros == 8'd75;
    s4_sticky <= s3_sticky;
    s4_sign <= s3_sign;
    s4_zero_sign <= s3_zero_sign;
    s4_plain_overflow <= exp_plain > 11'sd254;
    s4_carry_overflow <= exp_carry > 11'sd254;
    s4_plain_underflow <= exp_plain < 11'sd1;
    s4_carry_underflow <= exp_carry < 11'sd1;
    s4_exp_plain <= exp_plain[7:0];
    s4_exp_carry <= exp_carry[7:0];
    s4_tag <= s3_tag;
    if (s3_is_f2i && !s3_special) begin
      s4_special <= 1'b1;
      s4_special_value <= int_result;
      s4_special_flags <= {int_guard || int_sticky, 3'b000};
    end else begin
      s4_special <= s3_special;
      s4_special_value <= s3_special_value;
      s4_special_flags <= s3_special_flags;
    end
  end

  // ---------------------------------------------------------------------
  // Stage 5: fine normalization, rounding, packing
  // ---------------------------------------------------------------------

  logic [73:0] normal;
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
    // The leading one drops out of the shift: only the fraction is kept.
    normal = 74'(s4_normal << s4_fine_shift);
    fraction = normal[73:51];
    guard = normal[50];
    sticky = (normal[49:0] != '0) || s4_sticky;
    round_up = guard && (fraction[0] || sticky);
    rounded = {1'b0, fraction} + 24'(round_up);
    carry_out = rounded[23];
    overflow = carry_out ? s4_carry_overflow : s4_plain_overflow;
    underflow = carry_out ? s4_carry_underflow : s4_plain_underflow;

    flags = '0;
    if (s4_special) begin
      result = s4_special_value;
      flags = s4_special_flags;
    end else if (s4_zero) begin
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
      result = {s4_sign, carry_out ? s4_exp_carry : s4_exp_plain, rounded[22:0]};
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
