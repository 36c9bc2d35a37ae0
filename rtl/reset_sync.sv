// Reset synchronizer: asynchronous assertion, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // scan shift and capture drive the reset straight from the pin
  assign rst_out_n = scan_mode ? rst_in_n : sync_n;

endmodule
