// Shared sizes of the pixel path
package millpond_pkg;

  localparam int COARSE_TAPS_PLANNED = 4;

  localparam int PIXEL_LATENCY = 28;

  localparam int BEAT_INDEX_BITS = 12;
  localparam int LINE_INDEX_BITS = 13;

  localparam int ENVELOPE_BITS = 16;
  localparam int LUMA_BITS = 12;

  localparam int SUM_BITS = 30;
  localparam int WEIGHT_BITS = 14;

endpackage
