// Four-state check of tau_top: no control output is unknown once its reset has acted
`timescale 1ns/1ps
module four_state_tb;

  import tau_pkg::*;

  localparam real CORE_PERIOD = 0.909;
  localparam real FAB_PERIOD = 2.5;
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 300;
  localparam int TILES = 8;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_core_n;
  logic rst_fab_n;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(FAB_PERIOD / 2) fab_clk = !fab_clk;

  logic                      req_valid = 1'b0;
  logic                      req_ready;
  logic [3:0]                req_opcode = '0;
  logic [LANES-1:0]          req_mask = '0;
  logic [TAG_W-1:0]          req_tag = '0;
  logic [LANES*ADDR_W-1:0]   req_addr = '0;
  logic [LANES*WORD_W-1:0]   req_operand = '0;
  logic [LANES*WORD_W-1:0]   req_compare = '0;
  logic                      ret_valid;
  logic                      ret_ready = 1'b1;
  logic [LANES-1:0]          ret_mask;
  logic [TAG_W-1:0]          ret_tag;
  logic [LANES*WORD_W-1:0]   ret_data;
  logic                      tile_wr_valid = 1'b0;
  logic                      tile_wr_ready;
  logic [TILE_ADDR_W-1:0]    tile_wr_addr = '0;
  logic [TILE_DATA_W-1:0]    tile_wr_data = '0;
  logic                      tile_rd_valid = 1'b0;
  logic                      tile_rd_ready;
  logic [TILE_ADDR_W-1:0]    tile_rd_addr = '0;
  logic                      tile_rsp_valid;
  logic                      tile_rsp_ready = 1'b1;
  logic [TILE_DATA_W-1:0]    tile_rsp_data;
  logic                      ahb_hsel = 1'b0;
  logic [11:0]               ahb_haddr = '0;
  logic [1:0]                ahb_htrans = '0;
  logic                      ahb_hwrite = 1'b0;
  logic [2:0]                ahb_hsize = 3'd2;
  logic [31:0]               ahb_hwdata = '0;
  logic [31:0]               ahb_hrdata;
  logic                      ahb_hreadyout;
  logic                      ahb_hresp;
  logic [287:0]              ft_in = '0;
  logic [287:0]              ft_out;
  logic                      scan_en = 1'b0;
  logic                      scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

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
    .ahb_hready     (ahb_hreadyout),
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

  // checks
  int errors = 0;
  int core_checks = 0;
  int fab_checks = 0;
  int core_reset_edges = 0;
  int fab_reset_edges = 0;
  bit core_armed = 1'b0;
  bit fab_armed = 1'b0;

  // Icarus gets $isunknown of a concatenation wrong, so unknown bits are found
  // by reduction instead.
  function automatic bit unknown(input logic [511:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("%t: %s", $realtime, message);
  endtask

  // A reset has acted once its domain has seen one clock edge with it asserted.
  always @(posedge core_clk) begin
    if (!rst_core_n) begin
      core_reset_edges++;
      core_armed = 1'b1;
    end else begin
      core_reset_edges = 0;
    end
  end

  always @(posedge fab_clk) begin
    if (!rst_fab_n) begin
      fab_reset_edges++;
      fab_armed = 1'b1;
    end else begin
      fab_reset_edges = 0;
    end
  end

  // Outputs are read at the falling edge, half a cycle after the rising edge
  // that set them.
  always @(negedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      if (unknown({req_ready, ret_valid, tile_wr_ready, tile_rd_ready, tile_rsp_valid}))
        report($sformatf("core control unknown: req_ready %b ret_valid %b tile_wr_ready %b tile_rd_ready %b tile_rsp_valid %b",
                         req_ready, ret_valid, tile_wr_ready, tile_rd_ready, tile_rsp_valid));
      if (core_reset_edges > 0 && {req_ready, ret_valid, tile_wr_ready, tile_rd_ready, tile_rsp_valid} !== 5'b0)
        report($sformatf("valid or ready not low in core reset: req_ready %b ret_valid %b tile_wr_ready %b tile_rd_ready %b tile_rsp_valid %b",
                         req_ready, ret_valid, tile_wr_ready, tile_rd_ready, tile_rsp_valid));
      if (ret_valid === 1'b1 && unknown({ret_mask, ret_tag, ret_data}))
        report($sformatf("return fields unknown with ret_valid: mask %b tag %b", ret_mask, ret_tag));
      if (tile_rsp_valid === 1'b1 && unknown(tile_rsp_data))
        report("tile_rsp_data unknown with tile_rsp_valid");
    end
  end

  always @(negedge fab_clk) begin
    if (fab_armed) begin
      fab_checks++;
      if (unknown({ahb_hreadyout, ahb_hresp}))
        report($sformatf("AHB control unknown: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      if (ahb_hresp !== 1'b0)
        report($sformatf("ahb_hresp %b, not OKAY", ahb_hresp));
      if (fab_reset_edges > 0 && ahb_hreadyout !== 1'b1)
        report($sformatf("ahb_hreadyout %b in fabric reset", ahb_hreadyout));
    end
  end

  // traffic counters
  int requests = 0;
  int returns = 0;
  int tile_reads = 0;
  int tile_responses = 0;

  always @(posedge core_clk) begin
    if (ret_valid === 1'b1 && ret_ready === 1'b1)
      returns++;
    if (tile_rsp_valid === 1'b1 && tile_rsp_ready === 1'b1)
      tile_responses++;
  end

  // ports
  task automatic tile_write(input int tile);
    tile_wr_valid <= 1'b1;
    tile_wr_addr <= TILE_ADDR_W'(tile);
    tile_wr_data <= {8{32'h3F80_0000 + 32'(tile)}};
    do @(posedge core_clk); while (tile_wr_ready !== 1'b1);
    tile_wr_valid <= 1'b0;
  endtask

  task automatic tile_read(input int tile);
    tile_rd_valid <= 1'b1;
    tile_rd_addr <= TILE_ADDR_W'(tile);
    do @(posedge core_clk); while (tile_rd_ready !== 1'b1);
    tile_rd_valid <= 1'b0;
    tile_reads++;
  endtask

  // Every lane stays in the written tiles, so that no return carries an
  // unwritten word.
  task automatic request(input logic [3:0] opcode, input logic [LANES-1:0] mask, input int stride);
    req_valid <= 1'b1;
    req_opcode <= opcode;
    req_mask <= mask;
    req_tag <= TAG_W'(requests);
    for (int lane = 0; lane < LANES; lane++) begin
      req_addr[ADDR_W*lane +: ADDR_W] <= ADDR_W'((lane * stride) % (TILES * 8));
      req_operand[WORD_W*lane +: WORD_W] <= 32'h3F00_0000 + 32'(lane);
      req_compare[WORD_W*lane +: WORD_W] <= 32'h3F80_0000;
    end
    do @(posedge core_clk); while (req_ready !== 1'b1);
    req_valid <= 1'b0;
    requests++;
  endtask

  // AHB-Lite master: address phase, then the data phase until HREADYOUT
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    waits = 0;
    do begin
      @(posedge fab_clk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 200);
    if (waits >= 200)
      report($sformatf("AHB access to %03h did not complete", address));
    else if (!write && unknown(ahb_hrdata))
      report($sformatf("AHB read of %03h returned %h", address, ahb_hrdata));
  endtask

  task automatic traffic();
    for (int tile = 0; tile < TILES; tile++)
      tile_write(tile);
    request(4'd0, 8'hFF, 1);
    request(4'd0, 8'hFF, 0);
    request(4'd4, 8'h5A, 4);
    request(4'd5, 8'hFF, 8);
    request(4'd6, 8'hFF, 1);
    request(4'd6, 8'h00, 1);
    ret_ready <= 1'b0;
    repeat (12) @(posedge core_clk);
    ret_ready <= 1'b1;
    for (int tile = 0; tile < TILES; tile++)
      tile_read(tile);
  endtask

  task automatic registers();
    ahb_access(1'b0, 12'h000, 32'd0);
    ahb_access(1'b1, 12'h004, 32'd1);
    ahb_access(1'b0, 12'h008, 32'd0);
    ahb_access(1'b0, 12'h010, 32'd0);
    ahb_access(1'b0, 12'h014, 32'd0);
  endtask

  // Resets are released away from their own clock's rising edge: the core
  // reset at a falling edge, the fabric reset just after a rising edge.
  task automatic release_resets();
    fork
      begin
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        rst_core_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fab_clk);
        rst_fab_n <= 1'b1;
      end
    join
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // Both resets from time zero. The assignment gives the core reset the
    // falling edge that its synchronizer resets on.
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    release_resets();
    repeat (10) @(posedge core_clk);
    fork
      traffic();
      registers();
    join
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // core reset alone, asserted between edges
    #(CORE_PERIOD / 3);
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_core_n = 1'b1;
    repeat (10) @(posedge core_clk);
    fork
      traffic();
      registers();
    join

    // fabric reset alone
    @(posedge fab_clk);
    rst_fab_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge fab_clk);
    rst_fab_n <= 1'b1;
    registers();
    repeat (IDLE_CYCLES) @(posedge core_clk);

    if (returns != requests)
      report($sformatf("%0d returns for %0d requests", returns, requests));
    if (tile_responses != tile_reads)
      report($sformatf("%0d tile responses for %0d tile reads", tile_responses, tile_reads));
    if (errors == 0 && core_checks > 0 && fab_checks > 0) begin
      $display("FOUR-STATE PASS: 0 unknown control outputs in %0d core and %0d fabric cycles (%0d returns, %0d tile responses)",
               core_checks, fab_checks, returns, tile_responses);
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d errors in %0d core and %0d fabric cycles (%0d returns, %0d tile responses)",
             errors, core_checks, fab_checks, returns, tile_responses);
    $fatal(1);
  end

  initial begin
    #20000;
    $display("FOUR-STATE FAIL: time-out with %0d errors, %0d of %0d returns, %0d of %0d tile responses",
             errors, returns, requests, tile_responses, tile_reads);
    $fatal(1);
  end

endmodule
