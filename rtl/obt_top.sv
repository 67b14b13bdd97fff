// Top level of the box tester: node and ray intake, dispatch to the tiles, result collection.
module obt_top #(
  parameter int TILES = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // NODE PORT 0
  input  logic         node0_valid,
  output logic         node0_ready,
  input  logic [6:0]   node0_tag,
  input  logic [575:0] node0_data,

  // NODE PORT 1
  input  logic         node1_valid,
  output logic         node1_ready,
  input  logic [6:0]   node1_tag,
  input  logic [575:0] node1_data,

  // RAY PORT
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic         ray_config,
  input  logic [6:0]   ray_tag,
  input  logic [255:0] ray_data,

  // RESULT PORT 0 (tiles 0 to 7)
  output logic         res0_valid,
  input  logic         res0_ready,
  output logic [6:0]   res0_tag,
  output logic [7:0]   res0_hit,
  output logic [23:0]  res0_order,
  output logic [31:0]  res0_dist,

  // RESULT PORT 1 (tiles 8 to 15)
  output logic         res1_valid,
  input  logic         res1_ready,
  output logic [6:0]   res1_tag,
  output logic [7:0]   res1_hit,
  output logic [23:0]  res1_order,
  output logic [31:0]  res1_dist,

  // SCAN
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  localparam int Leaves0 = (TILES < 8) ? TILES : 8;
  localparam int Leaves1 = (TILES > 8) ? TILES - 8 : 0;
  localparam int BusGroups = (TILES + 3) / 4;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // RESET
  logic             logic_rst_n;
  logic [TILES-1:0] tile_rst_n;
  logic             port_rst_n;
  logic             open_next;

  obt_reset #(
    .TILES (TILES)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .logic_rst_n (logic_rst_n),
    .tile_rst_n  (tile_rst_n),
    .port_rst_n  (port_rst_n),
    .open_next   (open_next)
  );

  // NODE INTAKE
  logic         node_accept_next;
  logic         mark_new;
  logic         marks_clear;
  logic [1:0]   count0;
  logic [1:0]   count1;
  logic         push0;
  logic         push1;
  logic         pop0;
  logic         pop1;
  logic [1:0]   entry0_valid;
  logic [6:0]   entry0_tag [2];
  logic [1:0]   entry0_mark;
  logic [1:0]   head0_older;
  logic         head0_reserved;
  logic [TILES-1:0] head0_tile;
  logic [BusGroups-1:0] head0_group;
  logic [5:0]   head0_slot;
  logic [575:0] head0_data;
  logic [1:0]   entry1_valid;
  logic [6:0]   entry1_tag [2];
  logic [1:0]   entry1_mark;
  logic [1:0]   head1_older;
  logic         head1_reserved;
  logic [TILES-1:0] head1_tile;
  logic [BusGroups-1:0] head1_group;
  logic [5:0]   head1_slot;
  logic [575:0] head1_data;

  obt_node_intake #(
    .PORT  (0),
    .TILES (TILES)
  ) u_intake0 (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .in_valid    (node0_valid),
    .in_ready    (node0_ready),
    .in_tag      (node0_tag),
    .in_data     (node0_data),
    .accept_next (node_accept_next),
    .mark_new    (mark_new),
    .marks_clear (marks_clear),
    .other_count (count1),
    .other_push  (push1),
    .other_pop   (pop1),
    .count       (count0),
    .push        (push0),
    .entry_valid (entry0_valid),
    .entry_tag   (entry0_tag),
    .entry_mark  (entry0_mark),
    .head_older  (head0_older),
    .head_reserved (head0_reserved),
    .head_tile   (head0_tile),
    .head_group  (head0_group),
    .head_slot   (head0_slot),
    .head_data   (head0_data),
    .pop         (pop0)
  );

  obt_node_intake #(
    .PORT  (1),
    .TILES (TILES)
  ) u_intake1 (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .in_valid    (node1_valid),
    .in_ready    (node1_ready),
    .in_tag      (node1_tag),
    .in_data     (node1_data),
    .accept_next (node_accept_next),
    .mark_new    (mark_new),
    .marks_clear (marks_clear),
    .other_count (count0),
    .other_push  (push0),
    .other_pop   (pop0),
    .count       (count1),
    .push        (push1),
    .entry_valid (entry1_valid),
    .entry_tag   (entry1_tag),
    .entry_mark  (entry1_mark),
    .head_older  (head1_older),
    .head_reserved (head1_reserved),
    .head_tile   (head1_tile),
    .head_group  (head1_group),
    .head_slot   (head1_slot),
    .head_data   (head1_data),
    .pop         (pop1)
  );

  // DISPATCH
  logic             load_pending;
  logic             config_pending;
  logic [6:0]       packet_tag;
  logic [1:0]       responder_ready;
  logic [1:0]       responder_push;
  logic [6:0]       responder_tag [2];
  logic [TILES-1:0] take0;
  logic [2:0]       bus0_slot [BusGroups];
  logic [575:0]     bus0_data [BusGroups];
  logic [TILES-1:0] take1;
  logic [2:0]       bus1_slot [BusGroups];
  logic [575:0]     bus1_data [BusGroups];
  logic [TILES-1:0] slot_done;
  logic [2:0]       slot_done_slot [TILES];
  logic [127:0]     busy_by_tag;
  logic             busy_any;

  obt_dispatch #(
    .TILES (TILES)
  ) u_dispatch (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .head0_valid     (entry0_valid[0]),
    .head0_mark      (entry0_mark[0]),
    .entry0_tag      (entry0_tag),
    .head0_older     (head0_older),
    .head0_reserved  (head0_reserved),
    .head0_tile      (head0_tile),
    .head0_group     (head0_group),
    .head0_slot      (head0_slot),
    .head0_data      (head0_data),
    .pop0            (pop0),
    .head1_valid     (entry1_valid[0]),
    .head1_mark      (entry1_mark[0]),
    .entry1_tag      (entry1_tag),
    .head1_older     (head1_older),
    .head1_reserved  (head1_reserved),
    .head1_tile      (head1_tile),
    .head1_group     (head1_group),
    .head1_slot      (head1_slot),
    .head1_data      (head1_data),
    .pop1            (pop1),
    .load_pending    (load_pending),
    .config_pending  (config_pending),
    .packet_tag      (packet_tag),
    .responder_ready (responder_ready),
    .responder_push  (responder_push),
    .responder_tag   (responder_tag),
    .take0           (take0),
    .node0_slot      (bus0_slot),
    .node0_data      (bus0_data),
    .take1           (take1),
    .node1_slot      (bus1_slot),
    .node1_data      (bus1_data),
    .slot_done       (slot_done),
    .slot_done_slot  (slot_done_slot),
    .busy_by_tag     (busy_by_tag),
    .busy_any        (busy_any)
  );

  // RAY PORT
  logic [6:0]       skid_tag [4];
  logic             responders_empty;
  logic             config_apply;
  logic [33:0]      config_data;
  logic [TILES-1:0] ray_bus_valid;
  logic [2:0]       ray_bus_slot;
  logic [1:0]       ray_bus_beat;
  logic [63:0]      ray_bus_data;
  logic [TILES-1:0] ray_done;

  assign skid_tag[0] = entry0_tag[0];
  assign skid_tag[1] = entry0_tag[1];
  assign skid_tag[2] = entry1_tag[0];
  assign skid_tag[3] = entry1_tag[1];

  obt_ray_port #(
    .TILES (TILES)
  ) u_ray_port (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .scan_en          (scan_en),
    .open_next        (open_next),
    .ray_valid        (ray_valid),
    .ray_ready        (ray_ready),
    .ray_config       (ray_config),
    .ray_tag          (ray_tag),
    .ray_data         (ray_data),
    .entry_valid      ({entry1_valid, entry0_valid}),
    .entry_tag        (skid_tag),
    .entry_mark       ({entry1_mark, entry0_mark}),
    .busy_by_tag      (busy_by_tag),
    .busy_any         (busy_any),
    .responders_empty (responders_empty),
    .load_pending     (load_pending),
    .config_pending   (config_pending),
    .packet_tag       (packet_tag),
    .mark_new         (mark_new),
    .marks_clear      (marks_clear),
    .node_accept_next (node_accept_next),
    .config_apply     (config_apply),
    .config_data      (config_data),
    .bus_valid        (ray_bus_valid),
    .bus_slot         (ray_bus_slot),
    .bus_beat         (ray_bus_beat),
    .bus_data         (ray_bus_data),
    .ray_done         (ray_done)
  );

  // CONFIGURATION
  logic [31:0] cfg_miss;
  logic        cfg_closed;
  logic        cfg_sort;

  obt_config u_config (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .apply       (config_apply),
    .packet      (config_data),
    .miss_dist   (cfg_miss),
    .closed      (cfg_closed),
    .sort_enable (cfg_sort)
  );

  // TILES
  logic [7:0]  tile_valid [2];
  logic [7:0]  tile_ready [2];
  logic [2:0]  tile_slot [2][8];
  logic [63:0] tile_result [2][8];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [7:0]  res_hit;
    logic [23:0] res_order;
    logic [31:0] res_dist;

    obt_tile u_tile (
      .clk            (clk),
      .rst_n          (tile_rst_n[t]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[2 * t +: 2]),
      .scan_out       (),
      .take0          (take0[t]),
      .node0_slot     (bus0_slot[t / 4]),
      .node0_data     (bus0_data[t / 4]),
      .take1          (take1[t]),
      .node1_slot     (bus1_slot[t / 4]),
      .node1_data     (bus1_data[t / 4]),
      .ray_valid      (ray_bus_valid[t]),
      .ray_slot       (ray_bus_slot),
      .ray_beat       (ray_bus_beat),
      .ray_data       (ray_bus_data),
      .ray_done       (ray_done[t]),
      .cfg_miss       (cfg_miss),
      .cfg_closed     (cfg_closed),
      .cfg_sort       (cfg_sort),
      .slot_done      (slot_done[t]),
      .slot_done_slot (slot_done_slot[t]),
      .res_valid      (tile_valid[t / 8][t % 8]),
      .res_ready      (tile_ready[t / 8][t % 8]),
      .res_slot       (tile_slot[t / 8][t % 8]),
      .res_hit        (res_hit),
      .res_order      (res_order),
      .res_dist       (res_dist)
    );

    assign tile_result[t / 8][t % 8] = {res_hit, res_order, res_dist};
  end

  for (genvar t = TILES; t < 16; t++) begin : g_no_tile
    assign tile_valid[t / 8][t % 8] = 1'b0;
    assign tile_slot[t / 8][t % 8] = 3'd0;
    assign tile_result[t / 8][t % 8] = 64'd0;
  end

  // RESPONDERS AND RESULT MERGE
  logic [1:0]  responder_empty;
  logic [1:0]  answer_valid;
  logic [1:0]  answer_ready;
  logic [6:0]  answer_tag [2];
  logic [63:0] answer_result [2];

  assign responders_empty = &responder_empty;

  for (genvar g = 0; g < 2; g++) begin : g_group
    logic [7:0]  answer_hit;
    logic [23:0] answer_order;
    logic [31:0] answer_dist;

    obt_responder u_responder (
      .clk       (clk),
      .rst_n     (logic_rst_n),
      .scan_en   (scan_en),
      .push      (responder_push[g]),
      .ready     (responder_ready[g]),
      .push_tag  (responder_tag[g]),
      .empty     (responder_empty[g]),
      .miss_dist (cfg_miss),
      .res_valid (answer_valid[g]),
      .res_ready (answer_ready[g]),
      .res_tag   (answer_tag[g]),
      .res_hit   (answer_hit),
      .res_order (answer_order),
      .res_dist  (answer_dist)
    );

    assign answer_result[g] = {answer_hit, answer_order, answer_dist};
  end

  obt_result_merge #(
    .GROUP  (0),
    .LEAVES (Leaves0)
  ) u_merge0 (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .tile_valid       (tile_valid[0]),
    .tile_ready       (tile_ready[0]),
    .tile_slot        (tile_slot[0]),
    .tile_result      (tile_result[0]),
    .responder_valid  (answer_valid[0]),
    .responder_ready  (answer_ready[0]),
    .responder_tag    (answer_tag[0][5:0]),
    .responder_result (answer_result[0]),
    .res_valid        (res0_valid),
    .res_ready        (res0_ready),
    .res_tag          (res0_tag),
    .res_hit          (res0_hit),
    .res_order        (res0_order),
    .res_dist         (res0_dist)
  );

  obt_result_merge #(
    .GROUP  (1),
    .LEAVES (Leaves1)
  ) u_merge1 (
    .clk              (clk),
    .rst_n            (logic_rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .tile_valid       (tile_valid[1]),
    .tile_ready       (tile_ready[1]),
    .tile_slot        (tile_slot[1]),
    .tile_result      (tile_result[1]),
    .responder_valid  (answer_valid[1]),
    .responder_ready  (answer_ready[1]),
    .responder_tag    (answer_tag[1][5:0]),
    .responder_result (answer_result[1]),
    .res_valid        (res1_valid),
    .res_ready        (res1_ready),
    .res_tag          (res1_tag),
    .res_hit          (res1_hit),
    .res_order        (res1_order),
    .res_dist         (res1_dist)
  );

endmodule
