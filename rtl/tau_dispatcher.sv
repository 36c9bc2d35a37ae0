// Pass dispatcher (E3). Every pass gives each bank the lowest pending lane
// that targets it (a group leader stands for its whole group), and the E2
// register holds until the lanes in conflict have had their passes. Atomic
// passes, tile writes and tile reads share broadcast cycles round-robin; a
// first pass needs a return credit and a tile read a read buffer credit. One
// broadcast register drives all four partitions, and a pass record leaves
// with it for the return assembler.
module tau_dispatcher
  import tau_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  // half-wave in E2
  input  logic                                  e2_valid,
  input  logic [3:0]                            e2_opcode,
  input  logic [LANES-1:0]                      e2_mask,
  input  logic [TAG_W-1:0]                      e2_tag,
  input  logic [LANES*4-1:0]                    e2_bank,
  input  logic [LANES*ROW_W-1:0]                e2_row,
  input  logic [LANES-1:0]                      e2_chan,
  input  logic [LANES*WORD_W-1:0]               e2_fold_sum,
  input  logic [LANES*WORD_W-1:0]               e2_fold_carry,
  input  logic [LANES*WORD_W-1:0]               e2_compare,
  input  logic [LANES-1:0]                      e2_leader,
  input  logic [LANES*LANES-1:0]                e2_pick,
  input  logic [LANES*LANES-1:0]                e2_group,
  input  logic [LANES*(LANES-1)/2-1:0]          e2_conflict,
  output logic                                  e2_advance,

  // combiner state for the acceptance guarantee
  input  logic                                  e0_valid,
  input  logic                                  e1_valid,
  input  logic [LANES-1:0]                      e1_leader,
  input  logic [LANES*(LANES-1)/2-1:0]          e1_conflict,
  output logic                                  room_next,

  // tile queue heads
  input  logic                                  tile_wr_request,
  input  logic [1:0]                            tile_wr_part,
  input  logic [ROW_W-1:0]                      tile_wr_row,
  input  logic [TILE_DATA_W-1:0]                tile_wr_data,
  input  logic                                  tile_rd_request,
  input  logic [1:0]                            tile_rd_part,
  input  logic [ROW_W-1:0]                      tile_rd_row,
  output logic                                  tile_wr_issue,
  output logic                                  tile_rd_issue,
  input  logic                                  tile_wr_request_next,
  input  logic                                  tile_rd_request_next,

  input  logic                                  credit_return,

  // broadcast register
  output logic [LANES*ROW_W-1:0]                cmd_row,
  output logic [LANES-1:0]                      cmd_chan,
  output logic [LANES*WORD_W-1:0]               cmd_operand,
  output logic [LANES*WORD_W-1:0]               cmd_compare,
  output logic [3:0]                            cmd_opcode,
  output logic [1:0]                            cmd_kind,
  output logic [BANKS-1:0]                      cmd_bank_valid,
  output logic [BANKS*LANE_W-1:0]               cmd_bank_lane,

  // pass record
  output logic                                  rec_atomic,
  output logic                                  rec_write,
  output logic                                  rec_read,
  output logic [1:0]                            rec_part,
  output logic                                  rec_first,
  output logic                                  rec_last,
  output logic [TAG_W-1:0]                      rec_tag,
  output logic [LANES-1:0]                      rec_mask,
  output logic                                  rec_minmax,
  output logic                                  rec_signed,
  output logic                                  rec_max,
  output logic [LANES-1:0]                      rec_served,
  output logic [LANES*4-1:0]                    rec_bank,
  output logic [BANKS-1:0]                      rec_bank_chan,
  output logic [LANES*WORD_W-1:0]               rec_prefix,

  // activity
  input  logic                                  busy_front,
  input  logic                                  busy_back,
  output logic                                  evt_pass,
  output logic                                  evt_extra_pass,
  output logic                                  evt_tile_beat,
  output logic                                  core_idle
);

  localparam int CREDITS = QUEUE_DEPTH + 1;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  // round-robin owners
  localparam logic [1:0] OWNER_ATOMIC = 2'd0;
  localparam logic [1:0] OWNER_WRITE  = 2'd1;
  localparam logic [1:0] OWNER_READ   = 2'd2;

  logic [LANES-1:0]            done;
  logic                        first;
  logic [LANES-1:0]            pending;
  logic [LANES-1:0]            blocked;
  logic [LANES-1:0]            issue;
  logic                        last;
  logic [LANES-1:0]            served;
  logic [BANKS-1:0]            bank_valid;
  logic [BANKS-1:0]            bank_chan;
  logic [LANE_W-1:0]           bank_lane [BANKS];
  logic [CREDIT_W-1:0]         credits;
  logic                        credit_ok;
  logic [CREDIT_W-1:0]         credits_next;
  logic [1:0]                  last_owner;
  logic                        atomic_request;
  logic                        grant_atomic;
  logic                        grant_write;
  logic                        grant_read;
  logic                        grant_tile;
  logic [1:0]                  tile_part;
  logic [ROW_W-1:0]            tile_row;
  logic                        minmax;
  logic                        prefix_op;
  logic                        is_max;
  logic                        is_signed;
  logic [WORD_W-1:0]           flip;
  logic [WORD_W-1:0]           identity;
  logic [WORD_W-1:0]           picked_sum [LANES];
  logic [WORD_W-1:0]           picked_carry [LANES];
  logic [LANES*WORD_W-1:0]     value;
  logic                        e1_valid_next;
  logic                        e2_valid_next;
  logic [LANES-1:0]            pending_next;
  logic [LANES*(LANES-1)/2-1:0] conflict_next;
  logic                        first_next;
  logic                        single_next;
  logic [1:0]                  last_owner_next;
  logic                        atomic_first_next;
  logic                        e2_sure_next;
  logic                        reset_held;

  // operands: a leader sends its group's fold, a follower keeps its prefix
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      picked_sum[i] = '0;
      picked_carry[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        picked_sum[i] = picked_sum[i] | ({WORD_W{e2_pick[LANES*i + j]}} & e2_fold_sum[WORD_W*j +: WORD_W]);
        picked_carry[i] = picked_carry[i] | ({WORD_W{e2_pick[LANES*i + j]}} & e2_fold_carry[WORD_W*j +: WORD_W]);
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_value
    tau_adder #(
      .WIDTH (WORD_W)
    ) u_value (
      .a         (picked_sum[i]),
      .b         (picked_carry[i]),
      .carry_in  (1'b0),
      .sum       (value[WORD_W*i +: WORD_W]),
      .carry_out ()
    );
  end

  // lanes of this pass
  assign pending = e2_leader & ~done;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j < i && pending[j] && e2_conflict[i * (i - 1) / 2 + j]) begin
          blocked[i] = 1'b1;
        end
      end
    end
  end

  assign issue = pending & ~blocked;
  assign last = !(|(pending & blocked));

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      served[i] = |(e2_group[LANES*i +: LANES] & issue);
    end
  end

  // bank fields of an atomic pass
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_valid[b] = 1'b0;
      bank_chan[b] = 1'b0;
      bank_lane[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (issue[i] && e2_bank[4*i +: 4] == 4'(b)) begin
          bank_valid[b] = 1'b1;
          bank_chan[b] = bank_chan[b] | e2_chan[i];
          bank_lane[b] = bank_lane[b] | LANE_W'(i);
        end
      end
    end
  end

  // arbitration among atomic passes, tile writes and tile reads
  assign atomic_request = e2_valid & (!first | credit_ok);

  always_comb begin
    grant_atomic = 1'b0;
    grant_write = 1'b0;
    grant_read = 1'b0;
    case (last_owner)
      OWNER_ATOMIC: begin
        grant_write = tile_wr_request;
        grant_read = !tile_wr_request & tile_rd_request;
        grant_atomic = !tile_wr_request & !tile_rd_request & atomic_request;
      end
      OWNER_WRITE: begin
        grant_read = tile_rd_request;
        grant_atomic = !tile_rd_request & atomic_request;
        grant_write = !tile_rd_request & !atomic_request & tile_wr_request;
      end
      default: begin
        grant_atomic = atomic_request;
        grant_write = !atomic_request & tile_wr_request;
        grant_read = !atomic_request & !tile_wr_request & tile_rd_request;
      end
    endcase
  end

  assign grant_tile = grant_write | grant_read;
  assign tile_wr_issue = grant_write;
  assign tile_rd_issue = grant_read;
  assign e2_advance = !e2_valid | (grant_atomic & last);

  always_comb begin
    if (grant_atomic) begin
      last_owner_next = OWNER_ATOMIC;
    end else if (grant_write) begin
      last_owner_next = OWNER_WRITE;
    end else if (grant_read) begin
      last_owner_next = OWNER_READ;
    end else begin
      last_owner_next = last_owner;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_owner <= OWNER_READ;
    end else begin
      last_owner <= last_owner_next;
    end
  end

  // pass state of the half-wave in E2
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      done <= '0;
      first <= 1'b1;
    end else if (e2_advance) begin
      done <= '0;
      first <= 1'b1;
    end else if (grant_atomic) begin
      done <= done | issue;
      first <= 1'b0;
    end
  end

  // return credits: queue entries plus the output stage
  assign credits_next = credits - CREDIT_W'(grant_atomic & first) + CREDIT_W'(credit_return);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
      credit_ok <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ok <= credits_next != '0;
    end
  end

  // Acceptance guarantee for the next cycle: the half-wave then in E2 needs a
  // single pass, has its credit, and the arbiter serves atomics first. The
  // tile queues are judged by their heads' requests of the next cycle, so a
  // tile access that may not go takes no acceptance cycle. Those never miss a
  // request, and only an access accepted into an empty queue may count as
  // requesting when it will wait.
  assign e1_valid_next = (!e1_valid | e2_advance) ? e0_valid : e1_valid;
  assign e2_valid_next = e2_advance ? e1_valid : e2_valid;
  assign pending_next = e2_advance ? e1_leader : (pending & ~(issue & {LANES{grant_atomic}}));
  assign conflict_next = e2_advance ? e1_conflict : e2_conflict;
  assign first_next = e2_advance | (first & !grant_atomic);

  always_comb begin
    single_next = 1'b1;
    for (int i = 1; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        if (j < i && pending_next[i] && pending_next[j] && conflict_next[i * (i - 1) / 2 + j]) begin
          single_next = 1'b0;
        end
      end
    end
  end

  assign atomic_first_next = (last_owner_next == OWNER_READ) || (last_owner_next == OWNER_WRITE && !tile_rd_request_next) || (!tile_wr_request_next && !tile_rd_request_next);
  assign e2_sure_next = !e2_valid_next | (single_next & (!first_next | (credits_next != '0)) & atomic_first_next);
  assign room_next = !e1_valid_next | e2_sure_next;

  // broadcast register
  assign tile_part = grant_write ? tile_wr_part : tile_rd_part;
  assign tile_row = grant_write ? tile_wr_row : tile_rd_row;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_kind <= KIND_NONE;
      cmd_bank_valid <= '0;
    end else begin
      if (grant_atomic) begin
        cmd_kind <= KIND_ATOMIC;
      end else if (grant_write) begin
        cmd_kind <= KIND_TILE_WR;
      end else if (grant_read) begin
        cmd_kind <= KIND_TILE_RD;
      end else begin
        cmd_kind <= KIND_NONE;
      end
      for (int b = 0; b < BANKS; b++) begin
        cmd_bank_valid[b] <= grant_atomic ? bank_valid[b] : grant_tile & (tile_part == 2'(b / BANKS_PER_PART));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      cmd_bank_lane[LANE_W*b +: LANE_W] <= grant_atomic ? bank_lane[b] : LANE_W'(2 * (b % BANKS_PER_PART));
    end
    for (int i = 0; i < LANES; i++) begin
      cmd_row[ROW_W*i +: ROW_W] <= grant_atomic ? e2_row[ROW_W*i +: ROW_W] : tile_row;
    end
    cmd_chan <= e2_chan;
    cmd_operand <= grant_write ? tile_wr_data : value;
    cmd_compare <= e2_compare;
    cmd_opcode <= e2_opcode;
  end

  // return prefixes: identity for leaders and for opcodes without one
  assign minmax = (e2_opcode >= OP_SMIN) && (e2_opcode <= OP_UMAX);
  assign prefix_op = e2_opcode <= OP_UMAX;
  assign is_max = (e2_opcode == OP_SMAX) || (e2_opcode == OP_UMAX);
  assign is_signed = (e2_opcode == OP_SMIN) || (e2_opcode == OP_SMAX);
  assign flip = {is_signed ^ is_max, {(WORD_W - 1){is_max}}};
  assign identity = minmax ? ~flip : '0;

  // pass record
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rec_atomic <= 1'b0;
      rec_write <= 1'b0;
      rec_read <= 1'b0;
    end else begin
      rec_atomic <= grant_atomic;
      rec_write <= grant_write;
      rec_read <= grant_read;
    end
  end

  always_ff @(posedge core_clk) begin
    rec_part <= tile_rd_part;
    rec_first <= first;
    rec_last <= last;
    rec_tag <= e2_tag;
    rec_mask <= e2_mask;
    rec_minmax <= minmax;
    rec_signed <= is_signed;
    rec_max <= is_max;
    rec_served <= served;
    rec_bank <= e2_bank;
    rec_bank_chan <= bank_chan;
    for (int i = 0; i < LANES; i++) begin
      rec_prefix[WORD_W*i +: WORD_W] <= (e2_leader[i] || !prefix_op) ? identity : value[WORD_W*i +: WORD_W];
    end
  end

  // Event pulses and idle level. A reset that drops work raises the idle level
  // one cycle after the first reset edge, so a cycle after the counters' reset
  // flag, and the fabric never takes CORE_IDLE before CORE_RESET (STATUS goes
  // 0x0, 0x1, 0x3, never through 0x2). An idle core stays idle.
  always_ff @(posedge core_clk) begin
    reset_held <= !rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evt_pass <= 1'b0;
      evt_extra_pass <= 1'b0;
      evt_tile_beat <= 1'b0;
      core_idle <= core_idle | reset_held;
    end else begin
      evt_pass <= grant_atomic;
      evt_extra_pass <= grant_atomic & !first;
      evt_tile_beat <= grant_tile;
      core_idle <= !(busy_front | busy_back | e2_valid | (credits != CREDIT_W'(CREDITS)));
    end
  end

endmodule
