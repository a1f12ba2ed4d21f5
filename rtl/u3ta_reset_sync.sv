// ----------------------------------------------------------------------------
// u3ta_reset_sync.sv
// Reset synchronizer with asynchronous assertion
// ----------------------------------------------------------------------------

module u3ta_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clock or negedge reset_in_n)
    if (!reset_in_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};

  assign reset_out_n = stages[1];

endmodule
