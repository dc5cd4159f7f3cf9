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
  } cycle_t;

  // An entry also carries the drops seen since the last written entry.
  typedef struct packed {
    logic [3:0] lost;
    cycle_t     cycle;
  } entry_t;

  localparam int DEPTH = 16;
  localparam logic [3:0] LOST_MAX = 4'd15;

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

  entry_t memory [DEPTH];

  logic [4:0] write_pointer;
  logic [4:0] write_pointer_gray;
  logic [4:0] markers_written;
  logic [4:0] markers_written_gray;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_gray;
  logic [4:0] markers_read;
  logic [4:0] markers_read_gray;

  // ============================================================
  // WRITE SIDE (tdc_clk)
  // ============================================================

  // CAPTURE
  logic [1:0]  capture_valid;
  logic [1:0]  capture_zone;
  logic [15:0] capture_bin;
  logic        capture_marker;

  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      capture_valid <= '0;
      capture_zone <= '0;
      capture_bin <= '0;
      capture_marker <= 1'b0;
    end else begin
      capture_valid <= ev_valid;
      capture_zone <= ev_zone;
      capture_bin <= ev_bin;
      capture_marker <= ev_pass_end;
    end
  end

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

  // FREE ENTRIES
  logic [4:0] used;
  logic       two_free;
  logic       one_free;

  assign used = write_pointer - read_pointer_seen;
  assign two_free = used <= 5'd14;
  assign one_free = used <= 5'd15;

  // DROP RULES
  logic [15:0] pending_lost;
  logic        has_entry;
  logic [1:0]  lane_count;
  logic        write_entry;
  logic        keep_events;
  logic [1:0]  dropped;

  assign has_entry = (|capture_valid) | capture_marker;
  assign lane_count = {1'b0, capture_valid[0]} + {1'b0, capture_valid[1]};

  // Pending drops also travel in an entry of their own, so the count arrives when no event follows.
  always_comb begin
    write_entry = 1'b0;
    keep_events = 1'b0;
    dropped = 2'd0;
    if (write_ready) begin
      if (has_entry) begin
        if (two_free) begin
          write_entry = 1'b1;
          keep_events = 1'b1;
        end else if (capture_marker && one_free) begin
          write_entry = 1'b1;
          dropped = lane_count;
        end else begin
          dropped = lane_count + {1'b0, capture_marker};
        end
      end else if (pending_lost != 16'd0 && two_free) begin
        write_entry = 1'b1;
      end
    end
  end

  // PENDING DROP COUNT
  logic        pending_large;
  logic [3:0]  carried_lost;
  logic [15:0] kept_lost;
  logic [16:0] pending_sum;

  assign pending_large = pending_lost > {12'd0, LOST_MAX};
  assign carried_lost = pending_large ? LOST_MAX : pending_lost[3:0];

  always_comb begin
    kept_lost = pending_lost;
    if (write_entry) begin
      kept_lost = pending_large ? pending_lost - {12'd0, LOST_MAX} : 16'd0;
    end
  end

  assign pending_sum = {1'b0, kept_lost} + {15'd0, dropped};

  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      pending_lost <= '0;
    end else if (pending_sum[16]) begin
      pending_lost <= 16'hffff;
    end else begin
      pending_lost <= pending_sum[15:0];
    end
  end

  // STORAGE
  entry_t new_entry;

  always_comb begin
    new_entry.lost = carried_lost;
    new_entry.cycle.marker = capture_marker;
    new_entry.cycle.valid = keep_events ? capture_valid : 2'b00;
    new_entry.cycle.zone = capture_zone;
    new_entry.cycle.bin = capture_bin;
  end

  always_ff @(posedge tdc_clk) begin
    if (write_entry) begin
      memory[write_pointer[3:0]] <= new_entry;
    end
  end

  // WRITE POINTER AND MARKER COUNT
  logic [4:0] write_pointer_next;
  logic [4:0] markers_written_next;

  assign write_pointer_next = write_pointer + 5'd1;
  assign markers_written_next = markers_written + 5'd1;

  always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
    if (!tdc_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      markers_written <= '0;
      markers_written_gray <= '0;
    end else if (write_entry) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= binary_to_gray(write_pointer_next);
      if (capture_marker) begin
        markers_written <= markers_written_next;
        markers_written_gray <= binary_to_gray(markers_written_next);
      end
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
  cycle_t head;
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
      head <= read_entry.cycle;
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
      if (read_entry.cycle.marker) begin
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

  // LOST EVENTS
  // Drops of the write side arrive with the entries, and events taken while no pass is open add to them.
  logic [1:0]  unclaimed;
  logic [3:0]  arrived_lost;
  logic [1:0]  unclaimed_lost;
  logic [16:0] lost_sum;

  assign unclaimed = head.valid & {2{take && !keep}};
  assign lost_sum = {1'b0, lost_count} + {13'd0, arrived_lost} + {15'd0, unclaimed_lost};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arrived_lost <= '0;
      unclaimed_lost <= '0;
      lost_count <= '0;
    end else begin
      arrived_lost <= head_load ? read_entry.lost : 4'd0;
      unclaimed_lost <= {1'b0, unclaimed[0]} + {1'b0, unclaimed[1]};
      lost_count <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
    end
  end

endmodule
