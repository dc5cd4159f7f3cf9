// Shared sizes of the histogram processor.
package hpu_pkg;

  // SLICE SIZING
  localparam int TAPS = 6;       // matched-filter taps, 6 to 12, nearest 17,000 cells
  localparam int TAPS_MAX = 12;  // register map holds this many

  // ZONES AND PASSES
  localparam int BINS = 256;
  localparam int PASSES_PER_FRAME = 192;
  localparam int LAST_PASS = PASSES_PER_FRAME - 1;

  // RECORD FIELDS
  localparam int RECORD_BITS = 128;
  localparam int PEAK_BITS = 38;

endpackage
