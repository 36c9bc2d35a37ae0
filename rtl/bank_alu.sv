// Bank ALU: new word from the forwarded old word for every opcode and kind
module bank_alu (
  input  logic [3:0]  opcode,
  input  logic [1:0]  kind,
  input  logic [31:0] old_word,
  input  logic [31:0] operand,
  input  logic [31:0] compare,
  input  logic        addend_sign,
  input  logic [7:0]  addend_exponent,
  input  logic [23:0] addend_mantissa,
  input  logic        addend_nan,
  input  logic [31:0] fadd_sum,
  output logic        takes_sum,
  output logic [31:0] plain_word,
  output logic [31:0] new_word
);

  import tau_pkg::*;
  import bank_arith_pkg::*;

  // opcode decode
  logic is_atomic;
  logic is_iadd;
  logic is_min;
  logic is_max;
  logic is_signed;
  logic is_cmpxchg;
  logic is_fadd;
  logic is_fminmax;

  assign is_atomic = (kind == KIND_ATOMIC);
  assign is_iadd = is_atomic & (opcode == OP_IADD);
  assign is_min = is_atomic & ((opcode == OP_SMIN) | (opcode == OP_UMIN));
  assign is_max = is_atomic & ((opcode == OP_SMAX) | (opcode == OP_UMAX));
  assign is_signed = (opcode == OP_SMIN) | (opcode == OP_SMAX);
  assign is_cmpxchg = is_atomic & (opcode == OP_CMPXCHG);
  assign is_fadd = is_atomic & (opcode == OP_FADD);
  assign is_fminmax = is_atomic & ((opcode == OP_FMIN) | (opcode == OP_FMAX));

  // integer results
  logic [31:0] integer_sum;
  logic [31:0] sign_flip;
  logic        old_less;
  logic [31:0] fminmax_result;
  logic        take_max;

  assign integer_sum = fast_sum(old_word, operand, 1'b0);
  assign sign_flip = {is_signed, 31'd0};
  assign old_less = fast_less(old_word ^ sign_flip, operand ^ sign_flip);

  assign take_max = (opcode == OP_FMAX);

  fp32_minmax u_fminmax (
    .old_word        (old_word),
    .addend_sign     (addend_sign),
    .addend_exponent (addend_exponent),
    .addend_mantissa (addend_mantissa),
    .addend_nan      (addend_nan),
    .take_max        (take_max),
    .result          (fminmax_result)
  );

  // tile writes carry their word in the operand, reads and reserved codes keep the old word
  logic        is_tile_write;
  logic        keeps_old;
  logic        old_equal;
  logic [31:0] min_result;
  logic [31:0] max_result;
  logic [31:0] exchange_result;

  assign is_tile_write = (kind == KIND_TILE_WR);
  assign keeps_old = ~(is_fadd | is_iadd | is_min | is_max | is_cmpxchg | is_fminmax | is_tile_write);
  assign old_equal = (old_word == compare);
  assign min_result = old_less ? old_word : operand;
  assign max_result = old_less ? operand : old_word;
  assign exchange_result = old_equal ? operand : old_word;

  // every result but the FP32 sum, which is picked last
  assign plain_word = ({32{is_iadd}} & integer_sum)
                    | ({32{is_min}} & min_result)
                    | ({32{is_max}} & max_result)
                    | ({32{is_cmpxchg}} & exchange_result)
                    | ({32{is_fminmax}} & fminmax_result)
                    | ({32{is_tile_write}} & operand)
                    | ({32{keeps_old}} & old_word);

  assign takes_sum = is_fadd;
  assign new_word = is_fadd ? fadd_sum : plain_word;

endmodule
