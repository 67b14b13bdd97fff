// Rounds an unrounded binary32 result to nearest even, then that value to W16, in one increment.
module obt_round16 (
  input  logic        sign,
  input  logic [9:0]  exponent,      // weight of significand bit 0, two's complement
  input  logic [23:0] significand,   // bit 23 set, or all zero for a zero
  input  logic        round,
  input  logic        sticky,
  output logic [26:0] value,         // W16
  output logic        overflow       // the binary32 result is infinite
);

  // BINARY32 ROUNDING
  // The binary32 increment only reaches the upper 16 bits when the lower eight are all ones, and
  // then the W16 result is exact, so both roundings share one 16-bit increment.
  logic [15:0] upper;
  logic [7:0]  lower;
  logic        up32;
  logic        carry32;
  logic [7:0]  lower_rounded;

  assign upper = significand[23:8];
  assign lower = significand[7:0];
  assign up32 = round & (sticky | lower[0]);
  assign carry32 = up32 & (lower == 8'hFF);
  assign lower_rounded = lower + {7'd0, up32};

  // W16 ROUNDING
  logic        up16;
  logic [16:0] mant_sum;
  logic [15:0] mant;
  logic [9:0]  exp;

  assign up16 = carry32 | (lower_rounded[7] & ((lower_rounded[6:0] != 7'd0) | upper[0]));
  assign mant_sum = {1'b0, upper} + {16'd0, up16};
  assign mant = mant_sum[16] ? 16'h8000 : mant_sum[15:0];
  assign exp = exponent + (mant_sum[16] ? 10'd9 : 10'd8);

  // OVERFLOW
  // A biased exponent of 255 or more after binary32 rounding is an infinity.
  logic [10:0] biased;

  assign biased = {exponent[9], exponent} + 11'd150 + {10'd0, carry32 & (upper == 16'hFFFF)};
  assign overflow = significand[23] & ~biased[10] & (biased[9:0] >= 10'd255);

  assign value = significand[23] ? {sign, exp, mant} : 27'd0;

endmodule
