// Reset synchroniser with a distribution register and a test bypass.
module hpu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic distribution;

  // SYNCHRONISE RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      distribution <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      distribution <= stage2;
    end
  end

  // In shift mode the tree follows the pin, so no shifted bit can reset a domain.
  assign rst_out_n = test_mode ? rst_n : distribution;

endmodule
