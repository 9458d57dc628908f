// Shift pattern and length measurement for every chain of one level
`timescale 1ns / 1ps

module scan_flush_check #(
  parameter int CHAINS = 4,
  parameter int CYCLES = 2000
) (
  output logic              scan_clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  // Pattern: a single 1, the chain index, then 0011 repeated
  localparam int HEADER = 17;
  localparam int WINDOW = 64;

  function automatic logic pattern(input int chain, input int cycle);
    if (cycle == 4)
      return 1'b1;
    if (cycle >= 9 && cycle < 14)
      return chain[13 - cycle];
    if (cycle < HEADER)
      return 1'b0;
    return ((cycle - HEADER) % 4) >= 2;
  endfunction

  logic [CHAINS-1:0] seen [0:CYCLES-1];

  int length;
  int unknown;
  bit match;

  initial begin
    scan_clk = 1'b0;
    scan_in = '0;

    // 25 MHz shift clock, scan_in driven and scan_out sampled while it is low
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #10;
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #10 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end

    // Shortest delay over which scan_out repeats scan_in to the end of the run
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      for (int delay = 1; delay + HEADER + WINDOW <= CYCLES && length == 0; delay++) begin
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++)
          match = seen[cycle][chain] === pattern(chain, cycle - delay);
        if (match)
          length = delay;
      end

      unknown = 0;
      for (int cycle = CYCLES - WINDOW; cycle < CYCLES; cycle++)
        if ($isunknown(seen[cycle][chain]))
          unknown++;

      if (length > 0)
        $display("CHAIN %0d LENGTH %0d", chain, length);
      else
        $display("CHAIN %0d LENGTH none, %0d unknown of the last %0d scan_out bits", chain, unknown, WINDOW);
    end
    $display("SCAN FLUSH DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
