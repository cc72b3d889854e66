// Scan shift through every chain of a placed or routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int EXTRA = 64;
  localparam int CYCLES = LONGEST + EXTRA;

  logic [CLOCKS-1:0] shift_clocks = '1;
  logic [CHAINS-1:0] scan_in_bits;

  `include "bench.svh"

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : clocks
    initial begin
      #(clock_delay(clock));
      forever #(clock_period(clock) / 2.0) shift_clocks[clock] = ~shift_clocks[clock];
    end
  end

  // A pseudo-random sequence for each chain, from its own seed, so that a
  // chain one flop short or long, or joined to another, can't match.
  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];

  int flop_errors [CHAINS];
  int flop_checks = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] lfsr;
      flop_errors[chain] = 0;
      lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'd0);
      end
    end
  end

  // Shift, each chain on its own clock
  // In the cycle before rising edge m the bench drives bit m and samples
  // what edge m-1 left: scan_out then carries bit m - length, and the flop at
  // position i holds bit m - 1 - i.
  int clocks_done = 0;

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : shift
    initial begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge shift_clocks[clock]);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (chain_clock(chain) == clock) begin
            observed[chain][cycle] = scan_out[chain];
            for (int position = 0; position < chain_length(chain) && position < cycle; position++) begin
              flop_checks++;
              if (flop_q[chain_first(chain) + position] !== pattern[chain][cycle - 1 - position]) begin
                flop_errors[chain]++;
                if (flop_errors[chain] <= 3) begin
                  $display("scan_shift: cycle %0d chain %0d position %0d holds %b, expected %b", cycle, chain,
                           position, flop_q[chain_first(chain) + position], pattern[chain][cycle - 1 - position]);
                end
              end
            end
            scan_in_bits[chain] = pattern[chain][cycle];
          end
        end
      end
      @(negedge shift_clocks[clock]);
      clocks_done++;
    end
  end

  initial begin
    wait (clocks_done == CLOCKS);
    check_chains();
  end

  // The measured length is the smallest delay at which scan_out repeats the
  // pattern exactly until the end.
  task automatic check_chains();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      measured = -1;
      for (int delay = 1; delay <= CYCLES - EXTRA / 2 && measured < 0; delay++) begin
        bit match;
        match = 1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          match = observed[chain][cycle] === pattern[chain][cycle - delay];
        end
        if (match) begin
          measured = delay;
        end
      end
      if (measured < 0) begin
        $display("scan_shift: chain %0d length %0d in the report, no match at scan_out, %0d flop mismatches",
                 chain, chain_length(chain), flop_errors[chain]);
      end else begin
        $display("scan_shift: chain %0d length %0d in the report, %0d at scan_out, %0d flop mismatches", chain,
                 chain_length(chain), measured, flop_errors[chain]);
      end
      if (measured != chain_length(chain) || flop_errors[chain] > 0) begin
        failures++;
      end
    end
    if (failures > 0 || flop_checks == 0) begin
      $display("scan_shift: FAIL (%0d of %0d chains)", failures, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS (%0d chains, %0d flops, %0d cycles, %0d flop checks)", CHAINS, FLOPS, CYCLES,
             flop_checks);
    $finish;
  endtask

endmodule
