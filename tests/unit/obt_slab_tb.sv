// Unit bench of the slab stage against the reference model's slab step.
module obt_slab_tb;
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
  logic        load = 1'b0;
  logic [26:0] rot_origin[3];
  logic [26:0] rot_dir[3];
  logic [22:0] inv_lo[3];
  logic [22:0] inv_hi[3];
  logic        invalid;
  logic [23:0] scale;
  logic [31:0] t_min;
  logic [31:0] t_max;
  logic        closed;
  logic        child_valid = 1'b0;
  logic [2:0]  child_index;
  logic [47:0] child_box;
  logic        out_valid;
  logic [2:0]  out_index;
  logic        out_hit;
  logic [31:0] out_entry;

  obt_slab dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .load         (load),
    .rot_origin_x (rot_origin[0]),
    .rot_origin_y (rot_origin[1]),
    .rot_origin_z (rot_origin[2]),
    .rot_dir_x    (rot_dir[0]),
    .rot_dir_y    (rot_dir[1]),
    .rot_dir_z    (rot_dir[2]),
    .inv_lo_x     (inv_lo[0]),
    .inv_lo_y     (inv_lo[1]),
    .inv_lo_z     (inv_lo[2]),
    .inv_hi_x     (inv_hi[0]),
    .inv_hi_y     (inv_hi[1]),
    .inv_hi_z     (inv_hi[2]),
    .invalid      (invalid),
    .scale        (scale),
    .t_min        (t_min),
    .t_max        (t_max),
    .closed       (closed),
    .child_valid  (child_valid),
    .child_index  (child_index),
    .child_box    (child_box),
    .out_valid    (out_valid),
    .out_index    (out_index),
    .out_hit      (out_hit),
    .out_entry    (out_entry)
  );

  // NODE CONTEXT
  typedef struct {
    logic [26:0] origin[3];
    logic [26:0] dir[3];
    logic [22:0] inv_lo[3];
    logic [22:0] inv_hi[3];
    logic        invalid;
    logic [23:0] scale;
    logic [31:0] t_min;
    logic [31:0] t_max;
    logic        closed;
    logic [47:0] box[8];
  } node_t;

  typedef struct {
    logic [2:0]  index;
    logic        hit;
    logic [31:0] entry;
    node_t       node;
  } expect_t;

  expect_t expected[$];
  int      checked = 0;
  int      hits = 0;
  int      errors = 0;
  int      negative_entries = 0;
  int      tiny_entries = 0;
  int      saturated_entries = 0;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(0, high - low));
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic logic [26:0] random_w16(int exp);
    logic [15:0] mant;
    mant = 16'h8000 | 16'($urandom);
    return w16_pack(1'($urandom), clamp(exp, -186, 100), mant);
  endfunction

  // Nearest-below W16 of a real value, for aimed rays.
  function automatic logic [26:0] real_to_w16(real value);
    real magnitude;
    int exp;
    if (value == 0.0)
      return 27'd0;
    magnitude = value < 0.0 ? -value : value;
    exp = 0;
    while (magnitude >= 65536.0) begin
      magnitude = magnitude / 2.0;
      exp++;
    end
    while (magnitude < 32768.0) begin
      magnitude = magnitude * 2.0;
      exp--;
    end
    return w16_pack(value < 0.0, exp, 16'($rtoi(magnitude)));
  endfunction

  function automatic logic [31:0] random_fp32();
    case ($urandom_range(0, 5))
      0: return {1'($urandom), 8'd0, 23'($urandom)};
      1: return {1'($urandom), 8'(pick(1, 254)), 23'($urandom)};
      2: return {1'b0, 8'(pick(100, 160)), 23'($urandom)};
      3: return {1'($urandom), 8'(pick(110, 145)), 23'($urandom)};
      4: return 32'($urandom);
      default: return {1'($urandom), 8'(pick(240, 254)), 23'($urandom)};
    endcase
  endfunction

  // A limit next to a real plane distance of this node, so entry and exit can tie with it.
  function automatic logic [31:0] near_limit(node_t node);
    int axis;
    num_t distance;
    logic [31:0] value;
    axis = pick(0, 2);
    if (node.dir[axis] == 27'd0)
      return 32'd0;
    distance = plane_distance(1'($urandom), node.box[0][8*axis+:8], int'($signed(node.scale[8*axis+:8])),
                              node.origin[axis], node.dir[axis][26], node.inv_lo[axis], node.inv_hi[axis]);
    value = num_rd32(distance);
    case ($urandom_range(0, 3))
      0: return value + 32'd1;
      1: return value - 32'd1;
      default: return value;
    endcase
  endfunction

  function automatic logic [31:0] random_limit(node_t node, logic upper);
    case ($urandom_range(0, 12))
      0, 1, 2: return upper ? 32'h7F80_0000 : 32'd0;
      3: return 32'h8000_0000;
      4: return upper ? 32'hFF80_0000 : 32'h7F80_0000;
      5: return upper ? 32'h7F80_0000 : 32'hFF80_0000;
      6: return $urandom_range(0, 30) == 0 ? 32'h7FC0_0001 : 32'd0;
      7, 8: return random_fp32();
      default: return near_limit(node);
    endcase
  endfunction

  function automatic logic [47:0] random_box();
    logic [7:0] low[3];
    logic [7:0] high[3];
    for (int axis = 0; axis < 3; axis++) begin
      case ($urandom_range(0, 9))
        0: begin
          low[axis] = 8'd0;
          high[axis] = 8'd255;
        end
        1: begin
          low[axis] = 8'($urandom);
          high[axis] = low[axis];
        end
        2: begin
          low[axis] = 8'd0;
          high[axis] = 8'($urandom_range(0, 3));
        end
        3: begin
          low[axis] = 8'($urandom_range(1, 255));
          high[axis] = 8'($urandom_range(0, 255));
        end
        default: begin
          low[axis] = 8'($urandom_range(0, 200));
          high[axis] = low[axis] + 8'($urandom_range(0, 255 - low[axis]));
        end
      endcase
    end
    return {high[2], high[1], high[0], low[2], low[1], low[0]};
  endfunction

  // An aimed node sends the ray through a target point of the grid, with one scale on all axes,
  // and most of its children contain that point.
  function automatic node_t aimed_node();
    node_t node;
    int axis_scale;
    int dir_exp;
    real span;
    real target[3];
    real slope;
    logic [7:0] low;
    logic [7:0] high;
    logic [45:0] inverse;

    // now and then with distances beyond the FP32 range at either end
    case ($urandom_range(0, 9))
      0: begin
        axis_scale = pick(90, 127);
        dir_exp = pick(-186, -150);
      end
      1: begin
        axis_scale = pick(-128, -100);
        dir_exp = pick(40, 100);
      end
      default: begin
        axis_scale = pick(-12, 12);
        dir_exp = pick(-40, 20);
      end
    endcase
    span = real'(pick(20, 400));
    for (int axis = 0; axis < 3; axis++) begin
      node.scale[8*axis+:8] = 8'(axis_scale);
      target[axis] = real'(pick(10, 245)) + real'($urandom_range(0, 999)) / 1000.0;
      if ($urandom_range(0, 9) == 0) begin
        node.dir[axis] = 27'd0;
        slope = 0.0;
      end else begin
        node.dir[axis] = w16_pack(1'($urandom), dir_exp + pick(-1, 0), 16'h8000 | 16'($urandom));
        slope = real'(node.dir[axis][15:0]) / 32768.0 * (w16_exp(node.dir[axis]) == dir_exp ? 1.0 : 0.5);
        if (node.dir[axis][26])
          slope = -slope;
      end
      node.origin[axis] = real_to_w16((target[axis] - span * slope) * (2.0 ** axis_scale));
      inverse = obt_model_reciprocal(node.dir[axis]);
      node.inv_lo[axis] = inverse[45:23];
      node.inv_hi[axis] = inverse[22:0];
    end

    for (int c = 0; c < 8; c++) begin
      node.box[c] = random_box();
      if ($urandom_range(0, 3) != 0)
        for (int axis = 0; axis < 3; axis++) begin
          low = 8'($rtoi(target[axis])) - 8'($urandom_range(0, 6));
          high = 8'($rtoi(target[axis])) + 8'($urandom_range(0, 6));
          if (low <= high) begin
            node.box[c][8*axis+:8] = low;
            node.box[c][24+8*axis+:8] = high;
          end
        end
    end
    node.invalid = $urandom_range(0, 40) == 0;
    node.closed = $urandom_range(0, 3) != 0;
    if ($urandom_range(0, 2) != 0) begin
      node.t_min = $urandom_range(0, 3) == 0 ? 32'hFF80_0000 : 32'd0;
      node.t_max = 32'h7F80_0000;
    end else begin
      node.t_min = random_limit(node, 1'b0);
      node.t_max = random_limit(node, 1'b1);
    end
    return node;
  endfunction

  function automatic node_t random_node();
    node_t node;
    int axis_scale;
    int lead;
    logic [7:0] grid;
    logic [45:0] inverse;
    logic [15:0] mant;

    if ($urandom_range(0, 1))
      return aimed_node();
    node.scale = '0;
    for (int axis = 0; axis < 3; axis++) begin
      case ($urandom_range(0, 6))
        0: axis_scale = int'($signed(8'($urandom)));
        1: axis_scale = $urandom_range(0, 1) ? 127 : -128;
        default: axis_scale = pick(-12, 12);
      endcase
      node.scale[8*axis+:8] = 8'(axis_scale);

      case ($urandom_range(0, 9))
        0: node.origin[axis] = 27'd0;
        1, 2: begin
          // exactly on a grid plane, or a few units beside it
          grid = 8'($urandom_range(1, 255));
          lead = 0;
          while (!grid[7 - lead])
            lead++;
          mant = 16'(grid) << (8 + lead);
          if ($urandom_range(0, 1))
            mant = mant + 16'($urandom_range(0, 3)) - 16'(1);
          if (!mant[15])
            mant = 16'h8000;
          node.origin[axis] = w16_pack(1'b0, axis_scale - 8 - lead, mant);
        end
        3: node.origin[axis] = random_w16(pick(-186, 100));
        default: node.origin[axis] = random_w16(axis_scale + pick(-32, 4));
      endcase

      case ($urandom_range(0, 7))
        0: node.dir[axis] = 27'd0;
        1: node.dir[axis] = w16_pack(1'($urandom), pick(-40, 20), 16'h8000);
        2: node.dir[axis] = random_w16(pick(-186, 100));
        default: node.dir[axis] = random_w16(pick(-40, 20));
      endcase
      inverse = obt_model_reciprocal(node.dir[axis]);
      node.inv_lo[axis] = inverse[45:23];
      node.inv_hi[axis] = inverse[22:0];
    end

    for (int c = 0; c < 8; c++)
      node.box[c] = random_box();
    node.invalid = $urandom_range(0, 40) == 0;
    node.closed = $urandom_range(0, 3) != 0;
    node.t_min = random_limit(node, 1'b0);
    node.t_max = random_limit(node, 1'b1);
    return node;
  endfunction

  // DRIVER
  // Node values are valid in the load cycle only, and the reciprocals for one more cycle, as the
  // front end guarantees. Every other cycle they carry noise.
  task automatic scramble(logic keep_inverses);
    for (int axis = 0; axis < 3; axis++) begin
      rot_origin[axis] = 27'($urandom);
      rot_dir[axis] = 27'($urandom);
      if (!keep_inverses) begin
        inv_lo[axis] = 23'($urandom);
        inv_hi[axis] = 23'($urandom);
      end
    end
    invalid = 1'($urandom);
    scale = 24'($urandom);
    t_min = 32'($urandom);
    t_max = 32'($urandom);
    closed = 1'($urandom);
  endtask

  task automatic run_node(node_t node);
    logic [32:0] model;
    expect_t item;
    for (int c = 0; c < 8; c++) begin
      @(negedge clk);
      load = c == 0;
      child_valid = 1'b1;
      child_index = 3'(c);
      child_box = node.box[c];
      if (c == 0) begin
        rot_origin = node.origin;
        rot_dir = node.dir;
        inv_lo = node.inv_lo;
        inv_hi = node.inv_hi;
        invalid = node.invalid;
        scale = node.scale;
        t_min = node.t_min;
        t_max = node.t_max;
        closed = node.closed;
      end else begin
        scramble(c == 1);
      end
      model = obt_model_slab(node.origin[0], node.origin[1], node.origin[2], node.dir[0], node.dir[1],
                             node.dir[2], node.inv_lo[0], node.inv_lo[1], node.inv_lo[2],
                             node.inv_hi[0], node.inv_hi[1], node.inv_hi[2], node.invalid,
                             node.scale, node.t_min, node.t_max, node.closed, node.box[c]);
      item.index = 3'(c);
      item.hit = model[32];
      item.entry = model[31:0];
      item.node = node;
      expected.push_back(item);
    end
  endtask

  task automatic idle(int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      load = 1'b0;
      child_valid = 1'b0;
      child_index = 3'($urandom);
      child_box = 48'($urandom);
      scramble(k == 0);
    end
  endtask

  task automatic show(node_t node, logic [2:0] index);
    for (int axis = 0; axis < 3; axis++)
      $display("  axis %0d origin %h dir %h inv %h %h scale %0d low %0d high %0d", axis, node.origin[axis],
               node.dir[axis], node.inv_lo[axis], node.inv_hi[axis], $signed(node.scale[8*axis+:8]),
               node.box[index][8*axis+:8], node.box[index][24+8*axis+:8]);
    $display("  t_min %h t_max %h closed %b invalid %b", node.t_min, node.t_max, node.closed, node.invalid);
  endtask

  // CHECKER
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      expect_t item;
      if (expected.size() == 0) begin
        $error("unexpected output for child %0d", out_index);
        errors++;
      end else begin
        item = expected.pop_front();
        if (out_index != item.index || out_hit != item.hit || (item.hit && out_entry != item.entry)) begin
          if (errors < 20)
            $display("MISMATCH child %0d: hit %b entry %h, model hit %b entry %h", item.index, out_hit,
                     out_entry, item.hit, item.entry);
          if (errors < 5)
            show(item.node, item.index);
          errors++;
        end
        checked++;
        if (item.hit) begin
          hits++;
          if (item.entry[31] && item.entry != 32'hFF80_0000)
            negative_entries++;
          if (item.entry[30:23] == 8'd0 && item.entry[22:0] != 23'd0)
            tiny_entries++;
          if (item.entry == 32'h7F7F_FFFF || item.entry == 32'hFF80_0000)
            saturated_entries++;
        end
      end
    end
  end

  // SEQUENCE
  int nodes = 20000;

  initial begin
    void'($value$plusargs("nodes=%d", nodes));
    scramble(1'b0);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(2);
    for (int n = 0; n < nodes; n++) begin
      run_node(random_node());
      if ($urandom_range(0, 3) == 0)
        idle(pick(1, 6));
    end
    idle(8);
    if (expected.size() != 0) begin
      $error("%0d outputs missing", expected.size());
      errors++;
    end
    $display("children %0d, hits %0d, negative %0d, subnormal %0d, saturated %0d", checked, hits,
             negative_entries, tiny_entries, saturated_entries);
    if (errors == 0)
      $display("SLAB PASS");
    else
      $display("SLAB FAIL %0d mismatches", errors);
    $finish;
  end

  initial begin
    #(period_ns * 1.0e7);
    $display("SLAB FAIL watchdog");
    $finish;
  end

endmodule
