// Scan shift through every chain at once, checked at each scan output
`timescale 1ns / 1ps

module scan_flush #(
  parameter int PORTS = 6
) (
  output logic             clk = 1'b0,
  output logic [PORTS-1:0] scan_in = '0,
  input  logic [PORTS-1:0] scan_out
);

  import scan_chain_pkg::*;

  localparam int EXTRA_CYCLES = 64;
  localparam int REPORTED_ERRORS = 3;

  // Shifts a random stream into every chain for the longest chain plus EXTRA_CYCLES clk
  // cycles of 10 ns. From its own length on, each scan_out must show its input
  // stream delayed by that length, inverted where the chain inverts.
  task automatic run(chain_t chains[$], int unsigned seed, output bit passed);
    int               owner[PORTS];
    int               longest;
    int               cycles;
    int unsigned      state;
    logic [PORTS-1:0] stream[];
    int               checked[];
    int               wrong[];
    int               unknown[];
    logic             expected;
    logic             actual;
    chain_t           chain;

    // Every port in exactly one chain
    foreach (owner[port]) begin
      owner[port] = -1;
    end
    foreach (chains[c]) begin
      if (chains[c].port < 0 || chains[c].port >= PORTS || owner[chains[c].port] >= 0) begin
        $fatal(1, "SCAN: chain %s.%0d on port %0d, which is out of range or taken",
               chains[c].level, chains[c].index, chains[c].port);
      end
      owner[chains[c].port] = c;
      if (chains[c].length > longest) begin
        longest = chains[c].length;
      end
    end
    foreach (owner[port]) begin
      if (owner[port] < 0) begin
        $fatal(1, "SCAN: no chain on port %0d", port);
      end
    end

    // Stream, one xorshift step a bit
    cycles = longest + EXTRA_CYCLES;
    stream = new[cycles + 1];
    state = seed == 0 ? 32'h2545f491 : seed;
    foreach (stream[cycle]) begin
      for (int port = 0; port < PORTS; port++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[cycle][port] = state[31];
      end
    end
    checked = new[chains.size()];
    wrong = new[chains.size()];
    unknown = new[chains.size()];

    // Shift
    // Inputs change and outputs are sampled 1 ns after the falling edge, once the lockup
    // latches, which are open while clk is low, have settled.
    $display("SCAN: %0d chains, longest %0d, %0d cycles", chains.size(), longest, cycles);
    scan_in = stream[0];
    #5;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #1;
      foreach (chains[c]) begin
        chain = chains[c];
        if (cycle < chain.length) begin
          continue;
        end
        expected = stream[cycle - chain.length][chain.port] ^ chain.inverted;
        actual = scan_out[chain.port];
        checked[c]++;
        if (actual !== expected) begin
          if ($isunknown(actual)) begin
            unknown[c]++;
          end else begin
            wrong[c]++;
          end
          if (wrong[c] + unknown[c] <= REPORTED_ERRORS) begin
            $display("SCAN: chain %s.%0d scan_out[%0d] at cycle %0d is %b, expected %b",
                     chain.level, chain.index, chain.port, cycle, actual, expected);
          end
        end
      end
      scan_in = stream[cycle];
      #4;
    end

    // Results
    passed = 1'b1;
    foreach (chains[c]) begin
      chain = chains[c];
      $display("SCAN CHAIN %s.%0d port %0d length %0d lockups %0d inverted %0d checked %0d wrong %0d unknown %0d",
               chain.level, chain.index, chain.port, chain.length, chain.lockups,
               chain.inverted, checked[c], wrong[c], unknown[c]);
      if (checked[c] < EXTRA_CYCLES || wrong[c] != 0 || unknown[c] != 0) begin
        passed = 1'b0;
      end
    end
  endtask

endmodule
