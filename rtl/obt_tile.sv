// Hardened tile that tests nodes against its six stored rays.
module obt_tile
  import obt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,

  input  logic                take0,
  input  logic [2:0]          node0_slot,
  input  logic [NodeBits-1:0] node0_data,
  input  logic                take1,
  input  logic [2:0]          node1_slot,
  input  logic [NodeBits-1:0] node1_data,

  input  logic                ray_valid,
  input  logic [2:0]          ray_slot,
  input  logic [1:0]          ray_beat,
  input  logic [63:0]         ray_data,
  output logic                ray_done,

  input  logic [31:0]         cfg_miss,
  input  logic                cfg_closed,
  input  logic                cfg_sort,

  output logic                slot_done,
  output logic [2:0]          slot_done_slot,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [2:0]          res_slot,
  output logic [7:0]          res_hit,
  output logic [23:0]         res_order,
  output logic [31:0]         res_dist
);

  // Result places for every node in flight at full rate, plus one for backpressure
  localparam int ResultDepth = (FrontCycles + 22) / 8 + 1;

  // Scan chains are stitched in the layout.
  assign scan_out = 2'b00;

  // CONFIGURATION
  logic [31:0] miss_q;
  logic        closed_q;
  logic        sort_q;

  always_ff @(posedge clk) begin
    miss_q <= cfg_miss;
    closed_q <= cfg_closed;
    sort_q <= cfg_sort;
  end

  // START QUEUE
  logic       take;
  logic [2:0] take_slot;
  logic       head_valid;
  logic [2:0] head_slot;
  logic       go;

  assign take = take0 || take1;
  assign take_slot = take1 ? node1_slot : node0_slot;

  obt_start_queue u_start_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (take),
    .push_slot  (take_slot),
    .pop        (go),
    .head_valid (head_valid),
    .head_slot  (head_slot)
  );

  // NODE BUFFER AND RAY STORE
  logic [2:0]  feed_slot_q;
  logic [2:0]  child_select_q;
  logic [95:0] node_origin;
  logic [71:0] node_rotation;
  logic [47:0] child_box;
  logic [23:0] node_scale;
  logic [95:0] ray_origin;
  logic [95:0] ray_dir;
  logic [31:0] ray_t_min;
  logic [31:0] ray_t_max;

  obt_node_buffer u_node_buffer (
    .clk            (clk),
    .scan_en        (scan_en),
    .take0          (take0),
    .node0_slot     (node0_slot),
    .node0_data     (node0_data),
    .take1          (take1),
    .node1_slot     (node1_slot),
    .node1_data     (node1_data),
    .front_slot     (head_slot),
    .front_origin   (node_origin),
    .front_rotation (node_rotation),
    .slab_slot      (feed_slot_q),
    .slab_child     (child_select_q),
    .slab_child_box (child_box),
    .slab_scale     (node_scale)
  );

  obt_ray_store u_ray_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .ray_valid    (ray_valid),
    .ray_slot     (ray_slot),
    .ray_beat     (ray_beat),
    .ray_data     (ray_data),
    .ray_done     (ray_done),
    .front_slot   (head_slot),
    .front_origin (ray_origin),
    .front_dir    (ray_dir),
    .slab_slot    (feed_slot_q),
    .slab_t_min   (ray_t_min),
    .slab_t_max   (ray_t_max)
  );

  // INTAKE
  // A node starts when the front end is free and its result has a reserved place.
  // launch_q[k] is set k cycles after a start was decided.
  localparam int LaunchStages = FrontCycles > 8 ? FrontCycles - 1 : 7;

  logic                    result_space;
  logic [LaunchStages:1]   launch_q;
  logic                    front_busy;
  logic [2:0]              intake_slot_q;
  logic [95:0]             intake_ray_origin_q;
  logic [95:0]             intake_ray_dir_q;
  logic [95:0]             intake_node_origin_q;
  logic [71:0]             intake_rotation_q;
  logic                    intake_clk;

  assign front_busy = |launch_q[7:1];
  assign go = head_valid && !front_busy && result_space;

  always_ff @(posedge clk) begin
    if (!rst_n)
      launch_q <= '0;
    else
      launch_q <= {launch_q[LaunchStages-1:1], go};
  end

  obt_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_slot_q <= head_slot;
    intake_ray_origin_q <= ray_origin;
    intake_ray_dir_q <= ray_dir;
    intake_node_origin_q <= node_origin;
    intake_rotation_q <= node_rotation;
  end

  // FRONT END
  logic        front_done;
  logic [26:0] rot_origin_x;
  logic [26:0] rot_origin_y;
  logic [26:0] rot_origin_z;
  logic [26:0] rot_dir_x;
  logic [26:0] rot_dir_y;
  logic [26:0] rot_dir_z;
  logic [22:0] inv_lo_x;
  logic [22:0] inv_lo_y;
  logic [22:0] inv_lo_z;
  logic [22:0] inv_hi_x;
  logic [22:0] inv_hi_y;
  logic [22:0] inv_hi_z;
  logic        front_invalid;

  obt_front u_front (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (launch_q[1]),
    .ray_origin   (intake_ray_origin_q),
    .ray_dir      (intake_ray_dir_q),
    .node_origin  (intake_node_origin_q),
    .rotation     (intake_rotation_q),
    .done         (front_done),
    .rot_origin_x (rot_origin_x),
    .rot_origin_y (rot_origin_y),
    .rot_origin_z (rot_origin_z),
    .rot_dir_x    (rot_dir_x),
    .rot_dir_y    (rot_dir_y),
    .rot_dir_z    (rot_dir_z),
    .inv_lo_x     (inv_lo_x),
    .inv_lo_y     (inv_lo_y),
    .inv_lo_z     (inv_lo_z),
    .inv_hi_x     (inv_hi_x),
    .inv_hi_y     (inv_hi_y),
    .inv_hi_z     (inv_hi_z),
    .invalid      (front_invalid)
  );

  // CHILD FEED
  // Child 0 is read in the cycle before the front end is done, so it reaches
  // the slab together with the front results.
  logic        feed_load;
  logic [2:0]  launch_slot;
  logic        feeding_q;
  logic        last_child;
  logic        child_valid_q;
  logic [2:0]  child_index_q;
  logic [47:0] child_box_q;
  logic [23:0] scale_q;
  logic [2:0]  result_slot_q;
  logic        child_clk;

  assign feed_load = launch_q[FrontCycles - 1];
  assign last_child = feeding_q && child_select_q == 3'd7;

  // The intake slot is replaced by the next start 8 cycles on, so a front end
  // longer than 9 cycles needs the slot held once more on the way.
  if (FrontCycles > 9) begin : g_slot_hold
    logic [2:0] held_slot_q;

    always_ff @(posedge clk) begin
      if (launch_q[7])
        held_slot_q <= intake_slot_q;
    end

    assign launch_slot = held_slot_q;
  end else begin : g_slot_direct
    assign launch_slot = intake_slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feeding_q <= 1'b0;
      child_select_q <= 3'd0;
      child_valid_q <= 1'b0;
    end else begin
      if (feed_load)
        feeding_q <= 1'b1;
      else if (last_child)
        feeding_q <= 1'b0;
      if (feeding_q)
        child_select_q <= child_select_q + 1'b1;
      child_valid_q <= feeding_q;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_load)
      feed_slot_q <= launch_slot;
    if (last_child)
      result_slot_q <= feed_slot_q;
  end

  obt_clock_gate u_child_gate (
    .clk         (clk),
    .enable      (feeding_q),
    .test_enable (scan_en),
    .gated_clk   (child_clk)
  );

  // The slab uses the scale in its load cycle, so it is registered here with
  // child 0. Reloading it with every child changes nothing within a node.
  always_ff @(posedge child_clk) begin
    child_index_q <= child_select_q;
    child_box_q <= child_box;
    scale_q <= node_scale;
  end

  // SLAB
  logic        slab_load;
  logic        slab_valid;
  logic [2:0]  slab_index;
  logic        slab_hit;
  logic [31:0] slab_entry;

  assign slab_load = child_valid_q && child_index_q == 3'd0;

  obt_slab u_slab (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (slab_load),
    .rot_origin_x (rot_origin_x),
    .rot_origin_y (rot_origin_y),
    .rot_origin_z (rot_origin_z),
    .rot_dir_x    (rot_dir_x),
    .rot_dir_y    (rot_dir_y),
    .rot_dir_z    (rot_dir_z),
    .inv_lo_x     (inv_lo_x),
    .inv_lo_y     (inv_lo_y),
    .inv_lo_z     (inv_lo_z),
    .inv_hi_x     (inv_hi_x),
    .inv_hi_y     (inv_hi_y),
    .inv_hi_z     (inv_hi_z),
    .invalid      (front_invalid),
    .scale        (scale_q),
    .t_min        (ray_t_min),
    .t_max        (ray_t_max),
    .closed       (closed_q),
    .child_valid  (child_valid_q),
    .child_index  (child_index_q),
    .child_box    (child_box_q),
    .out_valid    (slab_valid),
    .out_index    (slab_index),
    .out_hit      (slab_hit),
    .out_entry    (slab_entry)
  );

  // SORTER
  logic        sort_valid;
  logic [7:0]  sort_hit;
  logic [23:0] sort_order;
  logic [31:0] sort_dist;

  obt_sorter u_sorter (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (slab_valid),
    .in_index    (slab_index),
    .in_hit      (slab_hit),
    .in_entry    (slab_entry),
    .sort_enable (sort_q),
    .miss_dist   (miss_q),
    .out_valid   (sort_valid),
    .out_hit     (sort_hit),
    .out_order   (sort_order),
    .out_dist    (sort_dist)
  );

  // RESULT QUEUE
  // The node buffer entry is released in the cycle the sorter presents the result.
  obt_result_queue #(
    .Depth (ResultDepth)
  ) u_result_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .reserve   (go),
    .has_space (result_space),
    .in_valid  (sort_valid),
    .in_slot   (result_slot_q),
    .in_hit    (sort_hit),
    .in_order  (sort_order),
    .in_dist   (sort_dist),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_slot  (res_slot),
    .res_hit   (res_hit),
    .res_order (res_order),
    .res_dist  (res_dist)
  );

  assign slot_done = sort_valid;
  assign slot_done_slot = result_slot_q;

  // CHECK ENABLE
  logic checks_armed;

  obt_check_enable u_check_enable (
    .clk   (clk),
    .rst_n (rst_n),
    .armed (checks_armed)
  );

  // CHECKS
  front_align_check: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) front_done == slab_load);

endmodule
