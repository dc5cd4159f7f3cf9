// Four histogram banks with their port selects and read registers.
module hpu_bank_ports (
  input  logic                  clk,

  // PORT OWNER, one per set: 1 gives both ports to the scan and clear side
  input  logic [1:0]            scan_owns,

  // ACCUMULATORS, one per lane
  input  logic [1:0][1:0]       accumulate_read_enable,   // [lane][set]
  input  logic [1:0][7:0]       accumulate_read_address,
  input  logic [1:0][1:0]       accumulate_write_enable,  // [lane][set]
  input  logic [1:0][7:0]       accumulate_write_address,
  input  logic [1:0][1:0]       accumulate_write_half,
  input  logic [1:0][31:0]      accumulate_write_data,

  // SCAN AND CLEAR
  input  logic [1:0]            scan_read_enable,         // one per lane
  input  logic [7:0]            scan_read_address,
  input  logic [1:0]            scan_write_enable,        // one per lane
  input  logic [7:0]            scan_write_address,

  // READ REGISTERS
  output logic [1:0][1:0][31:0] read_register             // [set][lane]
);

  // Every bank input comes from a flop or from one mux whose select is a flop, so the only
  // logic ahead of the macros is the accumulator's increment loop on the write data.
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic        read_enable;
      logic [7:0]  read_address;
      logic [31:0] read_data;
      logic        write_enable;
      logic [7:0]  write_address;
      logic [31:0] write_data;
      logic [31:0] write_mask;

      // PORT SELECT
      assign read_enable = scan_owns[set] ? scan_read_enable[lane] : accumulate_read_enable[lane][set];
      assign read_address = scan_owns[set] ? scan_read_address : accumulate_read_address[lane];
      assign write_enable = scan_owns[set] ? scan_write_enable[lane] : accumulate_write_enable[lane][set];
      assign write_address = scan_owns[set] ? scan_write_address : accumulate_write_address[lane];
      assign write_data = scan_owns[set] ? 32'd0 : accumulate_write_data[lane];
      assign write_mask[15:0] = scan_owns[set] ? 16'hffff : {16{accumulate_write_half[lane][0]}};
      assign write_mask[31:16] = scan_owns[set] ? 16'hffff : {16{accumulate_write_half[lane][1]}};

      // BANK
      hpu_bank u_bank (
        .clk          (clk),
        .read_enable  (read_enable),
        .read_address (read_address),
        .read_data    (read_data),
        .write_enable (write_enable),
        .write_address(write_address),
        .write_data   (write_data),
        .write_mask   (write_mask)
      );

      // READ REGISTER
      // The register takes DOUT every cycle with nothing in front, because the data arrives late.
      always_ff @(posedge clk) begin
        read_register[set][lane] <= read_data;
      end
    end
  end

endmodule
