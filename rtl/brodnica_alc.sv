// Block top: four channel partitions on the down and up chains, the configuration
// unit, the deskew controller and the adaptation engine. Every signal to or from a
// partition passes a register of the top's own, so the top's paths start and end at
// registers.
module brodnica_alc (
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic [23:0] fwd0_iq,
  input  logic [23:0] fwd1_iq,
  input  logic [23:0] fwd2_iq,
  input  logic [23:0] fwd3_iq,
  input  logic        fwd0_mark,
  input  logic        fwd1_mark,
  input  logic        fwd2_mark,
  input  logic        fwd3_mark,
  output logic [27:0] dac0_iq,
  output logic [27:0] dac1_iq,
  output logic [27:0] dac2_iq,
  output logic [27:0] dac3_iq,
  output logic        dac0_mark,
  output logic        dac1_mark,
  output logic        dac2_mark,
  output logic        dac3_mark,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [23:0] fb0_iq,
  input  logic [23:0] fb1_iq,
  input  logic [23:0] fb2_iq,
  input  logic [23:0] fb3_iq,
  input  logic        fb0_mark,
  input  logic        fb1_mark,
  input  logic        fb2_mark,
  input  logic        fb3_mark
);

  logic        clk;
  logic        rst_n;

  // Channel 0 marker slots and the up chain as they leave u_ch0
  logic        slot_valid;
  logic [23:0] slot_word;
  logic        slot_taken;
  logic        up_cap_valid;
  logic        up_cap_mark;
  logic [23:0] up_cap_ref;
  logic [23:0] up_cap_fb;
  logic [7:0]  up_cap_step;
  logic        up_rsp_valid;
  logic [6:0]  up_rsp_tag;
  logic [15:0] up_rsp_data;
  logic [3:0]  dsk_live;
  logic [3:0]  dsk_mark;

  // Input registers
  logic        slot_valid_q;
  logic [23:0] slot_word_q;
  logic        slot_taken_q;
  logic        up_cap_valid_q;
  logic        up_cap_mark_q;
  logic [23:0] up_cap_ref_q;
  logic [23:0] up_cap_fb_q;
  logic [7:0]  up_cap_step_q;
  logic        up_rsp_valid_q;
  logic [6:0]  up_rsp_tag_q;
  logic [15:0] up_rsp_data_q;
  logic [3:0]  dsk_live_q;
  logic [3:0]  dsk_mark_q;

  // Configuration unit, deskew and engine outputs
  logic        cfg_resp_valid;
  logic [27:0] cfg_resp_word;
  logic        cfg_dn_valid;
  logic [1:0]  cfg_dn_op;
  logic [1:0]  cfg_dn_ch;
  logic [9:0]  cfg_dn_addr;
  logic [31:0] cfg_dn_data;
  logic [6:0]  cfg_dn_tag;
  logic        cfg_dn_cap_en;
  logic [1:0]  cfg_dn_cap_ch;
  logic [3:0]  lane_mask;
  logic        acquire;
  logic [15:0] deskew_delay;
  logic [3:0]  deskew_apply;
  logic [3:0]  deskew_aligned;
  logic [3:0]  deskew_out_of_range;
  logic        deskew_acquired;
  logic        deskew_acquiring;
  logic        adapt_enable;
  logic [1:0]  adapt_channel;
  logic [3:0]  adapt_mu;
  logic        adapt_write;
  logic [3:0]  lane_ok;
  logic        cap_en;
  logic [1:0]  cap_ch;
  logic        upd_valid;
  logic [1:0]  upd_ch;
  logic [7:0]  upd_step;
  logic [31:0] upd_data;
  logic        upd_grant;
  logic [1:0]  upd_discard;

  // Output registers
  logic        resp_valid_q;
  logic [27:0] resp_word_q;
  logic        dn_valid_q;
  logic [1:0]  dn_op_q;
  logic [1:0]  dn_ch_q;
  logic [9:0]  dn_addr_q;
  logic [31:0] dn_data_q;
  logic [6:0]  dn_tag_q;
  logic        dn_cap_en_q;
  logic [1:0]  dn_cap_ch_q;
  logic [15:0] dsk_delay_q;
  logic [3:0]  dsk_apply_q;
  logic [3:0]  dsk_aligned_q;

  // Chain links between partitions
  logic        dn1_valid;
  logic [1:0]  dn1_op;
  logic [1:0]  dn1_ch;
  logic [9:0]  dn1_addr;
  logic [31:0] dn1_data;
  logic [6:0]  dn1_tag;
  logic        dn1_cap_en;
  logic [1:0]  dn1_cap_ch;
  logic        up1_cap_valid;
  logic        up1_cap_mark;
  logic [23:0] up1_cap_ref;
  logic [23:0] up1_cap_fb;
  logic [7:0]  up1_cap_step;
  logic        up1_rsp_valid;
  logic [6:0]  up1_rsp_tag;
  logic [15:0] up1_rsp_data;
  logic        dn2_valid;
  logic [1:0]  dn2_op;
  logic [1:0]  dn2_ch;
  logic [9:0]  dn2_addr;
  logic [31:0] dn2_data;
  logic [6:0]  dn2_tag;
  logic        dn2_cap_en;
  logic [1:0]  dn2_cap_ch;
  logic        up2_cap_valid;
  logic        up2_cap_mark;
  logic [23:0] up2_cap_ref;
  logic [23:0] up2_cap_fb;
  logic [7:0]  up2_cap_step;
  logic        up2_rsp_valid;
  logic [6:0]  up2_rsp_tag;
  logic [15:0] up2_rsp_data;
  logic        dn3_valid;
  logic [1:0]  dn3_op;
  logic [1:0]  dn3_ch;
  logic [9:0]  dn3_addr;
  logic [31:0] dn3_data;
  logic [6:0]  dn3_tag;
  logic        dn3_cap_en;
  logic [1:0]  dn3_cap_ch;
  logic        up3_cap_valid;
  logic        up3_cap_mark;
  logic [23:0] up3_cap_ref;
  logic [23:0] up3_cap_fb;
  logic [7:0]  up3_cap_step;
  logic        up3_rsp_valid;
  logic [6:0]  up3_rsp_tag;
  logic [15:0] up3_rsp_data;

  // Core clock and reset of the top
  alc_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  alc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // Partition outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= 1'b0;
      slot_word_q <= '0;
      slot_taken_q <= 1'b0;
      up_cap_valid_q <= 1'b0;
      up_cap_mark_q <= 1'b0;
      up_cap_ref_q <= '0;
      up_cap_fb_q <= '0;
      up_cap_step_q <= '0;
      up_rsp_valid_q <= 1'b0;
      up_rsp_tag_q <= '0;
      up_rsp_data_q <= '0;
      dsk_live_q <= '0;
      dsk_mark_q <= '0;
    end else begin
      slot_valid_q <= slot_valid;
      slot_word_q <= slot_word;
      slot_taken_q <= slot_taken;
      up_cap_valid_q <= up_cap_valid;
      up_cap_mark_q <= up_cap_mark;
      up_cap_ref_q <= up_cap_ref;
      up_cap_fb_q <= up_cap_fb;
      up_cap_step_q <= up_cap_step;
      up_rsp_valid_q <= up_rsp_valid;
      up_rsp_tag_q <= up_rsp_tag;
      up_rsp_data_q <= up_rsp_data;
      dsk_live_q <= dsk_live;
      dsk_mark_q <= dsk_mark;
    end
  end

  // Partition inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid_q <= 1'b0;
      resp_word_q <= '0;
      dn_valid_q <= 1'b0;
      dn_op_q <= '0;
      dn_ch_q <= '0;
      dn_addr_q <= '0;
      dn_data_q <= '0;
      dn_tag_q <= '0;
      dn_cap_en_q <= 1'b0;
      dn_cap_ch_q <= '0;
      dsk_delay_q <= '0;
      dsk_apply_q <= '0;
      dsk_aligned_q <= '0;
    end else begin
      resp_valid_q <= cfg_resp_valid;
      resp_word_q <= cfg_resp_word;
      dn_valid_q <= cfg_dn_valid;
      dn_op_q <= cfg_dn_op;
      dn_ch_q <= cfg_dn_ch;
      dn_addr_q <= cfg_dn_addr;
      dn_data_q <= cfg_dn_data;
      dn_tag_q <= cfg_dn_tag;
      dn_cap_en_q <= cfg_dn_cap_en;
      dn_cap_ch_q <= cfg_dn_cap_ch;
      dsk_delay_q <= deskew_delay;
      dsk_apply_q <= deskew_apply;
      dsk_aligned_q <= deskew_aligned;
    end
  end

  // Configuration
  alc_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid_q),
    .slot_word         (slot_word_q),
    .slot_taken        (slot_taken_q),
    .resp_valid        (cfg_resp_valid),
    .resp_word         (cfg_resp_word),
    .rsp_valid         (up_rsp_valid_q),
    .rsp_tag           (up_rsp_tag_q),
    .rsp_data          (up_rsp_data_q),
    .dn_valid          (cfg_dn_valid),
    .dn_op             (cfg_dn_op),
    .dn_ch             (cfg_dn_ch),
    .dn_addr           (cfg_dn_addr),
    .dn_data           (cfg_dn_data),
    .dn_tag            (cfg_dn_tag),
    .dn_cap_en         (cfg_dn_cap_en),
    .dn_cap_ch         (cfg_dn_cap_ch),
    .lane_mask         (lane_mask),
    .acquire           (acquire),
    .lane_live         (dsk_live_q),
    .lane_aligned      (lane_ok),
    .lane_out_of_range (deskew_out_of_range),
    .acquired          (deskew_acquired),
    .acquiring         (deskew_acquiring),
    .lane_delay        (deskew_delay),
    .adapt_enable      (adapt_enable),
    .adapt_channel     (adapt_channel),
    .adapt_mu          (adapt_mu),
    .adapt_write       (adapt_write),
    .cap_en            (cap_en),
    .cap_ch            (cap_ch),
    .upd_valid         (upd_valid),
    .upd_ch            (upd_ch),
    .upd_step          (upd_step),
    .upd_data          (upd_data),
    .upd_grant         (upd_grant),
    .upd_discard       (upd_discard)
  );

  // Deskew
  alc_deskew u_deskew (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .lane_mask    (lane_mask),
    .acquire      (acquire),
    .live         (dsk_live_q),
    .mark         (dsk_mark_q),
    .delay        (deskew_delay),
    .apply        (deskew_apply),
    .aligned      (deskew_aligned),
    .out_of_range (deskew_out_of_range),
    .acquired     (deskew_acquired),
    .acquiring    (deskew_acquiring)
  );

  // Adaptation
  // The deskew controller clears aligned one cycle after live falls, so DSK_CTRL also reads
  // this masked copy.
  assign lane_ok = dsk_live_q & deskew_aligned;

  alc_adapt u_adapt (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (adapt_enable),
    .channel    (adapt_channel),
    .mu         (adapt_mu),
    .ctrl_write (adapt_write),
    .lane_ok    (lane_ok),
    .cap_valid  (up_cap_valid_q),
    .cap_mark   (up_cap_mark_q),
    .cap_ref    (up_cap_ref_q),
    .cap_fb     (up_cap_fb_q),
    .cap_step   (up_cap_step_q),
    .cap_en     (cap_en),
    .cap_ch     (cap_ch),
    .upd_valid  (upd_valid),
    .upd_ch     (upd_ch),
    .upd_step   (upd_step),
    .upd_data   (upd_data),
    .upd_grant  (upd_grant),
    .discard    (upd_discard)
  );

  // The top's own chains are stitched by scan insertion
  assign scan_out[19:16] = 4'b0000;

  // Channel partitions, down chain north to south, up chain south to north
  alc_channel u_ch0 (
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_n),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .ch_id            (2'd0),
    .slot_valid       (slot_valid),
    .slot_word        (slot_word),
    .slot_taken       (slot_taken),
    .resp_valid       (resp_valid_q),
    .resp_word        (resp_word_q),
    .dn_in_valid      (dn_valid_q),
    .dn_in_op         (dn_op_q),
    .dn_in_ch         (dn_ch_q),
    .dn_in_addr       (dn_addr_q),
    .dn_in_data       (dn_data_q),
    .dn_in_tag        (dn_tag_q),
    .dn_in_cap_en     (dn_cap_en_q),
    .dn_in_cap_ch     (dn_cap_ch_q),
    .dn_out_valid     (dn1_valid),
    .dn_out_op        (dn1_op),
    .dn_out_ch        (dn1_ch),
    .dn_out_addr      (dn1_addr),
    .dn_out_data      (dn1_data),
    .dn_out_tag       (dn1_tag),
    .dn_out_cap_en    (dn1_cap_en),
    .dn_out_cap_ch    (dn1_cap_ch),
    .up_in_cap_valid  (up1_cap_valid),
    .up_in_cap_mark   (up1_cap_mark),
    .up_in_cap_ref    (up1_cap_ref),
    .up_in_cap_fb     (up1_cap_fb),
    .up_in_cap_step   (up1_cap_step),
    .up_in_rsp_valid  (up1_rsp_valid),
    .up_in_rsp_tag    (up1_rsp_tag),
    .up_in_rsp_data   (up1_rsp_data),
    .up_out_cap_valid (up_cap_valid),
    .up_out_cap_mark  (up_cap_mark),
    .up_out_cap_ref   (up_cap_ref),
    .up_out_cap_fb    (up_cap_fb),
    .up_out_cap_step  (up_cap_step),
    .up_out_rsp_valid (up_rsp_valid),
    .up_out_rsp_tag   (up_rsp_tag),
    .up_out_rsp_data  (up_rsp_data),
    .fwd_iq           (fwd0_iq),
    .fwd_mark         (fwd0_mark),
    .dac_iq           (dac0_iq),
    .dac_mark         (dac0_mark),
    .lane_clk         (lane_clk0),
    .lane_rst_n       (lane_rst_n0),
    .fb_iq            (fb0_iq),
    .fb_mark          (fb0_mark),
    .dsk_live         (dsk_live[0]),
    .dsk_mark         (dsk_mark[0]),
    .dsk_delay        (dsk_delay_q[3:0]),
    .dsk_apply        (dsk_apply_q[0]),
    .dsk_aligned      (dsk_aligned_q[0])
  );

  alc_channel u_ch1 (
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_n),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .ch_id            (2'd1),
    .slot_valid       (),
    .slot_word        (),
    .slot_taken       (),
    .resp_valid       (1'b0),
    .resp_word        (28'd0),
    .dn_in_valid      (dn1_valid),
    .dn_in_op         (dn1_op),
    .dn_in_ch         (dn1_ch),
    .dn_in_addr       (dn1_addr),
    .dn_in_data       (dn1_data),
    .dn_in_tag        (dn1_tag),
    .dn_in_cap_en     (dn1_cap_en),
    .dn_in_cap_ch     (dn1_cap_ch),
    .dn_out_valid     (dn2_valid),
    .dn_out_op        (dn2_op),
    .dn_out_ch        (dn2_ch),
    .dn_out_addr      (dn2_addr),
    .dn_out_data      (dn2_data),
    .dn_out_tag       (dn2_tag),
    .dn_out_cap_en    (dn2_cap_en),
    .dn_out_cap_ch    (dn2_cap_ch),
    .up_in_cap_valid  (up2_cap_valid),
    .up_in_cap_mark   (up2_cap_mark),
    .up_in_cap_ref    (up2_cap_ref),
    .up_in_cap_fb     (up2_cap_fb),
    .up_in_cap_step   (up2_cap_step),
    .up_in_rsp_valid  (up2_rsp_valid),
    .up_in_rsp_tag    (up2_rsp_tag),
    .up_in_rsp_data   (up2_rsp_data),
    .up_out_cap_valid (up1_cap_valid),
    .up_out_cap_mark  (up1_cap_mark),
    .up_out_cap_ref   (up1_cap_ref),
    .up_out_cap_fb    (up1_cap_fb),
    .up_out_cap_step  (up1_cap_step),
    .up_out_rsp_valid (up1_rsp_valid),
    .up_out_rsp_tag   (up1_rsp_tag),
    .up_out_rsp_data  (up1_rsp_data),
    .fwd_iq           (fwd1_iq),
    .fwd_mark         (fwd1_mark),
    .dac_iq           (dac1_iq),
    .dac_mark         (dac1_mark),
    .lane_clk         (lane_clk1),
    .lane_rst_n       (lane_rst_n1),
    .fb_iq            (fb1_iq),
    .fb_mark          (fb1_mark),
    .dsk_live         (dsk_live[1]),
    .dsk_mark         (dsk_mark[1]),
    .dsk_delay        (dsk_delay_q[7:4]),
    .dsk_apply        (dsk_apply_q[1]),
    .dsk_aligned      (dsk_aligned_q[1])
  );

  alc_channel u_ch2 (
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_n),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .ch_id            (2'd2),
    .slot_valid       (),
    .slot_word        (),
    .slot_taken       (),
    .resp_valid       (1'b0),
    .resp_word        (28'd0),
    .dn_in_valid      (dn2_valid),
    .dn_in_op         (dn2_op),
    .dn_in_ch         (dn2_ch),
    .dn_in_addr       (dn2_addr),
    .dn_in_data       (dn2_data),
    .dn_in_tag        (dn2_tag),
    .dn_in_cap_en     (dn2_cap_en),
    .dn_in_cap_ch     (dn2_cap_ch),
    .dn_out_valid     (dn3_valid),
    .dn_out_op        (dn3_op),
    .dn_out_ch        (dn3_ch),
    .dn_out_addr      (dn3_addr),
    .dn_out_data      (dn3_data),
    .dn_out_tag       (dn3_tag),
    .dn_out_cap_en    (dn3_cap_en),
    .dn_out_cap_ch    (dn3_cap_ch),
    .up_in_cap_valid  (up3_cap_valid),
    .up_in_cap_mark   (up3_cap_mark),
    .up_in_cap_ref    (up3_cap_ref),
    .up_in_cap_fb     (up3_cap_fb),
    .up_in_cap_step   (up3_cap_step),
    .up_in_rsp_valid  (up3_rsp_valid),
    .up_in_rsp_tag    (up3_rsp_tag),
    .up_in_rsp_data   (up3_rsp_data),
    .up_out_cap_valid (up2_cap_valid),
    .up_out_cap_mark  (up2_cap_mark),
    .up_out_cap_ref   (up2_cap_ref),
    .up_out_cap_fb    (up2_cap_fb),
    .up_out_cap_step  (up2_cap_step),
    .up_out_rsp_valid (up2_rsp_valid),
    .up_out_rsp_tag   (up2_rsp_tag),
    .up_out_rsp_data  (up2_rsp_data),
    .fwd_iq           (fwd2_iq),
    .fwd_mark         (fwd2_mark),
    .dac_iq           (dac2_iq),
    .dac_mark         (dac2_mark),
    .lane_clk         (lane_clk2),
    .lane_rst_n       (lane_rst_n2),
    .fb_iq            (fb2_iq),
    .fb_mark          (fb2_mark),
    .dsk_live         (dsk_live[2]),
    .dsk_mark         (dsk_mark[2]),
    .dsk_delay        (dsk_delay_q[11:8]),
    .dsk_apply        (dsk_apply_q[2]),
    .dsk_aligned      (dsk_aligned_q[2])
  );

  alc_channel u_ch3 (
    .core_clk         (core_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .core_rst_n       (core_rst_n),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .ch_id            (2'd3),
    .slot_valid       (),
    .slot_word        (),
    .slot_taken       (),
    .resp_valid       (1'b0),
    .resp_word        (28'd0),
    .dn_in_valid      (dn3_valid),
    .dn_in_op         (dn3_op),
    .dn_in_ch         (dn3_ch),
    .dn_in_addr       (dn3_addr),
    .dn_in_data       (dn3_data),
    .dn_in_tag        (dn3_tag),
    .dn_in_cap_en     (dn3_cap_en),
    .dn_in_cap_ch     (dn3_cap_ch),
    .dn_out_valid     (),
    .dn_out_op        (),
    .dn_out_ch        (),
    .dn_out_addr      (),
    .dn_out_data      (),
    .dn_out_tag       (),
    .dn_out_cap_en    (),
    .dn_out_cap_ch    (),
    .up_in_cap_valid  (1'b0),
    .up_in_cap_mark   (1'b0),
    .up_in_cap_ref    (24'd0),
    .up_in_cap_fb     (24'd0),
    .up_in_cap_step   (8'd0),
    .up_in_rsp_valid  (1'b0),
    .up_in_rsp_tag    (7'd0),
    .up_in_rsp_data   (16'd0),
    .up_out_cap_valid (up3_cap_valid),
    .up_out_cap_mark  (up3_cap_mark),
    .up_out_cap_ref   (up3_cap_ref),
    .up_out_cap_fb    (up3_cap_fb),
    .up_out_cap_step  (up3_cap_step),
    .up_out_rsp_valid (up3_rsp_valid),
    .up_out_rsp_tag   (up3_rsp_tag),
    .up_out_rsp_data  (up3_rsp_data),
    .fwd_iq           (fwd3_iq),
    .fwd_mark         (fwd3_mark),
    .dac_iq           (dac3_iq),
    .dac_mark         (dac3_mark),
    .lane_clk         (lane_clk3),
    .lane_rst_n       (lane_rst_n3),
    .fb_iq            (fb3_iq),
    .fb_mark          (fb3_mark),
    .dsk_live         (dsk_live[3]),
    .dsk_mark         (dsk_mark[3]),
    .dsk_delay        (dsk_delay_q[15:12]),
    .dsk_apply        (dsk_apply_q[3]),
    .dsk_aligned      (dsk_aligned_q[3])
  );

endmodule
