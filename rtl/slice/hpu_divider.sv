// Restoring divider for floor(32 * dividend / divisor), one quotient bit a cycle.
module hpu_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        step,       // six steps after load give the quotient
  input  logic [26:0] dividend,   // at most the divisor
  input  logic [27:0] divisor,
  output logic [5:0]  quotient
);

  logic [28:0] remainder;
  logic [27:0] divisor_held;
  logic [29:0] difference;
  logic        fits;
  logic [28:0] reduced;

  assign difference = {1'b0, remainder} - {2'b00, divisor_held};
  assign fits = !difference[29];
  assign reduced = fits ? difference[28:0] : remainder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor_held <= '0;
      quotient <= '0;
    end else if (load) begin
      remainder <= 29'(dividend);
      divisor_held <= divisor;
      quotient <= '0;
    end else if (step) begin
      remainder <= reduced << 1;
      quotient <= {quotient[4:0], fits};
    end
  end

endmodule
