// Arrowroot-TAU shared parameters, opcodes and address fields
package tau_pkg;

  // sizing
  parameter int FP_ADDERS = 2;

  // geometry
  parameter int LANES = 8;
  parameter int BANKS = 16;
  parameter int PARTS = 4;
  parameter int BANKS_PER_PART = BANKS / PARTS;
  parameter int ROWS = 128;
  parameter int ROW_W = 7;
  parameter int ADDR_W = 12;
  parameter int WORD_W = 32;
  parameter int ROW_DATA_W = 64;
  parameter int TAG_W = 10;
  parameter int TILE_ADDR_W = 9;
  parameter int TILE_DATA_W = 256;
  parameter int LANE_W = 3;

  // return queue
  parameter int QUEUE_DEPTH = 128;

  // scan chains
  parameter int SCAN_PART_CHAINS = 4;
  parameter int SCAN_TOP_CHAINS = 14;
  parameter int SCAN_CHAINS = SCAN_TOP_CHAINS + PARTS * SCAN_PART_CHAINS;

  // opcodes
  typedef enum logic [3:0] {
    OP_IADD    = 4'd0,
    OP_SMIN    = 4'd1,
    OP_SMAX    = 4'd2,
    OP_UMIN    = 4'd3,
    OP_UMAX    = 4'd4,
    OP_CMPXCHG = 4'd5,
    OP_FADD    = 4'd6,
    OP_FMIN    = 4'd7,
    OP_FMAX    = 4'd8
  } opcode_e;

  // broadcast kinds
  typedef enum logic [1:0] {
    KIND_NONE     = 2'd0,
    KIND_ATOMIC   = 2'd1,
    KIND_TILE_WR  = 2'd2,
    KIND_TILE_RD  = 2'd3
  } kind_e;

  parameter logic [31:0] FP_CANONICAL_NAN = 32'h7FC0_0000;

  function automatic logic op_reserved(input logic [3:0] op);
    return op > 4'd8;
  endfunction

  // integer ops and reserved codes combine lanes that hit one word
  function automatic logic op_combines(input logic [3:0] op);
    return (op <= 4'd4) || (op > 4'd8);
  endfunction

  // address fields: addr = {y[4:0], x[4:0], c[1:0]}
  function automatic logic [3:0] addr_bank(input logic [ADDR_W-1:0] addr);
    logic [4:0] y;
    logic [4:0] x;
    logic [1:0] c;
    y = addr[11:7];
    x = addr[6:2];
    c = addr[1:0];
    return {x[2] ^ y[0], x[1] ^ y[1], x[0], c[1]};
  endfunction

  function automatic logic [ROW_W-1:0] addr_row(input logic [ADDR_W-1:0] addr);
    return {addr[11:7], addr[6:5]};
  endfunction

  function automatic logic addr_chan(input logic [ADDR_W-1:0] addr);
    return addr[0];
  endfunction

endpackage
