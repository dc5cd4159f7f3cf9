// Record merger: band ownership, line buffer writes and the ping-pong swap.
module hpu_merger (
  input  logic              core_clk,
  input  logic              rst_n,

  // RECEIVERS
  input  logic [3:0]        full,
  input  logic [3:0][127:0] record,
  input  logic [3:0]        complete,
  output logic [3:0]        release_record,

  // PASSES
  input  logic              started,
  input  logic [7:0]        started_index,
  input  logic [3:0]        sent,
  input  logic [3:0]        slice_reset,

  // LINE BUFFER WRITES
  output logic              filling,
  output logic              write_enable,
  output logic [7:0]        write_address,
  output logic [63:0]       write_data,

  // DRAIN
  input  logic              drained,
  output logic              drain_start,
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

  // BAND STATE
  // The filling buffer's band, the band started after it (next) and the one
  // after that (third). Each keeps whether its column pair 7 was started.
  typedef struct packed {
    logic       bound;
    logic [4:0] band;
    logic       closing;
    logic       forced;
    logic       next_valid;
    logic [4:0] next_band;
    logic       next_last;
    logic       third_valid;
    logic [4:0] third_band;
    logic       third_last;
  } bands_t;

  bands_t               bands;
  bands_t               bands_next;
  logic                 closed;
  logic [127:0]         written0;
  logic [127:0]         written1;
  logic [7:0]           zones_written;
  logic [63:0]          owed;              // 4 bits per slice and band modulo 4
  step_t                step;
  logic [3:0]           grant;
  logic [1:0]           last_served;

  logic [3:0][4:0]      record_band;
  logic [3:0]           current;
  logic [3:0]           waiting;
  logic [3:0]           writable;
  logic [3:0]           request;
  logic [3:0]           pick;
  logic [1:0]           pick_index;
  logic [3:0]           owed_clear_slice;
  logic                 owed_clear;
  logic                 receivers_clear;
  logic                 close_now;
  logic                 swap;
  logic [127:0]         granted_record;
  logic [6:0]           write_zone;
  logic                 zone_new;
  logic [4:0]           started_band;
  logic                 started_last;

  assign started_band = started_index[7:3];
  assign started_last = started_index[2:0] == 3'd7;

  // RECORD CLASSIFICATION
  for (genvar i = 0; i < 4; i++) begin : g_class
    assign record_band[i] = record[i][125:121];
    assign current[i] = bands.bound && !closed && record_band[i] == bands.band;
    assign waiting[i] = !bands.bound || closed || (bands.next_valid && record_band[i] == bands.next_band);
    assign writable[i] = full[i] && current[i];
    assign request[i] = full[i] && (current[i] || !waiting[i]);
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
  assign write_zone = write_address[7:1];
  assign zone_new = filling ? !written1[write_zone] : !written0[write_zone];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= IDLE;
      grant <= '0;
      last_served <= '0;
      write_enable <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable <= 1'b0;
      case (step)
        IDLE: begin
          if (|request && !close_now) begin
            grant <= pick;
            last_served <= pick_index;
            if ((writable & pick) != 4'd0) begin
              step <= FIRST;
            end else begin
              step <= DROP;
            end
          end
        end
        FIRST: begin
          write_enable <= 1'b1;
          write_address <= {granted_record[120], granted_record[119:114], 1'b0};
          write_data <= granted_record[63:0];
          step <= SECOND;
        end
        SECOND: begin
          write_enable <= 1'b1;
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

  // WRITTEN ZONES
  // Each buffer keeps a flag per zone. The output unit sends a no-data record
  // for every zone whose flag is clear, so closing a band needs no writes.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      written0 <= '0;
      written1 <= '0;
      zones_written <= '0;
    end else if (swap) begin
      if (filling) begin
        written0 <= '0;
      end else begin
        written1 <= '0;
      end
      zones_written <= '0;
    end else if (step == SECOND) begin
      if (filling) begin
        written1[write_zone] <= 1'b1;
      end else begin
        written0[write_zone] <= 1'b1;
      end
      if (zone_new) begin
        zones_written <= zones_written + 8'd1;
      end
    end
  end

  assign drain_written = filling ? written0 : written1;

  // OUTSTANDING PASSES
  // Counted per slice and band modulo 4, up from each pass sent and down from
  // each zone slot 3 record taken. A slice in soft reset owes nothing.
  for (genvar slice = 0; slice < 4; slice++) begin : g_owed
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      logic [3:0] count;
      logic       add;
      logic       remove;

      assign add = started && sent[slice] && started_band[1:0] == 2'(slot);
      assign remove = complete[slice] && record_band[slice][1:0] == 2'(slot) && count != 4'd0;

      always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
        end else if (slice_reset[slice] || (close_now && bands.band[1:0] == 2'(slot))) begin
          count <= '0;
        end else begin
          count <= count + 4'(add) - 4'(remove);
        end
      end

      assign owed[16*slice + 4*slot +: 4] = count;
    end

    assign owed_clear_slice[slice] = owed[16*slice + 4*bands.band[1:0] +: 4] == 4'd0;
  end

  assign owed_clear = &owed_clear_slice;
  assign receivers_clear = writable == 4'd0;

  // BAND CLOSING
  // The band closes once the merger is idle and either a third band has
  // started, or the band is complete: pair 7 or a later band started, every
  // pass sent to a slice handed over and no record of the band left waiting.
  assign close_now = bands.bound && !closed && step == IDLE
                     && (bands.forced || (bands.closing && owed_clear && receivers_clear));
  assign swap = closed && drained && !drain_start;

  always_comb begin
    bands_next = bands;

    if (swap) begin
      bands_next.bound = bands.next_valid;
      bands_next.band = bands.next_band;
      bands_next.closing = bands.next_last || bands.third_valid;
      bands_next.forced = 1'b0;
      bands_next.next_valid = bands.third_valid;
      bands_next.next_band = bands.third_band;
      bands_next.next_last = bands.third_last;
      bands_next.third_valid = 1'b0;
      bands_next.third_last = 1'b0;
    end

    if (close_now) begin
      bands_next.forced = 1'b0;
    end

    if (started) begin
      if (!bands_next.bound) begin
        bands_next.bound = 1'b1;
        bands_next.band = started_band;
        bands_next.closing = started_last;
      end else if (started_band == bands_next.band) begin
        bands_next.closing = bands_next.closing || started_last;
      end else if (!bands_next.next_valid) begin
        bands_next.next_valid = 1'b1;
        bands_next.next_band = started_band;
        bands_next.next_last = started_last;
        bands_next.closing = 1'b1;
      end else if (started_band == bands_next.next_band) begin
        bands_next.next_last = bands_next.next_last || started_last;
      end else begin
        if (!bands_next.third_valid) begin
          bands_next.third_valid = 1'b1;
          bands_next.third_band = started_band;
          bands_next.third_last = started_last;
        end else if (started_band == bands_next.third_band) begin
          bands_next.third_last = bands_next.third_last || started_last;
        end
        if (swap || (!closed && !close_now)) begin
          bands_next.forced = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      bands <= '0;
      closed <= 1'b0;
      filling <= 1'b0;
      drain_start <= 1'b0;
      drain_band <= '0;
      nodata_valid <= 1'b0;
      nodata_count <= '0;
    end else begin
      bands <= bands_next;
      drain_start <= swap;
      nodata_valid <= close_now;
      if (close_now) begin
        closed <= 1'b1;
        nodata_count <= 8'd128 - zones_written;
      end else if (swap) begin
        closed <= 1'b0;
        filling <= !filling;
        drain_band <= bands.band;
      end
    end
  end

endmodule
