// Scan shift test of a stitched netlist (ofe_tile, or ofe_top with OFE_TOP defined)
`timescale 1ns/10ps
module tb_scan;

`ifdef OFE_TOP
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam int EXTRA = 96;
  // An adjacent pair of flops swapped against the stage's order looks right at one edge in
  // two, so every flop is checked after each of the last SNAPSHOTS edges.
  localparam int SNAPSHOTS = 32;
  localparam int MAX_CYCLES = 16384;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               scan_en = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

`ifdef OFE_TOP
  ofe_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (clk),
    .hresetn   (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  ofe_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int length [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int flops_checked [CHAINS];
  int flops_wrong [CHAINS];
  int cycles;
  int edges;

  // a flop at position `place` of a chain holds the bit shifted in `place` edges earlier,
  // inverted once by each SDFH it passed
  task automatic check_flop(input int chain, input int place, input logic qn, input string name);
    logic expected;
    expected = pattern[chain][edges - place] ^ (place % 2);
    flops_checked[chain]++;
    if (qn !== expected) begin
      if (flops_wrong[chain] < 3) begin
        $display("chain %0d: edge %0d flop %0d (%s) holds %b, expected %b", chain, edges, place, name, qn, expected);
      end
      flops_wrong[chain]++;
    end
  endtask

  // every flop against the stage's chain order
  task automatic check_order();
`include "order_checks.svh"
  endtask

  initial begin
    int seed;
    int longest;
    int failures;
    int flops;
    logic expected;
    string key;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, flops)) begin
        $display("FAIL: no length for chain %0d", chain);
        $finish(0);
      end
      length[chain] = flops;
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      flops_checked[chain] = 0;
      flops_wrong[chain] = 0;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish(1);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) pattern[chain][cycle] = $random(seed) & 1;
    end

    // shift: inputs change on the falling edge, outputs are sampled before the rising one
    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = pattern[chain][cycle - length[chain]] ^ (length[chain] % 2);
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #5 clk = 1'b1;
      #1;
      edges = cycle + 1;
      if (edges > cycles - SNAPSHOTS) check_order();
      #4 clk = 1'b0;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && flops_wrong[chain] == 0 && flops_checked[chain] == SNAPSHOTS * length[chain]) begin
        $display("PASS chain %0d: %0d flops, %0d bits out after exactly %0d cycles, every flop in order at %0d edges",
                 chain, length[chain], cycles - length[chain], length[chain], SNAPSHOTS);
      end else begin
        $display("FAIL chain %0d: %0d flops expected, %0d of %0d bits out wrong, %0d of %0d flop checks wrong",
                 chain, length[chain], mismatches[chain], cycles - length[chain], flops_wrong[chain],
                 flops_checked[chain]);
        failures++;
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failures, failures);
    $finish(0);
  end

endmodule
