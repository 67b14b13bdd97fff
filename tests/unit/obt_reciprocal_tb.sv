// Unit bench of the reciprocal over every significand, against the reference model's step.
module obt_reciprocal_tb;
  import obt_model_pkg::*;

  logic        clk = 1'b0;
  logic        first;
  logic        step_enable;
  logic        finish_enable;
  logic [26:0] divisor;
  logic [22:0] inv_lo;
  logic [22:0] inv_hi;

  always #5 clk = ~clk;

  obt_reciprocal dut (
    .clk           (clk),
    .scan_en       (1'b0),
    .first         (first),
    .step_enable   (step_enable),
    .finish_enable (finish_enable),
    .divisor       (divisor),
    .inv_lo        (inv_lo),
    .inv_hi        (inv_hi)
  );

  int errors = 0;
  int checked = 0;

  initial begin
    logic [45:0] want;
    first = 1'b0;
    step_enable = 1'b0;
    finish_enable = 1'b0;
    divisor = '0;
    // every significand once, with exponents at both ends of the range and in between
    for (int n = 0; n < 3 * 32768; n++) begin
      case (n % 3)
        0: divisor = {1'($urandom), 10'(-186), 1'b1, 15'(n / 3)};
        1: divisor = {1'($urandom), 10'(100), 1'b1, 15'(n / 3)};
        default: divisor = {1'($urandom), 10'(int'($urandom_range(286)) - 186), 1'b1, 15'(n / 3)};
      endcase
      want = obt_model_reciprocal(divisor);
      first = 1'b1;
      step_enable = 1'b1;
      @(posedge clk);
      #1;
      first = 1'b0;
      @(posedge clk);
      #1;
      @(posedge clk);
      #1;
      step_enable = 1'b0;
      finish_enable = 1'b1;
      @(posedge clk);
      #1;
      finish_enable = 1'b0;
      checked++;
      if ({inv_lo, inv_hi} !== want) begin
        errors++;
        if (errors <= 10) begin
          $display("MISMATCH %h: got %h %h want %h %h", divisor, inv_lo, inv_hi, want[45:23], want[22:0]);
        end
      end
    end
    $display("obt_reciprocal: %0d cases, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
