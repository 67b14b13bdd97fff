// Bit-exact reference arithmetic of the node test, with its steps exported for unit benches.
package obt_model_pkg;

  // NUMBERS
  // An exact value m * 2^exp (mant normalized to 24 bits) or a zero or an infinity. W16, R12, D24 and
  // FP32 values all map onto it without loss, so every comparison is exact.
  typedef enum logic [1:0] {
    NumZero = 2'd0,
    NumFinite = 2'd1,
    NumPlusInf = 2'd2,
    NumMinusInf = 2'd3
  } num_kind_t;

  typedef struct packed {
    num_kind_t kind;
    logic sign;
    logic signed [31:0] exp;
    logic [23:0] mant;
  } num_t;

  typedef enum logic [1:0] {
    RoundNearestEven = 2'd0,
    RoundTowardZero = 2'd1,
    RoundAway = 2'd2
  } round_mode_t;

  // Wide accumulators hold exact sums and differences. Bit 0 weighs 2^RotateLsb or 2^SlabLsb.
  localparam int WideBits = 640;
  localparam int RotateLsb = -263;   // W16 inputs with exponents down to -256
  localparam int SlabLsb = -320;     // rotated origins with exponents down to -320

  localparam logic [31:0] Fp32QuietNan = 32'h7FC0_0000;
  localparam logic [31:0] Fp32MaxFinite = 32'h7F7F_FFFF;
  localparam logic [31:0] Fp32MinusInf = 32'hFF80_0000;

  // FIELD HELPERS
  function automatic logic fp32_is_special(logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  function automatic logic fp32_is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 23'd0;
  endfunction

  function automatic logic [26:0] w16_pack(logic sign, int exp, logic [15:0] mant);
    logic [9:0] exp_field;
    exp_field = exp[9:0];
    return {sign, exp_field, mant};
  endfunction

  function automatic logic [22:0] r12_pack(logic sign, int exp, logic [11:0] mant);
    logic [9:0] exp_field;
    exp_field = exp[9:0];
    return {sign, exp_field, mant};
  endfunction

  function automatic int w16_exp(logic [26:0] value);
    return int'($signed(value[25:16]));
  endfunction

  function automatic int r12_exp(logic [22:0] value);
    return int'($signed(value[21:12]));
  endfunction

  // Index of the highest set bit, or -1 for zero.
  function automatic int lead_one(logic [WideBits-1:0] value);
    for (int word = WideBits / 32 - 1; word >= 0; word--) begin
      if (value[word*32+:32] != 32'd0) begin
        for (int bit_index = 31; bit_index >= 0; bit_index--) begin
          if (value[word*32+bit_index]) begin
            return word * 32 + bit_index;
          end
        end
      end
    end
    return -1;
  endfunction

  // ROUNDING
  // Rounds a nonzero magnitude (bit 0 weighs 2^lsb) to a significand of exactly `bits` bits. The
  // significand is returned in mant and its exponent in exp.
  function automatic void round_magnitude(input logic [WideBits-1:0] magnitude, input int lsb,
                                          input int bits, input round_mode_t mode,
                                          output logic [31:0] mant, output int exp);
    int top;
    int shift;
    logic [WideBits-1:0] kept;
    logic round_bit;
    logic sticky;
    logic increment;

    top = lead_one(magnitude);
    if (top < bits) begin
      kept = magnitude << (bits - 1 - top);
      mant = kept[31:0];
      exp = lsb - (bits - 1 - top);
      return;
    end

    shift = top - (bits - 1);
    kept = magnitude >> shift;
    round_bit = magnitude[shift-1];
    sticky = (magnitude << (WideBits - shift + 1)) != '0;
    case (mode)
      RoundNearestEven: increment = round_bit && (sticky || kept[0]);
      RoundAway: increment = round_bit || sticky;
      default: increment = 1'b0;
    endcase
    mant = kept[31:0] + {31'd0, increment};
    exp = lsb + shift;
    if (mant == (32'd1 << bits)) begin
      mant = 32'd1 << (bits - 1);
      exp = exp + 1;
    end
  endfunction

  // NUMBER CONVERSION
  function automatic num_t num_finite(logic sign, logic [23:0] mant, int exp);
    num_t result;
    int top;
    top = 23;
    while (!mant[top]) begin
      top--;
    end
    result.kind = NumFinite;
    result.sign = sign;
    result.mant = mant << (23 - top);
    result.exp = exp - (23 - top);
    return result;
  endfunction

  function automatic num_t num_zero();
    num_t result;
    result = '0;
    result.kind = NumZero;
    return result;
  endfunction

  function automatic num_t num_infinity(logic negative);
    num_t result;
    result = '0;
    result.kind = negative ? NumMinusInf : NumPlusInf;
    result.sign = negative;
    return result;
  endfunction

  // Exact value of a non-NaN FP32 word; -0 becomes zero.
  function automatic num_t num_from_fp32(logic [31:0] value);
    if (value[30:23] == 8'hFF) begin
      return num_infinity(value[31]);
    end
    if (value[30:0] == 31'd0) begin
      return num_zero();
    end
    if (value[30:23] == 8'd0) begin
      return num_finite(value[31], {1'b0, value[22:0]}, -149);
    end
    return num_finite(value[31], {1'b1, value[22:0]}, int'(value[30:23]) - 150);
  endfunction

  function automatic num_t num_from_w16(logic [26:0] value);
    if (value == 27'd0) begin
      return num_zero();
    end
    return num_finite(value[26], {8'd0, value[15:0]}, w16_exp(value));
  endfunction

  // Signed key whose order is the numeric order over the extended reals.
  function automatic longint num_key(num_t value);
    longint magnitude;
    case (value.kind)
      NumZero: return 64'sd0;
      NumPlusInf: return 64'sd1 <<< 62;
      NumMinusInf: return -(64'sd1 <<< 62);
      default: begin
        magnitude = ((longint'(value.exp) + 64'sd1048576) <<< 24) + longint'(value.mant);
        return value.sign ? -magnitude : magnitude;
      end
    endcase
  endfunction

  function automatic logic num_less(num_t left, num_t right);
    return num_key(left) < num_key(right);
  endfunction

  // RD32: toward minus infinity into FP32 with subnormals, saturating to the largest finite value
  // above and to minus infinity below.
  function automatic logic [31:0] num_rd32(num_t value);
    int top_exp;
    int shift;
    logic [23:0] kept;
    logic inexact;
    case (value.kind)
      NumZero: return 32'd0;
      NumPlusInf: return 32'h7F80_0000;
      NumMinusInf: return Fp32MinusInf;
      default: ;
    endcase

    top_exp = value.exp + 23;
    if (top_exp > 127) begin
      return value.sign ? Fp32MinusInf : Fp32MaxFinite;
    end
    if (top_exp >= -126) begin
      return {value.sign, 8'(top_exp + 127), value.mant[22:0]};
    end

    shift = -149 - value.exp;
    if (shift >= 24) begin
      kept = 24'd0;
      inexact = 1'b1;
    end else begin
      kept = value.mant >> shift;
      inexact = (value.mant & ((24'd1 << shift) - 24'd1)) != 24'd0;
    end
    if (!value.sign) begin
      return {1'b0, 7'd0, kept};
    end
    kept = kept + {23'd0, inexact};
    return {1'b1, 7'd0, kept};
  endfunction

  // SUBTRACT
  // IEEE binary32 a - b, round to nearest even with subnormals. An exact zero is +0 and every NaN
  // result is the quiet NaN 0x7FC00000.
  function automatic logic [31:0] obt_model_fp32_sub(logic [31:0] a, logic [31:0] b);
    logic signed [WideBits-1:0] left;
    logic signed [WideBits-1:0] right;
    logic signed [WideBits-1:0] difference;
    logic [WideBits-1:0] magnitude;
    logic sign;
    logic [31:0] mant;
    int exp;
    int biased;

    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return Fp32QuietNan;
    end
    if (fp32_is_special(a) && fp32_is_special(b)) begin
      return (a[31] == b[31]) ? Fp32QuietNan : a;
    end
    if (fp32_is_special(a)) begin
      return a;
    end
    if (fp32_is_special(b)) begin
      return {~b[31], b[30:0]};
    end

    // exact operands in units of 2^-149
    left = '0;
    right = '0;
    left[23:0] = {a[30:23] != 8'd0, a[22:0]};
    right[23:0] = {b[30:23] != 8'd0, b[22:0]};
    if (a[30:23] != 8'd0) begin
      left = left <<< (int'(a[30:23]) - 1);
    end
    if (b[30:23] != 8'd0) begin
      right = right <<< (int'(b[30:23]) - 1);
    end
    if (a[31]) begin
      left = -left;
    end
    if (b[31]) begin
      right = -right;
    end
    difference = left - right;
    if (difference == '0) begin
      return 32'd0;
    end

    sign = difference[WideBits-1];
    magnitude = sign ? -difference : difference;
    if (lead_one(magnitude) < 24) begin
      return {sign, magnitude[30:0]};
    end
    round_magnitude(magnitude, -149, 24, RoundNearestEven, mant, exp);
    biased = exp + 150;
    if (biased >= 255) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, biased[7:0], mant[22:0]};
  endfunction

  // RNE16
  // FP32 to W16, round to nearest even. Infinities and NaN give zero (the pair is invalid anyway).
  function automatic logic [26:0] obt_model_rne16(logic [31:0] value);
    logic [WideBits-1:0] magnitude;
    logic [31:0] mant;
    int lsb;
    int exp;
    if (fp32_is_special(value) || value[30:0] == 31'd0) begin
      return 27'd0;
    end
    magnitude = '0;
    magnitude[23:0] = {value[30:23] != 8'd0, value[22:0]};
    lsb = (value[30:23] == 8'd0) ? -149 : int'(value[30:23]) - 150;
    round_magnitude(magnitude, lsb, 16, RoundNearestEven, mant, exp);
    return w16_pack(value[31], exp, mant[15:0]);
  endfunction

  // ROTATE
  // One row: RNE16 of the exact sum of r(j)/128 * value(j). Inputs need W16 exponents of -256 or more.
  function automatic logic [26:0] obt_model_rotate_row(logic [26:0] value_x, logic [26:0] value_y,
                                                       logic [26:0] value_z, logic [7:0] entry_x,
                                                       logic [7:0] entry_y, logic [7:0] entry_z);
    logic [26:0] values[3];
    logic [7:0] entries[3];
    logic signed [WideBits-1:0] sum;
    logic signed [WideBits-1:0] term;
    logic [WideBits-1:0] magnitude;
    logic sign;
    int product;
    logic [31:0] mant;
    int exp;

    values[0] = value_x;
    values[1] = value_y;
    values[2] = value_z;
    entries[0] = entry_x;
    entries[1] = entry_y;
    entries[2] = entry_z;
    sum = '0;
    for (int j = 0; j < 3; j++) begin
      if (values[j] != 27'd0) begin
        product = int'($signed(entries[j])) * int'(values[j][15:0]);
        if (values[j][26]) begin
          product = -product;
        end
        term = WideBits'(product);
        sum = sum + (term <<< (w16_exp(values[j]) - 7 - RotateLsb));
      end
    end
    if (sum == '0) begin
      return 27'd0;
    end

    sign = sum[WideBits-1];
    magnitude = sign ? -sum : sum;
    round_magnitude(magnitude, RotateLsb, 16, RoundNearestEven, mant, exp);
    return w16_pack(sign, exp, mant[15:0]);
  endfunction

  // RECIPROCAL
  // Returns {RZ12(1/d), RA12(1/d)}, both with the sign of d. Zero gives zero.
  function automatic logic [45:0] obt_model_reciprocal(logic [26:0] value);
    logic [31:0] quotient;
    logic [31:0] remainder;
    logic [31:0] low;
    logic [31:0] high;
    int exp;
    int exp_low;
    int exp_high;
    if (value == 27'd0) begin
      return 46'd0;
    end

    // 2^27 / m lies in (2^11, 2^12]
    quotient = 32'd1 << 27;
    low = quotient / {16'd0, value[15:0]};
    remainder = quotient % {16'd0, value[15:0]};
    high = low + {31'd0, remainder != 32'd0};
    exp = -27 - w16_exp(value);
    exp_low = exp;
    exp_high = exp;
    if (low == 32'd4096) begin
      low = 32'd2048;
      exp_low++;
    end
    if (high == 32'd4096) begin
      high = 32'd2048;
      exp_high++;
    end
    return {r12_pack(value[26], exp_low, low[11:0]), r12_pack(value[26], exp_high, high[11:0])};
  endfunction

  // SLAB TEST
  // Exact n = grid * 2^scale - origin in the wide accumulator; returns its sign in negative.
  function automatic void plane_numerator(input logic [7:0] grid, input int scale,
                                          input logic [26:0] origin,
                                          output logic [WideBits-1:0] magnitude,
                                          output logic negative);
    logic signed [WideBits-1:0] plane;
    logic signed [WideBits-1:0] offset;
    logic signed [WideBits-1:0] numerator;
    plane = '0;
    plane[7:0] = grid;
    plane = plane <<< (scale - SlabLsb);
    offset = '0;
    if (origin != 27'd0) begin
      offset[15:0] = origin[15:0];
      offset = offset <<< (w16_exp(origin) - SlabLsb);
      if (origin[26]) begin
        offset = -offset;
      end
    end
    numerator = plane - offset;
    negative = numerator[WideBits-1];
    magnitude = negative ? -numerator : numerator;
  endfunction

  // Entry (is_entry) or exit distance of one plane on a non-parallel axis, as a D24 value.
  function automatic num_t plane_distance(logic is_entry, logic [7:0] grid, int scale,
                                          logic [26:0] origin, logic direction_negative,
                                          logic [22:0] inv_lo, logic [22:0] inv_hi);
    logic [WideBits-1:0] magnitude;
    logic numerator_negative;
    logic quotient_negative;
    logic use_low;
    logic [31:0] numerator_mant;
    int numerator_exp;
    logic [22:0] inverse;
    logic [WideBits-1:0] product;
    logic [31:0] mant;
    int exp;

    plane_numerator(grid, scale, origin, magnitude, numerator_negative);
    if (magnitude == '0) begin
      return num_zero();
    end

    // rounding directions that move the entry down and the exit up
    quotient_negative = numerator_negative ^ direction_negative;
    use_low = is_entry ^ quotient_negative;
    round_magnitude(magnitude, SlabLsb, 16, use_low ? RoundTowardZero : RoundAway,
                    numerator_mant, numerator_exp);
    inverse = use_low ? inv_lo : inv_hi;

    product = '0;
    product[27:0] = numerator_mant[15:0] * inverse[11:0];
    round_magnitude(product, numerator_exp + r12_exp(inverse), 24,
                    use_low ? RoundTowardZero : RoundAway, mant, exp);
    return num_finite(quotient_negative, mant[23:0], exp);
  endfunction

  // Exact order of a grid plane against a W16 origin: -1, 0 or +1 for plane below, equal, above.
  function automatic int plane_versus_origin(logic [7:0] grid, int scale, logic [26:0] origin);
    logic [WideBits-1:0] magnitude;
    logic negative;
    plane_numerator(grid, scale, origin, magnitude, negative);
    if (magnitude == '0) begin
      return 0;
    end
    return negative ? -1 : 1;
  endfunction

  // One child against the rotated ray: returns {hit, e_c}. e_c is meaningful only when hit is 1.
  function automatic logic [32:0] obt_model_slab(
      logic [26:0] rot_origin_x, logic [26:0] rot_origin_y, logic [26:0] rot_origin_z,
      logic [26:0] rot_dir_x, logic [26:0] rot_dir_y, logic [26:0] rot_dir_z,
      logic [22:0] inv_lo_x, logic [22:0] inv_lo_y, logic [22:0] inv_lo_z,
      logic [22:0] inv_hi_x, logic [22:0] inv_hi_y, logic [22:0] inv_hi_z,
      logic invalid, logic [23:0] scale, logic [31:0] t_min, logic [31:0] t_max,
      logic closed, logic [47:0] child_box);
    logic [26:0] origins[3];
    logic [26:0] directions[3];
    logic [22:0] inv_low[3];
    logic [22:0] inv_high[3];
    logic [7:0] low_grid;
    logic [7:0] high_grid;
    int axis_scale;
    logic empty;
    num_t enter;
    num_t leave;
    num_t entry;
    num_t exit_distance;
    logic between;
    logic hit;
    logic excluded;

    origins[0] = rot_origin_x;
    origins[1] = rot_origin_y;
    origins[2] = rot_origin_z;
    directions[0] = rot_dir_x;
    directions[1] = rot_dir_y;
    directions[2] = rot_dir_z;
    inv_low[0] = inv_lo_x;
    inv_low[1] = inv_lo_y;
    inv_low[2] = inv_lo_z;
    inv_high[0] = inv_hi_x;
    inv_high[1] = inv_hi_y;
    inv_high[2] = inv_hi_z;

    excluded = invalid || fp32_is_nan(t_min) || fp32_is_nan(t_max);
    enter = num_from_fp32(t_min);
    leave = num_from_fp32(t_max);
    empty = 1'b0;

    for (int axis = 0; axis < 3; axis++) begin
      low_grid = child_box[8*axis+:8];
      high_grid = child_box[24+8*axis+:8];
      axis_scale = int'($signed(scale[8*axis+:8]));
      if (low_grid > high_grid) begin
        empty = 1'b1;
      end

      if (directions[axis] == 27'd0) begin
        // parallel axis
        between = plane_versus_origin(low_grid, axis_scale, origins[axis]) <= 0 &&
                 plane_versus_origin(high_grid, axis_scale, origins[axis]) >= 0;
        entry = num_infinity(between);
        exit_distance = num_infinity(!between);
      end else if (!directions[axis][26]) begin
        entry = plane_distance(1'b1, low_grid, axis_scale, origins[axis], 1'b0,
                               inv_low[axis], inv_high[axis]);
        exit_distance = plane_distance(1'b0, high_grid, axis_scale, origins[axis], 1'b0,
                                       inv_low[axis], inv_high[axis]);
      end else begin
        entry = plane_distance(1'b1, high_grid, axis_scale, origins[axis], 1'b1,
                               inv_low[axis], inv_high[axis]);
        exit_distance = plane_distance(1'b0, low_grid, axis_scale, origins[axis], 1'b1,
                                       inv_low[axis], inv_high[axis]);
      end

      if (num_less(enter, entry)) begin
        enter = entry;
      end
      if (num_less(exit_distance, leave)) begin
        leave = exit_distance;
      end
    end

    if (closed) begin
      hit = !excluded && !empty && !num_less(leave, enter);
    end else begin
      hit = !excluded && !empty && num_less(enter, leave);
    end
    return {hit, num_rd32(enter)};
  endfunction

  // RESULT
  // Numeric order key of an FP32 word that is not NaN.
  function automatic int fp32_key(logic [31:0] value);
    return value[31] ? -int'({1'b0, value[30:0]}) : int'({1'b0, value[30:0]});
  endfunction

  // Returns {hit, order, dist} from the per-child hit bits and entry distances e_c (child c in
  // bits 32c+31:32c).
  function automatic logic [63:0] obt_model_result(logic [7:0] hit, logic [255:0] entries,
                                                   logic sort_enable, logic [31:0] miss_dist);
    logic [2:0] order[8];
    logic [2:0] held;
    logic [23:0] order_bits;
    logic [31:0] nearest;
    int count;
    int position;

    for (int k = 0; k < 8; k++) begin
      order[k] = 3'(k);
    end
    if (hit == 8'd0) begin
      return {8'd0, 24'o76543210, miss_dist};
    end

    nearest = 32'd0;
    count = 0;
    for (int c = 0; c < 8; c++) begin
      if (hit[c]) begin
        if (count == 0 || fp32_key(entries[32*c+:32]) < fp32_key(nearest)) begin
          nearest = entries[32*c+:32];
        end
        count++;
      end
    end

    if (sort_enable) begin
      // stable insertion of hit children by entry distance, then the missed ones
      count = 0;
      for (int c = 0; c < 8; c++) begin
        if (hit[c]) begin
          position = count;
          while (position > 0 &&
                 fp32_key(entries[32*order[position-1]+:32]) > fp32_key(entries[32*c+:32])) begin
            order[position] = order[position-1];
            position--;
          end
          order[position] = 3'(c);
          count++;
        end
      end
      for (int c = 0; c < 8; c++) begin
        if (!hit[c]) begin
          order[count] = 3'(c);
          count++;
        end
      end
    end

    for (int k = 0; k < 8; k++) begin
      held = order[k];
      order_bits[3*k+:3] = held;
    end
    return {hit, order_bits, nearest};
  endfunction

  // FRONT END
  typedef struct packed {
    logic invalid;
    logic [2:0][26:0] rot_origin;   // W16, index 0 is x
    logic [2:0][26:0] rot_dir;      // W16
    logic [2:0][22:0] inv_lo;       // R12
    logic [2:0][22:0] inv_hi;       // R12
  } front_t;

  // Subtract, round to W16, rotate and take reciprocals for one node and ray.
  function automatic front_t obt_model_front(logic [95:0] ray_origin, logic [95:0] ray_dir,
                                             logic [95:0] node_origin, logic [71:0] rotation);
    front_t result;
    logic [31:0] difference;
    logic [26:0] value[3];
    logic [26:0] direction[3];
    logic [45:0] inverse;

    result = '0;
    for (int axis = 0; axis < 3; axis++) begin
      if (fp32_is_special(ray_origin[32*axis+:32]) || fp32_is_special(ray_dir[32*axis+:32]) ||
          fp32_is_special(node_origin[32*axis+:32])) begin
        result.invalid = 1'b1;
      end
      difference = obt_model_fp32_sub(ray_origin[32*axis+:32], node_origin[32*axis+:32]);
      if (fp32_is_special(difference)) begin
        result.invalid = 1'b1;
      end
      value[axis] = obt_model_rne16(difference);
      direction[axis] = obt_model_rne16(ray_dir[32*axis+:32]);
    end

    for (int row = 0; row < 3; row++) begin
      result.rot_origin[row] = obt_model_rotate_row(value[0], value[1], value[2],
                                                    rotation[24*row+:8], rotation[24*row+8+:8],
                                                    rotation[24*row+16+:8]);
      result.rot_dir[row] = obt_model_rotate_row(direction[0], direction[1], direction[2],
                                                 rotation[24*row+:8], rotation[24*row+8+:8],
                                                 rotation[24*row+16+:8]);
      inverse = obt_model_reciprocal(result.rot_dir[row]);
      result.inv_lo[row] = inverse[45:23];
      result.inv_hi[row] = inverse[22:0];
    end
    return result;
  endfunction

  // NODE TEST
  // Returns {hit[7:0], order[23:0], nearest[31:0]} for one node and one ray.
  function automatic logic [63:0] obt_model_test(logic [575:0] node, logic [255:0] ray,
                                                 logic closed, logic sort_enable,
                                                 logic [31:0] miss_dist);
    front_t front;
    logic [32:0] child;
    logic [7:0] hit;
    logic [255:0] entries;

    front = obt_model_front(ray[95:0], ray[191:96], node[95:0], node[167:96]);
    for (int c = 0; c < 8; c++) begin
      child = obt_model_slab(front.rot_origin[0], front.rot_origin[1], front.rot_origin[2],
                             front.rot_dir[0], front.rot_dir[1], front.rot_dir[2],
                             front.inv_lo[0], front.inv_lo[1], front.inv_lo[2],
                             front.inv_hi[0], front.inv_hi[1], front.inv_hi[2],
                             front.invalid, node[191:168], ray[223:192], ray[255:224],
                             closed, node[192+48*c+:48]);
      hit[c] = child[32];
      entries[32*c+:32] = child[31:0];
    end
    return obt_model_result(hit, entries, sort_enable, miss_dist);
  endfunction

endpackage
