// Record merger: bands, line buffer ownership, writes and the drain order.
module hpu_merger (
  input  logic              core_clk,
  input  logic              rst_n,

  // RECEIVERS
  input  logic [3:0]        full,
  input  logic [3:0][127:0] record,
  output logic [3:0]        release_record,

  // PASSES
  input  logic              started,
  input  logic [7:0]        started_index,
  input  logic [3:0]        taken,
  input  logic [3:0]        slice_reset,

  // LINE BUFFER WRITES
  output logic [1:0]        write_enable,
  output logic [7:0]        write_address,
  output logic [63:0]       write_data,

  // DRAIN
  input  logic              drained,
  output logic [1:0]        reading,
  output logic              drain_start,
  output logic              drain_buffer,
  output logic [4:0]        drain_band,
  output logic [127:0]      drain_written,

  // COUNTER EVENTS
  output logic              dropped,
  output logic              nodata_valid,
  output logic [7:0]        nodata_count
);

  typedef enum logic [1:0] {
    IDLE,
    FIRST,
    SECOND,
    DROP
  } step_t;

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    CLOSED,
    DRAINING
  } use_t;

  // A band is known by its number and by a tag that counts bands in start
  // order. closing is set once its column pair 7 or another band has started,
  // and forced once a band two or more after it has started.
  typedef struct packed {
    use_t       state;
    logic [4:0] band;
    logic [1:0] tag;
    logic       closing;
    logic       forced;
  } buffer_t;

  typedef struct packed {
    logic       valid;
    logic [4:0] band;
    logic [1:0] tag;
    logic       closing;
  } waiting_t;

  typedef struct packed {
    logic       open;
    logic [4:0] band;
    logic [1:0] tag;
  } newest_t;

  // A pass that a slice took. It is dead once its band has closed or been
  // abandoned, and its records are then dropped.
  typedef struct packed {
    logic       live;
    logic [1:0] tag;
  } pass_t;

  // BAND STATE
  buffer_t [1:0]        buffers;
  buffer_t [1:0]        buffers_next;
  waiting_t [1:0]       waiting;            // started bands without a buffer, oldest first
  waiting_t [1:0]       waiting_next;
  newest_t              newest;
  newest_t              newest_next;
  logic                 first_closed;       // buffer to drain first when both are closed
  logic                 first_closed_next;
  logic [1:0][127:0]    written;
  logic [1:0][7:0]      zones_written;

  // RECORD STEPS
  step_t                step;
  logic [3:0]           grant;
  logic [1:0]           last_served;
  logic                 write_target;

  // PASSES TAKEN
  pass_t [3:0][3:0]     passes;             // slice, then position, head at 0
  logic [3:0][2:0]      pass_count;
  logic [3:0]           head_live;
  logic [3:0][1:0]      head_tag;
  logic [3:0]           last_released;

  // RECORD CLASSIFICATION
  logic [3:0][1:0]      filling_hit;
  logic [3:0][1:0]      waiting_hit;
  logic [3:0]           writable;
  logic [3:0]           request;
  logic [3:0]           pick;
  logic [1:0]           pick_index;
  logic [127:0]         granted_record;
  logic [6:0]           write_zone;
  logic                 zone_new;

  // BAND EVENTS
  logic [4:0]           started_band;
  logic                 started_last;
  logic                 same_band;
  logic [1:0]           started_tag;
  logic [3:0]           started_delayed;
  logic [3:0]           owing;
  logic [3:0]           settled;            // registered: no slice holds a live pass of the tag
  logic [1:0]           close_ready;
  logic                 close_now;
  logic                 close_index;
  logic                 drain_busy;
  logic                 drain_free;
  logic                 drain_begin;
  logic                 drain_index;
  logic                 assign_valid;
  logic                 assign_index;
  logic                 abandon;
  logic                 clear_valid;
  logic [1:0]           clear_tag;

  assign started_band = started_index[7:3];
  assign started_last = started_index[2:0] == 3'd7;
  assign same_band = newest.open && started_band == newest.band;
  assign started_tag = same_band ? newest.tag : newest.tag + 2'd1;

  // PASSES TAKEN
  // Each slice's passes in the order that it took them. The slice raises
  // taken 3 cycles after started, and pass starts are at least 1,150 cycles
  // apart, so newest still names the band of that pass. A slice holds at
  // most four passes: two queued, one in the scan and one whose last record
  // sits in the receiver. A record belongs to the head pass, and its zone
  // slot 3 record pops it once released.
  for (genvar i = 0; i < 4; i++) begin : g_passes
    pass_t [3:0] passes_next;
    logic [2:0]  count_next;

    assign head_live[i] = passes[i][0].live;
    assign head_tag[i] = passes[i][0].tag;
    assign last_released[i] = release_record[i] && record[i][120] && record[i][114];

    always_comb begin
      passes_next = passes[i];
      count_next = pass_count[i];
      if (last_released[i]) begin
        passes_next = {3'd0, passes[i][3:1]};
        count_next = count_next - 3'd1;
      end
      if (taken[i]) begin
        passes_next[count_next[1:0]].live = 1'b1;
        passes_next[count_next[1:0]].tag = newest.tag;
        count_next = count_next + 3'd1;
      end
      for (int k = 0; k < 4; k++) begin
        if (clear_valid && passes_next[k].tag == clear_tag) begin
          passes_next[k].live = 1'b0;
        end
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        passes[i] <= '0;
        pass_count[i] <= '0;
      end else if (slice_reset[i]) begin
        passes[i] <= '0;
        pass_count[i] <= '0;
      end else begin
        passes[i] <= passes_next;
        pass_count[i] <= count_next;
      end
    end
  end

  // RECORD CLASSIFICATION
  // A record of a live pass is written if its band is filling and waits in
  // its receiver if its band has no buffer yet. A record of a dead pass, or
  // one that no pass claims, is dropped.
  for (genvar i = 0; i < 4; i++) begin : g_class
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign filling_hit[i][b] = buffers[b].state == FILLING && buffers[b].tag == head_tag[i];
      assign waiting_hit[i][b] = waiting[b].valid && waiting[b].tag == head_tag[i];
    end
    assign writable[i] = full[i] && head_live[i] && filling_hit[i] != 2'd0;
    assign request[i] = full[i] && (!head_live[i] || filling_hit[i] != 2'd0 || waiting_hit[i] == 2'd0);
  end

  // ROUND ROBIN
  always_comb begin
    pick = '0;
    pick_index = last_served;
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(last_served + 2'(offset))]) begin
        pick = '0;
        pick[2'(last_served + 2'(offset))] = 1'b1;
        pick_index = 2'(last_served + 2'(offset));
      end
    end
  end

  // RECORD STEPS
  // A record is written as two words, half 0 first. A dropped record takes one
  // step so that the receiver is released by a registered grant.
  assign granted_record = ({128{grant[0]}} & record[0])
                        | ({128{grant[1]}} & record[1])
                        | ({128{grant[2]}} & record[2])
                        | ({128{grant[3]}} & record[3]);

  assign release_record = (step == SECOND || step == DROP) ? grant : 4'd0;
  assign dropped = step == DROP;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      grant <= '0;
      last_served <= '0;
      write_target <= 1'b0;
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= '0;
      case (step)
        IDLE: begin
          if (|request && !close_now) begin
            grant <= pick;
            last_served <= pick_index;
            write_target <= filling_hit[pick_index][1];
            if ((writable & pick) != 4'd0) begin
              step <= FIRST;
            end else begin
              step <= DROP;
            end
          end
        end
        FIRST: begin
          write_enable[write_target] <= 1'b1;
          write_address <= {granted_record[120], granted_record[119:114], 1'b0};
          write_data <= granted_record[63:0];
          step <= SECOND;
        end
        SECOND: begin
          write_enable[write_target] <= 1'b1;
          write_address[0] <= 1'b1;
          write_data <= granted_record[127:64];
          step <= IDLE;
        end
        DROP: begin
          step <= IDLE;
        end
      endcase
    end
  end

  // BAND CLOSING
  // A band owes nothing once no slice holds a live pass of its tag. A pass
  // leaves only when its last record leaves the receiver, so this also covers
  // the records held there. The flag is registered per tag. A pass shows in
  // its slice's list 4 cycles after started and in the flag a cycle later, so
  // no band closes in those 5 cycles.
  always_comb begin
    owing = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        if (passes[i][k].live) begin
          owing[passes[i][k].tag] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= '0;
      started_delayed <= '0;
    end else begin
      settled <= ~owing;
      started_delayed <= {started_delayed[2:0], started};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_close
    assign close_ready[b] = buffers[b].state == FILLING
                         && (buffers[b].forced || (buffers[b].closing && settled[buffers[b].tag]));
  end

  // One band closes at a time, while the merger is idle.
  assign close_now = step == IDLE && !started && started_delayed == 4'd0 && close_ready != 2'd0;
  assign close_index = !close_ready[0];

  // DRAIN ORDER
  // Bands drain in the order they closed. A drained buffer is free again.
  assign drain_busy = buffers[0].state == DRAINING || buffers[1].state == DRAINING;
  assign drain_free = drained && !drain_start;
  assign drain_begin = !drain_busy && (buffers[0].state == CLOSED || buffers[1].state == CLOSED);
  assign drain_index = buffers[0].state == CLOSED && buffers[1].state == CLOSED
                     ? first_closed
                     : buffers[1].state == CLOSED;

  // BUFFER HAND-OUT
  // A free buffer goes to the oldest started band without one.
  assign assign_valid = waiting[0].valid && (buffers[0].state == FREE || buffers[1].state == FREE);
  assign assign_index = buffers[0].state != FREE;

  // A third band waiting for a buffer abandons the oldest waiting one. A
  // hand-out in the same cycle leaves room, so nothing is abandoned then.
  assign abandon = started && !same_band && waiting[0].valid && waiting[1].valid && !assign_valid;
  assign clear_valid = close_now || abandon;
  assign clear_tag = close_now ? buffers[close_index].tag : waiting[0].tag;

  always_comb begin
    buffers_next = buffers;
    waiting_next = waiting;
    newest_next = newest;
    first_closed_next = first_closed;

    // drain
    for (int b = 0; b < 2; b++) begin
      if (buffers[b].state == DRAINING && drain_free) begin
        buffers_next[b].state = FREE;
      end
    end
    if (drain_begin) begin
      buffers_next[drain_index].state = DRAINING;
    end

    // close
    if (close_now) begin
      buffers_next[close_index].state = CLOSED;
      buffers_next[close_index].forced = 1'b0;
      first_closed_next = buffers[!close_index].state == CLOSED ? !close_index : close_index;
      if (buffers[close_index].tag == newest.tag) begin
        newest_next.open = 1'b0;
      end
    end

    // hand-out
    if (assign_valid) begin
      buffers_next[assign_index].state = FILLING;
      buffers_next[assign_index].band = waiting[0].band;
      buffers_next[assign_index].tag = waiting[0].tag;
      buffers_next[assign_index].closing = waiting[0].closing;
      buffers_next[assign_index].forced = 1'b0;
      waiting_next[0] = waiting[1];
      waiting_next[1] = '0;
    end

    // pass start
    if (started && same_band) begin
      for (int b = 0; b < 2; b++) begin
        if (buffers_next[b].state == FILLING && buffers_next[b].tag == newest.tag) begin
          buffers_next[b].closing = buffers_next[b].closing || started_last;
        end
        if (waiting_next[b].valid && waiting_next[b].tag == newest.tag) begin
          waiting_next[b].closing = waiting_next[b].closing || started_last;
        end
      end
    end else if (started) begin
      for (int b = 0; b < 2; b++) begin
        if (buffers_next[b].state == FILLING) begin
          if (buffers_next[b].tag == newest.tag) begin
            buffers_next[b].closing = 1'b1;
          end else begin
            buffers_next[b].forced = 1'b1;
          end
        end
        if (waiting_next[b].valid && waiting_next[b].tag == newest.tag) begin
          waiting_next[b].closing = 1'b1;
        end
      end
      if (abandon) begin
        waiting_next[0] = waiting_next[1];
        waiting_next[1] = '0;
      end
      if (!waiting_next[0].valid && buffers_next[0].state == FREE) begin
        buffers_next[0].state = FILLING;
        buffers_next[0].band = started_band;
        buffers_next[0].tag = started_tag;
        buffers_next[0].closing = started_last;
        buffers_next[0].forced = 1'b0;
      end else if (!waiting_next[0].valid && buffers_next[1].state == FREE) begin
        buffers_next[1].state = FILLING;
        buffers_next[1].band = started_band;
        buffers_next[1].tag = started_tag;
        buffers_next[1].closing = started_last;
        buffers_next[1].forced = 1'b0;
      end else if (!waiting_next[0].valid) begin
        waiting_next[0].valid = 1'b1;
        waiting_next[0].band = started_band;
        waiting_next[0].tag = started_tag;
        waiting_next[0].closing = started_last;
      end else begin
        waiting_next[1].valid = 1'b1;
        waiting_next[1].band = started_band;
        waiting_next[1].tag = started_tag;
        waiting_next[1].closing = started_last;
      end
      newest_next.open = 1'b1;
      newest_next.band = started_band;
      newest_next.tag = started_tag;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffers <= '0;
      waiting <= '0;
      newest.open <= 1'b0;
      newest.band <= 5'd0;
      newest.tag <= 2'd3;
      first_closed <= 1'b0;
    end else begin
      buffers <= buffers_next;
      waiting <= waiting_next;
      newest <= newest_next;
      first_closed <= first_closed_next;
    end
  end

  // WRITTEN ZONES
  // Each buffer keeps a flag per zone. The output unit sends a no-data record
  // for every zone whose flag is clear, so closing a band needs no writes.
  assign write_zone = write_address[7:1];
  assign zone_new = !written[write_target][write_zone];

  // The flags are cleared when the buffer is free again, after the output
  // unit has issued its last read.
  for (genvar b = 0; b < 2; b++) begin : g_written
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        written[b] <= '0;
        zones_written[b] <= '0;
      end else if (buffers[b].state == DRAINING && drain_free) begin
        written[b] <= '0;
        zones_written[b] <= '0;
      end else if (step == SECOND && write_target == 1'(b)) begin
        written[b][write_zone] <= 1'b1;
        if (zone_new) begin
          zones_written[b] <= zones_written[b] + 8'd1;
        end
      end
    end
  end

  // DRAIN AND COUNTERS
  assign reading[0] = buffers[0].state == DRAINING;
  assign reading[1] = buffers[1].state == DRAINING;
  assign drain_written = written[drain_buffer];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      drain_buffer <= 1'b0;
      drain_band <= '0;
      nodata_valid <= 1'b0;
      nodata_count <= '0;
    end else begin
      drain_start <= drain_begin;
      nodata_valid <= close_now;
      if (drain_begin) begin
        drain_buffer <= drain_index;
        drain_band <= buffers[drain_index].band;
      end
      if (close_now) begin
        nodata_count <= 8'd128 - zones_written[close_index];
      end
    end
  end

endmodule
