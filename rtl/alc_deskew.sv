// Deskew controller for the four feedback lanes.
// An acquisition waits until every lane in the mask is live, records where each masked
// marker would arrive with no read delay, and puts the reference one cycle after the latest
// of them. Each lane then gets the total read delay that lands its marker on the reference.
// Afterwards the reference repeats every 256 cycles, and a lane that becomes live is joined
// to it at its next marker if a delay of 0 to 8 reaches it. The acquisition and join
// registers are clocked only during an acquisition and in cycles with a lane marker.
module alc_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  lane_mask,
  input  logic        acquire,
  input  logic [3:0]  live,
  input  logic [3:0]  mark,
  output logic [15:0] delay,
  output logic [3:0]  apply,
  output logic [3:0]  aligned,
  output logic [3:0]  out_of_range,
  output logic        acquired,
  output logic        acquiring
);

  localparam int LANES = 4;
  localparam logic [3:0] MAX_DELAY = 4'(alc_pkg::MAX_READ_DELAY);

  typedef enum logic [2:0] {
    START,
    WAIT_LIVE,
    RECORD,
    OFFSET,
    LATEST,
    DELAYS,
    COMMIT,
    DONE
  } state_t;

  state_t state_q;

  // Frame phase and reference
  logic [7:0] phase_q;
  logic [7:0] reference_q;
  logic       have_reference_q;
  logic       at_reference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 1'b1;
    end
  end

  assign at_reference = have_reference_q & (phase_q == reference_q);

  // Acquisition
  logic [3:0]              mask_q;
  logic [3:0]              seen_q;
  logic [7:0]              base_q;
  logic [7:0]              marker_q [LANES];
  logic signed [7:0]       offset_q [LANES];
  logic signed [7:0]       latest_q;
  logic [3:0]              new_delay_q [LANES];
  logic [3:0]              too_far_q;
  logic [3:0]              masked_live;
  logic                    all_live;
  logic [3:0]              new_marks;
  logic signed [7:0]       latest_low;
  logic signed [7:0]       latest_high;
  logic signed [7:0]       candidate [LANES];

  assign masked_live = mask_q & live;
  assign all_live = (mask_q != 4'd0) && (masked_live == mask_q);
  assign new_marks = mask_q & live & mark & ~seen_q;

  // Lanes outside the mask count as the lowest offset, so they never set the reference
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      candidate[k] = mask_q[k] ? offset_q[k] : 8'sh80;
    end
    latest_low = (candidate[1] > candidate[0]) ? candidate[1] : candidate[0];
    latest_high = (candidate[3] > candidate[2]) ? candidate[3] : candidate[2];
  end

  // Lane state
  logic [3:0] delay_q [LANES];
  logic [3:0] joined_q;
  logic [3:0] tried_q;
  logic [3:0] out_of_range_q;
  logic [3:0] aligned_q;
  logic [3:0] apply_q;
  logic [3:0] join_pending_q;
  logic [7:0] join_delay_q [LANES];
  logic       acquired_q;

  // Clock gate of the acquisition and join registers. Each of them loads only in a state
  // other than DONE, or in DONE at a lane's marker. The gate is also open until the first
  // edge after a reset, because a reset that is already low when a simulation starts has no
  // falling edge and takes effect only on a clock edge.
  logic       started;
  logic       record_load;
  logic       gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  assign record_load = (state_q != DONE) || (mark != 4'd0) || !started;

  alc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mask_q <= '0;
      seen_q <= '0;
      base_q <= '0;
      latest_q <= '0;
      too_far_q <= '0;
      reference_q <= '0;
      for (int k = 0; k < LANES; k++) begin
        marker_q[k] <= '0;
        offset_q[k] <= '0;
        new_delay_q[k] <= '0;
        join_delay_q[k] <= '0;
      end
    end else begin
      case (state_q)
        START: begin
          mask_q <= lane_mask;
        end

        WAIT_LIVE: begin
          seen_q <= '0;
        end

        RECORD: begin
          if (all_live) begin
            if (seen_q == 4'd0 && new_marks != 4'd0) begin
              base_q <= phase_q;
            end
            for (int k = 0; k < LANES; k++) begin
              if (new_marks[k]) begin
                marker_q[k] <= phase_q;
              end
            end
            seen_q <= seen_q | new_marks;
          end
        end

        OFFSET: begin
          for (int k = 0; k < LANES; k++) begin
            offset_q[k] <= marker_q[k] - 8'(delay_q[k]) - base_q;
          end
        end

        LATEST: begin
          latest_q <= (latest_high > latest_low) ? latest_high : latest_low;
        end

        DELAYS: begin
          for (int k = 0; k < LANES; k++) begin
            new_delay_q[k] <= 4'(latest_q - offset_q[k] + 8'sd1);
            too_far_q[k] <= mask_q[k] & ($signed(9'(latest_q)) - $signed(9'(offset_q[k])) >= $signed(9'(MAX_DELAY)));
          end
        end

        COMMIT: begin
          if (too_far_q == 4'd0) begin
            reference_q <= base_q + 8'(latest_q) + 8'd1;
          end
        end

        DONE: begin
          for (int k = 0; k < LANES; k++) begin
            if (live[k] && mark[k] && !joined_q[k] && !tried_q[k] && !join_pending_q[k]) begin
              join_delay_q[k] <= reference_q - phase_q + 8'(delay_q[k]);
            end
          end
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= START;
      have_reference_q <= 1'b0;
      acquired_q <= 1'b0;
      joined_q <= '0;
      tried_q <= '0;
      out_of_range_q <= '0;
      aligned_q <= '0;
      apply_q <= '0;
      join_pending_q <= '0;
      for (int k = 0; k < LANES; k++) begin
        delay_q[k] <= '0;
      end
    end else begin
      apply_q <= '0;

      // Alignment is judged at every marker. A change of read delay below clears it,
      // because the stall or skip lands inside the frame that has just started.
      for (int k = 0; k < LANES; k++) begin
        if (live[k] && mark[k]) begin
          aligned_q[k] <= at_reference;
        end
      end

      case (state_q)
        START: begin
          acquired_q <= 1'b0;
          tried_q <= '0;
          out_of_range_q <= '0;
          join_pending_q <= '0;
          state_q <= WAIT_LIVE;
        end

        WAIT_LIVE: begin
          if (all_live) begin
            state_q <= RECORD;
          end
        end

        // Phase of each masked lane's next marker
        RECORD: begin
          if (!all_live) begin
            state_q <= WAIT_LIVE;
          end else if ((seen_q | new_marks) == mask_q) begin
            state_q <= OFFSET;
          end
        end

        // Undelayed marker phase relative to the first marker seen, as a signed offset
        OFFSET: begin
          state_q <= LATEST;
        end

        LATEST: begin
          state_q <= DELAYS;
        end

        DELAYS: begin
          state_q <= COMMIT;
        end

        // Apply every masked lane at once, or retry on the next markers
        COMMIT: begin
          if (too_far_q == 4'd0) begin
            have_reference_q <= 1'b1;
            acquired_q <= 1'b1;
            for (int k = 0; k < LANES; k++) begin
              if (mask_q[k]) begin
                delay_q[k] <= new_delay_q[k];
                apply_q[k] <= 1'b1;
                joined_q[k] <= 1'b1;
                out_of_range_q[k] <= 1'b0;
                if (new_delay_q[k] != delay_q[k]) begin
                  aligned_q[k] <= 1'b0;
                end
              end else begin
                joined_q[k] <= 1'b0;
              end
            end
            state_q <= DONE;
          end else begin
            out_of_range_q <= out_of_range_q | too_far_q;
            state_q <= WAIT_LIVE;
          end
        end

        // Lanes joining the running reference
        DONE: begin
          for (int k = 0; k < LANES; k++) begin
            join_pending_q[k] <= 1'b0;
            if (live[k] && mark[k] && !joined_q[k] && !tried_q[k] && !join_pending_q[k]) begin
              join_pending_q[k] <= 1'b1;
            end
            if (join_pending_q[k] && live[k]) begin
              if (join_delay_q[k] <= 8'(MAX_DELAY)) begin
                delay_q[k] <= join_delay_q[k][3:0];
                apply_q[k] <= 1'b1;
                joined_q[k] <= 1'b1;
                out_of_range_q[k] <= 1'b0;
                if (join_delay_q[k][3:0] != delay_q[k]) begin
                  aligned_q[k] <= 1'b0;
                end
              end else begin
                tried_q[k] <= 1'b1;
                out_of_range_q[k] <= 1'b1;
              end
            end
          end
        end

        default: begin
          state_q <= START;
        end
      endcase

      // A lane that drops out restarts with no delay
      for (int k = 0; k < LANES; k++) begin
        if (!live[k]) begin
          delay_q[k] <= '0;
          joined_q[k] <= 1'b0;
          tried_q[k] <= 1'b0;
          aligned_q[k] <= 1'b0;
          join_pending_q[k] <= 1'b0;
          apply_q[k] <= 1'b0;
        end
      end

      if (acquire) begin
        state_q <= START;
      end
    end
  end

  assign delay = {delay_q[3], delay_q[2], delay_q[1], delay_q[0]};
  assign apply = apply_q;
  assign aligned = aligned_q;
  assign out_of_range = out_of_range_q;
  assign acquired = acquired_q;
  assign acquiring = state_q != DONE;

endmodule
