// Enable for the in-design assertions, set only by a reset that has been applied.
module obt_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  // A simulation may start every register at a random value, so a plain flag could read as set before any
  // reset. The checks are armed only once this word has been loaded by a reset, which a random start
  // matches once in 65,536. The register drives only assertions, so synthesis removes it.
  localparam logic [15:0] Signature = 16'hA5C3;

  logic [15:0] signature_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      signature_q <= Signature;
  end

  assign armed = signature_q == Signature;

endmodule
