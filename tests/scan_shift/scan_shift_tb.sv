// Scan shift through every chain of a stitched netlist, in shift mode at 100 MHz
`timescale 1ns/1ps
module scan_shift_tb;

  import tau_pkg::*;

`ifdef SCAN_TOP
  localparam int PORTS = SCAN_CHAINS;
`else
  localparam int PORTS = SCAN_PART_CHAINS;
`endif
  localparam real PERIOD = 10.0;
  localparam int LONGEST = 2000;
  localparam int BURST = 64;
  localparam int MAX_CYCLES = LONGEST + BURST;

  logic clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  // Both clocks run in phase and every reset is held inactive. Functional
  // inputs are left open, so the shift must not depend on them.
`ifdef SCAN_TOP
  tau_top dut (
    .core_clk   (clk),
    .rst_core_n (1'b1),
    .fab_clk    (clk),
    .rst_fab_n  (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  bank_partition dut (
    .core_clk   (clk),
    .rst_core_n (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  int length [PORTS];
  bit inverted [PORTS];
  bit pattern [PORTS][MAX_CYCLES];
  int compared [PORTS];
  int mismatches [PORTS];
  int first_mismatch [PORTS];
  int edges = 0;

  always @(posedge clk)
    edges++;

  initial begin
    string level;
    string ports_file;
    int file;
    int port;
    int flops;
    int polarity;
    int longest;
    int cycles;
    int total;
    int bits;
    int failed;
    int seed;

    if (!$value$plusargs("level=%s", level))
      level = "?";
    if (!$value$plusargs("ports=%s", ports_file)) begin
      $display("SCAN SHIFT FAIL %s: no +ports= file", level);
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // port table
    for (int p = 0; p < PORTS; p++)
      length[p] = 0;
    file = $fopen(ports_file, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL %s: cannot read %s", level, ports_file);
      $fatal(1);
    end
    while ($fscanf(file, "%d %d %d\n", port, flops, polarity) == 3) begin
      if (port < 0 || port >= PORTS || flops < 1 || flops > LONGEST || length[port] != 0) begin
        $display("SCAN SHIFT FAIL %s: bad entry for port %0d (%0d flops)", level, port, flops);
        $fatal(1);
      end
      length[port] = flops;
      inverted[port] = polarity[0];
    end
    $fclose(file);
    longest = 0;
    total = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (length[p] == 0) begin
        $display("SCAN SHIFT FAIL %s: no chain listed for scan_out[%0d]", level, p);
        $fatal(1);
      end
      longest = length[p] > longest ? length[p] : longest;
      total += length[p];
    end

    // A burst of random bits passes every flop of every chain and leaves it.
    // The zeros behind it keep the rest of the netlist quiet, which makes
    // the simulation several times faster.
    cycles = longest + BURST;
    void'($urandom(seed));
    for (int p = 0; p < PORTS; p++) begin
      compared[p] = 0;
      mismatches[p] = 0;
      first_mismatch[p] = -1;
      for (int k = 0; k < cycles; k++)
        pattern[p][k] = k < BURST ? 1'($urandom_range(1, 0)) : 1'b0;
    end

    // Inputs change and outputs are read at the falling edge. After n rising
    // edges, scan_out shows the bit that entered at edge n - length.
    for (int p = 0; p < PORTS; p++)
      scan_in[p] = pattern[p][0];
    while (edges < cycles) begin
      @(negedge clk);
      for (int p = 0; p < PORTS; p++) begin
        if (edges >= length[p]) begin
          compared[p]++;
          if (scan_out[p] !== (pattern[p][edges - length[p]] ^ inverted[p])) begin
            mismatches[p]++;
            if (first_mismatch[p] < 0)
              first_mismatch[p] = edges;
          end
        end
        if (edges < cycles)
          scan_in[p] = pattern[p][edges];
      end
    end

    failed = 0;
    bits = 0;
    for (int p = 0; p < PORTS; p++) begin
      bits += compared[p];
      if (mismatches[p] == 0)
        $display("chain %0d: %0d flops, scan_out inverted %0d, %0d bits compared, 0 mismatches",
                 p, length[p], inverted[p], compared[p]);
      else
        $display("chain %0d: %0d flops, scan_out inverted %0d, %0d bits compared, %0d mismatches (first after %0d edges)",
                 p, length[p], inverted[p], compared[p], mismatches[p], first_mismatch[p]);
      if (mismatches[p] != 0 || compared[p] < BURST)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS %s: %0d chains, %0d flops, longest %0d, %0d bits compared",
               level, PORTS, total, longest, bits);
      $finish;
    end
    $display("SCAN SHIFT FAIL %s: %0d of %0d chains wrong, %0d flops, longest %0d",
             level, failed, PORTS, total, longest);
    $fatal(1);
  end

endmodule
