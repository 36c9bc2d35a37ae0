// Parallel-prefix arithmetic for the bank ALU loop, so that adders and
// compares keep logarithmic depth whatever the synthesis tool maps them to
package bank_arith_pkg;

  // Kogge-Stone group generate (low half) and propagate (high half), bit i covering [i:0]
  function automatic logic [63:0] prefix_tree(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    logic [31:0] next_generate;
    logic [31:0] next_propagate;
    group_generate = x & y;
    group_propagate = x ^ y;
    group_generate[0] = group_generate[0] | (group_propagate[0] & carry_in);
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = distance; i < 32; i++) begin
        next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-distance]);
        next_propagate[i] = group_propagate[i] & group_propagate[i-distance];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    return {group_propagate, group_generate};
  endfunction

  function automatic logic [31:0] fast_sum(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [63:0] tree;
    tree = prefix_tree(x, y, carry_in);
    return (x ^ y) ^ {tree[30:0], carry_in};
  endfunction

  // x + y and x + y + 1 from one prefix tree, packed as {plus_one, plain}
  function automatic logic [63:0] compound_sum(input logic [31:0] x, input logic [31:0] y);
    logic [63:0] tree;
    logic [31:0] plain;
    logic [31:0] plus_one;
    tree = prefix_tree(x, y, 1'b0);
    plain = (x ^ y) ^ {tree[30:0], 1'b0};
    plus_one = (x ^ y) ^ ({tree[30:0], 1'b0} | {tree[62:32], 1'b1});
    return {plus_one, plain};
  endfunction

  // unsigned x < y from the borrow of x - y
  function automatic logic fast_less(input logic [31:0] x, input logic [31:0] y);
    logic [63:0] tree;
    tree = prefix_tree(x, ~y, 1'b1);
    return ~tree[31];
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [31:0] x);
    logic [31:0] node_valid [0:5];
    logic [4:0]  node_count [0:5][0:31];
    for (int i = 0; i < 32; i++) begin
      node_valid[0][i] = x[31-i];
      node_count[0][i] = 5'd0;
    end
    for (int level = 1; level <= 5; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        node_valid[level][i] = node_valid[level-1][2*i] | node_valid[level-1][2*i+1];
        if (node_valid[level-1][2*i]) begin
          node_count[level][i] = node_count[level-1][2*i];
        end else begin
          node_count[level][i] = node_count[level-1][2*i+1] | (5'd1 << (level - 1));
        end
      end
      for (int i = (32 >> level); i < 32; i++) begin
        node_valid[level][i] = 1'b0;
        node_count[level][i] = 5'd0;
      end
    end
    return node_count[5][0];
  endfunction

endpackage
