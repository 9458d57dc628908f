// Shared sizes and codes
package alc_pkg;

  // Subband detector size, set from the first synthesis cell count
  localparam int DETECTOR_BINS = 4;

  localparam int SAMPLE_W = 12;
  localparam int DAC_W = 14;
  localparam int STEP_W = 8;
  localparam int FRAME_LEN = 256;
  localparam int BUFFER_DEPTH = 16;
  localparam int MAX_READ_DELAY = 8;

  localparam logic [7:0] UNITY_STEP = 8'd224;
  localparam logic [15:0] BLOCK_ID = 16'hA1C4;

  // Down chain operations
  localparam logic [1:0] OP_READ = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_UPDATE = 2'b10;

  // Loop delay range in which the delay-line ports never meet
  localparam int LOOP_DELAY_MIN = 4;
  localparam int LOOP_DELAY_MAX = 250;

endpackage
