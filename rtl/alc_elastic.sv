// Elastic buffer between a lane clock and core_clk.
// Words are written on the lane clock into 16 flop entries and read on core_clk. Each side
// sends its 5-bit pointer to the other in Gray code, from a register straight into a
// two-stage synchronizer. The read side takes an entry only after the synchronized write
// pointer has passed it, so the entry has been stable for at least two core cycles. Each
// entry has a clock gate of its own, open only in the lane cycle that writes it.
module alc_elastic #(
  parameter int WIDTH = 25
) (
  input  logic             scan_en,
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_advance,
  input  logic             rd_skip,
  output logic             rd_empty,
  output logic             rd_ahead,
  output logic             rd_can_skip,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_overflow
);

  // Occupancy budget, as the words that the write side still counts as unread. The read side
  // starts once two words have crossed, so at read delay d the count is 5 + d: the word kept
  // visible ahead of the reader, about two cycles for each pointer crossing and d stall
  // cycles. A lane edge inside a synchronizer's setup window adds one, and so does a drift of
  // the lane phase by one word toward earlier edges. The deskew controller gives no delay above
  // 8 (MAX_READ_DELAY), so the count stays at or below 15, and a word is dropped only at 16.
  localparam int DEPTH = alc_pkg::BUFFER_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;

  // Write side
  logic [POINTER_W-1:0] wr_bin_q;
  logic [POINTER_W-1:0] wr_bin_next;
  logic [POINTER_W-1:0] wr_gray_q;
  logic [POINTER_W-1:0] rd_gray_lane;
  logic                 full;
  logic                 write;
  logic                 drop;
  logic                 drop_q;
  logic                 overflow_toggle_q;

  // Read side
  logic [POINTER_W-1:0] rd_bin_q;
  logic [POINTER_W-1:0] rd_bin_next;
  logic [POINTER_W-1:0] rd_gray_q;
  logic [POINTER_W-1:0] wr_gray_core;
  logic [POINTER_W-1:0] wr_bin_core;
  logic [POINTER_W-1:0] fill;
  logic                 overflow_core;
  logic                 overflow_seen_q;

  // Full when the write pointer is one lap ahead of the read pointer
  assign full = wr_gray_q == {~rd_gray_lane[POINTER_W-1:POINTER_W-2], rd_gray_lane[POINTER_W-3:0]};
  assign write = wr_valid & ~full;
  assign drop = wr_valid & full;
  assign wr_bin_next = wr_bin_q + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (write) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Entries
  // The entries have no reset, so their gates need not open while the lane is in reset.
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_clk;

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    assign entry_load[k] = write && (wr_bin_q[INDEX_W-1:0] == INDEX_W'(k));

    alc_clock_gate u_clock_gate (
      .clk         (wr_clk),
      .enable      (entry_load[k]),
      .test_enable (scan_en),
      .gclk        (entry_clk[k])
    );

    logic [WIDTH-1:0] word_q;

    always_ff @(posedge entry_clk[k]) begin
      word_q <= wr_data;
    end

    assign entry_q[k] = word_q;
  end

  // One toggle per run of dropped words, so that runs at least two lane cycles apart
  // always reach the core as separate events.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      drop_q <= 1'b0;
      overflow_toggle_q <= 1'b0;
    end else begin
      drop_q <= drop;
      if (drop && !drop_q) begin
        overflow_toggle_q <= ~overflow_toggle_q;
      end
    end
  end

  alc_sync #(.WIDTH(POINTER_W)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_lane)
  );

  // Pointer and overflow crossings into the core
  alc_sync #(.WIDTH(POINTER_W)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_core)
  );

  alc_sync u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_toggle_q),
    .q     (overflow_core)
  );

  always_comb begin
    wr_bin_core[POINTER_W-1] = wr_gray_core[POINTER_W-1];
    for (int i = POINTER_W - 2; i >= 0; i--) begin
      wr_bin_core[i] = wr_bin_core[i+1] ^ wr_gray_core[i];
    end
  end

  assign fill = wr_bin_core - rd_bin_q;
  assign rd_empty = wr_gray_core == rd_gray_q;
  assign rd_ahead = fill > POINTER_W'(1);
  // A skip moves the read pointer two steps, so two Gray bits change together. Starting
  // from an odd pointer, a synchronizer that catches only one of them sees a value between
  // the old and new pointers or one behind, never ahead, so the write side stays safe.
  assign rd_can_skip = rd_bin_q[0] & (fill > POINTER_W'(1));
  assign rd_data = entry_q[rd_bin_q[INDEX_W-1:0]];
  assign rd_bin_next = rd_bin_q + (rd_skip ? POINTER_W'(2) : POINTER_W'(1));

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_clear) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_advance) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_seen_q <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_core;
    end
  end

  assign rd_overflow = overflow_core ^ overflow_seen_q;

endmodule
