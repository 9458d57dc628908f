// Channel partition: forward path, delay line, feedback lane, level loop,
// detector, registers and the chain stations.
// The forward path has a fixed latency of 11 cycles from fwd_iq to dac_iq.
// The marker slot rides it as a flag with a zero sample, and at the east edge
// it carries the pending read response or the channel's status word. Aligned
// feedback leaves the lane receiver at the east edge and crosses to the delay
// line in the west through two core registers.
module alc_channel (
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        core_rst_n,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  ch_id,
  output logic        slot_valid,
  output logic [23:0] slot_word,
  output logic        slot_taken,
  input  logic        resp_valid,
  input  logic [27:0] resp_word,
  input  logic        dn_in_valid,
  input  logic [1:0]  dn_in_op,
  input  logic [1:0]  dn_in_ch,
  input  logic [9:0]  dn_in_addr,
  input  logic [31:0] dn_in_data,
  input  logic [6:0]  dn_in_tag,
  input  logic        dn_in_cap_en,
  input  logic [1:0]  dn_in_cap_ch,
  output logic        dn_out_valid,
  output logic [1:0]  dn_out_op,
  output logic [1:0]  dn_out_ch,
  output logic [9:0]  dn_out_addr,
  output logic [31:0] dn_out_data,
  output logic [6:0]  dn_out_tag,
  output logic        dn_out_cap_en,
  output logic [1:0]  dn_out_cap_ch,
  input  logic        up_in_cap_valid,
  input  logic        up_in_cap_mark,
  input  logic [23:0] up_in_cap_ref,
  input  logic [23:0] up_in_cap_fb,
  input  logic [7:0]  up_in_cap_step,
  input  logic        up_in_rsp_valid,
  input  logic [6:0]  up_in_rsp_tag,
  input  logic [15:0] up_in_rsp_data,
  output logic        up_out_cap_valid,
  output logic        up_out_cap_mark,
  output logic [23:0] up_out_cap_ref,
  output logic [23:0] up_out_cap_fb,
  output logic [7:0]  up_out_cap_step,
  output logic        up_out_rsp_valid,
  output logic [6:0]  up_out_rsp_tag,
  output logic [15:0] up_out_rsp_data,
  input  logic [23:0] fwd_iq,
  input  logic        fwd_mark,
  output logic [27:0] dac_iq,
  output logic        dac_mark,
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [23:0] fb_iq,
  input  logic        fb_mark,
  output logic        dsk_live,
  output logic        dsk_mark,
  input  logic [3:0]  dsk_delay,
  input  logic        dsk_apply,
  input  logic        dsk_aligned
);

  logic clk;
  logic lane_clock;
  logic rst_n;

  logic [23:0] in_iq;
  logic        in_mark;
  logic        resp_valid_q;
  logic [27:0] resp_word_q;
  logic [27:0] marker_word;
  logic        started;
  logic        marker_load;
  logic        marker_clk;

  logic        gain_next_mark;
  logic [27:0] gain_iq;
  logic        gain_mark;
  logic [7:0]  gain_out_step;
  logic [27:0] east_iq;
  logic        east_mark;
  logic [27:0] cubic_iq;
  logic        cubic_mark;

  logic [3:0]  dsk_delay_q;
  logic        dsk_apply_q;
  logic        dsk_aligned_q;
  logic        lane_live;
  logic        lane_aligned;
  logic        rd_valid;
  logic        rd_mark;
  logic [23:0] rd_iq;
  logic        lane_error;
  logic        fb_usable;
  logic        fb_mark_q;
  logic [23:0] fb_iq_q;

  logic        pair_valid;
  logic        pair_mark;
  logic [23:0] pair_ref;
  logic [23:0] pair_fb;
  logic [7:0]  pair_step;
  logic        capture_select;
  logic [7:0]  loop_delay;
  logic        delay_fault;

  logic        loop_enable;
  logic        manual;
  logic        det_enable;
  logic        cancel_enable;
  logic [7:0]  gain_step;
  logic [7:0]  step_min;
  logic [7:0]  step_max;
  logic [15:0] setpoint;
  logic [15:0] loop_thresh;
  logic [7:0]  loop_offset;
  logic [15:0] det_thresh;
  logic        integ_clear;
  logic        clear_busy;
  logic        step_load;
  logic [7:0]  step_next;
  logic [15:0] frame_power;
  logic        loop_frozen;
  logic        det_done;
  logic        det_frozen;
  logic [16*alc_pkg::DETECTOR_BINS-1:0] bin_power;

  logic        table_en;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  // Clocks and core reset
  alc_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  alc_clock_mux u_lane_clock_mux (
    .clk_func  (lane_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clock)
  );

  alc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  // Scan insertion connects the chains
  assign scan_out = '0;

  // Stage 1 input registers, with the response offered for this frame. The
  // marker slot's word goes to slot_word, and the sample path takes a zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_iq <= '0;
      in_mark <= 1'b0;
      slot_word <= '0;
      resp_valid_q <= 1'b0;
      resp_word_q <= '0;
    end else begin
      in_iq <= fwd_mark ? 24'd0 : fwd_iq;
      in_mark <= fwd_mark;
      if (fwd_mark) begin
        slot_word <= fwd_iq;
      end
      resp_valid_q <= resp_valid;
      resp_word_q <= resp_word;
    end
  end

  // Marker slot flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_taken <= 1'b0;
    end else begin
      slot_valid <= in_mark;
      slot_taken <= in_mark && resp_valid_q;
    end
  end

  // Output marker word, clocked at the marker only. The gate is also open until
  // the first edge after a reset, because a reset that is already low when a
  // simulation starts has no falling edge and takes effect only on a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign marker_load = in_mark || !started;

  alc_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_load),
    .test_enable (scan_en),
    .gclk        (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_word <= '0;
    end else if (resp_valid_q) begin
      marker_word <= resp_word_q;
    end else begin
      marker_word <= {4'd0, gain_step, 11'd0, delay_fault, clear_busy, loop_frozen, lane_aligned, lane_live};
    end
  end

  // Stages 2 and 3
  alc_gain u_gain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_iq      (in_iq),
    .in_mark    (in_mark),
    .step       (gain_step),
    .next_mark  (gain_next_mark),
    .out_iq     (gain_iq),
    .out_mark   (gain_mark),
    .out_step   (gain_out_step)
  );

  // Stage 4 transport toward the canceller
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_iq <= '0;
      east_mark <= 1'b0;
    end else begin
      east_iq <= gain_iq;
      east_mark <= gain_mark;
    end
  end

  // Stages 5 to 10
  alc_cubic u_cubic (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_iq       (east_iq),
    .in_mark     (east_mark),
    .step        (gain_out_step),
    .enable      (cancel_enable),
    .clear_busy  (clear_busy),
    .table_en    (table_en),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_rdata (table_rdata),
    .out_iq      (cubic_iq),
    .out_mark    (cubic_mark)
  );

  // Stage 11 output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_iq <= '0;
      dac_mark <= 1'b0;
    end else begin
      dac_iq <= cubic_mark ? marker_word : cubic_iq;
      dac_mark <= cubic_mark;
    end
  end

  // Deskew inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsk_delay_q <= '0;
      dsk_apply_q <= 1'b0;
      dsk_aligned_q <= 1'b0;
    end else begin
      dsk_delay_q <= dsk_delay;
      dsk_apply_q <= dsk_apply;
      dsk_aligned_q <= dsk_aligned;
    end
  end

  alc_lane_rx u_lane_rx (
    .lane_clk   (lane_clock),
    .core_clk   (clk),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .lane_rst_n (lane_rst_n),
    .core_rst_n (core_rst_n),
    .rst_n      (rst_n),
    .fb_iq      (fb_iq),
    .fb_mark    (fb_mark),
    .delay      (dsk_delay_q),
    .apply      (dsk_apply_q),
    .live       (lane_live),
    .rd_valid   (rd_valid),
    .rd_mark    (rd_mark),
    .rd_iq      (rd_iq),
    .error      (lane_error)
  );

  // Reported alignment
  // The top's aligned bit falls five registers after live, so it is masked with the local
  // live bit to keep a lane that is not live from reading aligned.
  assign lane_aligned = dsk_aligned_q & lane_live;

  // Deskew outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsk_live <= 1'b0;
      dsk_mark <= 1'b0;
    end else begin
      dsk_live <= lane_live;
      dsk_mark <= rd_valid && rd_mark;
    end
  end

  // Feedback transport, first of two stages westward
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_usable <= 1'b0;
      fb_mark_q <= 1'b0;
      fb_iq_q <= '0;
    end else begin
      fb_usable <= rd_valid && lane_live && dsk_aligned_q;
      fb_mark_q <= rd_valid && rd_mark;
      fb_iq_q <= rd_iq;
    end
  end

  alc_delay_line u_delay_line (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ref_iq        ({gain_iq[27:16], gain_iq[13:2]}),
    .ref_step      (gain_out_step),
    .ref_next_mark (gain_next_mark),
    .rx_valid      (rd_valid),
    .rx_mark       (rd_mark),
    .fb_usable     (fb_usable),
    .fb_mark       (fb_mark_q),
    .fb_iq         (fb_iq_q),
    .loop_offset   (loop_offset),
    .read_enable   (capture_select),
    .pair_valid    (pair_valid),
    .pair_mark     (pair_mark),
    .pair_ref      (pair_ref),
    .pair_fb       (pair_fb),
    .pair_step     (pair_step),
    .loop_delay    (loop_delay),
    .delay_fault   (delay_fault)
  );

  alc_subband #(
    .BINS (alc_pkg::DETECTOR_BINS)
  ) u_subband (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (det_enable),
    .threshold (det_thresh),
    .in_valid  (fb_usable),
    .in_mark   (fb_mark_q),
    .in_iq     (fb_iq_q),
    .done      (det_done),
    .frozen    (det_frozen),
    .bin_power (bin_power)
  );

  alc_level_loop u_level_loop (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (fb_usable),
    .in_mark     (fb_mark_q),
    .in_iq       (fb_iq_q),
    .loop_enable (loop_enable),
    .manual      (manual),
    .det_enable  (det_enable),
    .det_done    (det_done),
    .det_frozen  (det_frozen),
    .setpoint    (setpoint),
    .threshold   (loop_thresh),
    .step_min    (step_min),
    .step_max    (step_max),
    .step        (gain_step),
    .integ_clear (integ_clear),
    .step_load   (step_load),
    .step_next   (step_next),
    .power_valid (),
    .frame_power (frame_power),
    .frozen      (loop_frozen)
  );

  alc_channel_regs #(
    .BINS (alc_pkg::DETECTOR_BINS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ch_id            (ch_id),
    .dn_in_valid      (dn_in_valid),
    .dn_in_op         (dn_in_op),
    .dn_in_ch         (dn_in_ch),
    .dn_in_addr       (dn_in_addr),
    .dn_in_data       (dn_in_data),
    .dn_in_tag        (dn_in_tag),
    .dn_in_cap_en     (dn_in_cap_en),
    .dn_in_cap_ch     (dn_in_cap_ch),
    .dn_out_valid     (dn_out_valid),
    .dn_out_op        (dn_out_op),
    .dn_out_ch        (dn_out_ch),
    .dn_out_addr      (dn_out_addr),
    .dn_out_data      (dn_out_data),
    .dn_out_tag       (dn_out_tag),
    .dn_out_cap_en    (dn_out_cap_en),
    .dn_out_cap_ch    (dn_out_cap_ch),
    .up_in_cap_valid  (up_in_cap_valid),
    .up_in_cap_mark   (up_in_cap_mark),
    .up_in_cap_ref    (up_in_cap_ref),
    .up_in_cap_fb     (up_in_cap_fb),
    .up_in_cap_step   (up_in_cap_step),
    .up_in_rsp_valid  (up_in_rsp_valid),
    .up_in_rsp_tag    (up_in_rsp_tag),
    .up_in_rsp_data   (up_in_rsp_data),
    .up_out_cap_valid (up_out_cap_valid),
    .up_out_cap_mark  (up_out_cap_mark),
    .up_out_cap_ref   (up_out_cap_ref),
    .up_out_cap_fb    (up_out_cap_fb),
    .up_out_cap_step  (up_out_cap_step),
    .up_out_rsp_valid (up_out_rsp_valid),
    .up_out_rsp_tag   (up_out_rsp_tag),
    .up_out_rsp_data  (up_out_rsp_data),
    .pair_valid       (pair_valid),
    .pair_mark        (pair_mark),
    .pair_ref         (pair_ref),
    .pair_fb          (pair_fb),
    .pair_step        (pair_step),
    .capture_select   (capture_select),
    .loop_enable      (loop_enable),
    .manual           (manual),
    .det_enable       (det_enable),
    .cancel_enable    (cancel_enable),
    .gain_step        (gain_step),
    .step_min         (step_min),
    .step_max         (step_max),
    .setpoint         (setpoint),
    .loop_thresh      (loop_thresh),
    .loop_offset      (loop_offset),
    .det_thresh       (det_thresh),
    .integ_clear      (integ_clear),
    .clear_busy       (clear_busy),
    .step_load        (step_load),
    .step_next        (step_next),
    .frame_power      (frame_power),
    .bin_power        (bin_power),
    .loop_delay       (loop_delay),
    .delay_fault      (delay_fault),
    .lane_live        (lane_live),
    .lane_aligned     (lane_aligned),
    .loop_frozen      (loop_frozen),
    .lane_error       (lane_error),
    .table_en         (table_en),
    .table_we         (table_we),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_rdata      (table_rdata)
  );

endmodule
