// Two-flop synchronizer whose first stage may take a new value one cycle late, for the status_reset build
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] late;
  logic [31:0]      state;

  // Every instance draws from its own stream, seeded by its name and +seed, so that the synchronizers
  // resolve late independently of one another.
  initial begin
    string name;
    int    seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    state = 32'h811C_9DC5 ^ 32'(seed);
    for (int i = 0; i < name.len(); i++)
      state = (state ^ 32'(name[i])) * 32'h0100_0193;
    if (state == 32'd0)
      state = 32'd1;
  end

  // a bit that differs from the first stage is held out for one cycle on a coin toss, never for two
  always @(posedge clk) begin
    if (!rst_n) begin
      meta <= '0;
      late <= '0;
      q <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (d[i] != meta[i] && !late[i] && state[0]) begin
          late[i] <= 1'b1;
        end else begin
          meta[i] <= d[i];
          late[i] <= 1'b0;
        end
      end
      q <= meta;
    end
  end

endmodule
