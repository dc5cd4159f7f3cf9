// Histogram processor top: four slices, the record merger and the register ring.
module hpu_top
  import hpu_pkg::*;
(
  // CLOCKS AND RESET
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        ring_clk,

  // EVENTS, GROUP 0
  input  logic        tdc_clk0,
  input  logic [1:0]  ev0_valid,
  input  logic [1:0]  ev0_zone,
  input  logic [15:0] ev0_bin,
  input  logic        ev0_pass_end,
  // EVENTS, GROUP 1
  input  logic        tdc_clk1,
  input  logic [1:0]  ev1_valid,
  input  logic [1:0]  ev1_zone,
  input  logic [15:0] ev1_bin,
  input  logic        ev1_pass_end,
  // EVENTS, GROUP 2
  input  logic        tdc_clk2,
  input  logic [1:0]  ev2_valid,
  input  logic [1:0]  ev2_zone,
  input  logic [15:0] ev2_bin,
  input  logic        ev2_pass_end,
  // EVENTS, GROUP 3
  input  logic        tdc_clk3,
  input  logic [1:0]  ev3_valid,
  input  logic [1:0]  ev3_zone,
  input  logic [15:0] ev3_bin,
  input  logic        ev3_pass_end,

  // PASS CONTROL
  input  logic        pass_start,
  input  logic        pass_frame,

  // OUTPUT STREAM
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_frame_start,
  output logic        out_line_end,
  input  logic        out_ready,

  // REGISTER RING
  input  logic        ring_in,
  output logic        ring_out,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic                           core_rst_n;
  logic                           ring_enable;
  logic                           ring_gated_clk;

  // RING AND REGISTERS
  logic                           ring_request;
  logic                           ring_write;
  logic [5:0]                     ring_address;
  logic [15:0]                    ring_data;
  logic                           ring_acknowledge;
  logic [15:0]                    ring_read_data;
  logic [3:0]                     slice_run;
  logic [3:0]                     slice_reset;
  logic [6*TAPS-1:0]              active_taps;
  logic [7:0]                     active_amb_start;
  logic [2:0]                     active_amb_log2;
  logic [15:0]                    active_threshold;
  logic [3:0]                     active_conf_shift;

  // PASSES
  logic                           start;
  logic [7:0]                     next_index;
  logic                           started;
  logic [7:0]                     started_index;

  // SLICE CONTROL
  logic [3:0]                     gate_open;
  logic [3:0]                     soft_reset;
  logic [3:0]                     accepting;
  logic [3:0]                     records_next;
  logic [3:0]                     slice_ready;
  logic [3:0]                     slice_idle;
  logic [3:0]                     slice_taken;
  logic [3:0][15:0]               lost;
  logic [3:0][15:0]               discarded;

  // SLICE PORTS
  logic [3:0]                     slice_clk;
  logic [3:0]                     slice_rst_n;
  logic [3:0]                     slice_pass_start;
  logic [3:0][7:0]                slice_pass_index;
  logic [3:0][6*TAPS-1:0]         slice_cfg_taps;
  logic [3:0][7:0]                slice_cfg_amb_start;
  logic [3:0][2:0]                slice_cfg_amb_log2;
  logic [3:0][15:0]               slice_cfg_threshold;
  logic [3:0][3:0]                slice_cfg_conf_shift;
  logic [3:0]                     slice_stop_req;
  logic [3:0][127:0]              slice_rec_data;
  logic [3:0]                     slice_rec_valid;
  logic [3:0]                     slice_rec_ready;
  logic [3:0]                     slice_stat_ready;
  logic [3:0]                     slice_stat_idle;
  logic [3:0]                     slice_stat_taken;
  logic [3:0][15:0]               slice_stat_lost;
  logic [3:0][15:0]               slice_stat_discarded;

  // RECORDS
  logic [3:0]                     record_full;
  logic [3:0][127:0]              record;
  logic [3:0]                     record_release;
  logic                           dropped;
  logic                           nodata_valid;
  logic [7:0]                     nodata_count;

  // LINE BUFFERS
  logic [1:0]                     write_enable;
  logic [7:0]                     write_address;
  logic [63:0]                    write_data;
  logic                           read_enable;
  logic [7:0]                     read_address;
  logic [1:0]                     reading;
  logic [1:0]                     buffer_enable;
  logic [1:0]                     buffer_write;
  logic [1:0][7:0]                buffer_address;
  logic [1:0][63:0]               buffer_read_data;
  logic                           drained;
  logic                           drain_start;
  logic                           drain_buffer;
  logic [4:0]                     drain_band;
  logic [127:0]                   drain_written;

  logic [3:0]                     unused_scan_in;

  // CORE RESET SYNCHRONISER
  hpu_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  // RING CLOCK GATE
  // The ring node's flops take the chip reset directly, and its release
  // reaches them while the gate is still closed. The enable needs two ungated
  // edges after the release, so the first gated edge is the third.
  hpu_sync u_ring_enable (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (ring_enable)
  );

  hpu_clock_gate u_ring_gate (
    .clk        (ring_clk),
    .enable     (ring_enable),
    .test_enable(test_mode),
    .gated_clk  (ring_gated_clk)
  );

  // REGISTER RING
  hpu_ring_node u_ring_node (
    .ring_clk      (ring_gated_clk),
    .rst_n         (rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .request       (ring_request),
    .access_write  (ring_write),
    .access_address(ring_address),
    .access_data   (ring_data),
    .acknowledge   (ring_acknowledge),
    .read_data     (ring_read_data)
  );

  hpu_register_file u_register_file (
    .core_clk         (core_clk),
    .rst_n            (core_rst_n),
    .request          (ring_request),
    .access_write     (ring_write),
    .access_address   (ring_address),
    .access_data      (ring_data),
    .acknowledge      (ring_acknowledge),
    .read_data        (ring_read_data),
    .slice_run        (slice_run),
    .slice_reset      (slice_reset),
    .active_taps      (active_taps),
    .active_amb_start (active_amb_start),
    .active_amb_log2  (active_amb_log2),
    .active_threshold (active_threshold),
    .active_conf_shift(active_conf_shift),
    .slice_ready      (slice_ready),
    .gate_open        (gate_open),
    .slice_idle       (slice_idle),
    .lost             (lost),
    .discarded        (discarded),
    .dropped          (dropped),
    .nodata_valid     (nodata_valid),
    .nodata_count     (nodata_count)
  );

  // PASS SEQUENCER
  hpu_pass_sequencer u_pass_sequencer (
    .core_clk  (core_clk),
    .rst_n     (core_rst_n),
    .pass_start(pass_start),
    .pass_frame(pass_frame),
    .start     (start),
    .next_index(next_index),
    .started   (started),
    .index     (started_index)
  );

  // SLICE 0
  hpu_slice_control u_control0 (
    .core_clk            (core_clk),
    .rst_n               (core_rst_n),
    .chip_rst_n          (rst_n),
    .test_mode           (test_mode),
    .run                 (slice_run[0]),
    .hold_reset          (slice_reset[0]),
    .pass_start          (start),
    .pass_index          (next_index),
    .cfg_taps            (active_taps),
    .cfg_amb_start       (active_amb_start),
    .cfg_amb_log2        (active_amb_log2),
    .cfg_threshold       (active_threshold),
    .cfg_conf_shift      (active_conf_shift),
    .slice_clk           (slice_clk[0]),
    .slice_rst_n         (slice_rst_n[0]),
    .slice_pass_start    (slice_pass_start[0]),
    .slice_pass_index    (slice_pass_index[0]),
    .slice_cfg_taps      (slice_cfg_taps[0]),
    .slice_cfg_amb_start (slice_cfg_amb_start[0]),
    .slice_cfg_amb_log2  (slice_cfg_amb_log2[0]),
    .slice_cfg_threshold (slice_cfg_threshold[0]),
    .slice_cfg_conf_shift(slice_cfg_conf_shift[0]),
    .slice_stop_req      (slice_stop_req[0]),
    .slice_stat_ready    (slice_stat_ready[0]),
    .slice_stat_idle     (slice_stat_idle[0]),
    .slice_stat_taken    (slice_stat_taken[0]),
    .slice_stat_lost     (slice_stat_lost[0]),
    .slice_stat_discarded(slice_stat_discarded[0]),
    .gate_open           (gate_open[0]),
    .soft_reset          (soft_reset[0]),
    .accepting           (accepting[0]),
    .records_next        (records_next[0]),
    .ready               (slice_ready[0]),
    .idle                (slice_idle[0]),
    .taken               (slice_taken[0]),
    .lost                (lost[0]),
    .discarded           (discarded[0])
  );

  hpu_record_receiver #(
    .SLICE(2'd0)
  ) u_receiver0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .accepting     (accepting[0]),
    .records_next  (records_next[0]),
    .rec_valid     (slice_rec_valid[0]),
    .rec_data      (slice_rec_data[0]),
    .rec_ready     (slice_rec_ready[0]),
    .full          (record_full[0]),
    .record        (record[0]),
    .release_record(record_release[0])
  );

  hpu_slice u_slice0 (
    .core_clk      (slice_clk[0]),
    .tdc_clk       (tdc_clk0),
    .rst_n         (slice_rst_n[0]),
    .ev_valid      (ev0_valid),
    .ev_zone       (ev0_zone),
    .ev_bin        (ev0_bin),
    .ev_pass_end   (ev0_pass_end),
    .pass_start    (slice_pass_start[0]),
    .pass_index    (slice_pass_index[0]),
    .cfg_taps      (slice_cfg_taps[0]),
    .cfg_amb_start (slice_cfg_amb_start[0]),
    .cfg_amb_log2  (slice_cfg_amb_log2[0]),
    .cfg_threshold (slice_cfg_threshold[0]),
    .cfg_conf_shift(slice_cfg_conf_shift[0]),
    .stop_req      (slice_stop_req[0]),
    .rec_data      (slice_rec_data[0]),
    .rec_valid     (slice_rec_valid[0]),
    .rec_ready     (slice_rec_ready[0]),
    .stat_ready    (slice_stat_ready[0]),
    .stat_idle     (slice_stat_idle[0]),
    .stat_taken    (slice_stat_taken[0]),
    .stat_lost     (slice_stat_lost[0]),
    .stat_discarded(slice_stat_discarded[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  // SLICE 1
  hpu_slice_control u_control1 (
    .core_clk            (core_clk),
    .rst_n               (core_rst_n),
    .chip_rst_n          (rst_n),
    .test_mode           (test_mode),
    .run                 (slice_run[1]),
    .hold_reset          (slice_reset[1]),
    .pass_start          (start),
    .pass_index          (next_index),
    .cfg_taps            (active_taps),
    .cfg_amb_start       (active_amb_start),
    .cfg_amb_log2        (active_amb_log2),
    .cfg_threshold       (active_threshold),
    .cfg_conf_shift      (active_conf_shift),
    .slice_clk           (slice_clk[1]),
    .slice_rst_n         (slice_rst_n[1]),
    .slice_pass_start    (slice_pass_start[1]),
    .slice_pass_index    (slice_pass_index[1]),
    .slice_cfg_taps      (slice_cfg_taps[1]),
    .slice_cfg_amb_start (slice_cfg_amb_start[1]),
    .slice_cfg_amb_log2  (slice_cfg_amb_log2[1]),
    .slice_cfg_threshold (slice_cfg_threshold[1]),
    .slice_cfg_conf_shift(slice_cfg_conf_shift[1]),
    .slice_stop_req      (slice_stop_req[1]),
    .slice_stat_ready    (slice_stat_ready[1]),
    .slice_stat_idle     (slice_stat_idle[1]),
    .slice_stat_taken    (slice_stat_taken[1]),
    .slice_stat_lost     (slice_stat_lost[1]),
    .slice_stat_discarded(slice_stat_discarded[1]),
    .gate_open           (gate_open[1]),
    .soft_reset          (soft_reset[1]),
    .accepting           (accepting[1]),
    .records_next        (records_next[1]),
    .ready               (slice_ready[1]),
    .idle                (slice_idle[1]),
    .taken               (slice_taken[1]),
    .lost                (lost[1]),
    .discarded           (discarded[1])
  );

  hpu_record_receiver #(
    .SLICE(2'd1)
  ) u_receiver1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .accepting     (accepting[1]),
    .records_next  (records_next[1]),
    .rec_valid     (slice_rec_valid[1]),
    .rec_data      (slice_rec_data[1]),
    .rec_ready     (slice_rec_ready[1]),
    .full          (record_full[1]),
    .record        (record[1]),
    .release_record(record_release[1])
  );

  hpu_slice u_slice1 (
    .core_clk      (slice_clk[1]),
    .tdc_clk       (tdc_clk1),
    .rst_n         (slice_rst_n[1]),
    .ev_valid      (ev1_valid),
    .ev_zone       (ev1_zone),
    .ev_bin        (ev1_bin),
    .ev_pass_end   (ev1_pass_end),
    .pass_start    (slice_pass_start[1]),
    .pass_index    (slice_pass_index[1]),
    .cfg_taps      (slice_cfg_taps[1]),
    .cfg_amb_start (slice_cfg_amb_start[1]),
    .cfg_amb_log2  (slice_cfg_amb_log2[1]),
    .cfg_threshold (slice_cfg_threshold[1]),
    .cfg_conf_shift(slice_cfg_conf_shift[1]),
    .stop_req      (slice_stop_req[1]),
    .rec_data      (slice_rec_data[1]),
    .rec_valid     (slice_rec_valid[1]),
    .rec_ready     (slice_rec_ready[1]),
    .stat_ready    (slice_stat_ready[1]),
    .stat_idle     (slice_stat_idle[1]),
    .stat_taken    (slice_stat_taken[1]),
    .stat_lost     (slice_stat_lost[1]),
    .stat_discarded(slice_stat_discarded[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  // SLICE 2
  hpu_slice_control u_control2 (
    .core_clk            (core_clk),
    .rst_n               (core_rst_n),
    .chip_rst_n          (rst_n),
    .test_mode           (test_mode),
    .run                 (slice_run[2]),
    .hold_reset          (slice_reset[2]),
    .pass_start          (start),
    .pass_index          (next_index),
    .cfg_taps            (active_taps),
    .cfg_amb_start       (active_amb_start),
    .cfg_amb_log2        (active_amb_log2),
    .cfg_threshold       (active_threshold),
    .cfg_conf_shift      (active_conf_shift),
    .slice_clk           (slice_clk[2]),
    .slice_rst_n         (slice_rst_n[2]),
    .slice_pass_start    (slice_pass_start[2]),
    .slice_pass_index    (slice_pass_index[2]),
    .slice_cfg_taps      (slice_cfg_taps[2]),
    .slice_cfg_amb_start (slice_cfg_amb_start[2]),
    .slice_cfg_amb_log2  (slice_cfg_amb_log2[2]),
    .slice_cfg_threshold (slice_cfg_threshold[2]),
    .slice_cfg_conf_shift(slice_cfg_conf_shift[2]),
    .slice_stop_req      (slice_stop_req[2]),
    .slice_stat_ready    (slice_stat_ready[2]),
    .slice_stat_idle     (slice_stat_idle[2]),
    .slice_stat_taken    (slice_stat_taken[2]),
    .slice_stat_lost     (slice_stat_lost[2]),
    .slice_stat_discarded(slice_stat_discarded[2]),
    .gate_open           (gate_open[2]),
    .soft_reset          (soft_reset[2]),
    .accepting           (accepting[2]),
    .records_next        (records_next[2]),
    .ready               (slice_ready[2]),
    .idle                (slice_idle[2]),
    .taken               (slice_taken[2]),
    .lost                (lost[2]),
    .discarded           (discarded[2])
  );

  hpu_record_receiver #(
    .SLICE(2'd2)
  ) u_receiver2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .accepting     (accepting[2]),
    .records_next  (records_next[2]),
    .rec_valid     (slice_rec_valid[2]),
    .rec_data      (slice_rec_data[2]),
    .rec_ready     (slice_rec_ready[2]),
    .full          (record_full[2]),
    .record        (record[2]),
    .release_record(record_release[2])
  );

  hpu_slice u_slice2 (
    .core_clk      (slice_clk[2]),
    .tdc_clk       (tdc_clk2),
    .rst_n         (slice_rst_n[2]),
    .ev_valid      (ev2_valid),
    .ev_zone       (ev2_zone),
    .ev_bin        (ev2_bin),
    .ev_pass_end   (ev2_pass_end),
    .pass_start    (slice_pass_start[2]),
    .pass_index    (slice_pass_index[2]),
    .cfg_taps      (slice_cfg_taps[2]),
    .cfg_amb_start (slice_cfg_amb_start[2]),
    .cfg_amb_log2  (slice_cfg_amb_log2[2]),
    .cfg_threshold (slice_cfg_threshold[2]),
    .cfg_conf_shift(slice_cfg_conf_shift[2]),
    .stop_req      (slice_stop_req[2]),
    .rec_data      (slice_rec_data[2]),
    .rec_valid     (slice_rec_valid[2]),
    .rec_ready     (slice_rec_ready[2]),
    .stat_ready    (slice_stat_ready[2]),
    .stat_idle     (slice_stat_idle[2]),
    .stat_taken    (slice_stat_taken[2]),
    .stat_lost     (slice_stat_lost[2]),
    .stat_discarded(slice_stat_discarded[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  // SLICE 3
  hpu_slice_control u_control3 (
    .core_clk            (core_clk),
    .rst_n               (core_rst_n),
    .chip_rst_n          (rst_n),
    .test_mode           (test_mode),
    .run                 (slice_run[3]),
    .hold_reset          (slice_reset[3]),
    .pass_start          (start),
    .pass_index          (next_index),
    .cfg_taps            (active_taps),
    .cfg_amb_start       (active_amb_start),
    .cfg_amb_log2        (active_amb_log2),
    .cfg_threshold       (active_threshold),
    .cfg_conf_shift      (active_conf_shift),
    .slice_clk           (slice_clk[3]),
    .slice_rst_n         (slice_rst_n[3]),
    .slice_pass_start    (slice_pass_start[3]),
    .slice_pass_index    (slice_pass_index[3]),
    .slice_cfg_taps      (slice_cfg_taps[3]),
    .slice_cfg_amb_start (slice_cfg_amb_start[3]),
    .slice_cfg_amb_log2  (slice_cfg_amb_log2[3]),
    .slice_cfg_threshold (slice_cfg_threshold[3]),
    .slice_cfg_conf_shift(slice_cfg_conf_shift[3]),
    .slice_stop_req      (slice_stop_req[3]),
    .slice_stat_ready    (slice_stat_ready[3]),
    .slice_stat_idle     (slice_stat_idle[3]),
    .slice_stat_taken    (slice_stat_taken[3]),
    .slice_stat_lost     (slice_stat_lost[3]),
    .slice_stat_discarded(slice_stat_discarded[3]),
    .gate_open           (gate_open[3]),
    .soft_reset          (soft_reset[3]),
    .accepting           (accepting[3]),
    .records_next        (records_next[3]),
    .ready               (slice_ready[3]),
    .idle                (slice_idle[3]),
    .taken               (slice_taken[3]),
    .lost                (lost[3]),
    .discarded           (discarded[3])
  );

  hpu_record_receiver #(
    .SLICE(2'd3)
  ) u_receiver3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .accepting     (accepting[3]),
    .records_next  (records_next[3]),
    .rec_valid     (slice_rec_valid[3]),
    .rec_data      (slice_rec_data[3]),
    .rec_ready     (slice_rec_ready[3]),
    .full          (record_full[3]),
    .record        (record[3]),
    .release_record(record_release[3])
  );

  hpu_slice u_slice3 (
    .core_clk      (slice_clk[3]),
    .tdc_clk       (tdc_clk3),
    .rst_n         (slice_rst_n[3]),
    .ev_valid      (ev3_valid),
    .ev_zone       (ev3_zone),
    .ev_bin        (ev3_bin),
    .ev_pass_end   (ev3_pass_end),
    .pass_start    (slice_pass_start[3]),
    .pass_index    (slice_pass_index[3]),
    .cfg_taps      (slice_cfg_taps[3]),
    .cfg_amb_start (slice_cfg_amb_start[3]),
    .cfg_amb_log2  (slice_cfg_amb_log2[3]),
    .cfg_threshold (slice_cfg_threshold[3]),
    .cfg_conf_shift(slice_cfg_conf_shift[3]),
    .stop_req      (slice_stop_req[3]),
    .rec_data      (slice_rec_data[3]),
    .rec_valid     (slice_rec_valid[3]),
    .rec_ready     (slice_rec_ready[3]),
    .stat_ready    (slice_stat_ready[3]),
    .stat_idle     (slice_stat_idle[3]),
    .stat_taken    (slice_stat_taken[3]),
    .stat_lost     (slice_stat_lost[3]),
    .stat_discarded(slice_stat_discarded[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // MERGER
  hpu_merger u_merger (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .full          (record_full),
    .record        (record),
    .release_record(record_release),
    .started       (started),
    .started_index (started_index),
    .taken         (slice_taken),
    .slice_reset   (soft_reset),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .drained       (drained),
    .reading       (reading),
    .drain_start   (drain_start),
    .drain_buffer  (drain_buffer),
    .drain_band    (drain_band),
    .drain_written (drain_written),
    .dropped       (dropped),
    .nodata_valid  (nodata_valid),
    .nodata_count  (nodata_count)
  );

  // LINE BUFFERS
  // The draining buffer takes the output unit's port and any other the
  // merger's, each through one multiplexer on the registered buffer state.
  assign buffer_enable[0] = reading[0] ? read_enable : write_enable[0];
  assign buffer_write[0] = !reading[0] && write_enable[0];
  assign buffer_address[0] = reading[0] ? read_address : write_address;
  assign buffer_enable[1] = reading[1] ? read_enable : write_enable[1];
  assign buffer_write[1] = !reading[1] && write_enable[1];
  assign buffer_address[1] = reading[1] ? read_address : write_address;

  hpu_line_ram u_line_buffer0 (
    .clk       (core_clk),
    .enable    (buffer_enable[0]),
    .write     (buffer_write[0]),
    .address   (buffer_address[0]),
    .write_data(write_data),
    .read_data (buffer_read_data[0])
  );

  hpu_line_ram u_line_buffer1 (
    .clk       (core_clk),
    .enable    (buffer_enable[1]),
    .write     (buffer_write[1]),
    .address   (buffer_address[1]),
    .write_data(write_data),
    .read_data (buffer_read_data[1])
  );

  // OUTPUT UNIT
  hpu_output_unit u_output_unit (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n),
    .start          (drain_start),
    .buffer         (drain_buffer),
    .band           (drain_band),
    .written        (drain_written),
    .drained        (drained),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data0     (buffer_read_data[0]),
    .read_data1     (buffer_read_data[1]),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_frame_start(out_frame_start),
    .out_line_end   (out_line_end),
    .out_ready      (out_ready)
  );

  // TOP SCAN CHAINS
  // Chains 16 to 19 are stitched at scan insertion.
  assign scan_out[19:16] = 4'd0;
  assign unused_scan_in = scan_in[19:16];

endmodule
