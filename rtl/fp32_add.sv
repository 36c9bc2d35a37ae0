// FP32 adder inside the bank ALU loop. The old word arrives packed from its
// register and the addend arrives unpacked from the stage before. A far path
// (alignment, compound add, rounding by picking sum or sum + 1) and a near
// path (subtraction with exponents at most one apart, leading-zero
// anticipation, left shift, always exact) run side by side, and zero,
// infinity and NaN operands override the sum in the last gate.
module fp32_add
  import bank_arith_pkg::*;
(
  input  logic [31:0] old_word,
  input  logic        addend_sign,
  input  logic [7:0]  addend_exponent,
  input  logic [7:0]  addend_exponent_next,
  input  logic [7:0]  addend_exponent_prev,
  input  logic [23:0] addend_mantissa,
  input  logic        addend_zero,
  input  logic        addend_inf,
  input  logic        addend_nan,
  output logic [31:0] sum
);

  // Leading-one string for x - y with x > y. Its first one sits at the
  // difference's leading one or one place above it.
  function automatic logic [24:0] anticipate(input logic [24:0] x, input logic [24:0] y);
    logic [24:0] borrow_run;
    borrow_run = ~x & y;
    return (x ^ y) & ~{borrow_run[23:0], 1'b0};
  endfunction

  // Left shift by a leading-zero count. The count tree settles from its top
  // bit, so the shift stages run from the top bit down.
  function automatic logic [24:0] normalize(input logic [24:0] value, input logic [4:0] count);
    logic [24:0] shifted;
    shifted = value;
    for (int stage = 4; stage >= 0; stage--) begin
      if (count[stage]) begin
        shifted = shifted << (1 << stage);
      end
    end
    return shifted;
  endfunction

  // right shift into 26 bits (24 bits, guard, round), inverted for a subtraction
  function automatic logic [25:0] align(input logic [23:0] mantissa, input logic [7:0] distance, input logic invert);
    logic [26:0] window;
    window = {mantissa, 3'b000} ^ {27{invert}};

    // one stage per distance bit, lowest first, as the subtraction settles from the bottom
    for (int stage = 0; stage < 5; stage++) begin
      if (distance[stage]) begin
        window = (window >> (1 << stage)) | ~({27{1'b1}} >> (1 << stage)) & {27{invert}};
      end
    end
    if (distance[7:5] != 3'd0) begin
      window = {27{invert}};
    end
    return window[26:1];
  endfunction

  // any bit shifted to the last place or below
  function automatic logic shifted_out(input logic [23:0] mantissa, input logic [7:0] distance);
    logic sticky;
    sticky = 1'b0;
    for (int i = 0; i < 24; i++) begin
      sticky = sticky | (mantissa[i] & (distance >= 8'(i + 3)));
    end
    return sticky;
  endfunction

  // Old operand with the hidden bit assumed. Zero and special classes
  // override the datapath result later.
  logic        old_sign;
  logic [7:0]  old_exponent;
  logic [23:0] old_mantissa;
  logic        old_zero;
  logic        old_exponent_max;
  logic        old_fraction_nonzero;
  logic        old_inf;
  logic        old_nan;
  logic        effective_sub;

  assign old_sign = old_word[31];
  assign old_exponent = old_word[30:23];
  assign old_mantissa = {1'b1, old_word[22:0]};
  assign old_zero = (old_word[30:23] == 8'd0);
  assign old_exponent_max = (old_word[30:23] == 8'hFF);
  assign old_fraction_nonzero = (old_word[22:0] != 23'd0);
  assign old_inf = old_exponent_max & ~old_fraction_nonzero;
  assign old_nan = old_exponent_max & old_fraction_nonzero;
  assign effective_sub = old_sign ^ addend_sign;

  // exponent compare
  logic [8:0] difference_old;
  logic [8:0] difference_addend;
  logic       old_exponent_ge;
  logic       exponent_equal;
  logic       old_above;
  logic       addend_above;

  // The addend's exponent plus and minus one arrive ready, so neither
  // difference needs a carry in (b - a = (b + 1) + ~a, a - b = a + ~(b - 1)).
  // A zero or special addend wraps them, and its result is overridden.
  assign difference_old = 9'(fast_sum(32'(old_exponent), 32'({1'b1, ~addend_exponent_prev}), 1'b0));
  assign difference_addend = 9'(fast_sum(32'(addend_exponent_next), 32'({1'b1, ~old_exponent}), 1'b0));
  assign old_exponent_ge = ~difference_old[8];
  assign exponent_equal = (old_exponent == addend_exponent);
  assign old_above = (old_exponent == addend_exponent_next);
  assign addend_above = (old_exponent == addend_exponent_prev);

  // far path alignment, both ways, picked after the shift
  logic [25:0] addend_aligned;
  logic [25:0] old_aligned;
  logic        addend_sticky;
  logic        old_sticky;
  logic [23:0] big_mantissa;
  logic [25:0] small_aligned;
  logic        small_sticky;
  logic [7:0]  big_exponent;
  logic [7:0]  big_exponent_next;
  logic [7:0]  big_exponent_prev;
  logic        big_sign;

  assign addend_aligned = align(addend_mantissa, difference_old[7:0], effective_sub);
  assign old_aligned = align(old_mantissa, difference_addend[7:0], effective_sub);
  assign addend_sticky = shifted_out(addend_mantissa, difference_old[7:0]);
  assign old_sticky = shifted_out(old_mantissa, difference_addend[7:0]);
  assign big_mantissa = old_exponent_ge ? old_mantissa : addend_mantissa;
  assign small_aligned = old_exponent_ge ? addend_aligned : old_aligned;
  assign small_sticky = old_exponent_ge ? addend_sticky : old_sticky;
  assign big_exponent = old_exponent_ge ? old_exponent : addend_exponent;
  assign big_exponent_next = old_exponent_ge ? 8'(fast_sum(32'(old_exponent), 32'd1, 1'b0)) : addend_exponent_next;
  assign big_exponent_prev = old_exponent_ge ? 8'(fast_sum(32'(old_exponent), 32'hFFFF_FFFF, 1'b0)) : addend_exponent_prev;
  assign big_sign = old_exponent_ge ? old_sign : addend_sign;

  // Far path sum in 28 bits: the upper 24 bits as sum and sum + 1, the low
  // four bits alone. Rounding adds at most one to the upper part, so picking
  // one of the two finishes it. The sticky bit is the last input to arrive,
  // so the result is built for both of its values and picked at the end.
  logic [63:0] upper_pair;
  logic [23:0] upper_plain;
  logic [23:0] upper_plus_one;
  logic        far_top [2];
  logic [31:0] far_high [2];
  logic [31:0] far_low [2];

  assign upper_pair = compound_sum(32'({1'b0, big_mantissa[23:1]}), 32'({effective_sub, small_aligned[25:3]}));
  assign upper_plain = upper_pair[23:0];
  assign upper_plus_one = upper_pair[55:32];

  for (genvar sticky = 0; sticky < 2; sticky++) begin : gen_sticky
    logic [4:0]  low_sum;
    logic [3:0]  low;
    logic        low_carry;
    logic [23:0] upper;
    logic        carry_round;
    logic        carry_take_one;
    logic [23:0] carry_rounded;
    logic        place_round;
    logic        place_take_one;
    logic [23:0] place_rounded;
    logic        left_round;
    logic        left_take_one;
    logic [23:0] left_rounded;
    logic [1:0]  left_low;
    logic [31:0] carry_result;
    logic [31:0] place_result;
    logic [31:0] left_result;

    assign low_sum = 5'(fast_sum(32'({big_mantissa[0], 3'b000}), 32'({small_aligned[2:0], 1'(sticky) ^ effective_sub}), effective_sub));
    assign low = low_sum[3:0];
    assign low_carry = low_sum[4];
    assign upper = low_carry ? upper_plus_one : upper_plain;

    // round to nearest even for a carry out, in place, and one place left
    assign carry_round = low[3] & ((|low[2:0]) | upper[0]);
    assign carry_take_one = low_carry | carry_round;
    assign carry_rounded = carry_take_one ? upper_plus_one : upper_plain;

    assign place_round = low[2] & (low[3] | low[1] | low[0]);
    assign place_take_one = low_carry | (low[3] & low[2]);
    assign place_rounded = place_take_one ? upper_plus_one : upper_plain;

    assign left_round = low[1] & (low[2] | low[0]);
    assign left_take_one = low_carry | (low[3] & low[2] & left_round);
    assign left_rounded = left_take_one ? upper_plus_one : upper_plain;
    assign left_low = low[3:2] + 2'(left_round);

    // Rounding over the top leaves a zero fraction, so only the exponent
    // picks on it. A carry out never rounds over, and one at exponent 254
    // overflows. Exponent 255 from rounding over at 254 is infinity already.
    assign carry_result = {big_sign, big_exponent_next, carry_rounded[22:0] & {23{big_exponent != 8'd254}}};
    assign place_result = {big_sign, place_rounded[23] ? big_exponent_next : big_exponent, place_rounded[21:0], low[3] ^ place_round};

    // one place left at exponent 1 underflows unless it rounds over, which clears the fraction anyway
    assign left_result = {big_sign, left_rounded[22] ? big_exponent : big_exponent_prev, {left_rounded[20:0], left_low} & {23{big_exponent != 8'd1}}};

    // An addition either carries out or lands in place, and a subtraction
    // lands in place or one left, so a single late bit picks the case.
    assign far_top[sticky] = effective_sub ? upper[22] : upper[23];
    assign far_high[sticky] = effective_sub ? place_result : carry_result;
    assign far_low[sticky] = effective_sub ? left_result : place_result;
  end

  // near path candidates: exponents equal (either sign), old one above, addend one above
  logic [24:0] old_wide;
  logic [24:0] addend_wide;
  logic [24:0] old_half;
  logic [24:0] addend_half;
  logic [63:0] equal_pair;
  logic        equal_negative;
  logic [24:0] old_above_difference;
  logic [24:0] addend_above_difference;
  logic [4:0]  equal_forward_count;
  logic [4:0]  equal_reverse_count;
  logic [4:0]  apart_count;

  assign old_wide = {old_mantissa, 1'b0};
  assign addend_wide = {addend_mantissa, 1'b0};
  assign old_half = {1'b0, old_mantissa};
  assign addend_half = {1'b0, addend_mantissa};

  assign equal_pair = compound_sum(32'({1'b0, old_wide}), 32'({1'b1, ~addend_wide}));
  assign equal_negative = equal_pair[32+25];
  assign old_above_difference = 25'(fast_sum(32'(old_wide), 32'(~addend_half), 1'b1));
  assign addend_above_difference = 25'(fast_sum(32'(addend_wide), 32'(~old_half), 1'b1));

  assign equal_forward_count = leading_zeros({anticipate(old_wide, addend_wide), 1'b1, 6'd0});
  assign equal_reverse_count = leading_zeros({anticipate(addend_wide, old_wide), 1'b1, 6'd0});
  assign apart_count = leading_zeros({old_above ? anticipate(old_wide, addend_half) : anticipate(addend_wide, old_half), 1'b1, 6'd0});

  logic [24:0] apart_difference;
  logic [24:0] near_difference;
  logic [4:0]  near_count;
  logic        near_sign;
  logic [7:0]  near_base_exponent;
  logic [24:0] near_shifted;
  logic [22:0] near_fraction;
  logic [63:0] near_exponent_pair;
  logic [7:0]  near_exponent;
  logic        near_zero;
  logic        near_underflow;
  logic        use_near;

  assign apart_difference = old_above ? old_above_difference : addend_above_difference;

  always_comb begin
    if (exponent_equal) begin
      near_difference = equal_negative ? ~equal_pair[24:0] : equal_pair[32 +: 25];
      near_count = equal_negative ? equal_reverse_count : equal_forward_count;
      near_sign = equal_negative ? addend_sign : old_sign;
    end else begin
      near_difference = apart_difference;
      near_count = apart_count;
      near_sign = old_above ? old_sign : addend_sign;
    end
  end

  assign near_shifted = normalize(near_difference, near_count);
  assign near_base_exponent = addend_above ? addend_exponent : old_exponent;

  // the anticipated count can be one short
  assign near_fraction = near_shifted[24] ? near_shifted[23:1] : near_shifted[22:0];
  assign near_exponent_pair = compound_sum(32'(near_base_exponent), 32'({3'b111, ~near_count}));
  assign near_exponent = near_shifted[24] ? near_exponent_pair[39:32] : near_exponent_pair[7:0];
  assign near_zero = exponent_equal & (old_mantissa == addend_mantissa);

  // underflow from the count alone, without waiting for the subtraction
  logic [7:0] near_base_exponent_prev;

  assign near_base_exponent_prev = addend_above ? addend_exponent_prev : 8'(fast_sum(32'(old_exponent), 32'hFFFF_FFFF, 1'b0));
  assign near_underflow = near_shifted[24] ? ~fast_less(32'(near_count), 32'(near_base_exponent)) : ~fast_less(32'(near_count), 32'(near_base_exponent_prev));

  // exponents one apart without cancellation need rounding, which the far path does
  assign use_near = effective_sub & (exponent_equal | ((old_above | addend_above) & ~apart_difference[24]));

  // special operands, all known early
  logic        result_nan;
  logic        result_inf;
  logic        inf_sign;
  logic        take_special;
  logic [31:0] special_result;
  logic        take_near;
  logic        take_far;
  logic [31:0] near_result;

  assign result_nan = old_nan | addend_nan | (old_inf & addend_inf & effective_sub);
  assign result_inf = old_inf | addend_inf;
  assign inf_sign = old_inf ? old_sign : addend_sign;
  assign take_special = result_nan | result_inf | old_zero | addend_zero;

  always_comb begin
    if (result_nan) begin
      special_result = tau_pkg::FP_CANONICAL_NAN;
    end else if (result_inf) begin
      special_result = {inf_sign, 8'hFF, 23'd0};
    end else if (old_zero & addend_zero) begin
      special_result = {old_sign & addend_sign, 31'd0};
    end else if (old_zero) begin
      special_result = {addend_sign, addend_exponent, addend_mantissa[22:0]};
    end else begin
      special_result = old_word;
    end
  end

  // an exact zero difference is +0
  assign near_result = {near_sign & ~near_zero, {31{~near_zero & ~near_underflow}} & {near_exponent, near_fraction}};

  assign take_near = ~take_special & use_near;
  assign take_far = ~take_special & ~use_near;

  // far result on the sticky bit, then the late case bit
  logic        far_top_picked;
  logic [31:0] far_result;

  assign far_top_picked = small_sticky ? far_top[1] : far_top[0];
  assign far_result = far_top_picked ? (small_sticky ? far_high[1] : far_high[0]) : (small_sticky ? far_low[1] : far_low[0]);

  // result select, flat so that the far path picks in one level
  assign sum = ({32{take_special}} & special_result)
             | ({32{take_near}} & near_result)
             | ({32{take_far}} & far_result);

endmodule
