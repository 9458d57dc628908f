// Scan shift of the block netlist, with the channel partitions' netlists inside
`timescale 1ns / 1ps

module brodnica_alc_scan_tb #(
  parameter int CYCLES = 2000
);

  logic        scan_clk;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Shift mode: functional clocks held low, so every chain must take scan_clk
  // through its level's clock muxes
  brodnica_alc dut (
    .core_clk    (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .fwd0_iq     (24'd0),
    .fwd1_iq     (24'd0),
    .fwd2_iq     (24'd0),
    .fwd3_iq     (24'd0),
    .fwd0_mark   (1'b0),
    .fwd1_mark   (1'b0),
    .fwd2_mark   (1'b0),
    .fwd3_mark   (1'b0),
    .dac0_iq     (),
    .dac1_iq     (),
    .dac2_iq     (),
    .dac3_iq     (),
    .dac0_mark   (),
    .dac1_mark   (),
    .dac2_mark   (),
    .dac3_mark   (),
    .lane_clk0   (1'b0),
    .lane_clk1   (1'b0),
    .lane_clk2   (1'b0),
    .lane_clk3   (1'b0),
    .lane_rst_n0 (1'b1),
    .lane_rst_n1 (1'b1),
    .lane_rst_n2 (1'b1),
    .lane_rst_n3 (1'b1),
    .fb0_iq      (24'd0),
    .fb1_iq      (24'd0),
    .fb2_iq      (24'd0),
    .fb3_iq      (24'd0),
    .fb0_mark    (1'b0),
    .fb1_mark    (1'b0),
    .fb2_mark    (1'b0),
    .fb3_mark    (1'b0)
  );

  scan_flush_check #(
    .CHAINS (20),
    .CYCLES (CYCLES)
  ) u_check (
    .scan_clk (scan_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule
