// Slab distance key to FP32, rounded toward minus infinity.
module obt_rd32 (
  input  logic [34:0] distance,   // {sign, exp + 1024, mant[22:0]}
  output logic [31:0] value
);

  localparam logic [31:0] MaxFinite = 32'h7F7F_FFFF;
  localparam logic [31:0] MinusInf = 32'hFF80_0000;
  localparam logic [31:0] PlusInf = 32'h7F80_0000;

  logic        sign;
  logic [10:0] biased;
  logic [22:0] frac;

  assign {sign, biased, frac} = distance;

  // RANGES
  // The FP32 exponent field is biased - 874, and at or below zero the value is subnormal.
  logic [11:0] fp_exp;
  logic        infinite;
  logic        overflow;
  logic        normal;

  assign fp_exp = {1'b0, biased} - 12'd874;
  assign infinite = biased == 11'h7FF;
  assign overflow = !fp_exp[11] && fp_exp[10:0] >= 11'd255;
  assign normal = !fp_exp[11] && fp_exp[10:0] != 11'd0;

  // SUBNORMAL
  logic [11:0] gap;
  logic [4:0]  shift;
  logic [23:0] kept;
  logic [31:0] lost;
  logic        inexact;

  assign gap = 12'd875 - {1'b0, biased};
  assign shift = gap[11:5] != 7'd0 ? 5'd31 : gap[4:0];
  assign {kept, lost} = {1'b1, frac, 32'd0} >> shift;
  assign inexact = lost != 32'd0;

  always_comb begin
    if (biased == 11'd0)
      value = 32'd0;
    else if (infinite)
      value = sign ? MinusInf : PlusInf;
    else if (overflow)
      value = sign ? MinusInf : MaxFinite;
    else if (normal)
      value = {sign, fp_exp[7:0], frac};
    else if (sign)
      value = {1'b1, 7'd0, kept + {23'd0, inexact}};
    else
      value = {1'b0, 7'd0, kept};
  end

endmodule
