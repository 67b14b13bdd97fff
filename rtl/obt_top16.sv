// Box tester with sixteen tiles, hardened under a name of its own beside the twelve-tile block.
module obt_top16 (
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

  obt_top #(
    .TILES (16)
  ) u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .node0_valid (node0_valid),
    .node0_ready (node0_ready),
    .node0_tag   (node0_tag),
    .node0_data  (node0_data),
    .node1_valid (node1_valid),
    .node1_ready (node1_ready),
    .node1_tag   (node1_tag),
    .node1_data  (node1_data),
    .ray_valid   (ray_valid),
    .ray_ready   (ray_ready),
    .ray_config  (ray_config),
    .ray_tag     (ray_tag),
    .ray_data    (ray_data),
    .res0_valid  (res0_valid),
    .res0_ready  (res0_ready),
    .res0_tag    (res0_tag),
    .res0_hit    (res0_hit),
    .res0_order  (res0_order),
    .res0_dist   (res0_dist),
    .res1_valid  (res1_valid),
    .res1_ready  (res1_ready),
    .res1_tag    (res1_tag),
    .res1_hit    (res1_hit),
    .res1_order  (res1_order),
    .res1_dist   (res1_dist),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
