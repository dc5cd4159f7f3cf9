// Scan datapath of the slice: ambient estimate, matched filter and peak detector.
module hpu_scan_datapath #(
  parameter int TAPS = hpu_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst_n,

  // PASS CONFIGURATION
  input  logic [6*TAPS-1:0] taps,
  input  logic [7:0]        amb_start,
  input  logic [2:0]        amb_log2,
  input  logic [15:0]       threshold,
  input  logic [3:0]        conf_shift,

  // BIN STREAM
  input  logic              sample_valid,
  input  logic [15:0]       sample_count,
  input  logic [7:0]        sample_bin,

  // ZONE RESULT
  output logic              result_valid,
  output logic [113:0]      result_peaks,
  output logic              result_saturated
);

  logic            zone_done;
  logic [15:0]     ambient;
  logic [7:0]      center_bin;
  logic [7:0]      filter_bin;
  logic [25:0]     filter_sum;

  hpu_ambient u_ambient (
    .clk         (clk),
    .rst_n       (rst_n),
    .amb_start   (amb_start),
    .amb_log2    (amb_log2),
    .sample_valid(sample_valid),
    .sample_count(sample_count),
    .sample_bin  (sample_bin),
    .zone_done   (zone_done),
    .ambient     (ambient),
    .saturated   (result_saturated)
  );

  hpu_matched_filter #(
    .TAPS(TAPS)
  ) u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .taps        (taps),
    .sample_valid(sample_valid),
    .sample_count(sample_count),
    .sample_bin  (sample_bin),
    .center_bin  (center_bin),
    .filter_bin  (filter_bin),
    .filter_sum  (filter_sum)
  );

  hpu_peak_detector #(
    .TAPS(TAPS)
  ) u_detector (
    .clk         (clk),
    .rst_n       (rst_n),
    .taps        (taps),
    .threshold   (threshold),
    .conf_shift  (conf_shift),
    .zone_done   (zone_done),
    .ambient     (ambient),
    .center_bin  (center_bin),
    .filter_bin  (filter_bin),
    .filter_sum  (filter_sum),
    .result_valid(result_valid),
    .result_peaks(result_peaks)
  );

endmodule
