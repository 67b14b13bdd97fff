// Grid plane minus rotated origin, truncated to a W16 significand with its rounding step.
module obt_plane_sub (
  input  logic [7:0]  grid_mant,           // plane offset with its leading one at bit 7
  input  logic [9:0]  grid_exp,            // W16 exponent of {grid_mant, 8'd0}
  input  logic        origin_above,        // origin exponent above grid_exp
  input  logic [4:0]  align,               // saturated exponent gap, ones' complement when origin_above
  input  logic [26:0] origin,              // W16
  input  logic        direction_negative,
  input  logic        is_exit,
  output logic [15:0] mant,                // RZ16 significand of |n|
  output logic [9:0]  exp,
  output logic        zero,
  output logic        quotient_negative,
  output logic        away,                // round the magnitude up, use the high reciprocal
  output logic        increment            // RA16 adds one unit to mant
);

  // Right shift in which every bit that falls off is ORed into bit 0.
  function automatic logic [17:0] jam_shift(logic [17:0] value, logic [4:0] amount);
    logic [17:0] result;
    logic        lost;
    result = value;
    for (int stage = 0; stage < 5; stage++) begin
      if (amount[stage]) begin
        lost = (result & ((18'd1 << (1 << stage)) - 18'd1)) != 18'd0;
        result = (result >> (1 << stage)) | {17'd0, lost};
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] leading_zeros(logic [18:0] value);
    logic [4:0] count;
    count = 5'd19;
    for (int position = 0; position < 19; position++) begin
      if (value[position]) begin
        count = 5'(18 - position);
      end
    end
    return count;
  endfunction

  logic        origin_sign;
  logic [9:0]  origin_exp;
  logic [15:0] origin_mant;

  assign {origin_sign, origin_exp, origin_mant} = origin;

  // ALIGN
  // Window bits 17:2 hold the operand with the larger exponent, bit 1 is the guard and bit 0
  // collects everything shifted further down.
  logic [17:0] grid_window;
  logic [17:0] grid_shifted;
  logic [17:0] origin_shifted;
  logic        same_exp;
  logic        origin_larger;

  assign grid_window = origin_above ? {1'b0, grid_mant, 9'd0} : {grid_mant, 10'd0};
  assign grid_shifted = jam_shift(grid_window, origin_above ? align : 5'd0);
  assign origin_shifted = jam_shift({origin_mant, 2'b00}, origin_above ? 5'd0 : align);
  assign same_exp = !origin_above && align == 5'd0;
  assign origin_larger = (origin_above && origin_mant[15]) || (same_exp && {grid_mant, 8'd0} < origin_mant);

  // ADD
  logic        subtract;
  logic [17:0] larger;
  logic [17:0] smaller;
  logic [18:0] sum;

  assign subtract = !origin_sign;
  assign larger = origin_larger ? origin_shifted : grid_shifted;
  assign smaller = origin_larger ? grid_shifted : origin_shifted;
  assign sum = {1'b0, larger} + ({1'b0, smaller} ^ {19{subtract}}) + {18'd0, subtract};

  // NORMALIZE
  logic [4:0]  lead;
  logic [18:0] normalized;
  logic        inexact;

  assign lead = leading_zeros(sum);
  assign normalized = sum << lead;
  assign mant = normalized[18:3];
  assign inexact = normalized[2:0] != 3'd0;
  assign zero = sum == 19'd0;
  assign exp = (origin_above ? origin_exp : grid_exp) + 10'd1 - {5'd0, lead};

  // ROUNDING DIRECTION
  assign quotient_negative = (subtract && origin_larger) ^ direction_negative;
  assign away = is_exit ^ quotient_negative;
  assign increment = away && inexact;

endmodule
