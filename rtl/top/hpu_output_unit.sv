// Output unit: streams the draining line buffer in raster order.
module hpu_output_unit (
  input  logic         core_clk,
  input  logic         rst_n,

  // BUFFER TO DRAIN
  input  logic         start,
  input  logic         buffer,
  input  logic [4:0]   band,
  input  logic [127:0] written,
  output logic         drained,

  // LINE BUFFER READS
  output logic         read_enable,
  output logic [7:0]   read_address,
  input  logic [63:0]  read_data0,
  input  logic [63:0]  read_data1,

  // OUTPUT STREAM
  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_frame_start,
  output logic         out_line_end,
  input  logic         out_ready
);

  localparam int SKID_DEPTH = 3;
  localparam logic [2:0] WORDS_HELD = 3'd4;   // output register and skid buffer

  // Attributes that travel with each word read.
  typedef struct packed {
    logic       nodata;
    logic       half;
    logic [5:0] row;
    logic [5:0] column;
    logic       frame_start;
    logic       line_end;
  } tag_t;

  typedef struct packed {
    logic       frame_start;
    logic       line_end;
    logic [63:0] data;
  } word_t;

  logic [8:0]  next_word;                 // bit 8 set once every read is issued
  logic        drain_buffer;
  logic [4:0]  drain_band;
  logic [2:0]  pending;                   // issued and not yet taken
  logic        issue;
  logic        take;

  tag_t        issue_tag;
  tag_t        read_tag;
  logic        read_buffer;
  logic        data_valid;
  tag_t        data_tag;
  logic        data_buffer;
  logic        result_valid;
  tag_t        result_tag;
  logic [63:0] result_data;
  word_t       result_word;

  word_t       skid [SKID_DEPTH];
  word_t       skid_head;
  word_t       next_output;
  logic        next_word_valid;
  logic [1:0]  skid_write;
  logic [1:0]  skid_read;
  logic [1:0]  skid_count;
  logic        skid_empty;
  logic        load_output;
  logic        push;
  logic        pull;

  // READ ISSUE
  // Words issued and not yet taken never exceed the output register and skid
  // buffer together. out_ready enters only the last gate of the issue term.
  assign drained = next_word[8];
  assign take = out_valid && out_ready;
  assign issue = !next_word[8] && !start && (pending != WORDS_HELD || out_ready);

  always_comb begin
    issue_tag.nodata = !written[next_word[7:1]];
    issue_tag.half = next_word[0];
    issue_tag.row = {drain_band, next_word[7]};
    issue_tag.column = next_word[6:1];
    issue_tag.frame_start = next_word[7:0] == 8'd0 && drain_band == 5'd0;
    issue_tag.line_end = next_word[6:0] == 7'h7F;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= 9'h100;
      drain_buffer <= 1'b0;
      drain_band <= '0;
      pending <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      read_tag <= '0;
      read_buffer <= 1'b0;
    end else begin
      if (start) begin
        next_word <= '0;
        drain_buffer <= buffer;
        drain_band <= band;
      end else if (issue) begin
        next_word <= next_word + 9'd1;
      end
      pending <= pending + 3'(issue) - 3'(take);
      read_enable <= issue;
      read_address <= next_word[7:0];
      read_tag <= issue_tag;
      read_buffer <= drain_buffer;
    end
  end

  // READ PIPELINE
  // The macro's output arrives late in the cycle, so it goes straight into
  // the result register through the buffer select alone.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_tag <= '0;
      data_buffer <= 1'b0;
      result_valid <= 1'b0;
      result_tag <= '0;
      result_data <= '0;
    end else begin
      data_valid <= read_enable;
      data_tag <= read_tag;
      data_buffer <= read_buffer;
      result_valid <= data_valid;
      result_tag <= data_tag;
      result_data <= data_buffer ? read_data1 : read_data0;
    end
  end

  // NO-DATA RECORD
  // A zone without a record gets nodata set, its row and column, and zeros.
  always_comb begin
    result_word.frame_start = result_tag.frame_start;
    result_word.line_end = result_tag.line_end;
    if (!result_tag.nodata) begin
      result_word.data = result_data;
    end else if (result_tag.half) begin
      result_word.data = {2'b10, result_tag.row, result_tag.column, 50'd0};
    end else begin
      result_word.data = '0;
    end
  end

  // SKID BUFFER AND OUTPUT REGISTER
  // Every result is written into the free entry at the write pointer, and the
  // pointer moves only when the output register does not take the result, so
  // out_ready reaches the pointers and the load enable alone.
  assign load_output = !out_valid || out_ready;
  assign skid_empty = skid_count == 2'd0;
  assign push = result_valid && !(load_output && skid_empty);
  assign pull = load_output && !skid_empty;
  assign skid_head = skid[skid_read];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SKID_DEPTH; k++) begin
        skid[k] <= '0;
      end
      skid_write <= '0;
      skid_read <= '0;
      skid_count <= '0;
    end else begin
      if (result_valid) begin
        skid[skid_write] <= result_word;
      end
      if (push) begin
        skid_write <= skid_write == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_write + 2'd1;
      end
      if (pull) begin
        skid_read <= skid_read == 2'(SKID_DEPTH - 1) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count + 2'(push) - 2'(pull);
    end
  end

  // The next word depends on registered state alone, so out_ready only
  // drives the load enable of the output register.
  assign next_word_valid = !skid_empty || result_valid;
  assign next_output = skid_empty ? result_word : skid_head;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_frame_start <= 1'b0;
      out_line_end <= 1'b0;
    end else if (load_output) begin
      out_valid <= next_word_valid;
      if (next_word_valid) begin
        out_data <= next_output.data;
        out_frame_start <= next_output.frame_start;
        out_line_end <= next_output.line_end;
      end
    end
  end

endmodule
