// Feedback lane receiver: capture on lane_clk, elastic buffer, read side on core_clk.
// The read side starts when two words have crossed and then takes one word every cycle, so
// one visible word stays ahead of it at every read delay.
// The deskew controller moves it with apply: delay is the lane's total read delay, so the
// read side stalls for the increase or, for a decrease, takes two words in one cycle until
// the difference is made up. A lane reset reaches the core through a synchronizer and
// clears the read side synchronously, so core logic never sees the lane reset directly.
module alc_lane_rx (
  input  logic        lane_clk,
  input  logic        core_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        lane_rst_n,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic [23:0] fb_iq,
  input  logic        fb_mark,
  input  logic [3:0]  delay,
  input  logic        apply,
  output logic        live,
  output logic        rd_valid,
  output logic        rd_mark,
  output logic [23:0] rd_iq,
  output logic        error
);

  // Lane domain reset
  logic lane_reset_in_n;
  logic lane_domain_rst_n;

  assign lane_reset_in_n = lane_rst_n & core_rst_n;

  alc_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_reset_in_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_domain_rst_n)
  );

  // Capture registers
  logic        capture_valid_q;
  logic        capture_mark_q;
  logic [23:0] capture_iq_q;

  always_ff @(posedge lane_clk or negedge lane_domain_rst_n) begin
    if (!lane_domain_rst_n) begin
      capture_valid_q <= 1'b0;
      capture_mark_q <= 1'b0;
      capture_iq_q <= '0;
    end else begin
      capture_valid_q <= 1'b1;
      capture_mark_q <= fb_mark;
      capture_iq_q <= fb_iq;
    end
  end

  // Buffer
  logic        clear;
  logic        advance;
  logic        skip;
  logic        empty;
  logic        ahead;
  logic        can_skip;
  logic [24:0] head;
  logic        overflow;

  alc_elastic #(.WIDTH(25)) u_buffer (
    .scan_en     (scan_en),
    .wr_clk      (lane_clk),
    .wr_rst_n    (lane_domain_rst_n),
    .wr_valid    (capture_valid_q),
    .wr_data     ({capture_mark_q, capture_iq_q}),
    .rd_clk      (core_clk),
    .rd_rst_n    (rst_n),
    .rd_clear    (clear),
    .rd_advance  (advance),
    .rd_skip     (skip),
    .rd_empty    (empty),
    .rd_ahead    (ahead),
    .rd_can_skip (can_skip),
    .rd_data     (head),
    .rd_overflow (overflow)
  );

  // Lane reset seen in the core, assertion included
  logic lane_up;

  alc_sync u_lane_state_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (lane_rst_n),
    .q     (lane_up)
  );

  assign clear = ~lane_up;

  // Read side control
  logic              running_q;
  logic signed [5:0] backlog_q;
  logic signed [5:0] backlog_next;
  logic signed [5:0] backlog_change;
  logic [3:0]        applied_q;
  logic              stall;
  logic              start;
  logic              underflow;
  logic              underflow_q;
  logic              event_q;
  logic              error_q;

  // A positive backlog is stall cycles still owed, a negative one words still to skip.
  // The start waits for a second visible word. Starting on the first would leave no visible
  // word ahead at delay 0, and a lane phase that drifts across a core edge adds a cycle of
  // synchronizer latency, which then empties the buffer.
  assign stall = running_q & ~backlog_q[5] & (|backlog_q);
  assign start = ~running_q & ahead;
  assign advance = start | (running_q & ~stall & ~empty);
  assign skip = running_q & ~stall & backlog_q[5] & can_skip;
  assign underflow = running_q & ~stall & empty;

  always_comb begin
    backlog_change = '0;
    if (apply && running_q) begin
      backlog_change = $signed({2'b00, delay}) - $signed({2'b00, applied_q});
    end
    backlog_next = backlog_q + backlog_change;
    if (stall) begin
      backlog_next = backlog_q + backlog_change - 6'sd1;
    end else if (skip) begin
      backlog_next = backlog_q + backlog_change + 6'sd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      backlog_q <= '0;
      applied_q <= '0;
      underflow_q <= 1'b0;
      rd_valid <= 1'b0;
      rd_mark <= 1'b0;
    end else if (clear) begin
      running_q <= 1'b0;
      backlog_q <= '0;
      applied_q <= '0;
      underflow_q <= 1'b0;
      rd_valid <= 1'b0;
      rd_mark <= 1'b0;
    end else begin
      if (start) begin
        running_q <= 1'b1;
      end
      backlog_q <= backlog_next;
      if (apply && running_q) begin
        applied_q <= delay;
      end
      underflow_q <= underflow;
      rd_valid <= advance;
      rd_mark <= advance & head[24];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_iq <= '0;
    end else if (advance) begin
      rd_iq <= head[23:0];
    end
  end

  // Error pulses
  // Events wait one cycle and are dropped if the read side is cleared meanwhile. A lane
  // reset clears the pointer and toggle on the lane side at once, and their synchronizers
  // may show it one cycle before lane_up falls.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      event_q <= ~clear & (overflow | (underflow & ~underflow_q));
      error_q <= ~clear & event_q;
    end
  end

  assign live = running_q;
  assign error = error_q;

endmodule
