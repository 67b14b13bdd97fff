// Plane numerator times reciprocal, rounded to a D24 slab distance in compare-key form.
module obt_slab_mul (
  input  logic [15:0] mant,                // RZ16 significand of |n|
  input  logic [9:0]  exp,
  input  logic        zero,
  input  logic        negative,            // quotient sign
  input  logic        away,
  input  logic        increment,
  input  logic [20:0] inv_lo,              // {exp, mant[10:0]}, leading one implied
  input  logic [20:0] inv_hi,
  input  logic        parallel,
  input  logic        parallel_negative,   // parallel axis gives minus infinity
  output logic [34:0] distance             // {sign, exp + 1024, mant[22:0]}
);

  // RECIPROCAL
  logic [9:0]  inv_exp;
  logic [11:0] inv_mant;

  assign inv_exp = away ? inv_hi[20:11] : inv_lo[20:11];
  assign inv_mant = {1'b1, away ? inv_hi[10:0] : inv_lo[10:0]};

  // PRODUCT
  // The RA16 unit and the rounding constant of the low window share one carry chain with the
  // partial products. Rounding the upper window after the lower one keeps the direction.
  logic [27:0] product;
  logic [24:0] scaled;
  logic [23:0] rounded;

  assign product = mant * inv_mant + (increment ? {16'd0, inv_mant} : 28'd0) + (away ? 28'd7 : 28'd0);
  assign scaled = product[27:3];
  assign rounded = scaled[24] ? scaled[24:1] + {23'd0, away && scaled[0]} : scaled[23:0];

  // EXPONENT
  logic [10:0] product_exp;

  assign product_exp = {exp[9], exp} + {inv_exp[9], inv_exp} + 11'd3 + {10'd0, scaled[24]};

  always_comb begin
    if (parallel)
      distance = {parallel_negative, 11'h7FF, 23'd0};
    else if (zero)
      distance = 35'd0;
    else
      distance = {negative, ~product_exp[10], product_exp[9:0], rounded[22:0]};
  end

endmodule
