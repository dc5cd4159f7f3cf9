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
  input  logic              hold_reset,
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
  input  logic              slice_stat_taken,
  input  logic [15:0]       slice_stat_lost,
  input  logic [15:0]       slice_stat_discarded,

  // STATE SEEN BY THE TOP
  output logic              gate_open,
  output logic              soft_reset,
  output logic              accepting,      // outputs of the slice count this cycle
  output logic              records_next,   // the record port may be ready next cycle
  output logic              ready,
  output logic              idle,
  output logic              taken,          // the slice queued the pass sent 3 cycles ago
  output logic [15:0]       lost,
  output logic [15:0]       discarded
);

  localparam logic [2:0] CLOSE_DELAY = 3'd7;   // gate closes 8 cycles after stop_req
  localparam logic [2:0] OPEN_DELAY = 3'd1;    // stop_req falls 2 cycles after the gate opens
  localparam logic [3:0] RESET_HOLD = 4'd15;   // soft reset held at least 16 cycles

  typedef enum logic [1:0] {
    RUNNING,
    STOPPING,
    STOPPED,
    STARTING
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        gate_next;
  logic        stop_next;
  logic [3:0]  reset_held;
  logic        reset_next;
  logic        ready_captured;
  logic        idle_captured;
  logic        taken_captured;
  logic [15:0] lost_captured;
  logic [15:0] discarded_captured;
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
      taken_captured <= 1'b0;
      lost_captured <= '0;
      discarded_captured <= '0;
    end else begin
      ready_captured <= slice_stat_ready;
      idle_captured <= slice_stat_idle;
      taken_captured <= slice_stat_taken;
      lost_captured <= slice_stat_lost;
      discarded_captured <= slice_stat_discarded;
    end
  end

  // While the gate is closed the captured outputs are frozen values, and from
  // the first cycle of a soft reset they are stale, so both are masked.
  assign accepting = gate_open && !soft_reset;
  assign ready = accepting && ready_captured;
  assign idle = accepting && idle_captured;
  assign taken = accepting && taken_captured;
  assign lost = accepting ? lost_captured : '0;
  assign discarded = accepting ? discarded_captured : '0;

  // STOP AND RESTART
  // stop_req rises at once and the gate closes 8 cycles later, once every
  // pass_start and record handshake sent before the stop has reached the
  // slice's registers. On a restart the slice runs 2 cycles with stop_req
  // still high, so that its port registers hold fresh values first.
  always_comb begin
    state_next = state;
    count_next = count + 3'd1;
    gate_next = gate_open;
    stop_next = slice_stop_req;
    case (state)
      RUNNING: begin
        if (!run) begin
          state_next = STOPPING;
          count_next = '0;
          stop_next = 1'b1;
        end
      end
      STOPPING: begin
        if (run) begin
          state_next = STARTING;
          count_next = '0;
        end else if (count == CLOSE_DELAY) begin
          state_next = STOPPED;
          gate_next = 1'b0;
        end
      end
      STOPPED: begin
        if (run) begin
          state_next = STARTING;
          count_next = '0;
          gate_next = 1'b1;
        end
      end
      STARTING: begin
        if (!run) begin
          state_next = STOPPING;
          count_next = '0;
        end else if (count == OPEN_DELAY) begin
          state_next = RUNNING;
          stop_next = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUNNING;
      count <= '0;
      gate_open <= 1'b1;
      slice_stop_req <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      gate_open <= gate_next;
      slice_stop_req <= stop_next;
    end
  end

  // SOFT RESET
  assign reset_next = hold_reset || (soft_reset && reset_held != RESET_HOLD);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset <= 1'b0;
      reset_held <= '0;
    end else begin
      soft_reset <= reset_next;
      if (!soft_reset) begin
        reset_held <= '0;
      end else if (reset_held != RESET_HOLD) begin
        reset_held <= reset_held + 4'd1;
      end
    end
  end

  // The receiver's rec_ready register falls in the same cycle as stop_req
  // rises or the soft reset asserts.
  assign records_next = !stop_next && !reset_next;

  // PASS AND CONFIGURATION
  // A pass goes out only with stop_req low in the same cycle, because the
  // slice drops a pass_start that meets stop_req. The boundary registers load
  // only with a pass sent to this slice, so they hold its last configuration.
  assign send = pass_start && records_next && ready;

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
