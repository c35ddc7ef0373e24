`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 4;
  localparam real SCAN_PERIOD = 50.0;
  localparam real INPUT_TIME = 5.0;                 // after the falling edge that ends the cycle before
  localparam real SAMPLE_TIME = 45.0;               // 20 ns after the rising edge
  localparam int PATTERN_BITS = 256;
  localparam int WALK_BITS = 16;
  localparam int MAX_REPORTS = 5;

  logic clk_core = 1'bx;
  logic clk_sdram = 1'bx;
  logic clk_pixel = 1'bx;
  logic clk_host = 1'bx;
  logic clk_ring = 1'bx;
  logic rst_n = 1'bx;
  logic test_mode = 1'bx;
  logic scan_en = 1'bx;
  logic [7:0] host_data = 'x;
  logic host_valid = 1'bx;
  logic ring_in = 1'bx;

  wire host_ready;
  wire ring_out;
  wire sdram_clk;
  wire sdram_ras_n;
  wire sdram_cas_n;
  wire sdram_we_n;
  wire [1:0] sdram_ba;
  wire [11:0] sdram_a;
  wire [1:0] sdram_dqm;
  wire [15:0] sdram_dq;
  wire disp_clk;
  wire disp_de;
  wire disp_hsync;
  wire disp_vsync;
  wire [11:0] disp_data;

  hamlet_fbdec dut (.*);

  // CHAIN SIZES
  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int cycles;

  // PATTERN
  // A walking one, its inverse, then a pseudo-random sequence, so that a chain of
  // the wrong length or order mismatches whatever its offset.
  bit pattern [CHAINS][];

  function automatic void make_pattern(input int chain, input int bits);
    logic [15:0] lfsr;
    pattern[chain] = new[bits];
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int index = 0; index < bits; index++) begin
      if (index < WALK_BITS) begin
        pattern[chain][index] = ((index + 2 * chain) % 8) == 0;
      end else if (index < 2 * WALK_BITS) begin
        pattern[chain][index] = ((index + 2 * chain) % 8) != 0;
      end else begin
        pattern[chain][index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // CHECKS
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan_shift: FAIL no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain]))
        inverted[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) make_pattern(chain, cycles);

    // TEST MODE
    // Every domain runs on clk_core through its clock mux, so the other clocks stay low.
    #1;
    clk_core = 1'b0;
    clk_sdram = 1'b0;
    clk_pixel = 1'b0;
    clk_host = 1'b0;
    clk_ring = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    host_valid = 1'b0;
    host_data = 8'h00;
    ring_in = 1'b0;
    #(SCAN_PERIOD - 1);

    // SHIFT
    // Edge k loads input bit k into the first flop, so bit k reaches the scan
    // output at edge k + length - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #INPUT_TIME;
      for (int chain = 0; chain < CHAINS; chain++) host_data[chain] = pattern[chain][cycle];
      #(SCAN_PERIOD / 2 - INPUT_TIME);
      clk_core = 1'b1;
      #(SAMPLE_TIME - SCAN_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        logic seen;
        first = cycle - length[chain] + 1;
        if (first < 0) continue;
        expected = pattern[chain][first] ^ inverted[chain][0];
        seen = disp_data[chain];
        compared[chain]++;
        if (seen !== expected) begin
          if ($isunknown(seen)) unknown[chain]++;
          else mismatches[chain]++;
          if (mismatches[chain] + unknown[chain] <= MAX_REPORTS)
            $display("scan_shift: MISS chain %0d, shift %0d: disp_data[%0d] is %b, bit %0d was %b", chain,
                     cycle + 1, chain, seen, first, expected);
        end
      end
      #(SCAN_PERIOD - SAMPLE_TIME);
      clk_core = 1'b0;
    end

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_shift: chain %0d: %0d flops, %0d bits compared, %0d mismatches, %0d unknown", chain,
                 length[chain], compared[chain], mismatches[chain], unknown[chain]);
        if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] < PATTERN_BITS) failed++;
      end
      if (failed == 0) $display("scan_shift: PASS %0d chains shifted", CHAINS);
      else $error("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
