// Register block: AHB-Lite slave on fab_clk, event counters on core_clk
module tau_regs (
  input  logic        fab_clk,
  input  logic        rst_fab_n,
  input  logic        core_clk,
  input  logic        rst_core_sync_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic [3:0]  evt_atomics,
  input  logic        evt_pass,
  input  logic        evt_extra_pass,
  input  logic        evt_tile_beat,
  input  logic        evt_return_stall,
  input  logic        evt_reserved_op,
  input  logic        core_idle
);

  logic        count_en;
  logic        hs_req;
  logic [2:0]  hs_sel;
  logic        hs_error_clear;
  logic        hs_count_clear;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        core_reset;

  // every access is a full word and always OKAY
  assign ahb_hresp = 1'b0;

  tau_regs_ahb u_ahb (
    .fab_clk        (fab_clk),
    .rst_fab_n      (rst_fab_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .count_en       (count_en),
    .hs_req         (hs_req),
    .hs_sel         (hs_sel),
    .hs_error_clear (hs_error_clear),
    .hs_count_clear (hs_count_clear),
    .hs_ack         (hs_ack),
    .hs_rdata       (hs_rdata),
    .core_reset     (core_reset),
    .core_idle      (core_idle)
  );

  tau_counters u_counters (
    .core_clk         (core_clk),
    .rst_core_sync_n  (rst_core_sync_n),
    .evt_atomics      (evt_atomics),
    .evt_pass         (evt_pass),
    .evt_extra_pass   (evt_extra_pass),
    .evt_tile_beat    (evt_tile_beat),
    .evt_return_stall (evt_return_stall),
    .evt_reserved_op  (evt_reserved_op),
    .count_en         (count_en),
    .hs_req           (hs_req),
    .hs_sel           (hs_sel),
    .hs_error_clear   (hs_error_clear),
    .hs_count_clear   (hs_count_clear),
    .hs_ack           (hs_ack),
    .hs_rdata         (hs_rdata),
    .core_reset       (core_reset)
  );

endmodule
