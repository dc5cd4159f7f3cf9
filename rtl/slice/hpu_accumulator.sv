// Read-increment-write of one lane's histogram bins with saturation at 65535.
module hpu_accumulator (
  input  logic             clk,
  input  logic             rst_n,

  // EVENT
  input  logic             event_valid,
  input  logic             event_set,      // pass set of the event
  input  logic             event_zone,
  input  logic [7:0]       event_bin,

  // BANK READ (port B)
  output logic [1:0]       read_enable,    // one per set
  output logic [7:0]       read_address,
  input  logic [1:0][31:0] read_data,      // read registers of the lane's two banks

  // BANK WRITE (port A)
  output logic [1:0]       write_enable,   // one per set
  output logic [7:0]       write_address,
  output logic [1:0]       write_half,     // one-hot: bit 0 low half, bit 1 high half
  output logic [31:0]      write_data
);

  // ISSUE STAGE: address into port B
  logic issue_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      read_address <= '0;
      issue_half <= 1'b0;
    end else begin
      read_enable[0] <= event_valid && !event_set;
      read_enable[1] <= event_valid && event_set;
      read_address <= {event_zone, event_bin[7:1]};
      issue_half <= event_bin[0];
    end
  end

  // ACCESS STAGE: bank reads the word
  logic [1:0] access_enable;
  logic [7:0] access_address;
  logic       access_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable <= '0;
      access_address <= '0;
      access_half <= 1'b0;
    end else begin
      access_enable <= read_enable;
      access_address <= read_address;
      access_half <= issue_half;
    end
  end

  // FORWARDING SELECT
  // A read misses the write of the previous event and meets the write of the event before that
  // on its own edge, where the macro gives no defined data. Both counts are forwarded as whole
  // words instead, and the source is chosen a stage early to keep it out of the loop.
  logic [1:0] written_enable;
  logic [7:0] written_address;
  logic       match_update;
  logic       match_written;

  assign match_update = (|(access_enable & write_enable)) && access_address == write_address;
  assign match_written = (|(access_enable & written_enable)) && access_address == written_address;

  // UPDATE STAGE: read register to port A
  logic select_last;
  logic select_older;
  logic select_bank0;
  logic select_bank1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_half <= '0;
      select_last <= 1'b0;
      select_older <= 1'b0;
      select_bank0 <= 1'b0;
      select_bank1 <= 1'b0;
    end else begin
      write_enable <= access_enable;
      write_address <= access_address;
      write_half[0] <= !access_half;
      write_half[1] <= access_half;
      select_last <= match_update;
      select_older <= match_written && !match_update;
      select_bank0 <= access_enable[0] && !match_update && !match_written;
      select_bank1 <= access_enable[1] && !match_update && !match_written;
    end
  end

  // INCREMENT LOOP
  logic [31:0] last_word;
  logic [31:0] older_word;
  logic [31:0] current_word;
  logic [15:0] current_count;
  logic [15:0] new_count;

  assign current_word = ({32{select_last}} & last_word)
                      | ({32{select_older}} & older_word)
                      | ({32{select_bank0}} & read_data[0])
                      | ({32{select_bank1}} & read_data[1]);

  assign current_count = write_half[1] ? current_word[31:16] : current_word[15:0];
  assign new_count = (&current_count) ? current_count : current_count + 16'd1;

  assign write_data[15:0] = write_half[0] ? new_count : current_word[15:0];
  assign write_data[31:16] = write_half[1] ? new_count : current_word[31:16];

  // WRITTEN WORDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_enable <= '0;
      written_address <= '0;
    end else begin
      written_enable <= write_enable;
      written_address <= write_address;
    end
  end

  always_ff @(posedge clk) begin
    last_word <= write_data;
    older_word <= last_word;
  end

endmodule
