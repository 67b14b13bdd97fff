// Configuration registers that drive every tile and the reserved-tag responders.
module obt_config
  import obt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apply,
  input  logic [33:0] packet,
  output logic [31:0] miss_dist,
  output logic        closed,
  output logic        sort_enable
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_dist <= ResetMissDist;
      closed <= 1'b1;
      sort_enable <= 1'b1;
    end else if (apply) begin
      miss_dist <= packet[31:0];
      closed <= packet[32];
      sort_enable <= packet[33];
    end
  end

endmodule
