// Bank partition: the E4 input register for the broadcast, four bank slices
// that each drive their 64-bit response lane from their own E7 register, and
// the FP32 adders. With fewer than four adders, banks 2j and 2j+1 share adder
// j (pairs from bank 0 up), and the dispatcher sends at most one FADD per pair
// per pass.
module bank_partition
  import tau_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_core_n,
  input  logic [LANES*ROW_W-1:0]      cmd_row,
  input  logic [LANES-1:0]            cmd_chan,
  input  logic [LANES*32-1:0]         cmd_operand,
  input  logic [LANES*32-1:0]         cmd_compare,
  input  logic [3:0]                  cmd_opcode,
  input  logic [1:0]                  cmd_kind,
  input  logic [3:0]                  cmd_bank_valid,
  input  logic [4*3-1:0]              cmd_bank_lane,
  output logic [4*64-1:0]             rsp_data,
  input  logic                        scan_en,
  input  logic [SCAN_PART_CHAINS-1:0] scan_in,
  output logic [SCAN_PART_CHAINS-1:0] scan_out
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // input register (E4)
  logic                   input_clk;
  logic [LANES*ROW_W-1:0] in_row;
  logic [LANES-1:0]       in_chan;
  logic [LANES*32-1:0]    in_operand;
  logic [LANES*32-1:0]    in_compare;
  logic [3:0]             in_opcode;
  logic [1:0]             in_kind;
  logic [3:0]             in_bank_valid;
  logic [4*3-1:0]         in_bank_lane;

  clock_gate u_gate_input (
    .clk         (core_clk),
    .enable      (|cmd_bank_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_core_n) begin
      in_bank_valid <= 4'd0;
    end else begin
      in_bank_valid <= cmd_bank_valid;
    end
  end

  always_ff @(posedge input_clk) begin
    in_row <= cmd_row;
    in_chan <= cmd_chan;
    in_operand <= cmd_operand;
    in_compare <= cmd_compare;
    in_opcode <= cmd_opcode;
    in_kind <= cmd_kind;
    in_bank_lane <= cmd_bank_lane;
  end

  // bank slices
  logic [3:0]      fadd_next_request;
  logic [3:0]      fadd_next_takes_sum;
  logic [31:0]     fadd_next_base_word [4];
  logic [3:0]      fadd_next_addend_sign;
  logic [7:0]      fadd_next_addend_exponent [4];
  logic [7:0]      fadd_next_addend_exponent_next [4];
  logic [7:0]      fadd_next_addend_exponent_prev [4];
  logic [23:0]     fadd_next_addend_mantissa [4];
  logic [3:0]      fadd_next_addend_zero;
  logic [3:0]      fadd_next_addend_inf;
  logic [3:0]      fadd_next_addend_nan;
  logic [31:0]     fadd_sum [4];

  bank_slice u_bank0 (
    .core_clk                  (core_clk),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .lane_row                  (in_row),
    .lane_chan                 (in_chan),
    .lane_operand              (in_operand),
    .lane_compare              (in_compare),
    .opcode                    (in_opcode),
    .kind                      (in_kind),
    .bank_valid                (in_bank_valid[0]),
    .bank_lane                 (in_bank_lane[2:0]),
    .tile_high_operand         (in_operand[32*1 +: 32]),
    .fadd_next_request              (fadd_next_request[0]),
    .fadd_next_takes_sum            (fadd_next_takes_sum[0]),
    .fadd_next_base_word            (fadd_next_base_word[0]),
    .fadd_next_addend_sign          (fadd_next_addend_sign[0]),
    .fadd_next_addend_exponent      (fadd_next_addend_exponent[0]),
    .fadd_next_addend_exponent_next (fadd_next_addend_exponent_next[0]),
    .fadd_next_addend_exponent_prev (fadd_next_addend_exponent_prev[0]),
    .fadd_next_addend_mantissa      (fadd_next_addend_mantissa[0]),
    .fadd_next_addend_zero          (fadd_next_addend_zero[0]),
    .fadd_next_addend_inf           (fadd_next_addend_inf[0]),
    .fadd_next_addend_nan           (fadd_next_addend_nan[0]),
    .fadd_sum                  (fadd_sum[0]),
    .rsp_data                  (rsp_data[64*0 +: 64])
  );

  bank_slice u_bank1 (
    .core_clk                  (core_clk),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .lane_row                  (in_row),
    .lane_chan                 (in_chan),
    .lane_operand              (in_operand),
    .lane_compare              (in_compare),
    .opcode                    (in_opcode),
    .kind                      (in_kind),
    .bank_valid                (in_bank_valid[1]),
    .bank_lane                 (in_bank_lane[5:3]),
    .tile_high_operand         (in_operand[32*3 +: 32]),
    .fadd_next_request              (fadd_next_request[1]),
    .fadd_next_takes_sum            (fadd_next_takes_sum[1]),
    .fadd_next_base_word            (fadd_next_base_word[1]),
    .fadd_next_addend_sign          (fadd_next_addend_sign[1]),
    .fadd_next_addend_exponent      (fadd_next_addend_exponent[1]),
    .fadd_next_addend_exponent_next (fadd_next_addend_exponent_next[1]),
    .fadd_next_addend_exponent_prev (fadd_next_addend_exponent_prev[1]),
    .fadd_next_addend_mantissa      (fadd_next_addend_mantissa[1]),
    .fadd_next_addend_zero          (fadd_next_addend_zero[1]),
    .fadd_next_addend_inf           (fadd_next_addend_inf[1]),
    .fadd_next_addend_nan           (fadd_next_addend_nan[1]),
    .fadd_sum                  (fadd_sum[1]),
    .rsp_data                  (rsp_data[64*1 +: 64])
  );

  bank_slice u_bank2 (
    .core_clk                  (core_clk),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .lane_row                  (in_row),
    .lane_chan                 (in_chan),
    .lane_operand              (in_operand),
    .lane_compare              (in_compare),
    .opcode                    (in_opcode),
    .kind                      (in_kind),
    .bank_valid                (in_bank_valid[2]),
    .bank_lane                 (in_bank_lane[8:6]),
    .tile_high_operand         (in_operand[32*5 +: 32]),
    .fadd_next_request              (fadd_next_request[2]),
    .fadd_next_takes_sum            (fadd_next_takes_sum[2]),
    .fadd_next_base_word            (fadd_next_base_word[2]),
    .fadd_next_addend_sign          (fadd_next_addend_sign[2]),
    .fadd_next_addend_exponent      (fadd_next_addend_exponent[2]),
    .fadd_next_addend_exponent_next (fadd_next_addend_exponent_next[2]),
    .fadd_next_addend_exponent_prev (fadd_next_addend_exponent_prev[2]),
    .fadd_next_addend_mantissa      (fadd_next_addend_mantissa[2]),
    .fadd_next_addend_zero          (fadd_next_addend_zero[2]),
    .fadd_next_addend_inf           (fadd_next_addend_inf[2]),
    .fadd_next_addend_nan           (fadd_next_addend_nan[2]),
    .fadd_sum                  (fadd_sum[2]),
    .rsp_data                  (rsp_data[64*2 +: 64])
  );

  bank_slice u_bank3 (
    .core_clk                  (core_clk),
    .rst_core_n                (rst_core_n),
    .scan_en                   (scan_en),
    .lane_row                  (in_row),
    .lane_chan                 (in_chan),
    .lane_operand              (in_operand),
    .lane_compare              (in_compare),
    .opcode                    (in_opcode),
    .kind                      (in_kind),
    .bank_valid                (in_bank_valid[3]),
    .bank_lane                 (in_bank_lane[11:9]),
    .tile_high_operand         (in_operand[32*7 +: 32]),
    .fadd_next_request              (fadd_next_request[3]),
    .fadd_next_takes_sum            (fadd_next_takes_sum[3]),
    .fadd_next_base_word            (fadd_next_base_word[3]),
    .fadd_next_addend_sign          (fadd_next_addend_sign[3]),
    .fadd_next_addend_exponent      (fadd_next_addend_exponent[3]),
    .fadd_next_addend_exponent_next (fadd_next_addend_exponent_next[3]),
    .fadd_next_addend_exponent_prev (fadd_next_addend_exponent_prev[3]),
    .fadd_next_addend_mantissa      (fadd_next_addend_mantissa[3]),
    .fadd_next_addend_zero          (fadd_next_addend_zero[3]),
    .fadd_next_addend_inf           (fadd_next_addend_inf[3]),
    .fadd_next_addend_nan           (fadd_next_addend_nan[3]),
    .fadd_sum                  (fadd_sum[3]),
    .rsp_data                  (rsp_data[64*3 +: 64])
  );

  // FP32 adders, one per bank or one per pair of banks. Each adder has its
  // own operand register (E6), beside it and clocked every cycle, which takes
  // the same values as the old word and addend registers of the bank that
  // adds next. The old word is that bank's forward mux, with the sum picked in
  // the last gate, so the FADD loop is this register, the adder and one mux.
  // A shared adder picks its bank at the register's input: the odd bank when
  // it has an FADD in its select stage, else the even bank.
  localparam int SHARED_PAIRS = 4 - FP_ADDERS;

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    localparam int EVEN = 2 * pair;
    localparam int ODD = 2 * pair + 1;

    if (pair < SHARED_PAIRS) begin : gen_shared
      logic        odd_next;
      logic        next_takes_sum;
      logic [31:0] next_base_word;
      logic [31:0] sum;

      // operand register (E6)
      logic [31:0] operand_old_word;
      logic        operand_addend_sign;
      logic [7:0]  operand_addend_exponent;
      logic [7:0]  operand_addend_exponent_next;
      logic [7:0]  operand_addend_exponent_prev;
      logic [23:0] operand_addend_mantissa;
      logic        operand_addend_zero;
      logic        operand_addend_inf;
      logic        operand_addend_nan;

      // the dispatcher keeps the two banks of a pair from adding in one cycle
      assign odd_next = fadd_next_request[ODD];
      assign next_takes_sum = odd_next ? fadd_next_takes_sum[ODD] : fadd_next_takes_sum[EVEN];
      assign next_base_word = odd_next ? fadd_next_base_word[ODD] : fadd_next_base_word[EVEN];

      always_ff @(posedge core_clk) begin
        operand_old_word <= next_takes_sum ? sum : next_base_word;
        operand_addend_sign <= odd_next ? fadd_next_addend_sign[ODD] : fadd_next_addend_sign[EVEN];
        operand_addend_exponent <= odd_next ? fadd_next_addend_exponent[ODD] : fadd_next_addend_exponent[EVEN];
        operand_addend_exponent_next <= odd_next ? fadd_next_addend_exponent_next[ODD] : fadd_next_addend_exponent_next[EVEN];
        operand_addend_exponent_prev <= odd_next ? fadd_next_addend_exponent_prev[ODD] : fadd_next_addend_exponent_prev[EVEN];
        operand_addend_mantissa <= odd_next ? fadd_next_addend_mantissa[ODD] : fadd_next_addend_mantissa[EVEN];
        operand_addend_zero <= odd_next ? fadd_next_addend_zero[ODD] : fadd_next_addend_zero[EVEN];
        operand_addend_inf <= odd_next ? fadd_next_addend_inf[ODD] : fadd_next_addend_inf[EVEN];
        operand_addend_nan <= odd_next ? fadd_next_addend_nan[ODD] : fadd_next_addend_nan[EVEN];
      end

      fp32_add u_fadd (
        .old_word             (operand_old_word),
        .addend_sign          (operand_addend_sign),
        .addend_exponent      (operand_addend_exponent),
        .addend_exponent_next (operand_addend_exponent_next),
        .addend_exponent_prev (operand_addend_exponent_prev),
        .addend_mantissa      (operand_addend_mantissa),
        .addend_zero          (operand_addend_zero),
        .addend_inf           (operand_addend_inf),
        .addend_nan           (operand_addend_nan),
        .sum                  (sum)
      );

      assign fadd_sum[EVEN] = sum;
      assign fadd_sum[ODD] = sum;
    end else begin : gen_own
      for (genvar side = 0; side < 2; side++) begin : gen_bank
        localparam int BANK = 2 * pair + side;

        // operand register (E6)
        logic [31:0] operand_old_word;
        logic        operand_addend_sign;
        logic [7:0]  operand_addend_exponent;
        logic [7:0]  operand_addend_exponent_next;
        logic [7:0]  operand_addend_exponent_prev;
        logic [23:0] operand_addend_mantissa;
        logic        operand_addend_zero;
        logic        operand_addend_inf;
        logic        operand_addend_nan;

        always_ff @(posedge core_clk) begin
          operand_old_word <= fadd_next_takes_sum[BANK] ? fadd_sum[BANK] : fadd_next_base_word[BANK];
          operand_addend_sign <= fadd_next_addend_sign[BANK];
          operand_addend_exponent <= fadd_next_addend_exponent[BANK];
          operand_addend_exponent_next <= fadd_next_addend_exponent_next[BANK];
          operand_addend_exponent_prev <= fadd_next_addend_exponent_prev[BANK];
          operand_addend_mantissa <= fadd_next_addend_mantissa[BANK];
          operand_addend_zero <= fadd_next_addend_zero[BANK];
          operand_addend_inf <= fadd_next_addend_inf[BANK];
          operand_addend_nan <= fadd_next_addend_nan[BANK];
        end

        fp32_add u_fadd (
          .old_word             (operand_old_word),
          .addend_sign          (operand_addend_sign),
          .addend_exponent      (operand_addend_exponent),
          .addend_exponent_next (operand_addend_exponent_next),
          .addend_exponent_prev (operand_addend_exponent_prev),
          .addend_mantissa      (operand_addend_mantissa),
          .addend_zero          (operand_addend_zero),
          .addend_inf           (operand_addend_inf),
          .addend_nan           (operand_addend_nan),
          .sum                  (fadd_sum[BANK])
        );
      end
    end
  end

endmodule
