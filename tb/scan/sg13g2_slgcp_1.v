// Clock gate for netlist simulation, written from the kit's Liberty function
`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // Blocking latch update, so that the gated edge leaves in the same region as
  // the clock and a flop behind the gate never sees data from its own edge.
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
