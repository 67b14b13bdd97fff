// Round-robin merge of up to a few result streams into one two-entry skid buffer.
module obt_merge_node #(
  parameter int INPUTS = 2,
  parameter int WIDTH = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [INPUTS-1:0] in_valid,
  output logic [INPUTS-1:0] in_ready,
  input  logic [WIDTH-1:0]  in_data [INPUTS],

  output logic              out_valid,
  input  logic              out_ready,
  output logic [WIDTH-1:0]  out_data
);

  localparam int IndexBits = (INPUTS > 2) ? 2 : 1;   // up to four inputs

  logic [IndexBits-1:0] last_q;
  logic [INPUTS-1:0]    grant;
  logic [WIDTH-1:0]     chosen;
  logic [IndexBits-1:0] chosen_index;
  logic                 any_valid;
  logic                 skid_ready;

  // ARBITER
  // The first valid input above the last winner has priority, then the first from the bottom.
  always_comb begin
    logic found;
    found = 1'b0;
    grant = '0;
    for (int i = 0; i < INPUTS; i++) begin
      if (!found && in_valid[i] && IndexBits'(i) > last_q) begin
        grant[i] = 1'b1;
        found = 1'b1;
      end
    end
    for (int i = 0; i < INPUTS; i++) begin
      if (!found && in_valid[i]) begin
        grant[i] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    chosen = '0;
    chosen_index = '0;
    for (int i = 0; i < INPUTS; i++) begin
      if (grant[i]) begin
        chosen = chosen | in_data[i];
        chosen_index = chosen_index | IndexBits'(i);
      end
    end
  end

  assign any_valid = |in_valid;
  assign in_ready = skid_ready ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (any_valid && skid_ready) begin
      last_q <= chosen_index;
    end
  end

  // SKID
  obt_skid2 #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (any_valid),
    .in_ready  (skid_ready),
    .in_data   (chosen),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
