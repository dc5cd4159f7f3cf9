// Ambient correction of the bins near both zone edges, with the start edge held for one zone.
module hpu_peak_edge #(
  parameter int TAPS = hpu_pkg::TAPS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [6*TAPS-1:0] taps,
  input  logic [15:0]       ambient,
  input  logic [7:0]        center_bin,
  input  logic [25:0]       filter_sum,
  output logic [26:0]       key,          // of the bin that was in filter_bin one cycle earlier
  output logic [27:0]       key_step      // key less the key before it
);

  localparam int HALF = TAPS / 2;
  localparam int AHEAD = TAPS - 1 - HALF;
  localparam int STORE = HALF + 2;
  localparam int SUM_BITS = $clog2(63 * TAPS + 1);
  localparam int LOW_BITS = SUM_BITS / 2;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;

  logic [SUM_BITS-1:0]   prefix_next [2:HALF];         // taps 0 to j-1
  logic [SUM_BITS-1:0]   suffix_next [HALF+1:TAPS-2];  // taps j to TAPS-1
  logic [SUM_BITS-1:0]   prefix_sum [2:HALF];
  logic [SUM_BITS-1:0]   suffix_sum [HALF+1:TAPS-2];
  logic [SUM_BITS-1:0]   full_sum;
  logic [7:0]            sum_bin;
  logic [SUM_BITS-1:0]   sum_next;
  logic [SUM_BITS-1:0]   excluded_sum;
  logic [15+LOW_BITS:0]  low_product;
  logic [15+HIGH_BITS:0] high_product;
  logic [15+SUM_BITS:0]  product;
  logic [25:0]           start_store [STORE];
  logic [7:0]            next_bin;
  logic                  start_region;
  logic                  sum_region;
  logic [25:0]           operand;

  // TAP SUMS
  // The taps hold still for a whole pass, so their partial sums are registered once here and
  // each bin only selects one. Sums of a single tap are read from the taps directly, and the
  // full sum settles a cycle after the others, long before its first use at a zone's end.
  always_comb begin
    for (int j = 2; j <= HALF; j++) begin
      prefix_next[j] = '0;
      for (int k = 0; k < HALF; k++) begin
        if (k < j) begin
          prefix_next[j] = prefix_next[j] + SUM_BITS'(taps[6*k +: 6]);
        end
      end
    end
    for (int j = HALF + 1; j < TAPS - 1; j++) begin
      suffix_next[j] = '0;
      for (int k = HALF + 1; k < TAPS; k++) begin
        if (k >= j) begin
          suffix_next[j] = suffix_next[j] + SUM_BITS'(taps[6*k +: 6]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 2; j <= HALF; j++) begin
        prefix_sum[j] <= '0;
      end
      for (int j = HALF + 1; j < TAPS - 1; j++) begin
        suffix_sum[j] <= '0;
      end
      full_sum <= '0;
    end else begin
      for (int j = 2; j <= HALF; j++) begin
        prefix_sum[j] <= prefix_next[j];
      end
      for (int j = HALF + 1; j < TAPS - 1; j++) begin
        suffix_sum[j] <= suffix_next[j];
      end
      full_sum <= prefix_sum[HALF] + SUM_BITS'(taps[6*HALF +: 6]) + suffix_sum[HALF+1];
    end
  end

  // TAPS OUTSIDE THE ZONE
  // Bin n < HALF misses taps 0 to HALF-n-1, and bin n > 255-AHEAD misses taps 256-n+HALF up.
  // The slot after the start edge takes the full tap sum, so that key then holds the ambient
  // times the full tap sum, which converts the keys back to filter outputs. The sum is taken for
  // the bin after center_bin, which reaches filter_bin three cycles later with its product.
  assign sum_bin = center_bin + 8'd1;

  always_comb begin
    sum_next = '0;
    for (int n = 0; n < HALF - 1; n++) begin
      if (sum_bin == 8'(n)) begin
        sum_next = prefix_sum[HALF-n];
      end
    end
    if (sum_bin == 8'(HALF - 1)) begin
      sum_next = SUM_BITS'(taps[5:0]);
    end
    if (sum_bin == 8'(256 - AHEAD)) begin
      sum_next = SUM_BITS'(taps[6*(TAPS-1) +: 6]);
    end
    for (int n = 257 - AHEAD; n < 256; n++) begin
      if (sum_bin == 8'(n)) begin
        sum_next = suffix_sum[256-n+HALF];
      end
    end
    if (sum_bin == 8'(HALF + 2)) begin
      sum_next = full_sum;
    end
  end

  // AMBIENT PRODUCT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excluded_sum <= '0;
      low_product <= '0;
      high_product <= '0;
      product <= '0;
    end else begin
      excluded_sum <= sum_next;
      low_product <= ambient * excluded_sum[LOW_BITS-1:0];
      high_product <= ambient * excluded_sum[SUM_BITS-1:LOW_BITS];
      product <= (16+SUM_BITS)'(low_product) + ((16+SUM_BITS)'(high_product) << LOW_BITS);
    end
  end

  // START-EDGE STORE
  // Bins 0 to HALF+1 of a zone wait here for one zone and leave while the next zone's enter.
  // The region flags are registered from the bin that reaches filter_bin in the next cycle.
  assign next_bin = center_bin - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_region <= 1'b0;
      sum_region <= 1'b0;
    end else begin
      start_region <= next_bin <= 8'(HALF + 1);
      sum_region <= next_bin == 8'(HALF + 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STORE; i++) begin
        start_store[i] <= '0;
      end
    end else if (start_region) begin
      for (int i = 0; i < STORE - 1; i++) begin
        start_store[i] <= start_store[i+1];
      end
      start_store[STORE-1] <= filter_sum;
    end
  end

  // KEY
  always_comb begin
    if (start_region) begin
      operand = start_store[0];
    end else if (sum_region) begin
      operand = '0;
    end else begin
      operand = filter_sum;
    end
  end

  // The step is formed from the same operands as the key, so it costs no extra cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key <= '0;
      key_step <= '0;
    end else begin
      key <= 27'(operand) + 27'(product);
      key_step <= 28'(operand) + 28'(product) - {1'b0, key};
    end
  end

endmodule
