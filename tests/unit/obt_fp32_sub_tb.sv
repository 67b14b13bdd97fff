// Unit bench of the subtractor and the W16 rounding against the reference model's steps.
module obt_fp32_sub_tb;
  import obt_model_pkg::*;

  localparam int Cases = 400000;

  logic        clk = 1'b0;
  logic [31:0] minuend;
  logic [31:0] subtrahend;
  logic        diff_sign;
  logic [9:0]  diff_exponent;
  logic [23:0] diff_significand;
  logic        diff_round;
  logic        diff_sticky;
  logic [26:0] diff_w16;
  logic        diff_overflow;
  logic        direct_sign;
  logic [9:0]  direct_exponent;
  logic [23:0] direct_significand;
  logic [26:0] direct_w16;
  logic        direct_overflow;

  always #5 clk = ~clk;

  obt_fp32_sub dut_subtract (
    .clk              (clk),
    .scan_en          (1'b0),
    .align_enable     (1'b1),
    .sum_enable       (1'b1),
    .minuend          (minuend),
    .subtrahend       (subtrahend),
    .diff_sign        (diff_sign),
    .diff_exponent    (diff_exponent),
    .diff_significand (diff_significand),
    .diff_round       (diff_round),
    .diff_sticky      (diff_sticky)
  );

  obt_round16 dut_diff_round (
    .sign        (diff_sign),
    .exponent    (diff_exponent),
    .significand (diff_significand),
    .round       (diff_round),
    .sticky      (diff_sticky),
    .value       (diff_w16),
    .overflow    (diff_overflow)
  );

  // direct path, as used for the ray direction
  obt_fp32_normalize dut_normalize (
    .value       (minuend),
    .sign        (direct_sign),
    .exponent    (direct_exponent),
    .significand (direct_significand)
  );

  obt_round16 dut_direct_round (
    .sign        (direct_sign),
    .exponent    (direct_exponent),
    .significand (direct_significand),
    .round       (1'b0),
    .sticky      (1'b0),
    .value       (direct_w16),
    .overflow    (direct_overflow)
  );

  // STIMULUS
  function automatic logic [31:0] random_finite(int exp_low, int exp_high);
    return {1'($urandom), 8'(exp_low + int'($urandom_range(exp_high - exp_low))), 23'($urandom)};
  endfunction

  task automatic make_case(input int kind, output logic [31:0] a, output logic [31:0] b);
    int gap;
    a = random_finite(0, 254);
    b = random_finite(0, 254);
    case (kind)
      // close exponents, cancellation
      1: begin
        b = random_finite(int'(a[30:23]) > 2 ? int'(a[30:23]) - 2 : 0,
                          int'(a[30:23]) < 252 ? int'(a[30:23]) + 2 : 254);
      end
      // nearly equal values
      2: begin
        b = a + 32'(int'($urandom_range(8)) - 4);
        if (b[30:23] == 8'hFF) begin
          b = a;
        end
      end
      // subnormals and the smallest normals
      3: begin
        a = random_finite(0, 2);
        b = random_finite(0, 2);
      end
      // overflow region
      4: begin
        a = random_finite(252, 254);
        b = {~a[31], random_finite(250, 254)};
        b[30:0] = random_finite(250, 254);
      end
      // alignment across the guard, round and sticky bits
      5: begin
        gap = int'($urandom_range(30));
        b = random_finite(int'(a[30:23]) - gap, int'(a[30:23]) - gap);
        if (int'(a[30:23]) < gap) begin
          b[30:23] = 8'd0;
        end
        b[22:0] = 23'($urandom) & ~(23'h7FFFFF >> $urandom_range(23));
      end
      // short significands, many exact ties
      6: begin
        a[22:0] = a[22:0] & 23'h7F0000;
        b[22:0] = b[22:0] & 23'h7FC000;
        b[30:23] = 8'(int'(a[30:23]) - int'($urandom_range(24)));
      end
      default: begin
      end
    endcase
    if (a[30:23] == 8'hFF) begin
      a[30:23] = 8'hFE;
    end
    if (b[30:23] == 8'hFF) begin
      b[30:23] = 8'hFE;
    end
  endtask

  // CHECK
  logic [26:0] expected_w16 [$];
  logic        expected_overflow [$];
  int          errors = 0;
  int          overflows = 0;

  initial begin
    logic [31:0] difference;
    logic [26:0] want;
    logic        want_overflow;
    minuend = '0;
    subtrahend = '0;
    for (int n = 0; n < Cases + 1; n++) begin
      if (n < Cases) begin
        make_case(n % 7, minuend, subtrahend);
        difference = obt_model_fp32_sub(minuend, subtrahend);
        expected_overflow.push_back(fp32_is_special(difference));
        expected_w16.push_back(obt_model_rne16(difference));
        #1;
        if (direct_w16 !== obt_model_rne16(minuend)) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH direct %h: got %h want %h", minuend, direct_w16, obt_model_rne16(minuend));
          end
        end
      end
      @(posedge clk);
      #1;
      if (n >= 1) begin
        want = expected_w16.pop_front();
        want_overflow = expected_overflow.pop_front();
        overflows += int'(want_overflow);
        if (diff_overflow !== want_overflow || (!want_overflow && diff_w16 !== want)) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH case %0d: got %h/%b want %h/%b", n - 1, diff_w16, diff_overflow, want,
                     want_overflow);
          end
        end
      end
    end
    $display("obt_fp32_sub: %0d cases, %0d overflows, %0d errors", Cases, overflows, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
