// Configuration, control and status registers reached over the register ring.
module hpu_register_file
  import hpu_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  // RING ACCESS
  input  logic                request,
  input  logic                access_write,
  input  logic [5:0]          access_address,
  input  logic [15:0]         access_data,
  output logic                acknowledge,
  output logic [15:0]         read_data,

  // CONTROL
  output logic [3:0]          slice_run,
  output logic [3:0]          slice_reset,

  // ACTIVE CONFIGURATION
  output logic [6*TAPS-1:0]   active_taps,
  output logic [7:0]          active_amb_start,
  output logic [2:0]          active_amb_log2,
  output logic [15:0]         active_threshold,
  output logic [3:0]          active_conf_shift,

  // STATUS
  input  logic [3:0]          slice_ready,
  input  logic [3:0]          gate_open,
  input  logic [3:0]          slice_idle,
  input  logic [3:0][15:0]    lost,
  input  logic [3:0][15:0]    discarded,

  // COUNTER EVENTS
  input  logic                dropped,
  input  logic                nodata_valid,
  input  logic [7:0]          nodata_count
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_SLICE_RUN = 6'h01;
  localparam logic [5:0] ADDRESS_COMMIT = 6'h02;
  localparam logic [5:0] ADDRESS_SLICE_RESET = 6'h03;
  localparam logic [5:0] ADDRESS_TAP0 = 6'h04;
  localparam logic [5:0] ADDRESS_AMB_WINDOW = 6'h10;
  localparam logic [5:0] ADDRESS_THRESHOLD = 6'h11;
  localparam logic [5:0] ADDRESS_CONF_SHIFT = 6'h12;
  localparam logic [5:0] ADDRESS_STATUS = 6'h13;
  localparam logic [5:0] ADDRESS_LOST0 = 6'h14;
  localparam logic [5:0] ADDRESS_DISCARDED0 = 6'h18;
  localparam logic [5:0] ADDRESS_DROPPED = 6'h1C;
  localparam logic [5:0] ADDRESS_NODATA = 6'h1E;

  localparam logic [15:0] IDENTITY = 16'h4850;

  logic                request_sync;
  logic                access;
  logic                write_strobe;
  logic                commit_pending;
  logic [15:0]         read_value;

  logic [TAPS-1:0][5:0] shadow_taps;
  logic [7:0]          shadow_amb_start;
  logic [2:0]          shadow_amb_log2;
  logic [15:0]         shadow_threshold;
  logic [3:0]          shadow_conf_shift;

  logic [15:0]         dropped_count;
  logic [15:0]         nodata_total;

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [7:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {9'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  hpu_sync u_request_sync (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // HANDSHAKE
  // The access takes the one cycle in which the synchronised request is high
  // and the acknowledge is still low. Address and data are held by the node.
  assign access = request_sync && !acknowledge;
  assign write_strobe = access && access_write;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      read_data <= '0;
    end else begin
      acknowledge <= request_sync;
      if (access) begin
        read_data <= read_value;
      end
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_run <= 4'hF;
      slice_reset <= 4'h0;
    end else if (write_strobe) begin
      if (access_address == ADDRESS_SLICE_RUN) begin
        slice_run <= access_data[3:0];
      end
      if (access_address == ADDRESS_SLICE_RESET) begin
        slice_reset <= access_data[3:0];
      end
    end
  end

  // SHADOW SET
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_taps <= '0;
      shadow_amb_start <= '0;
      shadow_amb_log2 <= '0;
      shadow_threshold <= '0;
      shadow_conf_shift <= '0;
    end else if (write_strobe) begin
      for (int k = 0; k < TAPS; k++) begin
        if (access_address == ADDRESS_TAP0 + 6'(k)) begin
          shadow_taps[k] <= access_data[5:0];
        end
      end
      if (access_address == ADDRESS_AMB_WINDOW) begin
        shadow_amb_start <= access_data[7:0];
        shadow_amb_log2 <= access_data[10:8];
      end
      if (access_address == ADDRESS_THRESHOLD) begin
        shadow_threshold <= access_data;
      end
      if (access_address == ADDRESS_CONF_SHIFT) begin
        shadow_conf_shift <= access_data[3:0];
      end
    end
  end

  // ACTIVE SET
  // The copy is made one cycle after the COMMIT write, so a pass start sampled
  // at the pin in the cycle of the write still takes the old set.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      active_taps <= '0;
      active_amb_start <= '0;
      active_amb_log2 <= '0;
      active_threshold <= '0;
      active_conf_shift <= '0;
    end else begin
      commit_pending <= write_strobe && access_address == ADDRESS_COMMIT;
      if (commit_pending) begin
        active_taps <= shadow_taps;
        active_amb_start <= shadow_amb_start;
        active_amb_log2 <= shadow_amb_log2;
        active_threshold <= shadow_threshold;
        active_conf_shift <= shadow_conf_shift;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= '0;
      nodata_total <= '0;
    end else begin
      if (dropped) begin
        dropped_count <= saturating_add(dropped_count, 8'd1);
      end
      if (nodata_valid) begin
        nodata_total <= saturating_add(nodata_total, nodata_count);
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID: read_value = IDENTITY;
      ADDRESS_SLICE_RUN: read_value = {12'd0, slice_run};
      ADDRESS_SLICE_RESET: read_value = {12'd0, slice_reset};
      ADDRESS_AMB_WINDOW: read_value = {5'd0, shadow_amb_log2, shadow_amb_start};
      ADDRESS_THRESHOLD: read_value = shadow_threshold;
      ADDRESS_CONF_SHIFT: read_value = {12'd0, shadow_conf_shift};
      ADDRESS_STATUS: read_value = {4'd0, slice_idle, gate_open, slice_ready};
      ADDRESS_DROPPED: read_value = dropped_count;
      ADDRESS_NODATA: read_value = nodata_total;
      default: read_value = '0;
    endcase
    for (int k = 0; k < TAPS; k++) begin
      if (access_address == ADDRESS_TAP0 + 6'(k)) begin
        read_value = {10'd0, shadow_taps[k]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (access_address == ADDRESS_LOST0 + 6'(i)) begin
        read_value = lost[i];
      end
      if (access_address == ADDRESS_DISCARDED0 + 6'(i)) begin
        read_value = discarded[i];
      end
    end
  end

endmodule
