// Return assembler. The pass record follows its broadcast down a delay line
// and meets the partitions' response rows at the gather register (E8), which
// keeps only the word that each lane needs (lane w carries word w of the
// addressed partition on a tile read). At E9 each lane served by the pass
// applies its prefix, lanes of a half-wave collect over its passes, and the
// entry leaves for the return queue with the last pass.
module tau_return_assembler
  import tau_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // pass record from the dispatcher (E3)
  input  logic                            rec_atomic,
  input  logic                            rec_write,
  input  logic                            rec_read,
  input  logic [1:0]                      rec_part,
  input  logic                            rec_first,
  input  logic                            rec_last,
  input  logic [TAG_W-1:0]                rec_tag,
  input  logic [LANES-1:0]                rec_mask,
  input  logic                            rec_minmax,
  input  logic                            rec_signed,
  input  logic                            rec_max,
  input  logic [LANES-1:0]                rec_served,
  input  logic [LANES*4-1:0]              rec_bank,
  input  logic [BANKS-1:0]                rec_bank_chan,
  input  logic [LANES*WORD_W-1:0]         rec_prefix,

  // partition response rows (E7)
  input  logic [BANKS*ROW_DATA_W-1:0]     rsp_data,

  // completed entry toward the return queue
  output logic                            entry_valid,
  output logic [LANES*WORD_W-1:0]         entry_data,
  output logic [TAG_W-1:0]                entry_tag,
  output logic [LANES-1:0]                entry_mask,

  // tile read beat toward the tile port
  output logic                            tile_data_valid,
  output logic [TILE_DATA_W-1:0]          tile_data,

  output logic                            busy
);

  localparam int HEAD_W = 1 + 1 + TAG_W + LANES + 3;
  localparam int LANES_W = 2 + BANKS + LANES * (1 + 4 + WORD_W);
  localparam int STAGES = 5;

  // record delay line, E4 to E8 for the head and E4 to E6 for the lanes
  logic [STAGES-1:0]   atomic_line;
  logic [STAGES-1:0]   write_line;
  logic [STAGES-1:0]   read_line;
  logic [HEAD_W-1:0]   head [STAGES];
  logic [LANES_W-1:0]  lanes [STAGES-2];
  logic [STAGES-1:0]   stage_clk;
  logic [STAGES-1:0]   stage_load;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      atomic_line <= '0;
      write_line <= '0;
      read_line <= '0;
    end else begin
      atomic_line <= {atomic_line[STAGES-2:0], rec_atomic};
      write_line <= {write_line[STAGES-2:0], rec_write};
      read_line <= {read_line[STAGES-2:0], rec_read};
    end
  end

  // each stage is clocked only behind a broadcast that carries something
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [HEAD_W-1:0] stage_head;

    if (s == 0) begin : g_first
      assign stage_load[s] = rec_atomic | rec_write | rec_read;
    end else begin : g_next
      assign stage_load[s] = atomic_line[s-1] | write_line[s-1] | read_line[s-1];
    end

    clock_gate u_stage_gate (
      .clk         (core_clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    if (s == 0) begin : g_first_head
      always_ff @(posedge stage_clk[s]) begin
        stage_head <= {rec_first, rec_last, rec_tag, rec_mask, rec_minmax, rec_signed, rec_max};
      end
    end else begin : g_next_head
      always_ff @(posedge stage_clk[s]) begin
        stage_head <= head[s-1];
      end
    end

    assign head[s] = stage_head;

    if (s < STAGES - 2) begin : g_lanes
      logic [LANES_W-1:0] stage_lanes;

      if (s == 0) begin : g_first_lanes
        always_ff @(posedge stage_clk[s]) begin
          stage_lanes <= {rec_part, rec_bank_chan, rec_served, rec_bank, rec_prefix};
        end
      end else begin : g_next_lanes
        always_ff @(posedge stage_clk[s]) begin
          stage_lanes <= lanes[s-1];
        end
      end

      assign lanes[s] = stage_lanes;
    end
  end

  // E7 record stage: for each bank the channel that its lanes read, and each
  // lane's bank as a one-hot select. A tile read beat takes channel 0 on even
  // lanes and channel 1 on odd lanes, and lane w the bank of word w in the
  // addressed partition.
  logic [1:0]              part6;
  logic                    read6;
  logic [BANKS-1:0]        bank_chan6;
  logic [LANES-1:0]        served6;
  logic [LANES*4-1:0]      bank6;
  logic [LANES*WORD_W-1:0] prefix6;
  logic [BANKS-1:0]        pick6 [LANES];
  logic [BANKS-1:0]        pick7 [LANES];
  logic [BANKS-1:0]        even_chan7;
  logic [BANKS-1:0]        odd_chan7;
  logic [LANES-1:0]        served7;
  logic [LANES*WORD_W-1:0] prefix7;

  assign read6 = read_line[STAGES-3];
  assign {part6, bank_chan6, served6, bank6, prefix6} = lanes[STAGES-3];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      pick6[i] = '0;
      if (read6) begin
        pick6[i][{part6, 2'(i / 2)}] = 1'b1;
      end else if (served6[i]) begin
        pick6[i][bank6[4*i +: 4]] = 1'b1;
      end
    end
  end

  always_ff @(posedge stage_clk[STAGES-2]) begin
    for (int i = 0; i < LANES; i++) begin
      pick7[i] <= pick6[i];
    end
    even_chan7 <= read6 ? '0 : bank_chan6;
    odd_chan7 <= read6 ? '1 : bank_chan6;
    served7 <= served6;
    prefix7 <= prefix6;
  end

  // E8 lane state: the second adder input prepared (the prefix for IADD, the
  // inverted prefix with its sign bit flipped for signed min/max)
  logic                    first8;
  logic                    last8;
  logic [TAG_W-1:0]        tag8;
  logic [LANES-1:0]        mask8;
  logic                    minmax8;
  logic                    signed8;
  logic                    max8;
  logic                    minmax7;
  logic                    signed7;
  logic [LANES-1:0]        served8;
  logic [WORD_W-1:0]       addend8 [LANES];
  logic                    atomic7;
  logic                    lanes_clk;

  assign {first8, last8, tag8, mask8, minmax8, signed8, max8} = head[STAGES-1];
  assign {minmax7, signed7} = head[STAGES-2][2:1];
  assign atomic7 = atomic_line[STAGES-2];

  clock_gate u_lanes_gate (
    .clk         (core_clk),
    .enable      (atomic7),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    served8 <= served7;
    for (int i = 0; i < LANES; i++) begin
      addend8[i] <= minmax7 ? ~(prefix7[WORD_W*i +: WORD_W] ^ {signed7, {(WORD_W - 1){1'b0}}}) : prefix7[WORD_W*i +: WORD_W];
    end
  end

  // gather register, clocked for atomic passes and tile reads
  logic [WORD_W-1:0] even_word [BANKS];
  logic [WORD_W-1:0] odd_word [BANKS];
  logic [WORD_W-1:0] picked [LANES];
  logic [WORD_W-1:0] gather [LANES];
  logic              gather_clk;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      even_word[b] = rsp_data[ROW_DATA_W*b + WORD_W*even_chan7[b] +: WORD_W];
      odd_word[b] = rsp_data[ROW_DATA_W*b + WORD_W*odd_chan7[b] +: WORD_W];
    end
    for (int i = 0; i < LANES; i++) begin
      picked[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        picked[i] = picked[i] | ({WORD_W{pick7[i][b]}} & (i % 2 == 1 ? odd_word[b] : even_word[b]));
      end
    end
  end

  clock_gate u_gather_gate (
    .clk         (core_clk),
    .enable      (atomic7 | read_line[STAGES-2]),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    for (int i = 0; i < LANES; i++) begin
      gather[i] <= picked[i];
    end
  end

  // prefix apply on one adder per lane: old + prefix for IADD. For min/max
  // the carry of old - prefix (sign bits flipped when signed) is set when old
  // is not less, so min keeps the prefix on a carry and max keeps it without.
  logic [WORD_W-1:0] old [LANES];
  logic [WORD_W-1:0] prefix [LANES];
  logic [WORD_W-1:0] sum [LANES];
  logic [LANES-1:0]  not_less;
  logic [WORD_W-1:0] result [LANES];
  logic [WORD_W-1:0] collect [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      old[i] = gather[i];
      prefix[i] = ~addend8[i] ^ {signed8, {(WORD_W - 1){1'b0}}};
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_apply
    tau_adder #(
      .WIDTH (WORD_W)
    ) u_apply (
      .a         ({old[i][WORD_W-1] ^ signed8, old[i][WORD_W-2:0]}),
      .b         (addend8[i]),
      .carry_in  (minmax8),
      .sum       (sum[i]),
      .carry_out (not_less[i])
    );
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (!minmax8) begin
        result[i] = sum[i];
      end else if (not_less[i] ^ max8) begin
        result[i] = prefix[i];
      end else begin
        result[i] = old[i];
      end
      if (served8[i]) begin
        entry_data[WORD_W*i +: WORD_W] = result[i];
      end else if (first8) begin
        entry_data[WORD_W*i +: WORD_W] = '0;
      end else begin
        entry_data[WORD_W*i +: WORD_W] = collect[i];
      end
    end
  end

  // lanes of earlier passes
  logic collect_clk;

  clock_gate u_collect_gate (
    .clk         (core_clk),
    .enable      (atomic_line[STAGES-1] & !last8),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    for (int i = 0; i < LANES; i++) begin
      collect[i] <= entry_data[WORD_W*i +: WORD_W];
    end
  end

  assign entry_valid = atomic_line[STAGES-1] & last8;
  assign entry_tag = tag8;
  assign entry_mask = mask8;

  // tile read beat
  assign tile_data_valid = read_line[STAGES-1];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      tile_data[WORD_W*i +: WORD_W] = gather[i];
    end
  end

  assign busy = rec_atomic | rec_write | rec_read | (|atomic_line) | (|write_line) | (|read_line);

endmodule
