// Pass sequencer: registers the pass pins and numbers the passes of a frame.
module hpu_pass_sequencer
  import hpu_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       pass_start,
  input  logic       pass_frame,

  output logic       start,          // pass start, one cycle after the pin
  output logic [7:0] next_index,     // index of the pass in start
  output logic       started,        // pass sent to the slices this cycle
  output logic [7:0] index           // index of the last pass started
);

  logic frame;

  // PIN REGISTERS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      frame <= 1'b0;
    end else begin
      start <= pass_start;
      frame <= pass_frame;
    end
  end

  // PASS INDEX
  always_comb begin
    if (frame || index == 8'(LAST_PASS)) begin
      next_index = '0;
    end else begin
      next_index = index + 8'd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      index <= 8'(LAST_PASS);
    end else begin
      started <= start;
      if (start) begin
        index <= next_index;
      end
    end
  end

endmodule
