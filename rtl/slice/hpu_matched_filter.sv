// Matched filter over the bin stream, with taps masked outside the current zone.
module hpu_matched_filter #(
  parameter int TAPS = hpu_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [6*TAPS-1:0] taps,
  input  logic              sample_valid,
  input  logic [15:0]       sample_count,
  input  logic [7:0]        sample_bin,
  output logic [7:0]        center_bin,   // bin at the window centre, reaches filter_bin two cycles later
  output logic [7:0]        filter_bin,
  output logic [25:0]       filter_sum
);

  localparam int HALF = TAPS / 2;
  localparam int AHEAD = TAPS - 1 - HALF;

  localparam int ROWS = 6 * TAPS;
  localparam int LEVELS = compressor_levels(ROWS);

  // Rows left after a level of 3:2 compressors.
  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows = ROWS;
    for (int i = 0; i < level; i++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  function automatic int compressor_levels(int rows);
    int levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  logic [15:0] window [TAPS];
  logic [25:0] partial [LEVELS+1][ROWS];
  logic [25:0] sum_save;
  logic [25:0] carry_save;
  logic [7:0]  save_bin;
  logic [7:0]  center_next;
  logic [TAPS-1:0] mask_next;
  logic [TAPS-1:0] center_mask;  // taps inside the zone for center_bin

  // CENTRE BIN AND TAP MASK
  // Between passes the centre keeps counting, so the last zone of a pass still leaves the window.
  assign center_next = sample_valid ? sample_bin - 8'(AHEAD) : center_bin + 8'd1;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      if (k < HALF) begin
        mask_next[k] = center_next >= 8'(HALF - k);
      end else begin
        mask_next[k] = center_next <= 8'(255 - (k - HALF));
      end
    end
  end

  // SAMPLE WINDOW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        window[k] <= '0;
      end
      center_bin <= '0;
      center_mask <= '0;
    end else begin
      for (int k = 0; k < TAPS - 1; k++) begin
        window[k] <= window[k+1];
      end
      window[TAPS-1] <= sample_valid ? sample_count : 16'd0;
      center_bin <= center_next;
      center_mask <= mask_next;
    end
  end

  // PARTIAL PRODUCTS
  // Every tap bit gives one row, and the rows are reduced by 3:2 compressors to a sum and a
  // carry, so the products need no carry chains of their own.
  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        partial[level][row] = '0;
      end
    end
    for (int k = 0; k < TAPS; k++) begin
      for (int b = 0; b < 6; b++) begin
        if (center_mask[k] && taps[6*k+b]) begin
          partial[0][6*k+b] = 26'(window[k]) << b;
        end
      end
    end

    // COMPRESSOR TREE
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < rows_at(level) / 3) begin
          partial[level+1][2*group] = partial[level][3*group]
                                     ^ partial[level][3*group+1]
                                     ^ partial[level][3*group+2];
          partial[level+1][2*group+1] = ((partial[level][3*group] & partial[level][3*group+1])
                                       | (partial[level][3*group] & partial[level][3*group+2])
                                       | (partial[level][3*group+1] & partial[level][3*group+2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < rows_at(level) % 3) begin
          partial[level+1][2*(rows_at(level)/3)+rest] = partial[level][3*(rows_at(level)/3)+rest];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_save <= '0;
      carry_save <= '0;
      save_bin <= '0;
    end else begin
      sum_save <= partial[LEVELS][0];
      carry_save <= partial[LEVELS][1];
      save_bin <= center_bin;
    end
  end

  // CARRY-PROPAGATE ADDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_sum <= '0;
      filter_bin <= '0;
    end else begin
      filter_sum <= sum_save + carry_save;
      filter_bin <= save_bin;
    end
  end

endmodule
