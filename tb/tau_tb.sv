// Self-checking testbench of tau_top against the reference model in tau_ref_pkg
module tau_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tau_pkg::*;
  import tau_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Design ports

  logic                     core_clk;
  logic                     rst_core_n;
  logic                     fab_clk;
  logic                     rst_fab_n;

  logic                     req_valid;
  logic                     req_ready;
  logic [3:0]               req_opcode;
  logic [7:0]               req_mask;
  logic [9:0]               req_tag;
  logic [95:0]              req_addr;
  logic [255:0]             req_operand;
  logic [255:0]             req_compare;

  logic                     ret_valid;
  logic                     ret_ready;
  logic [7:0]               ret_mask;
  logic [9:0]               ret_tag;
  logic [255:0]             ret_data;

  logic                     tile_wr_valid;
  logic                     tile_wr_ready;
  logic [8:0]               tile_wr_addr;
  logic [255:0]             tile_wr_data;
  logic                     tile_rd_valid;
  logic                     tile_rd_ready;
  logic [8:0]               tile_rd_addr;
  logic                     tile_rsp_valid;
  logic                     tile_rsp_ready;
  logic [255:0]             tile_rsp_data;

  logic                     ahb_hsel;
  logic [11:0]              ahb_haddr;
  logic [1:0]               ahb_htrans;
  logic                     ahb_hwrite;
  logic [2:0]               ahb_hsize;
  logic [31:0]              ahb_hwdata;
  logic                     ahb_hready;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;

  logic [287:0]             ft_in;
  logic [287:0]             ft_out;

  logic                     scan_en;
  logic                     scan_mode;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  tau_top dut (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .fab_clk        (fab_clk),
    .rst_fab_n      (rst_fab_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_opcode     (req_opcode),
    .req_mask       (req_mask),
    .req_tag        (req_tag),
    .req_addr       (req_addr),
    .req_operand    (req_operand),
    .req_compare    (req_compare),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_mask       (ret_mask),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .tile_wr_valid  (tile_wr_valid),
    .tile_wr_ready  (tile_wr_ready),
    .tile_wr_addr   (tile_wr_addr),
    .tile_wr_data   (tile_wr_data),
    .tile_rd_valid  (tile_rd_valid),
    .tile_rd_ready  (tile_rd_ready),
    .tile_rd_addr   (tile_rd_addr),
    .tile_rsp_valid (tile_rsp_valid),
    .tile_rsp_ready (tile_rsp_ready),
    .tile_rsp_data  (tile_rsp_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ft_in          (ft_in),
    .ft_out         (ft_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control and error reporting

  string       test_name;
  int          seed;
  int          errors;
  int          error_limit;
  real         core_period_ns;
  int          cyc;
  logic        ahb_other_wait;
  logic        ahb_hold_bus;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR at %0.3f ns (core edge %0d): %s", $realtime, cyc, message);
    if (errors == error_limit)
      $display("further errors are counted but not printed");
  endfunction

  // Pseudo-random stream, the same in every simulator. The generators are class methods so that
  // they stay calls in the compiled bench instead of being expanded at every use.
  class bench_random;
    logic [63:0] state;

    function new(input logic [63:0] seed_value);
      state = seed_value;
    endfunction

    function logic [31:0] word();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(input int limit);
      return int'(word() % 32'(limit));
    endfunction

    function logic hit(input int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      value[31:0] = word();
      value[63:32] = word();
      value[95:64] = word();
      value[127:96] = word();
      value[159:128] = word();
      value[191:160] = word();
      value[223:192] = word();
      value[255:224] = word();
      return value;
    endfunction

    // FP32 operands weighted towards the cases that matter
    function logic [31:0] fp(input logic [31:0] other);
      logic [31:0] value;
      case (below(16))
        0: begin
          case (below(12))
            0:  value = 32'h0000_0000;
            1:  value = 32'h8000_0000;
            2:  value = 32'h7F80_0000;
            3:  value = 32'hFF80_0000;
            4:  value = 32'h7FC0_0000;
            5:  value = 32'h7F80_0001;
            6:  value = 32'hFFC1_2345;
            7:  value = 32'h7F7F_FFFF;
            8:  value = 32'hFF7F_FFFF;
            9:  value = 32'h0080_0000;
            10: value = 32'h8080_0000;
            default: value = 32'h3F80_0000;
          endcase
        end
        1: value = word() & 32'h807F_FFFF;
        2: value = other ^ 32'h8000_0000;
        3: value = (other ^ 32'h8000_0000) + 32'(below(5)) - 32'd2;
        4: value = (other & 32'hFF80_0000) | (word() & 32'h007F_FFFF) ^ (word() & 32'h8000_0000);
        5: value = (word() & 32'h80FF_FFFF) | (32'(below(3)) << 23);
        6: value = (word() & 32'h807F_FFFF) | (32'(252 + below(3)) << 23);
        7: value = word();
        default: begin
          // moderate exponents, so that sums round
          value = (word() & 32'h807F_FFFF) | (32'(112 + below(32)) << 23);
        end
      endcase
      return value;
    endfunction
  endclass

  // streams: 0 sequencer, 1 core engine, 2 fabric master
  bench_random rng_sequencer;
  bench_random rng_core;
  bench_random rng_fabric;

  function automatic bench_random stream_of(input int stream);
    case (stream)
      1: return rng_core;
      2: return rng_fabric;
      default: return rng_sequencer;
    endcase
  endfunction

  function automatic logic [31:0] rand32(input int stream);
    bench_random source;
    source = stream_of(stream);
    return source.word();
  endfunction

  function automatic int rand_below(input int stream, input int limit);
    bench_random source;
    source = stream_of(stream);
    return source.below(limit);
  endfunction

  function automatic logic chance(input int stream, input int percent);
    bench_random source;
    source = stream_of(stream);
    return source.hit(percent);
  endfunction

  function automatic logic [255:0] rand256(input int stream);
    bench_random source;
    source = stream_of(stream);
    return source.wide();
  endfunction

  function automatic logic [31:0] rand_fp(input int stream, input logic [31:0] other);
    bench_random source;
    source = stream_of(stream);
    return source.fp(other);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks and sampling
  //
  // Inputs change a short time after each rising edge and outputs are sampled just before it,
  // so the bench also works on zero-delay netlists.

  localparam real CORE_DRIVE_NS = 0.10;
  localparam real CORE_SAMPLE_NS = 0.05;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_DRIVE_NS = 0.30;
  localparam real FAB_SAMPLE_NS = 0.10;

  real core_high_ns;
  real core_low_ns;

  // core-domain samples
  logic         s_req_ready;
  logic         s_ret_valid;
  logic [7:0]   s_ret_mask;
  logic [9:0]   s_ret_tag;
  logic [255:0] s_ret_data;
  logic         s_tile_wr_ready;
  logic         s_tile_rd_ready;
  logic         s_tile_rsp_valid;
  logic [255:0] s_tile_rsp_data;
  logic [287:0] s_ft_out;

  // fabric-domain samples
  logic         s_hreadyout;
  logic         s_hready;
  logic [31:0]  s_hrdata;
  logic         s_hresp;

  function automatic void core_sample();
    s_req_ready = req_ready;
    s_ret_valid = ret_valid;
    s_ret_mask = ret_mask;
    s_ret_tag = ret_tag;
    s_ret_data = ret_data;
    s_tile_wr_ready = tile_wr_ready;
    s_tile_rd_ready = tile_rd_ready;
    s_tile_rsp_valid = tile_rsp_valid;
    s_tile_rsp_data = tile_rsp_data;
    s_ft_out = ft_out;
  endfunction

  function automatic void fab_sample();
    s_hreadyout = ahb_hreadyout;
    s_hready = ahb_hready;
    s_hrdata = ahb_hrdata;
    s_hresp = ahb_hresp;
  endfunction

  initial begin
    int period_ps;
    core_clk = 1'b0;
    core_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = int'(core_period_ns * 1000.0 + 0.5);
    core_high_ns = real'(period_ps / 2) / 1000.0;
    core_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #(core_low_ns);
    forever begin
      core_clk = 1'b1;
      #(CORE_DRIVE_NS);
      core_step();
      #(core_high_ns - CORE_DRIVE_NS);
      core_clk = 1'b0;
      #(core_low_ns - CORE_SAMPLE_NS);
      core_sample();
      #(CORE_SAMPLE_NS);
    end
  end

  initial begin
    fab_clk = 1'b0;
    #(0.37);
    forever begin
      fab_clk = 1'b1;
      #(FAB_DRIVE_NS);
      fab_step();
      #(FAB_PERIOD_NS / 2.0 - FAB_DRIVE_NS);
      fab_clk = 1'b0;
      ahb_hready = ahb_other_wait ? 1'b0 : ahb_hreadyout;
      #(FAB_PERIOD_NS / 2.0 - FAB_SAMPLE_NS);
      fab_sample();
      #(FAB_SAMPLE_NS);
    end
  end

  // ---------------------------------------------------------------------------
  // Reference state

  logic [31:0] model_mem [4096];
  logic        model_known [4096];

  // values a word may hold after a core reset cut off the operations on it
  localparam int CANDIDATES = 16;
  logic        any_value [4096];
  int          candidate_count [4096];
  logic [31:0] candidate_value [4096][CANDIDATES];
  logic [31:0] shadow_mem [4096];

  int unsigned m_atomics;
  int unsigned m_passes;
  int unsigned m_extra;
  int unsigned m_beats;
  int unsigned m_stalls;
  logic        m_error;
  logic        count_en;
  int unsigned m_atomics_history [16];

  function automatic logic [255:0] model_beat(input logic [8:0] beat);
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32*w +: 32] = model_mem[{beat, 3'(w)}];
    return data;
  endfunction

  function automatic logic [255:0] shadow_beat(input logic [8:0] beat);
    logic [255:0] data;
    for (int w = 0; w < 8; w++)
      data[32*w +: 32] = shadow_mem[{beat, 3'(w)}];
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus sources (circular buffers)

  localparam int SRC_DEPTH = 4096;

  logic [3:0]   rq_op [SRC_DEPTH];
  logic [7:0]   rq_mask [SRC_DEPTH];
  logic [9:0]   rq_tag [SRC_DEPTH];
  logic [95:0]  rq_addr [SRC_DEPTH];
  logic [255:0] rq_operand [SRC_DEPTH];
  logic [255:0] rq_compare [SRC_DEPTH];
  int           rq_at [SRC_DEPTH];
  int           rq_slot [SRC_DEPTH];
  logic         rq_check [SRC_DEPTH];
  int           rq_head;
  int           rq_count;

  logic [8:0]   tw_addr [SRC_DEPTH];
  logic [255:0] tw_data [SRC_DEPTH];
  int           tw_at [SRC_DEPTH];
  int           tw_slot [SRC_DEPTH];
  logic         tw_apply [SRC_DEPTH];
  int           tw_head;
  int           tw_count;

  logic [8:0]   tr_addr [SRC_DEPTH];
  int           tr_at [SRC_DEPTH];
  int           tr_slot [SRC_DEPTH];
  logic         tr_check [SRC_DEPTH];
  int           tr_head;
  int           tr_count;

  // expected returns and tile responses
  localparam int EXP_DEPTH = 1024;

  logic [9:0]   ex_tag [EXP_DEPTH];
  logic [7:0]   ex_mask [EXP_DEPTH];
  logic [255:0] ex_data [EXP_DEPTH];
  logic [95:0]  ex_addr [EXP_DEPTH];
  logic [3:0]   ex_op [EXP_DEPTH];
  int           ex_passes [EXP_DEPTH];
  logic [255:0] ex_old [EXP_DEPTH];
  logic [255:0] ex_new [EXP_DEPTH];
  logic [255:0] ex_operand [EXP_DEPTH];
  logic [255:0] ex_compare [EXP_DEPTH];
  int           ex_acc [EXP_DEPTH];
  int           ex_pred [EXP_DEPTH];
  int           ex_slot [EXP_DEPTH];
  logic         ex_check [EXP_DEPTH];
  int           ex_head;
  int           ex_count;
  int           ex_first_seen;

  logic [8:0]   et_addr [EXP_DEPTH];
  logic [255:0] et_data [EXP_DEPTH];
  logic [7:0]   et_unknown [EXP_DEPTH];
  int           et_acc [EXP_DEPTH];
  int           et_slot [EXP_DEPTH];
  logic         et_check [EXP_DEPTH];
  int           et_head;
  int           et_count;

  // records of selected transfers: acceptance edge, completion edge and data
  localparam int SLOTS = 64;

  int           slot_acc [SLOTS];
  int           slot_done [SLOTS];
  logic [255:0] slot_data [SLOTS];
  logic [7:0]   slot_mask [SLOTS];
  logic [9:0]   slot_tag [SLOTS];

  // tile writes not yet known to have reached the banks, per beat
  int           beat_write_seq [512];
  int           beat_write_done [512];
  int           et_write_seq [EXP_DEPTH];

  // engine settings
  int           req_gap_percent;
  int           tile_gap_percent;
  int           ret_ready_percent;
  int           rsp_ready_percent;
  logic         timing_check;
  int           last_pass_edge;
  int           ft_mode;
  logic [287:0] ft_pattern;
  logic [287:0] ft_history [4];
  int           ft_valid_from;

  // engine statistics
  int           req_accepted;
  int           tile_wr_accepted;
  int           tile_rd_accepted;
  int           returns_seen;
  int           tile_rsp_seen;
  int           last_ret_edge;
  int           last_rsp_edge;
  int           first_req_ready_edge;
  int           first_wr_ready_edge;
  int           first_rd_ready_edge;
  int           first_req_accept_edge;
  int           first_wr_accept_edge;
  int           first_rd_accept_edge;
  int           last_wr_accept_edge;
  int           last_rd_accept_edge;
  int           first_rsp_edge;
  int           inflight_run;

  // reset state
  logic         core_in_reset;
  int           core_reset_edge;
  int           core_release_edge;
  logic         outputs_judged;
  logic         ret_held;
  logic [7:0]   held_ret_mask;
  logic [9:0]   held_ret_tag;
  logic [255:0] held_ret_data;
  logic         rsp_held;
  logic [255:0] held_rsp_data;

  int           next_tag;

  function automatic void push_request(input logic [3:0] op, input logic [7:0] mask, input logic [95:0] addr,
                                       input logic [255:0] operand, input logic [255:0] compare,
                                       input int at, input int slot, input logic check);
    int index;
    logic [511:0] result;
    logic [255:0] old_words;
    if (rq_count >= SRC_DEPTH) begin
      fail("request source overflow (bench)");
      return;
    end
    index = (rq_head + rq_count) % SRC_DEPTH;
    rq_op[index] = op;
    rq_mask[index] = mask;
    rq_tag[index] = 10'(next_tag);
    next_tag = next_tag * 5 + 3;
    rq_addr[index] = addr;
    rq_operand[index] = operand;
    rq_compare[index] = compare;
    rq_at[index] = at;
    rq_slot[index] = slot;
    rq_check[index] = check;
    rq_count++;

    // shadow copy: the state once everything queued so far has executed
    for (int i = 0; i < 8; i++)
      old_words[32*i +: 32] = shadow_mem[addr[12*i +: 12]];
    result = halfwave_execute(op, mask, addr, operand, compare, old_words);
    for (int i = 0; i < 8; i++)
      if (mask[i])
        shadow_mem[addr[12*i +: 12]] = result[256 + 32*i +: 32];
  endfunction

  function automatic void push_tile_write(input logic [8:0] beat, input logic [255:0] data,
                                          input int at, input int slot, input logic apply);
    int index;
    if (tw_count >= SRC_DEPTH) begin
      fail("tile write source overflow (bench)");
      return;
    end
    index = (tw_head + tw_count) % SRC_DEPTH;
    tw_addr[index] = beat;
    tw_data[index] = data;
    tw_at[index] = at;
    tw_slot[index] = slot;
    tw_apply[index] = apply;
    tw_count++;
    for (int w = 0; w < 8; w++)
      shadow_mem[{beat, 3'(w)}] = data[32*w +: 32];
  endfunction

  function automatic void push_tile_read(input logic [8:0] beat, input int at, input int slot, input logic check);
    int index;
    if (tr_count >= SRC_DEPTH) begin
      fail("tile read source overflow (bench)");
      return;
    end
    index = (tr_head + tr_count) % SRC_DEPTH;
    tr_addr[index] = beat;
    tr_at[index] = at;
    tr_slot[index] = slot;
    tr_check[index] = check;
    tr_count++;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain engine, run once per core_clk edge

  function automatic void accept_request();
    logic [511:0] result;
    logic [255:0] old_words;
    int           passes;
    int           first_pass;
    int           index;
    int           slot;

    index = (ex_head + ex_count) % EXP_DEPTH;
    slot = rq_slot[rq_head];
    passes = halfwave_passes(req_opcode, req_mask, req_addr);

    ex_tag[index] = req_tag;
    ex_mask[index] = req_mask;
    ex_addr[index] = req_addr;
    ex_op[index] = req_opcode;
    ex_passes[index] = passes;
    ex_acc[index] = cyc;
    ex_slot[index] = slot;
    ex_check[index] = rq_check[rq_head];
    ex_data[index] = '0;
    if (slot >= 0)
      slot_acc[slot] = cyc;

    if (rq_check[rq_head]) begin
      for (int i = 0; i < 8; i++) begin
        old_words[32*i +: 32] = model_mem[req_addr[12*i +: 12]];
        if (req_mask[i] && !model_known[req_addr[12*i +: 12]])
          fail($sformatf("bench: request targets word %03h of unknown value", req_addr[12*i +: 12]));
      end
      result = halfwave_execute(req_opcode, req_mask, req_addr, req_operand, req_compare, old_words);
      ex_data[index] = result[255:0];
      ex_old[index] = old_words;
      ex_new[index] = result[511:256];
      ex_operand[index] = req_operand;
      ex_compare[index] = req_compare;
      for (int i = 0; i < 8; i++)
        if (req_mask[i])
          model_mem[req_addr[12*i +: 12]] = result[256 + 32*i +: 32];
    end

    // passes issue back to back after the dispatch stage when nothing else waits
    ex_pred[index] = -1;
    if (timing_check) begin
      first_pass = cyc + DISPATCH_CYCLES;
      if (last_pass_edge + 1 > first_pass)
        first_pass = last_pass_edge + 1;
      last_pass_edge = first_pass + passes - 1;
      ex_pred[index] = last_pass_edge + PASS_TO_RETURN_CYCLES;
    end

    if (count_en) begin
      m_atomics += popcount8(req_mask);
      m_passes += passes;
      m_extra += passes - 1;
    end
    if (op_reserved(req_opcode))
      m_error = 1'b1;

    ex_count++;
    if (ex_count > EXP_DEPTH - 4)
      fail("bench: expected return queue overflow");
    rq_head = (rq_head + 1) % SRC_DEPTH;
    rq_count--;
    req_accepted++;
    if (first_req_accept_edge < 0)
      first_req_accept_edge = cyc;
  endfunction

  function automatic void accept_tile_read();
    int index;
    int slot;
    index = (et_head + et_count) % EXP_DEPTH;
    slot = tr_slot[tr_head];
    et_addr[index] = tile_rd_addr;
    et_data[index] = model_beat(tile_rd_addr);
    et_unknown[index] = '0;
    for (int w = 0; w < 8; w++)
      et_unknown[index][w] = !model_known[{tile_rd_addr, 3'(w)}];
    et_acc[index] = cyc;
    et_slot[index] = slot;
    et_check[index] = tr_check[tr_head];
    et_write_seq[index] = beat_write_seq[tile_rd_addr];
    if (slot >= 0)
      slot_acc[slot] = cyc;
    if (count_en)
      m_beats++;
    et_count++;
    if (et_count > EXP_DEPTH - 4)
      fail("bench: expected tile response queue overflow");
    tr_head = (tr_head + 1) % SRC_DEPTH;
    tr_count--;
    tile_rd_accepted++;
    if (first_rd_accept_edge < 0)
      first_rd_accept_edge = cyc;
    last_rd_accept_edge = cyc;
  endfunction

  function automatic void accept_tile_write();
    int slot;
    slot = tw_slot[tw_head];
    if (tw_apply[tw_head]) begin
      for (int w = 0; w < 8; w++) begin
        model_mem[{tile_wr_addr, 3'(w)}] = tile_wr_data[32*w +: 32];
        model_known[{tile_wr_addr, 3'(w)}] = 1'b1;
      end
    end
    if (slot >= 0)
      slot_acc[slot] = cyc;
    beat_write_seq[tile_wr_addr]++;
    if (count_en)
      m_beats++;
    tw_head = (tw_head + 1) % SRC_DEPTH;
    tw_count--;
    tile_wr_accepted++;
    if (first_wr_accept_edge < 0)
      first_wr_accept_edge = cyc;
    last_wr_accept_edge = cyc;
  endfunction

  function automatic void check_return();
    int index;
    int slot;
    index = ex_head;
    slot = ex_slot[index];
    if (slot >= 0) begin
      slot_done[slot] = ex_first_seen;
      slot_data[slot] = s_ret_data;
      slot_mask[slot] = s_ret_mask;
      slot_tag[slot] = s_ret_tag;
    end
    if (s_ret_tag !== ex_tag[index] || s_ret_mask !== ex_mask[index])
      fail($sformatf("return tag/mask %03h/%02h, expected %03h/%02h (request accepted at edge %0d)",
                     s_ret_tag, s_ret_mask, ex_tag[index], ex_mask[index], ex_acc[index]));
    if (ex_check[index]) begin
      for (int i = 0; i < 8; i++)
        if (s_ret_data[32*i +: 32] !== ex_data[index][32*i +: 32])
          fail($sformatf("return tag %03h opcode %0d lane %0d (word %03h, mask %02h): data %08h, expected %08h (accepted at edge %0d)",
                         ex_tag[index], ex_op[index], i, ex_addr[index][12*i +: 12], ex_mask[index],
                         s_ret_data[32*i +: 32], ex_data[index][32*i +: 32], ex_acc[index]));
    end else begin
      for (int i = 0; i < 8; i++)
        if (!ex_mask[index][i] && s_ret_data[32*i +: 32] !== 32'd0)
          fail($sformatf("return tag %03h inactive lane %0d data %08h, expected 0", ex_tag[index], i,
                         s_ret_data[32*i +: 32]));
    end
    if (ex_pred[index] >= 0 && ex_first_seen != ex_pred[index])
      fail($sformatf("return tag %03h (accepted at edge %0d) first valid at edge %0d, expected edge %0d",
                     ex_tag[index], ex_acc[index], ex_first_seen, ex_pred[index]));
    ex_head = (ex_head + 1) % EXP_DEPTH;
    ex_count--;
    ex_first_seen = -1;
    returns_seen++;
    last_ret_edge = cyc;
  endfunction

  function automatic logic is_candidate(input logic [11:0] word, input logic [31:0] value);
    for (int c = 0; c < CANDIDATES; c++)
      if (c < candidate_count[word] && candidate_value[word][c] === value)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void add_candidate(input logic [11:0] word, input logic [31:0] value);
    if (is_candidate(word, value))
      return;
    if (candidate_count[word] >= CANDIDATES) begin
      any_value[word] = 1'b1;
      return;
    end
    candidate_value[word][candidate_count[word]] = value;
    candidate_count[word]++;
  endfunction

  function automatic void check_tile_response();
    int index;
    int slot;
    index = et_head;
    slot = et_slot[index];
    if (slot >= 0) begin
      slot_done[slot] = cyc;
      slot_data[slot] = s_tile_rsp_data;
    end
    if (et_check[index]) begin
      for (int w = 0; w < 8; w++) begin
        if (et_unknown[index][w]) begin
          // adopt the value of a word lost in a reset, unless a later write has set it
          if (beat_write_seq[et_addr[index]] != et_write_seq[index])
            continue;
          if (!any_value[{et_addr[index], 3'(w)}] && !is_candidate({et_addr[index], 3'(w)}, s_tile_rsp_data[32*w +: 32]))
            fail($sformatf("word %03h holds %08h after a core reset, neither before nor after an operation on it",
                           {et_addr[index], 3'(w)}, s_tile_rsp_data[32*w +: 32]));
          model_mem[{et_addr[index], 3'(w)}] = s_tile_rsp_data[32*w +: 32];
          shadow_mem[{et_addr[index], 3'(w)}] = s_tile_rsp_data[32*w +: 32];
          model_known[{et_addr[index], 3'(w)}] = 1'b1;
        end else if (s_tile_rsp_data[32*w +: 32] !== et_data[index][32*w +: 32]) begin
          fail($sformatf("tile read of beat %03h (accepted at edge %0d) word %0d: data %08h, expected %08h",
                         et_addr[index], et_acc[index], w, s_tile_rsp_data[32*w +: 32], et_data[index][32*w +: 32]));
        end
      end
    end
    if (beat_write_done[et_addr[index]] < et_write_seq[index])
      beat_write_done[et_addr[index]] = et_write_seq[index];
    et_head = (et_head + 1) % EXP_DEPTH;
    et_count--;
    tile_rsp_seen++;
    last_rsp_edge = cyc;
    if (first_rsp_edge < 0)
      first_rsp_edge = cyc;
  endfunction

  function automatic void drive_idle_request();
    req_valid = 1'b0;
    req_opcode = 4'(rand32(1));
    req_mask = 8'(rand32(1));
    req_tag = 10'(rand32(1));
    req_addr = {rand32(1), rand32(1), rand32(1)};
    req_operand = rand256(1);
    req_compare = rand256(1);
  endfunction

  function automatic void core_step();
    logic req_taken;
    logic wr_taken;
    logic rd_taken;

    cyc++;
    m_atomics_history[cyc % 16] = m_atomics;

    // feedthrough: two flop stages, no reset
    if (ft_valid_from >= 0 && cyc >= ft_valid_from + 3 && s_ft_out !== ft_history[(cyc - 3) % 4])
      fail($sformatf("ft_out %072h, expected %072h", s_ft_out, ft_history[(cyc - 3) % 4]));

    if (core_in_reset || !outputs_judged) begin
      // nothing is accepted or returned while the core domain is in reset
      if (core_in_reset && cyc > core_reset_edge) begin
        if (s_req_ready !== 1'b0 || s_ret_valid !== 1'b0 || s_tile_wr_ready !== 1'b0 ||
            s_tile_rd_ready !== 1'b0 || s_tile_rsp_valid !== 1'b0)
          fail($sformatf("in core reset: req_ready %b ret_valid %b tile_wr_ready %b tile_rd_ready %b tile_rsp_valid %b",
                         s_req_ready, s_ret_valid, s_tile_wr_ready, s_tile_rd_ready, s_tile_rsp_valid));
      end
      ret_held = 1'b0;
      rsp_held = 1'b0;
      ex_first_seen = -1;
    end else begin
      if ((^{s_req_ready, s_ret_valid, s_tile_wr_ready, s_tile_rd_ready, s_tile_rsp_valid}) === 1'bx)
        fail($sformatf("unknown value on a valid or ready output: req_ready %b ret_valid %b tile_wr_ready %b tile_rd_ready %b tile_rsp_valid %b",
                       s_req_ready, s_ret_valid, s_tile_wr_ready, s_tile_rd_ready, s_tile_rsp_valid));

      if (first_req_ready_edge < 0 && s_req_ready === 1'b1)
        first_req_ready_edge = cyc;
      if (first_wr_ready_edge < 0 && s_tile_wr_ready === 1'b1)
        first_wr_ready_edge = cyc;
      if (first_rd_ready_edge < 0 && s_tile_rd_ready === 1'b1)
        first_rd_ready_edge = cyc;

      // return port
      if (ret_held && (s_ret_valid !== 1'b1 || s_ret_mask !== held_ret_mask || s_ret_tag !== held_ret_tag ||
                       s_ret_data !== held_ret_data))
        fail("return changed while ret_valid was high and ret_ready low");
      if (s_ret_valid === 1'b1) begin
        if (ex_count == 0) begin
          fail($sformatf("return with tag %03h and nothing outstanding", s_ret_tag));
        end else begin
          if (ex_first_seen < 0)
            ex_first_seen = cyc;
          if (ret_ready)
            check_return();
        end
        if (!ret_ready && count_en)
          m_stalls++;
      end
      ret_held = (s_ret_valid === 1'b1) && !ret_ready;
      held_ret_mask = s_ret_mask;
      held_ret_tag = s_ret_tag;
      held_ret_data = s_ret_data;

      // tile responses
      if (rsp_held && (s_tile_rsp_valid !== 1'b1 || s_tile_rsp_data !== held_rsp_data))
        fail("tile response changed while tile_rsp_valid was high and tile_rsp_ready low");
      if (s_tile_rsp_valid === 1'b1) begin
        if (et_count == 0)
          fail("tile response with no tile read outstanding");
        else if (tile_rsp_ready)
          check_tile_response();
      end
      rsp_held = (s_tile_rsp_valid === 1'b1) && !tile_rsp_ready;
      held_rsp_data = s_tile_rsp_data;

      // acceptance: a read accepted with a write of the same beat is the older
      req_taken = req_valid && s_req_ready === 1'b1;
      wr_taken = tile_wr_valid && s_tile_wr_ready === 1'b1;
      rd_taken = tile_rd_valid && s_tile_rd_ready === 1'b1;
      if (rd_taken)
        accept_tile_read();
      if (wr_taken)
        accept_tile_write();
      if (req_taken)
        accept_request();
      if (req_taken)
        req_valid = 1'b0;
      if (wr_taken)
        tile_wr_valid = 1'b0;
      if (rd_taken)
        tile_rd_valid = 1'b0;
    end

    inflight_run = (ex_count + et_count > 0) ? inflight_run + 1 : 0;

    // next request
    if (!req_valid) begin
      if (rq_count > 0 && cyc + 1 >= rq_at[rq_head] && !chance(1, req_gap_percent)) begin
        req_valid = 1'b1;
        req_opcode = rq_op[rq_head];
        req_mask = rq_mask[rq_head];
        req_tag = rq_tag[rq_head];
        req_addr = rq_addr[rq_head];
        req_operand = rq_operand[rq_head];
        req_compare = rq_compare[rq_head];
      end else begin
        drive_idle_request();
      end
    end

    // next tile write and read
    if (!tile_wr_valid) begin
      if (tw_count > 0 && cyc + 1 >= tw_at[tw_head] && !chance(1, tile_gap_percent)) begin
        tile_wr_valid = 1'b1;
        tile_wr_addr = tw_addr[tw_head];
        tile_wr_data = tw_data[tw_head];
      end else begin
        tile_wr_addr = 9'(rand32(1));
        tile_wr_data = rand256(1);
      end
    end
    if (!tile_rd_valid) begin
      if (tr_count > 0 && cyc + 1 >= tr_at[tr_head] && !chance(1, tile_gap_percent)) begin
        tile_rd_valid = 1'b1;
        tile_rd_addr = tr_addr[tr_head];
      end else begin
        tile_rd_addr = 9'(rand32(1));
      end
    end

    // backpressure
    ret_ready = chance(1, ret_ready_percent);
    tile_rsp_ready = chance(1, rsp_ready_percent);

    // feedthrough stimulus
    case (ft_mode)
      1: ft_in = ft_pattern;
      default: ft_in = {rand32(1), rand256(1)};
    endcase
    ft_history[cyc % 4] = ft_in;
    if (ft_valid_from < 0)
      ft_valid_from = cyc;
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master on fab_clk

  localparam int AHB_DEPTH = 256;

  logic         ah_write [AHB_DEPTH];
  logic [11:0]  ah_addr [AHB_DEPTH];
  logic [31:0]  ah_wdata [AHB_DEPTH];
  logic [2:0]   ah_size [AHB_DEPTH];
  logic [1:0]   ah_trans [AHB_DEPTH];
  int           ah_gap [AHB_DEPTH];
  logic [31:0]  ah_rdata [AHB_DEPTH];
  logic         ah_done [AHB_DEPTH];
  logic         ah_abandoned [AHB_DEPTH];
  int           ah_waits [AHB_DEPTH];
  int           ah_issued;
  int           ah_next;
  int           ah_gap_left;

  logic         ap_valid;
  int           ap_index;
  logic         dp_valid;
  int           dp_index;
  logic         fab_reset_want;
  int           fab_reset_edges;
  logic         fab_judged;
  int           hreadyout_low_run;
  int           wait_state_limit;
  logic         hrdata_held;
  logic [31:0]  hrdata_last;

  function automatic void ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(rand32(2));
    ahb_hwrite = rand32(2) % 2 == 1;
    ahb_hsize = 3'd2;
  endfunction

  function automatic void fab_step();

    if (!rst_fab_n) begin
      // the slave signals ready during reset and in the first cycle after it
      if (fab_reset_edges > 0 && s_hreadyout !== 1'b1)
        fail("ahb_hreadyout low during fabric reset");
      fab_reset_edges++;
      if (ap_valid) begin
        ah_abandoned[ap_index] = 1'b1;
        ah_done[ap_index] = 1'b1;
      end
      if (dp_valid) begin
        ah_abandoned[dp_index] = 1'b1;
        ah_done[dp_index] = 1'b1;
      end
      ap_valid = 1'b0;
      dp_valid = 1'b0;
      ah_gap_left = -1;
      hrdata_held = 1'b0;
      if (!ahb_hold_bus) begin
        ahb_drive_idle();
        ahb_hwdata = rand32(2);
      end
      rst_fab_n = fab_reset_want;
      return;
    end

    if (fab_reset_edges > 0) begin
      if (s_hreadyout !== 1'b1)
        fail("ahb_hreadyout low in the first cycle after fabric reset");
      fab_reset_edges = 0;
      fab_judged = 1'b1;
    end

    if (fab_judged) begin
      if (s_hresp !== 1'b0)
        fail("ahb_hresp is not OKAY");
      if (s_hreadyout !== 1'b0 && s_hreadyout !== 1'b1)
        fail("ahb_hreadyout unknown");
      if (!dp_valid && s_hreadyout !== 1'b1)
        fail("ahb_hreadyout low with no transfer in its data phase");
      hreadyout_low_run = (s_hreadyout === 1'b1) ? 0 : hreadyout_low_run + 1;
      if (hreadyout_low_run == 200)
        fail("ahb_hreadyout low for 200 fabric cycles");

      // read data changes only in a data phase
      if (hrdata_held && !dp_valid && s_hrdata !== hrdata_last)
        fail($sformatf("ahb_hrdata changed from %08h to %08h with no transfer in its data phase", hrdata_last, s_hrdata));
      hrdata_last = s_hrdata;
      hrdata_held = !ahb_hold_bus;
    end

    // data phase
    if (dp_valid) begin
      if (s_hreadyout === 1'b1) begin
        ah_rdata[dp_index] = s_hrdata;
        ah_done[dp_index] = 1'b1;
        dp_valid = 1'b0;
      end else begin
        ah_waits[dp_index]++;
        if (ah_waits[dp_index] == wait_state_limit + 1)
          fail($sformatf("AHB access to %03h has more than %0d wait states", ah_addr[dp_index], wait_state_limit));
      end
    end

    // address phase taken when HREADY is high
    if (ap_valid && s_hready === 1'b1) begin
      dp_valid = 1'b1;
      dp_index = ap_index;
      ap_valid = 1'b0;
      ahb_hwdata = ah_write[dp_index] ? ah_wdata[dp_index] : rand32(2);
    end else if (!dp_valid) begin
      ahb_hwdata = rand32(2);
    end

    // next address phase, after its idle gap
    if (!ap_valid && !ahb_hold_bus) begin
      if (ah_next < ah_issued && ah_gap_left < 0)
        ah_gap_left = ah_gap[ah_next % AHB_DEPTH];
      if (ah_next < ah_issued && ah_gap_left == 0) begin
        ap_valid = 1'b1;
        ap_index = ah_next % AHB_DEPTH;
        ah_next++;
        ah_gap_left = -1;
        ahb_hsel = 1'b1;
        ahb_htrans = ah_trans[ap_index];
        ahb_haddr = ah_addr[ap_index];
        ahb_hwrite = ah_write[ap_index];
        ahb_hsize = ah_size[ap_index];
      end else begin
        if (ah_gap_left > 0)
          ah_gap_left--;
        ahb_drive_idle();
      end
    end

    rst_fab_n = fab_reset_want;
  endfunction

  function automatic int ahb_push(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input int gap, input logic [2:0] size);
    return ahb_push_trans(write, addr, wdata, gap, size, 2'b10);
  endfunction

  function automatic int ahb_push_trans(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                        input int gap, input logic [2:0] size, input logic [1:0] trans);
    int index;
    index = ah_issued % AHB_DEPTH;
    ah_trans[index] = trans;
    ah_write[index] = write;
    ah_addr[index] = addr;
    ah_wdata[index] = wdata;
    ah_size[index] = size;
    ah_gap[index] = gap;
    ah_done[index] = 1'b0;
    ah_abandoned[index] = 1'b0;
    ah_waits[index] = 0;
    ah_rdata[index] = 32'hDEAD_0000;
    ah_issued++;
    return index;
  endfunction

  task automatic ahb_wait(input int index);
    int limit;
    limit = 0;
    while (!ah_done[index]) begin
      @(posedge fab_clk);
      limit++;
      if (limit > 400) begin
        fail($sformatf("AHB transfer to %03h did not complete in 400 fabric cycles", ah_addr[index]));
        return;
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    int index;
    index = ahb_push(1'b1, addr, data, 0, 3'd2);
    ahb_wait(index);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    int index;
    index = ahb_push(1'b0, addr, 32'd0, 0, 3'd2);
    ahb_wait(index);
    data = ah_rdata[index];
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h read %08h, expected %08h", what, addr, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer helpers

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic fab_wait(input int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  function automatic logic engine_idle();
    return rq_count == 0 && tw_count == 0 && tr_count == 0 && ex_count == 0 && et_count == 0 &&
           !req_valid && !tile_wr_valid && !tile_rd_valid;
  endfunction

  task automatic drain(input int limit, input string what);
    int waited;
    waited = 0;
    while (!engine_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic not drained in %0d cycles (requests %0d, tile writes %0d, tile reads %0d, returns %0d, tile responses %0d outstanding)",
                       what, limit, rq_count, tw_count, tr_count, ex_count, et_count));
        return;
      end
    end
    core_wait(2);
  endtask

  function automatic logic [31:0] fill_value();
    case (rand_below(0, 8))
      0: return rand_fp(0, 32'h3F80_0000);
      1: return 32'(rand_below(0, 64)) - 32'd32;
      default: return rand32(0);
    endcase
  endfunction

  // Reads every beat with a tile write not yet followed by an accepted read. A read waits for the
  // older writes of its beat, so once it returns, later atomics cannot race those writes.
  task automatic fence();
    drain(20000, "before fence");
    for (int beat = 0; beat < 512; beat++)
      if (beat_write_seq[beat] != beat_write_done[beat])
        push_tile_read(9'(beat), 0, -1, 1'b1);
    drain(4000, "fence");
  endtask

  task automatic fill_memory();
    logic [255:0] data;
    for (int beat = 0; beat < 512; beat++) begin
      for (int w = 0; w < 8; w++)
        data[32*w +: 32] = fill_value();
      push_tile_write(9'(beat), data, 0, -1, 1'b1);
    end
    drain(4000, "fill");
    fence();
  endtask

  task automatic check_memory();
    for (int beat = 0; beat < 512; beat++)
      push_tile_read(9'(beat), 0, -1, 1'b1);
    drain(4000, "final memory read");
  endtask

  // settle event counters, then compare every register with the model
  task automatic check_registers(input string what);
    core_wait(12);
    fab_wait(10);
    ahb_expect(REG_STATUS, 32'h0000_0002, {what, " STATUS (idle, out of reset)"});
    ahb_expect(REG_ID, ID_VALUE, {what, " ID"});
    ahb_expect(REG_CTRL, {31'd0, count_en}, {what, " CTRL"});
    ahb_expect(REG_ERROR, {31'd0, m_error}, {what, " ERROR"});
    ahb_expect(REG_ATOMICS, m_atomics, {what, " ATOMICS"});
    ahb_expect(REG_PASSES, m_passes, {what, " PASSES"});
    ahb_expect(REG_EXTRA_PASSES, m_extra, {what, " EXTRA_PASSES"});
    ahb_expect(REG_TILE_BEATS, m_beats, {what, " TILE_BEATS"});
    ahb_expect(REG_RETURN_STALLS, m_stalls, {what, " RETURN_STALLS"});
  endtask

  task automatic finish_test();
    drain(20000, "end of test");
    check_memory();
    check_registers("end of test");
  endtask

  // initial reset of both domains
  task automatic start_up();
    rst_core_n = 1'b1;
    #(0.2);
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = cyc + 1;
    core_wait(10);
    outputs_judged = 1'b1;
    fab_reset_want = 1'b1;
    fab_wait(2);
    @(posedge core_clk);
    #(0.3);
    rst_core_n = 1'b1;
    core_release_edge = cyc;
    core_in_reset = 1'b0;
    core_wait(24);
    if (first_req_ready_edge < 0 || first_wr_ready_edge < 0 || first_rd_ready_edge < 0)
      fail("ready outputs not high 24 cycles after the initial reset");
    check_ready_rise("initial reset");
    ahb_expect(REG_ID, ID_VALUE, "after reset ID");
    ahb_expect(REG_CTRL, CTRL_RESET, "after reset CTRL");
    ahb_expect(REG_STATUS, 32'h0000_0002, "after reset STATUS");
  endtask

  // ---------------------------------------------------------------------------
  // Address helpers

  function automatic logic [95:0] lanes_on_word(input logic [11:0] addr);
    logic [95:0] result;
    for (int i = 0; i < 8; i++)
      result[12*i +: 12] = addr;
    return result;
  endfunction

  // eight lanes on eight different banks, random rows and channels
  function automatic logic [95:0] distinct_banks(input int stream);
    logic [95:0] result;
    int          banks [16];
    int          pick;
    int          swap;
    for (int b = 0; b < 16; b++)
      banks[b] = b;
    for (int b = 0; b < 8; b++) begin
      pick = b + rand_below(stream, 16 - b);
      swap = banks[b];
      banks[b] = banks[pick];
      banks[pick] = swap;
      result[12*b +: 12] = word_addr(4'(banks[b]), 7'(rand32(stream)), rand32(stream) % 2 == 1);
    end
    return result;
  endfunction

  // one-pass half-wave: distinct banks, and for combining opcodes also groups on one word
  function automatic logic [95:0] one_pass_lanes(input int stream, input logic [3:0] op);
    logic [95:0] words;
    logic [95:0] result;
    int          groups;
    words = distinct_banks(stream);
    if (!op_combines(op) || chance(stream, 50))
      return words;
    groups = 1 + rand_below(stream, 7);
    for (int i = 0; i < 8; i++)
      result[12*i +: 12] = words[12*rand_below(stream, groups) +: 12];
    return result;
  endfunction

  function automatic logic [255:0] operands_for(input int stream, input logic [3:0] op, input logic [95:0] addr);
    logic [255:0] result;
    for (int i = 0; i < 8; i++) begin
      if (op == OP_FADD || op == OP_FMIN || op == OP_FMAX)
        result[32*i +: 32] = rand_fp(stream, shadow_mem[addr[12*i +: 12]]);
      else if (chance(stream, 20))
        result[32*i +: 32] = {rand32(stream) % 2 == 1 ? 2'b10 : 2'b01, 30'(rand32(stream))};
      else if (chance(stream, 10))
        result[32*i +: 32] = shadow_mem[addr[12*i +: 12]];
      else
        result[32*i +: 32] = rand32(stream);
    end
    return result;
  endfunction

  // compare values that succeed about half the time, lane after lane on the shadow state
  function automatic logic [255:0] compares_for(input int stream, input logic [3:0] op, input logic [7:0] mask,
                                                input logic [95:0] addr, input logic [255:0] operand);
    logic [255:0] result;
    logic [31:0]  current [8];
    for (int i = 0; i < 8; i++) begin
      current[i] = shadow_mem[addr[12*i +: 12]];
      for (int j = 0; j < i; j++)
        if (mask[j] && addr[12*j +: 12] == addr[12*i +: 12])
          current[i] = current[j];
      result[32*i +: 32] = chance(stream, 50) ? current[i] : rand32(stream);
      if (op == OP_CMPXCHG && mask[i] && result[32*i +: 32] == current[i])
        current[i] = operand[32*i +: 32];
    end
    return result;
  endfunction

  function automatic void push_generated(input int stream, input logic [3:0] op, input logic [7:0] mask,
                                         input logic [95:0] addr, input int slot);
    logic [255:0] operand;
    logic [255:0] compare;
    operand = operands_for(stream, op, addr);
    compare = compares_for(stream, op, mask, addr, operand);
    push_request(op, mask, addr, operand, compare, 0, slot, 1'b1);
  endfunction

  function automatic logic [3:0] random_opcode(input int stream);
    if (chance(stream, 6))
      return 4'(9 + rand_below(stream, 7));
    return 4'(rand_below(stream, 9));
  endfunction

  function automatic logic [7:0] random_mask(input int stream);
    int pick;
    pick = rand_below(stream, 100);
    if (pick < 4)
      return 8'h00;
    if (pick < 45)
      return 8'hFF;
    return 8'(rand32(stream));
  endfunction

  // ---------------------------------------------------------------------------
  // Test: operations and FP32 special values

  logic [31:0] vec_old [1024];
  logic [31:0] vec_operand [1024];
  logic [31:0] vec_compare [1024];
  logic [31:0] file_words [1024];
  logic        dirty_beat [512];

  // one opcode over a list of lanes: old values set by tile writes, results read back
  task automatic run_vectors(input logic [3:0] op, input int count);
    int done;
    int batch_size;
    int row_base;
    logic [95:0]  addr [16];
    logic [255:0] operand [16];
    logic [255:0] compare [16];
    logic [7:0]   mask [16];
    logic [11:0]  word;
    int           h;
    int           l;
    done = 0;
    while (done < count) begin
      batch_size = (count - done > 128) ? 128 : count - done;
      row_base = rand_below(0, 128);
      for (int b = 0; b < 512; b++)
        dirty_beat[b] = 1'b0;
      for (int i = 0; i < 16; i++)
        mask[i] = 8'h00;
      for (int v = 0; v < batch_size; v++) begin
        h = v / 8;
        l = v % 8;
        word = word_addr(4'(2 * l + h % 2), 7'(row_base + h / 2), rand32(0) % 2 == 1);
        addr[h][12*l +: 12] = word;
        operand[h][32*l +: 32] = vec_operand[done + v];
        compare[h][32*l +: 32] = vec_compare[done + v];
        mask[h][l] = 1'b1;
        shadow_mem[word] = vec_old[done + v];
        dirty_beat[word_beat(word)] = 1'b1;
      end
      for (int b = 0; b < 512; b++)
        if (dirty_beat[b])
          push_tile_write(9'(b), shadow_beat(9'(b)), 0, -1, 1'b1);
      fence();
      for (int i = 0; i < (batch_size + 7) / 8; i++) begin
        // unused lanes still carry distinct words
        for (int j = 0; j < 8; j++)
          if (!mask[i][j])
            addr[i][12*j +: 12] = word_addr(4'(2 * j + i % 2), 7'(row_base + i / 2), 1'b0);
        push_request(op, mask[i], addr[i], operand[i], compare[i], 0, -1, 1'b1);
      end
      drain(2000, "vector half-waves");
      for (int b = 0; b < 512; b++)
        if (dirty_beat[b])
          push_tile_read(9'(b), 0, -1, 1'b1);
      drain(2000, "vector read-back");
      done += batch_size;
    end
  endtask

  task automatic load_vector_file(input string path, input int columns, output int count);
    for (int i = 0; i < 1024; i++)
      file_words[i] = 32'd0;
    $readmemh(path, file_words);
    count = int'(file_words[0]);
    if (count <= 0 || count * columns + 1 > 1024) begin
      fail($sformatf("could not read vectors from %s", path));
      count = 0;
    end
  endtask

  // Targeted FADD operands by i % 3: near-path cancellation at the smallest exponents, so that
  // sums land on either side of 2^-126; exponents one apart with the larger mantissa near 1 and
  // the difference's leading one at any place; far-path subtraction that loses one place, over
  // the whole exponent range.
  function automatic logic [31:0] fadd_edge_operand(input int i);
    logic [7:0]  exponent;
    logic [22:0] fraction;
    case (i % 3)
      0: begin
        exponent = 8'(1 + rand_below(0, 4));
        fraction = 23'(rand32(0));
      end
      1: begin
        exponent = 8'(2 + rand_below(0, 252));
        fraction = 23'(rand32(0)) >> (rand_below(0, 24));
        if (chance(0, 50))
          fraction = 23'd0;
      end
      default: begin
        exponent = 8'(3 + (i / 3) * 25 / 8);
        if ((i / 3) % 4 == 0)
          exponent = 8'(16 + 16 * ((i / 12) % 15));
        fraction = 23'(rand32(0)) >> (1 + rand_below(0, 23));
      end
    endcase
    return {rand32(0) % 2 == 1, exponent, fraction};
  endfunction

  function automatic logic [31:0] fadd_edge_partner(input int i, input logic [31:0] first);
    logic [7:0]  exponent;
    logic [23:0] mantissa;
    logic [24:0] difference;
    logic [24:0] partner;
    int          place;
    exponent = first[30:23];
    mantissa = {1'b1, first[22:0]};
    place = rand_below(0, 24);
    difference = (25'd1 << place) | (25'(rand32(0)) & ((25'd1 << place) - 25'd1));
    case (i % 3)
      0: begin
        // equal exponents, or one apart either way, with deep cancellation
        case (rand_below(0, 3))
          0: partner = {1'b0, mantissa} ^ (difference >> 1);
          1: begin
            partner = {mantissa, 1'b0} - difference;
            exponent = exponent - 8'd1;
          end
          default: begin
            partner = ({1'b0, mantissa} + difference) >> 1;
            exponent = exponent + 8'd1;
          end
        endcase
        if (exponent == 8'd0 || partner[24] || !partner[23])
          partner = {1'b0, mantissa ^ 24'(difference >> 2)};
        if (exponent == 8'd0)
          exponent = 8'd1;
      end
      1: begin
        // the other operand one exponent below: 2 * mantissa - partner = difference
        partner = {mantissa, 1'b0} - difference;
        exponent = exponent - 8'd1;
        if (partner[24] || !partner[23])
          partner = {1'b0, 1'b1, 23'(rand32(0)) | 23'h7F_8000};
      end
      default: begin
        // two or more exponents below, so the far path subtracts and the sum drops one place
        exponent = exponent - 8'(2 + rand_below(0, (exponent > 8'd25) ? 24 : int'(exponent) - 2));
        partner = {2'b01, 23'(rand32(0))};
      end
    endcase
    return {~first[31], exponent, partner[22:0]};
  endfunction

  task automatic test_ops();
    int          count;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] int_vectors [0:59];

    // hand-typed FP32 add vectors: the model first, then the design in both operand orders
    load_vector_file("tests/cases/fp32_add.memh", 3, count);
    for (int i = 0; i < count; i++) begin
      a = file_words[1 + 3 * i];
      b = file_words[2 + 3 * i];
      expected = file_words[3 + 3 * i];
      if (fp32_add(a, b) !== expected || fp32_add(b, a) !== expected)
        fail($sformatf("reference model: %08h + %08h gives %08h, vector says %08h", a, b, fp32_add(a, b), expected));
      vec_old[2 * i] = a;
      vec_operand[2 * i] = b;
      vec_old[2 * i + 1] = b;
      vec_operand[2 * i + 1] = a;
      vec_compare[2 * i] = rand32(0);
      vec_compare[2 * i + 1] = rand32(0);
    end
    $display("ops: %0d FADD vectors from tests/cases/fp32_add.memh", count);
    run_vectors(OP_FADD, 2 * count);

    // Each targeted pair runs four times, so that both operand orders reach both adders of a
    // partition (even vectors sit on local banks 0 and 1, odd ones on 2 and 3).
    for (int i = 0; i < 240; i++) begin
      a = fadd_edge_operand(i);
      b = fadd_edge_partner(i, a);
      vec_old[4 * i] = a;
      vec_operand[4 * i] = b;
      vec_old[4 * i + 1] = a;
      vec_operand[4 * i + 1] = b;
      vec_old[4 * i + 2] = b;
      vec_operand[4 * i + 2] = a;
      vec_old[4 * i + 3] = b;
      vec_operand[4 * i + 3] = a;
      for (int j = 0; j < 4; j++)
        vec_compare[4 * i + j] = rand32(0);
    end
    run_vectors(OP_FADD, 960);

    load_vector_file("tests/cases/fp32_minmax.memh", 4, count);
    for (int i = 0; i < count; i++) begin
      a = file_words[1 + 4 * i];
      b = file_words[2 + 4 * i];
      if (fp32_minmax(a, b, 1'b0) !== file_words[3 + 4 * i] || fp32_minmax(b, a, 1'b0) !== file_words[3 + 4 * i] ||
          fp32_minmax(a, b, 1'b1) !== file_words[4 + 4 * i] || fp32_minmax(b, a, 1'b1) !== file_words[4 + 4 * i])
        fail($sformatf("reference model: min/max of %08h and %08h disagree with the vector", a, b));
      vec_old[2 * i] = a;
      vec_operand[2 * i] = b;
      vec_old[2 * i + 1] = b;
      vec_operand[2 * i + 1] = a;
      vec_compare[2 * i] = rand32(0);
      vec_compare[2 * i + 1] = rand32(0);
    end
    $display("ops: %0d FMIN/FMAX vectors from tests/cases/fp32_minmax.memh", count);
    run_vectors(OP_FMIN, 2 * count);
    run_vectors(OP_FMAX, 2 * count);

    // integer known answers: opcode, old, operand, compare, new
    int_vectors = '{
      32'd0, 32'hFFFF_FFFF, 32'h0000_0001, 32'd0, 32'h0000_0000,
      32'd0, 32'h7FFF_FFFF, 32'h0000_0001, 32'd0, 32'h8000_0000,
      32'd0, 32'h8000_0000, 32'h8000_0000, 32'd0, 32'h0000_0000,
      32'd1, 32'h8000_0000, 32'h7FFF_FFFF, 32'd0, 32'h8000_0000,
      32'd1, 32'hFFFF_FFFF, 32'h0000_0001, 32'd0, 32'hFFFF_FFFF,
      32'd2, 32'h8000_0000, 32'h7FFF_FFFF, 32'd0, 32'h7FFF_FFFF,
      32'd2, 32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'd0, 32'hFFFF_FFFF,
      32'd3, 32'hFFFF_FFFF, 32'h0000_0000, 32'd0, 32'h0000_0000,
      32'd3, 32'h8000_0000, 32'h7FFF_FFFF, 32'd0, 32'h7FFF_FFFF,
      32'd4, 32'h8000_0000, 32'h7FFF_FFFF, 32'd0, 32'h8000_0000,
      32'd5, 32'h1234_5678, 32'hCAFE_F00D, 32'h1234_5678, 32'hCAFE_F00D,
      32'd5, 32'h1234_5678, 32'hCAFE_F00D, 32'h9234_5678, 32'h1234_5678
    };
    for (int op = 0; op < 6; op++) begin
      count = 0;
      for (int i = 0; i < 12; i++) begin
        if (int_vectors[5 * i] == 32'(op)) begin
          if (atomic_apply(4'(op), int_vectors[5 * i + 1], int_vectors[5 * i + 2], int_vectors[5 * i + 3]) !==
              int_vectors[5 * i + 4])
            fail($sformatf("reference model: opcode %0d known answer %0d", op, i));
          vec_old[count] = int_vectors[5 * i + 1];
          vec_operand[count] = int_vectors[5 * i + 2];
          vec_compare[count] = int_vectors[5 * i + 3];
          count++;
        end
      end
      // then random operands with extremes
      for (int i = count; i < 200; i++) begin
        vec_old[i] = chance(0, 30) ? {rand32(0) % 2 == 1 ? 2'b10 : 2'b01, 30'(rand32(0))} : rand32(0);
        vec_operand[i] = chance(0, 20) ? vec_old[i] : rand32(0);
        vec_compare[i] = chance(0, 50) ? vec_old[i] : vec_old[i] ^ (32'd1 << rand_below(0, 32));
      end
      run_vectors(4'(op), 200);
    end

    // random FP32 operands weighted to special values
    for (int op = 6; op < 9; op++) begin
      for (int i = 0; i < 512; i++) begin
        vec_old[i] = rand_fp(0, rand_fp(0, 32'h3F80_0000));
        vec_operand[i] = rand_fp(0, vec_old[i]);
        vec_compare[i] = rand32(0);
      end
      run_vectors(4'(op), 512);
    end

    // FMIN and FMAX magnitude compares of normal values of one sign that agree above one bit and
    // differ in it. Each group of 16 vectors covers the 16 banks with one bit position.
    for (int op = 7; op < 9; op++) begin
      for (int i = 0; i < 992; i++) begin
        for (int attempt = 0; attempt < 64; attempt++) begin
          a = rand32(0);
          b = a ^ (32'd1 << ((i / 16) % 31)) ^ (rand32(0) & ((32'd1 << ((i / 16) % 31)) - 32'd1));
          if (a[30:23] != 8'h00 && a[30:23] != 8'hFF && b[30:23] != 8'h00 && b[30:23] != 8'hFF)
            break;
        end
        vec_old[i] = a;
        vec_operand[i] = b;
        vec_compare[i] = rand32(0);
      end
      run_vectors(4'(op), 992);
    end

    // reserved opcodes write nothing and return the current value
    for (int op = 9; op < 16; op++) begin
      for (int i = 0; i < 24; i++) begin
        vec_old[i] = rand32(0);
        vec_operand[i] = rand32(0);
        vec_compare[i] = vec_old[i];
      end
      run_vectors(4'(op), 24);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: combining with prefixes

  task automatic test_combine();
    logic [95:0]  addr;
    logic [11:0]  words [8];
    logic [7:0]   mask;
    logic [3:0]   op;
    logic [255:0] operand;
    int           groups [8];
    int           pattern;

    timing_check = 1'b1;
    last_pass_edge = -100;
    for (int round = 0; round < 6; round++) begin
      for (int code = 0; code < 16; code++) begin
        op = 4'(code);
        for (pattern = 0; pattern < 9; pattern++) begin
          // group words on distinct banks, or sharing banks in the later patterns
          for (int g = 0; g < 8; g++)
            words[g] = word_addr(4'((g * 3 + round) % 16), 7'(rand32(0)), rand32(0) % 2 == 1);
          if (pattern == 6)
            words[1] = word_addr(word_bank(words[0]), 7'(words[0][11:5] + 7'd1), 1'b0);
          if (pattern == 7)
            words[1] = {words[0][11:1], ~words[0][0]};
          mask = 8'hFF;
          case (pattern)
            0: groups = '{0, 0, 0, 0, 0, 0, 0, 0};
            1: groups = '{0, 1, 0, 2, 3, 0, 3, 1};
            2: groups = '{0, 0, 1, 1, 2, 2, 3, 3};
            3: groups = '{0, 1, 2, 3, 4, 5, 6, 7};
            4: begin
              groups = '{0, 1, 0, 2, 3, 0, 3, 1};
              mask = 8'b1011_0110;
            end
            5: begin
              for (int i = 0; i < 8; i++)
                groups[i] = rand_below(0, 3);
              mask = 8'(rand32(0));
            end
            6: groups = '{0, 1, 0, 1, 0, 1, 2, 2};
            7: groups = '{0, 1, 1, 0, 0, 1, 1, 0};
            default: begin
              groups = '{0, 0, 0, 0, 0, 0, 0, 0};
              mask = 8'h00;
            end
          endcase
          for (int i = 0; i < 8; i++)
            addr[12*i +: 12] = words[groups[i]];
          operand = operands_for(0, op, addr);
          // ties and extremes for the min and max groups
          if (round % 2 == 1)
            for (int i = 0; i < 8; i++)
              operand[32*i +: 32] = (i % 2 == 0) ? 32'h8000_0000 : 32'h7FFF_FFFF;
          if (round == 4)
            for (int i = 0; i < 8; i++)
              operand[32*i +: 32] = 32'(i % 3) + 32'hFFFF_FFFE;
          push_request(op, mask, addr, operand, compares_for(0, op, mask, addr, operand), 0, -1, 1'b1);
        end
      end
      drain(4000, "combine round");
    end
    timing_check = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Test: bank conflicts and same-word chains, one cycle per extra pass

  task automatic test_conflict();
    logic [95:0] addr;
    logic [11:0] word;
    logic [7:0]  mask;
    int          bank;

    timing_check = 1'b1;
    for (int code = 0; code < 16; code++) begin
      for (int shape = 0; shape < 10; shape++) begin
        word = word_addr(4'(rand32(0)), 7'(rand32(0)), rand32(0) % 2 == 1);
        bank = int'(word_bank(word));
        mask = 8'hFF;
        case (shape)
          0: addr = lanes_on_word(word);
          1: begin
            addr = lanes_on_word(word);
            mask = 8'(rand32(0));
          end
          2: for (int i = 0; i < 8; i++)
               addr[12*i +: 12] = word_addr(4'(bank), 7'(word[11:5] + 7'(i)), 1'b0);
          3: for (int i = 0; i < 8; i++)
               addr[12*i +: 12] = word_addr(4'(bank), 7'(word[11:5] + 7'(i / 2)), i % 2 == 1);
          4: begin
            addr = distinct_banks(0);
            for (int i = 0; i < 3; i++)
              addr[12*(5 + i) +: 12] = word_addr(word_bank(addr[11:0]), 7'(addr[11:5] + 7'(i + 1)), 1'b1);
          end
          5: for (int i = 0; i < 8; i++)
               addr[12*i +: 12] = word_addr(4'((bank & 4'hC) | (i % 4)), 7'(word[11:5] + 7'(i / 4)), 1'b0);
          6: for (int i = 0; i < 8; i++)
               addr[12*i +: 12] = (i < 4) ? word : word_addr(4'(bank ^ 1), 7'(word[11:5]), 1'b1);
          7: begin
            addr = lanes_on_word(word);
            mask = 8'h00;
          end
          8: for (int i = 0; i < 8; i++)
               addr[12*i +: 12] = word_addr(4'((bank & 4'hC) | (i % 2)), 7'(word[11:5] + 7'(i)), 1'b0);
          default: addr = distinct_banks(0);
        endcase
        // alone, then in a back-to-back group
        drain(2000, "conflict alone");
        last_pass_edge = -100;
        push_generated(0, 4'(code), mask, addr, -1);
        drain(2000, "conflict alone");
        push_generated(0, 4'(code), mask, addr, -1);
        push_generated(0, 4'(code), 8'hFF, distinct_banks(0), -1);
        push_generated(0, 4'(code), mask, addr, -1);
      end
      drain(4000, "conflict chains");
    end
    timing_check = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Test: tile port, fill and resolve rate, ordering by acceptance

  int tile_ambiguous_cases;

  // An atomic half-wave and a tile read of its beat at a chosen distance. The read must show a whole
  // number of passes, and at least every pass dispatched at or before its own acceptance edge.
  task automatic tile_read_after_atomic(input logic [3:0] op, input int lanes, input logic two_words,
                                        input int offset);
    logic [11:0]  word;
    logic [11:0]  word_b;
    logic [8:0]   beat;
    logic [95:0]  addr;
    logic [7:0]   mask;
    logic [255:0] operand;
    logic [255:0] compare;
    logic [255:0] beat_before;
    logic [255:0] state;
    logic [31:0]  value_a;
    logic [31:0]  value_b;
    int           lanes_a;
    int           passes;
    int           at;
    int           minimum_cut;
    int           earliest_cut;
    logic         stale;

    drain(2000, "tile after atomic");
    beat = 9'(rand32(0));
    word = {beat, 3'(rand_below(0, 8))};
    // the second word's bank has an FP32 adder of its own, so the passes pair up lane by lane
    word_b = {beat, word[2:1] ^ 2'b10, rand32(0) % 2 == 1};
    lanes_a = two_words ? lanes / 2 : lanes;
    mask = 8'((1 << lanes) - 1);
    for (int i = 0; i < 8; i++) begin
      addr[12*i +: 12] = (i < lanes_a) ? word : word_b;
      // every pass changes its word
      case (op)
        OP_FADD, OP_FMAX: operand[32*i +: 32] = {1'b0, 8'(127 + i), 23'd0};
        OP_CMPXCHG: operand[32*i +: 32] = (i < lanes_a) ? 32'(i + 1) : 32'(100 + i - lanes_a + 1);
        default: operand[32*i +: 32] = 32'd1 << i;
      endcase
      compare[32*i +: 32] = (i < lanes_a) ? 32'(i) : 32'(100 + i - lanes_a);
    end
    beat_before = model_beat(beat);
    beat_before[32*word[2:0] +: 32] = 32'd0;
    beat_before[32*word_b[2:0] +: 32] = (op == OP_FADD || op == OP_FMAX) ? 32'h4000_0000 : 32'd100;
    push_tile_write(beat, beat_before, 0, -1, 1'b1);
    fence();

    at = cyc + 8;
    push_request(op, mask, addr, operand, compare, at, 0, 1'b1);
    push_tile_read(beat, at + offset, 1, 1'b0);
    drain(2000, "tile after atomic");
    passes = halfwave_passes(op, mask, addr);

    // passes before the read's acceptance went out on consecutive edges after the dispatch stage
    minimum_cut = slot_acc[1] - (slot_acc[0] + DISPATCH_CYCLES) + 1;
    if (minimum_cut < 0)
      minimum_cut = 0;
    if (minimum_cut > passes)
      minimum_cut = passes;
    earliest_cut = -1;
    stale = 1'b0;
    for (int k = 0; k <= passes; k++) begin
      state = beat_before;
      value_a = beat_before[32*word[2:0] +: 32];
      value_b = beat_before[32*word_b[2:0] +: 32];
      for (int p = 0; p < k; p++) begin
        if (p < lanes_a)
          value_a = atomic_apply(op, value_a, operand[32*p +: 32], compare[32*p +: 32]);
        if (two_words && p < lanes - lanes_a)
          value_b = atomic_apply(op, value_b, operand[32*(lanes_a + p) +: 32], compare[32*(lanes_a + p) +: 32]);
      end
      state[32*word[2:0] +: 32] = value_a;
      state[32*word_b[2:0] +: 32] = value_b;
      if (slot_data[1] === state) begin
        if (k < minimum_cut)
          stale = 1'b1;
        else if (earliest_cut < 0)
          earliest_cut = k;
      end
    end
    if (earliest_cut < 0 && stale)
      fail($sformatf("tile read of beat %03h accepted at edge %0d missed passes of opcode %0d dispatched from edge %0d (at least %0d of %0d)",
                     beat, slot_acc[1], op, slot_acc[0] + DISPATCH_CYCLES, minimum_cut, passes));
    else if (earliest_cut < 0)
      fail($sformatf("tile read of beat %03h accepted at edge %0d after opcode %0d at edge %0d matches no pass boundary: %064h",
                     beat, slot_acc[1], op, slot_acc[0], slot_data[1]));
    else if (earliest_cut > minimum_cut)
      tile_ambiguous_cases++;
    if (slot_done[0] - slot_acc[0] > LATENCY_CYCLES + passes)
      fail($sformatf("opcode %0d with %0d passes returned %0d cycles after acceptance, one tile beat allowed",
                     op, passes, slot_done[0] - slot_acc[0]));
  endtask

  // A tile write and an FADD to a word of its beat. Either may go first while both wait; the FADD's
  // return tells which, and the write cannot go first once the FADD has been dispatched.
  task automatic tile_write_against_atomic(input int offset);
    logic [11:0]  word;
    logic [8:0]   beat;
    logic [255:0] beat_before;
    logic [255:0] written;
    logic [255:0] beat_after;
    logic [31:0]  operand;
    logic [31:0]  returned;
    int           dispatch;
    int           at;

    drain(2000, "tile write against atomic");
    beat = 9'(rand32(0));
    word = {beat, 3'(rand_below(0, 8))};
    beat_before = model_beat(beat);
    beat_before[32*word[2:0] +: 32] = 32'h3F80_0000;
    push_tile_write(beat, beat_before, 0, -1, 1'b1);
    fence();

    written = rand256(0);
    written[32*word[2:0] +: 32] = 32'h4100_0000;
    operand = 32'h4000_0000;
    at = cyc + 8;
    push_request(OP_FADD, 8'h01, lanes_on_word(word), {224'd0, operand}, '0, at, 2, 1'b0);
    push_tile_write(beat, written, at + offset, 3, 1'b0);
    drain(2000, "tile write against atomic");
    returned = slot_data[2][31:0];
    dispatch = slot_done[2] - PASS_TO_RETURN_CYCLES;
    beat_after = written;
    if (returned === 32'h3F80_0000) begin
      if (slot_acc[3] < dispatch)
        tile_ambiguous_cases++;
    end else if (returned === 32'h4100_0000) begin
      if (slot_acc[3] >= dispatch)
        fail($sformatf("FADD dispatched at edge %0d saw a tile write accepted at edge %0d", dispatch, slot_acc[3]));
      beat_after[32*word[2:0] +: 32] = fp32_add(32'h4100_0000, operand);
    end else begin
      fail($sformatf("FADD racing a tile write returned %08h, expected 3F800000 or 41000000", returned));
    end
    if (slot_data[2][255:32] !== '0)
      fail("FADD racing a tile write returned data on inactive lanes");
    for (int w = 0; w < 8; w++) begin
      model_mem[{beat, 3'(w)}] = beat_after[32*w +: 32];
      shadow_mem[{beat, 3'(w)}] = beat_after[32*w +: 32];
    end
    fence();
  endtask

  // Tile writes, tile reads and atomic passes that all wait share the broadcast cycles round-robin,
  // so one tile write and one tile read issue between two passes. The passes see the writes in a
  // word of the written beat and count themselves in a word of the read beat.
  task automatic tile_round_robin();
    logic [8:0]   write_beat;
    logic [8:0]   read_beat;
    logic [11:0]  seen_word;
    logic [11:0]  count_word;
    logic [255:0] written;
    logic [255:0] data;
    logic [95:0]  addr;
    logic [255:0] operand;
    logic [255:0] compare;
    logic [31:0]  value;
    int           at;
    int           seen [8];
    int           reads_at [9];

    drain(2000, "round robin");
    for (int attempt = 0; attempt < 100; attempt++) begin
      write_beat = 9'(rand32(0));
      read_beat = 9'(rand32(0));
      seen_word = {write_beat, 3'(rand_below(0, 8))};
      count_word = {read_beat, 3'(rand_below(0, 8))};
      if (write_beat != read_beat && word_bank(seen_word) != word_bank(count_word))
        break;
    end
    written = model_beat(write_beat);
    written[32*seen_word[2:0] +: 32] = 32'h5EE0_0000;
    push_tile_write(write_beat, written, 0, -1, 1'b1);
    data = model_beat(read_beat);
    data[32*count_word[2:0] +: 32] = 32'd0;
    push_tile_write(read_beat, data, 0, -1, 1'b1);
    fence();

    // two half-waves of four CMPXCHG passes: even lanes fail on the seen word, odd lanes count
    at = cyc + 6;
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < 8; i++) begin
        addr[12*i +: 12] = (i % 2 == 1) ? count_word : seen_word;
        operand[32*i +: 32] = (i % 2 == 1) ? 32'(4 * h + i / 2 + 1) : 32'hFFFF_FFFF;
        compare[32*i +: 32] = (i % 2 == 1) ? 32'(4 * h + i / 2) : 32'hFFFF_FFFF;
      end
      push_request(OP_CMPXCHG, 8'hFF, addr, operand, compare, at, 12 + h, 1'b0);
    end
    for (int j = 0; j < 12; j++) begin
      written[32*seen_word[2:0] +: 32] = 32'h5EE0_0000 + 32'(j + 1);
      push_tile_write(write_beat, written, at, -1, 1'b1);
      push_tile_read(read_beat, at, j, 1'b0);
    end
    drain(2000, "round robin");

    for (int p = 0; p < 8; p++) begin
      seen[p] = int'(slot_data[12 + p / 4][64 * (p % 4) +: 32] - 32'h5EE0_0000);
      value = slot_data[12 + p / 4][64 * (p % 4) + 32 +: 32];
      if (value !== 32'(p))
        fail($sformatf("round robin: pass %0d counted %08h, expected %0d", p, value, p));
      if (p > 0 && seen[p] != seen[p - 1] + 1)
        fail($sformatf("round robin: %0d tile writes issued between passes %0d and %0d, expected 1",
                       seen[p] - seen[p - 1], p - 1, p));
    end
    for (int k = 0; k < 9; k++)
      reads_at[k] = 0;
    for (int j = 0; j < 12; j++) begin
      value = slot_data[j][32*count_word[2:0] +: 32];
      data[32*count_word[2:0] +: 32] = value;
      if (value > 32'd8 || slot_data[j] !== data)
        fail($sformatf("round robin: tile read %0d returned %064h", j, slot_data[j]));
      else
        reads_at[value]++;
    end
    for (int k = 1; k < 8; k++)
      if (reads_at[k] != 1)
        fail($sformatf("round robin: %0d tile reads issued between passes %0d and %0d, expected 1",
                       reads_at[k], k - 1, k));

    model_mem[count_word] = 32'd8;
    shadow_mem[count_word] = 32'd8;
    fence();
  endtask

  task automatic test_tile();
    int          at;
    logic [8:0]  beat;
    logic [8:0]  beats [4];
    logic [3:0]  op;
    logic [95:0] addr;

    // fill and resolve at one beat per cycle
    first_wr_accept_edge = -1;
    for (int b = 0; b < 512; b++)
      push_tile_write(9'(b), rand256(0), 0, -1, 1'b1);
    drain(2000, "fill rate");
    first_rd_accept_edge = -1;
    first_rsp_edge = -1;
    for (int b = 0; b < 512; b++)
      push_tile_read(9'(b), 0, -1, 1'b1);
    drain(2000, "resolve rate");
    $display("tile: 512 writes accepted on edges %0d to %0d, 512 reads on edges %0d to %0d, responses on edges %0d to %0d",
             first_wr_accept_edge, last_wr_accept_edge, first_rd_accept_edge, last_rd_accept_edge,
             first_rsp_edge, last_rsp_edge);
    if (last_wr_accept_edge - first_wr_accept_edge != 511)
      fail("fill ran slower than one beat per cycle");
    if (last_rd_accept_edge - first_rd_accept_edge != 511 || last_rsp_edge - first_rsp_edge != 511)
      fail("resolve ran slower than one beat per cycle");

    // write and read of one beat in the same cycle, and one cycle apart either way
    for (int round = 0; round < 24; round++) begin
      beat = 9'(rand32(0));
      at = cyc + 6;
      case (round % 4)
        0: begin
          push_tile_write(beat, rand256(0), at, -1, 1'b1);
          push_tile_read(beat, at, -1, 1'b1);
        end
        1: begin
          push_tile_write(beat, rand256(0), at, -1, 1'b1);
          push_tile_read(beat, at + 1, -1, 1'b1);
        end
        2: begin
          push_tile_read(beat, at, -1, 1'b1);
          push_tile_write(beat, rand256(0), at + 1, -1, 1'b1);
        end
        default: begin
          push_tile_read(beat, at, -1, 1'b1);
          push_tile_write(beat, rand256(0), at, -1, 1'b1);
          push_tile_read(beat, at + 1, -1, 1'b1);
          push_tile_write(beat, rand256(0), at + 1, -1, 1'b1);
          push_tile_read(beat, at + 2, -1, 1'b1);
        end
      endcase
      drain(500, "tile ordering");
    end

    // reads held behind a full response buffer, then writes of the same beats accepted after them
    rsp_ready_percent = 0;
    for (int i = 0; i < 4; i++)
      beats[i] = 9'(rand32(0));
    for (int i = 0; i < 40; i++)
      push_tile_read(beats[i % 4], 0, -1, 1'b1);
    core_wait(60);
    for (int i = 0; i < 8; i++)
      push_tile_write(beats[i % 4], rand256(0), 0, -1, 1'b1);
    for (int i = 0; i < 8; i++)
      push_tile_read(beats[i % 4], 0, -1, 1'b1);
    core_wait(100);
    rsp_ready_percent = 100;
    drain(2000, "tile ordering behind a full buffer");

    // random mixes on a few beats, both ports, random spacing and backpressure
    tile_gap_percent = 40;
    rsp_ready_percent = 70;
    for (int i = 0; i < 4; i++)
      beats[i] = 9'(rand32(0));
    for (int i = 0; i < 400; i++) begin
      if (chance(0, 50))
        push_tile_write(beats[rand_below(0, 4)], rand256(0), 0, -1, 1'b1);
      else
        push_tile_read(beats[rand_below(0, 4)], 0, -1, 1'b1);
    end
    drain(4000, "tile random ordering");
    tile_gap_percent = 0;
    rsp_ready_percent = 100;
    fence();

    // atomics and tile beats on the same rows
    tile_ambiguous_cases = 0;
    for (int offset = -3; offset <= 8; offset++) begin
      tile_read_after_atomic(OP_FADD, 1, 1'b0, offset);
      tile_read_after_atomic(OP_IADD, 1, 1'b0, offset);
      tile_read_after_atomic(OP_FADD, 8, 1'b0, offset);
      tile_read_after_atomic(OP_CMPXCHG, 8, 1'b0, offset);
      tile_read_after_atomic(OP_FMAX, 8, 1'b0, offset);
      tile_read_after_atomic(OP_FADD, 8, 1'b1, offset);
      tile_write_against_atomic(offset);
    end
    for (int offset = 9; offset <= 12; offset++)
      tile_read_after_atomic(OP_FADD, 8, 1'b0, offset);
    $display("tile: %0d same-row cases took an order that the specification leaves free", tile_ambiguous_cases);

    // issue order when tile writes, tile reads and atomic passes all wait
    for (int round = 0; round < 4; round++)
      tile_round_robin();

    // atomics and tile beats interleaved on the same banks, other rows
    tile_gap_percent = 20;
    for (int i = 0; i < 300; i++) begin
      if (i % 3 == 0) begin
        beat = 9'(rand32(0));
        if (beat[2] == 1'b0)
          push_tile_write({beat[8:3], 1'b1, beat[1:0]}, rand256(0), 0, -1, 1'b1);
        else
          push_tile_read({beat[8:3], 1'b1, beat[1:0]}, 0, -1, 1'b1);
      end
      op = random_opcode(0);
      addr = one_pass_lanes(0, op);
      for (int l = 0; l < 8; l++)
        addr[12*l + 5] = 1'b0;
      push_generated(0, op, random_mask(0), addr, -1);
    end
    drain(8000, "tile and atomics on the same banks");
    tile_gap_percent = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Test: backpressure on returns and tile responses

  task automatic test_backpressure();
    int          accepted_before;
    logic [31:0] passes_before;
    logic [31:0] passes_held;
    int          credited_passes;
    int          low_run;
    int          held;
    logic [31:0] status;

    choose_regions(0, 20);

    // returns held until the queue and the credits are full
    ahb_read(REG_PASSES, passes_before);
    ret_ready_percent = 0;
    accepted_before = req_accepted;
    for (int i = 0; i < 200; i++)
      push_random_atomic(0);
    low_run = 0;
    for (int i = 0; i < 2000 && low_run < 64; i++) begin
      @(posedge core_clk);
      low_run = (s_req_ready === 1'b0) ? low_run + 1 : 0;
    end
    held = req_accepted - accepted_before;
    $display("backpressure: %0d half-waves accepted with ret_ready low", held);
    if (held < RETURN_CREDITS)
      fail($sformatf("only %0d half-waves accepted with ret_ready low, the queue and output stage hold %0d",
                     held, RETURN_CREDITS));
    if (held >= 200)
      fail("every half-wave was accepted with ret_ready low");
    ahb_read(REG_STATUS, status);
    if (status !== 32'h0)
      fail($sformatf("STATUS %08h while returns are held, expected 0", status));

    // exactly the half-waves with a return credit have issued their passes
    credited_passes = 0;
    for (int i = 0; i < RETURN_CREDITS && i < ex_count; i++)
      credited_passes += ex_passes[(ex_head + i) % EXP_DEPTH];
    ahb_read(REG_PASSES, passes_held);
    if (passes_held - passes_before != credited_passes)
      fail($sformatf("%0d passes issued with returns held, the first %0d half-waves need %0d",
                     passes_held - passes_before, RETURN_CREDITS, credited_passes));

    // tile traffic still flows while atomics wait for credits
    for (int i = 0; i < 32; i++)
      push_random_tile(0, 50);
    for (int i = 0; i < 400 && (tw_count > 0 || tr_count > 0 || et_count > 0); i++)
      @(posedge core_clk);
    if (tw_count > 0 || tr_count > 0 || et_count > 0)
      fail("tile traffic stalled while atomics waited for return credits");
    ret_ready_percent = 100;
    drain(4000, "returns released");

    // random return backpressure with a steady stream
    ret_ready_percent = 35;
    for (int i = 0; i < 400; i++)
      push_random_atomic(0);
    drain(8000, "random return backpressure");
    ret_ready_percent = 100;

    // tile responses held until the read buffer is full; atomics keep flowing
    rsp_ready_percent = 0;
    accepted_before = tile_rd_accepted;
    for (int i = 0; i < 64; i++)
      push_random_tile(0, 0);
    low_run = 0;
    for (int i = 0; i < 1000 && low_run < 64; i++) begin
      @(posedge core_clk);
      low_run = (s_tile_rd_ready === 1'b0) ? low_run + 1 : 0;
    end
    $display("backpressure: %0d tile reads accepted with tile_rsp_ready low", tile_rd_accepted - accepted_before);
    if (tile_rd_accepted - accepted_before >= 64)
      fail("every tile read was accepted with tile_rsp_ready low");
    for (int i = 0; i < 32; i++)
      push_random_atomic(0);
    for (int i = 0; i < 400 && (rq_count > 0 || ex_count > 0); i++)
      @(posedge core_clk);
    if (rq_count > 0 || ex_count > 0)
      fail("atomics stalled while tile reads waited for the response buffer");
    rsp_ready_percent = 100;
    drain(2000, "tile responses released");

    // both held at once, then random on both
    ret_ready_percent = 0;
    rsp_ready_percent = 0;
    for (int i = 0; i < 300; i++) begin
      push_random_atomic(0);
      if (i % 2 == 0)
        push_random_tile(0, 50);
    end
    core_wait(600);
    ret_ready_percent = 50;
    rsp_ready_percent = 50;
    drain(10000, "both ports held");
    ret_ready_percent = 100;
    rsp_ready_percent = 100;
    fence();

    // The sign-off bench takes twelve runs at most, so the stall_credit streams also run here.
    test_stall_credit();
  endtask

  // ---------------------------------------------------------------------------
  // Test: atomics stream past tile accesses that may not go

  // With tile_rsp_ready low, ten tile reads of distinct beats are offered back to back: eight issue and hold
  // the read buffer credits, and two wait in the read queue. About 50 cycles later 100 one-pass half-waves are
  // offered back to back and must be taken in 100 cycles, since the waiting reads take no broadcast cycle. The
  // variant adds a tile write held behind one of the waiting reads of its beat.
  task automatic credit_stall_stream(input logic with_write);
    logic [8:0]  beats [10];
    logic [95:0] addr;
    logic [31:0] beats_before;
    logic [31:0] beats_held;
    int          reads_before;
    int          responses_before;
    int          start;
    int          taken;
    string       what;

    what = with_write ? "tile write behind a waiting read" : "tile reads waiting for credits";
    drain(2000, "credit stall");
    core_wait(8);
    ahb_read(REG_TILE_BEATS, beats_before);
    rsp_ready_percent = 0;
    reads_before = tile_rd_accepted;
    responses_before = tile_rsp_seen;

    // ten reads in cycles 0 to 9, on beats apart from the stream's words
    start = cyc + 4;
    for (int i = 0; i < 10; i++) begin
      beats[i] = 9'(8 + 48 * i + rand_below(0, 48));
      push_tile_read(beats[i], start + i, -1, 1'b1);
    end
    if (with_write)
      push_tile_write(beats[9], rand256(0), start + 10, -1, 1'b1);
    core_wait(20);
    ahb_read(REG_TILE_BEATS, beats_held);
    while (cyc < start + 60)
      @(posedge core_clk);
    if (tile_rd_accepted - reads_before != 10 || tr_count != 0)
      fail($sformatf("credit stall: %0d of 10 tile reads accepted with tile_rsp_ready low",
                     tile_rd_accepted - reads_before));
    if (with_write && tw_count != 0)
      fail("credit stall: tile write behind a waiting read not accepted");
    if (beats_held - beats_before != 8)
      fail($sformatf("credit stall: TILE_BEATS rose by %0d with tile_rsp_ready low, expected the 8 reads with credits",
                     beats_held - beats_before));

    // IADD on words 000 to 01C, banks 0, 2, ... 14, one pass each
    timing_check = 1'b1;
    last_pass_edge = -100;
    for (int i = 0; i < 8; i++)
      addr[12*i +: 12] = 12'(4 * i);
    for (int i = 0; i < 100; i++)
      push_generated(0, OP_IADD, 8'hFF, addr, (i == 0) ? 0 : (i == 99) ? 1 : -1);
    for (int i = 0; i < 400 && (rq_count > 0 || req_valid || ex_count > 0); i++)
      @(posedge core_clk);
    timing_check = 1'b0;
    taken = slot_acc[1] - slot_acc[0] + 1;
    $display("stall_credit: 100 half-waves taken in %0d cycles, %s", taken, what);
    if (rq_count > 0 || req_valid || ex_count > 0)
      fail($sformatf("credit stall: %0d half-waves not taken or returned in 400 cycles, %s", rq_count + ex_count, what));
    else if (taken != 100)
      fail($sformatf("credit stall: 100 half-waves taken in %0d cycles, expected 100, %s", taken, what));
    if (tile_rsp_seen != responses_before)
      fail("credit stall: tile response taken with tile_rsp_ready low");

    // release the responses; every read and the write then drain in order
    rsp_ready_percent = 100;
    drain(2000, "credit stall released");
  endtask

  task automatic test_stall_credit();
    credit_stall_stream(1'b0);
    credit_stall_stream(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: cases of the design review

  task automatic fabric_reset(input int cycles);
    fab_reset_want = 1'b0;
    fab_wait(cycles + 1);
    fab_reset_want = 1'b1;
    while (!rst_fab_n)
      @(posedge fab_clk);
  endtask

  // core reset asserted within a cycle; in-flight work is lost and its words become unknown
  task automatic core_reset_assert();
    int          index;
    logic [11:0] word;
    @(posedge core_clk);
    #(0.15 + 0.05 * rand_below(0, 13));
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_edge = cyc + 1;
    for (int k = 0; k < 4096; k++) begin
      any_value[k] = 1'b0;
      candidate_count[k] = 0;
    end

    // each word under an unreturned half-wave holds its value before or after one of its operations
    for (int i = 0; i < ex_count; i++) begin
      index = (ex_head + i) % EXP_DEPTH;
      for (int l = 0; l < 8; l++) begin
        if (ex_mask[index][l]) begin
          word = ex_addr[index][12*l +: 12];
          model_known[word] = 1'b0;
          if (!ex_check[index]) begin
            any_value[word] = 1'b1;
          end else if (op_combines(ex_op[index])) begin
            add_candidate(word, ex_old[index][32*l +: 32]);
            add_candidate(word, ex_new[index][32*l +: 32]);
          end else begin
            add_candidate(word, ex_data[index][32*l +: 32]);
            add_candidate(word, atomic_apply(ex_op[index], ex_data[index][32*l +: 32], ex_operand[index][32*l +: 32],
                                             ex_compare[index][32*l +: 32]));
          end
        end
      end
    end

    // beats under tile writes not yet known to have reached the banks
    for (int b = 0; b < 512; b++)
      if (beat_write_seq[b] > beat_write_done[b])
        for (int w = 0; w < 8; w++) begin
          model_known[{9'(b), 3'(w)}] = 1'b0;
          any_value[{9'(b), 3'(w)}] = 1'b1;
        end
    ex_head = 0;
    ex_count = 0;
    et_head = 0;
    et_count = 0;
    ex_first_seen = -1;
    m_atomics = 0;
    m_passes = 0;
    m_extra = 0;
    m_beats = 0;
    m_stalls = 0;
    m_error = 1'b0;
    last_pass_edge = -100;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(0.33);
    first_req_ready_edge = -1;
    first_wr_ready_edge = -1;
    first_rd_ready_edge = -1;
    first_req_accept_edge = -1;
    first_wr_accept_edge = -1;
    first_rd_accept_edge = -1;
    rst_core_n = 1'b1;
    core_release_edge = cyc;
    core_in_reset = 1'b0;
    for (int b = 0; b < 512; b++)
      beat_write_done[b] = beat_write_seq[b];
  endtask

  // The release is a third of a cycle after an edge, so the synchronizer lets the ready registers
  // rise at the third edge after it, and the bench first samples them high before the fourth.
  task automatic check_ready_rise(input string what);
    int expected;
    expected = core_release_edge + 4;
    if (first_req_ready_edge != expected || first_wr_ready_edge != expected || first_rd_ready_edge != expected)
      fail($sformatf("%s: rst_core_n rose after edge %0d, req_ready, tile_wr_ready and tile_rd_ready first high before edges %0d, %0d and %0d, expected %0d",
                     what, core_release_edge, first_req_ready_edge, first_wr_ready_edge, first_rd_ready_edge, expected));
  endtask

  // requests and tile transfers that wait on the ports through a reset, on words of known value
  task automatic offer_across_reset();
    logic [95:0] addr;
    logic [8:0]  beat;
    logic        known;
    rq_count = 0;
    tw_count = 0;
    tr_count = 0;
    req_valid = 1'b0;
    tile_wr_valid = 1'b0;
    tile_rd_valid = 1'b0;
    for (int k = 0; k < 4096; k++)
      shadow_mem[k] = model_mem[k];
    for (int attempt = 0; attempt < 100; attempt++) begin
      addr = distinct_banks(0);
      known = 1'b1;
      for (int l = 0; l < 8; l++)
        known = known & model_known[addr[12*l +: 12]];
      if (known)
        break;
    end
    push_generated(0, OP_IADD, 8'hFF, addr, -1);
    for (int attempt = 0; attempt < 100; attempt++) begin
      beat = 9'(rand32(0));
      known = 1'b1;
      for (int w = 0; w < 8; w++)
        known = known & model_known[{beat, 3'(w)}];
      for (int l = 0; l < 8; l++)
        if (word_beat(addr[12*l +: 12]) == beat || word_beat(addr[12*l +: 12]) == (beat ^ 9'h100))
          known = 1'b0;
      if (known)
        break;
    end
    push_tile_read(beat, 0, -1, 1'b1);
    push_tile_write(beat ^ 9'h100, rand256(0), 0, -1, 1'b1);
  endtask

  task automatic check_first_cycle_acceptance(input string what);
    if (first_req_accept_edge != first_req_ready_edge || first_req_ready_edge < 0)
      fail($sformatf("%s: request offered through reset accepted at edge %0d, req_ready first high at edge %0d",
                     what, first_req_accept_edge, first_req_ready_edge));
    if (first_wr_accept_edge != first_wr_ready_edge || first_wr_ready_edge < 0)
      fail($sformatf("%s: tile write accepted at edge %0d, tile_wr_ready first high at edge %0d",
                     what, first_wr_accept_edge, first_wr_ready_edge));
    if (first_rd_accept_edge != first_rd_ready_edge || first_rd_ready_edge < 0)
      fail($sformatf("%s: tile read accepted at edge %0d, tile_rd_ready first high at edge %0d",
                     what, first_rd_accept_edge, first_rd_ready_edge));
  endtask

  task automatic test_review();
    logic [95:0]  addr;
    int           index;

    timing_check = 1'b1;

    // same-word FADD chain: eight passes in eight cycles
    last_pass_edge = -100;
    push_generated(0, OP_FADD, 8'hFF, lanes_on_word(12'h000), 0);
    drain(200, "review FADD chain");
    if (slot_done[0] - slot_acc[0] != LATENCY_CYCLES + 7)
      fail($sformatf("eight-lane same-word FADD returned after %0d cycles, expected %0d",
                     slot_done[0] - slot_acc[0], LATENCY_CYCLES + 7));
    for (int i = 0; i < 4; i++)
      push_generated(0, OP_FADD, 8'hFF, lanes_on_word(12'h000), i);
    drain(400, "review FADD chains back to back");
    for (int i = 1; i < 4; i++)
      if (slot_done[i] - slot_done[i - 1] != 8)
        fail($sformatf("back-to-back same-word FADD half-waves returned %0d cycles apart, expected 8",
                       slot_done[i] - slot_done[i - 1]));

    // FADD to distinct banks back to back on the same words: eight atomics per cycle
    for (int i = 0; i < 8; i++)
      addr[12*i +: 12] = 12'(4 * i);
    for (int i = 0; i < 48; i++)
      push_generated(0, OP_FADD, 8'hFF, addr, (i == 0) ? 0 : (i == 47) ? 1 : -1);
    drain(400, "review FADD distinct banks");
    if (slot_done[1] - slot_done[0] != 47)
      fail($sformatf("48 FADD half-waves on distinct banks returned over %0d cycles, expected 48",
                     slot_done[1] - slot_done[0] + 1));
    timing_check = 1'b0;

    // tile read of the FADD's row 1, 2 and 3 cycles after its dispatch, and around it
    for (int offset = 0; offset <= 7; offset++) begin
      tile_read_after_atomic(OP_FADD, 1, 0, offset);
      tile_read_after_atomic(OP_FADD, 8, 0, offset);
    end

    // all-masked half-wave returns its tag at the normal latency
    timing_check = 1'b1;
    last_pass_edge = -100;
    drain(200, "review mask 0");
    next_tag = 32'h155;
    push_request(OP_IADD, 8'h00, lanes_on_word(12'h000), rand256(0), rand256(0), 0, 0, 1'b1);
    drain(200, "review mask 0");
    if (slot_tag[0] !== 10'h155 || slot_mask[0] !== 8'h00 || slot_data[0] !== '0 ||
        slot_done[0] - slot_acc[0] != LATENCY_CYCLES)
      fail($sformatf("all-masked half-wave: tag %03h mask %02h after %0d cycles", slot_tag[0], slot_mask[0],
                     slot_done[0] - slot_acc[0]));
    timing_check = 1'b0;

    // a tile write accepted after a read of the same beat must not overtake it
    for (int round = 0; round < 4; round++) begin
      rsp_ready_percent = (round < 2) ? 0 : 100;
      for (int i = 0; i < 24; i++)
        push_tile_read(9'(17 + round), 0, -1, 1'b1);
      core_wait(40);
      push_tile_write(9'(17 + round), rand256(0), 0, -1, 1'b1);
      push_tile_read(9'(17 + round), 0, -1, 1'b1);
      core_wait(40);
      rsp_ready_percent = 100;
      drain(1000, "review tile write after read");
    end

    // AHB transfer in the cycle in which the fabric reset ends, taken at the first edge out of reset
    fab_reset_want = 1'b0;
    fab_wait(4);
    fab_reset_want = 1'b1;
    @(posedge fab_clk);
    #(FAB_DRIVE_NS + 0.05);
    ahb_hold_bus = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    #(FAB_DRIVE_NS + 0.05);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'h0;
    @(posedge fab_clk);
    #(FAB_DRIVE_NS + 0.05);
    ahb_hold_bus = 1'b0;
    count_en = 1'b0;
    ahb_expect(REG_CTRL, 32'h0, "review write in the cycle in which fabric reset ends");
    ahb_write(REG_CTRL, 32'h1);
    count_en = 1'b1;

    // AHB transfer in the first cycle after a fabric reset; HREADYOUT is checked high throughout
    fabric_reset(4);
    index = ahb_push(1'b1, REG_CTRL, 32'h0, 0, 3'd2);
    ahb_wait(index);
    count_en = 1'b0;
    ahb_expect(REG_CTRL, 32'h0, "review write in the first cycle after fabric reset");
    fabric_reset(3);
    count_en = 1'b1;
    ahb_expect(REG_CTRL, CTRL_RESET, "review read in the first cycle after fabric reset");

    // counter read during a core-only reset, and in the first cycle after it
    push_generated(0, OP_IADD, 8'hFF, distinct_banks(0), -1);
    drain(200, "review before core reset");
    core_reset_assert();
    offer_across_reset();
    fab_wait(6);
    index = ahb_push(1'b0, REG_ATOMICS, 32'd0, 0, 3'd2);
    ahb_wait(index);
    if (ah_rdata[index] !== 32'd0 || ah_waits[index] != 0)
      fail($sformatf("ATOMICS read during core reset: %08h with %0d wait states, expected 0 with none",
                     ah_rdata[index], ah_waits[index]));
    core_reset_release();
    for (int i = 0; i < 12; i++) begin
      index = ahb_push(1'b0, REG_ERROR, 32'd0, 0, 3'd2);
      ahb_wait(index);
      if (ah_rdata[index] !== 32'd0)
        fail($sformatf("ERROR read %08h around the end of core reset", ah_rdata[index]));
    end
    drain(2000, "review after core reset");
    check_first_cycle_acceptance("review");
    check_ready_rise("review core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic with atomics and tile beats on disjoint beats

  logic tile_beat_set [512];
  int   atomic_beats [4][512];
  int   atomic_beat_count [4];
  int   tile_beats_list [512];
  int   tile_beat_count;

  function automatic void choose_regions(input int stream, input int tile_share);
    for (int p = 0; p < 4; p++)
      atomic_beat_count[p] = 0;
    tile_beat_count = 0;
    for (int b = 0; b < 512; b++) begin
      tile_beat_set[b] = chance(stream, tile_share);
      if (tile_beat_set[b]) begin
        tile_beats_list[tile_beat_count] = b;
        tile_beat_count++;
      end else begin
        atomic_beats[beat_partition(9'(b))][atomic_beat_count[beat_partition(9'(b))]] = b;
        atomic_beat_count[beat_partition(9'(b))]++;
      end
    end
  endfunction

  function automatic logic [11:0] atomic_word(input int stream, input logic [3:0] bank, input logic chan);
    int p;
    p = int'(bank[3:2]);
    return {9'(atomic_beats[p][rand_below(stream, atomic_beat_count[p])]), bank[1:0], chan};
  endfunction

  function automatic logic [95:0] random_lanes(input int stream, input logic [3:0] op);
    logic [95:0] result;
    logic [11:0] words [3];
    int          bank;
    case (rand_below(stream, 6))
      0, 1: begin
        result = one_pass_lanes(stream, op);
        for (int i = 0; i < 8; i++)
          result[12*i +: 12] = atomic_word(stream, word_bank(result[12*i +: 12]), result[12*i]);
        if (op_combines(op))
          for (int i = 1; i < 8; i++)
            if (chance(stream, 30))
              result[12*i +: 12] = result[12*rand_below(stream, i) +: 12];
      end
      2: for (int i = 0; i < 8; i++)
           result[12*i +: 12] = atomic_word(stream, 4'(rand32(stream)), rand32(stream) % 2 == 1);
      3: begin
        for (int g = 0; g < 3; g++)
          words[g] = atomic_word(stream, 4'(rand32(stream)), rand32(stream) % 2 == 1);
        for (int i = 0; i < 8; i++)
          result[12*i +: 12] = words[rand_below(stream, 3)];
      end
      4: result = lanes_on_word(atomic_word(stream, 4'(rand32(stream)), rand32(stream) % 2 == 1));
      default: begin
        bank = rand_below(stream, 16);
        for (int i = 0; i < 8; i++)
          result[12*i +: 12] = atomic_word(stream, 4'(bank), rand32(stream) % 2 == 1);
      end
    endcase
    return result;
  endfunction

  function automatic void push_random_atomic(input int stream);
    logic [3:0] op;
    op = random_opcode(stream);
    push_generated(stream, op, random_mask(stream), random_lanes(stream, op), -1);
  endfunction

  function automatic void push_random_tile(input int stream, input int write_percent);
    logic [8:0] beat;
    beat = 9'(tile_beats_list[rand_below(stream, tile_beat_count)]);
    if (chance(stream, write_percent))
      push_tile_write(beat, rand256(stream), 0, -1, 1'b1);
    else
      push_tile_read(beat, 0, -1, 1'b1);
  endfunction

  logic background_ahb;

  // register reads beside the traffic: constants exactly, ATOMICS within its bounds
  initial begin
    int          index;
    int          low;
    background_ahb = 1'b0;
    forever begin
      @(posedge fab_clk);
      if (background_ahb && rst_fab_n && ah_next == ah_issued && !ap_valid && !dp_valid) begin
        case (rand_below(2, 4))
          0: begin
            index = ahb_push(1'b0, REG_ID, 32'd0, rand_below(2, 4), 3'(rand_below(2, 3)));
            ahb_wait(index);
            if (!ah_abandoned[index] && ah_rdata[index] !== ID_VALUE)
              fail($sformatf("ID read %08h during traffic", ah_rdata[index]));
          end
          1: begin
            index = ahb_push(1'b0, REG_CTRL, 32'd0, rand_below(2, 4), 3'd2);
            ahb_wait(index);
            if (!ah_abandoned[index] && ah_rdata[index] !== {31'd0, count_en})
              fail($sformatf("CTRL read %08h during traffic", ah_rdata[index]));
          end
          default: begin
            low = int'(m_atomics_history[(cyc - 6) % 16]);
            index = ahb_push(1'b0, REG_ATOMICS, 32'd0, rand_below(2, 4), 3'd2);
            ahb_wait(index);
            if (!ah_abandoned[index] && !core_in_reset && count_en &&
                (ah_rdata[index] > m_atomics || int'(ah_rdata[index]) < low))
              fail($sformatf("ATOMICS read %0d during traffic, the count was between %0d and %0d",
                             ah_rdata[index], low, m_atomics));
          end
        endcase
      end
    end
  end

  task automatic random_phase(input int stream, input int half_waves);
    logic [3:0] op;
    logic [8:0] beat;
    choose_regions(stream, 10 + rand_below(stream, 20));
    req_gap_percent = chance(stream, 50) ? 0 : rand_below(stream, 60);
    tile_gap_percent = rand_below(stream, 60);
    ret_ready_percent = chance(stream, 30) ? 100 : 20 + rand_below(stream, 80);
    rsp_ready_percent = chance(stream, 30) ? 100 : 20 + rand_below(stream, 80);
    for (int i = 0; i < half_waves; i++) begin
      op = random_opcode(stream);
      push_generated(stream, op, random_mask(stream), random_lanes(stream, op), -1);
      if (tile_beat_count > 0 && chance(stream, 30)) begin
        beat = 9'(tile_beats_list[rand_below(stream, tile_beat_count)]);
        if (chance(stream, 50))
          push_tile_write(beat, rand256(stream), 0, -1, 1'b1);
        else
          push_tile_read(beat, 0, -1, 1'b1);
      end
    end
    drain(40000, "random phase");
    // reads of every tile beat order the next phase's atomics behind this phase's writes
    req_gap_percent = 0;
    tile_gap_percent = 0;
    ret_ready_percent = 100;
    rsp_ready_percent = 100;
    for (int i = 0; i < tile_beat_count; i++)
      push_tile_read(9'(tile_beats_list[i]), 0, -1, 1'b1);
    drain(4000, "random phase fence");
  endtask

  task automatic test_random();
    background_ahb = 1'b1;
    for (int phase = 0; phase < 12; phase++)
      random_phase(0, 200 + rand_below(0, 200));
    background_ahb = 1'b0;
    fab_wait(40);
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic

  task automatic start_mixed_traffic(input int stream, input int half_waves);
    logic [3:0] op;
    choose_regions(stream, 20);
    ret_ready_percent = 70;
    rsp_ready_percent = 70;
    for (int i = 0; i < half_waves; i++) begin
      op = random_opcode(stream);
      push_generated(stream, op, random_mask(stream), random_lanes(stream, op), -1);
      if (chance(stream, 40))
        push_tile_write(9'(tile_beats_list[rand_below(stream, tile_beat_count)]), rand256(stream), 0, -1, 1'b1);
      if (chance(stream, 40))
        push_tile_read(9'(tile_beats_list[rand_below(stream, tile_beat_count)]), 0, -1, 1'b1);
    end
  endtask

  // adopt the values of words lost in a reset, then carry on with a clean shadow copy
  task automatic resynchronise();
    ret_ready_percent = 100;
    rsp_ready_percent = 100;
    drain(20000, "after reset");
    check_memory();
    for (int k = 0; k < 4096; k++)
      shadow_mem[k] = model_mem[k];
  endtask

  task automatic test_reset_core();
    int          index;
    logic [31:0] status;
    logic [11:0] core_regs [6];

    core_regs = '{REG_ERROR, REG_ATOMICS, REG_PASSES, REG_EXTRA_PASSES, REG_TILE_BEATS, REG_RETURN_STALLS};
    for (int round = 0; round < 3; round++) begin
      start_mixed_traffic(0, 300);
      core_wait(150 + rand_below(0, 200));

      // a counter read in flight when the reset hits must still complete
      index = ahb_push(1'b0, REG_PASSES, 32'd0, 0, 3'd2);
      fab_wait(round);
      core_reset_assert();
      offer_across_reset();
      ahb_wait(index);

      // wait for the fabric side to see the reset, then every core register answers at once
      status = 32'd0;
      for (int i = 0; i < 40 && status[0] !== 1'b1; i++)
        ahb_read(REG_STATUS, status);
      if (status[0] !== 1'b1)
        fail("STATUS.CORE_RESET not set during core reset");
      ahb_expect(REG_STATUS, 32'h0000_0003, "STATUS during core reset");
      for (int i = 0; i < 6; i++) begin
        index = ahb_push(1'b0, core_regs[i], 32'd0, 0, 3'd2);
        ahb_wait(index);
        if (ah_rdata[index] !== 32'd0 || ah_waits[index] != 0)
          fail($sformatf("register %03h read during core reset: %08h with %0d wait states", core_regs[i],
                         ah_rdata[index], ah_waits[index]));
      end
      index = ahb_push(1'b1, REG_CTRL, 32'h3, 0, 3'd2);
      ahb_wait(index);
      index = ahb_push(1'b1, REG_ERROR, 32'h1, 0, 3'd2);
      ahb_wait(index);
      if (ah_waits[index] != 0)
        fail("ERROR write during core reset had wait states");
      ahb_expect(REG_CTRL, CTRL_RESET, "CTRL after COUNT_CLEAR during core reset");
      core_wait(rand_below(0, 20));

      // release; offered transfers go in the first cycle their ready is high, registers right away
      core_reset_release();
      for (int i = 0; i < 10; i++) begin
        index = ahb_push(1'b0, REG_RETURN_STALLS, 32'd0, 0, 3'd2);
        ahb_wait(index);
        if (ah_rdata[index] > m_stalls)
          fail($sformatf("RETURN_STALLS read %0d just after core reset, bench counted %0d", ah_rdata[index], m_stalls));
      end
      core_wait(30);
      check_first_cycle_acceptance("core reset");
      check_ready_rise("core reset");
      ahb_read(REG_STATUS, status);
      resynchronise();
      check_registers("after core reset");
    end
  endtask

  // STATUS read back to back, one address phase in every fab_clk cycle, and judged as each read completes.
  // Once rst_core_n has fallen with work in flight, STATUS must not read 0x2 (idle, out of reset) before it
  // shows CORE_RESET. The status_reset run's build lets each synchronizer's first stage take a new value a
  // cycle late, so the two bits cross with the skew that silicon may give them.
  logic status_polling;
  logic status_dropping;
  real  status_fall_ns;
  int   status_index [AHB_DEPTH];
  int   status_pushed;
  int   status_checked;
  int   status_reads;
  int   status_fail_reads;
  int   status_reset_first [4];

  initial begin
    int          index;
    logic [31:0] value;
    status_polling = 1'b0;
    status_dropping = 1'b0;
    status_pushed = 0;
    status_checked = 0;
    status_reads = 0;
    status_fail_reads = 0;
    for (int v = 0; v < 4; v++)
      status_reset_first[v] = 0;
    forever begin
      @(posedge fab_clk);
      while (status_checked < status_pushed && ah_done[status_index[status_checked % AHB_DEPTH]]) begin
        index = status_index[status_checked % AHB_DEPTH];
        value = ah_rdata[index];
        status_checked++;
        status_reads++;
        if (ah_abandoned[index])
          continue;
        if (value > 32'h3 || ^value === 1'bx)
          fail($sformatf("STATUS read %08h", value));
        if (status_dropping && value[0] === 1'b1) begin
          status_dropping = 1'b0;
          status_reset_first[value[1:0]]++;
        end else if (status_dropping && value === 32'h2) begin
          status_fail_reads++;
          fail($sformatf("STATUS read 00000002 %0.2f ns after rst_core_n fell with work in flight, before CORE_RESET",
                         $realtime - status_fall_ns));
        end
      end
      if (status_polling && rst_fab_n) begin
        while (ah_issued - ah_next < 2) begin
          status_index[status_pushed % AHB_DEPTH] = ahb_push(1'b0, REG_STATUS, 32'd0, 0, 3'd2);
          status_pushed++;
        end
      end
    end
  end

  task automatic test_status_reset();
    int drops;
    int phase_bins [5];
    int phase;

    drops = 0;
    for (int b = 0; b < 5; b++)
      phase_bins[b] = 0;
    status_polling = 1'b1;
    for (int round = 0; round < 24; round++) begin
      start_mixed_traffic(0, 150);
      ret_ready_percent = 50;
      rsp_ready_percent = 50;
      core_wait(40 + rand_below(0, 160));

      // Work counts as in flight when returns or tile responses have been owed for 16 core cycles, longer
      // than the fabric takes to see CORE_IDLE fall, so no earlier idle level can still be on its way.
      core_reset_assert();
      if (inflight_run >= 16) begin
        status_dropping = 1'b1;
        status_fall_ns = $realtime;
        drops++;
        phase = $rtoi(($realtime - 0.37) / FAB_PERIOD_NS * 5.0) % 5;
        phase_bins[phase]++;
      end
      offer_across_reset();
      for (int i = 0; i < 200 && status_dropping; i++)
        @(posedge fab_clk);
      if (status_dropping)
        fail("STATUS.CORE_RESET not shown 200 fab_clk cycles into a core reset");
      status_dropping = 1'b0;
      fab_wait(2 + rand_below(0, 8));
      core_reset_release();
      core_wait(30);
      check_first_cycle_acceptance("status reset");
      resynchronise();
    end
    status_polling = 1'b0;
    fab_wait(8);

    $display("status_reset: %0d of 24 core resets dropped work, %0d STATUS reads, %0d of them 0x2 before CORE_RESET",
             drops, status_reads, status_fail_reads);
    $display("status_reset: CORE_RESET first read as 0x1 in %0d resets and as 0x3 in %0d; falls by fifth of the fab_clk cycle %0d %0d %0d %0d %0d",
             status_reset_first[1], status_reset_first[3], phase_bins[0], phase_bins[1], phase_bins[2], phase_bins[3],
             phase_bins[4]);
    if (drops < 20)
      fail($sformatf("bench: only %0d of 24 core resets found work in flight", drops));
  endtask

  task automatic test_reset_fab();
    int          index;

    // CTRL returns to its reset value; nothing else changes
    index = ahb_push(1'b1, REG_CTRL, 32'h0, 0, 3'd2);
    ahb_wait(index);
    count_en = 1'b0;
    core_wait(8);
    push_generated(0, 4'd12, 8'h0F, distinct_banks(0), -1);
    drain(200, "reserved before fabric reset");
    fab_wait(4);

    // a write to CTRL presented on the bus during the reset is ignored
    fab_reset_want = 1'b0;
    fab_wait(2);
    #(FAB_DRIVE_NS + 0.05);
    ahb_hold_bus = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    fab_wait(1);
    #(FAB_DRIVE_NS + 0.05);
    ahb_hwdata = 32'h0;
    fab_wait(1);
    #(FAB_DRIVE_NS + 0.05);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hold_bus = 1'b0;
    fab_reset_want = 1'b1;
    while (!rst_fab_n)
      @(posedge fab_clk);
    count_en = 1'b1;
    ahb_expect(REG_CTRL, CTRL_RESET, "CTRL after fabric reset");
    check_registers("after quiet fabric reset");

    for (int round = 0; round < 4; round++) begin
      start_mixed_traffic(0, 300);
      core_wait(100 + rand_below(0, 100));

      // reset in the middle of a core-register handshake, with core traffic running
      index = ahb_push(1'b0, REG_TILE_BEATS, 32'd0, 0, 3'd2);
      fab_wait(1 + round);
      fabric_reset(1 + 2 * round);

      // first cycle after the reset: a counter read, then a write and read of CTRL
      index = ahb_push(1'b0, REG_ATOMICS, 32'd0, 0, 3'd2);
      ahb_wait(index);
      if (ah_rdata[index] > m_atomics)
        fail($sformatf("ATOMICS read %0d after fabric reset, bench counted %0d", ah_rdata[index], m_atomics));
      index = ahb_push(1'b1, REG_CTRL, 32'h1, 0, 3'd2);
      ahb_wait(index);
      ahb_expect(REG_CTRL, CTRL_RESET, "CTRL after fabric reset in traffic");
      drain(20000, "fabric reset traffic");
      ret_ready_percent = 100;
      rsp_ready_percent = 100;
      fence();
      check_registers("after fabric reset in traffic");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Registers and feedthrough

  task automatic test_regs();
    logic [31:0] value;
    int          index;
    int          first;
    int          last;
    logic [11:0] unmapped [6];

    // feedthrough: walking one and walking zero on every bit
    ft_mode = 1;
    for (int bit_index = 0; bit_index < 288; bit_index++) begin
      ft_pattern = 288'd1 << bit_index;
      @(posedge core_clk);
    end
    for (int bit_index = 0; bit_index < 288; bit_index++) begin
      ft_pattern = ~(288'd1 << bit_index);
      @(posedge core_clk);
    end
    ft_mode = 0;

    // read-only and unmapped registers ignore writes
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE, "ID after write");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_expect(REG_STATUS, 32'h2, "STATUS after write");
    ahb_write(REG_ATOMICS, 32'h1234);
    ahb_write(REG_TILE_BEATS, 32'h1234);
    check_registers("read-only writes");
    unmapped = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h800, 12'hFFC};
    for (int i = 0; i < 6; i++) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      index = ahb_push(1'b0, unmapped[i], 32'd0, 0, 3'd2);
      ahb_wait(index);
      if (ah_rdata[index] !== 32'd0 || ah_waits[index] != 0)
        fail($sformatf("unmapped %03h read %08h with %0d wait states", unmapped[i], ah_rdata[index], ah_waits[index]));
    end
    ahb_expect(REG_CTRL, CTRL_RESET, "CTRL after unmapped writes");

    // CTRL: other bits read 0, COUNT_CLEAR reads 0; HSIZE is ignored
    index = ahb_push(1'b1, REG_CTRL, 32'hFFFF_FFFC, 0, 3'd0);
    ahb_wait(index);
    count_en = 1'b0;
    ahb_expect(REG_CTRL, 32'h0, "CTRL after writing other bits");
    // back-to-back write then read, with no idle cycle between them
    index = ahb_push(1'b1, REG_CTRL, 32'h1, 0, 3'd2);
    first = ahb_push(1'b0, REG_CTRL, 32'd0, 0, 3'd1);
    ahb_wait(first);
    count_en = 1'b1;
    if (ah_rdata[first] !== 32'h1)
      fail($sformatf("CTRL read straight after a write returned %08h", ah_rdata[first]));
    index = ahb_push(1'b1, REG_CTRL, 32'h0, 0, 3'd2);
    first = ahb_push(1'b0, REG_CTRL, 32'd0, 0, 3'd2);
    ahb_wait(first);
    if (ah_rdata[first] !== 32'h0)
      fail($sformatf("CTRL read straight after writing 0 returned %08h", ah_rdata[first]));
    ahb_write(REG_CTRL, 32'h1);

    // HREADY low from another slave holds the address phase
    ahb_other_wait = 1'b1;
    index = ahb_push(1'b1, REG_CTRL, 32'h0, 0, 3'd2);
    fab_wait(4);
    if (ah_done[index])
      fail("AHB transfer completed while HREADY was low");
    ahb_other_wait = 1'b0;
    ahb_wait(index);
    count_en = 1'b0;
    ahb_expect(REG_CTRL, 32'h0, "CTRL write held by HREADY");
    ahb_write(REG_CTRL, 32'h1);
    count_en = 1'b1;

    // IDLE transfers and deselected transfers are ignored
    ahb_hsel_override_test();

    // counters against the bench's own counts
    choose_regions(0, 20);
    ret_ready_percent = 60;
    for (int i = 0; i < 300; i++) begin
      push_random_atomic(0);
      if (i % 3 == 0)
        push_random_tile(0, 40);
    end
    // counter reads during traffic stay within the bench's counts
    for (int i = 0; i < 10; i++) begin
      index = ahb_push(1'b0, REG_PASSES, 32'd0, 0, 3'd2);
      ahb_wait(index);
      if (ah_rdata[index] > m_passes)
        fail($sformatf("PASSES read %0d during traffic, bench counted %0d", ah_rdata[index], m_passes));
    end
    ahb_read(REG_STATUS, value);
    drain(8000, "register traffic");
    ret_ready_percent = 100;
    fence();
    check_registers("counters");

    // STATUS.CORE_IDLE clears while returns are held
    ret_ready_percent = 0;
    for (int i = 0; i < 4; i++)
      push_generated(0, OP_IADD, 8'hFF, distinct_banks(0), -1);
    core_wait(40);
    ahb_read(REG_STATUS, value);
    if (value !== 32'h0)
      fail($sformatf("STATUS %08h with returns held, expected 0", value));
    core_wait(20);
    ret_ready_percent = 100;
    drain(400, "held returns");
    check_registers("held returns");

    // COUNT_EN low stops every counter
    ahb_write(REG_CTRL, 32'h0);
    count_en = 1'b0;
    core_wait(10);
    ret_ready_percent = 50;
    for (int i = 0; i < 60; i++) begin
      push_random_atomic(0);
      if (i % 4 == 0)
        push_random_tile(0, 50);
    end
    drain(4000, "counting disabled");
    fence();
    ret_ready_percent = 100;
    core_wait(10);
    check_registers("counting disabled");
    ahb_write(REG_CTRL, 32'h1);
    count_en = 1'b1;
    core_wait(10);
    for (int i = 0; i < 20; i++)
      push_generated(0, OP_UMAX, 8'hFF, lanes_on_word(12'(rand32(0))), -1);
    drain(1000, "counting again");
    check_registers("counting again");

    // COUNT_CLEAR right behind a counter read, and a counter read right behind the clear
    first = ahb_push(1'b0, REG_ATOMICS, 32'd0, 0, 3'd2);
    index = ahb_push(1'b1, REG_CTRL, 32'h3, 0, 3'd2);
    last = ahb_push(1'b0, REG_ATOMICS, 32'd0, 0, 3'd2);
    ahb_wait(last);
    if (ah_rdata[first] !== m_atomics || ah_rdata[last] !== 32'd0)
      fail($sformatf("ATOMICS read %0d before and %0d after COUNT_CLEAR, expected %0d and 0", ah_rdata[first],
                     ah_rdata[last], m_atomics));
    m_atomics = 0;
    m_passes = 0;
    m_extra = 0;
    m_beats = 0;
    m_stalls = 0;
    check_registers("after COUNT_CLEAR");

    // ERROR: set by a reserved opcode, even with no active lane; write 0 keeps it, write 1 clears it
    push_request(4'd15, 8'h00, distinct_banks(0), rand256(0), rand256(0), 0, -1, 1'b1);
    drain(200, "reserved opcode");
    check_registers("ERROR set");
    ahb_write(REG_ERROR, 32'hFFFF_FFFE);
    ahb_expect(REG_ERROR, 32'h1, "ERROR after writing 0 to bit 0");
    ahb_write(REG_ERROR, 32'h1);
    m_error = 1'b0;
    ahb_expect(REG_ERROR, 32'h0, "ERROR after write 1 to clear");
    push_request(4'd9, 8'hFF, distinct_banks(0), rand256(0), rand256(0), 0, -1, 1'b1);
    drain(200, "reserved opcode");
    check_registers("ERROR set again");
  endtask

  task automatic ahb_hsel_override_test();
    int first;
    int index;
    int last;
    // IDLE, BUSY and deselected transfers to CTRL change nothing
    @(posedge fab_clk);
    #(FAB_DRIVE_NS + 0.05);
    ahb_hold_bus = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    @(posedge fab_clk);
    #(FAB_DRIVE_NS + 0.05);
    ahb_hwdata = 32'h0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    @(posedge fab_clk);
    #(FAB_DRIVE_NS + 0.05);
    ahb_hwdata = 32'h0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b01;
    @(posedge fab_clk);
    #(FAB_DRIVE_NS + 0.05);
    ahb_hwdata = 32'h0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(posedge fab_clk);
    ahb_hold_bus = 1'b0;
    ahb_expect(REG_CTRL, CTRL_RESET, "CTRL after IDLE, BUSY and deselected writes");

    // an incrementing burst: NONSEQ then SEQ beats, each a full transfer
    first = ahb_push_trans(1'b0, REG_ID, 32'd0, 0, 3'd2, 2'b10);
    index = ahb_push_trans(1'b0, REG_CTRL, 32'd0, 0, 3'd2, 2'b11);
    last = ahb_push_trans(1'b0, REG_STATUS, 32'd0, 0, 3'd2, 2'b11);
    ahb_wait(last);
    if (ah_rdata[first] !== ID_VALUE || ah_rdata[index] !== CTRL_RESET || ah_rdata[last] !== 32'h2)
      fail($sformatf("burst read of ID, CTRL, STATUS returned %08h %08h %08h", ah_rdata[first], ah_rdata[index],
                     ah_rdata[last]));
  endtask

  // ---------------------------------------------------------------------------
  // Workload: sustained traffic, rates and latencies

  task automatic test_workload();
    int          latency [16];
    int          latency_min;
    int          latency_max;
    logic [3:0]  op;
    logic [3:0]  ops [10];
    int          op_count;
    int          lanes_done;
    int          window_cycles;
    int          extra_cycles;
    int          extra_passes;
    int          passes;
    int          gap;
    real         start_ns;
    real         end_ns;
    logic [95:0] addr;

    timing_check = 1'b1;
    ret_ready_percent = 100;

    // contention-free latency of each bank, one lane at a time
    for (int bank = 0; bank < 16; bank++) begin
      drain(200, "latency");
      last_pass_edge = -100;
      addr = distinct_banks(0);
      addr[12*(bank % 8) +: 12] = word_addr(4'(bank), 7'(rand32(0)), rand32(0) % 2 == 1);
      push_generated(0, random_opcode(0), 8'(1 << (bank % 8)), addr, 0);
      drain(200, "latency");
      latency[bank] = slot_done[0] - slot_acc[0];
    end
    latency_min = latency[0];
    latency_max = latency[0];
    for (int bank = 0; bank < 16; bank++) begin
      if (latency[bank] < latency_min)
        latency_min = latency[bank];
      if (latency[bank] > latency_max)
        latency_max = latency[bank];
      if (latency[bank] > LATENCY_LIMIT)
        fail($sformatf("bank %0d latency %0d cycles, the limit is %0d", bank, latency[bank], LATENCY_LIMIT));
    end

    // mixed opcodes, every lane active, one pass each
    op_count = 0;
    for (int code = 0; code < 9; code++)
      if (code != OP_FADD || FP_ADDERS == 4) begin
        ops[op_count] = 4'(code);
        op_count++;
      end
    drain(200, "workload");
    start_ns = $realtime;
    for (int i = 0; i < 3000; i++) begin
      op = ops[rand_below(0, op_count)];
      addr = one_pass_lanes(0, op);
      if (halfwave_passes(op, 8'hFF, addr) != 1)
        fail("bench: workload half-wave needs more than one pass");
      push_generated(0, op, 8'hFF, addr, (i == 0) ? 0 : (i == 2999) ? 1 : -1);
    end
    drain(8000, "workload mix");
    end_ns = $realtime;
    window_cycles = slot_done[1] - slot_done[0] + 1;
    $display("FIGURE atomics_per_cycle %0.2f", real'(3000 * 8) / real'(window_cycles));

    // FADD alone, lanes on distinct banks
    lanes_done = 0;
    for (int i = 0; i < 600; i++) begin
      addr = distinct_banks(0);
      push_generated(0, OP_FADD, 8'hFF, addr, (i == 0) ? 0 : (i == 599) ? 1 : -1);
      lanes_done += 8;
    end
    drain(4000, "workload FADD");
    $display("FIGURE fadd_atomics_per_cycle %0.2f", real'(lanes_done) / real'(slot_done[1] - slot_done[0] + 1));

    // same-word chains of every opcode (bank conflicts for the combining ones), back to back
    extra_cycles = 0;
    extra_passes = 0;
    for (int code = 0; code < 16; code++) begin
      drain(400, "workload chains");
      for (int i = 0; i < 12; i++) begin
        if (op_combines(4'(code))) begin
          for (int l = 0; l < 8; l++)
            addr[12*l +: 12] = word_addr(4'(code), 7'(l * 5 + i), l % 2 == 1);
        end else begin
          addr = lanes_on_word(word_addr(4'(code), 7'(i), 1'b0));
        end
        push_generated(0, 4'(code), 8'hFF, addr, i);
      end
      drain(1000, "workload chains");
      passes = halfwave_passes(4'(code), 8'hFF, addr);
      for (int i = 1; i < 12; i++) begin
        gap = slot_done[i] - slot_done[i - 1];
        extra_cycles += gap - 1;
        extra_passes += passes - 1;
      end
    end
    timing_check = 1'b0;

    for (int bank = 0; bank < 16; bank++)
      $display("FIGURE latency_bank%0d_cycles %0d", bank, latency[bank]);
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE cycles_per_extra_pass %0.2f", real'(extra_cycles) / real'(extra_passes));
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence

  initial begin
    int watchdog_us;

    errors = 0;
    error_limit = 30;
    cyc = 0;
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_sequencer = new(64'h9E37_79B9_7F4A_7C15 ^ 64'(seed));
    rng_core = new(64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 17));
    rng_fabric = new(64'h8CB9_2BA7_2F3D_8DD7 ^ (64'(seed) << 33));

    // inputs defined from time zero
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b1;
    rst_fab_n = 1'b0;
    fab_reset_want = 1'b0;
    req_valid = 1'b0;
    tile_wr_valid = 1'b0;
    tile_rd_valid = 1'b0;
    ret_ready = 1'b1;
    tile_rsp_ready = 1'b1;
    drive_idle_request();
    tile_wr_addr = '0;
    tile_wr_data = '0;
    tile_rd_addr = '0;
    ft_in = '0;
    ft_pattern = '0;
    ft_mode = 0;
    ft_valid_from = -1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    ahb_other_wait = 1'b0;
    ahb_hold_bus = 1'b0;

    // engine state
    rq_head = 0;
    rq_count = 0;
    tw_head = 0;
    tw_count = 0;
    tr_head = 0;
    tr_count = 0;
    ex_head = 0;
    ex_count = 0;
    ex_first_seen = -1;
    et_head = 0;
    et_count = 0;
    req_gap_percent = 0;
    tile_gap_percent = 0;
    ret_ready_percent = 100;
    rsp_ready_percent = 100;
    timing_check = 1'b0;
    last_pass_edge = -100;
    req_accepted = 0;
    tile_wr_accepted = 0;
    tile_rd_accepted = 0;
    returns_seen = 0;
    tile_rsp_seen = 0;
    last_ret_edge = -1;
    last_rsp_edge = -1;
    first_req_ready_edge = -1;
    first_wr_ready_edge = -1;
    first_rd_ready_edge = -1;
    first_req_accept_edge = -1;
    first_wr_accept_edge = -1;
    first_rd_accept_edge = -1;
    last_wr_accept_edge = -1;
    last_rd_accept_edge = -1;
    first_rsp_edge = -1;
    core_in_reset = 1'b0;
    core_reset_edge = 0;
    outputs_judged = 1'b0;
    ret_held = 1'b0;
    rsp_held = 1'b0;
    next_tag = 1;
    for (int k = 0; k < 4096; k++) begin
      model_mem[k] = 32'd0;
      model_known[k] = 1'b0;
      shadow_mem[k] = 32'd0;
      any_value[k] = 1'b0;
      candidate_count[k] = 0;
    end
    for (int b = 0; b < 512; b++) begin
      beat_write_seq[b] = 0;
      beat_write_done[b] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_acc[s] = -1;
      slot_done[s] = -1;
    end
    for (int i = 0; i < 16; i++)
      m_atomics_history[i] = 0;
    m_atomics = 0;
    m_passes = 0;
    m_extra = 0;
    m_beats = 0;
    m_stalls = 0;
    m_error = 1'b0;
    count_en = 1'b1;
    ah_issued = 0;
    ah_next = 0;
    ah_gap_left = -1;
    ap_valid = 1'b0;
    dp_valid = 1'b0;
    fab_reset_edges = 0;
    fab_judged = 1'b0;
    hreadyout_low_run = 0;
    hrdata_held = 1'b0;
    hrdata_last = '0;
    core_period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    // 16 at the functional clocks; a slower core_clk stretches the handshake
    wait_state_limit = (core_period_ns <= 0.92) ? 16 : int'(16.0 * core_period_ns / 0.909);
    tile_ambiguous_cases = 0;
    inflight_run = 0;

    $display("tau_tb: test %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns, FP_ADDERS %0d",
             test_name, seed, core_period_ns, FAB_PERIOD_NS, FP_ADDERS);

    start_up();
    fill_memory();
    if (test_name == "ops")
      test_ops();
    else if (test_name == "combine")
      test_combine();
    else if (test_name == "conflict")
      test_conflict();
    else if (test_name == "tile")
      test_tile();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "review")
      test_review();
    else if (test_name == "reset_core")
      test_reset_core();
    else if (test_name == "reset_fab")
      test_reset_fab();
    else if (test_name == "regs")
      test_regs();
    else if (test_name == "random")
      test_random();
    else if (test_name == "workload")
      test_workload();
    else if (test_name == "stall_credit")
      test_stall_credit();
    else if (test_name == "status_reset")
      test_status_reset();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_test();
    if (test_name == "workload")
      $display("FIGURE cycles %0d", cyc);

    $display("tau_tb: %0d core cycles, %0d half-waves, %0d tile writes, %0d tile reads, %0d returns and %0d tile responses checked, %0d errors",
             cyc, req_accepted, tile_wr_accepted, tile_rd_accepted, returns_seen, tile_rsp_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // stop early once the report is long enough, and on a hang
  initial begin
    #(1.0);
    forever begin
      #(1000.0);
      if (errors > 2 * error_limit) begin
        $display("tau_tb: stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    #(120_000.0);
    $display("tau_tb: watchdog expired at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
