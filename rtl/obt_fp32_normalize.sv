// Unpacks a binary32 value into a normalized 24-bit significand and the weight of its last bit.
module obt_fp32_normalize (
  input  logic [31:0] value,
  output logic        sign,
  output logic [9:0]  exponent,      // weight of significand bit 0, two's complement
  output logic [23:0] significand    // bit 23 set, or all zero for a zero
);

  logic [23:0] raw;
  logic [4:0]  lead_zeros;
  logic [9:0]  raw_exponent;

  assign raw = {value[30:23] != 8'd0, value[22:0]};
  assign raw_exponent = (value[30:23] == 8'd0) ? -10'sd149 : {2'b00, value[30:23]} - 10'd150;

  // SUBNORMALS
  always_comb begin
    lead_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (raw[bit_index]) begin
        lead_zeros = 5'(23 - bit_index);
      end
    end
  end

  assign sign = value[31];
  assign significand = raw << lead_zeros;
  assign exponent = raw_exponent - {5'd0, lead_zeros};

endmodule
