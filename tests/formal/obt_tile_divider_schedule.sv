// Property harness of obt_tile, function mode (scan_en low), from reset.
// Each of the three dividers gets what obt_reciprocal_inexact.sv assumes: at every finish, a first
// three cycles before, steps in each of those three cycles, no first in the two after it, and no load
// of the direction register that feeds the divisor in those three cycles. The tile starts a node only
// when no start lies in the seven cycles before, which gives this (three would not). The start
// queue's head and the result queue's space are cut free, so the proof holds whatever they do, and the
// RTL's own assertions are left out of it.
module obt_tile_divider_schedule
  import obt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          scan_in,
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
  input  logic [31:0]         cfg_miss,
  input  logic                cfg_closed,
  input  logic                cfg_sort,
  input  logic                res_ready
);

  logic [1:0]  scan_out;
  logic        ray_done;
  logic        slot_done;
  logic [2:0]  slot_done_slot;
  logic        res_valid;
  logic [2:0]  res_slot;
  logic [7:0]  res_hit;
  logic [23:0] res_order;
  logic [31:0] res_dist;

  obt_tile u_tile (
    .clk, .rst_n, .scan_en(1'b0), .scan_in, .scan_out, .take0, .node0_slot, .node0_data, .take1,
    .node1_slot, .node1_data, .ray_valid, .ray_slot, .ray_beat, .ray_data, .ray_done, .cfg_miss,
    .cfg_closed, .cfg_sort, .slot_done, .slot_done_slot, .res_valid, .res_ready, .res_slot, .res_hit,
    .res_order, .res_dist
  );

  // The first clock edge resets the tile.
  logic init_q = 1'b1;

  always @(posedge clk) begin
    init_q <= 1'b0;
  end

  always_comb begin
    if (init_q)
      assume (!rst_n);
  end

  // Each divider's enables, and the clock-gate enable of the direction register that feeds it, as
  // the RTL drives them. A gate samples its enable while the clock is low, so a register loads at the
  // end of each cycle in which its enable is high.
  logic [2:0] first;
  logic [2:0] step;
  logic [2:0] finish;
  logic [2:0] load;

  for (genvar a = 0; a < 3; a++) begin : g_enables
    assign first[a] = u_tile.u_front.g_reciprocal[a].u_reciprocal.first;
    assign step[a] = u_tile.u_front.g_reciprocal[a].u_reciprocal.step_enable;
    assign finish[a] = u_tile.u_front.g_reciprocal[a].u_reciprocal.finish_enable;
  end

  assign load[0] = u_tile.u_front.u_dir_x_gate.enable;
  assign load[1] = u_tile.u_front.u_dir_y_gate.enable;
  assign load[2] = u_tile.u_front.u_dir_z_gate.enable;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic [2:0] first_q = 3'b0;   // [k-1] is the value k cycles ago
    logic [2:0] step_q = 3'b0;
    logic [2:0] load_q = 3'b0;

    always @(posedge clk) begin
      first_q <= {first_q[1:0], first[a]};
      step_q <= {step_q[1:0], step[a]};
      load_q <= {load_q[1:0], load[a]};
    end

    // The history must hold three cycles since reset before a finish can be judged; none comes
    // sooner, since a finish follows its start by at least seven cycles.
    always @(posedge clk) begin
      if (!init_q && finish[a])
        assert (first_q == 3'b100 && step_q == 3'b111 && load_q == 3'b000);
      // Not vacuous: a finish is reached.
      cover (!init_q && finish[a]);
    end
  end

endmodule
