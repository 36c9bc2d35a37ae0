// FP32 field split with subnormal flush and class flags
module fp32_unpack (
  input  logic [31:0] value,
  output logic        sign,
  output logic [7:0]  exponent,
  output logic [7:0]  exponent_next,
  output logic [7:0]  exponent_prev,
  output logic [23:0] mantissa,
  output logic        is_zero,
  output logic        is_inf,
  output logic        is_nan
);

  logic exponent_max;
  logic fraction_nonzero;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign exponent_next = value[30:23] + 8'd1;
  assign exponent_prev = value[30:23] - 8'd1;
  assign is_zero = (value[30:23] == 8'd0);
  assign exponent_max = (value[30:23] == 8'hFF);
  assign fraction_nonzero = (value[22:0] != 23'd0);
  assign is_inf = exponent_max & ~fraction_nonzero;
  assign is_nan = exponent_max & fraction_nonzero;

  // subnormals read as zero of the same sign
  assign mantissa = is_zero ? 24'd0 : {1'b1, value[22:0]};

endmodule
