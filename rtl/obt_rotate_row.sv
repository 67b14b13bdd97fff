// One rotation row: the exact sum of three int8 by W16 products, rounded once to W16.
module obt_rotate_row (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        product_enable,
  input  logic        sum_enable,
  input  logic [26:0] row,        // r(i,0..2) as sign and 8-bit magnitude, value r/128
  input  logic [80:0] vector,     // three W16 values, component 0 in bits 26:0
  output logic [26:0] result      // W16, valid in the cycle after sum_enable
);

  // PRODUCTS
  // A product is |r| * mant (below 2^23) weighted by 2^(exp - 7). The -7 is applied to the result.
  logic [7:0]        entry_magnitude [3];
  logic [15:0]       mant [3];
  logic signed [9:0] exp [3];
  logic              term_sign [3];
  logic              term_zero [3];
  logic [22:0]       product [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      entry_magnitude[j] = row[9*j+:8];
      mant[j] = vector[27*j+:16];
      exp[j] = vector[27*j+16+:10];
      term_sign[j] = row[9*j+8] ^ vector[27*j+26];
      term_zero[j] = (entry_magnitude[j] == 8'd0) | ~mant[j][15];
      product[j] = 23'(entry_magnitude[j] * mant[j]);
    end
  end

  // ORDER BY EXPONENT
  // Terms are ranked by exponent, ties by index, zero terms last. A is first, C is last.
  logic       before_01;
  logic       before_02;
  logic       before_12;
  logic [2:0] pick_a;
  logic [2:0] pick_c;
  logic [2:0] pick_b;

  assign before_01 = term_zero[1] | (~term_zero[0] & (exp[0] >= exp[1]));
  assign before_02 = term_zero[2] | (~term_zero[0] & (exp[0] >= exp[2]));
  assign before_12 = term_zero[2] | (~term_zero[1] & (exp[1] >= exp[2]));
  assign pick_a = {~before_02 & ~before_12, ~before_01 & before_12, before_01 & before_02};
  assign pick_c = {before_02 & before_12, before_01 & ~before_12, ~before_01 & ~before_02};
  assign pick_b = ~(pick_a | pick_c);

  logic [22:0]       product_a;
  logic [22:0]       product_b;
  logic [22:0]       product_c;
  logic              sign_a;
  logic              sign_b;
  logic              sign_c;
  logic signed [9:0] exp_a;
  logic signed [9:0] exp_b;
  logic signed [9:0] exp_c;

  always_comb begin
    product_a = '0;
    product_b = '0;
    product_c = '0;
    sign_a = 1'b0;
    sign_b = 1'b0;
    sign_c = 1'b0;
    exp_a = '0;
    exp_b = '0;
    exp_c = '0;
    for (int j = 0; j < 3; j++) begin
      product_a |= pick_a[j] ? product[j] : 23'd0;
      product_b |= pick_b[j] ? product[j] : 23'd0;
      product_c |= pick_c[j] ? product[j] : 23'd0;
      sign_a |= pick_a[j] & term_sign[j];
      sign_b |= pick_b[j] & term_sign[j];
      sign_c |= pick_c[j] & term_sign[j];
      exp_a |= pick_a[j] ? exp[j] : 10'sd0;
      exp_b |= pick_b[j] ? exp[j] : 10'sd0;
      exp_c |= pick_c[j] ? exp[j] : 10'sd0;
    end
  end

  // SHIFTS
  // B moves at most 31 places below A. Further down, B and C together can only tip a tie of A,
  // and moving both up by the same power of two keeps the sign of their sum. C keeps its place
  // relative to B and may fall out of the window into the sticky bit.
  logic [10:0] gap_ab;
  logic [10:0] gap_bc;
  logic [4:0]  shift_b;
  logic [11:0] shift_c_sum;
  logic [5:0]  shift_c;

  assign gap_ab = 11'(exp_a) - 11'(exp_b);
  assign gap_bc = 11'(exp_b) - 11'(exp_c);
  assign shift_b = (gap_ab > 11'd31) ? 5'd31 : gap_ab[4:0];
  assign shift_c_sum = {7'd0, shift_b} + {1'b0, gap_bc};
  assign shift_c = (shift_c_sum > 12'd63) ? 6'd63 : shift_c_sum[5:0];

  // PRODUCT REGISTERS
  logic              product_clk;
  logic [22:0]       product_a_q;
  logic [22:0]       product_b_q;
  logic [22:0]       product_c_q;
  logic              sign_a_q;
  logic              sign_b_q;
  logic              sign_c_q;
  logic signed [9:0] exp_a_q;
  logic signed [9:0] exp_c_q;
  logic [4:0]        shift_b_q;
  logic [5:0]        shift_c_q;

  obt_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_a_q <= product_a;
    product_b_q <= product_b;
    product_c_q <= product_c;
    sign_a_q <= sign_a;
    sign_b_q <= sign_b;
    sign_c_q <= sign_c;
    exp_a_q <= exp_a;
    exp_c_q <= exp_c;
    shift_b_q <= shift_b;
    shift_c_q <= shift_c;
  end

  // WINDOW
  // Bit 0 of the window is the sticky bit of C, bit i weighs 2^(exp_a - 39 + i), A fills bits
  // 54:32 and bit 57 is the sign of the sum.
  logic [54:0] placed_b;
  logic [86:0] wide_c;
  logic [54:0] placed_c;
  logic        negate_b;
  logic        negate_c;
  logic [57:0] term_a;
  logic [57:0] term_b;
  logic [57:0] term_c;
  logic [57:0] window_sum;

  assign placed_b = {product_b_q, 32'd0} >> shift_b_q;
  assign wide_c = {product_c_q, 64'd0} >> shift_c_q;
  assign placed_c = {wide_c[86:33], wide_c[32:0] != 33'd0};
  assign negate_b = sign_b_q ^ sign_a_q;
  assign negate_c = sign_c_q ^ sign_a_q;
  assign term_a = {3'd0, product_a_q, 32'd0};
  assign term_b = {3'd0, placed_b} ^ {58{negate_b}};
  assign term_c = {3'd0, placed_c} ^ {58{negate_c}};
  assign window_sum = term_a + term_b + term_c + {57'd0, negate_b} + {57'd0, negate_c};

  // CANCELLATION
  // When A and B cancel exactly the result is C alone, which may have lost bits to the sticky
  // bit. C is then placed where A would be and rounded on its own.
  logic cancel;

  assign cancel = negate_b & ({product_a_q, 32'd0} == placed_b);

  // SUM REGISTERS
  logic              sum_clk;
  logic [57:0]       sum_q;
  logic              result_sign_q;
  logic signed [9:0] anchor_q;

  obt_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q <= cancel ? {3'd0, product_c_q, 32'd0} : window_sum;
    result_sign_q <= cancel ? sign_c_q : sign_a_q ^ window_sum[57];
    anchor_q <= cancel ? exp_c_q : exp_a_q;
  end

  // NORMALIZE
  // The one's complement of a negative sum has the leading one of its magnitude, or one place
  // lower when the magnitude is a power of two, which the rounding below corrects.
  logic        negative_q;
  logic [56:0] folded_q;
  logic [5:0]  lead_zeros;
  logic [56:0] window_bits;
  logic [56:0] shifted;

  always_comb begin
    lead_zeros = 6'd0;
    for (int bit_index = 0; bit_index < 57; bit_index++) begin
      if (folded_q[bit_index]) begin
        lead_zeros = 6'(56 - bit_index);
      end
    end
  end

  assign negative_q = sum_q[57];
  assign folded_q = sum_q[56:0] ^ {57{negative_q}};
  assign window_bits = sum_q[56:0];
  assign shifted = window_bits << lead_zeros;

  // ROUND
  // A negative sum is held as its one's complement, which is the magnitude less one unit of
  // bit 0. The missing unit reaches the kept bits only when every bit below them is zero, and it
  // turns the round and sticky bits of the magnitude into those computed here.
  logic [15:0] kept;
  logic        below;
  logic        rest;
  logic        round_bit;
  logic        increment;
  logic [16:0] mant_sum;
  logic [9:0]  exp_result;

  assign kept = shifted[56:41] ^ {16{negative_q}};
  assign below = shifted[40];
  assign rest = shifted[39:0] != 40'd0;
  assign round_bit = below ^ (negative_q & rest);
  assign increment = (round_bit & (rest | kept[0])) | (negative_q & ~below & ~rest);
  assign mant_sum = {1'b0, kept} + {16'd0, increment};
  assign exp_result = anchor_q + 10'sd2 - signed'({4'd0, lead_zeros}) + signed'({9'd0, mant_sum[16]});

  assign result = (folded_q == 57'd0) ? 27'd0
                : {result_sign_q, exp_result, mant_sum[16] ? 16'h8000 : mant_sum[15:0]};

endmodule
