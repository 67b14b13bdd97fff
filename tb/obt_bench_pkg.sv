// Records and number helpers shared by the top-level benches.
package obt_bench_pkg;

  // RECORDS
  typedef struct packed {
    logic [7:0]  hit;
    logic [23:0] order;
    logic [31:0] distance;
  } result_t;   // same layout as the reference model's return value

  typedef struct packed {
    int           id;
    int           wait_id;        // -1 when the item waits for no other item
    int           wait_gap;
    int           at_cycle;
    logic         config_packet;
    logic [6:0]   tag;
    logic [575:0] data;           // node, or ray data in bits 255:0
  } item_t;

  typedef struct packed {
    int          id;
    int          accept_cycle;
    logic        port;
    logic        reserved;
    logic        unloaded;     // slot not loaded since reset, answer unspecified
    result_t     result;
  } expect_t;

  localparam logic [23:0] Identity = 24'o76543210;
  localparam logic [31:0] PlusInf = 32'h7F80_0000;
  localparam logic [31:0] MinusInf = 32'hFF80_0000;
  localparam logic [31:0] QuietNan = 32'h7FC0_0000;

  // FP32 CONVERSION
  function automatic logic [31:0] fp32(real value);
    logic [63:0] bits;
    int exponent;
    bits = $realtobits(value);
    if (value == 0.0)
      return 32'h0;
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (exponent <= 0)
      return {bits[63], 31'h0};
    if (exponent >= 255)
      return {bits[63], 8'hFF, 23'h0};
    return {bits[63], exponent[7:0], bits[51:29]};
  endfunction

  // Subnormals, infinities and NaN read as zero, which only steers stimulus.
  function automatic real fp32_value(logic [31:0] bits);
    logic [10:0] exponent;
    if (bits[30:23] == 8'h00 || bits[30:23] == 8'hFF)
      return 0.0;
    exponent = 11'(int'(bits[30:23]) - 127 + 1023);
    return $bitstoreal({bits[31], exponent, bits[22:0], 29'h0});
  endfunction

  function automatic real power2(int exponent);
    real value;
    value = 1.0;
    if (exponent >= 0)
      repeat (exponent) value = value * 2.0;
    else
      repeat (-exponent) value = value / 2.0;
    return value;
  endfunction

  // REFERENCE MODEL
  // Every node test goes through this one call, because the simulator expands a function at each call site
  // and the model is large. Class methods are compiled once.
  class reference;
    static function result_t test(logic [575:0] node, logic [255:0] ray, logic closed, logic sort,
                                  logic [31:0] miss);
      return result_t'(obt_model_pkg::obt_model_test(node, ray, closed, sort, miss));
    endfunction
  endclass

  // STIMULUS BUILDERS
  // Kept in a class, whose methods are compiled once, for the same reason as the model call above.
  class stimulus;
    static logic [63:0] rng = 64'h1;

    static function void start(int seed);
      rng = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h2545_F491};
      if (rng == 0)
        rng = 64'h1;
    endfunction

    static function logic [31:0] rand32();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 7);
      rng = rng ^ (rng << 17);
      return rng[31:0] ^ rng[63:32];
    endfunction

    static function int rand_range(int low, int high);
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    static function real rand_real(real low, real high);
      return low + (high - low) * (real'(rand32()) / 4294967296.0);
    endfunction

    static function bit chance(int percent);
      return rand_range(0, 99) < percent;
    endfunction

    static function logic [255:0] make_ray(bit special);
      real origin [3];
      real direction [3];
      logic [31:0] word [8];
      for (int a = 0; a < 3; a++) begin
        origin[a] = rand_real(-64.0, 64.0);
        direction[a] = chance(12) ? 0.0 : rand_real(-1.0, 1.0);
      end
      if (direction[0] == 0.0 && direction[1] == 0.0 && direction[2] == 0.0)
        direction[rand_range(0, 2)] = -0.75;
      for (int a = 0; a < 3; a++) begin
        word[a] = fp32(origin[a]);
        word[3 + a] = fp32(direction[a]);
      end
      word[6] = chance(75) ? 32'h0 : fp32(rand_real(0.0, 4.0));
      word[7] = chance(50) ? PlusInf : fp32(rand_real(20.0, 4000.0));
      if (special) begin
        case (rand_range(0, 9))
          0: word[rand_range(0, 5)] = PlusInf;
          1: word[rand_range(0, 5)] = MinusInf;
          2: word[rand_range(0, 7)] = QuietNan | rand32() & 32'h003F_FFFF;
          3: word[6] = fp32(rand_real(100.0, 200.0));
          4: word[7] = fp32(rand_real(0.0, 1.0));
          5: word[rand_range(0, 5)] = rand32() & 32'h807F_FFFF;
          6: word[3 + rand_range(0, 2)] = 32'h8000_0000;
          7: word[6] = MinusInf;
          8: word[rand_range(0, 2)] = rand32() | 32'h7000_0000;
          default: word[3 + rand_range(0, 2)] = rand32() & 32'h8FFF_FFFF;
        endcase
      end
      return {word[7], word[6], word[5], word[4], word[3], word[2], word[1], word[0]};
    endfunction

    // The node is placed so that the ray passes through its grid and most children lie along it.
    static function logic [575:0] make_node(logic [255:0] ray, bit special);
      logic [575:0] node;
      real ray_origin [3];
      real ray_dir [3];
      real matrix [3][3];
      int  entry [3][3];
      int  scale [3];
      real step [3];
      real target [3];
      real diff [3];
      real rot_dir [3];
      real det;
      real along;
      int  kind;
      int  low;
      int  high;
      int  centre;

      for (int a = 0; a < 3; a++) begin
        ray_origin[a] = fp32_value(ray[32 * a +: 32]);
        ray_dir[a] = fp32_value(ray[96 + 32 * a +: 32]);
        scale[a] = rand_range(-3, 1);
        step[a] = power2(scale[a]);
        target[a] = rand_real(0.0, 255.0) * step[a];
      end

      kind = rand_range(0, 7);
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          if (kind < 4)
            entry[i][j] = (i == j) ? 127 : rand_range(-6, 6);
          else if (kind < 6)
            entry[i][j] = (i == j) ? -128 : 0;
          else if (kind == 6)
            entry[i][j] = (j == (i + 1) % 3) ? (chance(50) ? 127 : -128) : 0;
          else
            entry[i][j] = rand_range(-128, 127);
          matrix[i][j] = real'(entry[i][j]) / 128.0;
        end
      end

      // Solve matrix * diff = target by Cramer's rule
      det = matrix[0][0] * (matrix[1][1] * matrix[2][2] - matrix[1][2] * matrix[2][1])
          - matrix[0][1] * (matrix[1][0] * matrix[2][2] - matrix[1][2] * matrix[2][0])
          + matrix[0][2] * (matrix[1][0] * matrix[2][1] - matrix[1][1] * matrix[2][0]);
      if (det > 0.05 || det < -0.05) begin
        for (int k = 0; k < 3; k++) begin
          real swapped [3][3];
          for (int i = 0; i < 3; i++)
            for (int j = 0; j < 3; j++)
              swapped[i][j] = (j == k) ? target[i] : matrix[i][j];
          diff[k] = (swapped[0][0] * (swapped[1][1] * swapped[2][2] - swapped[1][2] * swapped[2][1])
                   - swapped[0][1] * (swapped[1][0] * swapped[2][2] - swapped[1][2] * swapped[2][0])
                   + swapped[0][2] * (swapped[1][0] * swapped[2][1] - swapped[1][1] * swapped[2][0])) / det;
        end
      end else begin
        for (int a = 0; a < 3; a++)
          diff[a] = target[a];
      end

      for (int i = 0; i < 3; i++)
        rot_dir[i] = matrix[i][0] * ray_dir[0] + matrix[i][1] * ray_dir[1] + matrix[i][2] * ray_dir[2];

      node = '0;
      for (int a = 0; a < 3; a++) begin
        node[32 * a +: 32] = fp32(ray_origin[a] - diff[a]);
        node[168 + 8 * a +: 8] = 8'(scale[a]);
      end
      for (int i = 0; i < 3; i++)
        for (int j = 0; j < 3; j++)
          node[96 + 8 * (3 * i + j) +: 8] = 8'(entry[i][j]);

      // Children
      for (int c = 0; c < 8; c++) begin
        int choice;
        choice = rand_range(0, 99);
        along = rand_real(0.0, 300.0);
        for (int a = 0; a < 3; a++) begin
          if (choice < 72) begin
            centre = $rtoi((target[a] + along * rot_dir[a]) / step[a]);
            if (centre < 0 || centre > 255)
              centre = rand_range(0, 255);
            low = centre - rand_range(0, 12);
            high = centre + rand_range(0, 12);
          end else begin
            low = rand_range(0, 255);
            high = low + rand_range(0, 60);
          end
          if (low < 0)
            low = 0;
          if (high > 255)
            high = 255;
          if (choice >= 92 && a == c % 3) begin
            high = low;
            low = low + 1;
          end
          if (choice >= 88 && choice < 92 && a == c % 3)
            high = low;
          if (low > 255)
            low = 255;
          node[192 + 48 * c + 8 * a +: 8] = 8'(low);
          node[192 + 48 * c + 24 + 8 * a +: 8] = 8'(high);
        end
      end

      if (special) begin
        case (rand_range(0, 5))
          0: node[32 * rand_range(0, 2) +: 32] = PlusInf;
          1: node[32 * rand_range(0, 2) +: 32] = QuietNan;
          2: node[32 * rand_range(0, 2) +: 32] = rand32() & 32'h807F_FFFF;
          3: node[32 * rand_range(0, 2) +: 32] = rand32() | 32'h7F00_0000;
          4: node[168 +: 24] = {rand32()}[23:0];
          default: node[575:192] = {12{rand32()}};
        endcase
      end
      return node;
    endfunction
  endclass

  // TAGS
  function automatic logic [6:0] make_tag(int tile, int slot);
    return {tile[3:0], slot[2:0]};
  endfunction

  function automatic string tag_name(logic [6:0] tag);
    return $sformatf("%0d.%0d", tag[6:3], tag[2:0]);
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("hit=%02h order=%06h dist=%08h", result.hit, result.order, result.distance);
  endfunction

endpackage
