// Result merge tree of one tile group, with the reserved-tag responder at its last level.
module obt_result_merge #(
  parameter int GROUP = 0,
  parameter int LEAVES = 8          // tiles in this group, 0 to 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,   // output stage, cleared from the first reset cycle
  input  logic        scan_en,

  // TILES
  input  logic [7:0]  tile_valid,
  output logic [7:0]  tile_ready,
  input  logic [2:0]  tile_slot [8],
  input  logic [63:0] tile_result [8],   // hit, order, dist

  // RESPONDER
  input  logic        responder_valid,
  output logic        responder_ready,
  input  logic [5:0]  responder_tag,   // group bit left off
  input  logic [63:0] responder_result,

  // RESULT PORT
  output logic        res_valid,
  input  logic        res_ready,
  output logic [6:0]  res_tag,
  output logic [7:0]  res_hit,
  output logic [23:0] res_order,
  output logic [31:0] res_dist
);

  localparam int Level1 = (LEAVES + 1) / 2;
  localparam int Level2 = (Level1 + 1) / 2;
  localparam int Level3Inputs = Level2 + 1;

  // Every level appends the index of the input it took, so the tile number is built up bit by bit.
  localparam int Width1 = 1 + 3 + 64;
  localparam int Width2 = 1 + Width1;
  localparam int Width3 = 1 + Width2;

  logic [3:0]        level1_valid;
  logic [3:0]        level1_ready;
  logic [Width1-1:0] level1_data [4];
  logic [1:0]        level2_valid;
  logic [1:0]        level2_ready;
  logic [Width2-1:0] level2_data [2];

  // LEVEL 1 (tile pairs)
  for (genvar k = 0; k < Level1; k++) begin : g_level1
    localparam int Inputs = (2 * k + 1 < LEAVES) ? 2 : 1;

    logic [Inputs-1:0] in_valid;
    logic [Inputs-1:0] in_ready;
    logic [Width1-1:0] in_data [Inputs];

    for (genvar m = 0; m < Inputs; m++) begin : g_input
      assign in_valid[m] = tile_valid[2 * k + m];
      assign tile_ready[2 * k + m] = in_ready[m];
      assign in_data[m] = {1'(m), tile_slot[2 * k + m], tile_result[2 * k + m]};
    end

    obt_merge_node #(
      .INPUTS (Inputs),
      .WIDTH  (Width1)
    ) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid),
      .in_ready  (in_ready),
      .in_data   (in_data),
      .out_valid (level1_valid[k]),
      .out_ready (level1_ready[k]),
      .out_data  (level1_data[k])
    );
  end

  for (genvar t = LEAVES; t < 8; t++) begin : g_no_tile
    assign tile_ready[t] = 1'b0;
  end

  // LEVEL 2 (pairs of level 1)
  for (genvar j = 0; j < Level2; j++) begin : g_level2
    localparam int Inputs = (2 * j + 1 < Level1) ? 2 : 1;

    logic [Inputs-1:0] in_valid;
    logic [Inputs-1:0] in_ready;
    logic [Width2-1:0] in_data [Inputs];

    for (genvar m = 0; m < Inputs; m++) begin : g_input
      assign in_valid[m] = level1_valid[2 * j + m];
      assign level1_ready[2 * j + m] = in_ready[m];
      assign in_data[m] = {1'(m), level1_data[2 * j + m]};
    end

    obt_merge_node #(
      .INPUTS (Inputs),
      .WIDTH  (Width2)
    ) u_node (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid),
      .in_ready  (in_ready),
      .in_data   (in_data),
      .out_valid (level2_valid[j]),
      .out_ready (level2_ready[j]),
      .out_data  (level2_data[j])
    );
  end

  // LEVEL 3 (level 2 and the responder)
  logic [Level3Inputs-1:0] level3_in_valid;
  logic [Level3Inputs-1:0] level3_in_ready;
  logic [Width3-1:0]       level3_in_data [Level3Inputs];
  logic                    level3_valid;
  logic                    level3_ready;
  logic [Width3-1:0]       level3_data;

  for (genvar j = 0; j < Level2; j++) begin : g_level3_input
    assign level3_in_valid[j] = level2_valid[j];
    assign level2_ready[j] = level3_in_ready[j];
    assign level3_in_data[j] = {1'(j), level2_data[j]};
  end

  assign level3_in_valid[Level2] = responder_valid;
  assign responder_ready = level3_in_ready[Level2];
  assign level3_in_data[Level2] = {responder_tag, responder_result};

  obt_merge_node #(
    .INPUTS (Level3Inputs),
    .WIDTH  (Width3)
  ) u_level3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (level3_in_valid),
    .in_ready  (level3_in_ready),
    .in_data   (level3_in_data),
    .out_valid (level3_valid),
    .out_ready (level3_ready),
    .out_data  (level3_data)
  );

  // OUTPUT STAGE
  logic [Width3-1:0] out_data;

  obt_skid2 #(
    .WIDTH (Width3)
  ) u_output (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (level3_valid),
    .in_ready  (level3_ready),
    .in_data   (level3_data),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (out_data)
  );

  assign res_tag = {1'(GROUP), out_data[69:64]};
  assign res_hit = out_data[63:56];
  assign res_order = out_data[55:32];
  assign res_dist = out_data[31:0];

endmodule
