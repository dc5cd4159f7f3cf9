// Register ring node on ring_clk, with one request/acknowledge crossing to the register file.
module hpu_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_in,
  output logic        ring_out,

  // REGISTER FILE ACCESS
  output logic        request,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [15:0] access_data,
  input  logic        acknowledge,
  input  logic [15:0] read_data
);

  localparam logic [3:0] NODE = 4'd1;
  localparam logic [5:0] LAST_HEADER_BIT = 6'd11;
  localparam logic [5:0] FIRST_DATA_BIT = 6'd20;
  localparam logic [5:0] LAST_BIT = 6'd35;

  logic        in_frame;
  logic [5:0]  bit_index;        // bit sampled at the next edge
  logic [15:0] shift;
  logic        frame_ours;
  logic        frame_write;
  logic [5:0]  frame_address;
  logic        read_issued;      // this frame's read holds the handshake
  logic        acknowledge_sync;

  logic        header_done;
  logic        turnaround;
  logic        data_bit;
  logic        last_bit;
  logic        header_ours;
  logic        header_write;
  logic        handshake_idle;
  logic        read_returned;

  hpu_sync u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // FRAME DECODE
  assign header_done = in_frame && bit_index == LAST_HEADER_BIT;
  assign turnaround = in_frame && bit_index > LAST_HEADER_BIT && bit_index < FIRST_DATA_BIT;
  assign data_bit = in_frame && bit_index >= FIRST_DATA_BIT;
  assign last_bit = in_frame && bit_index == LAST_BIT;
  assign header_ours = shift[8:5] == NODE;
  assign header_write = shift[9];
  assign handshake_idle = !request && !acknowledge_sync;
  assign read_returned = read_issued && request && acknowledge_sync;

  // FRAME POSITION
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      bit_index <= '0;
    end else if (!in_frame) begin
      in_frame <= ring_in;
      bit_index <= 6'd1;
    end else begin
      in_frame <= !last_bit;
      bit_index <= bit_index + 6'd1;
    end
  end

  // HEADER, DATA AND READ VALUE
  // The shift register is cleared at the end of the header, so a read that
  // is not acknowledged inside the turnaround bits returns zero.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      frame_ours <= 1'b0;
      frame_write <= 1'b0;
      frame_address <= '0;
    end else if (header_done) begin
      shift <= '0;
      frame_ours <= header_ours;
      frame_write <= header_write;
      frame_address <= {shift[4:0], ring_in};
    end else if (turnaround) begin
      if (read_returned) begin
        shift <= read_data;
      end
    end else if (in_frame) begin
      shift <= {shift[14:0], ring_in};
    end
  end

  // REQUEST
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      read_issued <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      if (request && acknowledge_sync) begin
        request <= 1'b0;
      end
      if (header_done) begin
        read_issued <= header_ours && !header_write && handshake_idle;
      end
      if (header_done && header_ours && !header_write && handshake_idle) begin
        request <= 1'b1;
        access_write <= 1'b0;
        access_address <= {shift[4:0], ring_in};
      end
      if (last_bit && frame_ours && frame_write && handshake_idle) begin
        request <= 1'b1;
        access_write <= 1'b1;
        access_address <= frame_address;
        access_data <= {shift[14:0], ring_in};
      end
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out <= 1'b0;
    end else if (data_bit && frame_ours && !frame_write) begin
      ring_out <= shift[15];
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
