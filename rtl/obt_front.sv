// Tile front end: origin difference, rotation into the node frame and direction reciprocals.
module obt_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [95:0] ray_origin,
  input  logic [95:0] ray_dir,
  input  logic [95:0] node_origin,
  input  logic [71:0] rotation,
  output logic        done,
  output logic [26:0] rot_origin_x,
  output logic [26:0] rot_origin_y,
  output logic [26:0] rot_origin_z,
  output logic [26:0] rot_dir_x,
  output logic [26:0] rot_dir_y,
  output logic [26:0] rot_dir_z,
  output logic [22:0] inv_lo_x,
  output logic [22:0] inv_lo_y,
  output logic [22:0] inv_lo_z,
  output logic [22:0] inv_hi_x,
  output logic [22:0] inv_hi_y,
  output logic [22:0] inv_hi_z,
  output logic        invalid
);

  // SCHEDULE
  // One subtractor and one row unit serve the three axes in turn, one axis per cycle. The inputs
  // are held from start to the next start, so the units read their operands straight from them.
  //   cycle 0-2   subtract x, y, z (rounded differences registered in cycles 2-4)
  //   cycle 1-3   direction rows (results registered in cycles 3-5)
  //   cycle 4-6   reciprocals of x, y, z start (finish in cycles 7-9)
  //   cycle 5-7   origin rows (results registered in cycles 7-9)
  //   cycle 11    done
  localparam int Last = obt_pkg::FrontCycles;

  logic [Last:1] stage_q;   // stage_q[k] is set in cycle k after a start

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[Last-1:1], start};
    end
  end

  assign done = stage_q[Last];

  // INPUT CHECK
  logic input_special;

  always_comb begin
    input_special = 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      input_special |= ray_origin[32*axis+23+:8] == 8'hFF;
      input_special |= ray_dir[32*axis+23+:8] == 8'hFF;
      input_special |= node_origin[32*axis+23+:8] == 8'hFF;
    end
  end

  // SUBTRACT
  // The operand select is taken from the stage flops, not from start, which arrives late.
  logic [31:0] minuend;
  logic [31:0] subtrahend;
  logic        diff_sign;
  logic [9:0]  diff_exponent;
  logic [23:0] diff_significand;
  logic        diff_round;
  logic        diff_sticky;

  always_comb begin
    if (stage_q[1]) begin
      minuend = ray_origin[63:32];
      subtrahend = node_origin[63:32];
    end else if (stage_q[2]) begin
      minuend = ray_origin[95:64];
      subtrahend = node_origin[95:64];
    end else begin
      minuend = ray_origin[31:0];
      subtrahend = node_origin[31:0];
    end
  end

  obt_fp32_sub u_subtract (
    .clk              (clk),
    .scan_en          (scan_en),
    .align_enable     (start | stage_q[1] | stage_q[2]),
    .sum_enable       (stage_q[1] | stage_q[2] | stage_q[3]),
    .minuend          (minuend),
    .subtrahend       (subtrahend),
    .diff_sign        (diff_sign),
    .diff_exponent    (diff_exponent),
    .diff_significand (diff_significand),
    .diff_round       (diff_round),
    .diff_sticky      (diff_sticky)
  );

  // W16 ROUNDING
  logic [80:0] dir_w16;
  logic [26:0] diff_w16;
  logic        diff_overflow;

  for (genvar axis = 0; axis < 3; axis++) begin : g_dir_round
    logic        dir_sign;
    logic [9:0]  dir_exponent;
    logic [23:0] dir_significand;

    obt_fp32_normalize u_normalize (
      .value       (ray_dir[32*axis+:32]),
      .sign        (dir_sign),
      .exponent    (dir_exponent),
      .significand (dir_significand)
    );

    obt_round16 u_round (
      .sign        (dir_sign),
      .exponent    (dir_exponent),
      .significand (dir_significand),
      .round       (1'b0),
      .sticky      (1'b0),
      .value       (dir_w16[27*axis+:27]),
      .overflow    ()
    );
  end

  obt_round16 u_diff_round (
    .sign        (diff_sign),
    .exponent    (diff_exponent),
    .significand (diff_significand),
    .round       (diff_round),
    .sticky      (diff_sticky),
    .value       (diff_w16),
    .overflow    (diff_overflow)
  );

  // VECTOR REGISTERS
  // The direction register has no second source, to keep a select out of the input path. The
  // differences are kept apart and switched in front of the row unit for the origin rows.
  logic        dir_clk;
  logic        diff_x_clk;
  logic        diff_y_clk;
  logic        diff_z_clk;
  logic        origin_phase_q;
  logic [80:0] dir_q;
  logic [26:0] diff_x_q;
  logic [26:0] diff_y_q;
  logic [26:0] diff_z_q;
  logic [80:0] vector;

  obt_clock_gate u_dir_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (dir_clk)
  );

  always_ff @(posedge dir_clk) begin
    dir_q <= dir_w16;
  end

  obt_clock_gate u_diff_x_gate (
    .clk         (clk),
    .enable      (stage_q[2]),
    .test_enable (scan_en),
    .gated_clk   (diff_x_clk)
  );

  obt_clock_gate u_diff_y_gate (
    .clk         (clk),
    .enable      (stage_q[3]),
    .test_enable (scan_en),
    .gated_clk   (diff_y_clk)
  );

  obt_clock_gate u_diff_z_gate (
    .clk         (clk),
    .enable      (stage_q[4]),
    .test_enable (scan_en),
    .gated_clk   (diff_z_clk)
  );

  always_ff @(posedge diff_x_clk) begin
    diff_x_q <= diff_w16;
  end

  always_ff @(posedge diff_y_clk) begin
    diff_y_q <= diff_w16;
  end

  always_ff @(posedge diff_z_clk) begin
    diff_z_q <= diff_w16;
  end

  always_ff @(posedge clk) begin
    origin_phase_q <= stage_q[4] | stage_q[5] | stage_q[6];
  end

  assign vector = origin_phase_q ? {diff_z_q, diff_y_q, diff_x_q} : dir_q;

  // ROTATION ROW REGISTER
  // Each row is loaded the cycle before the row unit takes it, as sign and magnitude, which
  // keeps the negation out of the multiplier path.
  logic        row_clk;
  logic [23:0] row_entries;
  logic [7:0]  entry_value;
  logic [26:0] row_magnitude;
  logic [26:0] row_q;

  always_comb begin
    if (stage_q[1] | stage_q[5]) begin
      row_entries = rotation[47:24];
    end else if (stage_q[2] | stage_q[6]) begin
      row_entries = rotation[71:48];
    end else begin
      row_entries = rotation[23:0];
    end
    for (int entry = 0; entry < 3; entry++) begin
      entry_value = row_entries[8*entry+:8];
      row_magnitude[9*entry+:9] = {entry_value[7], entry_value[7] ? 8'd0 - entry_value : entry_value};
    end
  end

  obt_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (start | stage_q[1] | stage_q[2] | stage_q[4] | stage_q[5] | stage_q[6]),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= row_magnitude;
  end

  // ROTATE
  logic [26:0] row_result;

  obt_rotate_row u_row (
    .clk            (clk),
    .scan_en        (scan_en),
    .product_enable (stage_q[1] | stage_q[2] | stage_q[3] | stage_q[5] | stage_q[6] | stage_q[7]),
    .sum_enable     (stage_q[2] | stage_q[3] | stage_q[4] | stage_q[6] | stage_q[7] | stage_q[8]),
    .row            (row_q),
    .vector         (vector),
    .result         (row_result)
  );

  // ROTATED DIRECTION
  // Each register holds until cycle 4 of the next node, which covers its done cycle.
  logic        dir_x_clk;
  logic        dir_y_clk;
  logic        dir_z_clk;
  logic [26:0] slice_rot_dir_x_q;
  logic [26:0] slice_rot_dir_y_q;
  logic [26:0] slice_rot_dir_z_q;

  obt_clock_gate u_dir_x_gate (
    .clk         (clk),
    .enable      (stage_q[3]),
    .test_enable (scan_en),
    .gated_clk   (dir_x_clk)
  );

  obt_clock_gate u_dir_y_gate (
    .clk         (clk),
    .enable      (stage_q[4]),
    .test_enable (scan_en),
    .gated_clk   (dir_y_clk)
  );

  obt_clock_gate u_dir_z_gate (
    .clk         (clk),
    .enable      (stage_q[5]),
    .test_enable (scan_en),
    .gated_clk   (dir_z_clk)
  );

  always_ff @(posedge dir_x_clk) begin
    slice_rot_dir_x_q <= row_result;
  end

  always_ff @(posedge dir_y_clk) begin
    slice_rot_dir_y_q <= row_result;
  end

  always_ff @(posedge dir_z_clk) begin
    slice_rot_dir_z_q <= row_result;
  end

  // ROTATED ORIGIN
  logic        origin_x_clk;
  logic        origin_y_clk;
  logic        origin_z_clk;
  logic [26:0] slice_rot_origin_x_q;
  logic [26:0] slice_rot_origin_y_q;
  logic [26:0] slice_rot_origin_z_q;

  obt_clock_gate u_origin_x_gate (
    .clk         (clk),
    .enable      (stage_q[7]),
    .test_enable (scan_en),
    .gated_clk   (origin_x_clk)
  );

  obt_clock_gate u_origin_y_gate (
    .clk         (clk),
    .enable      (stage_q[8]),
    .test_enable (scan_en),
    .gated_clk   (origin_y_clk)
  );

  obt_clock_gate u_origin_z_gate (
    .clk         (clk),
    .enable      (stage_q[9]),
    .test_enable (scan_en),
    .gated_clk   (origin_z_clk)
  );

  always_ff @(posedge origin_x_clk) begin
    slice_rot_origin_x_q <= row_result;
  end

  always_ff @(posedge origin_y_clk) begin
    slice_rot_origin_y_q <= row_result;
  end

  always_ff @(posedge origin_z_clk) begin
    slice_rot_origin_z_q <= row_result;
  end

  // RECIPROCALS
  // Each divider reads its direction register, which is loaded in the cycle before it starts.
  logic [26:0] divisor [3];
  logic [22:0] inv_lo [3];
  logic [22:0] inv_hi [3];

  assign divisor[0] = slice_rot_dir_x_q;
  assign divisor[1] = slice_rot_dir_y_q;
  assign divisor[2] = slice_rot_dir_z_q;

  for (genvar axis = 0; axis < 3; axis++) begin : g_reciprocal
    obt_reciprocal u_reciprocal (
      .clk           (clk),
      .scan_en       (scan_en),
      .first         (stage_q[4+axis]),
      .step_enable   (stage_q[4+axis] | stage_q[5+axis] | stage_q[6+axis]),
      .finish_enable (stage_q[7+axis]),
      .divisor       (divisor[axis]),
      .inv_lo        (inv_lo[axis]),
      .inv_hi        (inv_hi[axis])
    );
  end

  // VALIDITY
  // The flag is complete in cycle 4 and is copied to the output before the next node can
  // clear the running flag.
  logic overflow_q;
  logic invalid_q;

  always_ff @(posedge clk) begin
    if (stage_q[2]) begin
      overflow_q <= input_special | diff_overflow;
    end
    if (stage_q[3]) begin
      overflow_q <= overflow_q | diff_overflow;
    end
    if (stage_q[4]) begin
      invalid_q <= overflow_q | diff_overflow;
    end
  end

  // OUTPUTS
  assign rot_origin_x = slice_rot_origin_x_q;
  assign rot_origin_y = slice_rot_origin_y_q;
  assign rot_origin_z = slice_rot_origin_z_q;
  assign rot_dir_x = slice_rot_dir_x_q;
  assign rot_dir_y = slice_rot_dir_y_q;
  assign rot_dir_z = slice_rot_dir_z_q;
  assign inv_lo_x = inv_lo[0];
  assign inv_lo_y = inv_lo[1];
  assign inv_lo_z = inv_lo[2];
  assign inv_hi_x = inv_hi[0];
  assign inv_hi_y = inv_hi[1];
  assign inv_hi_z = inv_hi[2];
  assign invalid = invalid_q;

endmodule
