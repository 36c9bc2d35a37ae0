// Texture return bus crossing the block: two core_clk flop stages, no reset
module tau_feedthrough #(
  parameter int WIDTH = 288
) (
  input  logic             core_clk,
  input  logic [WIDTH-1:0] ft_in,
  output logic [WIDTH-1:0] ft_out
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge core_clk) begin
    stage1 <= ft_in;
    ft_out <= stage1;
  end

endmodule
