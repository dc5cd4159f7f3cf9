// Ambient estimate and saturation flag of each zone.
module hpu_ambient (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  amb_start,
  input  logic [2:0]  amb_log2,
  input  logic        sample_valid,
  input  logic [15:0] sample_count,
  input  logic [7:0]  sample_bin,
  output logic        zone_done,   // ambient and saturated now hold the zone that has just ended
  output logic [15:0] ambient,
  output logic        saturated
);

  logic [7:0]  window_offset;
  logic        in_window;
  logic [15:0] window_count;
  logic        first_bin;
  logic        last_bin;
  logic        full_bin;
  logic [22:0] window_sum;
  logic [22:0] sum_next;
  logic        zone_full;
  logic        full_next;

  // WINDOW TEST
  // Bins past 255 do not exist, so a window running off the zone simply collects fewer bins.
  assign window_offset = sample_bin - amb_start;
  assign in_window = (sample_bin >= amb_start) && ((window_offset >> amb_log2) == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      first_bin <= 1'b0;
      last_bin <= 1'b0;
      full_bin <= 1'b0;
    end else begin
      window_count <= (sample_valid && in_window) ? sample_count : 16'd0;
      first_bin <= sample_valid && (sample_bin == 8'd0);
      last_bin <= sample_valid && (sample_bin == 8'd255);
      full_bin <= sample_valid && (sample_count == 16'hFFFF);
    end
  end

  // ZONE ACCUMULATION
  assign sum_next = (first_bin ? 23'd0 : window_sum) + 23'(window_count);
  assign full_next = (zone_full && !first_bin) || full_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= '0;
      zone_full <= 1'b0;
      ambient <= '0;
      saturated <= 1'b0;
      zone_done <= 1'b0;
    end else begin
      window_sum <= sum_next;
      zone_full <= full_next;
      zone_done <= last_bin;
      if (last_bin) begin
        ambient <= 16'(sum_next >> amb_log2);
        saturated <= full_next;
      end
    end
  end

endmodule
