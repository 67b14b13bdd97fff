// Two-entry skid buffer whose input ready and output data come straight from flops.
module obt_skid2 #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] spare_q;
  logic             push;
  logic             head_free;
  logic             head_load;
  logic             spare_load;

  assign in_ready = !spare_valid_q;
  assign out_valid = head_valid_q;
  assign out_data = head_q;
  assign push = in_valid && !spare_valid_q;
  assign head_free = !head_valid_q || out_ready;
  assign head_load = head_free && (spare_valid_q || push);
  assign spare_load = !head_free && push;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid_q <= spare_valid_q || push;
        spare_valid_q <= 1'b0;
      end else if (push) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  // ENTRIES
  logic head_clk;
  logic spare_clk;

  obt_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  obt_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_q <= in_data;
  end

endmodule
