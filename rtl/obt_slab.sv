// Slab test of one child box per cycle against the rotated ray of the current node.
module obt_slab (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic [26:0] rot_origin_x,
  input  logic [26:0] rot_origin_y,
  input  logic [26:0] rot_origin_z,
  input  logic [26:0] rot_dir_x,
  input  logic [26:0] rot_dir_y,
  input  logic [26:0] rot_dir_z,
  input  logic [22:0] inv_lo_x,
  input  logic [22:0] inv_lo_y,
  input  logic [22:0] inv_lo_z,
  input  logic [22:0] inv_hi_x,
  input  logic [22:0] inv_hi_y,
  input  logic [22:0] inv_hi_z,
  input  logic        invalid,
  input  logic [23:0] scale,
  input  logic [31:0] t_min,
  input  logic [31:0] t_max,
  input  logic        closed,

  input  logic        child_valid,
  input  logic [2:0]  child_index,
  input  logic [47:0] child_box,

  output logic        out_valid,
  output logic [2:0]  out_index,
  output logic        out_hit,
  output logic [31:0] out_entry
);

  // FP32 limit to a distance key. NaN is excluded separately and maps to an infinity here.
  function automatic logic [34:0] limit_key(logic [31:0] value);
    logic [7:0]  biased;
    logic [22:0] frac;
    logic [4:0]  lead;
    logic [23:0] shifted;
    biased = value[30:23];
    frac = value[22:0];
    lead = 5'd0;
    for (int position = 0; position < 23; position++) begin
      if (frac[position]) begin
        lead = 5'(22 - position);
      end
    end
    shifted = {1'b0, frac} << (lead + 5'd1);
    if (biased == 8'hFF)
      return {value[31], 11'h7FF, 23'd0};
    else if (biased != 8'd0)
      return {value[31], 11'd874 + {3'd0, biased}, frac};
    else if (frac != 23'd0)
      return {value[31], 11'd874 - {6'd0, lead}, shifted[22:0]};
    else
      return 35'd0;
  endfunction

  function automatic logic [3:0] byte_lead(logic [7:0] value);
    logic [3:0] count;
    count = 4'd8;
    for (int position = 0; position < 8; position++) begin
      if (value[position]) begin
        count = 4'(7 - position);
      end
    end
    return count;
  endfunction

  // CONTROL
  logic load_d1_q;
  logic load_d2_q;
  logic s1_valid_q;
  logic s2_valid_q;
  logic s3_valid_q;
  logic out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_d1_q <= 1'b0;
      load_d2_q <= 1'b0;
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      load_d1_q <= load;
      load_d2_q <= load_d1_q;
      s1_valid_q <= child_valid;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      out_valid_q <= s3_valid_q;
    end
  end

  logic copy_clk;
  logic inv_clk;
  logic limit_clk;
  logic pipe_clk;

  obt_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  obt_clock_gate u_inv_gate (
    .clk         (clk),
    .enable      (load_d1_q),
    .test_enable (scan_en),
    .gated_clk   (inv_clk)
  );

  obt_clock_gate u_limit_gate (
    .clk         (clk),
    .enable      (load_d2_q),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  obt_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (child_valid || s1_valid_q || s2_valid_q || s3_valid_q),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // SLAB COPY
  // Children 1 to 7 of a node overlap the front end of the next one, so the node's values are
  // copied when child 0 enters. Child 0 itself reads the inputs in the load cycle.
  logic [2:0][10:0] offset_in;

  assign offset_in[0] = {{3{scale[7]}}, scale[7:0]} - 11'd8 - {rot_origin_x[25], rot_origin_x[25:16]};
  assign offset_in[1] = {{3{scale[15]}}, scale[15:8]} - 11'd8 - {rot_origin_y[25], rot_origin_y[25:16]};
  assign offset_in[2] = {{3{scale[23]}}, scale[23:16]} - 11'd8 - {rot_origin_z[25], rot_origin_z[25:16]};

  logic [26:0] slice_slab_origin_x_q;
  logic [26:0] slice_slab_origin_y_q;
  logic [26:0] slice_slab_origin_z_q;
  logic [5:0]  slice_slab_dir_q;          // zero flags z..x, signs z..x
  logic [23:0] scale_q;
  logic [2:0][10:0] offset_q;             // scale - 8 - origin exponent, per axis
  logic [31:0] t_min_q;
  logic [31:0] t_max_q;
  logic        closed_q;
  logic        invalid_q;

  always_ff @(posedge copy_clk) begin
    slice_slab_origin_x_q <= rot_origin_x;
    slice_slab_origin_y_q <= rot_origin_y;
    slice_slab_origin_z_q <= rot_origin_z;
    slice_slab_dir_q <= {!rot_dir_z[15], !rot_dir_y[15], !rot_dir_x[15],
                         rot_dir_z[26], rot_dir_y[26], rot_dir_x[26]};
    scale_q <= scale;
    offset_q <= offset_in;
    t_min_q <= t_min;
    t_max_q <= t_max;
    closed_q <= closed;
    invalid_q <= invalid;
  end

  // The reciprocals are taken one cycle after load, when the multiply stage first needs them.
  // The front end holds them for at least five cycles after its next start.
  logic [20:0] slice_slab_inv_lo_x_q;     // {exp, mant[10:0]}
  logic [20:0] slice_slab_inv_lo_y_q;
  logic [20:0] slice_slab_inv_lo_z_q;
  logic [20:0] slice_slab_inv_hi_x_q;
  logic [20:0] slice_slab_inv_hi_y_q;
  logic [20:0] slice_slab_inv_hi_z_q;

  always_ff @(posedge inv_clk) begin
    slice_slab_inv_lo_x_q <= {inv_lo_x[21:12], inv_lo_x[10:0]};
    slice_slab_inv_lo_y_q <= {inv_lo_y[21:12], inv_lo_y[10:0]};
    slice_slab_inv_lo_z_q <= {inv_lo_z[21:12], inv_lo_z[10:0]};
    slice_slab_inv_hi_x_q <= {inv_hi_x[21:12], inv_hi_x[10:0]};
    slice_slab_inv_hi_y_q <= {inv_hi_y[21:12], inv_hi_y[10:0]};
    slice_slab_inv_hi_z_q <= {inv_hi_z[21:12], inv_hi_z[10:0]};
  end

  // Limits for the interval stage, two cycles behind the copy.
  logic [34:0] t_min_key_q;
  logic [34:0] t_max_key_q;
  logic [31:0] t_min_fp32_q;
  logic        limit_closed_q;
  logic        limit_invalid_q;

  always_ff @(posedge limit_clk) begin
    t_min_key_q <= limit_key(t_min_q);
    t_max_key_q <= limit_key(t_max_q);
    if (t_min_q == 32'h8000_0000)
      t_min_fp32_q <= 32'd0;
    else
      t_min_fp32_q <= t_min_q;
    limit_closed_q <= closed_q;
    limit_invalid_q <= invalid_q || (t_min_q[30:23] == 8'hFF && t_min_q[22:0] != 23'd0) ||
                       (t_max_q[30:23] == 8'hFF && t_max_q[22:0] != 23'd0);
  end

  // PLANE PREPARATION
  // Side 2a is the low plane of axis a and side 2a+1 the high one. Plane 2a is the near (entry)
  // plane of axis a and plane 2a+1 the far one. A negative direction swaps the sides.
  logic [2:0][10:0] offset_now;
  logic [2:0]       origin_zero_now;
  logic [2:0]       negative_now;
  logic [23:0]      scale_now;
  logic [5:0][7:0]  side_mant;
  logic [5:0][9:0]  side_exp;
  logic [5:0]       side_above;
  logic [5:0][4:0]  side_align;
  logic [5:0][7:0]  grid_mant;
  logic [5:0][9:0]  grid_exp;
  logic [5:0]       origin_above;
  logic [5:0][4:0]  align;
  logic             empty;

  assign offset_now = load ? offset_in : offset_q;
  assign origin_zero_now = load ? {!rot_origin_z[15], !rot_origin_y[15], !rot_origin_x[15]}
                                : {!slice_slab_origin_z_q[15], !slice_slab_origin_y_q[15],
                                   !slice_slab_origin_x_q[15]};
  assign negative_now = load ? {rot_dir_z[26], rot_dir_y[26], rot_dir_x[26]} : slice_slab_dir_q[2:0];
  assign scale_now = load ? scale : scale_q;

  assign empty = child_box[7:0] > child_box[31:24] || child_box[15:8] > child_box[39:32] ||
                 child_box[23:16] > child_box[47:40];

  for (genvar side = 0; side < 6; side++) begin : g_side
    localparam int Axis = side / 2;
    logic [7:0]  grid;
    logic [3:0]  lead;
    logic [7:0]  scale_axis;
    logic [10:0] offset;
    logic        far_above;
    logic        far_below;
    logic [6:0]  gap;
    logic [5:0]  gap_size;

    assign grid = child_box[24*side[0]+8*Axis+:8];
    assign lead = byte_lead(grid);
    assign side_mant[side] = grid << lead[2:0];
    assign scale_axis = scale_now[8*Axis+:8];
    assign side_exp[side] = {{2{scale_axis[7]}}, scale_axis} - 10'd8 - {7'd0, lead[2:0]};

    // The exponent gap is offset - lead. Offsets outside -31..37 saturate whatever the lead, and
    // within that range seven bits are enough.
    assign offset = offset_now[Axis];
    assign far_above = !offset[10] && offset >= 11'd38;
    assign far_below = offset[10] && offset < 11'h7E1;
    assign gap = offset[6:0] - {4'd0, lead[2:0]};
    assign gap_size = gap[6] ? ~gap[5:0] : gap[5:0];

    // A zero plane takes the origin's exponent, a zero origin the plane's.
    always_comb begin
      if (grid == 8'd0) begin
        side_above[side] = 1'b1;
        side_align[side] = 5'd31;
      end else if (origin_zero_now[Axis]) begin
        side_above[side] = 1'b0;
        side_align[side] = 5'd0;
      end else if (far_above || far_below) begin
        side_above[side] = far_below;
        side_align[side] = 5'd31;
      end else begin
        side_above[side] = gap[6];
        side_align[side] = gap_size[5] ? 5'd31 : gap_size[4:0];
      end
    end
  end

  for (genvar plane = 0; plane < 6; plane++) begin : g_plane
    localparam int Axis = plane / 2;
    localparam int Low = 2 * Axis;
    localparam int High = 2 * Axis + 1;
    logic use_high;

    assign use_high = negative_now[Axis] ^ plane[0];
    assign grid_mant[plane] = use_high ? side_mant[High] : side_mant[Low];
    assign grid_exp[plane] = use_high ? side_exp[High] : side_exp[Low];
    assign origin_above[plane] = use_high ? side_above[High] : side_above[Low];
    assign align[plane] = use_high ? side_align[High] : side_align[Low];
  end

  logic [5:0][7:0] s1_grid_mant_q;
  logic [5:0][9:0] s1_grid_exp_q;
  logic [5:0]      s1_origin_above_q;
  logic [5:0][4:0] s1_align_q;
  logic [2:0]      s1_index_q;
  logic            s1_empty_q;

  always_ff @(posedge pipe_clk) begin
    s1_grid_mant_q <= grid_mant;
    s1_grid_exp_q <= grid_exp;
    s1_origin_above_q <= origin_above;
    s1_align_q <= align;
    s1_index_q <= child_index;
    s1_empty_q <= empty;
  end

  // PLANE NUMERATORS
  logic [2:0][26:0] origin_copy;
  logic [5:0][15:0] num_mant;
  logic [5:0][9:0]  num_exp;
  logic [5:0]       num_zero;
  logic [5:0]       num_negative;
  logic [5:0]       num_away;
  logic [5:0]       num_increment;

  assign origin_copy[0] = slice_slab_origin_x_q;
  assign origin_copy[1] = slice_slab_origin_y_q;
  assign origin_copy[2] = slice_slab_origin_z_q;

  for (genvar plane = 0; plane < 6; plane++) begin : g_sub
    obt_plane_sub u_sub (
      .grid_mant          (s1_grid_mant_q[plane]),
      .grid_exp           (s1_grid_exp_q[plane]),
      .origin_above       (s1_origin_above_q[plane]),
      .align              (s1_align_q[plane]),
      .origin             (origin_copy[plane/2]),
      .direction_negative (slice_slab_dir_q[plane/2]),
      .is_exit            (plane[0]),
      .mant               (num_mant[plane]),
      .exp                (num_exp[plane]),
      .zero               (num_zero[plane]),
      .quotient_negative  (num_negative[plane]),
      .away               (num_away[plane]),
      .increment          (num_increment[plane])
    );
  end

  logic [5:0][14:0] s2_mant_q;            // leading one implied
  logic [5:0][9:0]  s2_exp_q;
  logic [5:0]       s2_zero_q;
  logic [5:0]       s2_negative_q;
  logic [5:0]       s2_away_q;
  logic [5:0]       s2_increment_q;
  logic [2:0]       s2_parallel_q;
  logic [2:0]       s2_index_q;
  logic             s2_empty_q;

  always_ff @(posedge pipe_clk) begin
    for (int plane = 0; plane < 6; plane++) begin
      s2_mant_q[plane] <= num_mant[plane][14:0];
    end
    s2_exp_q <= num_exp;
    s2_zero_q <= num_zero;
    s2_negative_q <= num_negative;
    s2_away_q <= num_away;
    s2_increment_q <= num_increment;
    s2_parallel_q <= slice_slab_dir_q[5:3];
    s2_index_q <= s1_index_q;
    s2_empty_q <= s1_empty_q;
  end

  // PLANE DISTANCES
  // On a parallel axis the numerator signs tell whether the origin lies between the planes.
  logic [5:0][20:0] inv_lo;
  logic [5:0][20:0] inv_hi;
  logic [5:0][34:0] distance;

  assign inv_lo = {slice_slab_inv_lo_z_q, slice_slab_inv_lo_z_q, slice_slab_inv_lo_y_q,
                   slice_slab_inv_lo_y_q, slice_slab_inv_lo_x_q, slice_slab_inv_lo_x_q};
  assign inv_hi = {slice_slab_inv_hi_z_q, slice_slab_inv_hi_z_q, slice_slab_inv_hi_y_q,
                   slice_slab_inv_hi_y_q, slice_slab_inv_hi_x_q, slice_slab_inv_hi_x_q};

  for (genvar plane = 0; plane < 6; plane++) begin : g_mul
    localparam int Axis = plane / 2;
    logic between;

    assign between = (s2_zero_q[2*Axis] || s2_negative_q[2*Axis]) && !s2_negative_q[2*Axis+1];

    obt_slab_mul u_mul (
      .mant              ({1'b1, s2_mant_q[plane]}),
      .exp               (s2_exp_q[plane]),
      .zero              (s2_zero_q[plane]),
      .negative          (s2_negative_q[plane]),
      .away              (s2_away_q[plane]),
      .increment         (s2_increment_q[plane]),
      .inv_lo            (inv_lo[plane]),
      .inv_hi            (inv_hi[plane]),
      .parallel          (s2_parallel_q[Axis]),
      .parallel_negative (between ^ plane[0]),
      .distance              (distance[plane])
    );
  end

  logic [34:0] slice_entry_x_q;
  logic [34:0] slice_entry_y_q;
  logic [34:0] slice_entry_z_q;
  logic [34:0] slice_exit_x_q;
  logic [34:0] slice_exit_y_q;
  logic [34:0] slice_exit_z_q;
  logic [2:0]  s3_index_q;
  logic        s3_empty_q;

  always_ff @(posedge pipe_clk) begin
    slice_entry_x_q <= distance[0];
    slice_exit_x_q <= distance[1];
    slice_entry_y_q <= distance[2];
    slice_exit_y_q <= distance[3];
    slice_entry_z_q <= distance[4];
    slice_exit_z_q <= distance[5];
    s3_index_q <= s2_index_q;
    s3_empty_q <= s2_empty_q;
  end

  // INTERVAL
  logic        hit;
  logic [31:0] entry;

  obt_interval u_interval (
    .entry_x    (slice_entry_x_q),
    .entry_y    (slice_entry_y_q),
    .entry_z    (slice_entry_z_q),
    .exit_x     (slice_exit_x_q),
    .exit_y     (slice_exit_y_q),
    .exit_z     (slice_exit_z_q),
    .t_min      (t_min_key_q),
    .t_max      (t_max_key_q),
    .t_min_fp32 (t_min_fp32_q),
    .closed     (limit_closed_q),
    .excluded   (limit_invalid_q || s3_empty_q),
    .hit        (hit),
    .entry      (entry)
  );

  logic [2:0]  out_index_q;
  logic        out_hit_q;
  logic [31:0] out_entry_q;

  always_ff @(posedge pipe_clk) begin
    out_index_q <= s3_index_q;
    out_hit_q <= hit;
    out_entry_q <= entry;
  end

  assign out_valid = out_valid_q;
  assign out_index = out_index_q;
  assign out_hit = out_hit_q;
  assign out_entry = out_entry_q;

endmodule
