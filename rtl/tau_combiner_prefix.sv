// Combiner stage B (E2): every lane's inclusive fold, the sum (IADD) or the
// min/max of the operands of its own group at or below it. Sums are kept in
// carry-save form and the dispatcher completes only the ones it picks: a
// leader sends the fold of its group's last lane (the group operand) and a
// follower returns the fold of the group lane just below it (its exclusive
// prefix). The E2 register holds the half-wave while its passes issue.
module tau_combiner_prefix
  import tau_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            load,
  input  logic                            e1_valid,
  input  logic [3:0]                      e1_opcode,
  input  logic [LANES-1:0]                e1_mask,
  input  logic [TAG_W-1:0]                e1_tag,
  input  logic [LANES*4-1:0]              e1_bank,
  input  logic [LANES*ROW_W-1:0]          e1_row,
  input  logic [LANES-1:0]                e1_chan,
  input  logic [LANES*WORD_W-1:0]         e1_operand,
  input  logic [LANES*WORD_W-1:0]         e1_compare,
  input  logic [LANES-1:0]                e1_leader,
  input  logic [LANES*(LANES-1)/2-1:0]    e1_same,
  input  logic [LANES*(LANES-1)/2-1:0]    e1_conflict,
  input  logic [LANES*(LANES-1)/2-1:0]    e1_lower_wins,

  output logic                            e2_valid,
  output logic [3:0]                      e2_opcode,
  output logic [LANES-1:0]                e2_mask,
  output logic [TAG_W-1:0]                e2_tag,
  output logic [LANES*4-1:0]              e2_bank,
  output logic [LANES*ROW_W-1:0]          e2_row,
  output logic [LANES-1:0]                e2_chan,
  output logic [LANES*WORD_W-1:0]         e2_fold_sum,
  output logic [LANES*WORD_W-1:0]         e2_fold_carry,
  output logic [LANES*WORD_W-1:0]         e2_compare,
  output logic [LANES-1:0]                e2_leader,
  output logic [LANES*LANES-1:0]          e2_pick,
  output logic [LANES*LANES-1:0]          e2_group,
  output logic [LANES*(LANES-1)/2-1:0]    e2_conflict
);

  // 3:2 compressor, carry already shifted to its weight
  function automatic logic [2*WORD_W-1:0] csa(input logic [WORD_W-1:0] a,
                                               input logic [WORD_W-1:0] b,
                                               input logic [WORD_W-1:0] c);
    logic [WORD_W-1:0] sum;
    logic [WORD_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[WORD_W-2:0] & b[WORD_W-2:0]) | (a[WORD_W-2:0] & c[WORD_W-2:0]) | (b[WORD_W-2:0] & c[WORD_W-2:0]), 1'b0};
    return {carry, sum};
  endfunction

  logic [WORD_W-1:0]     operand [LANES];
  logic [LANES-1:0]      same [LANES];
  logic [LANES-1:0]      inclusive [LANES];
  logic [LANES-1:0]      beats [LANES];
  logic [LANES-1:0]      wins [LANES];
  logic [WORD_W-1:0]     extreme [LANES];
  logic [WORD_W-1:0]     term [LANES][LANES];
  logic [2*WORD_W-1:0]   level1a [LANES];
  logic [2*WORD_W-1:0]   level1b [LANES];
  logic [2*WORD_W-1:0]   level2a [LANES];
  logic [2*WORD_W-1:0]   level2b [LANES];
  logic [2*WORD_W-1:0]   level3 [LANES];
  logic [2*WORD_W-1:0]   level4 [LANES];
  logic [LANES*WORD_W-1:0] fold_sum;
  logic [LANES*WORD_W-1:0] fold_carry;
  logic [LANES*LANES-1:0] pick;
  logic [LANES*LANES-1:0] group;
  logic                  minmax;
  logic                  e2_clk;

  assign minmax = (e1_opcode >= OP_SMIN) && (e1_opcode <= OP_UMAX);

  // full match matrix, same[i][j] for i != j
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      operand[i] = e1_operand[WORD_W*i +: WORD_W];
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          same[i][j] = e1_same[i * (i - 1) / 2 + j];
        end else if (j > i) begin
          same[i][j] = e1_same[j * (j - 1) / 2 + i];
        end else begin
          same[i][j] = 1'b0;
        end
        inclusive[i][j] = (j == i) || (j < i && same[i][j]);
      end
    end
  end

  // lane j beats lane k when its key is lower, ties to the lower lane
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int k = 0; k < LANES; k++) begin
        if (j < k) begin
          beats[j][k] = e1_lower_wins[k * (k - 1) / 2 + j];
        end else if (j > k) begin
          beats[j][k] = !e1_lower_wins[j * (j - 1) / 2 + k];
        end else begin
          beats[j][k] = 1'b1;
        end
      end
    end
  end

  // min/max folds by one-hot select
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        wins[i][j] = inclusive[i][j] & !(|(inclusive[i] & ~beats[j]));
      end
      extreme[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        extreme[i] = extreme[i] | ({WORD_W{wins[i][j]}} & operand[j]);
      end
    end
  end

  // IADD folds: carry-save tree
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        term[i][j] = {WORD_W{inclusive[i][j]}} & operand[j];
      end
      level1a[i] = csa(term[i][0], term[i][1], term[i][2]);
      level1b[i] = csa(term[i][3], term[i][4], term[i][5]);
      level2a[i] = csa(level1a[i][WORD_W-1:0], level1a[i][2*WORD_W-1:WORD_W], level1b[i][WORD_W-1:0]);
      level2b[i] = csa(level1b[i][2*WORD_W-1:WORD_W], term[i][6], term[i][7]);
      level3[i] = csa(level2a[i][WORD_W-1:0], level2a[i][2*WORD_W-1:WORD_W], level2b[i][WORD_W-1:0]);
      level4[i] = csa(level3[i][WORD_W-1:0], level3[i][2*WORD_W-1:WORD_W], level2b[i][2*WORD_W-1:WORD_W]);
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      fold_sum[WORD_W*i +: WORD_W] = minmax ? extreme[i] : level4[i][WORD_W-1:0];
      fold_carry[WORD_W*i +: WORD_W] = minmax ? '0 : level4[i][2*WORD_W-1:WORD_W];
    end
  end

  // picks: a leader takes its group's last lane, a follower the member below it
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (e1_leader[i]) begin
          pick[LANES*i + j] = (j == i) || (j > i && same[i][j]);
          for (int k = 0; k < LANES; k++) begin
            if (k > j && k > i && same[i][k]) begin
              pick[LANES*i + j] = 1'b0;
            end
          end
        end else begin
          pick[LANES*i + j] = j < i && same[i][j];
          for (int k = 0; k < LANES; k++) begin
            if (k > j && k < i && same[i][k]) begin
              pick[LANES*i + j] = 1'b0;
            end
          end
        end
      end
    end
  end

  // membership: bit (i, j) when lane i belongs to the group led by lane j
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        group[LANES*i + j] = (j == i) ? e1_leader[i] : (j < i && same[i][j]);
        for (int k = 0; k < LANES; k++) begin
          if (k < j && same[i][k]) begin
            group[LANES*i + j] = 1'b0;
          end
        end
      end
    end
  end

  // E2 register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else if (load) begin
      e2_valid <= e1_valid;
    end
  end

  clock_gate u_e2_gate (
    .clk         (core_clk),
    .enable      (load & e1_valid),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    e2_opcode <= e1_opcode;
    e2_mask <= e1_mask;
    e2_tag <= e1_tag;
    e2_bank <= e1_bank;
    e2_row <= e1_row;
    e2_chan <= e1_chan;
    e2_fold_sum <= fold_sum;
    e2_fold_carry <= fold_carry;
    e2_compare <= e1_compare;
    e2_leader <= e1_leader;
    e2_pick <= pick;
    e2_group <= group;
    e2_conflict <= e1_conflict;
  end

endmodule
