// Responder that answers reserved-tag nodes of one result group as all-miss.
module obt_responder
  import obt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  output logic        ready,
  input  logic [6:0]  push_tag,
  output logic        empty,

  input  logic [31:0] miss_dist,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [6:0]  res_tag,
  output logic [7:0]  res_hit,
  output logic [23:0] res_order,
  output logic [31:0] res_dist
);

  // The queue holds only tags: the configuration cannot change while it is not empty.
  obt_skid2 #(
    .WIDTH (7)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (push),
    .in_ready  (ready),
    .in_data   (push_tag),
    .out_valid (res_valid),
    .out_ready (res_ready),
    .out_data  (res_tag)
  );

  assign empty = !res_valid;
  assign res_hit = 8'b0;
  assign res_order = IdentityOrder;
  assign res_dist = miss_dist;

endmodule
