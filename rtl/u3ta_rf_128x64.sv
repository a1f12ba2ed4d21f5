// ----------------------------------------------------------------------------
// u3ta_rf_128x64.sv
// Wrapper of the 128x64 two-port register file macro
// ----------------------------------------------------------------------------

module u3ta_rf_128x64 (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Both ports run on the core clock.
  fakeregfile_128x64 u_regfile (
    .wclk      (clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
