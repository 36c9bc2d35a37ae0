// Tile port: two-entry write and read queues and the read buffer behind
// tile_rsp. Each queue entry records the older entries of the other queue that
// address the same beat and waits until they have issued; a read accepted in
// the same cycle as a write counts as the older one. A read issues only with a
// credit, one per entry of the read buffer and the output register.
module tau_tile_port
  import tau_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       tile_wr_valid,
  output logic                       tile_wr_ready,
  input  logic [TILE_ADDR_W-1:0]     tile_wr_addr,
  input  logic [TILE_DATA_W-1:0]     tile_wr_data,
  input  logic                       tile_rd_valid,
  output logic                       tile_rd_ready,
  input  logic [TILE_ADDR_W-1:0]     tile_rd_addr,
  output logic                       tile_rsp_valid,
  input  logic                       tile_rsp_ready,
  output logic [TILE_DATA_W-1:0]     tile_rsp_data,

  // queue heads toward the dispatcher
  output logic                       wr_request,
  output logic [1:0]                 wr_part,
  output logic [ROW_W-1:0]           wr_row,
  output logic [TILE_DATA_W-1:0]     wr_data,
  input  logic                       wr_issue,
  output logic                       rd_request,
  output logic [1:0]                 rd_part,
  output logic [ROW_W-1:0]           rd_row,
  input  logic                       rd_issue,
  output logic                       wr_request_next,
  output logic                       rd_request_next,

  // read beats from the return assembler
  input  logic                       data_valid,
  input  logic [TILE_DATA_W-1:0]     data,

  output logic                       busy
);

  localparam int SLOTS = 2;
  localparam int CREDITS = 8;
  localparam int BUF_PTR_W = $clog2(CREDITS);
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  // write queue
  logic [SLOTS-1:0]                    wq_valid;
  logic [TILE_ADDR_W-1:0]              wq_addr [SLOTS];
  logic [TILE_DATA_W-1:0]              wq_data [SLOTS];
  logic [SLOTS-1:0]                    wq_wait [SLOTS];
  logic                                wq_head;
  logic                                wq_tail;

  // read queue
  logic [SLOTS-1:0]                    rq_valid;
  logic [TILE_ADDR_W-1:0]              rq_addr [SLOTS];
  logic [SLOTS-1:0]                    rq_wait [SLOTS];
  logic                                rq_head;
  logic                                rq_tail;

  logic                                wr_accept;
  logic                                rd_accept;
  logic [SLOTS-1:0]                    wq_valid_next;
  logic [SLOTS-1:0]                    rq_valid_next;
  logic                                wq_head_next;
  logic                                rq_head_next;
  logic                                rd_credit_next;
  logic                                wr_head_new;
  logic                                rd_head_new;
  logic [SLOTS-1:0]                    wq_wait_held [SLOTS];
  logic [SLOTS-1:0]                    rq_wait_held [SLOTS];
  logic                                rsp_pop;
  logic [SLOTS-1:0]                    wr_older;
  logic [SLOTS-1:0]                    rd_older;
  logic [CREDIT_W-1:0]                 credits;
  logic [CREDIT_W-1:0]                 credits_next;
  logic                                credit_ok;

  assign wr_accept = tile_wr_valid & tile_wr_ready;
  assign rd_accept = tile_rd_valid & tile_rd_ready;

  // older accesses to the same beat on the other port
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      wr_older[s] = rq_valid[s] & !(rd_issue && rq_head == 1'(s)) & (rq_addr[s] == tile_wr_addr);
      if (rd_accept && rq_tail == 1'(s) && tile_rd_addr == tile_wr_addr) begin
        wr_older[s] = 1'b1;
      end
      rd_older[s] = wq_valid[s] & !(wr_issue && wq_head == 1'(s)) & (wq_addr[s] == tile_rd_addr);
    end
  end

  always_comb begin
    wq_valid_next = wq_valid;
    rq_valid_next = rq_valid;
    if (wr_issue) begin
      wq_valid_next[wq_head] = 1'b0;
    end
    if (wr_accept) begin
      wq_valid_next[wq_tail] = 1'b1;
    end
    if (rd_issue) begin
      rq_valid_next[rq_head] = 1'b0;
    end
    if (rd_accept) begin
      rq_valid_next[rq_tail] = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wq_valid <= '0;
      rq_valid <= '0;
      wq_head <= 1'b0;
      wq_tail <= 1'b0;
      rq_head <= 1'b0;
      rq_tail <= 1'b0;
      tile_wr_ready <= 1'b0;
      tile_rd_ready <= 1'b0;
    end else begin
      wq_valid <= wq_valid_next;
      rq_valid <= rq_valid_next;
      wq_head <= wq_head ^ wr_issue;
      wq_tail <= wq_tail ^ wr_accept;
      rq_head <= rq_head ^ rd_issue;
      rq_tail <= rq_tail ^ rd_accept;
      tile_wr_ready <= !(&wq_valid_next);
      tile_rd_ready <= !(&rq_valid_next);
    end
  end

  // wait bits: set on acceptance, cleared as the other queue issues
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int t = 0; t < SLOTS; t++) begin
        if (wr_accept && wq_tail == 1'(s)) begin
          wq_wait[s][t] <= wr_older[t];
        end else if (rd_issue && rq_head == 1'(t)) begin
          wq_wait[s][t] <= 1'b0;
        end
        if (rd_accept && rq_tail == 1'(s)) begin
          rq_wait[s][t] <= rd_older[t];
        end else if (wr_issue && wq_head == 1'(t)) begin
          rq_wait[s][t] <= 1'b0;
        end
      end
    end
  end

  // The queue heads' requests of the next cycle, for the dispatcher's acceptance guarantee. A head that waits
  // for an older access of the other queue, or a read without a credit, does not request and so is no contender
  // for the broadcast cycle. An entry that takes the head as it is accepted counts as requesting, since its
  // wait bits come from an address compare on the tile ports, too late for the path into req_ready; that may
  // cost one acceptance cycle, never admit a half-wave without room. The response port's pop enters the
  // read's credit at the last gate for the same reason.
  assign wq_head_next = wq_head ^ wr_issue;
  assign rq_head_next = rq_head ^ rd_issue;
  assign wr_head_new = wr_accept & (wq_tail == wq_head_next);
  assign rd_head_new = rd_accept & (rq_tail == rq_head_next);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int t = 0; t < SLOTS; t++) begin
        wq_wait_held[s][t] = wq_wait[s][t] & !(rd_issue && rq_head == 1'(t));
        rq_wait_held[s][t] = rq_wait[s][t] & !(wr_issue && wq_head == 1'(t));
      end
    end
  end

  assign rd_credit_next = (credits != CREDIT_W'(rd_issue)) | rsp_pop;
  assign wr_request_next = wq_valid_next[wq_head_next] & (wr_head_new | !(|wq_wait_held[wq_head_next]));
  assign rd_request_next = rq_valid_next[rq_head_next] & (rd_head_new | !(|rq_wait_held[rq_head_next]))
                           & rd_credit_next;

  // queue slots, each clocked when it takes a beat
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                   wq_clk;
    logic                   rq_clk;
    logic [TILE_ADDR_W-1:0] wr_beat_addr;
    logic [TILE_DATA_W-1:0] wr_beat_data;
    logic [TILE_ADDR_W-1:0] rd_beat_addr;

    clock_gate u_wq_gate (
      .clk         (core_clk),
      .enable      (wr_accept && wq_tail == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (wq_clk)
    );

    clock_gate u_rq_gate (
      .clk         (core_clk),
      .enable      (rd_accept && rq_tail == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (rq_clk)
    );

    always_ff @(posedge wq_clk) begin
      wr_beat_addr <= tile_wr_addr;
      wr_beat_data <= tile_wr_data;
    end

    always_ff @(posedge rq_clk) begin
      rd_beat_addr <= tile_rd_addr;
    end

    assign wq_addr[slot] = wr_beat_addr;
    assign wq_data[slot] = wr_beat_data;
    assign rq_addr[slot] = rd_beat_addr;
  end

  // queue heads: beat t sits in partition {t[1]^t[4], t[0]^t[5]}, row t[8:2]
  logic [TILE_ADDR_W-1:0] wr_beat;
  logic [TILE_ADDR_W-1:0] rd_beat;

  assign wr_beat = wq_addr[wq_head];
  assign rd_beat = rq_addr[rq_head];
  assign wr_request = wq_valid[wq_head] & !(|wq_wait[wq_head]);
  assign wr_part = {wr_beat[1] ^ wr_beat[4], wr_beat[0] ^ wr_beat[5]};
  assign wr_row = wr_beat[8:2];
  assign wr_data = wq_data[wq_head];
  assign rd_request = rq_valid[rq_head] & !(|rq_wait[rq_head]) & credit_ok;
  assign rd_part = {rd_beat[1] ^ rd_beat[4], rd_beat[0] ^ rd_beat[5]};
  assign rd_row = rd_beat[8:2];

  // Read buffer and output register. A beat goes straight into the output
  // register when that is free and the buffer is empty, and waits in the
  // buffer otherwise, so the output register adds no cycle to a tile read.
  // tile_rsp_data and tile_rsp_valid leave from flops because the port budget
  // leaves no room for the buffer's head multiplexer.
  localparam int DEPTH = CREDITS - 1;

  logic [TILE_DATA_W-1:0]              buffer [DEPTH];
  logic [TILE_DATA_W-1:0]              head_beat;
  logic [BUF_PTR_W-1:0]                buf_head;
  logic [BUF_PTR_W-1:0]                buf_tail;
  logic [BUF_PTR_W-1:0]                buf_count;
  logic                                buf_empty;
  logic                                buf_push;
  logic                                buf_pop;
  logic                                out_free;
  logic                                out_load;

  assign rsp_pop = tile_rsp_valid & tile_rsp_ready;
  assign out_free = !tile_rsp_valid | tile_rsp_ready;
  assign buf_empty = buf_count == '0;
  assign buf_pop = out_free & !buf_empty;
  assign buf_push = data_valid & !(out_free & buf_empty);
  assign out_load = buf_pop | (out_free & data_valid);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buf_head <= '0;
      buf_tail <= '0;
      buf_count <= '0;
      tile_rsp_valid <= 1'b0;
    end else begin
      if (buf_pop) begin
        buf_head <= (buf_head == BUF_PTR_W'(DEPTH - 1)) ? '0 : buf_head + 1'b1;
      end
      if (buf_push) begin
        buf_tail <= (buf_tail == BUF_PTR_W'(DEPTH - 1)) ? '0 : buf_tail + 1'b1;
      end
      buf_count <= buf_count + BUF_PTR_W'(buf_push) - BUF_PTR_W'(buf_pop);
      tile_rsp_valid <= !out_free | !buf_empty | data_valid;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_buffer
    logic                   buffer_clk;
    logic [TILE_DATA_W-1:0] beat;

    clock_gate u_buffer_gate (
      .clk         (core_clk),
      .enable      (buf_push && buf_tail == BUF_PTR_W'(e)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      beat <= data;
    end

    assign buffer[e] = beat;
  end

  always_comb begin
    head_beat = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (buf_head == BUF_PTR_W'(e)) begin
        head_beat = buffer[e];
      end
    end
  end

  // output register
  logic out_clk;

  clock_gate u_rsp_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    tile_rsp_data <= buf_empty ? data : head_beat;
  end

  // read credits
  assign credits_next = credits - CREDIT_W'(rd_issue) + CREDIT_W'(rsp_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
      credit_ok <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_ok <= credits_next != '0;
    end
  end

  assign busy = (|wq_valid) | (|rq_valid) | (credits != CREDIT_W'(CREDITS));

endmodule
