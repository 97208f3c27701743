// Scan shift through every chain of a routed netlist

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CHAINS, CHAIN_LENGTHS, CHAIN_INVERTS and CHAIN_ON_SENS_CLK
  `include "scan_chains.svh"

  localparam real CLK_PERIOD_NS = 5.0;
  localparam real SENS_CLK_PERIOD_NS = 20.0;
  localparam int FLUSH_MARGIN = 16;
  localparam int PATTERN_MARGIN = 64;
  localparam int MAX_FLOPS = 1200;

  function automatic int chain_length(int chain);
    return int'(CHAIN_LENGTHS[16*chain +: 16]);
  endfunction

  function automatic int longest_on(bit on_sens_clk);
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_ON_SENS_CLK[chain] == on_sens_clk && chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    return longest;
  endfunction

  localparam int MAX_CYCLES = 3 * MAX_FLOPS + 2 * FLUSH_MARGIN + PATTERN_MARGIN;

  // Clocks of the shift mode
  logic clk = 1'b0;
  logic sens_clk = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = !clk;
  always #(SENS_CLK_PERIOD_NS / 2) sens_clk = !sens_clk;

  // Shift enabled and both resets inactive from time 0
  logic scan_en = 1'b1;
  logic rst_n = 1'b1;
  logic sens_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_SHIFT_DUT dut (
    .clk(clk),
    .sens_clk(sens_clk),
    .rst_n(rst_n),
    .sens_rst_n(sens_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bits driven and seen, one entry for each shift cycle of a chain
  bit   shifted_in [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];
  int   shifts [CHAINS];
  int   chain_seed [CHAINS];
  int   seed = 1;
  int   failed = 0;

  // Every chain of one clock shifts together: a 0011 flush, a random
  // pattern, then zeros until the pattern has left the longest chain. The
  // output is sampled and the next input driven at the falling edge.
  task automatic shift(bit on_sens_clk);
    int longest;
    int flush;
    int pattern_end;
    int cycles;
    int state;
    bit value;

    longest = longest_on(on_sens_clk);
    if (longest == 0) begin
      return;
    end
    flush = longest + FLUSH_MARGIN;
    pattern_end = flush + longest + PATTERN_MARGIN;
    cycles = pattern_end + longest + FLUSH_MARGIN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (on_sens_clk) begin
        @(negedge sens_clk);
      end else begin
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_SENS_CLK[chain] == on_sens_clk) begin
          if (cycle < flush) begin
            value = cycle[1];
          end else if (cycle < pattern_end) begin
            state = chain_seed[chain];
            value = $random(state) & 1;
            chain_seed[chain] = state;
          end else begin
            value = 1'b0;
          end
          shifted_out[chain][cycle] = scan_out[chain];
          shifted_in[chain][cycle] = value;
          shifts[chain] = cycle + 1;
          scan_in[chain] = value;
        end
      end
    end
  endtask

  // Output bits that differ from the input bits of one chain length earlier
  function automatic int differences(int chain, int length, bit inverts, bit stop_at_first);
    int count = 0;
    for (int cycle = length; cycle < shifts[chain]; cycle++) begin
      if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length] ^ inverts)) begin
        count++;
        if (stop_at_first) begin
          return count;
        end
      end
    end
    return count;
  endfunction

  function automatic int first_difference(int chain, int length, bit inverts);
    for (int cycle = length; cycle < shifts[chain]; cycle++) begin
      if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length] ^ inverts)) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  function automatic int unknown_bits(int chain);
    int count = 0;
    for (int cycle = chain_length(chain); cycle < shifts[chain]; cycle++) begin
      if ($isunknown(shifted_out[chain][cycle])) begin
        count++;
      end
    end
    return count;
  endfunction

  // The length and polarity that the output does show, for a failing chain
  function automatic string measured(int chain);
    int search_limit = longest_on(CHAIN_ON_SENS_CLK[chain]) + FLUSH_MARGIN;
    for (int length = 0; length <= search_limit; length++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        if (differences(chain, length, inverts[0], 1'b1) == 0) begin
          return $sformatf("output shifts through %0d flops, %s", length,
                           inverts ? "inverting" : "non-inverting");
        end
      end
    end
    return $sformatf("output matches no chain of 0 to %0d flops", search_limit);
  endfunction

  // One line for each chain
  function automatic void check(int chain);
    int length;
    int wrong;
    string name;

    length = chain_length(chain);
    wrong = differences(chain, length, CHAIN_INVERTS[chain], 1'b0);
    name = $sformatf("chain %2d %s %4d flops %s", chain, CHAIN_ON_SENS_CLK[chain] ? "sens_clk" : "clk     ",
                     length, CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting");
    if (wrong == 0) begin
      $display("%s PASS %0d bits", name, shifts[chain] - length);
    end else begin
      failed++;
      $display("%s FAIL %0d of %0d bits differ, first at shift %0d, %0d unknown; %s", name, wrong,
               shifts[chain] - length, first_difference(chain, length, CHAIN_INVERTS[chain]),
               unknown_bits(chain), measured(chain));
    end
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_seed[chain] = seed * 1000 + chain;
      shifts[chain] = 0;
      if (chain_length(chain) < 1 || chain_length(chain) > MAX_FLOPS) begin
        $fatal(1, "chain %0d has %0d flops, outside 1 to %0d", chain, chain_length(chain), MAX_FLOPS);
      end
    end
    $display("scan shift of %0d chains, clk %.1f ns, sens_clk %.1f ns, seed %0d",
             CHAINS, CLK_PERIOD_NS, SENS_CLK_PERIOD_NS, seed);

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      check(chain);
    end

    $display("shift ended at %.1f ns", $realtime);
    if (failed == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "%0d of %0d scan chains failed", failed, CHAINS);
  end

endmodule
