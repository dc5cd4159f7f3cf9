// Zone records of one pass, held and offered to the top in zone-slot order.
module hpu_record_unit (
  input  logic         clk,
  input  logic         rst_n,

  // PASS
  input  logic         pass_begin,        // swap cycle
  input  logic [7:0]   pass_index,        // {band, pair} of the closed pass

  // SCAN DATAPATH
  input  logic         result_valid,
  input  logic [113:0] result_peaks,
  input  logic         result_saturated,

  // RECORD PORT
  output logic [127:0] rec_data,
  output logic         rec_valid,
  input  logic         rec_ready,         // registered at the slice boundary
  output logic         pass_done
);

  // RESULT COUNT
  // Reset leaves the unit as after a finished pass with all its records taken.
  logic [2:0] results;
  logic [2:0] loaded;
  logic       full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results <= 3'd4;
    end else if (pass_begin) begin
      results <= '0;
    end else if (result_valid) begin
      results <= results + 3'd1;
    end
  end

  assign pass_done = results == 3'd4 && loaded == 3'd4 && !full;

  // RECORD BUFFER
  // The first record always finds the output register free, so records 1 to 3 are stored.
  logic [114:0] stored [3];
  logic         store;

  assign store = result_valid && results != 3'd0 && !results[2];

  always_ff @(posedge clk) begin
    if (store) begin
      stored[results[1:0] - 2'd1] <= {result_saturated, result_peaks};
    end
  end

  // OFFER AND TAKE
  // rec_ready reaches the slice a cycle late, so rec_valid drops after every offered cycle while
  // the take is checked. A retry waits one extra cycle every second time, so a top that alternates
  // rec_ready cannot stay out of phase with the offers.
  logic         offered;
  logic         gap;
  logic         skip;
  logic         taken;
  logic         missed;
  logic         free;
  logic         from_buffer;
  logic         load;
  logic [114:0] next_record;
  logic [1:0]   slot;

  assign taken = offered && rec_ready;
  assign missed = offered && !rec_ready;
  assign free = !full || taken;
  assign from_buffer = loaded != results;
  assign load = free && (from_buffer || result_valid);
  assign next_record = from_buffer ? stored[loaded[1:0] - 2'd1] : {result_saturated, result_peaks};
  assign slot = loaded[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 3'd4;
      full <= 1'b0;
      rec_valid <= 1'b0;
      offered <= 1'b0;
      gap <= 1'b0;
      skip <= 1'b0;
    end else begin
      offered <= rec_valid;
      if (pass_begin) begin
        loaded <= '0;
      end else if (load) begin
        loaded <= loaded + 3'd1;
      end
      if (load) begin
        full <= 1'b1;
      end else if (taken) begin
        full <= 1'b0;
      end
      rec_valid <= load || (missed && !skip) || gap;
      gap <= missed && skip;
      if (load) begin
        skip <= 1'b0;
      end else if (missed) begin
        skip <= !skip;
      end
    end
  end

  // RECORD REGISTER
  // Row is 2*band + lane and the column inside the slice is {pair, zone bit}.
  logic [126:0] record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else if (load) begin
      record[126] <= next_record[114];
      record[125:120] <= {pass_index[7:3], slot[1]};
      record[119:114] <= {2'b00, pass_index[2:0], slot[0]};
      record[113:0] <= next_record[113:0];
    end
  end

  assign rec_data = {1'b0, record};

endmodule
