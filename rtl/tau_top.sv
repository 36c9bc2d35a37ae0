// Arrowroot-TAU image-atomic unit: request combiner, pass dispatcher, four
// bank partitions, return assembler and queue, tile port and registers
module tau_top
  import tau_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_core_n,
  input  logic                          fab_clk,
  input  logic                          rst_fab_n,

  // request
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [3:0]                    req_opcode,
  input  logic [LANES-1:0]              req_mask,
  input  logic [TAG_W-1:0]              req_tag,
  input  logic [LANES*ADDR_W-1:0]       req_addr,
  input  logic [LANES*WORD_W-1:0]       req_operand,
  input  logic [LANES*WORD_W-1:0]       req_compare,

  // return
  output logic                          ret_valid,
  input  logic                          ret_ready,
  output logic [LANES-1:0]              ret_mask,
  output logic [TAG_W-1:0]              ret_tag,
  output logic [LANES*WORD_W-1:0]       ret_data,

  // tile port
  input  logic                          tile_wr_valid,
  output logic                          tile_wr_ready,
  input  logic [TILE_ADDR_W-1:0]        tile_wr_addr,
  input  logic [TILE_DATA_W-1:0]        tile_wr_data,
  input  logic                          tile_rd_valid,
  output logic                          tile_rd_ready,
  input  logic [TILE_ADDR_W-1:0]        tile_rd_addr,
  output logic                          tile_rsp_valid,
  input  logic                          tile_rsp_ready,
  output logic [TILE_DATA_W-1:0]        tile_rsp_data,

  // registers
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,

  // feedthrough
  input  logic [287:0]                  ft_in,
  output logic [287:0]                  ft_out,

  // scan
  input  logic                          scan_en,
  input  logic                          scan_mode,
  // the top's own chain inputs connect only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int PAIRS = LANES * (LANES - 1) / 2;

  logic rst_core_sync_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // request input (E0)
  logic                               e0_valid;
  logic [3:0]                         e0_opcode;
  logic [LANES-1:0]                   e0_mask;
  logic [TAG_W-1:0]                   e0_tag;
  logic [LANES*ADDR_W-1:0]            e0_addr;
  logic [LANES*WORD_W-1:0]            e0_operand;
  logic [LANES*WORD_W-1:0]            e0_compare;
  logic [3:0]                         evt_atomics;
  logic                               evt_reserved_op;
  logic                               e1_load;
  logic                               room_next;

  tau_req_input u_req_input (
    .core_clk        (core_clk),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_opcode      (req_opcode),
    .req_mask        (req_mask),
    .req_tag         (req_tag),
    .req_addr        (req_addr),
    .req_operand     (req_operand),
    .req_compare     (req_compare),
    .advance         (e1_load),
    .room_next       (room_next),
    .e0_valid        (e0_valid),
    .e0_opcode       (e0_opcode),
    .e0_mask         (e0_mask),
    .e0_tag          (e0_tag),
    .e0_addr         (e0_addr),
    .e0_operand      (e0_operand),
    .e0_compare      (e0_compare),
    .evt_atomics     (evt_atomics),
    .evt_reserved_op (evt_reserved_op)
  );

  // combiner stage A (E1)
  logic                               e1_valid;
  logic [3:0]                         e1_opcode;
  logic [LANES-1:0]                   e1_mask;
  logic [TAG_W-1:0]                   e1_tag;
  logic [LANES*4-1:0]                 e1_bank;
  logic [LANES*ROW_W-1:0]             e1_row;
  logic [LANES-1:0]                   e1_chan;
  logic [LANES*WORD_W-1:0]            e1_operand;
  logic [LANES*WORD_W-1:0]            e1_compare;
  logic [LANES-1:0]                   e1_leader;
  logic [PAIRS-1:0]                   e1_same;
  logic [PAIRS-1:0]                   e1_conflict;
  logic [PAIRS-1:0]                   e1_lower_wins;
  logic                               e2_advance;

  assign e1_load = !e1_valid | e2_advance;

  tau_combiner_match u_combiner_match (
    .core_clk      (core_clk),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .load          (e1_load),
    .e0_valid      (e0_valid),
    .e0_opcode     (e0_opcode),
    .e0_mask       (e0_mask),
    .e0_tag        (e0_tag),
    .e0_addr       (e0_addr),
    .e0_operand    (e0_operand),
    .e0_compare    (e0_compare),
    .e1_valid      (e1_valid),
    .e1_opcode     (e1_opcode),
    .e1_mask       (e1_mask),
    .e1_tag        (e1_tag),
    .e1_bank       (e1_bank),
    .e1_row        (e1_row),
    .e1_chan       (e1_chan),
    .e1_operand    (e1_operand),
    .e1_compare    (e1_compare),
    .e1_leader     (e1_leader),
    .e1_same       (e1_same),
    .e1_conflict   (e1_conflict),
    .e1_lower_wins (e1_lower_wins)
  );

  // combiner stage B (E2)
  logic                               e2_valid;
  logic [3:0]                         e2_opcode;
  logic [LANES-1:0]                   e2_mask;
  logic [TAG_W-1:0]                   e2_tag;
  logic [LANES*4-1:0]                 e2_bank;
  logic [LANES*ROW_W-1:0]             e2_row;
  logic [LANES-1:0]                   e2_chan;
  logic [LANES*WORD_W-1:0]            e2_fold_sum;
  logic [LANES*WORD_W-1:0]            e2_fold_carry;
  logic [LANES*WORD_W-1:0]            e2_compare;
  logic [LANES-1:0]                   e2_leader;
  logic [LANES*LANES-1:0]             e2_pick;
  logic [LANES*LANES-1:0]             e2_group;
  logic [PAIRS-1:0]                   e2_conflict;

  tau_combiner_prefix u_combiner_prefix (
    .core_clk      (core_clk),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .load          (e2_advance),
    .e1_valid      (e1_valid),
    .e1_opcode     (e1_opcode),
    .e1_mask       (e1_mask),
    .e1_tag        (e1_tag),
    .e1_bank       (e1_bank),
    .e1_row        (e1_row),
    .e1_chan       (e1_chan),
    .e1_operand    (e1_operand),
    .e1_compare    (e1_compare),
    .e1_leader     (e1_leader),
    .e1_same       (e1_same),
    .e1_conflict   (e1_conflict),
    .e1_lower_wins (e1_lower_wins),
    .e2_valid      (e2_valid),
    .e2_opcode     (e2_opcode),
    .e2_mask       (e2_mask),
    .e2_tag        (e2_tag),
    .e2_bank       (e2_bank),
    .e2_row        (e2_row),
    .e2_chan       (e2_chan),
    .e2_fold_sum   (e2_fold_sum),
    .e2_fold_carry (e2_fold_carry),
    .e2_compare    (e2_compare),
    .e2_leader     (e2_leader),
    .e2_pick       (e2_pick),
    .e2_group      (e2_group),
    .e2_conflict   (e2_conflict)
  );

  // dispatcher (E3)
  logic                               tile_wr_request;
  logic [1:0]                         tile_wr_part;
  logic [ROW_W-1:0]                   tile_wr_row;
  logic [TILE_DATA_W-1:0]             tile_wr_beat;
  logic                               tile_rd_request;
  logic [1:0]                         tile_rd_part;
  logic [ROW_W-1:0]                   tile_rd_row;
  logic                               tile_wr_issue;
  logic                               tile_rd_issue;
  logic                               tile_wr_request_next;
  logic                               tile_rd_request_next;
  logic                               credit_return;
  logic [LANES*ROW_W-1:0]             cmd_row;
  logic [LANES-1:0]                   cmd_chan;
  logic [LANES*WORD_W-1:0]            cmd_operand;
  logic [LANES*WORD_W-1:0]            cmd_compare;
  logic [3:0]                         cmd_opcode;
  logic [1:0]                         cmd_kind;
  logic [BANKS-1:0]                   cmd_bank_valid;
  logic [BANKS*LANE_W-1:0]            cmd_bank_lane;
  logic                               rec_atomic;
  logic                               rec_write;
  logic                               rec_read;
  logic [1:0]                         rec_part;
  logic                               rec_first;
  logic                               rec_last;
  logic [TAG_W-1:0]                   rec_tag;
  logic [LANES-1:0]                   rec_mask;
  logic                               rec_minmax;
  logic                               rec_signed;
  logic                               rec_max;
  logic [LANES-1:0]                   rec_served;
  logic [LANES*4-1:0]                 rec_bank;
  logic [BANKS-1:0]                   rec_bank_chan;
  logic [LANES*WORD_W-1:0]            rec_prefix;
  logic                               assembler_busy;
  logic                               tile_busy;
  logic                               evt_pass;
  logic                               evt_extra_pass;
  logic                               evt_tile_beat;
  logic                               evt_return_stall;
  logic                               core_idle;

  tau_dispatcher u_dispatcher (
    .core_clk             (core_clk),
    .rst_n                (rst_core_sync_n),
    .e2_valid             (e2_valid),
    .e2_opcode            (e2_opcode),
    .e2_mask              (e2_mask),
    .e2_tag               (e2_tag),
    .e2_bank              (e2_bank),
    .e2_row               (e2_row),
    .e2_chan              (e2_chan),
    .e2_fold_sum          (e2_fold_sum),
    .e2_fold_carry        (e2_fold_carry),
    .e2_compare           (e2_compare),
    .e2_leader            (e2_leader),
    .e2_pick              (e2_pick),
    .e2_group             (e2_group),
    .e2_conflict          (e2_conflict),
    .e2_advance           (e2_advance),
    .e0_valid             (e0_valid),
    .e1_valid             (e1_valid),
    .e1_leader            (e1_leader),
    .e1_conflict          (e1_conflict),
    .room_next            (room_next),
    .tile_wr_request      (tile_wr_request),
    .tile_wr_part         (tile_wr_part),
    .tile_wr_row          (tile_wr_row),
    .tile_wr_data         (tile_wr_beat),
    .tile_rd_request      (tile_rd_request),
    .tile_rd_part         (tile_rd_part),
    .tile_rd_row          (tile_rd_row),
    .tile_wr_issue        (tile_wr_issue),
    .tile_rd_issue        (tile_rd_issue),
    .tile_wr_request_next (tile_wr_request_next),
    .tile_rd_request_next (tile_rd_request_next),
    .credit_return        (credit_return),
    .cmd_row              (cmd_row),
    .cmd_chan             (cmd_chan),
    .cmd_operand          (cmd_operand),
    .cmd_compare          (cmd_compare),
    .cmd_opcode           (cmd_opcode),
    .cmd_kind             (cmd_kind),
    .cmd_bank_valid       (cmd_bank_valid),
    .cmd_bank_lane        (cmd_bank_lane),
    .rec_atomic           (rec_atomic),
    .rec_write            (rec_write),
    .rec_read             (rec_read),
    .rec_part             (rec_part),
    .rec_first            (rec_first),
    .rec_last             (rec_last),
    .rec_tag              (rec_tag),
    .rec_mask             (rec_mask),
    .rec_minmax           (rec_minmax),
    .rec_signed           (rec_signed),
    .rec_max              (rec_max),
    .rec_served           (rec_served),
    .rec_bank             (rec_bank),
    .rec_bank_chan        (rec_bank_chan),
    .rec_prefix           (rec_prefix),
    .busy_front           (e0_valid | e1_valid),
    .busy_back            (assembler_busy | tile_busy),
    .evt_pass             (evt_pass),
    .evt_extra_pass       (evt_extra_pass),
    .evt_tile_beat        (evt_tile_beat),
    .core_idle            (core_idle)
  );

  // bank partitions
  logic [BANKS*ROW_DATA_W-1:0]        rsp_data;

  bank_partition u_part0 (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_sync_n),
    .cmd_row        (cmd_row),
    .cmd_chan       (cmd_chan),
    .cmd_operand    (cmd_operand),
    .cmd_compare    (cmd_compare),
    .cmd_opcode     (cmd_opcode),
    .cmd_kind       (cmd_kind),
    .cmd_bank_valid (cmd_bank_valid[3:0]),
    .cmd_bank_lane  (cmd_bank_lane[11:0]),
    .rsp_data       (rsp_data[255:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP_CHAINS + 0 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out       (scan_out[SCAN_TOP_CHAINS + 0 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  bank_partition u_part1 (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_sync_n),
    .cmd_row        (cmd_row),
    .cmd_chan       (cmd_chan),
    .cmd_operand    (cmd_operand),
    .cmd_compare    (cmd_compare),
    .cmd_opcode     (cmd_opcode),
    .cmd_kind       (cmd_kind),
    .cmd_bank_valid (cmd_bank_valid[7:4]),
    .cmd_bank_lane  (cmd_bank_lane[23:12]),
    .rsp_data       (rsp_data[511:256]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP_CHAINS + 1 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out       (scan_out[SCAN_TOP_CHAINS + 1 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  bank_partition u_part2 (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_sync_n),
    .cmd_row        (cmd_row),
    .cmd_chan       (cmd_chan),
    .cmd_operand    (cmd_operand),
    .cmd_compare    (cmd_compare),
    .cmd_opcode     (cmd_opcode),
    .cmd_kind       (cmd_kind),
    .cmd_bank_valid (cmd_bank_valid[11:8]),
    .cmd_bank_lane  (cmd_bank_lane[35:24]),
    .rsp_data       (rsp_data[767:512]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP_CHAINS + 2 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out       (scan_out[SCAN_TOP_CHAINS + 2 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  bank_partition u_part3 (
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_sync_n),
    .cmd_row        (cmd_row),
    .cmd_chan       (cmd_chan),
    .cmd_operand    (cmd_operand),
    .cmd_compare    (cmd_compare),
    .cmd_opcode     (cmd_opcode),
    .cmd_kind       (cmd_kind),
    .cmd_bank_valid (cmd_bank_valid[15:12]),
    .cmd_bank_lane  (cmd_bank_lane[47:36]),
    .rsp_data       (rsp_data[1023:768]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[SCAN_TOP_CHAINS + 3 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS]),
    .scan_out       (scan_out[SCAN_TOP_CHAINS + 3 * SCAN_PART_CHAINS +: SCAN_PART_CHAINS])
  );

  // chains of the top's own flops are stitched by the flow
  assign scan_out[SCAN_TOP_CHAINS-1:0] = '0;

  // return assembler and queue
  logic                               entry_valid;
  logic [LANES*WORD_W-1:0]            entry_data;
  logic [TAG_W-1:0]                   entry_tag;
  logic [LANES-1:0]                   entry_mask;
  logic                               tile_data_valid;
  logic [TILE_DATA_W-1:0]             tile_data;

  tau_return_assembler u_return_assembler (
    .core_clk        (core_clk),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .rec_atomic      (rec_atomic),
    .rec_write       (rec_write),
    .rec_read        (rec_read),
    .rec_part        (rec_part),
    .rec_first       (rec_first),
    .rec_last        (rec_last),
    .rec_tag         (rec_tag),
    .rec_mask        (rec_mask),
    .rec_minmax      (rec_minmax),
    .rec_signed      (rec_signed),
    .rec_max         (rec_max),
    .rec_served      (rec_served),
    .rec_bank        (rec_bank),
    .rec_bank_chan   (rec_bank_chan),
    .rec_prefix      (rec_prefix),
    .rsp_data        (rsp_data),
    .entry_valid     (entry_valid),
    .entry_data      (entry_data),
    .entry_tag       (entry_tag),
    .entry_mask      (entry_mask),
    .tile_data_valid (tile_data_valid),
    .tile_data       (tile_data),
    .busy            (assembler_busy)
  );

  tau_return_queue u_return_queue (
    .core_clk         (core_clk),
    .rst_n            (rst_core_sync_n),
    .scan_en          (scan_en),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .entry_tag        (entry_tag),
    .entry_mask       (entry_mask),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_mask         (ret_mask),
    .ret_tag          (ret_tag),
    .ret_data         (ret_data),
    .credit_return    (credit_return),
    .evt_return_stall (evt_return_stall)
  );

  // tile port
  tau_tile_port u_tile_port (
    .core_clk       (core_clk),
    .rst_n          (rst_core_sync_n),
    .scan_en        (scan_en),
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
    .wr_request     (tile_wr_request),
    .wr_part        (tile_wr_part),
    .wr_row         (tile_wr_row),
    .wr_data        (tile_wr_beat),
    .wr_issue       (tile_wr_issue),
    .rd_request     (tile_rd_request),
    .rd_part        (tile_rd_part),
    .rd_row         (tile_rd_row),
    .rd_issue       (tile_rd_issue),
    .wr_request_next (tile_wr_request_next),
    .rd_request_next (tile_rd_request_next),
    .data_valid     (tile_data_valid),
    .data           (tile_data),
    .busy           (tile_busy)
  );

  // registers
  tau_regs u_regs (
    .fab_clk          (fab_clk),
    .rst_fab_n        (rst_fab_n),
    .core_clk         (core_clk),
    .rst_core_sync_n  (rst_core_sync_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .evt_atomics      (evt_atomics),
    .evt_pass         (evt_pass),
    .evt_extra_pass   (evt_extra_pass),
    .evt_tile_beat    (evt_tile_beat),
    .evt_return_stall (evt_return_stall),
    .evt_reserved_op  (evt_reserved_op),
    .core_idle        (core_idle)
  );

  // feedthrough
  tau_feedthrough u_feedthrough (
    .core_clk (core_clk),
    .ft_in    (ft_in),
    .ft_out   (ft_out)
  );

endmodule
