// Reset synchronizer: asserts at once, releases after two rising edges
module alc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In scan mode the port reset bypasses both flops, so that a shift
  // pattern loaded into them never clears the domain.
  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule
