// Scan shift of the channel partition's netlist
`timescale 1ns / 1ps

module alc_channel_scan_tb #(
  parameter int CYCLES = 2000
);

  logic       scan_clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift mode: functional clocks held low, so every chain must take scan_clk
  // through its level's clock muxes
  alc_channel dut (
    .core_clk        (1'b0),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .core_rst_n      (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ch_id           (2'd0),
    .slot_valid      (),
    .slot_word       (),
    .slot_taken      (),
    .resp_valid      (1'b0),
    .resp_word       (28'd0),
    .dn_in_valid     (1'b0),
    .dn_in_op        (2'd0),
    .dn_in_ch        (2'd0),
    .dn_in_addr      (10'd0),
    .dn_in_data      (32'd0),
    .dn_in_tag       (7'd0),
    .dn_in_cap_en    (1'b0),
    .dn_in_cap_ch    (2'd0),
    .dn_out_valid    (),
    .dn_out_op       (),
    .dn_out_ch       (),
    .dn_out_addr     (),
    .dn_out_data     (),
    .dn_out_tag      (),
    .dn_out_cap_en   (),
    .dn_out_cap_ch   (),
    .up_in_cap_valid (1'b0),
    .up_in_cap_mark  (1'b0),
    .up_in_cap_ref   (24'd0),
    .up_in_cap_fb    (24'd0),
    .up_in_cap_step  (8'd0),
    .up_in_rsp_valid (1'b0),
    .up_in_rsp_tag   (7'd0),
    .up_in_rsp_data  (16'd0),
    .up_out_cap_valid(),
    .up_out_cap_mark (),
    .up_out_cap_ref  (),
    .up_out_cap_fb   (),
    .up_out_cap_step (),
    .up_out_rsp_valid(),
    .up_out_rsp_tag  (),
    .up_out_rsp_data (),
    .fwd_iq          (24'd0),
    .fwd_mark        (1'b0),
    .dac_iq          (),
    .dac_mark        (),
    .lane_clk        (1'b0),
    .lane_rst_n      (1'b1),
    .fb_iq           (24'd0),
    .fb_mark         (1'b0),
    .dsk_live        (),
    .dsk_mark        (),
    .dsk_delay       (4'd0),
    .dsk_apply       (1'b0),
    .dsk_aligned     (1'b0)
  );

  scan_flush_check #(
    .CHAINS (4),
    .CYCLES (CYCLES)
  ) u_check (
    .scan_clk (scan_clk),
    .scan_out (scan_out),
    .scan_in  (scan_in)
  );

endmodule
