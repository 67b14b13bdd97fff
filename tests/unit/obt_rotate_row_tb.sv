// Unit bench of one rotation row against the reference model's row step.
module obt_rotate_row_tb;
  import obt_model_pkg::*;

  localparam int Cases = 400000;

  logic        clk = 1'b0;
  logic [23:0] row;
  logic [26:0] row_magnitude;
  logic [80:0] vector;
  logic [26:0] result;

  always #5 clk = ~clk;

  obt_rotate_row dut (
    .clk            (clk),
    .scan_en        (1'b0),
    .product_enable (1'b1),
    .sum_enable     (1'b1),
    .row            (row_magnitude),
    .vector         (vector),
    .result         (result)
  );

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      row_magnitude[9*j+:9] = {row[8*j+7], row[8*j+7] ? 8'd0 - row[8*j+:8] : row[8*j+:8]};
    end
  end

  // STIMULUS
  function automatic logic [26:0] random_w16(int exp_low, int exp_high);
    int exp;
    exp = exp_low + int'($urandom_range(exp_high - exp_low));
    return {1'($urandom), 10'(exp), 1'b1, 15'($urandom)};
  endfunction

  function automatic logic [7:0] random_entry();
    case ($urandom_range(5))
      0: return 8'h80;
      1: return 8'(1 << $urandom_range(6));
      2: return 8'(-(1 << $urandom_range(6)));
      default: return 8'($urandom);
    endcase
  endfunction

  // A term that cancels the given one exactly: the entry is scaled by a power of two and the
  // exponent moved the other way, or the same value is repeated with the opposite entry.
  function automatic void cancel_term(input logic [7:0] entry, input logic [26:0] value,
                                      output logic [7:0] other_entry, output logic [26:0] other_value);
    int magnitude;
    int shift;
    magnitude = (entry[7]) ? -int'($signed(entry)) : int'(entry);
    other_entry = 8'(-int'($signed(entry)));
    other_value = value;
    if (magnitude != 0 && $urandom_range(1) == 1) begin
      shift = 0;
      while ((magnitude << (shift + 1)) <= 128 && $urandom_range(1) == 1) begin
        shift++;
      end
      other_entry = 8'(-(int'($signed(entry)) <<< shift));
      other_value = {value[26], 10'(w16_exp(value) - shift), value[15:0]};
    end
    if (magnitude == 0) begin
      other_entry = 8'd0;
    end
  endfunction

  task automatic make_case(input int kind, output logic [23:0] case_row, output logic [80:0] case_vector);
    logic [7:0]  entries[3];
    logic [26:0] values[3];
    logic [26:0] nudge;
    int          base;
    int          spread;
    for (int j = 0; j < 3; j++) begin
      entries[j] = random_entry();
      values[j] = random_w16(-40, 40);
    end
    case (kind)
      // random over the full W16 range seen from FP32
      0: begin
        for (int j = 0; j < 3; j++) begin
          values[j] = random_w16(-164, 98);
        end
      end
      // close exponents, heavy cancellation by chance
      1: begin
        base = int'($urandom_range(40)) - 20;
        for (int j = 0; j < 3; j++) begin
          values[j] = random_w16(base - 3, base + 3);
        end
      end
      // A + B = 0 exactly, C anywhere below or above
      2: begin
        cancel_term(entries[0], values[0], entries[1], values[1]);
        spread = int'($urandom_range(120));
        values[2] = random_w16(w16_exp(values[0]) - spread, w16_exp(values[0]) - spread);
        if ($urandom_range(3) == 0) begin
          values[2] = random_w16(-30, 30);
        end
      end
      // A + B nearly cancels, C far below
      3: begin
        cancel_term(entries[0], values[0], entries[1], values[1]);
        nudge = values[1];
        nudge[15:0] = values[1][15:0] + 16'(int'($urandom_range(4)) - 2);
        nudge[15] = 1'b1;
        values[1] = nudge;
        spread = 20 + int'($urandom_range(60));
        values[2] = random_w16(w16_exp(values[0]) - spread, w16_exp(values[0]) - spread);
      end
      // huge spreads in every order
      4: begin
        for (int j = 0; j < 3; j++) begin
          values[j] = random_w16(-164, 98);
        end
        values[$urandom_range(2)] = random_w16(-164, -150);
        values[$urandom_range(2)] = random_w16(80, 98);
      end
      // ties: one term with a short significand, a tiny term deciding the tie
      5: begin
        entries[0] = 8'(($urandom_range(63) << 1) | 1);
        values[0] = {1'($urandom), 10'(int'($urandom_range(60)) - 30), 1'b1, 12'($urandom), 3'b000};
        entries[1] = 8'd0;
        if ($urandom_range(1) == 1) begin
          entries[1] = random_entry();
          values[1] = random_w16(w16_exp(values[0]) - 30, w16_exp(values[0]) - 10);
        end
        spread = 20 + int'($urandom_range(200));
        values[2] = random_w16(w16_exp(values[0]) - spread, w16_exp(values[0]) - spread);
      end
      // B and C both far below A, close to each other, opposite signs
      6: begin
        spread = 25 + int'($urandom_range(100));
        values[1] = random_w16(w16_exp(values[0]) - spread, w16_exp(values[0]) - spread);
        values[2] = random_w16(w16_exp(values[1]) - 8, w16_exp(values[1]) + 1);
        if ($urandom_range(2) == 0) begin
          cancel_term(entries[1], values[1], entries[2], values[2]);
        end
      end
      // zero inputs and zero entries
      7: begin
        for (int j = 0; j < 3; j++) begin
          if ($urandom_range(2) == 0) begin
            values[j] = 27'd0;
          end
          if ($urandom_range(3) == 0) begin
            entries[j] = 8'd0;
          end
        end
      end
      default: begin
      end
    endcase
    // shuffle the terms so every sorting order is seen
    for (int j = 2; j > 0; j--) begin
      int k;
      logic [7:0]  swap_entry;
      logic [26:0] swap_value;
      k = int'($urandom_range(j));
      swap_entry = entries[j];
      entries[j] = entries[k];
      entries[k] = swap_entry;
      swap_value = values[j];
      values[j] = values[k];
      values[k] = swap_value;
    end
    case_row = {entries[2], entries[1], entries[0]};
    case_vector = {values[2], values[1], values[0]};
  endtask

  // CHECK
  logic [26:0] expected [$];
  int          errors = 0;
  int          checked = 0;

  initial begin
    logic [26:0] want;
    row = '0;
    vector = '0;
    for (int n = 0; n < Cases + 1; n++) begin
      if (n < Cases) begin
        make_case(n % 8, row, vector);
        expected.push_back(obt_model_rotate_row(vector[26:0], vector[53:27], vector[80:54],
                                                row[7:0], row[15:8], row[23:16]));
      end
      @(posedge clk);
      #1;
      if (n >= 1) begin
        want = expected.pop_front();
        checked++;
        if (result !== want) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH case %0d: got %h want %h", n - 1, result, want);
          end
        end
      end
    end
    $display("obt_rotate_row: %0d cases, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
