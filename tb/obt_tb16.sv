// Top-level bench of the sixteen-tile box tester, obt_top16. The design keeps its own parameters; only the
// bench is told the tile count.

module obt_tb16;

  logic         clk;
  logic         rst_n;
  logic         node0_valid;
  logic         node0_ready;
  logic [6:0]   node0_tag;
  logic [575:0] node0_data;
  logic         node1_valid;
  logic         node1_ready;
  logic [6:0]   node1_tag;
  logic [575:0] node1_data;
  logic         ray_valid;
  logic         ray_ready;
  logic         ray_config;
  logic [6:0]   ray_tag;
  logic [255:0] ray_data;
  logic         res0_valid;
  logic         res0_ready;
  logic [6:0]   res0_tag;
  logic [7:0]   res0_hit;
  logic [23:0]  res0_order;
  logic [31:0]  res0_dist;
  logic         res1_valid;
  logic         res1_ready;
  logic [6:0]   res1_tag;
  logic [7:0]   res1_hit;
  logic [23:0]  res1_order;
  logic [31:0]  res1_dist;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  obt_top16 dut (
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

  obt_bench #(
    .TILES (16)
  ) bench (.*);

  // SCAN OUTPUT IN FUNCTION MODE
  // The RTL drives no function data onto scan_out, so with scan_en low the port must hold its value. The
  // check runs on the RTL alone, because in the stitched netlist each bit follows the last flop of its chain.
  // The sign-off runs this bench on that netlist as well, with the design's plusargs, so the check waits for
  // +scan_hold, which tests/run_tiles16.sh gives to each of its runs on the RTL.
  logic [31:0] scan_out_seen;
  bit          scan_out_started = 1'b0;
  bit          scan_hold;

  initial scan_hold = $test$plusargs("scan_hold");

  always @(posedge clk) begin
    if (scan_hold && scan_en === 1'b0) begin
      if (scan_out_started && scan_out !== scan_out_seen)
        bench.fail($sformatf("scan_out changed from %h to %h with scan_en low", scan_out_seen, scan_out));
      scan_out_seen = scan_out;
      scan_out_started = 1'b1;
    end
  end

endmodule
