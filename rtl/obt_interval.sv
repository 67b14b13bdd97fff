// Child interval from the six plane distances and the ray limits, hit test and RD32 entry.
module obt_interval (
  input  logic [34:0] entry_x,
  input  logic [34:0] entry_y,
  input  logic [34:0] entry_z,
  input  logic [34:0] exit_x,
  input  logic [34:0] exit_y,
  input  logic [34:0] exit_z,
  input  logic [34:0] t_min,         // distance keys
  input  logic [34:0] t_max,
  input  logic [31:0] t_min_fp32,    // RD32 of t_min
  input  logic        closed,
  input  logic        excluded,      // invalid pair or empty child
  output logic        hit,
  output logic [31:0] entry          // RD32 of the interval entry
);

  // Keys are sign and magnitude with no negative zero, so the magnitude order decides within a sign.
  function automatic logic [1:0] compare(logic [34:0] left, logic [34:0] right);
    logic magnitude_less;
    logic same;
    logic less;
    magnitude_less = left[33:0] < right[33:0];
    same = left == right;
    if (left[34] != right[34])
      less = left[34];
    else
      less = left[34] ? !magnitude_less && !same : magnitude_less;
    return {less, same};
  endfunction

  // FIRST LEVEL
  logic [1:0]  entry_xy;
  logic [1:0]  entry_zt;
  logic [1:0]  exit_xy;
  logic [1:0]  exit_zt;
  logic [34:0] enter_a;
  logic [34:0] enter_b;
  logic [34:0] leave_a;
  logic [34:0] leave_b;

  assign entry_xy = compare(entry_x, entry_y);
  assign entry_zt = compare(entry_z, t_min);
  assign exit_xy = compare(exit_x, exit_y);
  assign exit_zt = compare(exit_z, t_max);
  assign enter_a = entry_xy[1] ? entry_y : entry_x;
  assign enter_b = entry_zt[1] ? t_min : entry_z;
  assign leave_a = exit_xy[1] ? exit_x : exit_y;
  assign leave_b = exit_zt[1] ? exit_z : t_max;

  // HIT
  // The interval is not empty when both entry candidates lie below both exit candidates.
  logic [1:0] aa;
  logic [1:0] ab;
  logic [1:0] ba;
  logic [1:0] bb;
  logic       below;

  assign aa = compare(enter_a, leave_a);
  assign ab = compare(enter_a, leave_b);
  assign ba = compare(enter_b, leave_a);
  assign bb = compare(enter_b, leave_b);
  assign below = closed ? (aa != 2'b00 && ab != 2'b00 && ba != 2'b00 && bb != 2'b00)
                        : (aa[1] && ab[1] && ba[1] && bb[1]);
  assign hit = below && !excluded;

  // ENTRY
  // RD32 is monotonic. Each candidate is converted beside the compares and the largest is picked.
  logic [31:0] rounded_x;
  logic [31:0] rounded_y;
  logic [31:0] rounded_z;
  logic [1:0]  enter_ab;
  logic [31:0] rounded_a;
  logic [31:0] rounded_b;

  obt_rd32 u_rd32_x (
    .distance  (entry_x),
    .value (rounded_x)
  );

  obt_rd32 u_rd32_y (
    .distance  (entry_y),
    .value (rounded_y)
  );

  obt_rd32 u_rd32_z (
    .distance  (entry_z),
    .value (rounded_z)
  );

  assign enter_ab = compare(enter_a, enter_b);
  assign rounded_a = entry_xy[1] ? rounded_y : rounded_x;
  assign rounded_b = entry_zt[1] ? t_min_fp32 : rounded_z;
  assign entry = enter_ab[1] ? rounded_b : rounded_a;

endmodule
