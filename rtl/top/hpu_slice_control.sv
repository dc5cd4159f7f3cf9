// Stop gate, soft reset and boundary registers of one slice.
module hpu_slice_control
  import hpu_pkg::*;
(
  input  logic              core_clk,
  input  logic              rst_n,
  input  logic              chip_rst_n,
  input  logic              test_mode,

  // REQUESTS
  input  logic              run,
  input  logic [15:0]       abort_timeout,
  input  logic              pass_start,
  input  logic [7:0]        pass_index,
  input  logic [6*TAPS-1:0] cfg_taps,
  input  logic [7:0]        cfg_amb_start,
  input  logic [2:0]        cfg_amb_log2,
  input  logic [15:0]       cfg_threshold,
  input  logic [3:0]        cfg_conf_shift,

  // SLICE CLOCK AND RESET
  output logic              slice_clk,
  output logic              slice_rst_n,

  // SLICE PORTS
  output logic              slice_pass_start,
  output logic [7:0]        slice_pass_index,
  output logic [6*TAPS-1:0] slice_cfg_taps,
  output logic [7:0]        slice_cfg_amb_start,
  output logic [2:0]        slice_cfg_amb_log2,
  output logic [15:0]       slice_cfg_threshold,
  output logic [3:0]        slice_cfg_conf_shift,
  output logic              slice_stop_req,
  input  logic              slice_stat_ready,
  input  logic              slice_stat_idle,
  input  logic [15:0]       slice_stat_lost,
  input  logic [15:0]       slice_stat_discarded,

  // STATE SEEN BY THE TOP
  output logic              gate_open,
  output logic              soft_reset,
  output logic              accepting,
  output logic              ready,
  output logic              idle,
  output logic [15:0]       lost,
  output logic [15:0]       discarded,
  output logic              aborted
);

  typedef enum logic [1:0] {
    RUNNING,
    STOPPING,
    STOPPED,
    RESTARTING
  } state_t;

  state_t      state;
  logic [19:0] timer;
  logic        ready_captured;
  logic        idle_captured;
  logic [15:0] lost_captured;
  logic [15:0] discarded_captured;
  logic        settled;
  logic        timed_out;
  logic        hold_done;
  logic        send;

  // STOP GATE AND SLICE RESET
  hpu_clock_gate u_gate (
    .clk        (core_clk),
    .enable     (gate_open),
    .test_enable(test_mode),
    .gated_clk  (slice_clk)
  );

  // The soft reset joins the chip reset asynchronously. In shift mode it is
  // forced inactive, so no shifted bit can reset the slice.
  assign slice_rst_n = chip_rst_n & (test_mode | ~soft_reset);

  // SLICE OUTPUTS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_captured <= 1'b0;
      idle_captured <= 1'b0;
      lost_captured <= '0;
      discarded_captured <= '0;
    end else begin
      ready_captured <= slice_stat_ready;
      idle_captured <= slice_stat_idle;
      lost_captured <= slice_stat_lost;
      discarded_captured <= slice_stat_discarded;
    end
  end

  assign accepting = gate_open && !soft_reset;
  assign ready = accepting && ready_captured;
  assign idle = accepting && idle_captured;
  assign lost = accepting ? lost_captured : '0;
  assign discarded = accepting ? discarded_captured : '0;

  // STOP, ABORT AND RESTART
  // Idle is trusted only after 16 cycles of stop_req, so that it reflects a
  // pass_start sent just before the request and the slice's own pipeline.
  assign settled = |timer[19:4];
  assign timed_out = timer[19:4] >= abort_timeout;
  assign hold_done = timer[3:0] == 4'hF;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUNNING;
      timer <= '0;
      gate_open <= 1'b1;
      soft_reset <= 1'b0;
      slice_stop_req <= 1'b0;
      aborted <= 1'b0;
    end else begin
      aborted <= 1'b0;
      case (state)
        RUNNING: begin
          timer <= '0;
          if (!run) begin
            state <= STOPPING;
            slice_stop_req <= 1'b1;
          end
        end
        STOPPING: begin
          timer <= timer + 20'd1;
          if ((settled && idle) || timed_out) begin
            state <= STOPPED;
            gate_open <= 1'b0;
            soft_reset <= 1'b1;
            slice_stop_req <= 1'b0;
            aborted <= !(settled && idle);
          end
        end
        STOPPED: begin
          timer <= '0;
          if (run) begin
            state <= RESTARTING;
            gate_open <= 1'b1;
          end
        end
        RESTARTING: begin
          timer <= timer + 20'd1;
          if (hold_done) begin
            state <= RUNNING;
            soft_reset <= 1'b0;
          end
        end
      endcase
    end
  end

  // PASS AND CONFIGURATION
  // The boundary registers load only with a pass sent to this slice, so they
  // hold the configuration of its last pass.
  assign send = pass_start && state == RUNNING && run && ready;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_pass_start <= 1'b0;
      slice_pass_index <= '0;
      slice_cfg_taps <= '0;
      slice_cfg_amb_start <= '0;
      slice_cfg_amb_log2 <= '0;
      slice_cfg_threshold <= '0;
      slice_cfg_conf_shift <= '0;
    end else begin
      slice_pass_start <= send;
      if (send) begin
        slice_pass_index <= pass_index;
        slice_cfg_taps <= cfg_taps;
        slice_cfg_amb_start <= cfg_amb_start;
        slice_cfg_amb_log2 <= cfg_amb_log2;
        slice_cfg_threshold <= cfg_threshold;
        slice_cfg_conf_shift <= cfg_conf_shift;
      end
    end
  end

endmodule
