// Combiner stage A (E1): bank decode, the address match matrix and the
// pairwise operand compares of a half-wave.
// Lanes of a combining opcode that hit one word form a group led by its lowest
// active lane. The compares run on a key in which every min/max opcode becomes
// an unsigned minimum, and the conflict matrix marks lanes that cannot share a
// pass (one bank, or one shared FP adder for FADD).
module tau_combiner_match
  import tau_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            load,
  input  logic                            e0_valid,
  input  logic [3:0]                      e0_opcode,
  input  logic [LANES-1:0]                e0_mask,
  input  logic [TAG_W-1:0]                e0_tag,
  input  logic [LANES*ADDR_W-1:0]         e0_addr,
  input  logic [LANES*WORD_W-1:0]         e0_operand,
  input  logic [LANES*WORD_W-1:0]         e0_compare,

  output logic                            e1_valid,
  output logic [3:0]                      e1_opcode,
  output logic [LANES-1:0]                e1_mask,
  output logic [TAG_W-1:0]                e1_tag,
  output logic [LANES*4-1:0]              e1_bank,
  output logic [LANES*ROW_W-1:0]          e1_row,
  output logic [LANES-1:0]                e1_chan,
  output logic [LANES*WORD_W-1:0]         e1_operand,
  output logic [LANES*WORD_W-1:0]         e1_compare,
  output logic [LANES-1:0]                e1_leader,
  output logic [LANES*(LANES-1)/2-1:0]    e1_same,
  output logic [LANES*(LANES-1)/2-1:0]    e1_conflict,
  output logic [LANES*(LANES-1)/2-1:0]    e1_lower_wins
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  // FP adder of a bank when adders are shared: banks 2j and 2j+1 share adder j
  // with two adders, banks 0 and 1 share one with three
  function automatic logic [3:0] adder_of(input logic [3:0] bank);
    logic [3:0] adder;
    if (FP_ADDERS == 2) begin
      adder = {bank[3:1], 1'b0};
    end else begin
      adder = {bank[3:2], bank[1] ? bank[1:0] : 2'b00};
    end
    return adder;
  endfunction

  logic [ADDR_W-1:0]      addr [LANES];
  logic [WORD_W-1:0]      key [LANES];
  logic [3:0]             bank [LANES];
  logic [LANES*4-1:0]     bank_flat;
  logic [LANES*ROW_W-1:0] row_flat;
  logic [LANES-1:0]       chan;
  logic [PAIRS-1:0]       same;
  logic [PAIRS-1:0]       conflict;
  logic [PAIRS-1:0]       lower_wins;
  logic [LANES-1:0]       leader;
  logic                   combines;
  logic                   shared_adder;
  logic                   is_max;
  logic                   is_signed;
  logic [WORD_W-1:0]      flip;
  logic                   e1_clk;

  // opcode classes
  assign combines = op_combines(e0_opcode);
  assign shared_adder = (FP_ADDERS < 4) && (e0_opcode == OP_FADD);
  assign is_max = (e0_opcode == OP_SMAX) || (e0_opcode == OP_UMAX);
  assign is_signed = (e0_opcode == OP_SMIN) || (e0_opcode == OP_SMAX);
  assign flip = {is_signed ^ is_max, {(WORD_W - 1){is_max}}};

  // bank decode and compare keys
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      addr[i] = e0_addr[ADDR_W*i +: ADDR_W];
      bank[i] = addr_bank(addr[i]);
      bank_flat[4*i +: 4] = bank[i];
      row_flat[ROW_W*i +: ROW_W] = addr_row(addr[i]);
      chan[i] = addr_chan(addr[i]);
      key[i] = e0_operand[WORD_W*i +: WORD_W] ^ flip;
    end
  end

  // pairwise matrices, pair (i, j) with j < i at bit i*(i-1)/2 + j
  always_comb begin
    for (int i = 1; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          same[i * (i - 1) / 2 + j] = combines & e0_mask[i] & e0_mask[j] & (addr[i] == addr[j]);
          if (shared_adder) begin
            conflict[i * (i - 1) / 2 + j] = adder_of(bank[i]) == adder_of(bank[j]);
          end else begin
            conflict[i * (i - 1) / 2 + j] = bank[i] == bank[j];
          end
          lower_wins[i * (i - 1) / 2 + j] = key[j] <= key[i];
        end
      end
    end
  end

  // group leaders
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      leader[i] = e0_mask[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i && same[i * (i - 1) / 2 + j]) begin
          leader[i] = 1'b0;
        end
      end
    end
  end

  // E1 register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else if (load) begin
      e1_valid <= e0_valid;
    end
  end

  clock_gate u_e1_gate (
    .clk         (core_clk),
    .enable      (load & e0_valid),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_opcode <= e0_opcode;
    e1_mask <= e0_mask;
    e1_tag <= e0_tag;
    e1_bank <= bank_flat;
    e1_row <= row_flat;
    e1_chan <= chan;
    e1_operand <= e0_operand;
    e1_compare <= e0_compare;
    e1_leader <= leader;
    e1_same <= same;
    e1_conflict <= conflict;
    e1_lower_wins <= lower_wins;
  end

endmodule
