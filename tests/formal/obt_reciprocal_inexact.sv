// Property harness of obt_reciprocal, function mode (scan_en low).
// The divider is given what the tile gives it: a first cycle, two more steps and a finish, on a
// divisor that does not change over those four cycles (obt_tile_divider_schedule.sv proves that the
// tile keeps to this). At every finish the remainder is non-zero unless the divisor's significand is
// a power of two, whose rounding takes the exact reciprocal. The inexact flag is read only at a
// finish, so a flag stuck at 1 changes no output of the divider.
module obt_reciprocal_inexact (
  input logic        clk,
  input logic [26:0] divisor,
  input logic        kick
);

  logic [3:0]  seq_q = 4'b0;   // [k] is set k cycles after the first
  logic [22:0] inv_lo;
  logic [22:0] inv_hi;

  always @(posedge clk) begin
    seq_q <= {seq_q[2:0], kick && seq_q == 4'b0};
  end

  obt_reciprocal u_dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .first         (seq_q[0]),
    .step_enable   (|seq_q[2:0]),
    .finish_enable (seq_q[3]),
    .divisor       (divisor),
    .inv_lo        (inv_lo),
    .inv_hi        (inv_hi)
  );

  always @(posedge clk) begin
    if (|seq_q[3:1])
      assume (divisor == $past(divisor));
    if (seq_q[3])
      assert (u_dut.inexact || u_dut.power_of_two);
    // Not vacuous: a finish on a divisor that is not a power of two is reached.
    cover (seq_q[3] && !u_dut.power_of_two);
  end

endmodule
