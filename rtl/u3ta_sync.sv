// ----------------------------------------------------------------------------
// u3ta_sync.sv
// Two-stage synchronizer
// ----------------------------------------------------------------------------

module u3ta_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // No reset, so nothing but the two flip-flops stands behind the input.
  (* async_reg = "true" *) logic [WIDTH-1:0] first_stage;
  (* async_reg = "true" *) logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clock) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
