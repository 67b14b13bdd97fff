// Unit bench of the sorter against the reference model's result step.
module obt_sorter_tb;
  import obt_model_pkg::*;

  // CLOCK AND RESET
  real  period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = !clk;

  // DUT
  logic        in_valid = 1'b0;
  logic [2:0]  in_index = 3'd0;
  logic        in_hit = 1'b0;
  logic [31:0] in_entry = 32'd0;
  logic        sort_enable = 1'b1;
  logic [31:0] miss_dist = 32'h7F80_0000;
  logic        out_valid;
  logic [7:0]  out_hit;
  logic [23:0] out_order;
  logic [31:0] out_dist;

  obt_sorter dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_index    (in_index),
    .in_hit      (in_hit),
    .in_entry    (in_entry),
    .sort_enable (sort_enable),
    .miss_dist   (miss_dist),
    .out_valid   (out_valid),
    .out_hit     (out_hit),
    .out_order   (out_order),
    .out_dist    (out_dist)
  );

  // STIMULUS
  logic [63:0] expected[$];
  int          checked = 0;
  int          errors = 0;
  int          sorted_results = 0;

  // Entry distances from a small pool, so ties and sign changes are frequent.
  function automatic logic [31:0] random_entry(logic [31:0] pool[6]);
    case ($urandom_range(0, 9))
      0: return 32'd0;
      1: return 32'hFF80_0000;
      2: return 32'h7F7F_FFFF;
      3: return {1'($urandom), 8'd0, 23'($urandom_range(1, 8))};
      4: return {1'b1, 8'($urandom_range(0, 254)), 23'($urandom)};
      5: return {1'b0, 8'($urandom_range(0, 254)), 23'($urandom)};
      default: return pool[$urandom_range(0, 5)];
    endcase
  endfunction

  task automatic run_node();
    logic [31:0] pool[6];
    logic [7:0]  hit;
    logic [255:0] entries;
    int hit_share;

    for (int k = 0; k < 6; k++)
      pool[k] = {1'($urandom_range(0, 3) == 0), 8'($urandom_range(120, 130)), 23'($urandom_range(0, 3))};
    hit_share = $urandom_range(0, 8);
    for (int c = 0; c < 8; c++) begin
      hit[c] = $urandom_range(1, 8) <= hit_share;
      entries[32*c+:32] = random_entry(pool);
    end

    for (int c = 0; c < 8; c++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_index = 3'(c);
      in_hit = hit[c];
      // a missed child carries noise in its entry
      in_entry = hit[c] ? entries[32*c+:32] : 32'($urandom);
    end
    expected.push_back(obt_model_result(hit, entries, sort_enable, miss_dist));
  endtask

  task automatic idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_index = 3'($urandom);
      in_hit = 1'($urandom);
      in_entry = 32'($urandom);
    end
  endtask

  // CHECKER
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [63:0] item;
      if (expected.size() == 0) begin
        $error("unexpected result");
        errors++;
      end else begin
        item = expected.pop_front();
        if ({out_hit, out_order, out_dist} != item) begin
          if (errors < 20)
            $display("MISMATCH hit %b order %o dist %h, model hit %b order %o dist %h", out_hit,
                     out_order, out_dist, item[63:56], item[55:32], item[31:0]);
          errors++;
        end
        if (item[55:32] != 24'o76543210)
          sorted_results++;
        checked++;
      end
    end
  end

  // SEQUENCE
  // Sort enable and the miss distance change only between nodes, as the configuration does.
  int nodes = 20000;

  initial begin
    void'($value$plusargs("nodes=%d", nodes));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(2);
    for (int n = 0; n < nodes; n++) begin
      if ($urandom_range(0, 9) == 0) begin
        // the result stage reads the configuration in the cycle after the last child
        idle(pick_gap() + 1);
        sort_enable = $urandom_range(0, 3) != 0;
        miss_dist = $urandom_range(0, 1) ? 32'h7F80_0000 : 32'($urandom);
      end
      run_node();
      if ($urandom_range(0, 3) == 0)
        idle(pick_gap());
    end
    idle(4);
    if (expected.size() != 0) begin
      $error("%0d results missing", expected.size());
      errors++;
    end
    $display("results %0d, reordered %0d", checked, sorted_results);
    if (errors == 0)
      $display("SORTER PASS");
    else
      $display("SORTER FAIL %0d mismatches", errors);
    $finish;
  end

  function automatic int pick_gap();
    return $urandom_range(1, 5);
  endfunction

  initial begin
    #(period_ns * 1.0e7);
    $display("SORTER FAIL watchdog");
    $finish;
  end

endmodule
