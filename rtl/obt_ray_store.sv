// Ray store holding six rays in flops, written one 64-bit beat at a time.
module obt_ray_store
  import obt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ray_valid,
  input  logic [2:0]  ray_slot,
  input  logic [1:0]  ray_beat,
  input  logic [63:0] ray_data,
  output logic        ray_done,

  input  logic [2:0]  front_slot,
  output logic [95:0] front_origin,
  output logic [95:0] front_dir,

  input  logic [2:0]  slab_slot,
  output logic [31:0] slab_t_min,
  output logic [31:0] slab_t_max
);

  logic [RayBits-1:0] ray_q [SlotsPerTile];

  // SLOTS
  // Each beat of each slot has its own gate, so a beat write needs no hold mux.
  for (genvar slot = 0; slot < SlotsPerTile; slot++) begin : g_slot
    for (genvar beat = 0; beat < 4; beat++) begin : g_beat
      logic        write_enable;
      logic        beat_clk;
      logic [63:0] data_q;

      assign write_enable = ray_valid && ray_slot == slot && ray_beat == beat;

      obt_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        data_q <= ray_data;
      end
    end

    assign ray_q[slot] = {g_beat[3].data_q, g_beat[2].data_q, g_beat[1].data_q, g_beat[0].data_q};
  end

  // DONE PULSE
  always_ff @(posedge clk) begin
    if (!rst_n)
      ray_done <= 1'b0;
    else
      ray_done <= ray_valid && ray_beat == 2'd3;
  end

  // READ PORTS
  assign front_origin = ray_q[front_slot][RayOriginLsb +: 96];
  assign front_dir = ray_q[front_slot][RayDirLsb +: 96];
  assign slab_t_min = ray_q[slab_slot][RayTminLsb +: 32];
  assign slab_t_max = ray_q[slab_slot][RayTmaxLsb +: 32];

endmodule
