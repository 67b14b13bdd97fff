// Reset distribution from the west edge to the top logic and to every tile group.
module obt_reset #(
  parameter int TILES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             logic_rst_n,    // top logic
  output logic [TILES-1:0] tile_rst_n,
  output logic             port_rst_n,     // port flops that must drop at once
  output logic             open_next       // ready flops may rise at the next edge
);

  localparam int Groups = (TILES + 1) / 2;   // one copy per pair of tiles

  logic              west_q;
  logic              logic_q;
  logic [Groups-1:0] group_q;

  always_ff @(posedge clk) begin
    west_q <= rst_n;
    logic_q <= west_q;
    for (int g = 0; g < Groups; g++) begin
      group_q[g] <= west_q;
    end
  end

  assign logic_rst_n = logic_q;
  assign port_rst_n = rst_n;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign tile_rst_n[t] = group_q[t / 2];
  end

  // The pin term drops every ready in the cycle after reset is first seen, and the copies hold them low
  // until reset has left every tile.
  assign open_next = rst_n && west_q && logic_q && (&group_q);

endmodule
