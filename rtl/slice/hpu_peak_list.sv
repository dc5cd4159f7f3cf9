// The three strongest peak candidates of a zone, strongest first.
module hpu_peak_list (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,            // entries are taken this cycle, an insert starts the next zone
  input  logic        insert,
  input  logic [7:0]  bin,
  input  logic [26:0] key,
  input  logic        slope_negative,
  input  logic [26:0] slope,
  input  logic [27:0] curvature,
  output logic        entry_valid [3],
  output logic [7:0]  entry_bin [3],
  output logic [26:0] entry_key [3],
  output logic        entry_negative [3],
  output logic [26:0] entry_slope [3],
  output logic [27:0] entry_curvature [3]
);

  logic held [3];
  logic beats [3];
  logic take_new [3];
  logic take_above [3];

  // RANK AGAINST EACH ENTRY
  // Equal keys rank the lower bin first. Entries are sorted, so beats is set from some index on.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      held[i] = entry_valid[i] && !clear;
      beats[i] = !held[i] || (key > entry_key[i]) || ((key == entry_key[i]) && (bin < entry_bin[i]));
    end
    take_new[0] = insert && beats[0];
    take_above[0] = 1'b0;
    for (int i = 1; i < 3; i++) begin
      take_new[i] = insert && beats[i] && !beats[i-1];
      take_above[i] = insert && beats[i-1];
    end
  end

  // INSERT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        entry_valid[i] <= 1'b0;
        entry_bin[i] <= '0;
        entry_key[i] <= '0;
        entry_negative[i] <= 1'b0;
        entry_slope[i] <= '0;
        entry_curvature[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (take_new[i]) begin
          entry_valid[i] <= 1'b1;
          entry_bin[i] <= bin;
          entry_key[i] <= key;
          entry_negative[i] <= slope_negative;
          entry_slope[i] <= slope;
          entry_curvature[i] <= curvature;
        end else if (take_above[i]) begin
          entry_valid[i] <= held[i-1];
          entry_bin[i] <= entry_bin[i-1];
          entry_key[i] <= entry_key[i-1];
          entry_negative[i] <= entry_negative[i-1];
          entry_slope[i] <= entry_slope[i-1];
          entry_curvature[i] <= entry_curvature[i-1];
        end else begin
          entry_valid[i] <= held[i];
        end
      end
    end
  end

endmodule
