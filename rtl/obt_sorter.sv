// Insertion sort of the eight children by entry distance, with the nearest hit and the result.
module obt_sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  in_index,
  input  logic        in_hit,
  input  logic [31:0] in_entry,
  input  logic        sort_enable,
  input  logic [31:0] miss_dist,
  output logic        out_valid,
  output logic [7:0]  out_hit,
  output logic [23:0] out_order,
  output logic [31:0] out_dist
);

  localparam logic [23:0] IdentityOrder = 24'o76543210;

  // CONTROL
  logic finish_q;
  logic out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      finish_q <= in_valid && in_index == 3'd7;
      out_valid_q <= finish_q;
    end
  end

  logic sort_clk;
  logic gather_clk;
  logic result_clk;

  obt_clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (in_valid && sort_enable),
    .test_enable (scan_en),
    .gated_clk   (sort_clk)
  );

  obt_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  obt_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // KEYS
  // Unsigned key in numeric order of a non-NaN FP32 word with no negative zero. Misses share the
  // largest key, so they stay in arrival order behind every hit.
  logic [32:0] key;

  assign key = !in_hit ? {1'b1, 32'hFFFF_FFFF}
             : in_entry[31] ? {1'b0, ~in_entry} : {1'b0, 1'b1, in_entry[30:0]};

  // INSERTION
  // Children arrive in index order, so slots at or above in_index are still free. A new child
  // goes in front of the first slot holding a larger key, and that slot and the rest move up.
  logic [32:0] slot_key[7];
  logic [2:0]  slot_child[8];
  logic [7:0]  behind;

  for (genvar slot = 0; slot < 8; slot++) begin : g_behind
    if (slot < 7) begin : g_compare
      assign behind[slot] = 3'(slot) >= in_index || slot_key[slot] > key;
    end else begin : g_last
      assign behind[slot] = 1'b1;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        take;
    logic        shift;
    logic [2:0]  previous_child;
    logic [2:0]  child_q;

    if (slot == 0) begin : g_head
      assign take = behind[0];
      assign shift = 1'b0;
      assign previous_child = in_index;
    end else begin : g_tail
      assign take = behind[slot] && !behind[slot-1];
      assign shift = behind[slot-1];
      assign previous_child = slot_child[slot-1];
    end

    always_ff @(posedge sort_clk) begin
      if (take)
        child_q <= in_index;
      else if (shift)
        child_q <= previous_child;
    end

    assign slot_child[slot] = child_q;

    if (slot < 7) begin : g_key
      logic [32:0] previous_key;
      logic [32:0] key_q;

      if (slot == 0) begin : g_head
        assign previous_key = key;
      end else begin : g_tail
        assign previous_key = slot_key[slot-1];
      end

      always_ff @(posedge sort_clk) begin
        if (take)
          key_q <= key;
        else if (shift)
          key_q <= previous_key;
      end

      assign slot_key[slot] = key_q;
    end
  end

  // NEAREST HIT
  // Kept on its own clock to give the distance with sorting disabled.
  logic [7:0]  hit_q;
  logic        any_hit_q;
  logic [31:0] nearest_q;                 // key of the nearest hit
  logic        first;

  assign first = in_index == 3'd0;

  always_ff @(posedge gather_clk) begin
    hit_q[in_index] <= in_hit;
    if (first)
      any_hit_q <= in_hit;
    else if (in_hit)
      any_hit_q <= 1'b1;
    if (in_hit && (first || !any_hit_q || key[31:0] < nearest_q))
      nearest_q <= key[31:0];
  end

  // RESULT
  logic [23:0] sorted;
  logic [31:0] nearest;

  for (genvar slot = 0; slot < 8; slot++) begin : g_order
    assign sorted[3*slot+:3] = slot_child[slot];
  end

  assign nearest = nearest_q[31] ? {1'b0, nearest_q[30:0]} : ~nearest_q;

  logic [7:0]  out_hit_q;
  logic [23:0] out_order_q;
  logic [31:0] out_dist_q;

  always_ff @(posedge result_clk) begin
    out_hit_q <= hit_q;
    out_order_q <= sort_enable ? sorted : IdentityOrder;
    out_dist_q <= any_hit_q ? nearest : miss_dist;
  end

  assign out_valid = out_valid_q;
  assign out_hit = out_hit_q;
  assign out_order = out_order_q;
  assign out_dist = out_dist_q;

endmodule
