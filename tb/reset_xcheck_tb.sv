// Four-state run of the block RTL through a reset with every clock running
`timescale 1ns / 1ps

module reset_xcheck_tb #(
  parameter int RESET_CYCLES = 16,
  parameter int RUN_CYCLES = 1200
);

  // Clocks
  logic       core_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic [3:0] lane_clk = '0;

  always #3.75 core_clk = ~core_clk;
  always #20.0 scan_clk = ~scan_clk;

  // Lane clocks at the core rate with their own phases
  initial begin
    #0.9;
    forever #3.75 lane_clk[0] = ~lane_clk[0];
  end

  initial begin
    #2.6;
    forever #3.75 lane_clk[1] = ~lane_clk[1];
  end

  initial begin
    #4.4;
    forever #3.75 lane_clk[2] = ~lane_clk[2];
  end

  initial begin
    #6.1;
    forever #3.75 lane_clk[3] = ~lane_clk[3];
  end

  // Resets asserted from time zero and released between clock edges
  logic       core_rst_n = 1'b0;
  logic [3:0] lane_rst_n = '0;

  initial begin
    #(RESET_CYCLES * 7.5 + 2.0);
    core_rst_n = 1'b1;
    lane_rst_n = '1;
  end

  // Forward streams: a sample pattern with a marker every 256 cycles and idle
  // words in the marker slot
  logic [23:0] fwd_iq [4];
  logic [3:0]  fwd_mark;
  int          fwd_slot = 0;

  always @(negedge core_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      fwd_mark[channel] = fwd_slot % 256 == 0;
      fwd_iq[channel] = fwd_mark[channel] ? 24'd0 : 24'((fwd_slot * 37 + channel * 501) * 4099);
    end
    fwd_slot++;
  end

  // Feedback lanes: each marker a few samples later than the last lane's
  logic [23:0] fb_iq [4];
  logic [3:0]  fb_mark;
  int          fb_slot [4] = '{0, 254, 253, 251};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(negedge lane_clk[lane]) begin
      fb_mark[lane] = fb_slot[lane] % 256 == 0;
      fb_iq[lane] = 24'((fb_slot[lane] * 53 + lane * 307) * 2053);
      fb_slot[lane]++;
    end
  end

  // Outputs
  logic [27:0] dac_iq [4];
  logic [3:0]  dac_mark;
  logic [19:0] scan_out;

  brodnica_alc dut (
    .core_clk    (core_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out),
    .fwd0_iq     (fwd_iq[0]),
    .fwd1_iq     (fwd_iq[1]),
    .fwd2_iq     (fwd_iq[2]),
    .fwd3_iq     (fwd_iq[3]),
    .fwd0_mark   (fwd_mark[0]),
    .fwd1_mark   (fwd_mark[1]),
    .fwd2_mark   (fwd_mark[2]),
    .fwd3_mark   (fwd_mark[3]),
    .dac0_iq     (dac_iq[0]),
    .dac1_iq     (dac_iq[1]),
    .dac2_iq     (dac_iq[2]),
    .dac3_iq     (dac_iq[3]),
    .dac0_mark   (dac_mark[0]),
    .dac1_mark   (dac_mark[1]),
    .dac2_mark   (dac_mark[2]),
    .dac3_mark   (dac_mark[3]),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .fb0_iq      (fb_iq[0]),
    .fb1_iq      (fb_iq[1]),
    .fb2_iq      (fb_iq[2]),
    .fb3_iq      (fb_iq[3]),
    .fb0_mark    (fb_mark[0]),
    .fb1_mark    (fb_mark[1]),
    .fb2_mark    (fb_mark[2]),
    .fb3_mark    (fb_mark[3])
  );

  // Every output port checked in the middle of each core cycle after release
  localparam int PORTS = 9;

  string       port_name [PORTS] = '{"dac0_iq", "dac1_iq", "dac2_iq", "dac3_iq",
                                     "dac0_mark", "dac1_mark", "dac2_mark", "dac3_mark", "scan_out"};
  logic [27:0] port_value [PORTS];
  int          unknown [PORTS];
  int          first [PORTS];

  // Activity, so that a stopped clock cannot pass as a clean run
  int          marks [4];
  int          changes [4];
  logic [27:0] last_iq [4];

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      port_value[channel] = dac_iq[channel];
      port_value[4 + channel] = 28'(dac_mark[channel]);
    end
    port_value[8] = 28'(scan_out);
  end

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      unknown[port] = 0;
      first[port] = -1;
    end
    for (int channel = 0; channel < 4; channel++) begin
      marks[channel] = 0;
      changes[channel] = 0;
      last_iq[channel] = dac_iq[channel];
    end

    wait (core_rst_n);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(port_value[port])) begin
          if (first[port] < 0) begin
            first[port] = cycle;
            $display("X at cycle %0d after release: %s = %h", cycle, port_name[port], port_value[port]);
          end
          unknown[port]++;
        end
      end
      for (int channel = 0; channel < 4; channel++) begin
        marks[channel] += dac_mark[channel] === 1'b1;
        changes[channel] += dac_iq[channel] !== last_iq[channel];
        last_iq[channel] = dac_iq[channel];
      end
    end

    for (int port = 0; port < PORTS; port++)
      $display("OUTPUT %s unknown %0d first %0d", port_name[port], unknown[port], first[port]);
    for (int channel = 0; channel < 4; channel++)
      $display("ACTIVITY dac%0d marks %0d changes %0d", channel, marks[channel], changes[channel]);
    $display("RESET XCHECK DONE %0d cycles", RUN_CYCLES);
    $finish;
  end

endmodule
