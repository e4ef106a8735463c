`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  // longer than any chain
  localparam int FLUSH = 4096;
  localparam int PATTERN = 4096;
  localparam int CYCLES = 2 * FLUSH + PATTERN;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][PATTERN];
  bit observed [CHAINS][CYCLES + 1];

  // every scan clock at 50 ns
  always #25 clock = ~clock;

  spc_top dut (
    .core_clk (clock),
    .ctl_clk  (clock),
    .tck      (clock),
    .rst_n    (1'b1),
    .trst_n   (1'b1),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  function automatic bit driven(int chain, int cycle);
    if (cycle < FLUSH || cycle >= FLUSH + PATTERN) begin
      return 1'b0;
    end
    return pattern[chain][cycle - FLUSH];
  endfunction

  initial begin
    int seed;
    int failures;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // a marker, 0011 repeated, then random bits of each chain's own
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN; bit_index++) begin
        if (bit_index <= PATTERN / 2) begin
          pattern[chain][bit_index] = ((bit_index - 1) % 4) >= 2;
        end else begin
          pattern[chain][bit_index] = 1'($urandom);
        end
      end
    end

    // drive and sample in the low phase, 12.5 ns after the falling edge, away from both edges
    @(negedge clock);
    #12.5;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = driven(chain, cycle);
      end
      @(negedge clock);
      #12.5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle + 1] = scan_out[chain];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int expected_length;
      int mismatches;
      string key;
      length = -1;
      for (int cycle = FLUSH; cycle <= CYCLES; cycle++) begin
        if (observed[chain][cycle]) begin
          length = cycle - FLUSH;
          break;
        end
      end
      if (length <= 0 || length > FLUSH) begin
        $display("chain %0d: no marker seen at scan_out within %0d cycles", chain, FLUSH);
        $display("SCAN FAIL chain %0d", chain);
        failures++;
        continue;
      end
      mismatches = 0;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (observed[chain][FLUSH + length + bit_index] != pattern[chain][bit_index]) begin
          mismatches++;
        end
      end
      $display("chain %0d: length %0d, %0d of %0d bits differ", chain, length, mismatches, PATTERN);
      key = $sformatf("length%0d=%%d", chain);
      if ($value$plusargs(key, expected_length) && expected_length != length) begin
        $display("chain %0d: length %0d, the chain report gives %0d", chain, length, expected_length);
        mismatches++;
      end
      if (mismatches > 0) begin
        $display("SCAN FAIL chain %0d", chain);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
