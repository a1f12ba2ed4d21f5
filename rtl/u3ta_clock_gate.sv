// ----------------------------------------------------------------------------
// u3ta_clock_gate.sv
// Integrated clock gate of the kit
// ----------------------------------------------------------------------------

module u3ta_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Kept as placed, so a gate whose enable is tied high still stands.
  (* dont_touch = "true" *)
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
