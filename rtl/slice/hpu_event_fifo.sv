// Event FIFO from tdc_clk to core_clk with the drop rules and the lost-event count.
module hpu_event_fifo (
  // WRITE SIDE
  input  logic        tdc_clk,
  input  logic        tdc_rst_n,
  input  logic [1:0]  ev_valid,
  input  logic [1:0]  ev_zone,
  input  logic [15:0] ev_bin,
  input  logic        ev_pass_end,

  // READ SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_ready,      // banks cleared
  output logic        head_valid,
  output logic        head_marker,
  output logic [4:0]  taken_count,     // entries taken so far
  output logic [4:0]  written_count,   // entries written, as the read side sees them
  input  logic        take,            // only with head_valid
  input  logic        keep,            // a pass is open and takes the events
  output logic [1:0]  event_valid,
  output logic [1:0]  event_zone,
  output logic [15:0] event_bin,
  output logic        marker_waiting,
  output logic [15:0] lost_count
);

  typedef struct packed {
    logic        marker;
    logic [1:0]  valid;
    logic [1:0]  zone;
    logic [15:0] bin;
  } entry_t;

  localparam int DEPTH = 16;
  localparam int LANE_BITS = 4;
  localparam int MARKER_BITS = 16;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
    logic [4:0] result;
    result[4] = value[4];
    for (int i = 3; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [LANE_BITS-1:0] lane_gray_to_binary(input logic [LANE_BITS-1:0] value);
    logic [LANE_BITS-1:0] result;
    result[LANE_BITS-1] = value[LANE_BITS-1];
    for (int i = LANE_BITS - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  function automatic logic [MARKER_BITS-1:0] marker_gray_to_binary(input logic [MARKER_BITS-1:0] value);
    logic [MARKER_BITS-1:0] result;
    result[MARKER_BITS-1] = value[MARKER_BITS-1];
    for (int i = MARKER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  entry_t memory [DEPTH];

  logic [4:0] write_pointer;
  logic [4:0] write_pointer_gray;
  logic [4:0] markers_written;
  logic [4:0] markers_written_gray;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_gray;
  logic [4:0] markers_read;
  logic [4:0] markers_read_gray;

  logic [1:0][LANE_BITS-1:0] lane_drops_gray;
  logic [MARKER_BITS-1:0]    marker_drops_gray;

  // ============================================================
  // WRITE SIDE (tdc_clk)
  // ============================================================

  // SYNCHRONISERS INTO tdc_clk
  logic       write_ready;
  logic [4:0] read_pointer_seen_gray;
  logic [4:0] read_pointer_seen;

  hpu_sync u_ready_sync (
    .clk  (tdc_clk),
    .rst_n(tdc_rst_n),
    .d    (core_ready),
    .q    (write_ready)
  );

  for (genvar i = 0; i < 5; i++) begin : g_read_pointer_sync
    hpu_sync u_sync (
      .clk  (tdc_clk),
      .rst_n(tdc_rst_n),
      .d    (read_pointer_gray[i]),
      .q    (read_pointer_seen_gray[i])
    );
  end

  assign read_pointer_seen = gray_to_binary(read_pointer_seen_gray);

  // WRITE DECISION
  // The pins are written on the edge that samples them, so an entry needs no later edge to reach the
  // FIFO. The room flags come from registers only (the write pointer, the synchronised read pointer
  // and the accepting flag), so they settle early in the cycle, and only the write gate and its
  // fan-out sit behind the pins. An entry without a marker needs two free entries and a marker
  // one, so a marker always finds the entry that events left.
  logic       accepting;
  logic [4:0] used;
  logic       event_room;
  logic       marker_room;
  logic       write_entry;
  logic [1:0] lane_dropped;
  logic       marker_dropped;

  assign used = write_pointer - read_pointer_seen;
  assign event_room = accepting && used <= 5'd14;
  assign marker_room = accepting && used <= 5'd15;

  assign write_entry = ((|ev_valid) && event_room) || (ev_pass_end && marker_room);
  assign lane_dropped = ev_valid & {2{accepting && !event_room}};
  assign marker_dropped = ev_pass_end && accepting && !marker_room;

  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= write_ready;
    end
  end

  // STORAGE
  entry_t new_entry;

  always_comb begin
    new_entry.marker = ev_pass_end;
    new_entry.valid = ev_valid & {2{event_room}};
    new_entry.zone = ev_zone;
    new_entry.bin = ev_bin;
  end

  always_ff @(posedge tdc_clk) begin
    if (write_entry) begin
      memory[write_pointer[3:0]] <= new_entry;
    end
  end

  // WRITE POINTER AND MARKER COUNT
  logic [4:0] write_pointer_next;
  logic [4:0] write_pointer_gray_next;
  logic [4:0] markers_written_next;
  logic [4:0] markers_written_gray_next;

  assign write_pointer_next = write_pointer + 5'd1;
  assign write_pointer_gray_next = binary_to_gray(write_pointer_next);
  assign markers_written_next = markers_written + 5'd1;
  assign markers_written_gray_next = binary_to_gray(markers_written_next);

  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      markers_written <= '0;
      markers_written_gray <= '0;
    end else if (write_entry) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_gray_next;
      if (ev_pass_end) begin
        markers_written <= markers_written_next;
        markers_written_gray <= markers_written_gray_next;
      end
    end
  end

  // DROP COUNTS
  // Gray counters of drops, read by core_clk through synchronisers. A lane drops at most one event
  // an edge, and core_clk samples faster, so four bits hold every step while core_clk runs and the
  // few that a stop can leave unsampled. Markers keep coming while a slice is stopped, so their
  // count is full width and saturates, and core_clk takes its difference as it does the lanes'.
  logic [1:0][LANE_BITS-1:0] lane_drops_next;
  logic [MARKER_BITS-1:0]    marker_drops;
  logic [MARKER_BITS-1:0]    marker_drops_next;
  logic                      marker_drops_full;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_drops
    assign lane_drops_next[lane] = lane_gray_to_binary(lane_drops_gray[lane]) + 1'b1;

    always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
      if (!tdc_rst_n) begin
        lane_drops_gray[lane] <= '0;
      end else if (lane_dropped[lane]) begin
        lane_drops_gray[lane] <= lane_drops_next[lane] ^ (lane_drops_next[lane] >> 1);
      end
    end
  end

  assign marker_drops = marker_gray_to_binary(marker_drops_gray);
  assign marker_drops_full = &marker_drops;
  assign marker_drops_next = marker_drops + 1'b1;

  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      marker_drops_gray <= '0;
    end else if (marker_dropped && !marker_drops_full) begin
      marker_drops_gray <= marker_drops_next ^ (marker_drops_next >> 1);
    end
  end

  // ============================================================
  // READ SIDE (core_clk)
  // ============================================================

  // SYNCHRONISERS INTO core_clk
  logic [4:0] write_pointer_seen_gray;
  logic [4:0] markers_written_seen_gray;

  for (genvar i = 0; i < 5; i++) begin : g_write_pointer_sync
    hpu_sync u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (write_pointer_gray[i]),
      .q    (write_pointer_seen_gray[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_marker_count_sync
    hpu_sync u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (markers_written_gray[i]),
      .q    (markers_written_seen_gray[i])
    );
  end

  assign written_count = gray_to_binary(write_pointer_seen_gray);

  // HEAD ENTRY
  // The pass control decides when the head is taken, so an entry that closes a pass can wait here.
  entry_t head;
  entry_t read_entry;
  logic   head_load;
  logic   empty;

  assign read_entry = memory[read_pointer[3:0]];
  assign empty = read_pointer_gray == write_pointer_seen_gray;
  assign head_load = !empty && (!head_valid || take);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      head <= '0;
    end else if (head_load) begin
      head_valid <= 1'b1;
      head <= read_entry;
    end else if (take) begin
      head_valid <= 1'b0;
    end
  end

  assign head_marker = head.marker;

  // TAKEN COUNT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taken_count <= '0;
    end else if (take) begin
      taken_count <= taken_count + 5'd1;
    end
  end

  // READ POINTER AND MARKER COUNT
  logic [4:0] read_pointer_next;
  logic [4:0] markers_read_next;

  assign read_pointer_next = read_pointer + 5'd1;
  assign markers_read_next = markers_read + 5'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
      markers_read <= '0;
      markers_read_gray <= '0;
    end else if (head_load) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= binary_to_gray(read_pointer_next);
      if (read_entry.marker) begin
        markers_read <= markers_read_next;
        markers_read_gray <= binary_to_gray(markers_read_next);
      end
    end
  end

  // EVENTS TO THE ACCUMULATORS
  assign event_valid = head.valid & {2{take && keep}};
  assign event_zone = head.zone;
  assign event_bin = head.bin;

  // A marker whose count has not yet arrived keeps the slice from reporting idle.
  assign marker_waiting = (head_valid && head.marker) || (markers_read_gray != markers_written_seen_gray);

  // DROP COUNTS INTO core_clk
  logic [1:0][LANE_BITS-1:0] lane_drops_seen_gray;
  logic [MARKER_BITS-1:0]    marker_drops_seen_gray;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_drops_sync
    for (genvar i = 0; i < LANE_BITS; i++) begin : g_bit
      hpu_sync u_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (lane_drops_gray[lane][i]),
        .q    (lane_drops_seen_gray[lane][i])
      );
    end
  end

  for (genvar i = 0; i < MARKER_BITS; i++) begin : g_marker_drops_sync
    hpu_sync u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (marker_drops_gray[i]),
      .q    (marker_drops_seen_gray[i])
    );
  end

  // LOST EVENTS
  // Drops of the write side arrive as counts, and events taken while no pass is open add to them.
  // Both sides clear together in reset, so the steps of the counts sum to the drops since.
  logic [1:0][LANE_BITS-1:0] lane_drops_binary;
  logic [1:0][LANE_BITS-1:0] lane_drops_seen;
  logic [1:0][LANE_BITS-1:0] lane_step;
  logic [MARKER_BITS-1:0]    marker_drops_binary;
  logic [MARKER_BITS-1:0]    marker_drops_seen;
  logic [MARKER_BITS-1:0]    marker_step;
  logic [1:0]                unclaimed;
  logic [1:0]                unclaimed_lost;
  logic [17:0]               lost_sum;

  assign unclaimed = head.valid & {2{take && !keep}};
  assign lane_drops_binary[0] = lane_gray_to_binary(lane_drops_seen_gray[0]);
  assign lane_drops_binary[1] = lane_gray_to_binary(lane_drops_seen_gray[1]);
  assign marker_drops_binary = marker_gray_to_binary(marker_drops_seen_gray);
  assign lost_sum = {2'd0, lost_count} + {2'd0, marker_step} + {14'd0, lane_step[0]}
                  + {14'd0, lane_step[1]} + {16'd0, unclaimed_lost};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_drops_seen <= '0;
      lane_step <= '0;
      marker_drops_seen <= '0;
      marker_step <= '0;
      unclaimed_lost <= '0;
      lost_count <= '0;
    end else begin
      lane_drops_seen <= lane_drops_binary;
      lane_step[0] <= lane_drops_binary[0] - lane_drops_seen[0];
      lane_step[1] <= lane_drops_binary[1] - lane_drops_seen[1];
      marker_drops_seen <= marker_drops_binary;
      marker_step <= marker_drops_binary - marker_drops_seen;
      unclaimed_lost <= {1'b0, unclaimed[0]} + {1'b0, unclaimed[1]};
      lost_count <= (|lost_sum[17:16]) ? 16'hffff : lost_sum[15:0];
    end
  end

endmodule
