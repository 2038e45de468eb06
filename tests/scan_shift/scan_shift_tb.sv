// Shift through every scan chain of a gate-level netlist (SCAN_DUT, CHAINS chains)
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int MAX_CYCLES = 16384;

  logic clk_root = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (
    .clk_root  (clk_root),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 200 MHz shift clock
  always #2.5 clk_root = ~clk_root;

  int length [CHAINS];
  int inverting [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  initial begin
    int cycles;
    int failures;
    int number;
    bit [31:0] lfsr [CHAINS];

    // Expected lengths and inversions, from the netlist
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), number)) begin
        $display("SCAN SHIFT FAIL: no +length%0d", k);
        $finish;
      end
      length[k] = number;
      if (!$value$plusargs($sformatf("inverting%0d=%%d", k), number)) begin
        $display("SCAN SHIFT FAIL: no +inverting%0d", k);
        $finish;
      end
      inverting[k] = number;
      if (length[k] + 200 > cycles) cycles = length[k] + 200;
      lfsr[k] = 32'hACE1_0001 + 32'(k) * 32'h9E37_79B9;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chains longer than %0d cycles", MAX_CYCLES - 200);
      $finish;
    end

    // Drive each scan_in after the falling edge and sample each scan_out
    // there, once per cycle
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk_root);
      seen[c] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        scan_in[k] = lfsr[k][0];
      end
      pattern[c] = scan_in;
    end

    // seen[c] must be pattern[c - length] inverted when the chain inverts
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int found;
      int found_polarity;
      int wrong;
      found = -1;
      found_polarity = 0;
      for (int d = 1; d < cycles - 64 && found < 0; d++) begin
        for (int p = 0; p < 2 && found < 0; p++) begin
          bit match;
          match = 1'b1;
          for (int c = d; c < cycles && match; c++)
            if (seen[c][k] !== (pattern[c - d][k] ^ p[0])) match = 1'b0;
          if (match) begin
            found = d;
            found_polarity = p;
          end
        end
      end
      wrong = !(found == length[k] && found_polarity == inverting[k] % 2);
      failures += wrong;
      $display("chain %0d: expected length %0d, %s; seen %0d, %s  %s", k, length[k],
               inverting[k] % 2 ? "inverted" : "true",
               found, found < 0 ? "no match" : found_polarity ? "inverted" : "true",
               wrong ? "FAIL" : "pass");
    end
    $display("SCAN SHIFT %s", failures ? "FAIL" : "PASS");
    $finish;
  end

endmodule
