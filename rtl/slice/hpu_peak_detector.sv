// Peak detector: local maxima, the three strongest, sub-bin interpolation and peak fields.
module hpu_peak_detector #(
  parameter int TAPS = hpu_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [6*TAPS-1:0] taps,
  input  logic [15:0]       threshold,
  input  logic [3:0]        conf_shift,
  input  logic              zone_done,
  input  logic [15:0]       ambient,
  input  logic [7:0]        center_bin,
  input  logic [7:0]        filter_bin,
  input  logic [25:0]       filter_sum,
  output logic              result_valid,
  output logic [113:0]      result_peaks
);

  localparam int HALF = TAPS / 2;
  localparam int AHEAD = TAPS - 1 - HALF;
  localparam int PEAKS = 3;
  localparam int DIVIDE_STEPS = 6;

  logic [7:0]  bin_delayed;
  logic [7:0]  test_bin;
  logic        edge_region;
  logic        first_bin;
  logic        last_bin;
  logic        readout;
  logic [25:0] stream_right;
  logic [25:0] stream_center;
  logic [27:0] stream_step_right;   // right less centre
  logic [27:0] stream_step_center;  // centre less left
  logic [26:0] edge_right;
  logic [27:0] edge_step_right;
  logic [26:0] edge_center;
  logic [27:0] edge_step_center;

  logic [26:0] center;
  logic [27:0] step_right;
  logic [27:0] step_center;
  logic        candidate;
  logic [27:0] rise;                // right less left
  logic [26:0] fall;                // left less right
  logic        slope_negative;
  logic [26:0] slope;
  logic [27:0] curvature;

  logic        entry_valid [PEAKS];
  logic [7:0]  entry_bin [PEAKS];
  logic [26:0] entry_key [PEAKS];
  logic        entry_negative [PEAKS];
  logic [26:0] entry_slope [PEAKS];
  logic [27:0] entry_curvature [PEAKS];

  logic [26:0] ambient_key;
  logic [1:0]  field_count;
  logic [27:0] corrected;
  logic [20:0] level;
  logic [20:0] scaled;
  logic        keep;
  logic [15:0] intensity;
  logic [7:0]  confidence;
  logic [5:0]  quotient [PEAKS];
  logic [6:0]  delta [PEAKS];

  logic [37:0] peak [PEAKS];
  logic        kept [PEAKS];
  logic        negative [PEAKS];

  logic [2:0]  divide_count;
  logic        quotient_ready;
  logic        zone_real;
  logic        result_pending;

  // TEST WINDOWS
  // Candidates are tested on the bin that left the filter two cycles ago. Each window keeps the
  // centre value and the steps to both neighbours, so the test itself needs no carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_delayed <= '0;
      test_bin <= '0;
      edge_region <= 1'b0;
      first_bin <= 1'b0;
      last_bin <= 1'b0;
      readout <= 1'b0;
      stream_right <= '0;
      stream_center <= '0;
      stream_step_right <= '0;
      stream_step_center <= '0;
      edge_center <= '0;
      edge_step_center <= '0;
    end else begin
      bin_delayed <= filter_bin;
      test_bin <= bin_delayed;
      edge_region <= (bin_delayed >= 8'(255 - AHEAD)) || (bin_delayed <= 8'(HALF));
      first_bin <= bin_delayed == 8'd0;
      last_bin <= bin_delayed == 8'd255;
      readout <= bin_delayed == 8'(HALF + 1);
      stream_right <= filter_sum;
      stream_center <= stream_right;
      stream_step_right <= {2'b00, filter_sum} - {2'b00, stream_right};
      stream_step_center <= stream_step_right;
      edge_center <= edge_right;
      edge_step_center <= edge_step_right;
    end
  end

  hpu_peak_edge #(
    .TAPS(TAPS)
  ) u_edge (
    .clk       (clk),
    .rst_n     (rst_n),
    .taps      (taps),
    .ambient   (ambient),
    .center_bin(center_bin),
    .filter_sum(filter_sum),
    .key       (edge_right),
    .key_step  (edge_step_right)
  );

  // CANDIDATE TEST
  // Every bin is ranked by its key, the filter output plus the ambient times the taps that fall
  // outside the zone. The key is c(n) plus a constant of the zone, and away from the edges it is
  // the filter output itself. Edge bins take their keys from the edge unit, whose start edge is
  // tested while the next zone's first bins stream, so the list is handed over at bin HALF+1.
  assign center = edge_region ? edge_center : 27'(stream_center);
  assign step_right = edge_region ? edge_step_right : stream_step_right;
  assign step_center = edge_region ? edge_step_center : stream_step_center;

  assign candidate = (first_bin || (!step_center[27] && (step_center != 28'd0)))
                  && (last_bin || step_right[27] || (step_right == 28'd0));

  // INTERPOLATION OPERANDS
  // Bins 0 and 255 take no offset, so their slope is zero and the divisor is kept nonzero.
  assign rise = step_right + step_center;
  assign fall = 27'(-step_right - step_center);
  assign slope_negative = rise[27];
  assign slope = (first_bin || last_bin) ? 27'd0 : (slope_negative ? fall : rise[26:0]);
  assign curvature = (step_center - step_right) | {27'd0, first_bin || last_bin};

  hpu_peak_list u_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (readout),
    .insert         (candidate),
    .bin            (test_bin),
    .key            (center),
    .slope_negative (slope_negative),
    .slope          (slope),
    .curvature      (curvature),
    .entry_valid    (entry_valid),
    .entry_bin      (entry_bin),
    .entry_key      (entry_key),
    .entry_negative (entry_negative),
    .entry_slope    (entry_slope),
    .entry_curvature(entry_curvature)
  );

  // PEAK FIELDS
  // At readout each peak register takes {bin, valid, key} of its entry. For three cycles the
  // peaks then rotate through one field unit, which turns peak 0 into {distance, intensity,
  // confidence}, and after the third they are back in order while the dividers still run.
  assign corrected = {1'b0, peak[0][28:2]} - {1'b0, ambient_key};
  assign level = corrected[26:6];
  assign scaled = level >> conf_shift;
  assign keep = peak[0][29] && !corrected[27] && (corrected != 28'd0) && (level >= 21'(threshold));
  assign intensity = (level[20:16] != 5'd0) ? 16'hFFFF : level[15:0];
  assign confidence = (scaled[20:8] != 13'd0) ? 8'hFF : scaled[7:0];

  always_comb begin
    for (int i = 0; i < PEAKS; i++) begin
      delta[i] = negative[i] ? -7'(quotient[i]) : 7'(quotient[i]);
    end
  end

  // DIVIDERS
  for (genvar i = 0; i < PEAKS; i++) begin : g_divider
    hpu_divider u_divider (
      .clk     (clk),
      .rst_n   (rst_n),
      .load    (readout),
      .step    (divide_count != 3'd0),
      .dividend(entry_slope[i]),
      .divisor (entry_curvature[i]),
      .quotient(quotient[i])
    );
  end

  // SEQUENCE
  // During readout edge_right holds the ambient times the full tap sum, which is the key of
  // c(n) = 0. Only a zone whose bin 255 was a valid sample gives a result, so the zones that
  // the pipeline forms between passes stay silent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ambient_key <= '0;
      field_count <= '0;
      divide_count <= '0;
      quotient_ready <= 1'b0;
      zone_real <= 1'b0;
      result_pending <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (readout) begin
        ambient_key <= edge_right;
        field_count <= 2'(PEAKS);
        divide_count <= 3'(DIVIDE_STEPS);
      end else begin
        if (field_count != 2'd0) begin
          field_count <= field_count - 2'd1;
        end
        if (divide_count != 3'd0) begin
          divide_count <= divide_count - 3'd1;
        end
      end
      quotient_ready <= divide_count == 3'd1;
      if (zone_done) begin
        zone_real <= 1'b1;
      end else if (readout) begin
        zone_real <= 1'b0;
      end
      if (readout) begin
        result_pending <= zone_real;
      end
      result_valid <= quotient_ready && result_pending;
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < PEAKS; i++) begin
        peak[i] <= '0;
        kept[i] <= 1'b0;
        negative[i] <= 1'b0;
      end
    end else begin
      if (readout) begin
        for (int i = 0; i < PEAKS; i++) begin
          peak[i] <= {entry_bin[i], entry_valid[i], entry_key[i], 2'b00};
          negative[i] <= entry_negative[i];
        end
      end else if (field_count != 2'd0) begin
        for (int i = 0; i < PEAKS - 1; i++) begin
          peak[i] <= peak[i+1];
          kept[i] <= kept[i+1];
        end
        peak[PEAKS-1] <= keep ? {peak[0][37:30], 6'd0, intensity, confidence} : 38'd0;
        kept[PEAKS-1] <= keep;
      end else if (quotient_ready) begin
        for (int i = 0; i < PEAKS; i++) begin
          if (kept[i]) begin
            peak[i][37:24] <= peak[i][37:24] + 14'(signed'(delta[i]));
          end
        end
      end
    end
  end

  assign result_peaks = {peak[0], peak[1], peak[2]};

endmodule
