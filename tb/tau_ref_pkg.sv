// Bit-exact reference model of the atomic unit, used by the testbench
package tau_ref_pkg;

  import tau_pkg::*;

  // Every function here is pure and carries a no_inline_task pragma, so the compiled bench keeps one
  // copy of each instead of expanding it at every call.

  // request-to-return latency without contention, and the specification's limit
  localparam int LATENCY_CYCLES = 10;
  localparam int LATENCY_LIMIT = 13;

  // broadcast edge of a first pass after the request handshake, and pass to return
  localparam int DISPATCH_CYCLES = 3;
  localparam int PASS_TO_RETURN_CYCLES = LATENCY_CYCLES - DISPATCH_CYCLES;

  // return queue entries plus the output stage
  localparam int RETURN_CREDITS = QUEUE_DEPTH + 1;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERROR = 12'h00C;
  localparam logic [11:0] REG_ATOMICS = 12'h010;
  localparam logic [11:0] REG_PASSES = 12'h014;
  localparam logic [11:0] REG_EXTRA_PASSES = 12'h018;
  localparam logic [11:0] REG_TILE_BEATS = 12'h01C;
  localparam logic [11:0] REG_RETURN_STALLS = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5441_5501;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;

  localparam logic [31:0] FP_POS_INF = 32'h7F80_0000;
  localparam logic [31:0] FP_NEG_INF = 32'hFF80_0000;

  // address fields

  function automatic logic [11:0] word_addr(input logic [3:0] bank, input logic [6:0] row, input logic chan);
    /* verilator no_inline_task */
    logic [4:0] y;
    logic [4:0] x;
    y = row[6:2];
    x[4:3] = row[1:0];
    x[2] = bank[3] ^ y[0];
    x[1] = bank[2] ^ y[1];
    x[0] = bank[1];
    return {y, x, bank[0], chan};
  endfunction

  function automatic logic [3:0] word_bank(input logic [11:0] addr);
    /* verilator no_inline_task */
    logic [4:0] y;
    logic [4:0] x;
    y = addr[11:7];
    x = addr[6:2];
    return {x[2] ^ y[0], x[1] ^ y[1], x[0], addr[1]};
  endfunction

  function automatic logic [8:0] word_beat(input logic [11:0] addr);
    /* verilator no_inline_task */
    return addr[11:3];
  endfunction

  function automatic logic [1:0] beat_partition(input logic [8:0] beat);
    /* verilator no_inline_task */
    return {beat[1] ^ beat[4], beat[0] ^ beat[5]};
  endfunction

  function automatic int popcount8(input logic [7:0] value);
    /* verilator no_inline_task */
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // FP32 classification

  function automatic logic fp32_is_nan(input logic [31:0] value);
    /* verilator no_inline_task */
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic logic fp32_is_inf(input logic [31:0] value);
    /* verilator no_inline_task */
    return (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  endfunction

  // subnormal inputs count as zero of the same sign
  function automatic logic [31:0] fp32_flush(input logic [31:0] value);
    /* verilator no_inline_task */
    if (value[30:23] == 8'd0)
      return {value[31], 31'd0};
    return value;
  endfunction

  // FP32 add: round to nearest even at 24 bits with an unbounded exponent, then flush
  function automatic logic [31:0] fp32_add(input logic [31:0] a_in, input logic [31:0] b_in);
    /* verilator no_inline_task */
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] swap;
    logic        sign;
    int          exp_big;
    int          shift;
    logic [26:0] larger;
    logic [26:0] smaller;
    logic        sticky;
    logic [27:0] sum;
    logic [26:0] norm;
    logic [24:0] mant;
    logic        round_up;

    a = fp32_flush(a_in);
    b = fp32_flush(b_in);

    // NaN and infinity
    if (fp32_is_nan(a) || fp32_is_nan(b))
      return FP_CANONICAL_NAN;
    if (fp32_is_inf(a) && fp32_is_inf(b))
      return (a[31] == b[31]) ? a : FP_CANONICAL_NAN;
    if (fp32_is_inf(a))
      return a;
    if (fp32_is_inf(b))
      return b;

    // zeros: only -0 + -0 keeps the minus sign
    if (a[30:0] == 31'd0 && b[30:0] == 31'd0)
      return {a[31] & b[31], 31'd0};
    if (a[30:0] == 31'd0)
      return b;
    if (b[30:0] == 31'd0)
      return a;

    // order by magnitude
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a = b;
      b = swap;
    end
    sign = a[31];
    exp_big = int'(a[30:23]);
    shift = exp_big - int'(b[30:23]);

    // significands with guard, round and sticky positions
    larger = {1'b1, a[22:0], 3'b000};
    smaller = {1'b1, b[22:0], 3'b000};
    if (shift >= 27) begin
      smaller = 27'd1;
    end else if (shift > 0) begin
      sticky = 1'b0;
      for (int i = 0; i < 27; i++)
        if (i < shift && smaller[i])
          sticky = 1'b1;
      smaller = smaller >> shift;
      smaller[0] = smaller[0] | sticky;
    end

    if (a[31] == b[31]) begin
      sum = {1'b0, larger} + {1'b0, smaller};
      if (sum[27]) begin
        norm = sum[27:1];
        norm[0] = norm[0] | sum[0];
        exp_big = exp_big + 1;
      end else begin
        norm = sum[26:0];
      end
    end else begin
      sum = {1'b0, larger} - {1'b0, smaller};
      // exact cancellation gives +0
      if (sum == 28'd0)
        return 32'h0000_0000;
      norm = sum[26:0];
      while (!norm[26]) begin
        norm = norm << 1;
        exp_big = exp_big - 1;
      end
    end

    // round to nearest even
    round_up = norm[2] && (norm[1] || norm[0] || norm[3]);
    mant = {1'b0, norm[26:3]} + {24'd0, round_up};
    if (mant[24]) begin
      mant = mant >> 1;
      exp_big = exp_big + 1;
    end

    if (exp_big >= 255)
      return {sign, 31'h7F80_0000};
    if (exp_big <= 0)
      return {sign, 31'd0};
    return {sign, exp_big[7:0], mant[22:0]};
  endfunction

  // ordering key of a flushed, non-NaN value; -0 sorts below +0
  function automatic logic [31:0] fp32_key(input logic [31:0] value);
    /* verilator no_inline_task */
    return value[31] ? ~value : {1'b1, value[30:0]};
  endfunction

  // IEEE 754-2019 minimumNumber and maximumNumber after flushing
  function automatic logic [31:0] fp32_minmax(input logic [31:0] a_in, input logic [31:0] b_in,
                                              input logic take_max);
    /* verilator no_inline_task */
    logic [31:0] a;
    logic [31:0] b;
    logic        a_below;
    a = fp32_flush(a_in);
    b = fp32_flush(b_in);
    if (fp32_is_nan(a) && fp32_is_nan(b))
      return FP_CANONICAL_NAN;
    if (fp32_is_nan(a))
      return b;
    if (fp32_is_nan(b))
      return a;
    a_below = fp32_key(a) < fp32_key(b);
    if (take_max)
      return a_below ? b : a;
    return a_below ? a : b;
  endfunction

  // one bank operation: the new value of a word
  function automatic logic [31:0] atomic_apply(input logic [3:0] op, input logic [31:0] old,
                                               input logic [31:0] operand, input logic [31:0] compare);
    /* verilator no_inline_task */
    case (op)
      OP_IADD:    return old + operand;
      OP_SMIN:    return ($signed(operand) < $signed(old)) ? operand : old;
      OP_SMAX:    return ($signed(operand) > $signed(old)) ? operand : old;
      OP_UMIN:    return (operand < old) ? operand : old;
      OP_UMAX:    return (operand > old) ? operand : old;
      OP_CMPXCHG: return (old == compare) ? operand : old;
      OP_FADD:    return fp32_add(old, operand);
      OP_FMIN:    return fp32_minmax(old, operand, 1'b0);
      OP_FMAX:    return fp32_minmax(old, operand, 1'b1);
      default:    return old;
    endcase
  endfunction

  // Executes one half-wave on the old values of its lanes' words (old_words lane i at [32i +: 32],
  // the value before the half-wave). Returns {new_words, ret_data}: lane i's return and the final
  // value of lane i's word after the whole half-wave.
  function automatic logic [511:0] halfwave_execute(input logic [3:0] op, input logic [7:0] mask,
                                                    input logic [95:0] addr, input logic [255:0] operand,
                                                    input logic [255:0] compare, input logic [255:0] old_words);
    /* verilator no_inline_task */
    logic [255:0] ret_data;
    logic [255:0] new_words;
    logic [255:0] after_lane;
    logic [31:0]  current;
    logic [31:0]  prefix;
    logic         prefix_valid;
    logic [31:0]  total;

    ret_data = '0;
    new_words = old_words;
    after_lane = old_words;

    if (op_combines(op)) begin
      for (int i = 0; i < LANES; i++) begin
        if (mask[i]) begin
          // exclusive prefix over the group's lower lanes, total over the whole group
          prefix_valid = 1'b0;
          prefix = '0;
          total = operand[32*i +: 32];
          for (int j = 0; j < LANES; j++) begin
            if (j != i && mask[j] && addr[12*j +: 12] == addr[12*i +: 12]) begin
              if (j < i) begin
                prefix = prefix_valid ? atomic_apply(op, prefix, operand[32*j +: 32], '0) : operand[32*j +: 32];
                prefix_valid = 1'b1;
              end
              total = atomic_apply(op, total, operand[32*j +: 32], '0);
            end
          end
          if (op_reserved(op)) begin
            ret_data[32*i +: 32] = old_words[32*i +: 32];
            new_words[32*i +: 32] = old_words[32*i +: 32];
          end else begin
            ret_data[32*i +: 32] = prefix_valid ? atomic_apply(op, old_words[32*i +: 32], prefix, '0)
                                                : old_words[32*i +: 32];
            new_words[32*i +: 32] = atomic_apply(op, old_words[32*i +: 32], total, '0);
          end
        end
      end
    end else begin
      // one bank operation per lane, in lane order
      for (int i = 0; i < LANES; i++) begin
        if (mask[i]) begin
          current = old_words[32*i +: 32];
          for (int j = 0; j < i; j++)
            if (mask[j] && addr[12*j +: 12] == addr[12*i +: 12])
              current = after_lane[32*j +: 32];
          ret_data[32*i +: 32] = current;
          after_lane[32*i +: 32] = atomic_apply(op, current, operand[32*i +: 32], compare[32*i +: 32]);
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (mask[i]) begin
          new_words[32*i +: 32] = after_lane[32*i +: 32];
          for (int j = i + 1; j < LANES; j++)
            if (mask[j] && addr[12*j +: 12] == addr[12*i +: 12])
              new_words[32*i +: 32] = after_lane[32*j +: 32];
        end
      end
    end

    return {new_words, ret_data};
  endfunction

  // FP32 adder that serves a bank (adder index within the partition)
  function automatic int fp_adder_of_bank(input int local_bank);
    /* verilator no_inline_task */
    if (FP_ADDERS >= 4)
      return local_bank;
    if (FP_ADDERS == 3)
      return (local_bank < 2) ? 0 : local_bank - 1;
    return local_bank / 2;
  endfunction

  // passes of a half-wave: the most bank operations on one bank, or on one shared FP32 adder
  function automatic int halfwave_passes(input logic [3:0] op, input logic [7:0] mask, input logic [95:0] addr);
    /* verilator no_inline_task */
    int bank_ops [BANKS];
    int adder_ops [PARTS * 4];
    int passes;
    logic leader;
    int bank;

    for (int b = 0; b < BANKS; b++)
      bank_ops[b] = 0;
    for (int a = 0; a < PARTS * 4; a++)
      adder_ops[a] = 0;

    for (int i = 0; i < LANES; i++) begin
      if (mask[i]) begin
        leader = 1'b1;
        if (op_combines(op))
          for (int j = 0; j < i; j++)
            if (mask[j] && addr[12*j +: 12] == addr[12*i +: 12])
              leader = 1'b0;
        if (leader) begin
          bank = int'(word_bank(addr[12*i +: 12]));
          bank_ops[bank]++;
          adder_ops[(bank / 4) * 4 + fp_adder_of_bank(bank % 4)]++;
        end
      end
    end

    passes = 1;
    for (int b = 0; b < BANKS; b++)
      if (bank_ops[b] > passes)
        passes = bank_ops[b];
    if (op == OP_FADD && FP_ADDERS < 4)
      for (int a = 0; a < PARTS * 4; a++)
        if (adder_ops[a] > passes)
          passes = adder_ops[a];
    return passes;
  endfunction

endpackage
