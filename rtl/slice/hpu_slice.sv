// Histogram slice: event crossing, accumulation, scan and records of one 16-column group.
module hpu_slice #(
  parameter int TAPS = hpu_pkg::TAPS
) (
  // CLOCKS AND RESET
  input  logic              core_clk,
  input  logic              tdc_clk,
  input  logic              rst_n,

  // EVENTS
  input  logic [1:0]        ev_valid,
  input  logic [1:0]        ev_zone,
  input  logic [15:0]       ev_bin,
  input  logic              ev_pass_end,

  // PASS CONTROL
  input  logic              pass_start,
  input  logic [7:0]        pass_index,
  input  logic [6*TAPS-1:0] cfg_taps,
  input  logic [7:0]        cfg_amb_start,
  input  logic [2:0]        cfg_amb_log2,
  input  logic [15:0]       cfg_threshold,
  input  logic [3:0]        cfg_conf_shift,
  input  logic              stop_req,

  // RECORDS
  output logic [127:0]      rec_data,
  output logic              rec_valid,
  input  logic              rec_ready,

  // STATUS
  output logic              stat_ready,
  output logic              stat_idle,
  output logic              stat_taken,
  output logic [15:0]       stat_lost,
  output logic [15:0]       stat_discarded,

  // TEST
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  // CORE RESET
  logic core_rst_n;

  hpu_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // TDC CLOCK GATE
  // The tdc_clk flops take rst_n directly, with no synchroniser, and are released while the gate is
  // closed. The enable needs two ungated edges after the release, so the first gated edge is the third.
  logic tdc_enable;
  logic tdc_gated_clk;

  hpu_sync u_tdc_enable_sync (
    .clk  (tdc_clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (tdc_enable)
  );

  hpu_clock_gate u_tdc_gate (
    .clk        (tdc_clk),
    .enable     (tdc_enable),
    .test_enable(test_mode),
    .gated_clk  (tdc_gated_clk)
  );

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // PORT REGISTERS
  logic              pass_start_q;
  logic [7:0]        pass_index_q;
  logic [6*TAPS-1:0] cfg_taps_q;
  logic [7:0]        cfg_amb_start_q;
  logic [2:0]        cfg_amb_log2_q;
  logic [15:0]       cfg_threshold_q;
  logic [3:0]        cfg_conf_shift_q;
  logic              stop_req_q;
  logic              rec_ready_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_start_q <= 1'b0;
      pass_index_q <= '0;
      cfg_taps_q <= '0;
      cfg_amb_start_q <= '0;
      cfg_amb_log2_q <= '0;
      cfg_threshold_q <= '0;
      cfg_conf_shift_q <= '0;
      stop_req_q <= 1'b0;
      rec_ready_q <= 1'b0;
    end else begin
      pass_start_q <= pass_start;
      pass_index_q <= pass_index;
      cfg_taps_q <= cfg_taps;
      cfg_amb_start_q <= cfg_amb_start;
      cfg_amb_log2_q <= cfg_amb_log2;
      cfg_threshold_q <= cfg_threshold;
      cfg_conf_shift_q <= cfg_conf_shift;
      stop_req_q <= stop_req;
      rec_ready_q <= rec_ready;
    end
  end

  // EVENT FIFO
  logic        ready;
  logic        head_valid;
  logic        head_marker;
  logic [4:0]  taken_count;
  logic [4:0]  written_count;
  logic        take;
  logic        keep;
  logic [1:0]  event_valid;
  logic [1:0]  event_zone;
  logic [15:0] event_bin;
  logic        marker_waiting;

  hpu_event_fifo u_event_fifo (
    .tdc_clk       (tdc_gated_clk),
    .tdc_rst_n     (rst_n),
    .ev_valid      (ev_valid),
    .ev_zone       (ev_zone),
    .ev_bin        (ev_bin),
    .ev_pass_end   (ev_pass_end),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_ready    (ready),
    .head_valid    (head_valid),
    .head_marker   (head_marker),
    .taken_count   (taken_count),
    .written_count (written_count),
    .take          (take),
    .keep          (keep),
    .event_valid   (event_valid),
    .event_zone    (event_zone),
    .event_bin     (event_bin),
    .marker_waiting(marker_waiting),
    .lost_count    (stat_lost)
  );

  // PASS CONTROL
  logic              swap;
  logic              accumulate_set;
  logic [1:0]        scan_owns;
  logic              clearing;
  logic [7:0]        clear_address;
  logic              scan_start;
  logic              closed_set;
  logic [7:0]        closed_index;
  logic [6*TAPS-1:0] closed_taps;
  logic [7:0]        closed_amb_start;
  logic [2:0]        closed_amb_log2;
  logic [15:0]       closed_threshold;
  logic [3:0]        closed_conf_shift;
  logic              pass_done;

  hpu_pass_control #(
    .TAPS(TAPS)
  ) u_pass_control (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .pass_start       (pass_start_q),
    .pass_index       (pass_index_q),
    .cfg_taps         (cfg_taps_q),
    .cfg_amb_start    (cfg_amb_start_q),
    .cfg_amb_log2     (cfg_amb_log2_q),
    .cfg_threshold    (cfg_threshold_q),
    .cfg_conf_shift   (cfg_conf_shift_q),
    .stop_req         (stop_req_q),
    .head_valid       (head_valid),
    .head_marker      (head_marker),
    .taken_count      (taken_count),
    .written_count    (written_count),
    .marker_waiting   (marker_waiting),
    .take             (take),
    .keep             (keep),
    .swap             (swap),
    .accumulate_set   (accumulate_set),
    .scan_owns        (scan_owns),
    .clearing         (clearing),
    .clear_address    (clear_address),
    .scan_start       (scan_start),
    .closed_set       (closed_set),
    .closed_index     (closed_index),
    .closed_taps      (closed_taps),
    .closed_amb_start (closed_amb_start),
    .closed_amb_log2  (closed_amb_log2),
    .closed_threshold (closed_threshold),
    .closed_conf_shift(closed_conf_shift),
    .pass_done        (pass_done),
    .ready            (ready),
    .stat_ready       (stat_ready),
    .stat_idle        (stat_idle),
    .stat_taken       (stat_taken),
    .stat_discarded   (stat_discarded)
  );

  // ACCUMULATORS
  logic [1:0][1:0]       accumulate_read_enable;
  logic [1:0][7:0]       accumulate_read_address;
  logic [1:0][1:0]       accumulate_write_enable;
  logic [1:0][7:0]       accumulate_write_address;
  logic [1:0][1:0]       accumulate_write_half;
  logic [1:0][31:0]      accumulate_write_data;
  logic [1:0][1:0][31:0] read_register;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    hpu_accumulator u_accumulator (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .event_valid  (event_valid[lane]),
      .event_set    (accumulate_set),
      .event_zone   (event_zone[lane]),
      .event_bin    (event_bin[8*lane +: 8]),
      .read_enable  (accumulate_read_enable[lane]),
      .read_address (accumulate_read_address[lane]),
      .read_data    ({read_register[1][lane], read_register[0][lane]}),
      .write_enable (accumulate_write_enable[lane]),
      .write_address(accumulate_write_address[lane]),
      .write_half   (accumulate_write_half[lane]),
      .write_data   (accumulate_write_data[lane])
    );
  end

  // SCAN SEQUENCER
  logic [1:0]  scan_read_enable;
  logic [7:0]  scan_read_address;
  logic [1:0]  scan_write_enable;
  logic [7:0]  scan_write_address;
  logic        sample_valid;
  logic [15:0] sample_count;
  logic [7:0]  sample_bin;

  hpu_scan_sequencer u_scan_sequencer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (scan_start),
    .closed_set   (closed_set),
    .clearing     (clearing),
    .clear_address(clear_address),
    .read_enable  (scan_read_enable),
    .read_address (scan_read_address),
    .write_enable (scan_write_enable),
    .write_address(scan_write_address),
    .read_register(read_register),
    .sample_valid (sample_valid),
    .sample_count (sample_count),
    .sample_bin   (sample_bin)
  );

  // BANKS
  hpu_bank_ports u_bank_ports (
    .clk                     (core_clk),
    .scan_owns               (scan_owns),
    .accumulate_read_enable  (accumulate_read_enable),
    .accumulate_read_address (accumulate_read_address),
    .accumulate_write_enable (accumulate_write_enable),
    .accumulate_write_address(accumulate_write_address),
    .accumulate_write_half   (accumulate_write_half),
    .accumulate_write_data   (accumulate_write_data),
    .scan_read_enable        (scan_read_enable),
    .scan_read_address       (scan_read_address),
    .scan_write_enable       (scan_write_enable),
    .scan_write_address      (scan_write_address),
    .read_register           (read_register)
  );

  // SCAN DATAPATH
  logic         result_valid;
  logic [113:0] result_peaks;
  logic         result_saturated;

  hpu_scan_datapath #(
    .TAPS(TAPS)
  ) u_scan_datapath (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .taps            (closed_taps),
    .amb_start       (closed_amb_start),
    .amb_log2        (closed_amb_log2),
    .threshold       (closed_threshold),
    .conf_shift      (closed_conf_shift),
    .sample_valid    (sample_valid),
    .sample_count    (sample_count),
    .sample_bin      (sample_bin),
    .result_valid    (result_valid),
    .result_peaks    (result_peaks),
    .result_saturated(result_saturated)
  );

  // RECORD UNIT
  hpu_record_unit u_record_unit (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .pass_begin      (swap),
    .pass_index      (closed_index),
    .result_valid    (result_valid),
    .result_peaks    (result_peaks),
    .result_saturated(result_saturated),
    .rec_data        (rec_data),
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready_q),
    .pass_done       (pass_done)
  );

endmodule
