// Parallel-prefix (Kogge-Stone) adder for the single-cycle sums and compares
module tau_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];

  // bit generate and propagate, carry-in folded into bit 0
  assign half_sum = a ^ b;
  assign generate_bits[0] = {a[WIDTH-1:1] & b[WIDTH-1:1], (a[0] & b[0]) | (half_sum[0] & carry_in)};
  assign propagate_bits[0] = half_sum;

  // prefix tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);

    assign generate_bits[level][SPAN-1:0] = generate_bits[level-1][SPAN-1:0];
    assign propagate_bits[level][SPAN-1:0] = propagate_bits[level-1][SPAN-1:0];
    assign generate_bits[level][WIDTH-1:SPAN] = generate_bits[level-1][WIDTH-1:SPAN] | (propagate_bits[level-1][WIDTH-1:SPAN] & generate_bits[level-1][WIDTH-SPAN-1:0]);
    assign propagate_bits[level][WIDTH-1:SPAN] = propagate_bits[level-1][WIDTH-1:SPAN] & propagate_bits[level-1][WIDTH-SPAN-1:0];
  end

  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = generate_bits[LEVELS][WIDTH-1];

endmodule
