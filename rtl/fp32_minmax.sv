// FP32 minimumNumber and maximumNumber on flushed operands, -0 below +0
module fp32_minmax
  import bank_arith_pkg::*;
(
  input  logic [31:0] old_word,
  input  logic        addend_sign,
  input  logic [7:0]  addend_exponent,
  input  logic [23:0] addend_mantissa,
  input  logic        addend_nan,
  input  logic        take_max,
  output logic [31:0] result
);

  logic        old_zero;
  logic        old_nan;
  logic [31:0] old_flushed;
  logic [31:0] addend_flushed;
  logic        magnitude_less;
  logic        magnitude_greater;
  logic        old_less;
  logic        take_old;

  assign old_zero = (old_word[30:23] == 8'd0);
  assign old_nan = (old_word[30:23] == 8'hFF) & (old_word[22:0] != 23'd0);
  assign old_flushed = old_zero ? {old_word[31], 31'd0} : old_word;
  assign addend_flushed = {addend_sign, addend_exponent, addend_mantissa[22:0]};

  // The compares run on the raw old word. A subnormal old word compares
  // below every flushed nonzero addend, and against a zero addend of its own
  // sign either pick stores the same flushed bits.
  assign magnitude_less = fast_less(32'(old_word[30:0]), 32'(addend_flushed[30:0]));
  assign magnitude_greater = fast_less(32'(addend_flushed[30:0]), 32'(old_word[30:0]));

  always_comb begin
    if (old_word[31] != addend_sign) begin
      old_less = old_word[31];
    end else if (old_word[31]) begin
      old_less = magnitude_greater;
    end else begin
      old_less = magnitude_less;
    end
  end

  assign take_old = take_max ? ~old_less : old_less;

  // a single NaN operand yields the other one
  always_comb begin
    if (old_nan & addend_nan) begin
      result = tau_pkg::FP_CANONICAL_NAN;
    end else if (old_nan) begin
      result = addend_flushed;
    end else if (addend_nan) begin
      result = old_flushed;
    end else if (take_old) begin
      result = old_flushed;
    end else begin
      result = addend_flushed;
    end
  end

endmodule
