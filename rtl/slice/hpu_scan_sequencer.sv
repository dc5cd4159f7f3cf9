// Scan of the closed pass set: word reads, clears behind them and the bin stream.
module hpu_scan_sequencer (
  input  logic                  clk,
  input  logic                  rst_n,

  // CONTROL
  input  logic                  start,          // first read is registered on the next edge
  input  logic                  closed_set,
  input  logic                  clearing,       // clear after reset
  input  logic [7:0]            clear_address,

  // BANK PORTS
  output logic [1:0]            read_enable,    // one per lane
  output logic [7:0]            read_address,
  output logic [1:0]            write_enable,   // one per lane
  output logic [7:0]            write_address,
  input  logic [1:0][1:0][31:0] read_register,  // [set][lane]

  // BIN STREAM
  output logic                  sample_valid,
  output logic [15:0]           sample_count,
  output logic [7:0]            sample_bin
);

  // READ SCHEDULE
  // position is {lane, zone bit, word, half} of the next cycle, and a word is read on even positions.
  logic       reading;
  logic [9:0] read_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_position <= '0;
    end else if (start) begin
      reading <= 1'b1;
      read_position <= 10'd1;
    end else if (reading) begin
      read_position <= read_position + 10'd1;
      if (&read_position) begin
        reading <= 1'b0;
      end
    end
  end

  logic read_word;

  assign read_word = reading && !read_position[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_address <= '0;
    end else begin
      read_enable[0] <= start || (read_word && !read_position[9]);
      read_enable[1] <= read_word && read_position[9];
      read_address <= start ? 8'd0 : read_position[8:1];
    end
  end

  // CLEAR BEHIND THE READ
  // Each word is written to zero one edge after its read, never on the read's own edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
    end else if (clearing) begin
      write_enable <= 2'b11;
      write_address <= clear_address;
    end else begin
      write_enable <= read_enable;
      write_address <= read_address;
    end
  end

  // STREAM SCHEDULE
  // A word reaches its read register two edges after its read is registered, and the stream
  // then takes the low half and, one cycle later, the high half of the same register.
  logic [1:0] start_delay;
  logic       streaming;
  logic [9:0] stream_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      streaming <= 1'b0;
      stream_position <= '0;
    end else begin
      start_delay <= {start_delay[0], start};
      if (start_delay[1]) begin
        streaming <= 1'b1;
        stream_position <= '0;
      end else if (streaming) begin
        stream_position <= stream_position + 10'd1;
        if (&stream_position) begin
          streaming <= 1'b0;
        end
      end
    end
  end

  // SAMPLE REGISTER
  logic [1:0][31:0] closed_words;
  logic [31:0]      stream_word;

  assign closed_words = closed_set ? read_register[1] : read_register[0];
  assign stream_word = stream_position[9] ? closed_words[1] : closed_words[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_count <= '0;
      sample_bin <= '0;
    end else begin
      sample_valid <= streaming;
      sample_count <= stream_position[0] ? stream_word[31:16] : stream_word[15:0];
      sample_bin <= stream_position[7:0];
    end
  end

endmodule
