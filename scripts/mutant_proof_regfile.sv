// ----------------------------------------------------------------------------
// mutant_proof_regfile.sv
// Register file wrapper with its read data after reads only
// ----------------------------------------------------------------------------

// The read data is brought out only in the cycle after a read, and as zero in
// every other cycle, so that a proof compares what a read returns and leaves
// the read data of an idle read port free.
module u3ta_rf_read (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic        read_valid,
  output logic [63:0] read_data
);

  logic [63:0] read_word;

  u3ta_rf_128x64 u_rf (
    .clock         (clock),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  always_ff @(posedge clock)
    read_valid <= read_enable;

  assign read_data = read_valid ? read_word : '0;

endmodule
