// Event counters and ERROR, core side of the register handshake
// The five counters and the sticky ERROR.OPCODE bit live here. The fabric side raises hs_req with a command
// held on hs_sel and the clear bits; we act once on the synchronized request, load hs_rdata and raise hs_ack,
// and drop hs_ack when the request falls. After a core reset we act on nothing until the request has been
// seen low, and core_reset stays high until then, so the fabric side always learns of the reset.
module tau_counters (
  input  logic        core_clk,
  input  logic        rst_core_sync_n,

  input  logic [3:0]  evt_atomics,
  input  logic        evt_pass,
  input  logic        evt_extra_pass,
  input  logic        evt_tile_beat,
  input  logic        evt_return_stall,
  input  logic        evt_reserved_op,

  input  logic        count_en,
  input  logic        hs_req,
  input  logic [2:0]  hs_sel,
  input  logic        hs_error_clear,
  input  logic        hs_count_clear,
  output logic        hs_ack,
  output logic [31:0] hs_rdata,
  output logic        core_reset
);

  logic        req_sync;
  logic        count_en_sync;
  logic [1:0]  settle;
  logic        act;
  logic        clear_counts;
  logic        clear_error;
  logic        error_opcode;
  logic [31:0] atomics;
  logic [31:0] passes;
  logic [31:0] extra_passes;
  logic [31:0] tile_beats;
  logic [31:0] return_stalls;
  logic [31:0] read_value;

  // crossings from the fabric domain
  sync_2ff u_sync_req (
    .clk   (core_clk),
    .rst_n (rst_core_sync_n),
    .d     (hs_req),
    .q     (req_sync)
  );

  sync_2ff u_sync_count_en (
    .clk   (core_clk),
    .rst_n (rst_core_sync_n),
    .d     (count_en),
    .q     (count_en_sync)
  );

  // The request synchronizer is cleared by the core reset, so it reads low for two cycles after the release
  // whatever the request is. We wait those out before we trust a low request.
  always_ff @(posedge core_clk) begin
    if (!rst_core_sync_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // handshake
  always_ff @(posedge core_clk) begin
    if (!rst_core_sync_n) begin
      core_reset <= 1'b1;
    end else if (settle[1] && !req_sync) begin
      core_reset <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_core_sync_n) begin
      hs_ack <= 1'b0;
    end else begin
      hs_ack <= !core_reset & req_sync;
    end
  end

  assign act = !core_reset & req_sync & !hs_ack;
  assign clear_counts = act & hs_count_clear;
  assign clear_error = act & hs_error_clear;

  // A clear in the same cycle as an event drops the event.
  always_ff @(posedge core_clk) begin
    if (!rst_core_sync_n || clear_counts) begin
      atomics <= 32'd0;
      passes <= 32'd0;
      extra_passes <= 32'd0;
      tile_beats <= 32'd0;
      return_stalls <= 32'd0;
    end else if (count_en_sync) begin
      atomics <= atomics + 32'(evt_atomics);
      passes <= passes + 32'(evt_pass);
      extra_passes <= extra_passes + 32'(evt_extra_pass);
      tile_beats <= tile_beats + 32'(evt_tile_beat);
      return_stalls <= return_stalls + 32'(evt_return_stall);
    end
  end

  // A new reserved opcode wins over a clear in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!rst_core_sync_n) begin
      error_opcode <= 1'b0;
    end else if (evt_reserved_op) begin
      error_opcode <= 1'b1;
    end else if (clear_error) begin
      error_opcode <= 1'b0;
    end
  end

  // read data, held until the next request
  always_comb begin
    case (hs_sel)
      3'd0:    read_value = {31'd0, error_opcode};
      3'd1:    read_value = atomics;
      3'd2:    read_value = passes;
      3'd3:    read_value = extra_passes;
      3'd4:    read_value = tile_beats;
      3'd5:    read_value = return_stalls;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (act) begin
      hs_rdata <= (hs_count_clear && hs_sel != 3'd0) ? 32'd0 : read_value;
    end
  end

endmodule
