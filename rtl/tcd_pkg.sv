// Madrone-TCD shared definitions

package tcd_pkg;

  // frame and schedule
  localparam int FRAME_SYMBOLS = 1024;
  localparam int HALF_SYMBOLS = 512;
  localparam int HALF_ITERATIONS = 12;
  localparam int WINDOW = 16;
  localparam int WINDOWS = (HALF_SYMBOLS + WINDOW - 1) / WINDOW;
  localparam int LAST_WINDOW = HALF_SYMBOLS - WINDOW * (WINDOWS - 1);

  // trellis and metric widths
  localparam int STATES = 8;
  localparam int METRIC_BITS = 9;
  localparam int DISTANCE_BITS = 4;
  localparam int GAMMA_BITS = 8;
  localparam int EXTRINSIC_BITS = 7;
  localparam int NORMALIZED_BITS = 8;
  localparam int SUM_BITS = 10;

  // extrinsic word
  localparam int EXTRINSIC_WORD_BITS = 30;
  localparam int DECISION_LSB = 28;

endpackage
