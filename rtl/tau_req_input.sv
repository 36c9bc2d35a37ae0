// Request input register (E0). req_ready is a register, so it is set only when
// the request taken in the next cycle has a place for sure: E0 will be empty,
// E1 will be empty, or the dispatcher guarantees that the half-wave in E2
// leaves in that cycle. Without that guarantee req_ready falls for a cycle,
// which is the cycle the dispatcher spends on an extra pass.
module tau_req_input
  import tau_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [3:0]                 req_opcode,
  input  logic [LANES-1:0]           req_mask,
  input  logic [TAG_W-1:0]           req_tag,
  input  logic [LANES*ADDR_W-1:0]    req_addr,
  input  logic [LANES*WORD_W-1:0]    req_operand,
  input  logic [LANES*WORD_W-1:0]    req_compare,

  // E1 takes the E0 half-wave this cycle
  input  logic                       advance,
  // E1 will be empty, or E2 will surely advance, in the next cycle
  input  logic                       room_next,

  output logic                       e0_valid,
  output logic [3:0]                 e0_opcode,
  output logic [LANES-1:0]           e0_mask,
  output logic [TAG_W-1:0]           e0_tag,
  output logic [LANES*ADDR_W-1:0]    e0_addr,
  output logic [LANES*WORD_W-1:0]    e0_operand,
  output logic [LANES*WORD_W-1:0]    e0_compare,

  output logic [3:0]                 evt_atomics,
  output logic                       evt_reserved_op
);

  logic       accept;
  logic       e0_valid_next;
  logic       e0_fresh;
  logic       e0_clk;
  logic [3:0] active_lanes;

  assign accept = req_valid & req_ready;
  assign e0_valid_next = accept | (e0_valid & !advance);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_fresh <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      e0_valid <= e0_valid_next;
      e0_fresh <= accept;
      req_ready <= !e0_valid_next | room_next;
    end
  end

  // request data, clocked only on acceptance
  clock_gate u_e0_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (e0_clk)
  );

  always_ff @(posedge e0_clk) begin
    e0_opcode <= req_opcode;
    e0_mask <= req_mask;
    e0_tag <= req_tag;
    e0_addr <= req_addr;
    e0_operand <= req_operand;
    e0_compare <= req_compare;
  end

  // acceptance events, one per half-wave
  always_comb begin
    active_lanes = '0;
    for (int i = 0; i < LANES; i++) begin
      active_lanes = active_lanes + 4'(e0_mask[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evt_atomics <= '0;
      evt_reserved_op <= 1'b0;
    end else begin
      evt_atomics <= e0_fresh ? active_lanes : 4'd0;
      evt_reserved_op <= e0_fresh & op_reserved(e0_opcode);
    end
  end

endmodule
