// Return queue: 128 entries in four 128x64 macros (two lanes each) with tag
// and mask in a flop array beside them, followed by a prefetch register and
// the output register that drives ret_*. An entry goes straight to the output
// or prefetch register when nothing older is stored. The macros are read one
// cycle ahead into the free register, so ret_valid stays high on consecutive
// cycles while ret_ready is high.
module tau_return_queue
  import tau_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       entry_valid,
  input  logic [LANES*WORD_W-1:0]    entry_data,
  input  logic [TAG_W-1:0]           entry_tag,
  input  logic [LANES-1:0]           entry_mask,

  output logic                       ret_valid,
  input  logic                       ret_ready,
  output logic [LANES-1:0]           ret_mask,
  output logic [TAG_W-1:0]           ret_tag,
  output logic [LANES*WORD_W-1:0]    ret_data,

  output logic                       credit_return,
  output logic                       evt_return_stall
);

  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = PTR_W + 1;
  localparam int INFO_W = TAG_W + LANES;
  localparam int MACROS = LANES * WORD_W / ROW_DATA_W;

  logic                          pre_valid;
  logic [LANES*WORD_W-1:0]       pre_data;
  logic [INFO_W-1:0]             pre_info;
  logic                          fetch_valid;
  logic [PTR_W-1:0]              wr_ptr;
  logic [PTR_W-1:0]              rd_ptr;
  logic [COUNT_W-1:0]            stored;
  logic [INFO_W-1:0]             info [QUEUE_DEPTH];

  logic                          pop;
  logic                          hold_out;
  logic [1:0]                    held;
  logic                          bypass;
  logic                          write;
  logic                          read;
  logic [LANES*WORD_W-1:0]       fetch_data;
  logic [INFO_W-1:0]             fetch_info;
  logic [INFO_W-1:0]             entry_info;
  logic [1:0]                    filled;

  assign pop = ret_valid & ret_ready;
  assign hold_out = ret_valid & !ret_ready;
  assign held = 2'(hold_out) + 2'(pre_valid) + 2'(fetch_valid);
  assign bypass = entry_valid & (stored == '0) & (held < 2'd2);
  assign write = entry_valid & !bypass;
  assign read = (stored != '0) & (held < 2'd2);
  assign filled = held + 2'(bypass);
  assign entry_info = {entry_tag, entry_mask};

  // queue macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_1r1w_128x64 u_queue (
      .clk     (core_clk),
      .rd_en   (read),
      .rd_addr (rd_ptr),
      .rd_data (fetch_data[ROW_DATA_W*m +: ROW_DATA_W]),
      .wr_en   (write),
      .wr_addr (wr_ptr),
      .wr_data (entry_data[ROW_DATA_W*m +: ROW_DATA_W]),
      .wr_mask ({ROW_DATA_W{1'b1}})
    );
  end

  // tag and mask entries, each clocked only when an entry arrives for it.
  // The gate's enable leaves out the bypass, and with it ret_ready: an entry
  // that bypasses the queue finds it empty (stored is 0), so it writes the
  // free entry at wr_ptr, which the next write overwrites and no read reaches
  // before that. write still moves wr_ptr and writes the macros.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_info
    logic              info_clk;
    logic [INFO_W-1:0] stored_entry;

    clock_gate u_info_gate (
      .clk         (core_clk),
      .enable      (entry_valid && wr_ptr == PTR_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      stored_entry <= entry_info;
    end

    assign info[e] = stored_entry;
  end

  // pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      stored <= '0;
      fetch_valid <= 1'b0;
    end else begin
      wr_ptr <= wr_ptr + PTR_W'(write);
      rd_ptr <= rd_ptr + PTR_W'(read);
      stored <= stored + COUNT_W'(write) - COUNT_W'(read);
      fetch_valid <= read;
    end
  end

  // tag and mask are read at the macro read edge, so a write of the same
  // entry at that edge (full queue) cannot overtake the read
  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (core_clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_info <= info[rd_ptr];
  end

  // output and prefetch registers, oldest first
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      pre_valid <= 1'b0;
    end else begin
      ret_valid <= filled != 2'd0;
      pre_valid <= filled == 2'd2;
    end
  end

  // the entry from the assembler arrives late, so it passes one mux only
  logic                    out_clk;
  logic                    pre_clk;
  logic                    out_from_entry;
  logic                    pre_from_entry;
  logic [LANES*WORD_W-1:0] stored_data;
  logic [INFO_W-1:0]       stored_info;

  assign out_from_entry = !pre_valid & !fetch_valid;
  assign pre_from_entry = !((pre_valid || hold_out) && fetch_valid);
  assign stored_data = pre_valid ? pre_data : fetch_data;
  assign stored_info = pre_valid ? pre_info : fetch_info;

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (!hold_out),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  clock_gate u_pre_gate (
    .clk         (core_clk),
    .enable      (!(hold_out && pre_valid)),
    .test_enable (scan_en),
    .gated_clk   (pre_clk)
  );

  always_ff @(posedge out_clk) begin
    ret_data <= out_from_entry ? entry_data : stored_data;
    {ret_tag, ret_mask} <= out_from_entry ? entry_info : stored_info;
  end

  always_ff @(posedge pre_clk) begin
    pre_data <= pre_from_entry ? entry_data : fetch_data;
    pre_info <= pre_from_entry ? entry_info : fetch_info;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      evt_return_stall <= 1'b0;
    end else begin
      credit_return <= pop;
      evt_return_stall <= hold_out;
    end
  end

endmodule
