// Checks inside the core pipeline, bound into the RTL by the builds of tb/bench.mk

// The dispatcher's acceptance guarantee takes the tile queue heads' requests of the next cycle, so a request
// must never come that the cycle before did not give as next: that would let req_ready admit a half-wave without
// room. A predicted request that does not come only costs an acceptance cycle; the tile port gives one for a
// head accepted in that cycle whose wait bits then hold it.
module tau_tile_port_check (
  input  logic core_clk,
  input  logic rst_n,
  input  logic wr_request,
  input  logic rd_request,
  input  logic wr_request_next,
  input  logic rd_request_next
);

  logic armed;
  logic wr_expected;
  logic rd_expected;

  initial armed = 1'b0;

  // Sampled at the falling edge, where the cycle has settled. A core reset that falls later in the cycle is
  // still low at the next falling edge, so a comparison needs rst_n high at both.
  always @(negedge core_clk) begin
    if (armed && rst_n === 1'b1 && ((wr_request === 1'b1 && wr_expected !== 1'b1)
                                     || (rd_request === 1'b1 && rd_expected !== 1'b1)))
      $fatal(1, "tile port at %0.3f ns: wr_request %b and rd_request %b, the cycle before gave %b and %b as next",
             $realtime, wr_request, rd_request, wr_expected, rd_expected);
    armed = rst_n === 1'b1;
    wr_expected = wr_request_next;
    rd_expected = rd_request_next;
  end

endmodule

// req_ready is set a cycle ahead, so a half-wave that it admits must find E0 empty or moving on to E1.
module tau_req_input_check (
  input  logic core_clk,
  input  logic rst_n,
  input  logic req_valid,
  input  logic req_ready,
  input  logic e0_valid,
  input  logic advance
);

  always @(negedge core_clk) begin
    if (rst_n === 1'b1 && req_valid === 1'b1 && req_ready === 1'b1 && e0_valid === 1'b1 && advance !== 1'b1)
      $fatal(1, "request input at %0.3f ns: a half-wave taken while E0 holds one that stays", $realtime);
  end

endmodule

bind tau_tile_port tau_tile_port_check u_request_next_check (
  .core_clk        (core_clk),
  .rst_n           (rst_n),
  .wr_request      (wr_request),
  .rd_request      (rd_request),
  .wr_request_next (wr_request_next),
  .rd_request_next (rd_request_next)
);

bind tau_req_input tau_req_input_check u_room_check (
  .core_clk  (core_clk),
  .rst_n     (rst_n),
  .req_valid (req_valid),
  .req_ready (req_ready),
  .e0_valid  (e0_valid),
  .advance   (advance)
);
