// Two-stage binary32 subtractor that returns the difference normalized but not yet rounded.
module obt_fp32_sub (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        align_enable,
  input  logic        sum_enable,
  input  logic [31:0] minuend,
  input  logic [31:0] subtrahend,
  output logic        diff_sign,
  output logic [9:0]  diff_exponent,      // weight of significand bit 0, two's complement
  output logic [23:0] diff_significand,   // bit 23 set, or all zero for an exact zero
  output logic        diff_round,
  output logic        diff_sticky
);

  // UNPACK
  logic [7:0]  minuend_exp;
  logic [7:0]  subtrahend_exp;
  logic [23:0] minuend_sig;
  logic [23:0] subtrahend_sig;

  assign minuend_exp = (minuend[30:23] == 8'd0) ? 8'd1 : minuend[30:23];
  assign subtrahend_exp = (subtrahend[30:23] == 8'd0) ? 8'd1 : subtrahend[30:23];
  assign minuend_sig = {minuend[30:23] != 8'd0, minuend[22:0]};
  assign subtrahend_sig = {subtrahend[30:23] != 8'd0, subtrahend[22:0]};

  // ORDER BY MAGNITUDE
  logic        minuend_larger;
  logic        minuend_exp_larger;
  logic        same_exp;
  logic [7:0]  big_exp;
  logic [23:0] big_sig;
  logic [23:0] small_sig;
  logic [7:0]  exp_gap;
  logic [4:0]  align_shift;

  assign minuend_larger = minuend[30:0] >= subtrahend[30:0];
  assign minuend_exp_larger = minuend_exp > subtrahend_exp;
  assign same_exp = minuend_exp == subtrahend_exp;
  assign big_exp = minuend_larger ? minuend_exp : subtrahend_exp;
  assign big_sig = minuend_larger ? minuend_sig : subtrahend_sig;
  assign small_sig = minuend_larger ? subtrahend_sig : minuend_sig;
  assign exp_gap = minuend_exp_larger ? minuend_exp - subtrahend_exp : subtrahend_exp - minuend_exp;
  assign align_shift = (exp_gap > 8'd31) ? 5'd31 : exp_gap[4:0];

  // ALIGN
  // The smaller operand keeps a guard and a round bit, and everything below folds into a sticky
  // bit, which is enough for a correctly rounded sum or difference. The full magnitude compare
  // is slow, so the shifter takes the operand with the smaller exponent, and the compare only
  // picks the operand when the exponents are equal and nothing is shifted. The sticky bit is set
  // when the operand has a one more than two places below the shift, found from its trailing
  // zeros in parallel with the shifter.
  logic [23:0] shifted_sig;
  logic [25:0] small_kept;
  logic [26:0] small_aligned;
  logic [4:0]  minuend_trailing;
  logic [4:0]  subtrahend_trailing;
  logic        small_sticky;

  always_comb begin
    minuend_trailing = 5'd24;
    subtrahend_trailing = 5'd24;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (minuend_sig[bit_index]) begin
        minuend_trailing = 5'(bit_index);
      end
      if (subtrahend_sig[bit_index]) begin
        subtrahend_trailing = 5'(bit_index);
      end
    end
  end

  assign shifted_sig = minuend_exp_larger ? subtrahend_sig : minuend_sig;
  assign small_kept = {shifted_sig, 2'd0} >> align_shift;
  assign small_sticky = minuend_exp_larger ? {1'b0, subtrahend_trailing} + 6'd2 < {1'b0, align_shift}
                                           : {1'b0, minuend_trailing} + 6'd2 < {1'b0, align_shift};
  assign small_aligned = same_exp ? {small_sig, 3'd0} : {small_kept, small_sticky};

  // ALIGN REGISTERS
  logic        align_clk;
  logic        sign_q;
  logic        subtract_q;
  logic [7:0]  big_exp_q;
  logic [23:0] big_sig_q;
  logic [26:0] small_aligned_q;

  obt_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (align_enable),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    sign_q <= minuend_larger ? minuend[31] : ~subtrahend[31];
    subtract_q <= minuend[31] == subtrahend[31];
    big_exp_q <= big_exp;
    big_sig_q <= big_sig;
    small_aligned_q <= small_aligned;
  end

  // ADD
  logic [27:0] big_ext;
  logic [27:0] small_ext;
  logic [27:0] sum;

  assign big_ext = {1'b0, big_sig_q, 3'd0};
  assign small_ext = {1'b0, small_aligned_q};
  assign sum = subtract_q ? big_ext - small_ext : big_ext + small_ext;

  // NORMALIZE
  // Subnormal results of a subtraction are exact, so the sum is normalized all the way and the
  // exponent may fall below the binary32 range. Rounding then happens at the right place anyway.
  logic [4:0]  lead_zeros;
  logic [27:0] normalized;
  logic [9:0]  exponent;

  always_comb begin
    lead_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 28; bit_index++) begin
      if (sum[bit_index]) begin
        lead_zeros = 5'(27 - bit_index);
      end
    end
  end

  assign normalized = sum << lead_zeros;
  assign exponent = {2'b00, big_exp_q} - 10'd149 - {5'd0, lead_zeros};

  // RESULT REGISTERS
  logic sum_clk;

  obt_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    diff_sign <= sign_q & (sum != 28'd0);
    diff_exponent <= exponent;
    diff_significand <= normalized[27:4];
    diff_round <= normalized[3];
    diff_sticky <= normalized[2:0] != 3'd0;
  end

endmodule
