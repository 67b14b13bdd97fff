// Reciprocal of a W16 value as R12, rounded toward and away from zero, by radix-4 division.
module obt_reciprocal (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        first,          // with step_enable: the first of three division cycles
  input  logic        step_enable,
  input  logic        finish_enable,  // the cycle after the third division cycle
  input  logic [26:0] divisor,        // W16; significand from the first cycle, the rest when finishing
  output logic [22:0] inv_lo,         // RZ12(1 / divisor)
  output logic [22:0] inv_hi          // RA12(1 / divisor)
);

  // DIVISION STEPS
  // Q = floor(2^27 / m) has 12 bits for m above 2^15. Three cycles of two radix-4 steps produce
  // it from the partial remainder 2^15, which is below m. The remainder stays below m throughout.
  logic [15:0] mant;
  logic [15:0] remainder_q;
  logic [11:0] quotient_q;
  logic [15:0] remainder [3];
  logic [1:0]  digit [2];

  assign mant = divisor[15:0];

  always_comb begin
    logic [17:0] scaled;
    logic [18:0] minus_one;
    logic [18:0] minus_two;
    logic [18:0] minus_three;
    remainder[0] = first ? 16'h8000 : remainder_q;
    for (int step = 0; step < 2; step++) begin
      scaled = {remainder[step], 2'b00};
      minus_one = {1'b0, scaled} - {3'd0, mant};
      minus_two = {1'b0, scaled} - {2'd0, mant, 1'b0};
      minus_three = {1'b0, scaled} - {3'd0, mant} - {2'd0, mant, 1'b0};
      if (!minus_three[18]) begin
        digit[step] = 2'd3;
        remainder[step+1] = minus_three[15:0];
      end else if (!minus_two[18]) begin
        digit[step] = 2'd2;
        remainder[step+1] = minus_two[15:0];
      end else if (!minus_one[18]) begin
        digit[step] = 2'd1;
        remainder[step+1] = minus_one[15:0];
      end else begin
        digit[step] = 2'd0;
        remainder[step+1] = scaled[15:0];
      end
    end
  end

  logic step_clk;

  obt_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    remainder_q <= remainder[2];
    quotient_q <= {quotient_q[7:0], digit[0], digit[1]};
  end

  // ROUNDING
  // A significand of exactly 2^15 has the exact reciprocal 2^11 * 2^(-26 - e), which the
  // division cannot hold. Rounding away can carry into bit 12 in the same way.
  logic              power_of_two;
  logic              inexact;
  logic [12:0]       quotient_up;
  logic signed [9:0] exp_in;
  logic signed [9:0] exp_base;
  logic signed [9:0] exp_up;
  logic [11:0]       lo_mant;
  logic [11:0]       hi_mant;
  logic [9:0]        lo_exp;
  logic [9:0]        hi_exp;

  assign power_of_two = divisor[14:0] == 15'd0;
  assign inexact = remainder_q != 16'd0;
  assign quotient_up = {1'b0, quotient_q} + {12'd0, inexact};
  assign exp_in = divisor[25:16];
  assign exp_base = -10'sd27 - exp_in;
  assign exp_up = -10'sd26 - exp_in;
  assign lo_mant = power_of_two ? 12'h800 : quotient_q;
  assign lo_exp = power_of_two ? exp_up : exp_base;
  assign hi_mant = (power_of_two | quotient_up[12]) ? 12'h800 : quotient_up[11:0];
  assign hi_exp = (power_of_two | quotient_up[12]) ? exp_up : exp_base;

  logic finish_clk;

  obt_clock_gate u_finish_gate (
    .clk         (clk),
    .enable      (finish_enable),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    inv_lo <= {divisor[26], lo_exp, lo_mant};
    inv_hi <= {divisor[26], hi_exp, hi_mant};
  end

endmodule
