// Bank clear after reset, pass queue, set swap and slice status.
module hpu_pass_control #(
  parameter int TAPS = hpu_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst_n,

  // PASS PORT (registered at the slice boundary)
  input  logic              pass_start,
  input  logic [7:0]        pass_index,
  input  logic [6*TAPS-1:0] cfg_taps,
  input  logic [7:0]        cfg_amb_start,
  input  logic [2:0]        cfg_amb_log2,
  input  logic [15:0]       cfg_threshold,
  input  logic [3:0]        cfg_conf_shift,
  input  logic              stop_req,

  // EVENT PATH
  input  logic              head_valid,
  input  logic              head_marker,
  input  logic [4:0]        taken_count,
  input  logic [4:0]        written_count,
  input  logic              marker_waiting,
  output logic              take,
  output logic              keep,
  output logic              swap,
  output logic              accumulate_set,

  // BANKS AND SCAN
  output logic [1:0]        scan_owns,
  output logic              clearing,
  output logic [7:0]        clear_address,
  output logic              scan_start,
  output logic              closed_set,

  // CLOSED PASS
  output logic [7:0]        closed_index,
  output logic [6*TAPS-1:0] closed_taps,
  output logic [7:0]        closed_amb_start,
  output logic [2:0]        closed_amb_log2,
  output logic [15:0]       closed_threshold,
  output logic [3:0]        closed_conf_shift,
  input  logic              pass_done,

  // STATUS
  output logic              ready,
  output logic              stat_ready,
  output logic              stat_idle,
  output logic              stat_taken,
  output logic [15:0]       stat_discarded
);

  typedef struct packed {
    logic [7:0]        index;
    logic [6*TAPS-1:0] taps;
    logic [7:0]        amb_start;
    logic [2:0]        amb_log2;
    logic [15:0]       threshold;
    logic [3:0]        conf_shift;
  } pass_t;

  // CLEAR AFTER RESET
  logic clear_finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      clear_finishing <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 8'd1;
        if (&clear_address) begin
          clearing <= 1'b0;
        end
      end
      clear_finishing <= clearing && (&clear_address);
      if (clear_finishing) begin
        ready <= 1'b1;
      end
    end
  end

  // PASS QUEUE
  pass_t      incoming;
  pass_t      entries [2];
  pass_t      head_entry;
  logic [4:0] start_position [2];
  logic       write_slot;
  logic       read_slot;
  logic [1:0] queue_count;
  logic       offered;
  logic       push;
  logic       refused;
  logic       queue_empty;
  logic       queue_full;

  always_comb begin
    incoming.index = pass_index;
    incoming.taps = cfg_taps;
    incoming.amb_start = cfg_amb_start;
    incoming.amb_log2 = cfg_amb_log2;
    incoming.threshold = cfg_threshold;
    incoming.conf_shift = cfg_conf_shift;
  end

  assign offered = pass_start && !stop_req && ready;
  assign queue_empty = queue_count == 2'd0;
  assign queue_full = queue_count == 2'd2;
  assign push = offered && !queue_full;
  assign refused = offered && queue_full;
  assign head_entry = entries[read_slot];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_slot] <= incoming;
      start_position[write_slot] <= written_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_slot <= !write_slot;
      end
      if (swap) begin
        read_slot <= !read_slot;
      end
      queue_count <= queue_count + {1'b0, push} - {1'b0, swap};
    end
  end

  // PASS BOUNDARIES
  // A start position lies at most 17 entries ahead of the taken count (16 in the FIFO and one in the head
  // register), and it is compared only until the count reaches it, so five bits cannot alias.
  logic head_reached;
  logic next_reached;
  logic swap_allowed;
  logic opened;
  logic pass_open;
  logic boundary;
  logic dropped_marker;

  assign head_reached = !queue_empty && taken_count == start_position[read_slot];
  assign next_reached = queue_full && taken_count == start_position[!read_slot];
  assign pass_open = opened || head_reached;
  assign boundary = pass_open && next_reached;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened <= 1'b0;
    end else begin
      opened <= pass_open && !swap;
    end
  end

  // ENTRY TAKE
  // A marker of the open pass, or the start of the next queued pass, closes the open pass, and both wait
  // until the previous scan is done and its records are taken. A boundary takes no entry, because the
  // entry there belongs to the next pass. Entries outside every pass are taken at once and dropped.
  assign swap_allowed = ready && pass_done;
  assign swap = swap_allowed && pass_open && (next_reached || (head_valid && head_marker));
  assign take = head_valid && !boundary && (!(pass_open && head_marker) || swap_allowed);
  assign keep = pass_open;
  assign dropped_marker = take && head_marker && !pass_open;

  // CLOSED PASS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_index <= '0;
      closed_taps <= '0;
      closed_amb_start <= '0;
      closed_amb_log2 <= '0;
      closed_threshold <= '0;
      closed_conf_shift <= '0;
    end else if (swap) begin
      closed_index <= head_entry.index;
      closed_taps <= head_entry.taps;
      closed_amb_start <= head_entry.amb_start;
      closed_amb_log2 <= head_entry.amb_log2;
      closed_threshold <= head_entry.threshold;
      closed_conf_shift <= head_entry.conf_shift;
    end
  end

  // SET SWAP
  // Set A accumulates first. The closed set stays with the accumulator for three cycles after the
  // swap, until its last writes are done, and then goes to the scan.
  logic [2:0] swap_delay;

  assign scan_start = swap_delay[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_set <= 1'b0;
      closed_set <= 1'b1;
      swap_delay <= '0;
      scan_owns <= 2'b11;
    end else begin
      swap_delay <= {swap_delay[1:0], swap};
      if (swap) begin
        accumulate_set <= !accumulate_set;
        closed_set <= accumulate_set;
        scan_owns[!accumulate_set] <= 1'b0;
      end
      if (scan_start) begin
        scan_owns[closed_set] <= 1'b1;
      end
      if (clear_finishing) begin
        scan_owns[0] <= 1'b0;
      end
    end
  end

  // STATUS
  logic [1:0]  discards;
  logic [16:0] discarded_sum;

  assign discards = {1'b0, refused} + {1'b0, dropped_marker};
  assign discarded_sum = {1'b0, stat_discarded} + {15'd0, discards};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ready <= 1'b0;
      stat_idle <= 1'b0;
      stat_taken <= 1'b0;
      stat_discarded <= '0;
    end else begin
      stat_ready <= ready;
      stat_idle <= ready && queue_empty && !offered && pass_done && !marker_waiting;
      stat_taken <= push;
      stat_discarded <= discarded_sum[16] ? 16'hffff : discarded_sum[15:0];
    end
  end

endmodule
