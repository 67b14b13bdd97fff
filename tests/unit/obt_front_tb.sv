// Unit bench of the tile front end against the reference model's front step.
module obt_front_tb;
  import obt_model_pkg::*;
  import obt_pkg::FrontCycles;

  localparam int Nodes = 60000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        start;
  logic [95:0] ray_origin;
  logic [95:0] ray_dir;
  logic [95:0] node_origin;
  logic [71:0] rotation;
  logic        done;
  logic [26:0] rot_origin [3];
  logic [26:0] rot_dir [3];
  logic [22:0] inv_lo [3];
  logic [22:0] inv_hi [3];
  logic        invalid;

  always #5 clk = ~clk;

  obt_front dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .ray_origin   (ray_origin),
    .ray_dir      (ray_dir),
    .node_origin  (node_origin),
    .rotation     (rotation),
    .done         (done),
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
    .invalid      (invalid)
  );

  // STIMULUS
  function automatic logic [31:0] random_fp32(int exp_low, int exp_high);
    return {1'($urandom), 8'(exp_low + int'($urandom_range(exp_high - exp_low))), 23'($urandom)};
  endfunction

  function automatic logic [31:0] unit_fp32();
    return {1'($urandom), 8'(120 + $urandom_range(12)), 23'($urandom)};
  endfunction

  task automatic make_node(input int kind);
    int axis;
    for (int a = 0; a < 3; a++) begin
      ray_origin[32*a+:32] = random_fp32(100, 150);
      node_origin[32*a+:32] = random_fp32(100, 150);
      ray_dir[32*a+:32] = unit_fp32();
    end
    rotation = {$urandom, $urandom, 8'($urandom)};
    case (kind)
      // origins close together, with cancellation in the difference
      1: begin
        for (int a = 0; a < 3; a++) begin
          node_origin[32*a+:32] = ray_origin[32*a+:32] + 32'(int'($urandom_range(2000)) - 1000);
        end
      end
      // full binary32 range, subnormals included
      2: begin
        for (int a = 0; a < 3; a++) begin
          ray_origin[32*a+:32] = random_fp32(0, 254);
          node_origin[32*a+:32] = random_fp32(0, 254);
          ray_dir[32*a+:32] = random_fp32(0, 254);
        end
      end
      // zero and subnormal direction components
      3: begin
        axis = int'($urandom_range(2));
        ray_dir[32*axis+:32] = {1'($urandom), 31'd0};
        ray_dir[32*((axis + 1) % 3)+:32] = random_fp32(0, 1);
      end
      // axis-aligned and sparse rotations
      4: begin
        rotation = '0;
        for (int i = 0; i < 3; i++) begin
          rotation[24*i+8*int'($urandom_range(2))+:8] = ($urandom_range(1) == 1) ? 8'h80 : 8'($urandom);
        end
      end
      // an infinity or NaN somewhere
      5: begin
        axis = int'($urandom_range(8));
        if (axis < 3) begin
          ray_origin[32*axis+23+:8] = 8'hFF;
        end else if (axis < 6) begin
          ray_dir[32*(axis-3)+23+:8] = 8'hFF;
        end else begin
          node_origin[32*(axis-6)+23+:8] = 8'hFF;
        end
      end
      // the difference overflows, or nearly does
      6: begin
        axis = int'($urandom_range(2));
        ray_origin[32*axis+:32] = {1'b0, 8'hFE, 23'($urandom)};
        node_origin[32*axis+:32] = {1'b1, 8'(8'hFC + $urandom_range(2)), 23'($urandom)};
      end
      // rotated direction cancels in a row
      7: begin
        ray_dir[63:32] = ray_dir[31:0];
        rotation[15:8] = 8'(-int'($signed(rotation[7:0])));
      end
      default: begin
      end
    endcase
  endtask

  // Known answers from the specification: the difference is rounded before the product, and
  // R = -I with a direction just past -1.
  task automatic known_answer(input int which);
    rotation = '0;
    ray_dir = {3{32'h3F80_0000}};
    node_origin = '0;
    ray_origin = {3{32'h3F80_0000}};
    if (which == 0) begin
      ray_origin[31:0] = 32'h3F80_0088;
      rotation[7:0] = 8'd3;
      rotation[39:32] = 8'd1;
      rotation[71:64] = 8'd1;
    end else begin
      ray_dir[31:0] = 32'hBF80_0020;
      rotation[7:0] = 8'h80;
      rotation[39:32] = 8'h80;
      rotation[71:64] = 8'h80;
    end
  endtask

  // CHECK
  front_t      expected [$];
  int          start_cycle [$];
  front_t      want;
  int          errors = 0;
  int          nodes_checked = 0;
  int          invalid_nodes = 0;
  int          cycle = 0;
  int          next_start = 0;
  int          started = 0;
  int          hold_limit = -1;
  logic [26:0] held_origin [3];
  logic [26:0] held_dir [3];
  logic [22:0] held_lo [3];
  logic [22:0] held_hi [3];
  logic        held_invalid;

  function automatic void report(string what, int node);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH node %0d cycle %0d: %s", node, cycle, what);
    end
  endfunction

  task automatic check_done();
    int began;
    want = expected.pop_front();
    began = start_cycle.pop_front();
    nodes_checked++;
    invalid_nodes += int'(want.invalid);
    if (cycle != began + FrontCycles) begin
      report("done not FrontCycles after start", nodes_checked);
    end
    if (invalid !== want.invalid) begin
      report($sformatf("invalid %b want %b", invalid, want.invalid), nodes_checked);
    end
    if (!want.invalid) begin
      for (int a = 0; a < 3; a++) begin
        if (rot_origin[a] !== want.rot_origin[a]) begin
          report($sformatf("origin %0d %h want %h", a, rot_origin[a], want.rot_origin[a]), nodes_checked);
        end
        if (rot_dir[a] !== want.rot_dir[a]) begin
          report($sformatf("dir %0d %h want %h", a, rot_dir[a], want.rot_dir[a]), nodes_checked);
        end
        if (want.rot_dir[a] != 27'd0 && (inv_lo[a] !== want.inv_lo[a] || inv_hi[a] !== want.inv_hi[a])) begin
          report($sformatf("inverse %0d %h %h want %h %h", a, inv_lo[a], inv_hi[a], want.inv_lo[a],
                           want.inv_hi[a]), nodes_checked);
        end
      end
    end
    held_origin = rot_origin;
    held_dir = rot_dir;
    held_lo = inv_lo;
    held_hi = inv_hi;
    held_invalid = invalid;
    // the next node may already have started
    hold_limit = (start_cycle.size() != 0) ? start_cycle[0] + 3 : 1 << 30;
  endtask

  task automatic check_hold();
    if (rot_origin != held_origin || rot_dir != held_dir || inv_lo != held_lo || inv_hi != held_hi ||
        invalid != held_invalid) begin
      report("outputs changed before cycle 4 of the next node", nodes_checked);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    ray_origin = '0;
    ray_dir = '0;
    node_origin = '0;
    rotation = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    next_start = 3;
    while (started < Nodes || expected.size() != 0) begin
      @(posedge clk);
      #1;
      cycle++;

      // a reset in mid-flight drops the node
      if (started == Nodes / 2 && expected.size() != 0 && cycle == start_cycle[0] + 3) begin
        rst_n = 1'b0;
        start = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        cycle += 4;
        rst_n = 1'b1;
        expected.delete();
        start_cycle.delete();
        hold_limit = -1;
        if (done !== 1'b0) begin
          report("done after reset", nodes_checked);
        end
      end

      if (done) begin
        if (expected.size() == 0) begin
          report("done without a start", nodes_checked);
        end else begin
          check_done();
        end
      end else if (cycle <= hold_limit) begin
        check_hold();
      end

      start = 1'b0;
      if (started < Nodes && cycle >= next_start) begin
        if (started < 2) begin
          known_answer(started);
        end else begin
          make_node(started % 8);
        end
        start = 1'b1;
        started++;
        expected.push_back(obt_model_front(ray_origin, ray_dir, node_origin, rotation));
        start_cycle.push_back(cycle);
        if (hold_limit > cycle + 3) begin
          hold_limit = cycle + 3;
        end
        case ($urandom_range(7))
          0: next_start = cycle + 9;
          1: next_start = cycle + 12 + int'($urandom_range(20));
          default: next_start = cycle + 8;
        endcase
      end
    end
    $display("obt_front: %0d nodes checked, %0d invalid, %0d errors", nodes_checked, invalid_nodes, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
