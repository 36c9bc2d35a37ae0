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
  logic [3:0]      fadd_request;
  logic [31:0]     fadd_old_word [4];
  logic [3:0]      fadd_addend_sign;
  logic [7:0]      fadd_addend_exponent [4];
  logic [7:0]      fadd_addend_exponent_next [4];
  logic [7:0]      fadd_addend_exponent_prev [4];
  logic [23:0]     fadd_addend_mantissa [4];
  logic [3:0]      fadd_addend_zero;
  logic [3:0]      fadd_addend_inf;
  logic [3:0]      fadd_addend_nan;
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
    .fadd_request              (fadd_request[0]),
    .fadd_old_word             (fadd_old_word[0]),
    .fadd_addend_sign          (fadd_addend_sign[0]),
    .fadd_addend_exponent      (fadd_addend_exponent[0]),
    .fadd_addend_exponent_next (fadd_addend_exponent_next[0]),
    .fadd_addend_exponent_prev (fadd_addend_exponent_prev[0]),
    .fadd_addend_mantissa      (fadd_addend_mantissa[0]),
    .fadd_addend_zero          (fadd_addend_zero[0]),
    .fadd_addend_inf           (fadd_addend_inf[0]),
    .fadd_addend_nan           (fadd_addend_nan[0]),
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
    .fadd_request              (fadd_request[1]),
    .fadd_old_word             (fadd_old_word[1]),
    .fadd_addend_sign          (fadd_addend_sign[1]),
    .fadd_addend_exponent      (fadd_addend_exponent[1]),
    .fadd_addend_exponent_next (fadd_addend_exponent_next[1]),
    .fadd_addend_exponent_prev (fadd_addend_exponent_prev[1]),
    .fadd_addend_mantissa      (fadd_addend_mantissa[1]),
    .fadd_addend_zero          (fadd_addend_zero[1]),
    .fadd_addend_inf           (fadd_addend_inf[1]),
    .fadd_addend_nan           (fadd_addend_nan[1]),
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
    .fadd_request              (fadd_request[2]),
    .fadd_old_word             (fadd_old_word[2]),
    .fadd_addend_sign          (fadd_addend_sign[2]),
    .fadd_addend_exponent      (fadd_addend_exponent[2]),
    .fadd_addend_exponent_next (fadd_addend_exponent_next[2]),
    .fadd_addend_exponent_prev (fadd_addend_exponent_prev[2]),
    .fadd_addend_mantissa      (fadd_addend_mantissa[2]),
    .fadd_addend_zero          (fadd_addend_zero[2]),
    .fadd_addend_inf           (fadd_addend_inf[2]),
    .fadd_addend_nan           (fadd_addend_nan[2]),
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
    .fadd_request              (fadd_request[3]),
    .fadd_old_word             (fadd_old_word[3]),
    .fadd_addend_sign          (fadd_addend_sign[3]),
    .fadd_addend_exponent      (fadd_addend_exponent[3]),
    .fadd_addend_exponent_next (fadd_addend_exponent_next[3]),
    .fadd_addend_exponent_prev (fadd_addend_exponent_prev[3]),
    .fadd_addend_mantissa      (fadd_addend_mantissa[3]),
    .fadd_addend_zero          (fadd_addend_zero[3]),
    .fadd_addend_inf           (fadd_addend_inf[3]),
    .fadd_addend_nan           (fadd_addend_nan[3]),
    .fadd_sum                  (fadd_sum[3]),
    .rsp_data                  (rsp_data[64*3 +: 64])
  );

  // FP32 adders, one per bank or one per pair of banks
  localparam int SHARED_PAIRS = 4 - FP_ADDERS;

  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    localparam int EVEN = 2 * pair;
    localparam int ODD = 2 * pair + 1;

    if (pair < SHARED_PAIRS) begin : gen_shared
      logic        odd_selected;
      logic [31:0] sum;

      // the dispatcher keeps the two banks of a pair from adding in one cycle
      assign odd_selected = fadd_request[ODD];

      fp32_add u_fadd (
        .old_word             (odd_selected ? fadd_old_word[ODD] : fadd_old_word[EVEN]),
        .addend_sign          (odd_selected ? fadd_addend_sign[ODD] : fadd_addend_sign[EVEN]),
        .addend_exponent      (odd_selected ? fadd_addend_exponent[ODD] : fadd_addend_exponent[EVEN]),
        .addend_exponent_next (odd_selected ? fadd_addend_exponent_next[ODD] : fadd_addend_exponent_next[EVEN]),
        .addend_exponent_prev (odd_selected ? fadd_addend_exponent_prev[ODD] : fadd_addend_exponent_prev[EVEN]),
        .addend_mantissa      (odd_selected ? fadd_addend_mantissa[ODD] : fadd_addend_mantissa[EVEN]),
        .addend_zero          (odd_selected ? fadd_addend_zero[ODD] : fadd_addend_zero[EVEN]),
        .addend_inf           (odd_selected ? fadd_addend_inf[ODD] : fadd_addend_inf[EVEN]),
        .addend_nan           (odd_selected ? fadd_addend_nan[ODD] : fadd_addend_nan[EVEN]),
        .sum                  (sum)
      );

      assign fadd_sum[EVEN] = sum;
      assign fadd_sum[ODD] = sum;
    end else begin : gen_own
      fp32_add u_fadd_even (
        .old_word             (fadd_old_word[EVEN]),
        .addend_sign          (fadd_addend_sign[EVEN]),
        .addend_exponent      (fadd_addend_exponent[EVEN]),
        .addend_exponent_next (fadd_addend_exponent_next[EVEN]),
        .addend_exponent_prev (fadd_addend_exponent_prev[EVEN]),
        .addend_mantissa      (fadd_addend_mantissa[EVEN]),
        .addend_zero          (fadd_addend_zero[EVEN]),
        .addend_inf           (fadd_addend_inf[EVEN]),
        .addend_nan           (fadd_addend_nan[EVEN]),
        .sum                  (fadd_sum[EVEN])
      );

      fp32_add u_fadd_odd (
        .old_word             (fadd_old_word[ODD]),
        .addend_sign          (fadd_addend_sign[ODD]),
        .addend_exponent      (fadd_addend_exponent[ODD]),
        .addend_exponent_next (fadd_addend_exponent_next[ODD]),
        .addend_exponent_prev (fadd_addend_exponent_prev[ODD]),
        .addend_mantissa      (fadd_addend_mantissa[ODD]),
        .addend_zero          (fadd_addend_zero[ODD]),
        .addend_inf           (fadd_addend_inf[ODD]),
        .addend_nan           (fadd_addend_nan[ODD]),
        .sum                  (fadd_sum[ODD])
      );
    end
  end

endmodule
