`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 32;            // pattern bits beyond the longest chain

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  huningue dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .refill_valid (1'b0),
    .refill_ready (),
    .refill_type  (2'd0),
    .refill_last  (1'b0),
    .refill_data  (64'd0),
    .result_valid (),
    .result_data  (),
    .result_credit(1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT CLOCK, 25 MHz
  initial begin
    clk = 1'b0;
    forever #20 clk = ~clk;
  end

  int length [CHAINS];
  int longest;
  int shortest;
  int pattern_length;
  bit pattern [CHAINS][$];
  bit observed [CHAINS][$];
  int mismatches [CHAINS];
  int failed;

  // Delay at which the observed stream repeats the whole pattern, or -1
  function automatic int matching_delay(input int chain);
    for (int delay = 1; delay + pattern_length <= observed[chain].size(); delay++) begin
      int index;
      for (index = 0; index < pattern_length; index++)
        if (observed[chain][index + delay] != pattern[chain][index]) break;
      if (index == pattern_length) return delay;
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state;
    string       key;

    // CHAIN LENGTHS
    longest = 0;
    shortest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain]) || length[chain] < 1)
        $fatal(1, "SCAN SHIFT FAIL: no length given for chain %0d", chain);
      if (length[chain] > longest) longest = length[chain];
      if (chain == 0 || length[chain] < shortest) shortest = length[chain];
    end
    pattern_length = longest + MARGIN;

    // PATTERNS
    // One xorshift stream per chain, so that a chain crossed with another shows up too.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 * (chain + 1);
      for (int index = 0; index < pattern_length; index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain].push_back(state[0]);
      end
    end

    // SHIFT
    // Bit n enters at rising edge n and leaves a chain of L registers after rising edge n + L - 1,
    // so it is checked at the falling edge before rising edge n + L.
    scan_in = '0;
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - length[chain];
        observed[chain].push_back(scan_out[chain]);
        if (index >= 0 && index < pattern_length && scan_out[chain] !== pattern[chain][index])
          mismatches[chain]++;
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d registers, %0d bits shifted through", chain, length[chain], pattern_length);
      end else begin
        int delay;
        delay = matching_delay(chain);
        failed++;
        if (delay < 0)
          $display("chain %0d: %0d of %0d bits wrong, no shift delay reproduces the pattern (chain broken)",
                   chain, mismatches[chain], pattern_length);
        else
          $display("chain %0d: %0d of %0d bits wrong, the pattern leaves after %0d shifts, not %0d",
                   chain, mismatches[chain], pattern_length, delay, length[chain]);
      end
    end
    if (failed != 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains of %0d to %0d registers", CHAINS, shortest, longest);
    $finish;
  end

endmodule

// CLOCK GATE MODELS
// read_liberty leaves out the kit's integrated clock gates, since their Liberty gives a state
// table and no function.
module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
