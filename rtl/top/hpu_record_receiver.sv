// Record receiver: takes one record from its slice and holds it for the merger.
module hpu_record_receiver #(
  parameter logic [1:0] SLICE = 2'd0
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         accepting,
  input  logic         records_next,

  // SLICE RECORD PORT
  input  logic         rec_valid,
  input  logic [127:0] rec_data,
  output logic         rec_ready,

  // MERGER
  output logic         full,
  output logic [127:0] record,
  input  logic         release_record
);

  logic offered;
  logic ready_delayed;
  logic taken;
  logic [1:0] unused_column;

  // PORT REGISTERS
  // rec_ready stays high while the register is free. A take shows in the
  // registered copies one cycle later, and rec_ready is low from the cycle
  // after that. The slice never offers in the cycle after an offer, so the
  // one cycle of stale rec_ready takes nothing. rec_ready falls in the cycle
  // in which stop_req rises or the soft reset asserts.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      offered <= 1'b0;
      ready_delayed <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      offered <= rec_valid;
      ready_delayed <= rec_ready;
      rec_ready <= records_next && !full && !taken;
    end
  end

  // RECORD REGISTER
  // The register loads in every cycle of rec_ready except the stale one after
  // a take. The slice number replaces the column's top two bits, which the
  // slice sends as zero.
  assign unused_column = rec_data[119:118];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else if (rec_ready && !taken) begin
      record <= {rec_data[127:120], SLICE, rec_data[117:0]};
    end
  end

  // HANDSHAKE RESULT
  // A record is taken one cycle after rec_valid and rec_ready were both high at
  // the boundary. A soft reset that asserts in between has already cleared the
  // slice's side of the handshake, so the record is not taken either. While the
  // gate is closed rec_ready is low, so a frozen rec_valid takes nothing.
  assign taken = ready_delayed && offered && accepting;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 1'b0;
    end else if (release_record) begin
      full <= 1'b0;
    end else if (taken) begin
      full <= 1'b1;
    end
  end

endmodule
