// One bank: a 128x64 macro and its read-modify-write pipeline. At E5 the lane
// is picked and the macro reads. At E6 the old word register takes the read
// row, patched with the rows of the operations two and three ahead, or the new
// word of the operation one ahead straight from its ALU. At E7 the one-cycle
// ALU result is registered, and the macro writes the full row at E8. Each
// stage register has its own clock gate.
module bank_slice
  import tau_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_core_n,
  input  logic                     scan_en,

  // partition input register
  input  logic [LANES*ROW_W-1:0]   lane_row,
  input  logic [LANES-1:0]         lane_chan,
  input  logic [LANES*32-1:0]      lane_operand,
  input  logic [LANES*32-1:0]      lane_compare,
  input  logic [3:0]               opcode,
  input  logic [1:0]               kind,
  input  logic                     bank_valid,
  input  logic [LANE_W-1:0]        bank_lane,
  input  logic [31:0]              tile_high_operand,

  // FP32 adder port: the adder's own operand register takes these at E6, the
  // edge at which this bank's old word register takes its forward mux
  output logic                     fadd_next_request,
  output logic                     fadd_next_takes_sum,
  output logic [31:0]              fadd_next_base_word,
  output logic                     fadd_next_addend_sign,
  output logic [7:0]               fadd_next_addend_exponent,
  output logic [7:0]               fadd_next_addend_exponent_next,
  output logic [7:0]               fadd_next_addend_exponent_prev,
  output logic [23:0]              fadd_next_addend_mantissa,
  output logic                     fadd_next_addend_zero,
  output logic                     fadd_next_addend_inf,
  output logic                     fadd_next_addend_nan,
  input  logic [31:0]              fadd_sum,

  output logic [ROW_DATA_W-1:0]    rsp_data
);

  // stage valids
  logic issue_valid;
  logic select_valid;
  logic read_valid;
  logic result_valid;
  logic hold_valid;

  assign issue_valid = bank_valid & (kind != KIND_NONE);

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      select_valid <= 1'b0;
      read_valid <= 1'b0;
      result_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid;
      read_valid <= select_valid;
      result_valid <= read_valid;
      hold_valid <= result_valid;
    end
  end

  // stage clock gates
  logic select_clk;
  logic read_clk;
  logic result_clk;
  logic hold_clk;

  clock_gate u_gate_select (
    .clk         (core_clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  clock_gate u_gate_read (
    .clk         (core_clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_gate_result (
    .clk         (core_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_gate_hold (
    .clk         (core_clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // lane select
  logic [ROW_W-1:0] issue_row;
  logic             issue_chan;
  logic [31:0]      issue_operand;
  logic [31:0]      issue_compare;

  assign issue_row = lane_row[ROW_W*bank_lane +: ROW_W];
  assign issue_chan = lane_chan[bank_lane] & (kind == KIND_ATOMIC);
  assign issue_operand = lane_operand[32*bank_lane +: 32];
  assign issue_compare = lane_compare[32*bank_lane +: 32];

  // select stage register (E5)
  logic [ROW_W-1:0] select_row;
  logic             select_chan;
  logic [63:0]      select_operand;
  logic [31:0]      select_compare;
  logic [3:0]       select_opcode;
  logic [1:0]       select_kind;

  always_ff @(posedge select_clk) begin
    select_row <= issue_row;
    select_chan <= issue_chan;
    select_operand <= {tile_high_operand, issue_operand};
    select_compare <= issue_compare;
    select_opcode <= opcode;
    select_kind <= kind;
  end

  // macro, not read for a tile write
  logic        read_enable;
  logic [63:0] macro_read_data;
  logic        write_enable;
  logic [63:0] write_data;
  logic [ROW_W-1:0] result_row;
  logic             result_chan;
  logic [31:0]      result_new;
  logic [31:0]      result_other;

  assign read_enable = issue_valid & (kind != KIND_TILE_WR);

  sram_1r1w_128x64 u_sram (
    .clk     (core_clk),
    .rd_en   (read_enable),
    .rd_addr (issue_row),
    .rd_data (macro_read_data),
    .wr_en   (write_enable),
    .wr_addr (result_row),
    .wr_data (write_data),
    .wr_mask ({ROW_DATA_W{1'b1}})
  );

  // addend unpack
  logic        unpack_sign;
  logic [7:0]  unpack_exponent;
  logic [7:0]  unpack_exponent_next;
  logic [7:0]  unpack_exponent_prev;
  logic [23:0] unpack_mantissa;
  logic        unpack_zero;
  logic        unpack_inf;
  logic        unpack_nan;

  fp32_unpack u_unpack (
    .value         (select_operand[31:0]),
    .sign          (unpack_sign),
    .exponent      (unpack_exponent),
    .exponent_next (unpack_exponent_next),
    .exponent_prev (unpack_exponent_prev),
    .mantissa      (unpack_mantissa),
    .is_zero       (unpack_zero),
    .is_inf        (unpack_inf),
    .is_nan        (unpack_nan)
  );

  // Operations two and three ahead have not reached the macro when this read
  // was sampled (the one three ahead wrote at the same edge), so their rows
  // replace the read data ahead of the E6 register, youngest first.
  logic             hold_match;
  logic             result_match;
  logic [63:0]      result_row_data;
  logic [63:0]      hold_data;
  logic [ROW_W-1:0] hold_row;
  logic [63:0]      merged_row;

  assign result_match = result_valid & (result_row == select_row);
  assign hold_match = hold_valid & (hold_row == select_row);

  always_comb begin
    if (result_match) begin
      merged_row = result_row_data;
    end else if (hold_match) begin
      merged_row = hold_data;
    end else begin
      merged_row = macro_read_data;
    end
  end

  // The operation one ahead is in its ALU cycle now. Its row is compared
  // here, and its new word goes straight into this operation's old word
  // register, so the loop is old word register, ALU, forward mux.
  logic [ROW_W-1:0] read_row;
  logic             read_chan;
  logic             forward_match;
  logic             forward_same_word;
  logic             forward_other_word;
  logic [31:0]      merged_word;
  logic [31:0]      merged_other;
  logic [31:0]      new_word;
  logic [31:0]      next_other;
  logic [31:0]      forward_word;
  logic [31:0]      forward_other;
  logic             takes_sum;
  logic [31:0]      plain_word;
  logic [31:0]      base_word;
  logic [31:0]      base_other;

  assign forward_match = read_valid & (read_row == select_row);
  assign forward_same_word = forward_match & (read_chan == select_chan);
  assign forward_other_word = forward_match & (read_chan != select_chan);
  assign merged_word = select_chan ? merged_row[63:32] : merged_row[31:0];
  assign merged_other = select_chan ? merged_row[31:0] : merged_row[63:32];

  always_comb begin
    if (forward_same_word) begin
      base_word = plain_word;
      base_other = next_other;
    end else if (forward_other_word) begin
      base_word = next_other;
      base_other = plain_word;
    end else begin
      base_word = merged_word;
      base_other = merged_other;
    end
  end

  // the FP32 sum is the latest result, so it is picked in the last gate
  assign forward_word = (forward_same_word & takes_sum) ? fadd_sum : base_word;
  assign forward_other = (forward_other_word & takes_sum) ? fadd_sum : base_other;

  // read stage register (E6)
  logic [31:0] old_word;
  logic [31:0] other_word;
  logic [63:0] read_operand;
  logic [31:0] read_compare;
  logic [3:0]  read_opcode;
  logic [1:0]  read_kind;
  logic        read_addend_sign;
  logic [7:0]  read_addend_exponent;
  logic [23:0] read_addend_mantissa;
  logic        read_addend_nan;

  always_ff @(posedge read_clk) begin
    read_row <= select_row;
    read_chan <= select_chan;
    old_word <= forward_word;
    other_word <= forward_other;
    read_operand <= select_operand;
    read_compare <= select_compare;
    read_opcode <= select_opcode;
    read_kind <= select_kind;
    read_addend_sign <= unpack_sign;
    read_addend_exponent <= unpack_exponent;
    read_addend_mantissa <= unpack_mantissa;
    read_addend_nan <= unpack_nan;
  end

  // FP32 adder operands for E6. A shared adder picks its bank on the request,
  // which comes from the reset select valid. The old word is this bank's
  // forward mux with the sum kept apart, so that the adder's operand register
  // also picks the sum in its last gate.
  assign fadd_next_request = select_valid & (select_kind == KIND_ATOMIC) & (select_opcode == OP_FADD);
  assign fadd_next_takes_sum = forward_same_word & takes_sum;
  assign fadd_next_base_word = base_word;
  assign fadd_next_addend_sign = unpack_sign;
  assign fadd_next_addend_exponent = unpack_exponent;
  assign fadd_next_addend_exponent_next = unpack_exponent_next;
  assign fadd_next_addend_exponent_prev = unpack_exponent_prev;
  assign fadd_next_addend_mantissa = unpack_mantissa;
  assign fadd_next_addend_zero = unpack_zero;
  assign fadd_next_addend_inf = unpack_inf;
  assign fadd_next_addend_nan = unpack_nan;

  // a tile write replaces the other word too
  assign next_other = (read_kind == KIND_TILE_WR) ? read_operand[63:32] : other_word;

  // ALU
  bank_alu u_alu (
    .opcode          (read_opcode),
    .kind            (read_kind),
    .old_word        (old_word),
    .operand         (read_operand[31:0]),
    .compare         (read_compare),
    .addend_sign     (read_addend_sign),
    .addend_exponent (read_addend_exponent),
    .addend_mantissa (read_addend_mantissa),
    .addend_nan      (read_addend_nan),
    .fadd_sum        (fadd_sum),
    .takes_sum       (takes_sum),
    .plain_word      (plain_word),
    .new_word        (new_word)
  );

  // result and response registers (E7)
  logic result_writes;

  always_ff @(posedge result_clk) begin
    result_row <= read_row;
    result_chan <= read_chan;
    result_new <= new_word;
    result_other <= next_other;
    result_writes <= (read_kind == KIND_TILE_WR) | ((read_kind == KIND_ATOMIC) & ~op_reserved(read_opcode));
    rsp_data <= read_chan ? {old_word, other_word} : {other_word, old_word};
  end

  // write stage
  assign result_row_data = result_chan ? {result_new, result_other} : {result_other, result_new};
  assign write_enable = result_valid & result_writes;
  assign write_data = result_row_data;

  // write hold register (E8) for the operation three behind
  always_ff @(posedge hold_clk) begin
    hold_row <= result_row;
    hold_data <= result_row_data;
  end

endmodule
